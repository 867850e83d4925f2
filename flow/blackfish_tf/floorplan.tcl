set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set channel [um 40]
set halo [um 5]
set pin_halo [um 10]

# signal pins of a master in its own coordinates
proc master_pin_box {master} {
  set box {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set shape [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        if {$box eq {}} {
          set box $shape
        } else {
          set box [list [expr {min([lindex $box 0], [lindex $shape 0])}] [expr {min([lindex $box 1], [lindex $shape 1])}] \
            [expr {max([lindex $box 2], [lindex $shape 2])}] [expr {max([lindex $box 3], [lindex $shape 3])}]]
        }
      }
    }
  }
  return $box
}

# engines in two rows of two, each port edge toward the spine
foreach index {0 1 2 3} {
  set engine$index [find_instance u_engine$index fit_engine]
}
set engine_master [$engine0 getMaster]
set engine_width [$engine_master getWidth]
set engine_height [$engine_master getHeight]
lassign [master_pin_box $engine_master] port_x0 port_y0 port_x1 port_y1
if {$port_y1 == $engine_height} {
  set south_orient R0
  set north_orient MX
} elseif {$port_y0 == 0} {
  # ports on the engine's south edge: the rows are swapped to FS below the
  # spine and N above it, so that the ports still face the spine;
  # check_top_floorplan.tcl reports the difference from the plan
  puts "floorplan: WARNING the engine's ports are on its south edge, engines placed FS below and N above the spine"
  set south_orient MX
  set north_orient R0
} else {
  error "floorplan: the engine's ports are on neither its north nor its south edge"
}
if {[$core dx] < 2 * $engine_width + $channel} {
  error "floorplan: the core is [to_um [$core dx]] um wide, less than two engines and a channel"
}

# the engines' Metal2 pins lie on their own 0.48 um tracks, so each engine
# stands on a whole number of tracks from the die's edge: 932 engine pins
# off the top's tracks (DRT-0419) left 2,502 Metal2 shorts after three passes
# of detailed route in top_route_5. Engine width and channel together come
# to a whole number of tracks, so the channel keeps its width.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set track [um 0.48]
set west_x [snap [expr {$middle_x - $channel / 2 - $engine_width}] [$die xMin] $track]
set east_x [expr {$west_x + $engine_width + $channel}]
if {($east_x - [$die xMin]) % $track} {
  error "floorplan: u_engine1 at [to_um $east_x] um is off the Metal2 tracks"
}
set middle_x [expr {$west_x + $engine_width + $channel / 2}]
set north_y [expr {[$core yMax] - $engine_height}]
place_fixed $engine0 $south_orient $west_x [$core yMin]
place_fixed $engine1 $south_orient $east_x [$core yMin]
place_fixed $engine2 $north_orient $west_x $north_y
place_fixed $engine3 $north_orient $east_x $north_y

set spine_bottom [[$engine0 getBBox] yMax]
set spine_top [[$engine2 getBBox] yMin]
set west_gap [list [expr {$west_x + $port_x0}] [expr {$west_x + $port_x1}]]
set east_gap [list [expr {$east_x + $port_x0}] [expr {$east_x + $port_x1}]]

# the channels get no rows, so they stay plain routing, and a row stays clear
# along each port edge
cut_rows -halo_width_x [to_um [expr {$channel / 2}]] -halo_width_y [to_um $halo]

