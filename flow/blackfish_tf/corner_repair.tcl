source $::env(PROJECT_ROOT)/flow/common.tcl

set corner $::env(CORNER)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::sram_master
set corner_libs [dict create \
  slow_1p08V_125C_aged [list $::env(TECH_DIR)/sg13g2_stdcell_slow_1p08V_125C_aged.lib $::env(TECH_DIR)/${::sram_master}_slow_1p08V_125C_aged.lib] \
  slow_1p08V_125C [list ${stdcell_lib}_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
  fast_1p32V_m40C [list ${stdcell_lib}_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]
foreach lib [concat [dict get $corner_libs $corner] [list $::env(ENGINE_VIEWS)/fit_engine_$corner.lib]] {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
platform_layer_rc [rc_corner_scale $corner]
estimate_parasitics -placement

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# setup corner: the clock branches are balanced here, with one corner loaded
# as in sign-off, because with several the control clock takes the latency of
# another corner up to its gate; setup is then repaired in the functional mode
if {$::env(STEP) eq "setup"} {
  source $::env(PROJECT_ROOT)/flow/blackfish_tf/clock_cells.tcl
  source $::env(PROJECT_ROOT)/flow/blackfish_tf/clock_balance.tcl
  detailed_placement
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  detailed_placement
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -repair_tns 100 -verbose
  unset_case_analysis [get_ports {scan_en test_mode}]
} else {
  # hold repair keeps off the clock gates' enables (flow/gate_enables.tcl)
  source $::env(PROJECT_ROOT)/flow/gate_enables.tcl
  set held [gate_enables_hold]
  source $::env(PROJECT_ROOT)/flow/blackfish_tf/channel_hold.tcl
  channel_release
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
  channel_hold
  gate_enables_release $held
}

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
puts [format "corner_repair %s %s: hold WNS %.3f ns, setup WNS %.3f ns" $::env(STEP) $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
write_db $::env(DESIGN_ODB)
