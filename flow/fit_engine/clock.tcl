set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# clock pin, clock gates and the root buffer of the ungated port registers at
# the middle of the port gap on the north edge, the cells in the row nearest
# that edge, so that the trunk
# from the pin to the gates is one short run on Metal5 and only its pin
# access leaves that layer
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of sg13g2_slgcp*]]
if {![llength $gates]} {
  error "clock: no clock gate found"
}
set coord_xy [find_instance u_coord_xy $::sram_master]
set coord_z [find_instance u_coord_z $::sram_master]
set gap_middle [snap [expr {([[$coord_xy getBBox] xMax] + [[$coord_z getBBox] xMin]) / 2}] [$core xMin] $site_width]
set die [$block getDieArea]
place_pin -pin_name clk -layer Metal2 -location [list [to_um $gap_middle] [expr {[to_um [$die yMax]] - 0.36}]] \
  -pin_size {0.2 0.72} -force_to_die_boundary

# the row nearest the port edge that runs under the middle of the gap
set top_row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box xMin] <= $gap_middle && [$box xMax] >= $gap_middle &&
      ($top_row eq "" || [$box yMin] > [[$top_row getBBox] yMin])} {
    set top_row $candidate
  }
}
if {$top_row eq ""} {
  error "clock: no row under the middle of the port gap"
}

# the clk net keeps only the gates and one buffer, which drives the port
# registers that sit ahead of the gates
set ungated {}
foreach pin [get_pins -of_objects [get_nets [[port_net clk] getName]]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin direction] eq "input" && ![string match sg13g2_slgcp* [get_property $cell ref_name]]} {
    lappend ungated $pin
  }
}
if {[llength $ungated]} {
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $ungated \
    -buffer_name clock_ungated_buffer -net_name clk_ungated]]]
  $buffer rename clock_ungated_buffer
  [[$buffer findITerm X] getNet] rename clk_ungated
  set root_cells [linsert $gates 1 $buffer]
} else {
  set root_cells $gates
}

set pitch [snap [um 12] 0 $site_width]
set x [snap [expr {$gap_middle - [llength $root_cells] * $pitch / 2}] [$core xMin] $site_width]
set row_orient [$top_row getOrient]
set row_y [[$top_row getBBox] yMin]
foreach cell $root_cells {
  place_fixed $cell $row_orient $x $row_y
  incr x $pitch
}
puts "clock: [llength $gates] clock gates and [expr {[llength $root_cells] - [llength $gates]}] root buffer fixed in the row of the port gap next to the port edge ([to_um $row_y] um, $row_orient), [llength $ungated] ungated clock pins"

create_trunk_rule
