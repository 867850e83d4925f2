# extracted parasitics with the RC corners of sign-off, whose slow corners
# read 12% more capacitance and its fast corner 12% less (engine_signoff_3)
proc read_corner_parasitics {stem load} {
  if {![info exists ::rc_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::rc_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  foreach name $::env(CORNERS) {
    set scale [expr {$name eq "fast" ? 0.88 : 1.12}]
    set out [open $stem.$name.spef w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $out
    if {$load} {
      read_spef -corner $name $stem.$name.spef
    }
  }
}

if {[info exists ::env(ECO_EXTRACT)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_0_routed.odb 6_0_routed.sdc
  read_corner_parasitics $::env(RESULTS_DIR)/6_0_routed 0
}
