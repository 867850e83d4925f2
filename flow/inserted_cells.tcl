# names and clock fanout of the cells that the flow inserts after placement,
# shared by the engine's and the top's tree repair and by the post-route ECO

# an object's name without its module path. insert_buffer puts the module's
# path in front of the names it is given, so they carry the leaf name only:
# with the full name the database held the path twice, and read back from a
# SPEF those nets found no parasitics (STA-1650)
proc leaf_name {name} {
  return [regsub {^.*/} $name {}]
}

# Clock nets over a fanout limit after the tree: the loads are split by x
# into groups of at most max_fanout, each behind a sg13g2_buf_16 of its own
# at the group's centre. Returns the number of nets split; the caller
# legalizes.
proc split_clock_fanout {max_fanout tag} {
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
    set name [leaf_name [$net getName]]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {round(double([::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]) / [llength $group])}]
      set y [expr {round(double([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group])}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
        -location [list [to_um $x] [to_um $y]] -buffer_name ${name}_split -net_name ${name}_split
    }
    puts "$tag: [$net getName] drove [llength $loads] loads, split into $groups"
    incr split
  }
  return $split
}
