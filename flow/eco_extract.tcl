source $::env(PROJECT_ROOT)/flow/common.tcl

# extracted parasitics of each corner, at sign-off's RC corners
proc read_corner_parasitics {stem load} {
  if {![info exists ::rc_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::rc_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  foreach name $::env(CORNERS) {
    rc_corner_spef $stem.spef $name $stem.$name.spef
    if {$load} {
      read_spef -corner $name $stem.$name.spef
    }
  }
}

# in a session of its own: the routed database (6_0_routed), or ECO_INPUT at
# every corner where its round extracted fewer
if {[info exists ::env(ECO_EXTRACT)]} {
  set stem [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_0_routed"}]
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $stem.odb $stem.sdc
  read_corner_parasitics $::env(RESULTS_DIR)/$stem 0
}
