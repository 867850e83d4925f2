# The top's branches were balanced against the engines on placement
# estimates, and once extracted the top's registers came 0.35 ns after the
# engines' (flat skew 0.696 ns, checks_27). Each top branch that is late
# against the engines gets smaller delay cells at its head, in place, on the
# extracted parasitics; the engines count with their own register latency.
proc view_latency {} {
  set channel [open $::env(ENGINE_VIEWS)/fit_engine.latency]
  set figures [dict create {*}[read $channel]]
  close $channel
  return [expr {[dict get $figures mean_ns] * 1e-9}]
}

# clock pins below a net, through buffers and clock gates
proc top_sinks {net} {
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
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set engine_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fit_engine"} {
    lappend engine_pins [$inst findITerm clk]
  }
}
set target [expr {[mean_arrival $engine_pins] + [view_latency]}]
puts [format "eco_balance: engine registers at %.3f ns" [expr {$target * 1e9}]]

# each branch is judged at its head pin, where its delay cells end, with the
# mean from there to its registers taken once: behind the control gate the
# generated clock's latency did not follow a cell swapped ahead of it
set heads [dict create ungated [[$block findInst clk_free] findITerm A]]
set branch_sinks [dict create ungated [top_sinks [[[$block findInst clk_free] findITerm X] getNet]]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set name [expr {[string match *ctrl* [$inst getName]] ? "control" : "datapath"}]
    dict set heads $name [$inst findITerm CLK]
    dict set branch_sinks $name [top_sinks [[$inst findITerm GCLK] getNet]]
  }
}

set smaller {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set tolerance 50e-12
dict for {name sinks} $branch_sinks {
  set head [list [dict get $heads $name]]
  set below [expr {[mean_arrival $sinks] - [mean_arrival $head]}]
  set cells [lsort -decreasing -dictionary [lmap inst [$block getInsts] {
    expr {[string match clk_delay_${name}_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  set gap [expr {[mean_arrival $head] + $below - $target}]
  puts [format "eco_balance: %-8s %d pins, %.3f ns after the engines, delay cells %s" $name [llength $sinks] \
    [expr {$gap * 1e9}] [join [lmap cell $cells {[[$block findInst $cell] getMaster] getName}] " "]]
  set moved 1
  while {$gap > $tolerance && $moved} {
    set moved 0
    foreach cell $cells {
      set inst [$block findInst $cell]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $smaller $master]
      if {$index < 0 || $index == [llength $smaller] - 1} {
        continue
      }
      set next [lindex $smaller [expr {$index + 1}]]
      # a swap alone left the arrivals behind it unchanged in this session
      $inst swapMaster [[ord::get_db] findMaster $next]
      sta::delays_invalid
      set new_gap [expr {[mean_arrival $head] + $below - $target}]
      if {$new_gap < -$tolerance} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        sta::delays_invalid
        continue
      }
      puts [format "eco_balance: %s %s to %s, %.3f ns after the engines" $name $cell $next [expr {$new_gap * 1e9}]]
      set gap $new_gap
      set moved 1
      break
    }
  }
  puts [format "eco_balance: %-8s %.3f ns after the engines, %.3f ns at its registers" $name [expr {$gap * 1e9}] \
    [expr {([mean_arrival $sinks] - $target) * 1e9}]]
}
