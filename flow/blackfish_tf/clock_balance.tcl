# engine latency: the mean register latency from the engine's clock pin,
# measured on the engine's database with the views. An engine without a tree
# counts with ENGINE_CLOCK_LATENCY, the routed engine's figure, so that the
# top's registers are not balanced 2 ns early against the engines' pins.
proc view_latency {} {
  set file $::env(ENGINE_VIEWS)/fit_engine.latency
  if {![file readable $file]} {
    error "clock_balance: no $file"
  }
  set channel [open $file]
  set figures [dict create {*}[read $channel]]
  close $channel
  if {[dict get $figures tree]} {
    puts "clock_balance: engine register latency [dict get $figures mean_ns] ns from its database"
    return [dict get $figures mean_ns]
  }
  puts "clock_balance: the engine has no clock tree yet, its latency is taken as $::env(ENGINE_CLOCK_LATENCY) ns"
  return $::env(ENGINE_CLOCK_LATENCY)
}

# clock pins below a net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock] || $master eq "fit_engine"} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# mean latency in the session's one corner, midway between early and late,
# in ns
proc mean_latency {pins offset} {
  set total 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      set total [expr {$total + [sta::time_sta_ui [lindex [dict values $corners] 0]] + $offset}]
      incr count
      break
    }
  }
  if {$count == 0} {
    error "clock_balance: no clock arrival at [lindex $pins 0]"
  }
  return [expr {$total / $count}]
}

# one more cell at the head of a branch, between its source net and the
# loads that the branch starts with. The first is a strong buffer, because it
# drives the branch; delay cells then take the large steps, but the trunk
# passes buffers only. The trunk's own hold is lifted for the edit.
proc delay_cell {name missing} {
  if {$::delays($name) == 0} {
    return sg13g2_buf_16
  } elseif {$name eq "engines"} {
    return sg13g2_buf_2
  } elseif {$missing > 0.7} {
    return sg13g2_dlygate4sd3_1
  } elseif {$missing > 0.25} {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_2
}

proc delay_branch {name missing} {
  set head [dict get $::branches $name]
  set block [ord::get_db_block]
  set source [[lindex $head 0] getNet]
  set held {}
  foreach object [concat [list $source] [lmap iterm $head {$iterm getInst}]] {
    if {[$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch false
    }
  }
  set cell [delay_cell $name $missing]
  set index [incr ::delays($name)]
  lassign $::root_location x y
  set net [clock_buffer clk_delay_${name}_$index $source $x $y $cell]
  foreach iterm $head {
    $iterm disconnect
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch true
  }
  dict set ::branches $name [list [[$block findInst clk_delay_${name}_$index] findITerm A]]
  if {$name eq "engines"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells clk_delay_${name}_$index]
  }
}

# branches and the pins that each is judged by
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] $inst
  }
}
set ::branches [dict create \
  engines [list [[$block findInst clk_trunk_west] findITerm A] [[$block findInst clk_trunk_east] findITerm A]] \
  ungated [list [[$block findInst clk_free] findITerm A]]]
set sinks [dict create \
  engines [lmap index {0 1 2 3} {set name u_engine$index/clk}] \
  ungated [clock_sinks [[[$block findInst clk_free] findITerm X] getNet]]]
dict for {name inst} $gates {
  set label [expr {[string match *ctrl* $name] ? "control" : "datapath"}]
  dict set ::branches $label [list [$inst findITerm CLK]]
  dict set sinks $label [clock_sinks [[$inst findITerm GCLK] getNet]]
}
set engine_latency [view_latency]
set root [[$block findInst clk_local] getBBox]
set ::root_location [list [$root xMin] [$root yMin]]
array set ::delays {engines 0 ungated 0 control 0 datapath 0}

# the newest delay cell of a top branch, swapped for the next smaller one, or
# taken out when it is the smallest: its output loads go back to its input
# net. Returns 0 when the branch has no delay cell left to change.
set ::smaller_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
proc shorten_branch {name} {
  set index $::delays($name)
  if {$index < 2} {
    return 0
  }
  set block [ord::get_db_block]
  set inst [$block findInst clk_delay_${name}_$index]
  set master [[$inst getMaster] getName]
  set next [lsearch -exact $::smaller_cells $master]
  if {$next >= 0 && $next < [llength $::smaller_cells] - 1} {
    set cell [lindex $::smaller_cells [expr {$next + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $cell]
    sta::delays_invalid
    puts "clock_balance: $name clk_delay_${name}_$index to $cell"
    return 1
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set head {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
      lappend head $iterm
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  dict set ::branches $name $head
  incr ::delays($name) -1
  puts "clock_balance: $name clk_delay_${name}_$index taken out"
  return 1
}

# balance. The engines' branch is delayed by whole cells until its mean
# latency, with the engines' own, is within 0.06 ns of the branch that was
# latest before. A top branch is delayed while its mean lies more than 0.2 ns
# before the engines' registers, each cell sized for the gap to 0.06 ns
# before them; a cell that takes it past them is made smaller or taken out,
# and the branch then takes no more. The engines' results reach the reorder
# buffer's registers through one multiplexer, the top's tightest hold paths
# at the fast corner, which a top branch later than the engines takes under
# the global route's hold margin; the dispatcher's paths into the engines
# have room to spare (0.34 ns of hold at the fast corner, signoff_top_full_6).
set early_limit 0.2
set late_limit 0.06
set done {}
set shortened {}
for {set round 0} {$round < 80} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  dict for {name pins} $sinks {
    dict set means $name [mean_latency $pins [expr {$name eq "engines" ? $engine_latency : 0.0}]]
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set engines [dict get $means engines]
  set moved 0
  dict for {name mean} $means {
    if {$name eq "engines"} {
      if {$latest - $mean > 0.06} {
        delay_branch $name [expr {$latest - $mean}]
        set moved 1
      }
    } elseif {$name in $done} {
      continue
    } elseif {$mean > $engines} {
      if {[shorten_branch $name]} {
        lappend shortened $name
        set moved 1
      } else {
        lappend done $name
      }
    } elseif {$name ni $shortened && $engines - $mean > $early_limit} {
      delay_branch $name [expr {$engines - $late_limit - $mean}]
      set moved 1
    }
  }
  if {!$moved} {
    break
  }
}
puts "clock_balance: engine latency $engine_latency ns; delay buffers [join [lmap name [lsort [array names ::delays]] {set x "$name $::delays($name)"}] {, }]"
dict for {name mean} $means {
  puts [format "clock_balance: %-9s mean latency %.3f ns over %d pins" $name $mean [llength [dict get $sinks $name]]]
}

