# Useful skew on the routed level, after the ECO's sizing: a register whose
# data input still fails setup gets its clock later by a delay cell on its
# own clock pin. The capture register of the engine's worst path was clocked
# 0.36 ns before its launch register (u_scalar/fields[0] to zero_flag,
# engine_signoff_9), while the paths that it launches had slack to spare.
#
# A register's clock is delayed
# - at its late arrival, by at most the setup slack of the paths that it
#   launches, less a margin, since they start later by the same amount;
# - at its late arrival, to at most the latest arrival at any register of the
#   level plus an allowance of 0.05 ns: the flat skew check allows 0.6 ns;
#   with 0.15 ns it read 0.616 ns (checks_69, full_4), where the engine's
#   u_residual/plane_q[3] was delayed 0.087 ns past the engine's latest
#   arrival, which leaves about 0.53 ns without that delay;
# - at its early arrival, times 1.1 for the derates, by at most its hold
#   slack at the data and scan inputs, less the ECO's hold margin, read once
#   with the test ports free (hold_slacks), since its hold requirement grows
#   by the same amount.
# The cell is the largest of the delay cells that fits and the smallest that
# still mends the endpoint. Every register is printed with what bound it. A
# second pass takes the registers that the first left failing, since the
# registers that their paths reach may have been delayed since.

set ::skew_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set ::skew_setup_margin 0.03e-9
set ::skew_hold_margin 0.05e-9
set ::skew_spread_allowance 0.05e-9
set ::skew_min_gain 0.03e-9

# pin_arrival (flow/clock_branches.tcl) on a timing graph brought up to date,
# since a change leaves it stale
proc skew_clock_arrival {pin_name min_max} {
  sta::worst_slack_cmd max
  return [pin_arrival $pin_name $min_max]
}

proc skew_is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# worst slack at a pin in seconds, a large value where nothing is timed
proc skew_pin_slack {pin_name kind} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1.0
  }
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return 1.0
  }
  return [expr {$slack * 1e-9}]
}

proc skew_register_pins {inst} {
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {CLK D SCD Q Q_N}} {
      dict set pins $name [$iterm getName /]
    }
  }
  return $pins
}

# hold slack of each register's data and scan inputs, with the test ports
# free, before any change; returns a dict by instance name
proc hold_slacks {insts} {
  set slacks [dict create]
  foreach inst $insts {
    set pins [skew_register_pins $inst]
    set worst 1.0
    foreach name {D SCD} {
      if {[dict exists $pins $name]} {
        set worst [expr {min($worst, [skew_pin_slack [dict get $pins $name] min])}]
      }
    }
    dict set slacks [$inst getName] $worst
  }
  return $slacks
}

# registers whose data input fails setup, worst first
proc skew_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![skew_is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set slack [skew_pin_slack [[$inst findITerm D] getName /] max]
    if {$slack < 0} {
      lappend found [list $slack $inst]
    }
  }
  return [lmap item [lsort -real -index 0 $found] {lindex $item 1}]
}

# latest clock arrival over every register of the level
proc skew_arrival_ceiling {} {
  set latest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![skew_is_register $inst]} {
      continue
    }
    set arrival [skew_clock_arrival [[$inst findITerm CLK] getName /] max]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc skew_setup_slack {pins} {
  return [skew_pin_slack [dict get $pins D] max]
}

proc skew_launch_slack {pins} {
  set worst 1.0
  foreach name {Q Q_N} {
    if {[dict exists $pins $name]} {
      set worst [expr {min($worst, [skew_pin_slack [dict get $pins $name] max])}]
    }
  }
  return $worst
}

# registers delayed so far, which a later pass leaves alone
set ::skew_delayed [dict create]

proc useful_skew {insts holds ceiling} {
  set block [ord::get_db_block]
  set delayed 0
  foreach inst $insts {
    if {[dict exists $::skew_delayed [$inst getName]]} {
      continue
    }
    set pins [skew_register_pins $inst]
    set setup [skew_setup_slack $pins]
    if {$setup >= 0} {
      continue
    }
    set launch [skew_launch_slack $pins]
    set hold [dict get $holds [$inst getName]]
    set late [skew_clock_arrival [dict get $pins CLK] max]
    set early [skew_clock_arrival [dict get $pins CLK] min]
    set room [expr {min($launch - $::skew_setup_margin, $ceiling + $::skew_spread_allowance - $late)}]
    set hold_room [expr {$hold - $::skew_hold_margin}]
    if {$room < $::skew_min_gain || $hold_room < $::skew_min_gain} {
      puts [format "useful_skew: %s setup %.3f ns left: launch %.3f, hold %.3f, arrival %.3f of %.3f ns" \
        [$inst getName] [expr {$setup * 1e9}] [expr {$launch * 1e9}] [expr {$hold * 1e9}] \
        [expr {$late * 1e9}] [expr {$ceiling * 1e9}]]
      continue
    }
    lassign [$inst getLocation] x y
    set stem skew_[regsub -all {[^A-Za-z0-9_]+} [leaf_name [$inst getName]] _]
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set cell [insert_buffer -buffer_cell [lindex $::skew_cells end] -load_pins [get_pins [dict get $pins CLK]] \
      -location [list [to_um $x] [to_um $y]] -buffer_name $stem -net_name ${stem}_clock]
    set skew_inst [$block findInst [get_full_name $cell]]
    # the largest cell within the room; the smallest one that mends setup
    set chosen ""
    set best ""
    foreach master $::skew_cells {
      $skew_inst swapMaster [[ord::get_db] findMaster $master]
      set delay [expr {[skew_clock_arrival [dict get $pins CLK] max] - $late}]
      set early_delay [expr {[skew_clock_arrival [dict get $pins CLK] min] - $early}]
      if {$delay > $room || 1.1 * $early_delay > $hold_room} {
        continue
      }
      if {$chosen eq ""} {
        set chosen $master
        set best [list $master $delay]
      }
      if {[skew_setup_slack $pins] >= 0} {
        set best [list $master $delay]
      } else {
        break
      }
    }
    if {$chosen eq ""} {
      # no cell fits: the clock pin goes back to its net, and the cell and
      # its net are taken out
      set skew_net [[$skew_inst findITerm X] getNet]
      $clock_iterm disconnect
      $clock_iterm connect $clock_net
      odb::dbInst_destroy $skew_inst
      odb::dbNet_destroy $skew_net
      puts [format "useful_skew: %s no delay cell within %.3f ns late and %.3f ns of hold" [$inst getName] \
        [expr {$room * 1e9}] [expr {$hold_room * 1e9}]]
      continue
    }
    lassign $best master delay
    $skew_inst swapMaster [[ord::get_db] findMaster $master]
    puts [format "useful_skew: %s setup %.3f -> %.3f ns, %s adds %.3f ns (room %.3f ns late, %.3f ns of hold)" \
      [$inst getName] [expr {$setup * 1e9}] [expr {[skew_setup_slack $pins] * 1e9}] $master [expr {$delay * 1e9}] \
      [expr {$room * 1e9}] [expr {$hold_room * 1e9}]]
    dict set ::skew_delayed [$inst getName] $master
    incr delayed
  }
  puts "useful_skew: $delayed registers delayed"
  return $delayed
}
