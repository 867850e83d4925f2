# usage: DESIGN_ODB=... BLOCK=fit_engine [MODE=func] [PATHS=20] [GROUPS=30] openroad -exit scripts/report_placed_timing.tcl

set root $::env(PROJECT_ROOT)
set block_name $::env(BLOCK)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set report [file join [file dirname $::env(DESIGN_ODB)] placed_timing_$mode.txt]

read_liberty $::env(TECH_DIR)/sg13g2_stdcell_slow_1p08V_125C_aged.lib
read_liberty $::env(TECH_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib
read_db $::env(DESIGN_ODB)
foreach file [list $mode.sdc $block_name.sdc scan.sdc] {
  source $root/constraints/$block_name/$file
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set pairs_report [file join [file dirname $::env(DESIGN_ODB)] placed_timing_${mode}_pairs.txt]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format short > $pairs_report
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $pairs_report.slack

# units on the worst paths: the first level of the instance path
set units {}
set stream [open $report r]
set in_setup 1
foreach line [split [read $stream] "\n"] {
  if {[string match "*Path Type: min*" $line]} {
    set in_setup 0
  }
  if {$in_setup && [regexp {[v^]\s+(\S+)/[^/\s]+\s+\((sg13g2_|RM_)} $line -> instance]} {
    set unit [lindex [split $instance /] 0]
    if {[llength [split $instance /]] == 1} {
      set unit "(top)"
    }
    dict incr units $unit
  }
}
close $stream

puts [format "placed timing %s %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $block_name $mode \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
puts "cells on the $paths worst setup paths, by unit:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts [format "  %-28s %d" $unit $count]
}
# violating endpoints by the units they start and end in
proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] == 1} {
    return "(top)"
  }
  if {[lindex $parts 0] eq "u_scalar" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] /]
  }
  return [lindex $parts 0]
}
# both reports list the same endpoints in the same order
set slacks {}
set stream [open $pairs_report.slack r]
foreach line [split [read $stream] "\n"] {
  if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
    lappend slacks $slack
  }
}
close $stream
# a start or end point of the short report: a register or memory, else a port
proc point_of {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] > 0} {
    return $cells
  }
  return [get_ports $name]
}

# the register a pin belongs to, without bit index and cell suffix
proc register_of {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}
set routes {}
set worst {}
set groups {}
set group_worst {}
set group_total {}
set group_pins {}
set stream [open $pairs_report r]
set start ""
set start_pin ""
set index 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^Startpoint: (\S+)} $line -> pin]} {
    set start [unit_of $pin]
    set start_pin $pin
  } elseif {[regexp {^Endpoint: (\S+)} $line -> pin]} {
    set route "$start -> [unit_of $pin]"
    dict incr routes $route
    set slack [lindex $slacks $index]
    if {![dict exists $worst $route] || $slack < [dict get $worst $route]} {
      dict set worst $route $slack
    }
    set group "[register_of $start_pin] -> [register_of $pin]"
    dict incr groups $group
    if {![dict exists $group_worst $group] || $slack < [dict get $group_worst $group]} {
      dict set group_worst $group $slack
      dict set group_pins $group [list $start_pin $pin]
    }
    if {![dict exists $group_total $group]} {
      dict set group_total $group 0.0
    }
    dict set group_total $group [expr {[dict get $group_total $group] + $slack}]
    incr index
  }
}
close $stream
puts "violating endpoints by start and end unit (count, worst slack ns):"
foreach {route count} [lsort -stride 2 -index 1 -integer -decreasing $routes] {
  puts [format "  %-44s %6d %8.2f" $route $count [dict get $worst $route]]
}

# the leading register groups by worst slack, each with its worst path in full
set group_count [expr {[info exists ::env(GROUPS)] ? $::env(GROUPS) : 30}]
set groups_report [file join [file dirname $::env(DESIGN_ODB)] placed_timing_${mode}_groups.txt]
set ranked {}
dict for {group slack} $group_worst {
  lappend ranked [list $group $slack]
}
set ranked [lsort -index 1 -real $ranked]
puts "violating endpoints by start and end register (worst slack ns, count, TNS ns):"
set stream [open $groups_report w]
close $stream
foreach item [lrange $ranked 0 [expr {$group_count - 1}]] {
  lassign $item group slack
  puts [format "  %8.2f %5d %9.1f  %s" $slack [dict get $groups $group] [dict get $group_total $group] $group]
  lassign [dict get $group_pins $group] from to
  report_checks -path_delay max -from [point_of $from] -to [point_of $to] \
    -fields {fanout cap slew} -digits 3 >> $groups_report
}
puts "paths in $report and $groups_report"
