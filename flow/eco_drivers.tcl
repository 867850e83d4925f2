# Drivers that the ECO's sizing cannot mend: the first round of flow/eco.tcl
# (ECO_STEP=drivers) sources this on the extracted parasitics, routes the
# result and extracts it again for the second round's sizing and hold repair.
#
# The kit has a single drive strength of nand3, nand4, a221oi, a22oi, o21ai,
# xor2, xnor2, mux4 and others, and sizing-only repair leaves them driving
# long wires: the engine's worst path after its ECO ran through a nand3_1
# driving 70 fF at 1.01 ns of slew and 1.06 ns of delay, and the worst slew
# pins were the outputs of such cells and of one-strength flops
# (engine_signoff_6). Every driver on a failing setup path whose slew exceeds
# the path target, and every driver whose net exceeds the slew target, is
# made stronger in its own family where the kit has one; otherwise, above the
# buffer limit, a buffer is put at the driver and drives the old net, which
# keeps its wire, so that the driver's new net is a short one.

set eco_slew_target 0.72e-9
set eco_path_slew 0.45e-9
set eco_path_count 3000
set ::eco_buffer_slew 0.6e-9

# the next stronger master of a cell's family, or ""
proc eco_stronger {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $drive && [[ord::get_db] findMaster ${family}_$next] ne "NULL"} {
      return ${family}_$next
    }
  }
  return ""
}

# worst late slew over the pins of an odb net, in seconds
proc eco_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return [expr {$worst * 1e-9}]
}

# the driving iterm of a signal net that this stage may change, or ""
proc eco_driver {net} {
  if {[$net getSigType] ni {SIGNAL}} {
    return ""
  }
  if {[string match -nocase *clk* [$net getName]] || [$net isSpecial]} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} {
      return ""
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match -nocase *clk* [$inst getName]]} {
    return ""
  }
  # a hold repair's delay cell has one strength, so one over the limit gets a
  # buffer after it: left alone, two such nets kept their slew misses (skew_3)
  if {[regexp {^sg13g2_(tie|slgcp|lgcp|antenna)} [$master getName]]} {
    return ""
  }
  return $driver
}

