source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/inserted_cells.tcl

# the fanout count is left out, because sta::max_fanout_violation_count
# crashes in this OpenROAD
proc electrical_report {step} {
  puts [format "electrical: %s: %d slew and %d capacitance violations" $step \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

estimate_parasitics -global_routing
electrical_report "after setup repair"

# memory read data: a buffer at the macro pin wherever the wire to the
# capture flop loads the pin beyond 20 fF. The Liberty limit is 64 fF, but
# ten pins that repair_design had passed at global routing read up to
# 80.9 fF once extracted (engine_route_4), and at 40 fF B_DOUT[17] of the
# weight memory still read 84.9 fF (engine_signoff_4).
set threshold 20e-15
set scene [sta::cmd_scene]
set buffered 0
foreach inst [instances_of $::sram_master] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName /]]
    set net [get_nets -of_objects $pin]
    set load [$net capacitance $scene max]
    if {$load < $threshold} {
      continue
    }
    set leaf [leaf_name [$inst getName]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [iterm_centre $iterm] \
      -buffer_name ${leaf}_read_buffer -net_name ${leaf}_read
    puts [format "electrical: %s %.1f fF, buffered at the pin" [$iterm getName /] [expr {$load * 1e15}]]
    incr buffered
  }
}
puts "electrical: $buffered memory outputs buffered"
estimate_parasitics -global_routing

# slew and capacitance with a margin, because repair_timing resizes and
# removes buffers after the flow's own repair_design
repair_design -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -global_routing
electrical_report "after repair_design"

# every output port leaves through a buffer of its own; scan_out is joined
# to its chain after the flow's buffer_ports, which skipped it
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    error "electrical: output [$bterm getName] has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    continue
  }
  if {[string match sg13g2_buf_* $master] && $loads == 0 && [llength [$net getBTerms]] == 1} {
    continue
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports [$bterm getName]] \
    -location [list [to_um $x] [to_um $y]] -buffer_name port_buffer -net_name port_buffered
  puts "electrical: [$bterm getName] gets a port buffer (was driven by $master)"
  incr added
}
puts "electrical: $added output ports buffered"

# every data input enters through a buffer of its own; the scan inputs are
# joined to their first flops by the stitch, after the flow's buffer_ports
set added 0
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  # 5 um inside the die from the pin, on whichever edge the pin stands
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set inside_y [expr {[$box yMin] - [um 5]}]
  } else {
    set inside_y [expr {[$box yMax] + [um 5]}]
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] \
    -location [list [to_um [$box xMin]] [to_um $inside_y]] \
    -buffer_name port_buffer -net_name port_buffered
  puts "electrical: [$bterm getName] gets a port buffer"
  incr added
}
puts "electrical: $added input ports buffered"
estimate_parasitics -global_routing
electrical_report "after port buffers"
