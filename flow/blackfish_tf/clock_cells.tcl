set ::taken {}

# a new buffer on the free row nearest to y that covers x; the detailed
# placer then makes room for it. Its output net takes another name, because
# a Verilog netlist cannot hold a cell and a net of one name.
proc clock_buffer {name input x y {cell sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [snap [expr {$x - [$master getWidth] / 2}] [[$block getCoreArea] xMin] $site_width]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + [$master getWidth] || [dict exists $::taken [list $x [$box yMin]]]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "clock_cells: no row for $name at [to_um $x], [to_um $y] um"
  }
  lassign $best - row_y orient
  dict set ::taken [list $x $row_y] 1

  set inst [odb::dbInst_create $block $master $name]
  place_fixed $inst $orient $x $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
