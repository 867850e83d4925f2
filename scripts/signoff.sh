#!/usr/bin/env bash
# every level from a clean checkout to GDS, the sign-off command on each, then
# the project's own checks; prints "N passed, N failed" like scripts/ci.sh
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
source scripts/steps.sh

# engine, then the top on the engine's routed views
step engine_layout make engine-views
step engine_signoff signoff run signoff/fit_engine.toml --out build/signoff/fit_engine
step top_layout make top-eco ENGINE_VIEW_DIR=build/engine_views
step top_signoff signoff run signoff/blackfish_tf.toml --out build/signoff/blackfish_tf

# own checks
step engine_floorplan make check-engine STAGE=6_final
step top_floorplan make top-check ENGINE_VIEW_DIR=build/engine_views
step reset_xcheck scripts/reset_xcheck.sh
step scan_shift make check-scan-shift
step clock_tree make check-clock-tree
step clock_trunk make check-clock-trunk
step flat_timing make check-flat-timing
step reset_crossing make check-reset-crossing
step power_ratio make check-power-ratio
step antennas_engine make check-antennas-strict LEVEL=fit_engine
step antennas_top make check-antennas-strict LEVEL=blackfish_tf

summary signoff
