#!/usr/bin/env bash
# the landing checks; prints "N passed, N failed" and exits non-zero on any failure
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
source scripts/steps.sh

step lock signoff lock
step tech make tech check-tech
step vectors bash -c "rm -rf $out/vectors && python3 model/gen_vectors.py --out $out/vectors && for f in $out/vectors/*; do cmp \$f tests/cases/\$(basename \$f) || exit 1; done"
step microcode bash -c "rm -rf $out/microcode && mkdir -p $out/microcode && cp -r model rtl $out/microcode/ && python3 $out/microcode/model/microcode.py --masks --out $out/microcode/rtl/engine_microcode.sv && cmp $out/microcode/rtl/engine_microcode.sv rtl/engine_microcode.sv && cmp $out/microcode/rtl/bf_pkg.sv rtl/bf_pkg.sv"
step bench_vectors bash -c "rm -rf $out/bench_vectors && mkdir -p $out/bench_vectors && python3 tb/gen_config_change.py --out $out/bench_vectors && python3 tb/gen_bench_cases.py --out $out/bench_vectors && python3 tb/gen_fit_cycles.py --out $out/bench_vectors && for f in $out/bench_vectors/*; do cmp \$f tests/cases/\$(basename \$f) || exit 1; done"
step top_function signoff run signoff/blackfish_tf.toml --only lock,design,bench --out "$out/top_function"
step engine_function signoff run signoff/fit_engine.toml --only lock,design,bench --out "$out/engine_function"
step engine_coverage signoff run signoff/fit_engine.toml --only lock,design,bench,coverage,mutants --out "$out/engine_coverage"
step engine_model tests/engine/run.sh
step engine_cycles env EXTRA=+serial tests/engine/run.sh
step top_datapath tests/top/run.sh
step reset_xcheck scripts/reset_xcheck.sh
step antenna_cases tests/antenna/run.sh
step engine_place make ci-engine
step early_engine make early-engine
step early_top make early-top

summary ci
