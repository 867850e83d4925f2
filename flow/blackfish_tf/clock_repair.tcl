# the tree is built, so the SDC is read again: its port budgets now count
# from the registers' mean clock arrival. The branches are balanced and
# timing repaired afterwards in sessions of one corner each (corner_repair.tcl).
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PROJECT_ROOT)/flow/inserted_cells.tcl

# clock nets over the Liberty fanout limit of 8: the tree builder put all 16
# leaf buffers of the control clock on its root (clkbuf_0_clk_ctrl in
# signoff_top_3)
if {[split_clock_fanout 8 clock_repair]} {
  detailed_placement
}
