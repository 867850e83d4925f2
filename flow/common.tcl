set ::sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set ::scan_pairs {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# one instance whose name contains the pattern and whose master is given
proc find_instance {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *$pattern* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_instance: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the net on the core side of a port, past the buffer that the flow may
# have put at it
proc port_core_net {name} {
  set net [port_net $name]
  set loads [lsearch -all -inline -not -exact [$net getITerms] {}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [output_net $inst X]
    }
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# replace every flop by its scan twin before the power grid, because the
# tool's own scan_replace stops once the grid is built; the twin has extra
# pins, so the cell is recreated under its own name
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::scan_pairs $name]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_pairs $name]]
    set inst_name [$inst getName]
    set group [$inst getGroup]
    $inst rename "${inst_name}_plain"
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }
  set left [instances_of sg13g2_dfrbp*]
  if {[llength $left]} {
    error "scan_swap: [llength $left] flops have no scan twin"
  }
  puts "scan_swap: $swapped flops replaced by scan flops"
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
    || [string match sg13g2_dlygate* $master]}]
}

# a net that a port drives, straight or through buffers and inverters
proc port_fed {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set input [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $input
  }
  return 0
}

# a first stage is a flop fed from a port, also through an input buffer,
# whose output goes to one flop alone; it is kept directly ahead of that
# flop in the chain, so that no chain ends on it and its output still feeds
# nothing else. Scan inputs and scan_out ports are not counted, and repair
# buffers are followed, so that a stitched and repaired design reads the same.
proc next_stage {inst} {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL" || ![port_fed $d_net]} {
    return ""
  }
  set sinks {}
  set queue [list [[$inst findITerm Q] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return ""
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] != 1} {
    return ""
  }
  set sink [lindex $sinks 0]
  if {[[$sink getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]]} {
    return ""
  }
  return [$sink getInst]
}

# moves an output port that the RTL tied low onto a new driver net: the
# port buffer that the flow may have added is kept, and the tie cell goes
# once it drives nothing else
proc retie_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set load $bterm
  set old [$bterm getNet]
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set load [$driver findITerm A]
      set old [$load getNet]
    }
  }
  set tied 0
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    error "retie_output: $name is not tied low"
  }
  $load disconnect
  $load connect $net
  set loads 0
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}

# stitch by location after global placement: the flops are split into
# vertical strips of equal count, and each chain runs up the left half of
# its strip and down the right half, so that it starts and ends at the port
# edge
proc scan_stitch {chains max_length} {
  set flops [instances_of sg13g2_sdf*]
  set second {}
  set units {}
  foreach inst $flops {
    set next [next_stage $inst]
    if {$next ne ""} {
      dict set second $next $inst
    }
  }
  foreach inst $flops {
    if {[dict exists $second $inst]} {
      continue
    }
    set members [list $inst]
    set next [next_stage $inst]
    if {$next ne ""} {
      lappend members $next
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $members]
  }

  set total [llength $flops]
  if {$total > $chains * $max_length} {
    puts "scan_stitch: warning, $total flops need more than $chains chains of $max_length"
  }
  set units [lsort -integer -index 0 $units]
  set strips {}
  set strip {}
  set count 0
  set index 0
  foreach unit $units {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ($index + 1) * $total / double($chains) && $index < $chains - 1} {
      lappend strips $strip
      set strip {}
      incr index
    }
  }
  lappend strips $strip

  set scan_enable [port_core_net scan_en]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lindex $strips $chain]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

    set previous [port_core_net "scan_in\[$chain\]"]
    set length 0
    foreach unit [concat $up $down] {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        set last $inst
        incr length
      }
    }
    if {[next_stage $last] ne ""} {
      error "scan_stitch: chain $chain ends on a first stage ([$last getName])"
    }

    retie_output "scan_out\[$chain\]" $previous
    lappend lengths $length
  }
  puts "scan_stitch: $total flops in $chains chains of [join $lengths {, }]"
}

# the location is the lower-left corner of the placed outline
proc place_fixed {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# clock trunk rule: double width and double spacing on Metal5 and TopMetal1,
# the default rule below them for pin access
proc create_trunk_rule {} {
  if {[[ord::get_db_block] findNonDefaultRule clock_trunk] ne "NULL"} {
    return
  }
  set widths {}
  set spacings {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set factor [expr {$name in {Metal5 TopMetal1} ? 2 : 1}]
    lappend widths $name [to_um [expr {$factor * [$layer getWidth]}]]
    lappend spacings $name [to_um [expr {$factor * [$layer getSpacing]}]]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
}

# a copy of an extracted SPEF at sign-off's RC corner: 12% more capacitance
# at the slow corners and 12% less at the fast one
# sign-off's capacitance scale at a corner: its parasitics are the kit's
# extraction with *C_UNIT 1.12 PF at the slow corners and 0.88 at the fast
proc rc_corner_scale {corner} {
  return [expr {[string match fast* $corner] ? 0.88 : [string match typ* $corner] ? 1 : 1.12}]
}

# the platform's wire and layer estimates with sign-off's capacitance scale
# of a corner, set for the named analysis corner or, without one, for the
# session's only corner, so that placement and every repair before
# extraction judge wires as sign-off does (engine_signoff_3 read -1.241 ns
# where the same extraction at the unscaled capacitance read -0.831 ns)
proc platform_layer_rc {scale {corner ""}} {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
  set channel [open $platform/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      continue
    }
    set index [lsearch -exact $arguments -capacitance]
    if {$index >= 0} {
      lset arguments [incr index] [expr {[lindex $arguments $index] * $scale}]
    }
    if {$corner ne ""} {
      lappend arguments -corner $corner
    }
    $command {*}$arguments
    incr count
  }
  if {$count == 0} {
    error "platform_layer_rc: no estimate read from $platform/setRC.tcl"
  }
  return $count
}

# every corner of the flow's session with its own scale
proc corner_layer_rc {} {
  set count 0
  foreach corner $::env(CORNERS) {
    incr count [platform_layer_rc [rc_corner_scale $corner] $corner]
  }
  puts "corner_layer_rc: $count estimates set for corners $::env(CORNERS)"
}

proc rc_corner_spef {spef corner copy} {
  set scale [rc_corner_scale $corner]
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set out [open $copy w]
  puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $out
  return $copy
}
