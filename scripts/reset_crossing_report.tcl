# sourced in sta after flat_design.tcl, with report_file set; prints RESET
# lines for check_reset_crossing.tcl

# synchronizer outputs
# a flattened netlist keeps the hierarchy in the instance name, with dividers
# or dots, so names are compared in one form
set synchronizers {}
foreach domain {core ctrl} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [string map {\\ "" . /} [get_full_name $cell]]
    if {[string match u_clock_reset/u_${domain}_reset/stage2* $name]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    puts "RESET error [llength $found] registers match u_clock_reset/u_${domain}_reset/stage2*, not one"
    continue
  }
  dict set synchronizers $domain [lindex $found 0]
  puts "RESET synchronizer $domain [get_full_name [lindex $found 0]]"
}

set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins $pin 1
}

# outputs of a cell that, under the mode's constants, follow this input pin
# alone: buffers, inverters and the test-mode mux in whatever gates it was mapped to
proc following_outputs {pin} {
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] ne "combinational" || [$edge is_disabled_constant]} {
      continue
    }
    set output [$edge to_pin]
    set alone 1
    foreach other [get_timing_edges -to $output] {
      if {[$other from_pin] ne $pin && ![$other is_disabled_constant]} {
        set alone 0
      }
    }
    if {$alone} {
      lappend outputs $output
    }
  }
  return $outputs
}

# registers whose clear or set pins a synchronizer drives
# A flop that takes the reset on D is a further stage of it (each engine
# registers the reset once more before its own registers), so the search goes
# on from its output and paths are also searched from it.
set register_inputs {}
foreach pin [all_registers -data_pins] {
  dict set register_inputs $pin 1
}
set domains {}
set stages {}
dict for {domain synchronizer} $synchronizers {
  set registers {}
  dict set stages $domain [list $synchronizer]
  set drivers [get_pins -of_objects $synchronizer -filter "direction == output"]
  set seen {}
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      foreach wire [get_timing_edges -from $driver] {
        set load [$wire to_pin]
        if {[dict exists $seen $load]} {
          continue
        }
        dict set seen $load 1
        set cell [sta::Pin_instance $load]
        if {[dict exists $async_pins $load]} {
          dict set registers $cell 1
        } elseif {[dict exists $register_inputs $load] && [get_property $load lib_pin_name] eq "D"} {
          dict lappend stages $domain $cell
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend next {*}[following_outputs $load]
        }
      }
    }
    set drivers $next
  }
  dict set domains $domain $registers
  puts "RESET domain $domain registers [dict size $registers] stages [llength [dict get $stages $domain]]"
  if {![dict size $registers]} {
    puts "RESET error no register has its clear or set pin driven by the $domain synchronizer"
  }
}

# data pins of each domain, without clocks and the clear and set pins
# The timer keeps a scan flop's SCD check whatever its enable, but the chains
# cross the domains everywhere, so a scan data pin whose SCE the mode holds
# at 0 is left out and counted.
set data_pins {}
set scan_skipped {core 0 ctrl 0}
foreach pin [dict keys $register_inputs] {
  if {[dict exists $async_pins $pin]} {
    continue
  }
  set cell [sta::Pin_instance $pin]
  dict for {domain registers} $domains {
    if {![dict exists $registers $cell]} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "SCD"} {
      set enable {}
      foreach other [get_pins -of_objects $cell] {
        if {[get_property $other lib_pin_name] eq "SCE"} {
          lappend enable $other
        }
      }
      if {[llength $enable] == 1 && [sta::pin_sim_logic_value [lindex $enable 0]] eq "0"} {
        dict incr scan_skipped $domain
        continue
      }
    }
    dict lappend data_pins $domain $pin
  }
}
dict for {domain count} $scan_skipped {
  puts "RESET scan_data_skipped $domain $count"
}

# Preset and clear arcs are left out of timing by default, so a register
# cleared by one reset and read by the other domain is never timed. Enabled
# here for this session alone.
sta::set_preset_clr_arcs_enabled 1

# paths from each reset's stages through any clear or set pin to the other domain's data pins
set endpoint_limit 100000
set through [dict keys $async_pins]
file delete $report_file
foreach from [dict keys $synchronizers] {
  set to [dict get {core ctrl ctrl core} $from]
  if {![dict exists $data_pins $to]} {
    puts "RESET paths $from 0"
    continue
  }
  set found {}
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from [dict get $stages $from] -through $through -to [dict get $data_pins $to] \
      -unconstrained -path_delay $side -group_path_count $endpoint_limit -endpoint_path_count 1]
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[$path is_unconstrained]} {
        set slack unconstrained
      } else {
        set slack [format %.4f [get_property $path slack]]
      }
      # an endpoint can show in more than one path group, and its worst slack is kept
      set known [expr {[dict exists $found $endpoint $check] ? [dict get $found $endpoint $check] : "unconstrained"}]
      if {$known eq "unconstrained" || ($slack ne "unconstrained" && $slack < $known)} {
        dict set found $endpoint $check $slack
      }
      if {[dict exists $found $endpoint via]} {
        continue
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[dict exists $async_pins $pin]} {
          dict set found $endpoint via [get_full_name $pin]
          break
        }
      }
    }
  }
  dict for {endpoint entry} $found {
    foreach check {setup hold} {
      if {![dict exists $entry $check]} {
        dict set entry $check none
      }
    }
    puts "RESET path $from $to $endpoint setup [dict get $entry setup] hold [dict get $entry hold] via [dict get $entry via]"
  }
  puts "RESET paths $from [dict size $found]"

  foreach side {max min} {
    report_checks -from [dict get $stages $from] -through $through -to [dict get $data_pins $to] -unconstrained \
      -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input_pins} -digits 3 >> $report_file
  }
}
puts [format "RESET seconds %.0f" [elapsed_run_time]]
puts "RESET done"
