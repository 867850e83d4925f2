# openroad -exit scripts/write_engine_views.tcl, with ENGINE_ODB, VIEWS_DIR and VIEW
# (abstract, repair, latency, or the name of one corner; every corner needs a session of its own),
# and ENGINE_SPEF for a routed engine
source $::env(PROJECT_ROOT)/flow/common.tcl

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set tech_dir $::env(TECH_DIR)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::sram_master
file mkdir $views_dir

set corner_libs [dict create \
  slow_1p08V_125C_aged [list $tech_dir/sg13g2_stdcell_slow_1p08V_125C_aged.lib $tech_dir/${::sram_master}_slow_1p08V_125C_aged.lib] \
  slow_1p08V_125C [list ${stdcell_lib}_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
  typ_1p20V_25C [list ${stdcell_lib}_typ_1p20V_25C.lib ${sram_lib}_typ_1p20V_25C.lib] \
  fast_1p32V_m40C [list ${stdcell_lib}_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]

read_db $::env(ENGINE_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "fit_engine"} {
  error "write_engine_views: $::env(ENGINE_ODB) holds [$block getName], not fit_engine"
}

# abstract and area
if {$view eq "abstract"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "write_engine_views: port [$bterm getName] is not placed"
    }
  }
  write_abstract_lef -bloat_factor 0 $views_dir/fit_engine.exact.lef

  # port edge: every signal pin lies on one edge of the outline
  set die [$block getDieArea]
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set edges {}
  foreach box $pin_boxes {
    lassign $box x0 y0 x1 y1
    dict set edges [expr {$y1 == [$die yMax] ? "top" : $y0 == [$die yMin] ? "bottom" : $x0 == [$die xMin] ? "left" : $x1 == [$die xMax] ? "right" : "inside"}] 1
  }
  if {[dict size $edges] != 1 || [dict exists $edges inside]} {
    error "write_engine_views: signal pins are not on one edge ([dict keys $edges])"
  }
  set port_edge [dict keys $edges]
  set pin_x0 [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
  set pin_y0 [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 1}]]
  set pin_x1 [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]
  set pin_y1 [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 3}]]

  # obstructions: the whole outline on Metal1 to Metal5, except each pin's own
  # shape and one spacing either side of it, so that the top reaches a pin
  # only straight from outside; the engine's wires at the pins' inner ends
  # stay covered, because the top's Metal2 beside them shorted and broke
  # spacing (signoff_top_4); TopMetal1 keeps only the engine's own shapes
  set margin [um 2]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
  if {$port_edge in {top bottom}} {
    set depth [expr {$pin_y1 - $pin_y0 + [um 1]}]
    set row [list [expr {$pin_x0 - $margin}] [expr {$pin_x1 + $margin}]]
    set ends [list $x0 $x1]
  } else {
    set depth [expr {$pin_x1 - $pin_x0 + [um 1]}]
    set row [list [expr {$pin_y0 - $margin}] [expr {$pin_y1 + $margin}]]
    set ends [list $y0 $y1]
  }
  lassign $ends end0 end1
  set base [list [list $end0 [lindex $row 0] 0 $depth] [list [lindex $row 1] $end1 0 $depth] [list $end0 $end1 $depth [expr {$depth + 1}]]]
  set corridors [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set spacing [[$box getTechLayer] getSpacing]
        switch $port_edge {
          top {set span [list [$box xMin] [$box xMax] [expr {$y1 - [$box yMin]}]]}
          bottom {set span [list [$box xMin] [$box xMax] [expr {[$box yMax] - $y0}]]}
          left {set span [list [$box yMin] [$box yMax] [expr {[$box xMax] - $x0}]]}
          right {set span [list [$box yMin] [$box yMax] [expr {$x1 - [$box xMin]}]]}
        }
        lassign $span start end reach
        dict lappend corridors $layer [list [expr {$start - $spacing}] [expr {$end + $spacing}] $reach]
      }
    }
  }
  set obstructions [dict create]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set pieces $base
    set from [lindex $row 0]
    set open_spans [expr {[dict exists $corridors $layer] ? [lsort -integer -index 0 [dict get $corridors $layer]] : {}}]
    foreach span $open_spans {
      lassign $span start end reach
      if {$start > $from} {
        lappend pieces [list $from $start 0 $depth]
      }
      lappend pieces [list [expr {max($start, $from)}] $end $reach $depth]
      set from [expr {max($from, $end)}]
    }
    if {$from < [lindex $row 1]} {
      lappend pieces [list $from [lindex $row 1] 0 $depth]
    }
    foreach piece $pieces {
      lassign $piece along0 along1 depth0 depth1
      if {$depth1 == $depth + 1} {
        set depth1 [expr {$port_edge in {top bottom} ? $y1 - $y0 : $x1 - $x0}]
      }
      switch $port_edge {
        top {set rect [list $along0 [expr {$y1 - $depth1}] $along1 [expr {$y1 - $depth0}]]}
        bottom {set rect [list $along0 [expr {$y0 + $depth0}] $along1 [expr {$y0 + $depth1}]]}
        left {set rect [list [expr {$x0 + $depth0}] $along0 [expr {$x0 + $depth1}] $along1]}
        right {set rect [list [expr {$x1 - $depth1}] $along0 [expr {$x1 - $depth0}] $along1]}
      }
      lassign $rect rx0 ry0 rx1 ry1
      if {$rx1 > $rx0 && $ry1 > $ry0} {
        dict lappend obstructions $layer $rect
      }
    }
  }

  set channel [open $views_dir/fit_engine.exact.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set out [open $views_dir/fit_engine.lef w]
  set section head
  set upper {}
  foreach line $lines {
    if {$section eq "head" && [string trim $line] eq "OBS"} {
      set section obs
      continue
    }
    if {$section eq "obs"} {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in {TopMetal1 TopMetal2}}]
        if {$keep} {
          lappend upper "    LAYER $layer ;"
        }
      } elseif {[regexp {^\s*RECT} $line] && $keep} {
        lappend upper $line
      } elseif {[string trim $line] eq "END"} {
        set section tail
      }
      continue
    }
    if {$section eq "head" && [string match "END fit_engine*" [string trim $line]]} {
      set section tail
    }
    if {$section eq "tail" && [string match "END fit_engine*" [string trim $line]]} {
      puts $out "  OBS"
      foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        puts $out "    LAYER $layer ;"
        foreach box [dict get $obstructions $layer] {
          puts $out "      RECT [join [lmap value $box {format %.3f [to_um $value]}]] ;"
        }
      }
      foreach line_upper $upper {
        puts $out $line_upper
      }
      puts $out "  END"
    }
    puts $out $line
  }
  close $out
  file delete $views_dir/fit_engine.exact.lef

  # flat area for the top's outline: standard cells without buffers, fill and
  # taps, and the memories
  set cell_area 0.0
  set cells 0
  set sram_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]] && ![$master isFiller] \
                && ![string match sg13g2_antenna* [$master getName]] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set out [open $views_dir/fit_engine.area w]
  puts $out "source [expr {[info exists ::env(ENGINE_SOURCE)] ? $::env(ENGINE_SOURCE) : [file normalize $::env(ENGINE_ODB)]}]"
  puts $out "cells $cells"
  puts $out "cell_area_um2 [format %.1f $cell_area]"
  puts $out "sram_area_um2 [format %.1f $sram_area]"
  close $out
  puts "write_engine_views: abstract, $cells cells of [format %.0f $cell_area] um2 and [format %.0f $sram_area] um2 of memory"
  exit
}

