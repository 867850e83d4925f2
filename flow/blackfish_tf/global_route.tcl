source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/common.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# diodes at the engines' and the memories' edges (flow/block_antennas.tcl),
# then the route with its overflow left to the detailed router
source $::env(PROJECT_ROOT)/flow/block_antennas.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -allow_congestion -verbose

# repair on global route parasitics, each step bounded so that a netlist far
# from closing still reaches detailed route. Hold gets a bounded repair here
# too, because the extracted top missed it by 0.2 ns at the memories' write
# ports (signoff_top_2). The functional mode is repaired, as after the tree.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# electrical repair against the extraction. With a margin of 10% this
# session counted 4 slew violators, and the extracted top 339 (signoff_top_3),
# on long wires from small port buffers (output2702, a buf_2 1.2 mm from
# res_data[37]). The margins leave room for the extraction, wires are cut
# at 1 mm, and the Liberty fanout limit of 8 is set, which the SDC does not
# carry. A cut at 500 um (tflow_30) put 1,555 buffers in and slowed the long
# paths from the west edge to the clock gates and the engines' scan inputs.
set_max_fanout 8 [current_design]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) \
  -max_wire_length $::env(GRT_MAX_WIRE_LENGTH) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup {*}$::env(SETUP_REPAIR_BOUNDS) -verbose
# the channel inputs are held since placement (flow/blackfish_tf/channel_hold.tcl)
source $::env(PROJECT_ROOT)/flow/blackfish_tf/channel_hold.tcl
channel_release
# with both corners loaded the control clock takes the slow latency up to its
# gate at the fast corner too, and its registers read hold misses of 1.5 ns
# that a session of one corner does not see; they were repaired after the
# tree, one corner a session, and are left out of this repair
set_false_path -hold -from [get_clocks clk_ctrl]
set_false_path -hold -to [get_clocks clk_ctrl]
# and it keeps off the clock gates' enables (flow/gate_enables.tcl)
source $::env(PROJECT_ROOT)/flow/gate_enables.tcl
set held [gate_enables_hold]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_BOUNDS) -verbose
gate_enables_release $held
unset_path_exceptions -hold -from [get_clocks clk_ctrl]
unset_path_exceptions -hold -to [get_clocks clk_ctrl]
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts [format "global_route: after repair setup WNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# antenna diodes only, because a jumper would take a trunk net off its
# layers; the trunk's nets are released for the repair
set trunk {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend trunk $net
    $net setDoNotTouch false
  }
}
repair_antennas -iterations 5 -diode_only -allow_congestion
foreach net $trunk {
  $net setDoNotTouch true
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

channel_free
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(PROJECT_ROOT)/flow/blackfish_tf/trunk_guides.tcl
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
write_db $::env(RESULTS_DIR)/5_1_grt.odb
