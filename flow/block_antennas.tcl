# Antenna diodes at the edges of the hardened blocks (the memories in the
# engine, the engines and the memories in the top), before global routing.
#
# The flow's antenna check and repair see a net's wiring and the gate area
# that the LEF states, but not the metal and the gates inside a block: the
# engine's abstract states no antenna areas, and a memory's own wire from its
# pin to its gates takes up to 41% of the limit. The kit's rule counts a
# driver or a diode only from the metal that joins it to the gate, so a route
# that climbs above the layer where its driver joins it breaks the rule on
# the block's side. An sg13g2_antennanp goes beside each input of a block and
# beside each gate that a block drives. The router joins it by whatever way
# it finds, so it does not always protect the gates inside a block: the
# engine's own diodes under its input pins, and a check of every block pin
# after the last buffer, come in the ECO's last round (flow/pin_diodes.tcl).
#
# The engines' clock pins in the top are left out: each is driven by a trunk
# buffer beside it, whose output joins the pin on the lower metals. The
# memories' clock pins get a diode like any other input. Tied inputs get one
# too. Detailed placement then legalizes the diodes, which sit beyond the
# memories' placement halos.
if {[info commands snap] eq ""} {
  source $::env(PROJECT_ROOT)/flow/common.tcl
}
set block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$::diode eq "NULL"} {
  error "block_antennas: no master sg13g2_antennanp"
}
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::diodes 0

# a diode on the row nearest to x, y; detailed placement legalizes it
proc place_diode {net x y} {
  set block [ord::get_db_block]
  set master $::diode
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + [$master getWidth]} {
      continue
    }
    set distance [expr {abs([$box yMin] + [$box dy] / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "block_antennas: no row at [to_um $x], [to_um $y] um"
  }
  lassign $best - row_y orient
  set inst [odb::dbInst_create $block $master antenna_block_[incr ::diodes]]
  $inst setOrient $orient
  $inst setLocation [snap $x [[$block getCoreArea] xMin] $::site_width] $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set blocks 0
set inputs 0
set loads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr blocks
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[$master getName] eq "fit_engine" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      place_diode $net {*}[centre [$iterm getBBox]]
      incr inputs
      continue
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ![$load_master isBlock] && [$load_master getName] ne "sg13g2_antennanp"} {
        place_diode $net {*}[centre [$load getBBox]]
        incr loads
      }
    }
  }
}
if {!$blocks || !$inputs} {
  error "block_antennas: $blocks hardened blocks with $inputs inputs"
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
global_connect
detailed_placement
check_placement
puts "block_antennas: $::diodes diodes at $blocks hardened blocks, $inputs at their inputs and $loads at gates that they drive"
