#!/usr/bin/env bash
# The strict antenna check on the cases of tests/cases/antenna_cases.py:
# it must fail the bare gate, the gate whose diffusion is joined only on
# Metal3, the gate that stands on Metal2 and breaks the rule on Metal3, and
# the gate over the via rule, and pass the gate with a diffusion joined on
# Metal1.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/ci/antenna
rm -rf "$out"
"${PYTHON_EXE:-python3}" tests/cases/antenna_cases.py "$out/cases" || exit 1
status=0
for case in bad:1 climb:1 layers:1 via:1 good:0; do
  name=${case%:*}
  want=${case#*:}
  THREADS=1 scripts/check_antennas_strict.sh "$out/cases/antenna_$name.gds" antenna_case "$out/$name" > "$out/$name.log" 2>&1
  got=$?
  tail -1 "$out/$name.log"
  if [ "$got" -ne "$want" ]; then
    echo "antenna case $name: exit $got, expected $want"
    status=1
  fi
done
exit $status
