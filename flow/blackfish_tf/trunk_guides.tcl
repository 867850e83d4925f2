# the detailed router took Metal3 and Metal4 for clk_root_net in the middle
# of the spine (18 shapes in top_route_4), so each trunk net gets guides on
# Metal5 and TopMetal1 alone: one run along the net's longer side, a stub on
# the other trunk layer to each pin, and a stack down to the pin in its own
# gcell. Metal3 is blocked under each Metal5 run away from the pins until
# detailed routing ends (trunk_release.tcl).
#
# A run or stub goes on the nearest gcell line whose tracks leave room for
# the trunk's width and spacing beside the grid's straps. In top_route_8 the
# TopMetal1 run of clk lay in the column of the lower channel's VSS strap,
# and the stubs of clk_root_net in columns of the spine's TopMetal1 pair, so
# no trunk wire fitted there and the router left the guides for Metal4.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set horizontal [$tech findLayer Metal5]
set vertical [$tech findLayer TopMetal1]
set blocked_layer [$tech findLayer Metal3]

proc layers_between {bottom top} {
  set found {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [$bottom getRoutingLevel] \
          && [$layer getRoutingLevel] <= [$top getRoutingLevel]} {
      lappend found $layer
    }
  }
  return $found
}

proc lowest_layer {shapes} {
  set lowest ""
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && ($lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel])} {
      set lowest $layer
    }
  }
  return $lowest
}

proc gcell_index {value origins} {
  set index 0
  foreach origin [lrange $origins 1 end] {
    if {$origin > $value} {
      break
    }
    incr index
  }
  return $index
}

proc gcell_bounds {index origins end} {
  set high [expr {$index + 1 < [llength $origins] ? [lindex $origins [expr {$index + 1}]] : $end}]
  return [list [lindex $origins $index] $high]
}

proc gcell_span {value origins end} {
  return [gcell_bounds [gcell_index $value $origins] $origins $end]
}

# a line of gcells from low to high across its layer's direction has room
# when one of its tracks keeps the rule's width and spacing clear of every
# strap that overlaps the span along it
proc line_has_room {layer low high along_low along_high} {
  set vertical [expr {$layer eq $::trunk_vertical}]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[dict get $::trunk_width $layer] / 2 + [dict get $::trunk_spacing $layer]}]
  foreach track $tracks {
    if {$track < $low || $track >= $high} {
      continue
    }
    set clear 1
    foreach strap [dict get $::trunk_straps $layer] {
      lassign $strap x0 y0 x1 y1
      if {$vertical} {
        set across [list $x0 $x1]
        set along [list $y0 $y1]
      } else {
        set across [list $y0 $y1]
        set along [list $x0 $x1]
      }
      if {[lindex $along 1] > $along_low && [lindex $along 0] < $along_high \
            && [lindex $across 1] > $track - $reach && [lindex $across 0] < $track + $reach} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# a line taken by a trunk net is kept from the nets after it, because a
# gcell holds only one wire of the rule on TopMetal1 (clk_root_net and
# clk_trunk_east_net met in one column in top_route_8)
proc reserve_line {layer x0 y0 x1 y1} {
  dict lappend ::trunk_straps $layer [list $x0 $y0 $x1 $y1]
}

# the nearest line to index, on either side, that has room
proc free_line {layer index origins end along_low along_high} {
  for {set step 0} {$step <= 12} {incr step} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + $step}]] {
      if {$candidate < 0 || $candidate >= [llength $origins]} {
        continue
      }
      lassign [gcell_bounds $candidate $origins $end] low high
      if {[line_has_room $layer $low $high $along_low $along_high]} {
        return $candidate
      }
    }
  }
  puts "trunk_guides: no $layer line near gcell $index has room, the guide keeps it"
  return $index
}

proc add_guide {net layer x0 y0 x1 y1 to_term} {
  set guide [odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
  $guide setIsConnectedToTerm $to_term
}

set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  }
}
if {![llength $trunk_nets]} {
  error "trunk_guides: no net has the clock_trunk rule"
}

