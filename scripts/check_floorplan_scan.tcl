# usage: DESIGN_ODB=... [LEGALIZED=0] openroad -exit scripts/check_floorplan_scan.tcl

set root $::env(PROJECT_ROOT)
set legalized [expr {![info exists ::env(LEGALIZED)] || $::env(LEGALIZED)}]
read_db $::env(DESIGN_ODB)
source $root/flow/common.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set failures {}
proc fail {message} {
  global failures item
  dict lappend failures $item $message
  if {[llength [dict get $failures $item]] <= 10} {
    puts "MISS $item: $message"
  }
}
proc note {message} {
  puts "  $message"
}

# targets
set target_utilization 0.54
set utilization_tolerance 0.015
set placed_utilization_max 0.70
set halo_um 5.0
set pin_halo_um 10.0
set chains 8
set chain_max 1000
set signal_top_layer Metal5
set supply_layer TopMetal1

set item settings
# flow settings
set config [read [open $root/flow/fit_engine/config.mk r]]
foreach {key value} [list MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER $signal_top_layer] {
  if {![regexp -line "^export $key = (\\S+)\$" $config -> found] || $found ne $value} {
    fail "config.mk sets no $key = $value"
  }
}

set item utilization
# utilization
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set property [odb::dbDoubleProperty_find $block scan_inserted_area_um2]
if {$property eq "NULL"} {
  fail "the database does not record the scan-inserted cell area"
} else {
  set planned [expr {([$property getValue] + $sram_area) / $core_area}]
  note [format "utilization of the scan-inserted netlist %.1f%% (target %.0f%%)" [expr {100 * $planned}] [expr {100 * $target_utilization}]]
  if {abs($planned - $target_utilization) > $utilization_tolerance} {
    fail [format "outline gives %.1f%% utilization of the scan-inserted netlist, the plan %.0f%%" [expr {100 * $planned}] [expr {100 * $target_utilization}]]
  }
}
set placed [expr {($cell_area + $sram_area) / $core_area}]
note [format "placed utilization %.1f%% (%.0f um2 cells, %.0f um2 memories, %.0f um2 core)" [expr {100 * $placed}] $cell_area $sram_area $core_area]
if {$placed > $placed_utilization_max} {
  fail [format "placed utilization %.1f%% above %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_max}]]
}

set item macros
# memories: positions and orientations
set coord_xy [find_instance u_coord_xy $::sram_master]
set coord_z [find_instance u_coord_z $::sram_master]
set weight [find_instance u_weight $::sram_master]
set xy_box [$coord_xy getBBox]
set z_box [$coord_z getBBox]
set weight_box [$weight getBBox]
# the port edge is the engine's north edge, so that the top places it N below
# its spine and FS above it; a memory's pins lie on its south edge in R0
if {[$coord_xy getOrient] ne "R0" || [$coord_z getOrient] ne "R0"} {
  fail "coordinate memories are [$coord_xy getOrient] and [$coord_z getOrient], not R0 (pins facing the core)"
}
if {[$weight getOrient] ne "MX"} {
  fail "weight memory is [$weight getOrient], not MX (pins facing the core)"
}
if {[$xy_box xMin] != [$core xMin] || [$xy_box yMax] != [$core yMax]} {
  fail "u_coord_xy is not flush with the upper-left corner of the core"
}
if {[$core xMax] - [$z_box xMax] >= $site_width || [$z_box yMax] != [$core yMax]} {
  fail "u_coord_z is not flush with the upper-right corner of the core"
}
set offset [expr {abs(([$weight_box xMin] + [$weight_box xMax]) - ([$core xMin] + [$core xMax])) / 2}]
if {$offset >= $site_width || [$weight_box yMin] != [$core yMin]} {
  fail "u_weight is not centred on the far edge of the core"
}

set item keepouts
# keep-outs: a hard blockage around each memory, wider on its pin side
foreach {inst pin_side} [list $coord_xy bottom $coord_z bottom $weight top] {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    set sides [dict create \
      left [expr {[$box xMin] - [$b xMin]}] right [expr {[$b xMax] - [$box xMax]}] \
      bottom [expr {[$box yMin] - [$b yMin]}] top [expr {[$b yMax] - [$box yMax]}]]
    set ok 1
    dict for {side width} $sides {
      set edge [dict get {left xMin right xMax bottom yMin top yMax} $side]
      set at_core_edge [expr {[$box $edge] == [$core $edge]}]
      set need [expr {$side eq $pin_side ? $pin_halo_um : $halo_um}]
      if {!$at_core_edge && $width < [um $need]} {
        set ok 0
      }
    }
    if {$ok && ![$blockage isSoft]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no hard keep-out of $halo_um um ($pin_halo_um um on its pin side)"
  }
  if {$legalized} {
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} {
        continue
      }
      set o [$other getBBox]
      if {[$o xMax] > [$box xMin] - [um $halo_um] && [$o xMin] < [$box xMax] + [um $halo_um] &&
          [$o yMax] > [$box yMin] - [um $halo_um] && [$o yMin] < [$box yMax] + [um $halo_um]} {
        fail "[$other getName] lies in the keep-out of [$inst getName]"
      }
    }
  }
}

