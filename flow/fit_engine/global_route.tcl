# fewer tracks on the crowded lower layers, so that detailed routing finds
# room. Metal3 and Metal5 are the only horizontal signal layers, and the
# supply stacks under each TopMetal1 strap take tracks from both, so the
# scalar unit's wiring overflowed them at every strap it crosses with 0.3
# and 0.15; Metal5 holds no pins and gets its full capacity.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# the flow's repair after global routing has no bound of its own, so every
# call here gets the stage's setup bounds
if {[info commands unbounded_repair_timing_helper] eq ""} {
  rename repair_timing_helper unbounded_repair_timing_helper
  proc repair_timing_helper {args} {
    puts "global_route: timing repair bounded by $::env(SETUP_REPAIR_BOUNDS)"
    unbounded_repair_timing_helper {*}$::env(SETUP_REPAIR_BOUNDS) {*}$args
  }
}
