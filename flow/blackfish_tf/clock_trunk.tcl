source $::env(PROJECT_ROOT)/flow/blackfish_tf/clock_cells.tcl
set block [ord::get_db_block]

# loads of the clock port: the engines' clock pins go on the trunk, the two
# clock gates and the ungated registers on the local root
set clock_net [port_net clk]
set engine_pins {}
set gate_pins {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq "fit_engine"} {
    lappend engine_pins $iterm
  } elseif {[string match sg13g2_slgcp* $master]} {
    lappend gate_pins $iterm
  } else {
    lappend free_pins $iterm
  }
}
if {[llength $engine_pins] != 4 || [llength $gate_pins] != 2} {
  error "clock_trunk: [llength $engine_pins] engine clock pins and [llength $gate_pins] clock gates on clk, expected 4 and 2"
}
foreach iterm [concat $engine_pins $gate_pins $free_pins] {
  $iterm disconnect
}

# root beside the clock gates between the middle memories
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [pin_centre [lindex $gate_pins 0]] root_x root_y
set root [clock_buffer clk_root $clock_net $root_x [expr {$root_y - 2 * $row_height}]]
set trunk_nets [list $clock_net $root]

# The clk pin lies at the south mouth of the lower channel, which has no
# rows, so the port's driving cell (the SDC's sg13g2_buf_4) drives the whole
# wire up the channel to the root, about 1.1 mm. That wire breaks the antenna
# rule at the root's input, and the flow's repair after global routing puts
# a diode where the middle of the spine has room: 155 um beyond the buffer
# that the wire ended on in trial_clk_2, and the wire went on to it, against
# the clock transition limit of 0.5 ns. A diode placed against the root joins
# it there.
set root_inst [$block findInst clk_root]
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] clk_root_diode]
$diode setOrient [$root_inst getOrient]
$diode setLocation [[$root_inst getBBox] xMax] [[$root_inst getBBox] yMin]
$diode setPlacementStatus PLACED
[$diode findITerm A] connect $clock_net

# a branch buffer in the middle of the spine for each pair of engines that
# face each other across it, and a buffer at each engine's clock pin
set pin_heights [lmap iterm $engine_pins {lindex [pin_centre $iterm] 1}]

# The buffer at an engine's clock pin stands 30 um along the spine from it,
# four gcells of 7.2 um. Right above the pin, its output pin lay in the gcell
# next to the engine pin's, the two stacks of guides met on Metal2, and the
# router joined them there with 6.93 um of Metal2 beyond pin access
# (top_route_8). At 12 um the two gcells touched at a corner, and each of the
# four nets still had 7 to 14 um of Metal2 and Metal3 there (checks_47). At
# 30 um only the climb from the engine's Metal2 clock pin is left, its vias
# 5.7 um from the pin (full_2).
set pin_buffer_offset [um 30]
set spine_middle [expr {([tcl::mathfunc::min {*}$pin_heights] + [tcl::mathfunc::max {*}$pin_heights]) / 2}]
foreach side {west east} {
  set pins {}
  foreach iterm $engine_pins {
    if {($side eq "west") == ([lindex [pin_centre $iterm] 0] < $root_x)} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 2} {
    error "clock_trunk: [llength $pins] engine clock pins on the $side side, expected 2"
  }
  set gap_x [expr {([lindex [pin_centre [lindex $pins 0]] 0] + [lindex [pin_centre [lindex $pins 1]] 0]) / 2}]
  set branch [clock_buffer clk_trunk_$side $root $gap_x $spine_middle]
  lappend trunk_nets $branch
  foreach iterm $pins {
    lassign [pin_centre $iterm] x y
    set leaf [clock_buffer clk_[[$iterm getInst] getName] $branch [expr {$x + $pin_buffer_offset}] $y]
    $iterm connect $leaf
    lappend trunk_nets $leaf
  }
}

# local root: the two gates and the root of the ungated registers' tree, each
# a branch that clock_repair.tcl can delay at its head
set local [clock_buffer clk_local $root $root_x [expr {$root_y - 4 * $row_height}]]
foreach iterm $gate_pins {
  $iterm connect $local
}
set free [clock_buffer clk_free $local $root_x [expr {$root_y - 6 * $row_height}]]
foreach iterm $free_pins {
  $iterm connect $free
}
global_connect

create_trunk_rule
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
foreach name {clk_root clk_trunk_west clk_trunk_east clk_u_engine0 clk_u_engine1 clk_u_engine2 clk_u_engine3} {
  set_dont_touch [get_cells $name]
}

# the tree builder works below the local root only, on the ungated
# registers and the two gated clocks. Its own latency balancing is left out
# (-no_insertion_delay), because it reads the engine views' clock tree paths
# and buffers the trunk; clock_repair.tcl balances the branches instead. At
# 100 um between buffers the datapath tree along the 4.6 mm spine was 18
# buffers deep, at 250 um 10.
set gated [lmap iterm $gate_pins {[[[$iterm getInst] findITerm GCLK] getNet] getName}]
set ::env(CTS_ARGS) [list -clk_nets [concat clk_free_net $gated] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 250 -apply_ndr none -no_insertion_delay]
puts "clock_trunk: [llength $trunk_nets] trunk nets to [llength $engine_pins] engines, [llength $free_pins] ungated registers, tree below clk_free_net $gated"
