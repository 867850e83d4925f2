# the detailed router took Metal3 and Metal4 for clk_root_net in the middle
# of the spine (18 shapes in top_route_4), so each trunk net gets guides on
# Metal5 and TopMetal1 alone: one run along the net's longer side, a stub on
# the other trunk layer to each pin, and a stack down to the pin in its own
# gcell. Metal3 is blocked under each Metal5 run away from the pins until
# detailed routing ends (trunk_release.tcl).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set horizontal [$tech findLayer Metal5]
set vertical [$tech findLayer TopMetal1]
set blocked_layer [$tech findLayer Metal3]

proc gcell_span {value origins end} {
  set low [lindex $origins 0]
  foreach origin $origins {
    if {$origin > $value} {
      return [list $low $origin]
    }
    set low $origin
  }
  return [list $low $end]
}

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

  # the run at the middle of the pins across it
  set middle [expr {$along_x ? ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 \
    : ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {$along_x} {
    lassign [gcell_span $middle $grid_y [$die yMax]] run_low run_high
  } else {
    lassign [gcell_span $middle $grid_x [$die xMax]] run_low run_high
  }

  $net clearGuides
  set first [$die xMax]
  set last [$die xMin]
  foreach pin $pins {
    lassign $pin x y layer
    lassign [gcell_span $x $grid_x [$die xMax]] x0 x1
    lassign [gcell_span $y $grid_y [$die yMax]] y0 y1
    foreach stack_layer [layers_between $layer $vertical] {
      add_guide $net $stack_layer $x0 $y0 $x1 $y1 [expr {$stack_layer eq $layer}]
    }
    if {$along_x} {
      add_guide $net $vertical $x0 [expr {min($y0, $run_low)}] $x1 [expr {max($y1, $run_high)}] 0
      set first [expr {min($first, $x0)}]
      set last [expr {max($last, $x1)}]
    } else {
      add_guide $net $horizontal [expr {min($x0, $run_low)}] $y0 [expr {max($x1, $run_high)}] $y1 0
      set first [expr {min($first, $y0)}]
      set last [expr {max($last, $y1)}]
    }
  }
  if {$along_x} {
    add_guide $net $horizontal $first $run_low $last $run_high 0
    add_guide $net $vertical $first $run_low $last $run_high 0
  } else {
    add_guide $net $vertical $run_low $first $run_high $last 0
    add_guide $net $horizontal $run_low $first $run_high $last 0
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
