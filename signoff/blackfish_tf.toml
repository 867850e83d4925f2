include = "signoff/blackfish_tf.limits.toml"
design = "design.json"

# the deck runs on the top's GDS with the four engines merged, 10.6 mm2 flat;
# in signoff_top_2 the kit's extra rules ran as six decks of 8 to 13 GB each,
# five were killed for memory in the first 18 minutes, and the last was
# stopped at the time-out after 81 minutes. The extra rules are left out as
# at a release, and every tool's time-out is doubled.
patience = 2

[decks]
extra_rules = false

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# coverage: case defaults that no input reaches
[[coverage.exclude]]
module = "circle_params"
text = ["default: rsqrt_seed = 15'd16134;"]
reason = "the seed index is at least 16, because an operand below 2^28 selects index 16 and one of 2^30 or more selects 63, and items 16 to 63 are all listed"

[[coverage.exclude]]
module = "circle_params"
text = ["default: asin_base = 14'd0;", "default: asin_slope = 15'd0;"]
reason = "the arcsine index is limited to 45 before the case, and items 0 to 45 are all listed"

# layout: views, modes, corners, macros and crossings

[files]
synth = "build/topflow/results/ihp-sg13g2/blackfish_tf/base/1_2_yosys.v"
odb = "build/topflow/results/ihp-sg13g2/blackfish_tf/eco/6_final.odb"
gds = "build/topflow/results/ihp-sg13g2/blackfish_tf/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blackfish_tf/func.sdc", "constraints/blackfish_tf/blackfish_tf.sdc", "constraints/blackfish_tf/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blackfish_tf/shift.sdc", "constraints/blackfish_tf/blackfish_tf.sdc", "constraints/blackfish_tf/scan.sdc"]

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

# the hardened engine: make top-views writes its abstract and one timing view
# for each corner from the engine's database, or takes them with the GDS from
# the routed engine's views (ENGINE_VIEW_DIR)
[[macro]]
name = "fit_engine"
lef = "build/engine_views/fit_engine.lef"
gds = "build/engine_views/fit_engine.gds"
lib = { slow_1p08V_125C_aged = "build/engine_views/fit_engine_slow_1p08V_125C_aged.lib", slow_1p08V_125C = "build/engine_views/fit_engine_slow_1p08V_125C.lib", typ_1p20V_25C = "build/engine_views/fit_engine_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/engine_views/fit_engine_fast_1p32V_m40C.lib" }

# both resets are sampled as data by two-stage synchronizers on the ungated clock
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by reset_sync on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester holds both resets steady while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are put in by the flow after synthesis; the RTL ties those scan_out bits low"

# structure: port bits that the specification leaves unused
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (2'b00) or SLVERR (2'b10) and never EXOKAY or DECERR (Interface, Registers), so bit 0 of both responses stays 0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
  "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register has a writable bit above 15 (Interface, Registers: ENGINE_ENABLE 3:0, RESIDUAL_CUT 15:0, FIT_CONTROL 2:0 and 5:4), and unlisted bits ignore writes, so the upper two bytes of write data and their strobes are never used"

[[allow]]
what = "unread_input"
names = ["hit_data[102]", "hit_data[103]", "hit_data[104]", "hit_data[105]", "hit_data[106]", "hit_data[107]",
  "hit_data[108]", "hit_data[109]", "hit_data[110]", "hit_data[111]"]
reason = "bits 111:102 of a hit beat are reserved and ignored (Interface, Hit beat)"

# the four-state reset simulation fails when a control output loses its reset
[[fault]]
patch = "tests/faults/result_valid_no_reset.patch"
command = "bash scripts/reset_xcheck.sh"
says = "unknown control output"

# the shift simulation fails when a clock gate ignores test_mode; the build
# puts the same fault into the engine's newest database instead of running
# synthesis and placement again
[[fault]]
name = "scan_gate_test_off"
patch = "tests/faults/scan_gate_test_off.patch"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/scan_gate_test_off.tcl"
command = "make check-scan-shift"
says = "does not shift"
needs = ["build/flow/results/ihp-sg13g2/fit_engine/*/*.odb", "build/topflow/results/ihp-sg13g2/blackfish_tf/*/*.odb", "build/flow/results/ihp-sg13g2/fit_engine/*/*.v", "build/topflow/results/ihp-sg13g2/blackfish_tf/*/*.v", "build/flow/tech/*.lib"]
