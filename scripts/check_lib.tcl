# procedures shared by the own sign-off scripts that run under tclsh

set ::misses {}
set ::notes {}
set ::threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set ::stages {6_final 5_route 4_cts 3_6_place_repair_timing 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp}
set ::levels {fit_engine blackfish_tf}
set ::export_dir [expr {[info exists ::env(EXPORT_DIR)] ? $::env(EXPORT_DIR) : "build/checks/export"}]

proc miss {message} {
  lappend ::misses $message
  puts "MISS $message"
}

proc note {message} {
  lappend ::notes $message
  puts "note: $message"
}

proc finish {check} {
  if {[llength $::notes]} {
    puts "not read or estimated:"
    foreach message $::notes {
      puts "  $message"
    }
  }
  if {[llength $::misses]} {
    puts "$check: FAIL ([llength $::misses] misses)"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc results_dir {level} {
  return [env_or [dict get {fit_engine ENGINE_RESULTS blackfish_tf TOP_RESULTS} $level] ""]
}

# newest database of a level as {stage path}, skipping any that is older
# than an earlier stage's output, because that one is left from a previous run
proc level_database {level} {
  set dir [results_dir $level]
  if {$dir eq ""} {
    return {}
  }
  foreach stage $::stages {
    set odb $dir/$stage.odb
    if {![file readable $odb]} {
      continue
    }
    set earlier [list $dir/1_2_yosys.v $dir/1_synth.odb $dir/2_floorplan.odb]
    foreach other [lrange $::stages [expr {[lsearch $::stages $stage] + 1}] end] {
      lappend earlier $dir/$other.odb
    }
    set newer [lsearch -all -inline -not [lmap file $earlier {
      expr {[file exists $file] && [file mtime $file] > [file mtime $odb] ? $file : ""}
    }] ""]
    if {[llength $newer]} {
      note "$level: $stage.odb is older than [file tail [lindex $newer 0]], so it was not read"
      continue
    }
    if {$stage ne "6_final"} {
      note "$level: no final database yet, read $stage.odb"
    }
    return [list $stage $odb]
  }
  return {}
}

# a level's synthesized netlist, for checks that can read one before placement
proc level_synthesis {level} {
  set candidates [list [results_dir $level]/1_2_yosys.v]
  if {$level eq "blackfish_tf"} {
    lappend candidates [env_or TOP_NETLIST ""]
  }
  foreach path $candidates {
    if {$path ne "" && [file readable $path]} {
      return $path
    }
  }
  return ""
}

proc read_file {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# keeps the file's date when its text is unchanged, so that builds from it are kept
proc update_file {path text} {
  if {![file exists $path] || [read_file $path] ne $text} {
    write_file $path $text
  }
}

# run commands given as {log command...}, at most THREADS at a time
proc run_jobs {jobs} {
  set codes {}
  for {set start 0} {$start < [llength $jobs]} {incr start $::threads} {
    set running {}
    foreach job [lrange $jobs $start [expr {$start + $::threads - 1}]] {
      set command [lassign $job log]
      file mkdir [file dirname $log]
      lappend running [open "|$command >& $log" w]
    }
    foreach channel $running {
      if {[catch {close $channel}]} {
        lappend codes [lindex $::errorCode 2]
      } else {
        lappend codes 0
      }
    }
  }
  return $codes
}

# netlist, parasitics and chain records of a level's database, written again
# only when the database or the export script is newer
proc export_level {level odb} {
  set out $::export_dir/$level
  set done $out/export.done
  set script $::env(PROJECT_ROOT)/scripts/export_level.tcl
  # a copy of the project may hold the stamp without the large files
  set complete [expr {[file readable $out/netlist.v] && [file readable $out/ports.txt] && [file readable $out/chains.txt]}]
  if {$complete && [file exists $done] && [file mtime $done] >= max([file mtime $odb], [file mtime $script])
      && [read_file $done] eq $odb} {
    return 1
  }
  file delete -force $done
  set command [list env DESIGN_ODB=$odb LEVEL_OUT=$out TECH_DIR=$::env(TECH_DIR)]
  if {$level eq "blackfish_tf"} {
    lappend command ENGINE_CHAINS=$::export_dir/fit_engine/chains.txt
  }
  lappend command openroad -no_init -no_splash -threads $::threads -exit $::env(PROJECT_ROOT)/scripts/export_level.tcl
  set code [lindex [run_jobs [list [list $out.log {*}$command]]] 0]
  if {$code != 0 || ![file readable $out/netlist.v]} {
    miss "$level: export of $odb failed (exit $code), see $out.log"
    return 0
  }
  write_file $done $odb
  return 1
}

# the corners of the long-life setup and their Liberty files
proc corner_libs {corner} {
  set tech $::env(TECH_DIR)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set sram RM_IHPSG13_2P_256x32_c2_bm_bist
  switch $corner {
    slow_1p08V_125C_aged {
      return [list $tech/sg13g2_stdcell_slow_1p08V_125C_aged.lib $tech/${sram}_slow_1p08V_125C_aged.lib]
    }
    fast_1p32V_m40C {
      return [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]
    }
    default {
      return [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_sram/lib/${sram}_$corner.lib]
    }
  }
}
set ::corners {slow_1p08V_125C_aged slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# netlists of both levels for a flat session, each level's database exported
# or, before placement, its synthesized netlist; {} when a level is missing
proc flat_netlists {} {
  set found {}
  foreach level $::levels {
    set database [level_database $level]
    if {[llength $database]} {
      lassign $database stage odb
      if {![export_level $level $odb]} {
        return {}
      }
      dict set found $level [list $stage $::export_dir/$level/netlist.v]
      continue
    }
    set synthesis [level_synthesis $level]
    if {$synthesis eq ""} {
      miss "$level: no database under [results_dir $level] and no synthesized netlist"
      return {}
    }
    note "$level: not placed yet, read the synthesized netlist $synthesis"
    dict set found $level [list synthesis $synthesis]
  }
  return $found
}

# parasitics of a level at a corner, in order of preference: sign-off's own
# extraction when newer than the database, the flow's final SPEF, the export's
proc level_spef {level stage corner} {
  if {$stage eq "synthesis"} {
    return ""
  }
  # nets renamed by the export are known by their new names only in its own extraction
  set export $::export_dir/$level
  if {[file readable $export/renamed.txt] && [file size $export/renamed.txt] > 0} {
    return $export/parasitics.spef
  }
  set odb [results_dir $level]/$stage.odb
  set signoff [env_or SIGNOFF_DIR build/signoff]/$level/parasitics/$corner.spef
  if {[file readable $signoff] && [file mtime $signoff] >= [file mtime $odb]} {
    return $signoff
  }
  if {$stage eq "6_final" && [file readable [results_dir $level]/6_final.spef]} {
    return [results_dir $level]/6_final.spef
  }
  return $export/parasitics.spef
}

# one line for each level on where its parasitics come from
proc spef_notes {levels corner} {
  dict for {level entry} $levels {
    lassign $entry stage netlist
    set spef [level_spef $level $stage $corner]
    if {$spef eq ""} {
      note "$level: no parasitics, wires are not counted"
    } elseif {[string match */parasitics.spef $spef] && [string match $::export_dir/* $spef]} {
      note "$level: parasitics [string trim [read_file [file dirname $spef]/parasitics.txt]], one set for every corner"
    } elseif {[string match */6_final.spef $spef]} {
      note "$level: parasitics from the flow's 6_final.spef, one set for every corner"
    }
  }
}

# the spefs entry of a flat session: the top's, then each engine's under its instance
proc session_spefs {levels corner} {
  set entries {}
  set top [level_spef blackfish_tf [lindex [dict get $levels blackfish_tf] 0] $corner]
  if {$top ne ""} {
    lappend entries [list [file normalize $top] ""]
  }
  set engine [level_spef fit_engine [lindex [dict get $levels fit_engine] 0] $corner]
  if {$engine ne ""} {
    foreach index {0 1 2 3} {
      lappend entries [list [file normalize $engine] u_engine$index]
    }
  }
  return $entries
}

# the tree is built at both levels from the clock tree stage on
proc trees_built {levels} {
  set built 1
  dict for {level entry} $levels {
    if {[string match 3_* [lindex $entry 0]] || [lindex $entry 0] eq "synthesis"} {
      set built 0
    }
  }
  return $built
}

# a settings file for sta, then the flat design and the report
proc write_session {path settings report} {
  set lines {}
  dict for {name value} $settings {
    lappend lines [list set $name $value]
  }
  lappend lines [list source [file normalize $::env(PROJECT_ROOT)/scripts/flat_design.tcl]]
  lappend lines [list source [file normalize $::env(PROJECT_ROOT)/scripts/$report]]
  write_file $path [join $lines "\n"]\n
}
