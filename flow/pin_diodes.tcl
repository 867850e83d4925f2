# Antenna diodes at hardened-block edges, as a round of a level's post-route
# ECO after its hold repair. PIN_DIODE_INPUT (6_0_routed) is read and
# PIN_DIODE_OUTPUT (6_1_fill) written; PIN_DIODE_PORTS also gives each input
# port of the level a diode, since the level is a block at the level above.
#
# The kit's rule counts a diode only from the metal that joins it to the
# gate, and a block's abstract shows neither the gates behind its pins nor
# its wire to them, so a diode beside a pin outside the block can be joined
# above the Metal2 that reaches those gates. A diode under the pin, inside
# the block, shares the pin's own Metal2. Repairs after block_antennas.tcl can
# put a buffer between a pin and its diode, so every block pin and every gate
# that a block drives is checked again here.
#
# Trunk nets are left out: rerouting them here would take them off their
# layers.
set diode_input [expr {[info exists ::env(PIN_DIODE_INPUT)] ? $::env(PIN_DIODE_INPUT) : "6_0_routed"}]
set diode_output [expr {[info exists ::env(PIN_DIODE_OUTPUT)] ? $::env(PIN_DIODE_OUTPUT) : "6_1_fill"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $diode_input.odb $diode_input.sdc
source $::env(PROJECT_ROOT)/flow/common.tcl

set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$::diode_master eq "NULL"} {
  error "pin_diodes: no master sg13g2_antennanp"
}
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# a diode on the pin's net within this distance counts as beside it: a port's
# stands under its pin, while legalization left block_antennas.tcl's diodes
# up to 60 um from the engine's memory pins and 125 um from the top's (full_11)
set ::beside_port [um 15]
set ::beside_block [um 150]

remove_fillers
global_route -start_incremental

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc diode_beside {net x y limit} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [centre [$inst getBBox]] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

# a diode on the row nearest to x, y, legalized later with every other cell held
set ::added {}
set ::skipped_trunk 0
proc add_diode {net x y limit} {
  if {[$net isDoNotTouch]} {
    incr ::skipped_trunk
    return
  }
  if {[diode_beside $net $x $y $limit]} {
    return
  }
  set block [ord::get_db_block]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < [$::diode_master getWidth]} {
      continue
    }
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$::diode_master getWidth])}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin] [$row getOrient]]
    }
  }
  lassign $best - row_x row_y orient
  set inst [odb::dbInst_create $block $::diode_master pin_diode_[expr {[llength $::added] + 1}]]
  $inst setOrient $orient
  $inst setLocation [snap $row_x [[$block getCoreArea] xMin] $::site_width] $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  lappend ::added [list [$net getName] $inst $x $y]
}

