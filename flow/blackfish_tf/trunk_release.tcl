# the trunk's obstructions from global routing go once it is routed; they
# are the top's only ones on Metal3
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal3"} {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
puts "trunk_release: $released obstructions removed"

# antennas after detailed route: diodes alone, as at global route, then the
# changed nets are routed again
set trunk {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend trunk $net
    $net setDoNotTouch false
  }
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -diode_only
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -droute_end_iter $::env(ANTENNA_ROUTE_ITERATIONS)
  incr rounds
}
foreach net $trunk {
  $net setDoNotTouch true
}
puts "trunk_release: $rounds rounds of antenna repair after detailed route"
