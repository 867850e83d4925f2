# diodes beside the memories' inputs and the gates that they drive, placed
# before the route (flow/block_antennas.tcl)
source $::env(PROJECT_ROOT)/flow/block_antennas.tcl

# fewer tracks on the crowded lower layers, so that detailed routing finds
# room. Metal3 and Metal5 are the only horizontal signal layers, and the
# supply stacks under each TopMetal1 strap take tracks from both, so the
# scalar unit's wiring overflowed them at every strap it crosses with 0.3
# and 0.15; Metal5 holds no pins and gets its full capacity. Metal2 holds
# every cell pin, and at 0.35 it took the vertical wiring that Metal4 had
# room for, so detailed routing spent its first passes on Metal2 shorts.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# the flow's repair after global routing has no bound of its own, so the
# setup repair gets the stage's bounds; slew, capacitance and port buffers
# are repaired after it, because it resizes and removes buffers, and hold
# last with the margin used after the tree
if {[info commands unbounded_repair_timing_helper] eq ""} {
  rename repair_timing_helper unbounded_repair_timing_helper
  proc repair_timing_helper {args} {
    puts "global_route: setup repair bounded by $::env(SETUP_REPAIR_BOUNDS)"
    unbounded_repair_timing_helper -setup {*}$::env(SETUP_REPAIR_BOUNDS) {*}$args
    source $::env(PROJECT_ROOT)/flow/fit_engine/electrical.tcl

    # hold is repaired on placement parasitics inside an incremental route,
    # because with global-route parasitics every hold buffer rerouted the
    # nets around each congested edge (two minutes a buffer in engine_route_7)
    puts "global_route: hold repair with $::env(HOLD_REPAIR_ARGS)"
    global_route -start_incremental
    estimate_parasitics -placement
    unbounded_repair_timing_helper -hold -allow_setup_violations {*}$::env(HOLD_REPAIR_ARGS)
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
    estimate_parasitics -global_routing
    electrical_report "after hold repair"
    report_check_types -max_slew -max_capacitance -violators
    report_worst_slack -max
    report_worst_slack -min
  }
}
