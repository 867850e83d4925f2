# A round reads ECO_INPUT (6_0_routed) with its extraction and writes
# ECO_OUTPUT (6_1_fill) with its own. With ECO_STEP=drivers it mends the
# drivers that sizing cannot (flow/eco_drivers.tcl) and repairs nothing else,
# since the new nets carry no parasitics in this session. ECO_STEP=repair
# repairs setup and then hold; setup and hold do one of the two, so that
# hold can be repaired in a session of its own with one corner loaded
# (CORNERS set to that corner on the flow's command line): with several
# loaded, a generated clock's latency mixes them, and the top's view then
# read hold misses at the control registers that sign-off, one corner at a
# time, does not (top_eco_6). With ECO_USEFUL_SKEW set, the setup repair
# ends with flow/useful_skew.tcl.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_0_routed"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_1_fill"}]
set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
if {$eco_step ni {drivers repair setup hold}} {
  error "eco: unknown ECO_STEP $eco_step"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input.odb $eco_input.sdc
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clock_branches.tcl
source $::env(PROJECT_ROOT)/flow/inserted_cells.tcl

# the level's flow constraints, as after the tree
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_report {step} {
  puts "eco: $step"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 1
  puts [format "eco: %s: %d slew and %d capacitance violations" $step \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# parasitics of the routed level from flow/eco_extract.tcl, run in a session
# of its own, because extraction drops the router's patches and detailed
# route then stops on the wires left (DRT-1010)
foreach name $::env(CORNERS) {
  read_spef -corner $name $::env(RESULTS_DIR)/$eco_input.$name.spef
}
eco_report "routed"

set block [ord::get_db_block]
remove_fillers

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
  }
  return $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [net_pins]

# repairs on extracted parasitics: clock branch drivers, setup, then hold;
# the memories' data inputs missed hold only once the layout was extracted
# (engine_signoff_2)
global_route -start_incremental

# clock branch drivers: the balance after the tree put its delay cells
# between each branch's root buffer and the tree, so that the last one drove
# the whole branch (clk_ingress at 2.16 ns of transition and its memories'
# clock 0.8 ns late, engine_signoff_3). That cell becomes a strong buffer,
# which keeps its nets and their parasitics, and the branches are balanced
# again by delay cells ahead of it.
proc branch_net {root} {
  set net [[$root findITerm X] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match *_delay* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [to_um $x] [to_um $y]]
    }
  }
  error "eco: [$net getName] has no driver"
}

set branches [dict create]
foreach root [$block getInsts] {
  if {![regexp {^(.*)_root_buffer[0-9]*$} [$root getName] -> stem]} {
    continue
  }
  set net [branch_net $root]
  set drive $root
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set drive [$iterm getInst]
    }
  }
  if {$drive ne $root} {
    $drive swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    puts "eco: [$drive getName] drives [$net getName] as sg13g2_buf_16"
  }
  dict set branches $stem [list [$net getName] [$drive getName]]
}

set tolerance 50e-12
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set means [dict create]
dict for {stem branch} $branches {
  dict set means $stem [mean_arrival [branch_sinks [$block findNet [lindex $branch 0]]]]
  puts [format "eco: branch %-28s mean latency %.3f ns" $stem [expr {[dict get $means $stem] * 1e9}]]
}
set target [tcl::mathfunc::max 0 {*}[dict values $means]]
dict for {stem branch} $branches {
  lassign $branch name drive
  set sinks [branch_sinks [$block findNet $name]]
  set gap [expr {$target - [dict get $means $stem]}]
  set added 0
  while {$gap > $tolerance && $added < 12} {
    set input_net [[[$block findInst $drive] findITerm A] getNet]
    set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets [$input_net getName]] \
      -location [driver_location $input_net] -buffer_name [leaf_name $stem]_eco_delay \
      -net_name [leaf_name $stem]_eco_delayed]
    set inst [$block findInst [get_full_name $cell]]
    incr added
    foreach master $delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set new_gap [expr {$target - [mean_arrival $sinks]}]
      if {$new_gap > -$tolerance} {
        break
      }
    }
    puts [format "eco: %s gets %s, %.3f ns left" $stem $master [expr {$new_gap * 1e9}]]
    if {$new_gap <= -$tolerance} {
      break
    }
    set gap $new_gap
  }
}

