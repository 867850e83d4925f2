PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_ROOT)/flow
TECH_DIR ?= $(PROJECT_ROOT)/build/flow/tech
TOPFLOW_DIR ?= $(PROJECT_ROOT)/build/topflow
ENGINE_VIEWS ?= $(TOPFLOW_DIR)/views
ENGINE_GDS ?=
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = blackfish_tf
export DESIGN_NICKNAME = blackfish_tf
export PROJECT_ROOT

# sources and views; the engine is a black box here, read as its Liberty view
include $(FLOW_DIR)/blackfish_tf/units.mk
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
export SDC_FILE ?= $(PROJECT_ROOT)/build/flow/blackfish_tf/flow.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(ENGINE_VIEWS)/fit_engine.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(ENGINE_GDS)
export ADDITIONAL_LIBS = $(TECH_DIR)/$(SRAM)_slow_1p08V_125C_aged.lib $(ENGINE_VIEWS)/fit_engine_slow_1p08V_125C_aged.lib

# corners: the aged slow corner for setup, the fast one for hold, from the
# kit's own Liberty like the engine's
export CORNERS = aged fast
export AGED_LIB_FILES = $(TECH_DIR)/sg13g2_stdcell_slow_1p08V_125C_aged.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(ENGINE_VIEWS)/fit_engine_fast_1p32V_m40C.lib
export LIB_FILES = $(AGED_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/blackfish_tf/setup.tcl

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142

# floorplan: the outline is derived from the synthesized area by scripts/top_outline.tcl
-include $(TOPFLOW_DIR)/outline.mk
export MAKE_TRACKS = $(FLOW_DIR)/blackfish_tf/tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/blackfish_tf/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/blackfish_tf/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blackfish_tf/fixed_cells.tcl
export PDN_TCL = $(FLOW_DIR)/blackfish_tf/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/blackfish_tf/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/blackfish_tf/place_repair.tcl
# the spine's bands are only a few rows high between large fixed blocks; the
# placer diverged there on its default 512 x 512 bins (GPL-0305) and
# converged on 256 x 256, with the timing and routability modes off as here
export PLACE_DENSITY = 0.60
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 256
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# one site of padding on each side of every cell, in global and every
# detailed placement: after repair the band's 50 x 20 um bins held cells at
# up to 117% of their area (mean 40%) at the channel mouths and the memories'
# ends, and those bins had most of the 5,397 violations after two passes of
# detailed route (top_route_7)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export HOLD_SLACK_MARGIN = 0.03
export SKIP_REPORT_METRICS = 1

# clock tree: the trunk to the engines is built by clock_trunk.tcl, the tree
# builder works below the local root, and timing is repaired once the SDC has
# been read again with the tree in place
export PRE_CTS_TCL = $(FLOW_DIR)/blackfish_tf/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/blackfish_tf/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)

# global route (global_route.tcl): the layers are set at the floorplan.
# Setup and hold are repaired after the tree, hold one corner at a time, and
# not again at global route, where both corners are loaded and the control
# clock takes its slow latency to the gate at the fast corner too.
export FASTROUTE_TCL = $(FLOW_DIR)/blackfish_tf/fastroute.tcl

# global route (global_route.tcl) repairs slew, capacitance and fanout, then
# setup and hold, each bounded so that a netlist that misses setup by
# nanoseconds still reaches detailed route in bounded time; hold there has
# both corners loaded, so its buffers are capped
export SETUP_REPAIR_BOUNDS = -repair_tns 50 -max_iterations 30
export GRT_SLEW_MARGIN = 30
export GRT_CAP_MARGIN = 20
export GRT_MAX_WIRE_LENGTH = 1000
export HOLD_REPAIR_BOUNDS = -max_buffer_percent 2
export GRT_HOLD_MARGIN = 0.1

# detailed route and finish: the trunk's Metal3 obstructions are released,
# and antennas repaired with diodes, after detailed route
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/blackfish_tf/trunk_release.tcl
export ANTENNA_REPAIR_ROUNDS ?= 3
export ANTENNA_ROUTE_ITERATIONS ?= 10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