set item pins
# pins: signals on the port edge between the coordinate memories, supplies on TopMetal1
set gap_left [$xy_box xMax]
set gap_right [$z_box xMin]
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} {
          fail "supply pin $name on $layer, not $supply_layer"
        }
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $signal_top_layer] getRoutingLevel]} {
        fail "pin $name on $layer, above $signal_top_layer"
      }
      if {[$box yMax] != [$die yMax] || [$box xMin] < $gap_left || [$box xMax] > $gap_right} {
        fail "pin $name is not on the port edge between the coordinate memories"
      }
    }
  }
  if {!$supply} {
    incr signals
    if {![llength [$bterm getBPins]]} {
      fail "pin $name is not placed"
    }
  }
}
note "$signals signal pins on the port edge"

set item grid
# supply grid layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] ni {Metal1 Metal5 TopMetal1}} {
        fail "grid of [$net getName] has a strap on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

set item clock_gates
# clock gates in the port gap
foreach gate [instances_of sg13g2_slgcp*] {
  set box [$gate getBBox]
  if {[$box xMin] < $gap_left || [$box xMax] > $gap_right || [$box yMax] < [$xy_box yMin]} {
    fail "clock gate [$gate getName] is outside the port gap"
  }
}

set item pool
# multiplier pool in the middle of the band between the memory pin rows
set sum_x 0.0
set sum_y 0.0
set pool 0
foreach inst [$block getInsts] {
  if {[string match u_pool/* [$inst getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pool
  }
}
if {!$pool} {
  fail "no cell of u_pool found"
} else {
  set centre_x [expr {$sum_x / $pool}]
  set centre_y [expr {$sum_y / $pool}]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set band_bottom [$weight_box yMax]
  set band_top [$xy_box yMin]
  note [format "multiplier pool centre at %.0f, %.0f um; band %.0f to %.0f um" [to_um $centre_x] [to_um $centre_y] [to_um $band_bottom] [to_um $band_top]]
  if {abs($centre_x - $middle_x) > 0.15 * [$core dx] || $centre_y < $band_bottom || $centre_y > $band_top} {
    fail "multiplier pool centre is not in the middle of the band between the memory pin rows"
  }
}

# scan chains, traced from scan_in to scan_out through buffers
proc loads_through_buffers {net {pin SCD}} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # hold repair puts delay cells on the chains, so they are followed as buffers
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

set item chains
set enabled {}
foreach load [loads_through_buffers [port_net scan_en] SCE] {
  dict set enabled [lindex $load 1] 1
}
set flops [instances_of sg13g2_sdf*]
set visited {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {1} {
    set loads [loads_through_buffers $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $ports]} {
      if {[lindex $ports 0 1] ne "scan_out\[$chain\]" || [llength $next]} {
        fail "chain $chain ends on [lindex $ports 0 1] with [llength $next] flops still attached"
      }
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] scan inputs)"
      break
    }
    set last [lindex $next 0 1]
    if {[dict exists $visited $last]} {
      fail "chain $chain passes [$last getName] twice"
      break
    }
    dict set visited $last $chain
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain breaks at [$last getName]"
      break
    }
  }
  if {$ended && $last ne ""} {
    if {[next_stage $last] ne ""} {
      fail "chain $chain ends on the first stage [$last getName]"
    }
  }
  if {$length > $chain_max} {
    fail "chain $chain has $length flops, more than $chain_max"
  }
  lappend lengths $length
}
foreach flop $flops {
  if {![dict exists $visited $flop]} {
    fail "scan flop [$flop getName] is in no chain"
  }
  if {![dict exists $enabled $flop]} {
    fail "scan flop [$flop getName] is not enabled by scan_en"
  }
}
set plain [concat [instances_of sg13g2_dfrbp*] [instances_of sg13g2_dlh*] [instances_of sg13g2_dll*]]
if {[llength $plain]} {
  fail "[llength $plain] flops or latches are not scan flops"
}
if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fail "chains are unbalanced: [join $lengths {, }]"
}
note "[llength $flops] scan flops in chains of [join $lengths {, }]"

# a miss listed in signoff/pending as check_floorplan_scan.ITEM is open, not
# failed, and a listed item with no miss fails
set pending {}
if {[file readable $root/signoff/pending]} {
  foreach line [split [read [open $root/signoff/pending r]] "\n"] {
    if {[regexp {^check_floorplan_scan\.(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
}
set failed 0
dict for {key messages} $failures {
  if {[dict exists $pending $key]} {
    puts "OPEN $key ([llength $messages] misses), pending: [dict get $pending $key]"
  } else {
    puts "FAIL $key ([llength $messages] misses)"
    incr failed
  }
}
dict for {key reason} $pending {
  if {![dict exists $failures $key]} {
    puts "FAIL check_floorplan_scan.$key is pending but nothing fails under it"
    incr failed
  }
}
if {$failed} {
  puts "check_floorplan_scan: FAIL"
  exit 1
}
puts "check_floorplan_scan: [expr {[dict size $failures] ? "PASS with open items" : "PASS"}]"
