source $::env(PROJECT_ROOT)/flow/common.tcl

# the trunk is the clk net from the pin to the gates and the ungated root
# buffer, which the floorplan fixed; it keeps the clock_trunk rule, and the
# tree builder gets only the nets below those cells
set trunk [port_net clk]
$trunk setNonDefaultRule [[ord::get_db_block] findNonDefaultRule clock_trunk]

set ::clock_leaves {}
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  # the tree builder skips a net whose driver is a buffer that a tool put in,
  # so the ungated root buffer counts as a netlist cell
  [$iterm getInst] setSourceType NETLIST
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend ::clock_leaves [[$output getNet] getName]
    }
  }
}
if {![llength $::clock_leaves]} {
  error "cts: the clk net drives no gate or buffer"
}
puts "cts: trunk [$trunk getName] with rule clock_trunk, leaf trees below [join $::clock_leaves {, }]"

# named flags only, because CTS_ARGS replaces the flow's own
set ::env(CTS_ARGS) [list -clk_nets $::clock_leaves -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE)]

# The outputs drive the top's wires, which reached 0.20 pF on a scan output and
# 0.085 pF on fit_tag in top_route_15, where the flow's sg13g2_buf_1 port
# buffers gave 0.99 ns of slew at the top's slow corners. The SDC keeps the
# plan's 10 fF load, so the port buffers become sg13g2_buf_4 here, ahead of
# the legalization after the tree.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set swapped 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_[12]$} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster $port_buffer
      incr swapped
    }
  }
}
puts "cts: $swapped output port buffers set to sg13g2_buf_4"