# rows left between the die's edge and an engine are removed too: no
# TopMetal1 strap reaches their rails (PDN-0179 with the 2,274.56 um engine),
# and no logic belongs there
set engine_boxes [lmap engine [list $engine0 $engine1 $engine2 $engine3] {$engine getBBox}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach engine_box $engine_boxes {
    if {[$box yMin] < [$engine_box yMax] && [$box yMax] > [$engine_box yMin]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# reorder memories in one row along the south edge of the spine, pins up,
# clear of both port gaps: the candidate numbers at the west end beside the
# dispatcher, the last fit word at the east end beside the egress. Above them
# the spine is one band of logic and routing. With the memories in the
# middle of the spine (top_grt_3) the two middle ones left a 30 um gap at the
# channel mouths as the only way between the two bands, and global route
# overflowed there by 561.
set rob_number [find_instance u_rob3 $::sram_master]
set rob_low [find_instance u_rob0 $::sram_master]
set rob_middle [find_instance u_rob1 $::sram_master]
set rob_high [find_instance u_rob2 $::sram_master]
set sram_master [$rob_number getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
lassign [master_pin_box $sram_master] - sram_pin_y0 - sram_pin_y1
set sram_orient [expr {$sram_pin_y0 == 0 ? "MX" : "R0"}]

set sram_y [snap [expr {$spine_bottom + $halo + $row_height - 1}] [$core yMin] $row_height]
set sram_top [expr {$sram_y + $sram_height}]
set centre_gap [um 40]
set middle_room [expr {[lindex $east_gap 0] - [lindex $west_gap 1] - 2 * $sram_width - $centre_gap}]
if {$middle_room < 2 * $pin_halo} {
  error "floorplan: [to_um $middle_room] um between the port gaps and the middle memories"
}
set rob_low_x [snap [expr {$middle_x - $centre_gap / 2 - $sram_width}] [$core xMin] $site_width]
set rob_middle_x [expr {2 * $middle_x - $rob_low_x - $sram_width}]
set rob_high_x [expr {[$core xMax] - $sram_width}]
if {[$core xMin] + $sram_width > [lindex $west_gap 0] || $rob_high_x < [lindex $east_gap 1]} {
  error "floorplan: an end memory would lie against a port gap"
}
place_fixed $rob_number $sram_orient [$core xMin] $sram_y
place_fixed $rob_low $sram_orient $rob_low_x $sram_y
place_fixed $rob_middle $sram_orient $rob_middle_x $sram_y
place_fixed $rob_high $sram_orient $rob_high_x $sram_y

set memories [list $rob_number $rob_low $rob_middle $rob_high]
foreach sram $memories {
  set box [$sram getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {[$box yMin] - $halo}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {[$box yMax] + $pin_halo}]
}

# rows under the memories: cut_rows ran before they were placed, and the
# tapcell step's own cut kept the rows along their edges, whose Metal1 rails
# reached the memories' inner Metal1 (13,700 LVS faults in signoff_top_2)
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach sram $memories {
    set memory [$sram getBBox]
    if {[$memory yMin] - $halo >= [$box yMax] || [$memory yMax] + $halo <= [$box yMin]} {
      continue
    }
    set low [expr {[$memory xMin] - $halo}]
    set high [expr {[$memory xMax] + $halo}]
    set kept {}
    foreach span $spans {
      lassign $span from to
      if {$from < $low} {
        lappend kept [list $from [expr {min($to, $low)}]]
      }
      if {$to > $high} {
        lappend kept [list [expr {max($from, $high)}] $to]
      }
    }
    set spans $kept
  }
  if {$spans eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin [$box xMin]
  set index 0
  odb::dbRow_destroy $row
  foreach span $spans {
    lassign $span from to
    set start [expr {$origin + (($from - $origin + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($to - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $start [$box yMin] $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}

set band [list [expr {$sram_top + $pin_halo}] $spine_top]

# ports: one pin for each name, evenly spaced along a span of an edge,
# alternating over the layers given
proc place_row {names edge layers from to} {
  set die [[ord::get_db_block] getDieArea]
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set count [llength $names]
  set track [expr {$edge in {north south} ? $site_width : [um 0.42]}]
  set per_layer [expr {($count + [llength $layers] - 1) / [llength $layers]}]
  set step [expr {max(1, ($to - $from) / $per_layer / $track) * $track}]
  set start [expr {(($from + $to) / 2 - ($per_layer - 1) * $step / 2) / $track * $track}]
  set width [um 0.2]
  set depth [um 0.72]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [expr {$start + ($index / [llength $layers]) * $step}]
    switch $edge {
      west {set location [list [$die xMin] $offset]; set size [list $depth $width]}
      east {set location [list [$die xMax] $offset]; set size [list $depth $width]}
      north {set location [list $offset [$die yMax]]; set size [list $width $depth]}
      south {set location [list $offset [$die yMin]]; set size [list $width $depth]}
    }
    place_pin -pin_name $name -layer $layer -location [lmap value $location {to_um $value}] \
      -pin_size [lmap value $size {to_um $value}] -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc ports_matching {pattern {except {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $except} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# hits on the west edge and results on the east edge, along the band
place_row [concat hit_valid hit_ready [bus hit_data 112]] west {Metal3 Metal5} {*}$band
place_row [concat res_valid res_ready [bus res_data 112]] east {Metal3 Metal5} {*}$band

# control port at the north mouth of the upper channel, test and clock at the
# south mouth of the lower one
set mouth [list [expr {[[$engine2 getBBox] xMax] + $site_width}] [expr {[[$engine3 getBBox] xMin] - $site_width}]]
place_row [concat axi_aclken axi_aresetn [ports_matching axi_aw*] [ports_matching axi_w*] [ports_matching axi_b*] \
  [ports_matching axi_ar* axi_aresetn] [ports_matching axi_r*]] north {Metal2 Metal4} {*}$mouth
set mouth [list [expr {[[$engine0 getBBox] xMax] + $site_width}] [expr {[[$engine1 getBBox] xMin] - $site_width}]]
# clk comes second, so that it takes Metal4, as full_2 built it; the top's ECO
# broke clk from either layer (full_3 on Metal2, full_3d on Metal4)
place_row [concat rst_n clk scan_en test_mode [ports_matching scan_in*] [ports_matching scan_out*]] south {Metal2 Metal4} {*}$mouth

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}
puts "floorplan: spine [to_um [expr {$spine_top - $spine_bottom}]] um, band [to_um [expr {$spine_top - [lindex $band 0]}]] um, port gaps at [to_um [lindex $west_gap 0]]-[to_um [lindex $west_gap 1]] and [to_um [lindex $east_gap 0]]-[to_um [lindex $east_gap 1]] um"