# The level's own inputs, on its Metal2 pins. Each diode stands fixed near
# its pin with its input under the pin's track, so that the pin's own Metal2
# can run straight down to it: a diode even 3 um to one side was joined
# through a Metal3 jog (engine_diodes_1). Where no row near the pin is free
# at that track, the cells in the way are moved aside, clock cells and fixed
# cells excepted.
set ports 0
set ::displaced {}
if {[info exists ::env(PIN_DIODE_PORTS)]} {
  set diode_width [$::diode_master getWidth]
  set diode_height [$::diode_master getHeight]
  # the diode's input spans 0.38 to 1.05 um of its width
  set input_low [um 0.40]
  set input_high [um 1.03]
  set reach [um 100]
  set edge_pins {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    incr ports
    lappend edge_pins $bterm
  }

  # the cells near the pins, fillers removed, each with whether it may move
  set nearby {}
  if {[llength $edge_pins]} {
    set x0 [lindex [centre [[lindex $edge_pins 0] getBBox]] 0]
    set x1 $x0
    set y0 [lindex [centre [[lindex $edge_pins 0] getBBox]] 1]
    set y1 $y0
    foreach bterm $edge_pins {
      lassign [centre [$bterm getBBox]] x y
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} {
        continue
      }
      set movable [expr {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set movable 0
        }
      }
      lappend nearby [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst $movable]
    }
  }

  # a place is free, takes movable cells, or is barred
  proc diode_place_cost {nearby x y width height} {
    set cells {}
    foreach other $nearby {
      lassign $other ox0 oy0 ox1 oy1 inst movable
      if {$x < $ox1 && $x + $width > $ox0 && $y < $oy1 && $y + $height > $oy0} {
        if {!$movable} {
          return ""
        }
        lappend cells $inst
      }
    }
    return [list $cells]
  }

  foreach bterm $edge_pins {
    set net [$bterm getNet]
    lassign [centre [$bterm getBBox]] pin_x pin_y
    if {[diode_beside $net $pin_x $pin_y $::beside_port]} {
      continue
    }
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set distance [expr {abs([$box yMin] + [$box dy] / 2 - $pin_y)}]
      if {[$box xMin] <= $pin_x && [$box xMax] >= $pin_x && $distance <= $reach} {
        lappend rows [list $distance $row]
      }
    }
    # the nearest free place in the three rows nearest to the pin, else the
    # nearest place whose cells may move
    set free ""
    set crowded ""
    foreach entry [lsort -integer -index 0 $rows] {
      lassign $entry distance row
      set box [$row getBBox]
      set first [snap [expr {$pin_x - $input_low}] [$box xMin] $::site_width]
      foreach x [list $first [expr {$first - $::site_width}]] {
        if {$pin_x - $x > $input_high || $x < [$box xMin] || $x + $diode_width > [$box xMax]} {
          continue
        }
        set cost [diode_place_cost $nearby $x [$box yMin] $diode_width $diode_height]
        if {$cost eq ""} {
          continue
        }
        set place [list $x [$box yMin] [$row getOrient] [lindex $cost 0]]
        if {![llength [lindex $cost 0]] && $free eq "" && $distance <= 3 * [$box dy]} {
          set free $place
        }
        if {$crowded eq ""} {
          set crowded $place
        }
      }
    }
    set place [expr {$free ne "" ? $free : $crowded}]
    if {$place eq ""} {
      error "pin_diodes: no place within [to_um $reach] um below [$bterm getName]"
    }
    lassign $place x y orient cells
    set inst [odb::dbInst_create $block $::diode_master pin_diode_[expr {[llength $::added] + 1}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $net
    lappend nearby [list $x $y [expr {$x + $diode_width}] [expr {$y + $diode_height}] $inst 0]
    lappend ::displaced {*}$cells
    lappend ::added [list [$net getName] $inst $pin_x $pin_y]
  }
}

# inputs of the blocks inside, and the gates that they drive
set inputs 0
set loads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
      add_diode $net {*}[centre [$iterm getBBox]] $::beside_block
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$load_master isBlock] && [$load_master getName] ne "sg13g2_antennanp"} {
          incr loads
          add_diode $net {*}[centre [$load getBBox]] $::beside_block
        }
      }
    }
  }
}
puts "pin_diodes: $ports ports, $inputs block inputs and $loads gates that blocks drive;\
  [llength $::added] diodes added, $::skipped_trunk trunk pins left out"

# only the diodes and the cells in the way of a port's diode move in
# legalization
set ::displaced [lsort -unique $::displaced]
set moving [dict create]
foreach inst $::displaced {
  dict set moving [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match pin_diode_* [$inst getName]]
      && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# distance of each diode from its pin after legalization
set farthest 0
foreach entry $::added {
  lassign $entry name inst x y
  lassign [centre [$inst getBBox]] dx dy
  set farthest [expr {max($farthest, abs($dx - $x) + abs($dy - $y))}]
}
puts "pin_diodes: farthest diode [to_um $farthest] um from its pin"

# nets that gained a diode, and the nets of the cells moved aside, are
# routed again
set rerouted [lmap entry $::added {lindex $entry 0}]
set moved 0
foreach inst $::displaced {
  if {[$inst getLocation] eq [dict get $moving [$inst getName]]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend rerouted [[$iterm getNet] getName]
    }
  }
}
puts "pin_diodes: $moved cells moved aside for the ports' diodes"
foreach name [lsort -unique $rerouted] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_pin_diodes.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/pin_diodes_route_drc.rpt -droute_end_iter 64 -verbose 1]
source $::env(PROJECT_ROOT)/flow/trunk_hold.tcl
trunk_hold
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
trunk_release_hold
check_antennas -report_file $::env(REPORTS_DIR)/pin_diodes_antennas.log
if {![design_is_routed]} {
  error "pin_diodes: design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$diode_output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$diode_output.sdc
