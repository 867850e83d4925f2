# tclsh scripts/check_reset_crossing.tcl, from the project's root, with ENGINE_RESULTS,
# TOP_RESULTS, TECH_DIR and CHECK_OUT; SDC_DIR gives the top's constraints
source [file join [file dirname [info script]] check_lib.tcl]

set out [env_or CHECK_OUT build/checks/reset_crossing]
set sdc_dir [file normalize [env_or SDC_DIR constraints/blackfish_tf]]
file mkdir $out

set inputs [flat_netlists]
if {![llength $inputs]} {
  finish check_reset_crossing
}
set tree_built [trees_built $inputs]
if {!$tree_built} {
  note "no clock tree at both levels yet, clocks are ideal"
}
spef_notes $inputs [lindex $::corners 0]

# one sta session for each corner, functional mode only
set sdc_files {}
foreach name {func.sdc blackfish_tf.sdc scan.sdc} {
  if {![file readable $sdc_dir/$name]} {
    miss "the top's constraints have no $sdc_dir/$name"
  }
  lappend sdc_files $sdc_dir/$name
}
set jobs {}
foreach corner $::corners {
  set scene $out/$corner
  file mkdir $scene
  set settings [dict create corner $corner mode func libs [corner_libs $corner] \
    netlists [lmap level $::levels {file normalize [lindex [dict get $inputs $level] 1]}] \
    spefs [session_spefs $inputs $corner] sdc_files $sdc_files tree_built $tree_built \
    report_file [file normalize $scene/paths.txt]]
  write_session $scene/session.tcl $settings reset_crossing_report.tcl
  lappend jobs [list $scene/sta.log sta -no_init -no_splash -threads 1 -exit $scene/session.tcl]
}
if {[llength $::misses]} {
  finish check_reset_crossing
}
set codes [run_jobs $jobs]

# sessions
set names {core core ctrl control}
set endpoints {}
puts "registers cleared by each reset, and paths through preset or clear arcs into the other domain"
puts [format "%-22s %10s %10s %14s %14s %8s" corner core control "core->control" "control->core" seconds]
foreach corner $::corners code $codes {
  set log $out/$corner/sta.log
  set text [expr {[file readable $log] ? [read_file $log] : ""}]
  if {$code != 0 || ![string match "*RESET done*" $text]} {
    miss "$corner: the sta session failed (exit $code), see $log"
    continue
  }
  set found {}
  set flagged {unconstrained {core 0 ctrl 0} negative {core 0 ctrl 0}}
  foreach line [split $text "\n"] {
    if {![string match "RESET *" $line]} {
      continue
    }
    if {[regexp {^RESET error (.*)$} $line -> message]} {
      miss "$corner: $message"
    } elseif {[regexp {^RESET synchronizer (core|ctrl) (\S+)$} $line -> domain name]} {
      dict set found synchronizer $domain $name
    } elseif {[regexp {^RESET domain (core|ctrl) registers (\d+) stages (\d+)$} $line -> domain count stages]} {
      dict set found registers $domain $count
    } elseif {[regexp {^RESET path (core|ctrl) (core|ctrl) (\S+) setup (\S+) hold (\S+) via (\S+)$} $line -> from to endpoint setup hold via]} {
      foreach slack [list $setup $hold] {
        if {![string is double -strict $slack] && $slack ni {unconstrained none}} {
          miss "$corner: unread slack in $log: $line"
        }
      }
      dict lappend found lines $from
      if {"unconstrained" in [list $setup $hold]} {
        dict set flagged unconstrained $from [expr {[dict get $flagged unconstrained $from] + 1}]
      }
      if {([string is double -strict $setup] && $setup < 0) || ([string is double -strict $hold] && $hold < 0)} {
        dict set flagged negative $from [expr {[dict get $flagged negative $from] + 1}]
      }
      dict set endpoints [list $from $to $endpoint] $corner [list $setup $hold $via]
    } elseif {[regexp {^RESET scan_data_skipped (core|ctrl) (\d+)$} $line -> domain count]} {
      dict set found scan $domain $count
    } elseif {[regexp {^RESET paths (core|ctrl) (\d+)$} $line -> from count]} {
      dict set found paths $from $count
    } elseif {[regexp {^RESET seconds (\d+)$} $line -> seconds]} {
      dict set found seconds $seconds
    } elseif {$line ne "RESET done"} {
      miss "$corner: unread line in $log: $line"
    }
  }

  set complete 1
  foreach key {synchronizer registers scan paths} {
    foreach domain {core ctrl} {
      if {![dict exists $found $key $domain]} {
        miss "$corner: no $key line for the [dict get $names $domain] reset in $log"
        set complete 0
      }
    }
  }
  if {![dict exists $found seconds]} {
    miss "$corner: no run time in $log"
    dict set found seconds ?
  }
  if {!$complete} {
    continue
  }
  puts [format "%-22s %10d %10d %14d %14d %8s" $corner \
    [dict get $found registers core] [dict get $found registers ctrl] \
    [dict get $found paths core] [dict get $found paths ctrl] [dict get $found seconds]]
  puts [format "  scan data inputs held off by the mode: %d of the core domain, %d of the control domain" \
    [dict get $found scan core] [dict get $found scan ctrl]]

  foreach from {core ctrl} {
    set to [dict get {core ctrl ctrl core} $from]
    set count [dict get $found paths $from]
    set listed [expr {[dict exists $found lines] ? [llength [lsearch -all -exact [dict get $found lines] $from]] : 0}]
    if {$listed != $count} {
      miss "$corner: $count paths from the [dict get $names $from] reset counted but $listed listed in $log"
    }
    if {[dict get $found registers $from] == 0} {
      miss "$corner: the [dict get $names $from] reset clears no register"
    }
    if {$count > 0} {
      miss "$corner: $count register inputs of the [dict get $names $to] domain are reached from the [dict get $names $from] reset through preset or clear arcs\
        ([dict get $flagged unconstrained $from] unconstrained, [dict get $flagged negative $from] with negative slack)"
    }
  }
}

# endpoints, worst over the corners
if {[dict size $endpoints]} {
  puts "endpoints reached through preset or clear arcs, slack in ns, worst over the corners:"
}
foreach key [lsort -index 2 [lsort -index 0 [dict keys $endpoints]]] {
  lassign $key from to endpoint
  set worst {setup {} hold {}}
  set unconstrained {}
  dict for {corner entry} [dict get $endpoints $key] {
    lassign $entry setup hold via
    foreach check {setup hold} slack [list $setup $hold] {
      if {$slack eq "unconstrained"} {
        dict set unconstrained $check 1
      } elseif {[string is double -strict $slack] && ([dict get $worst $check] eq "" || $slack < [dict get $worst $check])} {
        dict set worst $check $slack
      }
    }
  }
  set fields {}
  set negative {}
  foreach check {setup hold} {
    set slack [dict get $worst $check]
    if {[dict exists $unconstrained $check]} {
      lappend fields "$check unconstrained"
    } elseif {$slack eq ""} {
      lappend fields "$check none"
    } else {
      lappend fields [format "%s %8.3f" $check $slack]
      if {$slack < 0} {
        lappend negative $check
      }
    }
  }
  set line [format "  %-7s -> %-7s %s  %s  via %s" [dict get $names $from] [dict get $names $to] \
    [join $fields "  "] $endpoint $via]
  if {[llength $negative]} {
    append line ", negative [join $negative { and }] slack"
  }
  puts $line
}
puts "paths: $out/CORNER/paths.txt"

finish check_reset_crossing
