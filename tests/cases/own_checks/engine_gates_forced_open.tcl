# a bad input for check_power_ratio.tcl: the enables of the engine's two
# clock gates are tied high, so every engine register is clocked through the
# idle window
# DESIGN_ODB=... OUT_ODB=... openroad -exit tests/cases/own_checks/engine_gates_forced_open.tcl
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] engine_gates_forced_open]
set net [odb::dbNet_create $block engine_gates_forced_open]
[$tie findITerm L_HI] connect $net

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 2} {
  error "expected the engine's two clock gates in $::env(DESIGN_ODB), found [llength $gates]"
}
$tie setLocation {*}[[lindex $gates 0] getLocation]
$tie setPlacementStatus PLACED

foreach gate $gates {
  set enable [$gate findITerm GATE]
  $enable disconnect
  $enable connect $net
  puts "engine_gates_forced_open: GATE of [$gate getName] tied high"
}
write_db $::env(OUT_ODB)
