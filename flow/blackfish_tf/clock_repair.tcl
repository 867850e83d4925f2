# the tree is built, so the SDC is read again: its port budgets now count
# from the registers' mean clock arrival. The branches are balanced and
# timing repaired afterwards in sessions of one corner each (corner_repair.tcl).
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# clock nets over the Liberty fanout limit of 8. The tree builder put all 16
# leaf buffers of the control clock on its root (clkbuf_0_clk_ctrl in
# signoff_top_3), so such loads are split by x into groups of at most 8,
# each behind a buffer of its own at the group's centre.
set max_fanout 8
set split 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $x $y [$iterm getName /]]
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  set name [$net getName]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {round(double([::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]) / [llength $group])}]
    set y [expr {round(double([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group])}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
      -location [list [to_um $x] [to_um $y]] -buffer_name ${name}_split -net_name ${name}_split
  }
  puts "clock_repair: $name drove [llength $loads] loads, split into $groups"
  incr split
}
if {$split} {
  detailed_placement
}
