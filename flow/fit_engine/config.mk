PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_ROOT)/flow
TECH_DIR ?= $(PROJECT_ROOT)/build/flow/tech
ENGINE_UNITS = fit_engine engine_ingress hit_store engine_sequencer hit_operands moment_accumulator \
  residual_unit line_fit scalar_unit engine_microcode circle_params covariance power_iteration mult_pool \
  result_formatter sram_2p clock_gate
ENGINE_RTL ?= $(foreach unit,$(ENGINE_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fit_engine
export DESIGN_NICKNAME = fit_engine
export PROJECT_ROOT

# sources and views
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/bf_pkg.sv $(ENGINE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/build/flow/fit_engine/flow.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(TECH_DIR)/$(SRAM)_slow_1p08V_125C_aged.lib

# corners: the aged slow corner for setup, and hold at the aged slow, the
# plain slow and the fast corner, all from the kit's own Liberty, which is
# newer than the platform's copy
export CORNERS = aged slow fast
export AGED_LIB_FILES = $(TECH_DIR)/sg13g2_stdcell_slow_1p08V_125C_aged.lib $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(AGED_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/fit_engine/setup.tcl

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142

# the microcode and function tables are read-only and map to gates; the
# stock limit is meant to catch register files that should be memories
export SYNTH_MEMORY_MAX_BITS = 65536

# floorplan: the core from flow/engine_outline.tcl on the RTL at 5ecd386,
# with the floorplan's own measure of the scan-inserted engine (0.93 mm2 of
# cells, 0.29 mm2 of memories) and the synthesized top
export DIE_AREA ?= 0 0 2274.56 1005.48
export CORE_AREA ?= 4.0 3.78 2270.56 1001.70
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/fit_engine/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/fit_engine/tracks.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/fit_engine/clock.tcl
export PDN_TCL = $(FLOW_DIR)/fit_engine/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/supply_connect.tcl
export PLACE_DENSITY = 0.62
# timing-driven, because the scalar unit spans the whole width and its
# worst paths carried 1 to 2 ns of wire without it
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.03
# every repair_design of the flow keeps 20% of the slew and capacitance
# limits in hand: after repairs at the limits and 10% at global route, the
# extracted engine had 553 pins over the 0.9 ns slew limit (engine_signoff_4)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# clock tree: the trunk is fixed in the floorplan, the tree builder makes
# the leaves below the gates and the ungated root buffer
export PRE_CTS_TCL = $(FLOW_DIR)/fit_engine/cts.tcl
export CTS_CLUSTER_SIZE = 8
# a repeater every 200 um: at 100 um the tree had 17 levels of sg13g2_buf_16
# of about 0.13 ns each, 2.76 ns of insertion at the aged slow corner, and
# the worst setup path lost 0.40 ns to the late launch and early capture
# below the branches' common point (engine_signoff_7)
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/fit_engine/cts_repair.tcl
export ENGINE_FLOW_SDC = $(SDC_FILE)

# timing repair after the tree and after global routing stops at these
# bounds, so that a netlist that misses setup by nanoseconds still reaches
# the GDS in bounded time
export SETUP_REPAIR_BOUNDS = -repair_tns 10 -max_iterations 30

# after the tree the setup repair works on every failing endpoint: on
# estimates with sign-off's capacitance the bounded one above took 48 s to
# bring -0.96 ns to -0.47 ns and left 728 endpoints (engine_route_14)
export CTS_SETUP_REPAIR_ARGS = -repair_tns 100 -max_iterations 300

# hold after the tree gets 0.1 ns of margin, because 0.03 ns left port
# inputs 0.07 ns short once the layout was extracted (engine_route_2)
export HOLD_REPAIR_ARGS = -hold_margin 0.1 -max_buffer_percent 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fit_engine/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fit_engine/trunk_guides.tcl

# detailed route and finishing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fit_engine/trunk_release.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
