# deliberate test bug: the test enable of every engine clock gate is tied
# low in the engine's newest database, as the patched clock_gate.sv would
# leave it after synthesis and placement
# openroad -exit tests/faults/scan_gate_test_off.tcl, from the project's root
source scripts/check_lib.tcl
if {![info exists ::env(ENGINE_RESULTS)]} {
  set ::env(ENGINE_RESULTS) build/flow/results/ihp-sg13g2/fit_engine/base
  foreach variant {eco diodes} {
    if {[file exists build/flow/results/ihp-sg13g2/fit_engine/$variant/6_final.odb]} {
      set ::env(ENGINE_RESULTS) build/flow/results/ihp-sg13g2/fit_engine/$variant
    }
  }
}
lassign [level_database fit_engine] stage odb
read_db $odb
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set tie [odb::dbInst_create $block $tie_master "[$inst getName]_test_tie"]
  lassign [$inst getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$inst getName]_test_off"]
  [$tie findITerm L_LO] connect $net
  set enable [$inst findITerm SCE]
  $enable disconnect
  $enable connect $net
  incr count
}
if {$count == 0} {
  error "no clock gate found in $odb"
}
write_db $odb
puts "scan_gate_test_off: test enable tied low on $count clock gates in $odb"