# Makes one driver stronger. A cell of a family with several strengths steps
# up while its net misses the target, timed again after each step; a cell of
# a single strength gets a buffer at its own location when its slew exceeds
# the buffer limit, sized by that slew before the change, since this session
# keeps the old net's parasitics on the driver and none on the new nets: the
# ECO's next round times the buffers on a new extraction.
proc eco_strengthen {driver target} {
  set name [$driver getName /]
  if {[dict exists $::eco_done $name]} {
    return
  }
  dict set ::eco_done $name 1
  set inst [$driver getInst]
  set net [$driver getNet]
  set old [[$inst getMaster] getName]
  set slew [eco_net_slew $net]
  set master $old
  while {[eco_net_slew $net] > $target} {
    set next [eco_stronger $master]
    if {$next eq ""} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $next]
    set master $next
  }
  if {$master ne $old} {
    dict incr ::eco_driver_counts sized
    puts [format "eco: driver %s %s -> %s, %.3f -> %.3f ns" $name $old $master [expr {$slew * 1e9}] [expr {[eco_net_slew $net] * 1e9}]]
    return
  }
  if {[eco_stronger $old] ne "" || [string match sg13g2_buf_* $old] || $slew <= $::eco_buffer_slew} {
    # the strongest of a family that has several: a buffer ahead of the
    # loads would add its own delay without more drive than the driver has
    return
  }
  set bmaster [expr {$slew > 1.2e-9 || [llength [$net getITerms]] > 8 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $bmaster -net [get_nets [$net getName]] \
    -location [list [to_um $x] [to_um $y]] -buffer_name eco_drive -net_name eco_drive_net
  dict incr ::eco_driver_counts buffered
  puts [format "eco: driver %s (%s) at %.3f ns gets %s" $name $old [expr {$slew * 1e9}] $bmaster]
}

set ::eco_driver_counts [dict create sized 0 buffered 0]
set ::eco_done [dict create]
set block [ord::get_db_block]

# both lists are taken before any change
set path_drivers {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $eco_path_count \
                    -endpoint_path_count 1 -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    if {[get_property $pin slew_max] * 1e-9 > $eco_path_slew} {
      lappend path_drivers [sta::sta_to_db_pin $pin]
    }
  }
}
set slow_nets {}
foreach net [$block getNets] {
  if {[eco_driver $net] ne "" && [eco_net_slew $net] > $eco_slew_target} {
    lappend slow_nets $net
  }
}
# pins over their own Liberty limit, which can lie below the slew target: a
# memory's address pin allows 0.595 ns at the aged slow corner, and one read
# 0.636 ns after the engine's ECO in full_5 (its sign-off's electrical check);
# each such net is driven to 90% of its lowest such limit, or to the slew
# target where that is lower, as the slow-net pass would drive it
set limit_targets [dict create]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin_name limit slew]} {
    error "eco_drivers: unparsed line of the slew report: $line"
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set target [expr {min(0.9 * $limit * 1e-9, $eco_slew_target)}]
  if {![dict exists $limit_targets $net] || $target < [dict get $limit_targets $net]} {
    dict set limit_targets $net $target
  }
  puts [format "eco: %s at %.3f ns over its own limit of %.3f ns" $pin_name $slew $limit]
}
set path_drivers [lsort -unique $path_drivers]
puts "eco: [llength $path_drivers] drivers over [format %.2f [expr {$eco_path_slew * 1e9}]] ns on failing setup paths"
puts "eco: [llength $slow_nets] nets over [format %.2f [expr {$eco_slew_target * 1e9}]] ns of slew"

foreach iterm $path_drivers {
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [eco_driver [$iterm getNet]]
  if {$driver ne ""} {
    eco_strengthen $driver $eco_path_slew
  }
}
dict for {net target} $limit_targets {
  set driver [eco_driver $net]
  if {$driver ne ""} {
    eco_strengthen $driver $target
  }
}
foreach net $slow_nets {
  set driver [eco_driver $net]
  if {$driver ne ""} {
    eco_strengthen $driver $eco_slew_target
  }
}
puts "eco: drivers: [dict get $::eco_driver_counts sized] made stronger, [dict get $::eco_driver_counts buffered] buffered"

# ECO_PATH_BUFFERS: the buffers of a failing setup path step up together.
# Sizing one cell at a time leaves a chain of repeaters, each of which loads
# the one before it: in full_9 the reorder buffer's side path to
# side_fit[0][78] crossed 2.1 mm through 20 buffers and ended at -0.116 ns
# at sign-off, and on the same extraction those buffers at buf_4 read
# +0.454 ns and at buf_8 +1.737 ns. Each buffer of each failing path goes one
# strength up, all of them at once, and again while a path fails, up to
# buf_8; hold repair's cells and the clock's are left alone.
if {[info exists ::env(ECO_PATH_BUFFERS)]} {
  set stepped_total 0
  for {set round 1} {$round <= 3} {incr round} {
    set stepped [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $eco_path_count \
                        -endpoint_path_count 1 -sort_by_slack] {
      foreach pin [[$path_end path] pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $stepped $name] || ![regexp {^sg13g2_buf_[124]$} $master] || [$inst isDoNotTouch]
            || [string match -nocase *clk* $name] || [string match hold* [lindex [split $name /] end]]} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster [eco_stronger $master]]
        dict set stepped $name 1
      }
    }
    puts "eco: path buffers, round $round: [dict size $stepped] stepped up"
    incr stepped_total [dict size $stepped]
    if {![dict size $stepped]} {
      break
    }
    sta::delays_invalid
  }
  puts "eco: path buffers: $stepped_total steps"
}
