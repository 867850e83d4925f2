include = "signoff/fit_engine.limits.toml"
design = "designs/fit_engine.json"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# coverage: case defaults that no input reaches
[[coverage.exclude]]
module = "circle_params"
text = ["default: rsqrt_seed = 15'd16134;"]
reason = "the seed index is at least 16, because an operand of a register in RSQRT_READS below 2^28 selects index 16 and one of 2^30 or more selects 63, items 16 to 63 are all listed, and the table operations read only those registers"

[[coverage.exclude]]
module = "circle_params"
text = ["default: asin_base = 14'd0;", "default: asin_slope = 15'd0;"]
reason = "the arcsine index is limited to 45 before the case, and items 0 to 45 are all listed"

# layout: views, modes, corners and macros

[files]
synth = "build/flow/results/ihp-sg13g2/fit_engine/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fit_engine/diodes/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fit_engine/diodes/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fit_engine/func.sdc", "constraints/fit_engine/fit_engine.sdc", "constraints/fit_engine/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_engine/shift.sdc", "constraints/fit_engine/fit_engine.sdc", "constraints/fit_engine/scan.sdc"]

# the aged corner is built by 'make tech' from the kit's slow_1p08V_125C views
[[corner]]
name = "slow_1p08V_125C_aged"
lib = ["build/flow/tech/sg13g2_stdcell_slow_1p08V_125C_aged.lib"]

# the kit ships the memory's fast view at -55 C only; at 1.32 V it is the
# faster of the two, so it is the pessimistic view for the hold checks of
# fast_1p32V_m40C
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/flow/tech/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib", slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# the engine's own port budgets: 65% of the period is left to the top's wires
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the flow after synthesis; the RTL ties scan_out low"
