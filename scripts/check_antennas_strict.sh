#!/usr/bin/env bash
# Strict antenna check of a GDS: the kit's antenna deck, changed so that a
# driver or a diode protects a gate only on the layers at and above the metal
# that joins it to the gate. The kit's deck counts a driver joined by any
# metal, so a net that climbs above its driver's layer passes there; the
# flow's check_antennas does not see the metal and gates inside the memories
# and the engines. The deck is written into the output folder from the kit's
# own, at run time; scripts/antenna_report.py judges its report.
#
# Usage: scripts/check_antennas_strict.sh GDS TOPCELL OUT_DIR
# THREADS (default 4) sets KLayout's threads. Exits non-zero on FAIL.
set -euo pipefail
gds=$(realpath "$1")
topcell=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$deck_dir/antenna.drc" || { echo "check_antennas_strict: no $deck_dir/antenna.drc"; exit 1; }
test -f "$gds" || { echo "check_antennas_strict: no $gds"; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/report.txt"

# the diode flag is never set, each layer's ratio is 0 where a diffusion is
# joined to the gate by the metals up to that layer, and the deck's helpers
# are read from the kit's folder
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each of the four changes must have taken, or the deck is the kit's own
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "check_antennas_strict: the deck did not take: $pattern"; exit 1; }
done

echo "check_antennas_strict: $gds ($topcell), $(date -u +%H:%M:%S)"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads="${THREADS:-4}" > "$out/klayout.log" 2>&1 || { echo "check_antennas_strict: klayout failed"; tail -5 "$out/klayout.log"; exit 1; }
test -f "$out/antenna.lyrdb" || { echo "check_antennas_strict: no report written"; exit 1; }
echo "check_antennas_strict: deck done $(date -u +%H:%M:%S)"
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" | tee "$out/report.txt"
