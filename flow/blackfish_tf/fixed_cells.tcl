set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set pin_halo [um 10]

# these cells are fixed after macro placement, which refuses fixed standard
# cells; the orientation of a cell follows its row
proc place_in_row {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + [[$inst getMaster] getWidth]} {
      place_fixed $inst [$row getOrient] $x $y
      return
    }
  }
  error "fixed_cells: no row at [to_um $x], [to_um $y] um for [$inst getName]"
}

# clock gates between the two middle memories, where the root will be
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of sg13g2_slgcp*]]
if {[llength $gates] != 2} {
  error "fixed_cells: [llength $gates] clock gates at the top, expected two"
}
set rob_low [[find_instance u_rob0 $::sram_master] getBBox]
set rob_middle [[find_instance u_rob1 $::sram_master] getBBox]
set middle_x [expr {([$rob_low xMax] + [$rob_middle xMin]) / 2}]
set gate_y [snap [expr {([$rob_low yMin] + [$rob_low yMax]) / 2}] [$core yMin] $row_height]
foreach gate $gates {
  place_in_row $gate [snap [expr {$middle_x - [[$gate getMaster] getWidth] / 2}] [$core xMin] $site_width] $gate_y
  incr gate_y [expr {2 * $row_height}]
}

# read data: each bit is captured in the row below the memory's pin keep-out,
# under its own pin, because clock to read data leaves under 0.7 ns of the
# cycle for the wire
set widest 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_sdfr* [$master getName]]} {
      set widest [expr {max($widest, [$master getWidth])}]
    }
  }
}
set flops {}
foreach index {0 1 2 3} {
  set sram [find_instance u_rob$index $::sram_master]
  foreach iterm [$sram getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend flops [list [[$iterm getBBox] xMin] [$load getInst]]
      }
    }
  }
}

# the memories stand in one row, so their flops share the first row beyond
# the pin keep-out: at the pins where they are far enough apart, else side
# by side and pushed back inside the core; each flop gets the width of the
# widest scan flop, so that repair can size it up in place
set box [$sram getBBox]
set pin_box [[lindex [$sram getITerms] 0] getBBox]
foreach iterm [$sram getITerms] {
  if {[string match B_DOUT* [[$iterm getMTerm] getName]]} {
    set pin_box [$iterm getBBox]
    break
  }
}
if {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2} {
  set row_y [snap [expr {[$box yMax] + $pin_halo + $row_height - 1}] [$core yMin] $row_height]
} else {
  set row_y [snap [expr {[$box yMin] - $pin_halo - $row_height}] [$core yMin] $row_height]
}
set flops [lsort -integer -index 0 $flops]
set positions {}
set next_x [$core xMin]
foreach flop $flops {
  set x [expr {max([snap [expr {[lindex $flop 0] - $widest / 2}] [$core xMin] $site_width], $next_x)}]
  lappend positions $x
  set next_x [expr {$x + $widest}]
}
set limit [snap [expr {[$core xMax] - $widest}] [$core xMin] $site_width]
for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
  set x [expr {min([lindex $positions $i], $limit)}]
  lset positions $i $x
  set limit [expr {$x - $widest}]
}
foreach flop $flops x $positions {
  place_in_row [lindex $flop 1] $x $row_y
}
puts "fixed_cells: [llength $gates] clock gates, [llength $flops] read-data flops beside their memories"