# Setup is repaired by sizing and pin swaps alone, and slew is not repaired
# here. New nets carry no wire in this session, so the first ECO's buffers
# were chosen for zero wire, and buf_1 fanout buffers reached 3.04 ns of slew
# and setup -1.728 ns once routed (engine_eco_1); placement estimates under
# the extraction stop the resizer (EST-0104).
#
# Setup is repaired in the functional mode with scan_en and test_mode low, as
# sign-off times it: free, the engines' scan_en inputs led the top's view at
# -5.651 ns and took most of its 460 resized cells (top_eco_1). Hold is
# repaired with scan_en free, so that shift paths are repaired too, unless
# ECO_HOLD_CASE holds it low with other ports. The top holds scan_en and
# test_mode low: free, its view read -1.65 ns of hold on scan inputs in the
# control clock, which this view times with the functional clocks and
# sign-off's shift mode passes, and the repair put 236 delay cells on the
# drivers of those chains, 3.4 ns of them on a dispatcher path and 4 ns on
# the control reset (top_eco_4).

# a level's own clock balance on the extracted parasitics, where it has one
if {[info exists ::env(ECO_CLOCK_BALANCE)]} {
  source $::env(ECO_CLOCK_BALANCE)
}

set test_ports [get_ports -quiet {scan_en test_mode}]
if {[llength $test_ports]} {
  set_case_analysis 0 $test_ports
}
eco_report "functional setup view"
if {$eco_step eq "drivers"} {
  source $::env(PROJECT_ROOT)/flow/eco_drivers.tcl
  if {[llength $test_ports]} {
    unset_case_analysis $test_ports
  }
} else {
  if {$eco_step in {repair setup}} {
    # ECO_SETUP_MARGIN (ns) asks for that much slack in this session's view,
    # since rerouting the changed nets took 0.14 ns of the engine's second
    # round back (full_2: -0.028 ns in the view, -0.168 ns routed); a scratch
    # round with 0.1 ns routed to -0.086 ns against -0.098 ns without it
    # (eco_round_2, eco_round_1)
    set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
      -repair_tns 100 -max_iterations 100
    # registers still failing get a later clock where the paths that they
    # launch and their hold allow it (flow/useful_skew.tcl); hold is read
    # with the test ports free, so that shift paths count
    if {[info exists ::env(ECO_USEFUL_SKEW)]} {
      source $::env(PROJECT_ROOT)/flow/useful_skew.tcl
      set ceiling [skew_arrival_ceiling]
      foreach pass {1 2} {
        set candidates [skew_candidates]
        if {[llength $test_ports]} {
          unset_case_analysis $test_ports
        }
        set holds [hold_slacks $candidates]
        if {[llength $test_ports]} {
          set_case_analysis 0 $test_ports
        }
        useful_skew $candidates $holds $ceiling
        eco_report "after useful skew, pass $pass"
      }
    }
  }
  if {[llength $test_ports]} {
    unset_case_analysis $test_ports
  }
  if {$eco_step in {repair hold}} {
    if {[info exists ::env(ECO_HOLD_CASE)]} {
      set_case_analysis 0 [get_ports $::env(ECO_HOLD_CASE)]
    }
    eco_report "hold view ([join $::env(CORNERS) {, }])"
    # 0.08 ns: with 0.05 the engine's worst hold, a memory's write data,
    # read +0.020 ns at sign-off and -0.004 ns in flat timing (engine
    # signoff and checks_73 on full_4)
    # ECO_GATE_ENABLES: the repair keeps off the clock gates' enables
    # (flow/gate_enables.tcl), as the top's repairs before it do
    if {[info exists ::env(ECO_GATE_ENABLES)]} {
      source $::env(PROJECT_ROOT)/flow/gate_enables.tcl
      set held [gate_enables_hold]
    }
    repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
    if {[info exists ::env(ECO_GATE_ENABLES)]} {
      gate_enables_release $held
    }
  }
}

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set touched {}
set pins_after [net_pins]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set touched [lsort -unique $touched]
set new_cells [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: $new_cells new cells, [llength $touched] nets routed again"
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route as in the flow, then antennas, fill and supplies
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
# the routed clock trunk is held out of the router's reach (flow/trunk_hold.tcl)
source $::env(PROJECT_ROOT)/flow/trunk_hold.tcl
trunk_hold
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
trunk_release_hold
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$eco_output.odb

# final figures on the new extraction, once the database is written
source $::env(PROJECT_ROOT)/flow/eco_extract.tcl
read_corner_parasitics $::env(RESULTS_DIR)/$eco_output 1
eco_report "after the ECO"
report_check_types -max_slew -max_capacitance -violators
