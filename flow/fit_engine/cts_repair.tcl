# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(ENGINE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branch_sinks and mean_arrival, shared with the post-route ECO
source $::env(PROJECT_ROOT)/flow/clock_branches.tcl
source $::env(PROJECT_ROOT)/flow/inserted_cells.tcl

proc branch_report {} {
  set means {}
  foreach name $::clock_leaves {
    set net [[ord::get_db_block] findNet $name]
    dict set means $name [mean_arrival [branch_sinks $net]]
  }
  dict for {name mean} $means {
    puts [format "cts_repair: branch %-24s mean latency %.3f ns" $name [expr {$mean * 1e9}]]
  }
  return $means
}

# each branch root gets a strong buffer beside its driver, because a clock
# gate alone drives the wire to the tree's first buffer at over 0.5 ns of
# transition
proc root_driver {name} {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts_repair: $name has no driver"
}

set root_buffers [dict create]
foreach name $::clock_leaves {
  lassign [[root_driver $name] getLocation] x y
  set cell [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $name] -location [list [to_um $x] [to_um $y]] \
    -buffer_name [leaf_name $name]_root_buffer -net_name [leaf_name $name]_root]
  dict set root_buffers $name [[ord::get_db_block] findInst [get_full_name $cell]]
}

# clock nets over the Liberty fanout limit of 8, split ahead of the branch
# balance: with a repeater every 200 um the tree gave the ingress branch's
# root buffer all 32 of its clusters (clkbuf_0_clk_ingress_regs in
# engine_signoff_8); the balance's detailed placement legalizes the new
# buffers
split_clock_fanout 8 cts_repair
estimate_parasitics -placement

# branch balance: the tree builder balances each branch below its own root
# but not the branches against each other, so delay cells go in between the
# root driver and its root buffer of every early branch until its mean
# latency is within the tolerance of the latest one. The root buffer keeps
# driving the branch: with the delay cells after it, the last one drove the
# whole branch, clk_ingress at 2.16 ns of transition with its memories'
# clock 0.8 ns late (engine_signoff_3).
set tolerance 50e-12
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set means [branch_report]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {name mean} $means {
  set sinks [branch_sinks [[ord::get_db_block] findNet $name]]
  set root [dict get $root_buffers $name]
  set gap [expr {$target - $mean}]
  lassign [[root_driver $name] getLocation] x y
  set added 0
  while {$gap > $tolerance && $added < 12} {
    set input_net [[$root findITerm A] getNet]
    set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets [$input_net getName]] \
      -location [list [to_um $x] [to_um $y]] -buffer_name [leaf_name $name]_delay \
      -net_name [leaf_name $name]_delayed]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    incr added

    # the largest cell that does not overshoot, or the smallest one
    foreach master $delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set new_gap [expr {$target - [mean_arrival $sinks]}]
      if {$new_gap > -$tolerance} {
        break
      }
    }
    puts [format "cts_repair: %s gets %s, %.3f ns left" $name $master [expr {$new_gap * 1e9}]]
    if {$new_gap <= -$tolerance} {
      break
    }
    set gap $new_gap
  }
}
set means [branch_report]

report_worst_slack -max
report_worst_slack -min
report_tns

# hold buffers may take setup slack, because setup misses are closed in the
# RTL and hold misses only here
puts "cts_repair: setup repair with $::env(CTS_SETUP_REPAIR_ARGS)"
repair_timing_helper -setup {*}$::env(CTS_SETUP_REPAIR_ARGS)
puts "cts_repair: hold repair with $::env(HOLD_REPAIR_ARGS)"
repair_timing_helper -hold -allow_setup_violations {*}$::env(HOLD_REPAIR_ARGS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
