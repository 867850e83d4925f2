set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set pin_halo [um 10]
set halo [um 5]

# coordinate memories along the port edge, which is the north edge, so that
# the top places the engines below its spine in N and those above it in FS
# (Floorplan of the plan); flush with the edge's ends, pins down
set coord_xy [find_instance u_coord_xy $::sram_master]
set coord_z [find_instance u_coord_z $::sram_master]
set weight [find_instance u_weight $::sram_master]
set sram_width [[$coord_xy getMaster] getWidth]
set sram_height [[$coord_xy getMaster] getHeight]

set port_y [expr {[$core yMax] - $sram_height}]
place_fixed $coord_xy R0 [$core xMin] $port_y
set right_x [snap [expr {[$core xMax] - $sram_width}] [$core xMin] $site_width]
place_fixed $coord_z R0 $right_x $port_y

# weight memory centred on the far (south) edge, pins up
set centre_x [snap [expr {([$core xMin] + [$core xMax] - $sram_width) / 2}] [$core xMin] $site_width]
place_fixed $weight MX $centre_x [$core yMin]

# halos, wider on the pin side
foreach inst [list $coord_xy $coord_z] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $pin_halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set box [$weight getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $pin_halo}]

# rows under the memories: cut_rows keeps any row that holds a placed
# instance, and the memories stand in the first and last rows, so those rows
# would keep their Metal1 rails across the memories; every row that a memory
# covers is cut here instead
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach inst [list $coord_xy $coord_z $weight] {
    set memory [$inst getBBox]
    if {[$memory yMin] >= [$box yMax] || [$memory yMax] <= [$box yMin]} {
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
  if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} {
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

# port gap between the coordinate memories
set gap_left [expr {[[$coord_xy getBBox] xMax] + $halo}]
set gap_right [expr {[[$coord_z getBBox] xMin] - $halo}]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set_io_pin_constraint -region "top:[to_um $gap_left]-[to_um $gap_right]" -pin_names $ports

scan_swap

# the outline rule counts the synthesized, scan-inserted cells and the memories
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
odb::dbDoubleProperty_create $block scan_inserted_area_um2 $cell_area
puts "floorplan: [format %.0f $cell_area] um2 of scan-inserted cells"
