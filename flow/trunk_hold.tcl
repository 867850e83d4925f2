# The ECO's detailed route keeps the routed clock trunk as it is. In its
# search and repair the router ripped up clk near a marker at the root and
# could not join it again under the trunk rule: the top's ECO stopped on clk
# (pin not visited, then a segmentation fault) in full_3b to full_3e, and in
# full_3 it left clk open. So, for the router's sessions, each trunk net that
# kept its wire is taken out of the router's netlist: its wire is detached
# from it, its cells' pins are disconnected, so that the router has nothing
# of it to route, and every shape of the wire stands as an obstruction that
# the router keeps clear of. Afterwards the obstructions go, the pins are
# connected again, the wire is attached, and it is checked to be the one
# held.
#
# Two earlier forms failed: as a special net with its shapes as special
# wires, the router's writer destroyed the held wires (eco_scratch_3 and 4)
# and, with the wire detached, stopped with a segmentation fault while
# writing the access points of the engine's clock pins (full_4's first
# engine ECO).

# each shape of a wire as {via VIA X Y} or {segment LAYER X0 Y0 X1 Y1}
proc trunk_wire_walk {net wire} {
  set shapes {}
  set itr [odb::new_dbWirePathItr]
  $itr begin $wire
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          error "trunk_hold: a via of [$net getName] has no definition"
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# the wire's shapes as obstructions, vias by their boxes on each layer;
# returns the obstructions
proc trunk_block_wire {net wire} {
  set block [ord::get_db_block]
  set created {}
  foreach shape [trunk_wire_walk $net $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        lappend created [odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] \
          [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      lappend created [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  return $created
}

# a signature of a wire's encoding, to show that it came back unchanged
proc trunk_wire_signature {wire} {
  set sum 0
  for {set i 0} {$i < [$wire length]} {incr i} {
    set sum [expr {($sum * 31 + [$wire getData $i] * 7 + [$wire getOpcode $i]) % 2147483629}]
  }
  return [list [$wire length] $sum]
}

# a wire's shapes as a sorted list of names and coordinates, to tell a
# changed shape from a changed encoding
proc trunk_wire_shapes {net wire} {
  set shapes {}
  foreach shape [trunk_wire_walk $net $wire] {
    if {[lindex $shape 0] eq "via"} {
      lappend shapes [list via [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
    } else {
      lappend shapes [list [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
    }
  }
  return [lsort $shapes]
}

# hold every net of the trunk rule that has its wire; a trunk net without a
# wire is routed by the router as any other net, and is named
proc trunk_hold {} {
  set ::trunk_held [dict create]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      puts "trunk_hold: [$net getName] has no wire and is routed again"
      continue
    }
    if {[$net isSpecial]} {
      error "trunk_hold: [$net getName] is a special net"
    }
    lappend nets $net
  }
  # the trunk's nets and cells are dont-touch, which forbids disconnecting
  # them; the marks are taken for all of them first and put back on release
  set ::trunk_touch_marks {}
  foreach net $nets {
    lappend ::trunk_touch_marks [list $net [$net isDoNotTouch]]
    foreach iterm [$net getITerms] {
      lappend ::trunk_touch_marks [list [$iterm getInst] [[$iterm getInst] isDoNotTouch]]
    }
  }
  foreach mark $::trunk_touch_marks {
    [lindex $mark 0] setDoNotTouch false
  }
  foreach net $nets {
    # the router stops on guides that reach no pin (DRT-0218); they are
    # kept here and given back on release
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm]]
    }
    $net clearGuides
    set wire [$net getWire]
    set obstructions [trunk_block_wire $net $wire]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    $wire detach
    foreach iterm $iterms {
      $iterm disconnect
    }
    # a port stays on its net, since the router stopped with a segmentation
    # fault on a port without one (eco_scratch_8); with one pin left the
    # net has nothing to route
    dict set ::trunk_held [$net getName] [list [trunk_wire_signature $wire] $guides [trunk_wire_shapes $net $wire] $wire \
      $obstructions $iterms $bterms]
    puts "trunk_hold: [$net getName] held, [llength $obstructions] obstructions"
  }
  if {![dict size $::trunk_held]} {
    error "trunk_hold: no trunk net was held"
  }
}

# the held nets whose wire changed, with what changed
proc trunk_held_changes {} {
  set block [ord::get_db_block]
  set changes {}
  dict for {name held} $::trunk_held {
    lassign $held signature guides shapes wire obstructions iterms bterms
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && [$net getWire] ne $wire} {
      lappend changes "$name has a wire that is not its own"
    } elseif {[llength [$net getITerms]] || [lsort [$net getBTerms]] ne [lsort $bterms]} {
      lappend changes "$name has other pins while held"
    } elseif {[trunk_wire_signature $wire] ne $signature} {
      set now [trunk_wire_shapes $net $wire]
      set lost [llength [lmap shape $shapes {expr {$shape in $now ? [continue] : $shape}}]]
      set added [lmap shape $now {expr {$shape in $shapes ? [continue] : $shape}}]
      lappend changes "$name: [llength $shapes] shapes before, [llength $now] now, $lost lost,\
        [llength $added] added ([lrange $added 0 3])"
    }
  }
  return $changes
}

# give the held nets back their ordinary state, and stop if a wire changed
proc trunk_release_hold {} {
  set changes [trunk_held_changes]
  set block [ord::get_db_block]
  dict for {name held} $::trunk_held {
    lassign $held signature guides shapes wire obstructions iterms bterms
    set net [$block findNet $name]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {[$net getWire] eq "NULL"} {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 to_term
      set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $created setIsConnectedToTerm $to_term
    }
  }
  foreach mark [lreverse $::trunk_touch_marks] {
    [lindex $mark 0] setDoNotTouch [lindex $mark 1]
  }
  if {[llength $changes]} {
    error "trunk_hold: wires changed while held: [join $changes {; }]"
  }
  puts "trunk_hold: [dict size $::trunk_held] trunk nets released unchanged"
}
