# the dispatcher is moved back west after global placement. With the
# memories along the south edge of the spine the placer pulled it toward the
# middle of its write bus, past u_rob0 (centre at 1,632 um). A region did
# not serve: global placement counted the memories inside it (GPL-0301), and
# detailed placement kept every other cell out of it (DPL-0036). The whole
# group is shifted, so its own layout stays, and detailed placement
# legalizes it.
set block [ord::get_db_block]
set halo [um 5]
set target [expr {[[[find_instance u_rob0 $::sram_master] getBBox] xMin] - [um 100]}]

set cells {}
set sum 0.0
foreach inst [$block getInsts] {
  if {[string match u_dispatcher/* [$inst getName]] && ![$inst isFixed]} {
    lappend cells $inst
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
}
if {![llength $cells]} {
  error "dispatcher_place: no cell of u_dispatcher found"
}
set centre [expr {round($sum / [llength $cells])}]
set shift [expr {min(0, $target - $centre)}]
set west [expr {[[$block getCoreArea] xMin] + $halo}]
foreach inst $cells {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {max($west, $x + $shift)}] $y
}
puts [format "dispatcher_place: %d cells centred at %.0f um, shifted by %.0f um" [llength $cells] [to_um $centre] [to_um $shift]]
