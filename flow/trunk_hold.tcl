# The ECO's detailed route keeps the routed clock trunk as it is. In its
# search and repair the router ripped up clk near a marker at the root and
# could not join it again under the trunk rule: the top's ECO stopped on clk
# (pin not visited, then a segmentation fault) in full_3b to full_3e, and in
# full_3 it left clk open. So, for the router's sessions, each trunk net that
# kept its wire becomes a special net whose special wires copy that wire
# shape by shape: the router then sees its shapes as fixed and neither rips
# nor routes them. Afterwards the special wires go, the net is an ordinary
# net again with its own wire, and that wire is checked to be the one held.

# the wire's shapes as special wires of its net; segments keep their exact
# boxes (a shape type other than NONE, so that the router does not extend
# their ends), vias their via and place
proc trunk_copy_wire {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::new_dbWirePathItr]
  $itr begin [$net getWire]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set shapes 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          error "trunk_hold: a via of [$net getName] has no definition"
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
      } else {
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        # dbSBox directions: 1 horizontal, 2 vertical
        set direction [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
        odb::dbSBox_create $swire [$shape getTechLayer] $x0 $y0 $x1 $y1 COREWIRE $direction
      }
      incr shapes
    }
  }
  return $shapes
}

# a signature of a wire's encoding, to show that it came back unchanged
proc trunk_wire_signature {wire} {
  set sum 0
  for {set i 0} {$i < [$wire length]} {incr i} {
    set sum [expr {($sum * 31 + [$wire getData $i] * 7 + [$wire getOpcode $i]) % 2147483629}]
  }
  return [list [$wire length] $sum]
}

# a wire's shapes as a sorted list, to tell a changed shape from a changed
# encoding
proc trunk_wire_shapes {wire} {
  set shapes {}
  set itr [odb::new_dbWirePathItr]
  $itr begin $wire
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        lappend shapes [list via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# hold every net of the trunk rule that has its wire; a trunk net without a
# wire is routed by the router as any other net, and is named
proc trunk_hold {} {
  set ::trunk_held [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      puts "trunk_hold: [$net getName] has no wire and is routed again"
      continue
    }
    if {[$net isSpecial] || [llength [$net getSWires]]} {
      error "trunk_hold: [$net getName] is special or has special wires already"
    }
    set shapes [trunk_copy_wire $net]
    # the router stops on guides of a special net (DRT-0218); they are kept
    # here and given back on release
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm]]
    }
    $net clearGuides
    # the router's writer destroys the wire of a special net (every held
    # wire was gone after detailed route in eco_scratch_4), so the wire is
    # detached from its net while held and attached again on release
    set wire [$net getWire]
    dict set ::trunk_held [$net getName] [list [trunk_wire_signature $wire] $guides [trunk_wire_shapes $wire] $wire]
    $wire detach
    $net setSpecial
    puts "trunk_hold: [$net getName] held with $shapes shapes"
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
    lassign $held signature guides shapes wire
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && [$net getWire] ne $wire} {
      lappend changes "$name has a wire that is not its own"
    } elseif {[trunk_wire_signature $wire] ne $signature} {
      set now [trunk_wire_shapes $wire]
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
    lassign $held signature guides shapes wire
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] eq "NULL"} {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 to_term
      set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $created setIsConnectedToTerm $to_term
    }
  }
  if {[llength $changes]} {
    error "trunk_hold: wires changed while held: [join $changes {; }]"
  }
  puts "trunk_hold: [dict size $::trunk_held] trunk nets released unchanged"
}
