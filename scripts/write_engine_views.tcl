# openroad -exit scripts/write_engine_views.tcl, with ENGINE_ODB, VIEWS_DIR and VIEW
# (abstract, repair, or the name of one corner; every corner needs a session of its own),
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

  # obstructions: the whole outline on Metal1 to Metal5, except a strip one
  # micron deeper than the pins along the pin row, so that the top reaches
  # every pin from outside; TopMetal1 keeps only the engine's own shapes
  set margin [um 2]
  if {$port_edge in {top bottom}} {
    set depth [expr {$pin_y1 - $pin_y0 + [um 1]}]
  } else {
    set depth [expr {$pin_x1 - $pin_x0 + [um 1]}]
  }
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
  switch $port_edge {
    top {
      set obstructions [list [list $x0 $y0 $x1 [expr {$y1 - $depth}]] \
        [list $x0 [expr {$y1 - $depth}] [expr {$pin_x0 - $margin}] $y1] \
        [list [expr {$pin_x1 + $margin}] [expr {$y1 - $depth}] $x1 $y1]]
    }
    bottom {
      set obstructions [list [list $x0 [expr {$y0 + $depth}] $x1 $y1] \
        [list $x0 $y0 [expr {$pin_x0 - $margin}] [expr {$y0 + $depth}]] \
        [list [expr {$pin_x1 + $margin}] $y0 $x1 [expr {$y0 + $depth}]]]
    }
    left {
      set obstructions [list [list [expr {$x0 + $depth}] $y0 $x1 $y1] \
        [list $x0 $y0 [expr {$x0 + $depth}] [expr {$pin_y0 - $margin}]] \
        [list $x0 [expr {$pin_y1 + $margin}] [expr {$x0 + $depth}] $y1]]
    }
    right {
      set obstructions [list [list $x0 $y0 [expr {$x1 - $depth}] $y1] \
        [list [expr {$x1 - $depth}] $y0 $x1 [expr {$pin_y0 - $margin}]] \
        [list [expr {$x1 - $depth}] [expr {$pin_y1 + $margin}] $x1 $y1]]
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
        foreach box $obstructions {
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
set corner [expr {$view eq "repair" ? "slow_1p08V_125C_aged" : $view}]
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

if {$view eq "repair"} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  repair_design
  write_db $views_dir/fit_engine_repaired.odb
  puts "write_engine_views: repaired copy in fit_engine_repaired.odb"
  exit
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fit_engine_$view $views_dir/fit_engine_$view.lib
puts "write_engine_views: fit_engine_$view.lib"
