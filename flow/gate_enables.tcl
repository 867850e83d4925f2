# Hold repair keeps off the nets that reach a clock gate's enable.
#
# A clock gate's enable comes from ports and registers whose clocks arrive
# about 2.4 ns after the gate's own (aged slow corner): the gate sits at the
# head of its branch, and the port budgets and the registers count from the
# registers' mean arrival. That offset meets the gate's hold check on its own
# and leaves its setup check the least room of the level. A hold buffer on a
# net of that cone, put there for another load of the net, is paid in full on
# the gate's setup: in full_9 a delay cell that the ECO's hold repair put on
# the hit_valid port net for a hit-ingress register took the datapath gate's
# enable to -0.509 ns at sign-off. With these nets held, the repair buffers the
# other loads' own branches.

# the nets from each clock gate's enable back to ports and register outputs,
# through combinational cells and buffers; the gates are found by instances_of
# (flow/common.tcl), which each script that sources this one has read
proc gate_enable_nets {} {
  set found [dict create]
  set nets {}
  foreach inst [instances_of sg13g2_*lgcp*] {
    set net [[$inst findITerm GATE] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# holds the cone's nets that are not held already and returns them, for
# gate_enables_release after the repair
proc gate_enables_hold {} {
  set held {}
  foreach net [gate_enable_nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch true
      lappend held $net
    }
  }
  if {![llength $held]} {
    error "gate_enables: no net reaches a clock gate's enable"
  }
  puts "gate_enables: [llength $held] nets to the clock gates' enables held from hold repair"
  return $held
}

proc gate_enables_release {held} {
  foreach net $held {
    $net setDoNotTouch false
  }
}
