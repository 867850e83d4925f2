# buffers where the rows begin, for inputs whose pins stand at a channel mouth
#
# The flow's port buffers and repair buffers for such an input stand
# somewhere in the spine, and the port's net, driven by the SDC's cell alone,
# runs the channel and then on to them. Where the lower channel meets the gap
# between the middle memories that route is crowded, and global route sent
# scan_in[10], [21] and [26] over 700 um round u_rob0, to 0.44 pF and a
# 1.07 ns transition (full_11). Each such input gets a buffer on the rows
# nearest to its pin, so that its net stays one straight run up the channel,
# and a diode against the buffer's input: the antenna repair put its own
# diodes for these nets up to 100 um further up the gap, and the nets went on
# to them and round the memories again (test_mode and scan_in[20], top_12e).
#
# Buffers and diodes stand fixed until global route ends, and they and the
# port nets are held from repair until its hold repair (channel_hold.tcl).
source $::env(PROJECT_ROOT)/flow/blackfish_tf/channel_hold.tcl
set block [ord::get_db_block]
set channel_master [[ord::get_db] findMaster sg13g2_buf_8]
set channel_diode [[ord::get_db] findMaster sg13g2_antennanp]
set channel_site [[[lindex [$block getRows] 0] getSite] getWidth]
set channel_pad [expr {$channel_site * $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)}]
set channel_pitch [expr {[$channel_master getWidth] + [$channel_diode getWidth] + 4 * $channel_pad}]
set channel_spread [um 60]

# fixed cells, as {x0 y0 x1 y1}, and the pairs placed here
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set channel_buffers 0
foreach bterm [channel_inputs] {
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # rows by distance from the pin
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set near_x [expr {min(max($pin_x, [$box xMin]), [$box xMax])}]
    set near_y [expr {min(max($pin_y, [$box yMin]), [$box yMax])}]
    lappend rows [list [expr {abs($near_x - $pin_x) + abs($near_y - $pin_y)}] $row $near_x]
  }
  set rows [lsort -integer -index 0 $rows]

  # the first free place for buffer and diode outward from the pin
  set place ""
  foreach entry $rows {
    lassign $entry distance row near_x
    if {$distance > [lindex $rows 0 0] + $channel_spread} {
      break
    }
    set box [$row getBBox]
    set slots {}
    for {set x [expr {[$box xMin] + $channel_pad}]} {$x - $channel_pad + $channel_pitch <= [$box xMax]} {incr x $channel_site} {
      lappend slots [list [expr {abs($x - $channel_pad + $channel_pitch / 2 - $near_x)}] $x]
    }
    foreach slot [lsort -integer -index 0 $slots] {
      set x [lindex $slot 1]
      if {abs($x - $near_x) > $channel_spread} {
        break
      }
      set x0 [expr {$x - $channel_pad}]
      set x1 [expr {$x0 + $channel_pitch}]
      set free 1
      foreach other $taken {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
          set free 0
          break
        }
      }
      if {$free} {
        set place [list $x [$box yMin] [$row getOrient]]
        lappend taken [list $x0 [$box yMin] $x1 [$box yMax]]
        break
      }
    }
    if {$place ne ""} {
      break
    }
  }
  if {$place eq ""} {
    error "channel_ports: no room within [to_um $channel_spread] um of the rows nearest to [$bterm getName]"
  }
  lassign $place x y orient
  set cell [insert_buffer -net [get_nets [$net getName]] -buffer_cell [$channel_master getName] \
    -location [list [to_um $x] [to_um $y]] -buffer_name channel_buffer]
  set inst [$block findInst [get_full_name $cell]]
  place_fixed $inst $orient $x $y
  set diode [odb::dbInst_create $block $channel_diode channel_diode_[incr channel_buffers]]
  place_fixed $diode $orient [expr {$x + [$channel_master getWidth] + 2 * $channel_pad}] $y
  [$diode findITerm A] connect [$bterm getNet]
  puts "channel_ports: [$bterm getName] at [to_um $pin_x], [to_um $pin_y] um buffered by [$inst getName] at [to_um $x], [to_um $y] um"
}
puts "channel_ports: $channel_buffers inputs buffered where the rows begin"
