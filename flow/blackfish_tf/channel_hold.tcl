# Inputs at the channel mouths, and their buffers and nets held from repair.
#
# The channels have no rows, so an input whose pin lies beyond a row's reach
# stands at a channel mouth. Its net runs straight up the channel to its
# buffer and diode where the rows begin (channel_ports.tcl), and the lower
# channel is longer than the global route's wire cut of 1 mm. Electrical
# repair cut those nets with a buffer up in the spine and sent them round the
# memories again (wire7170 and channel_buffer6291 in top_12d), and
# legalization pushed the diodes up to 190 um up the gap between the middle
# memories (top_12f). So the nets and the cells are held dont-touch, and the
# cells fixed, from placement until global route ends. A resize would leave a
# fixed cell overlapping its neighbour (DPL-0033 in top_12c), which the hold
# prevents, and hold repair stops on a port whose net or buffer is held
# (RSZ-3009 on scan_in[2] in top_12a and top_12b), so it gets them back.
proc channel_inputs {} {
  set block [ord::get_db_block]
  set reach [um 100]
  set clock_ports {}
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set near_x [expr {min(max($pin_x, [$box xMin]), [$box xMax])}]
      set near_y [expr {min(max($pin_y, [$box yMin]), [$box yMax])}]
      set distance [expr {abs($near_x - $pin_x) + abs($near_y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      lappend inputs $bterm
    }
  }
  return $inputs
}

proc channel_objects {} {
  set objects {}
  foreach bterm [channel_inputs] {
    lappend objects [$bterm getNet]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match channel_* [$inst getName]]} {
      lappend objects $inst
    }
  }
  return $objects
}

proc channel_hold {} {
  set objects [channel_objects]
  foreach object $objects {
    $object setDoNotTouch true
  }
  puts "channel_hold: [llength $objects] channel input nets, buffers and diodes held"
}

proc channel_release {} {
  foreach object [channel_objects] {
    $object setDoNotTouch false
  }
}

# after global route the cells are left to the flow like any other
proc channel_free {} {
  channel_release
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match channel_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