# timing: one corner, or the aged slow corner for a repair ahead of the
# views; an engine before its own repair has unbuffered nets such as scan_en
# to every flop, whose delay the model would carry into its port arcs
set corner [expr {$view in {repair latency} ? "slow_1p08V_125C_aged" : $view}]
if {![dict exists $corner_libs $corner]} {
  error "write_engine_views: unknown corner $view"
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# a routed engine is timed on its extracted parasitics and built tree, so the
# port budgets count from the tree's mean arrival
set spef [expr {[info exists ::env(ENGINE_SPEF)] ? $::env(ENGINE_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
  set spef [rc_corner_spef $spef $corner $views_dir/fit_engine_$view.spef]
  read_spef $spef
}

# the engine's constraints without set_driving_cell, which the model would
# otherwise count into every input arc (clk is one of all_inputs)
set sdc_mode func
set text ""
foreach file {constraints/fit_engine/fit_engine.sdc constraints/fit_engine/scan.sdc} {
  set channel [open $::env(PROJECT_ROOT)/$file]
  append text [read $channel] "\n"
  close $channel
}
set filtered {}
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend filtered $line
  }
}
eval [join $filtered "\n"]

# The views describe the functional mode. test_mode is held low as in that
# mode, because with it free the model carries the reset bypass from rst_n to
# every flop's reset pin (3.13 ns of setup on rst_n). scan_en is left free, so
# that the scan ports keep their arcs for the top's shift mode, timed here
# against the core period.
set_case_analysis 0 [get_ports test_mode]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$spef ne ""} {
  # the SDC's output load is timed wrongly until the parasitics are read again
  read_spef $spef
  set_propagated_clock [all_clocks]
} elseif {$placed} {
  estimate_parasitics -placement
}

# a tree is seen by the widest net on register clock pins; an engine with a
# tree and no extraction (4_cts.odb) is timed with its propagated tree too, so
# that the model's arcs carry the insertion delay that the top must allow for
set loads {}
foreach pin [all_registers -clock_pins] {
  dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
set widest [tcl::mathfunc::max {*}[dict values $loads]]
if {$widest <= 32} {
  set_propagated_clock [all_clocks]
}

if {$view eq "repair"} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  repair_design
  write_db $views_dir/fit_engine_repaired.odb
  puts "write_engine_views: repaired copy in fit_engine_repaired.odb"
  exit
}

# register latency from the clock pin at the aged slow corner, which the
# top's tree is balanced to; the model's clock tree paths give only its
# shortest and longest branch. An engine without a tree gets no figure.
if {$view eq "latency"} {
  set out [open $views_dir/fit_engine.latency w]
  if {$widest > 32} {
    puts $out "tree 0"
    puts $out "widest_clock_net $widest"
    close $out
    puts "write_engine_views: no clock tree, a clock net reaches $widest pins"
    exit
  }
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
      lappend latencies [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $latencies]} {
    error "write_engine_views: no register of the engine has a clock arrival"
  }
  set total 0.0
  foreach value $latencies {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $latencies]}]
  puts $out "tree 1"
  puts $out "registers [llength $latencies]"
  puts $out [format "min_ns %.3f" [tcl::mathfunc::min {*}$latencies]]
  puts $out [format "mean_ns %.3f" $mean]
  puts $out [format "max_ns %.3f" [tcl::mathfunc::max {*}$latencies]]
  puts $out "parasitics [expr {$spef ne "" ? $spef : "placement"}]"
  close $out
  puts [format "write_engine_views: %d registers, latency %.3f to %.3f ns, mean %.3f ns" [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]
  exit
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fit_engine_$view $views_dir/fit_engine_$view.lib
puts "write_engine_views: fit_engine_$view.lib"