# the rule's width and spacing and the grid's straps on the trunk layers
set rule [$block findNonDefaultRule clock_trunk]
set ::trunk_vertical $vertical
set ::trunk_width {}
set ::trunk_spacing {}
set ::trunk_straps {}
foreach layer [list $horizontal $vertical] {
  set layer_rule [$rule getLayerRule $layer]
  dict set ::trunk_width $layer [$layer_rule getWidth]
  dict set ::trunk_spacing $layer [$layer_rule getSpacing]
  dict set ::trunk_straps $layer {}
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[dict exists $::trunk_straps $layer]} {
        dict lappend ::trunk_straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
puts "trunk_guides: [llength [dict get $::trunk_straps $horizontal]] straps on [$horizontal getName], [llength [dict get $::trunk_straps $vertical]] on [$vertical getName]"

set window [um 3]
set obstructions 0
foreach net $trunk_nets {
  # pins as gcell boxes with their lowest layer
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set layer [lowest_layer [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box getTechLayer]]
      }
    }
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  # the run at the middle of the pins across it, on the nearest line with room
  set middle [expr {$along_x ? ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 \
    : ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {$along_x} {
    set run_line [free_line $horizontal [gcell_index $middle $grid_y] $grid_y [$die yMax] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    lassign [gcell_bounds $run_line $grid_y [$die yMax]] run_low run_high
  } else {
    set run_line [free_line $vertical [gcell_index $middle $grid_x] $grid_x [$die xMax] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    lassign [gcell_bounds $run_line $grid_x [$die xMax]] run_low run_high
  }

  # each pin: its stack, a stub across to the run on a line with room, and
  # a piece on the run's layer from the pin's gcell to a stub that had to
  # move
  $net clearGuides
  set first [$die xMax]
  set last [$die xMin]
  set taken {}
  foreach pin $pins {
    lassign $pin x y layer
    lassign [gcell_span $x $grid_x [$die xMax]] x0 x1
    lassign [gcell_span $y $grid_y [$die yMax]] y0 y1
    foreach stack_layer [layers_between $layer $vertical] {
      add_guide $net $stack_layer $x0 $y0 $x1 $y1 [expr {$stack_layer eq $layer}]
    }
    if {$along_x} {
      set stub_low [expr {min($y0, $run_low)}]
      set stub_high [expr {max($y1, $run_high)}]
      set column [free_line $vertical [gcell_index $x $grid_x] $grid_x [$die xMax] $stub_low $stub_high]
      lassign [gcell_bounds $column $grid_x [$die xMax]] stub_x0 stub_x1
      add_guide $net $vertical $stub_x0 $stub_low $stub_x1 $stub_high 0
      lappend taken [list $vertical $stub_x0 $stub_low $stub_x1 $stub_high]
      if {$stub_x0 != $x0} {
        add_guide $net $horizontal [expr {min($x0, $stub_x0)}] $y0 [expr {max($x1, $stub_x1)}] $y1 0
      }
      set first [expr {min($first, $x0, $stub_x0)}]
      set last [expr {max($last, $x1, $stub_x1)}]
    } else {
      set stub_low [expr {min($x0, $run_low)}]
      set stub_high [expr {max($x1, $run_high)}]
      set row [free_line $horizontal [gcell_index $y $grid_y] $grid_y [$die yMax] $stub_low $stub_high]
      lassign [gcell_bounds $row $grid_y [$die yMax]] stub_y0 stub_y1
      add_guide $net $horizontal $stub_low $stub_y0 $stub_high $stub_y1 0
      lappend taken [list $horizontal $stub_low $stub_y0 $stub_high $stub_y1]
      if {$stub_y0 != $y0} {
        add_guide $net $vertical $x0 [expr {min($y0, $stub_y0)}] $x1 [expr {max($y1, $stub_y1)}] 0
      }
      set first [expr {min($first, $y0, $stub_y0)}]
      set last [expr {max($last, $y1, $stub_y1)}]
    }
  }
  if {$along_x} {
    add_guide $net $horizontal $first $run_low $last $run_high 0
    add_guide $net $vertical $first $run_low $last $run_high 0
    lappend taken [list $horizontal $first $run_low $last $run_high]
  } else {
    add_guide $net $vertical $run_low $first $run_high $last 0
    add_guide $net $horizontal $run_low $first $run_high $last 0
    lappend taken [list $vertical $run_low $first $run_high $last]
  }
  foreach line $taken {
    reserve_line {*}$line
  }

  # Metal3 under a Metal5 run, clear of the pins' columns
  if {$along_x} {
    set edges [lsort -integer $xs]
    foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
      if {$to - $from > 4 * $window} {
        odb::dbObstruction_create $block $blocked_layer [expr {$from + $window}] $run_low [expr {$to - $window}] $run_high
        incr obstructions
      }
    }
  }
  puts [format "trunk_guides: %s along %s at %.2f to %.2f um, %d pins" [$net getName] [expr {$along_x ? "x on Metal5" : "y on TopMetal1"}] \
    [to_um $run_low] [to_um $run_high] [llength $pins]]
}
puts "trunk_guides: [llength $trunk_nets] trunk nets, $obstructions obstructions on Metal3"
