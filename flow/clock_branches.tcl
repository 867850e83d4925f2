# registers and gates below a branch net, through the tree's own cells
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# arrival of the rising clock edge at a pin over the loaded corners, in
# seconds, or "": the latest late arrival (max) or the earliest early one
# (min); the caller brings the timing graph up to date first
proc pin_arrival {pin_name min_max} {
  set paths [[lindex [[sta::find_pin $pin_name] vertices] 0] path_iterator rise $min_max]
  set found ""
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$found eq "" || ($min_max eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  $paths finish
  return $found
}

# mean late arrival of the rising clock edge, in seconds
proc mean_arrival {sinks} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm $sinks {
    set latest [pin_arrival [$iterm getName /] max]
    if {$latest ne ""} {
      set sum [expr {$sum + $latest}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
