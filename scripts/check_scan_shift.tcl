# tclsh scripts/check_scan_shift.tcl, from the project's root, with ENGINE_RESULTS,
# TOP_RESULTS, TECH_DIR and CHECK_OUT
source [file join [file dirname [info script]] check_lib.tcl]

set out [env_or CHECK_OUT build/checks/scan_shift]
set period 40.0
set compared 64
set timeout 3600
set chain_count {fit_engine 8 blackfish_tf 36}
file mkdir $out

# give Q and Q_N 100 ps in a run-time copy of the kit's models, because their
# flops and latches switch in zero time, and a flop on a later leaf of a
# zero-delay clock tree would take the value its predecessor has just taken
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models $out/sg13g2_stdcell_q_delay.v
set text [regsub -all {\mbuf \((Q|Q_N), } [read_file $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v] {buf #(0.1) (\1, }]
set delayed [regexp -all {buf #\(0\.1\) \(Q} $text]
if {$delayed == 0} {
  miss "the kit's cell models no longer drive Q through a buf, so no Q delay was added"
}
write_file $models $text
set model_files [list $models $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]
puts "cell models: $delayed flop and latch outputs given 100 ps in $models"

# chain lengths that the flow printed when it stitched the level
proc flow_record {level} {
  set logs [string map {/results/ /logs/} [results_dir $level]]
  foreach log [lsort [glob -nocomplain $logs/3_*.log]] {
    foreach line [split [read_file $log] "\n"] {
      if {[regexp {^scan_stitch: (\d+) flops in (\d+) chains of ([\d, ]+)$} $line -> flops chains lengths]} {
        return [list $log [split [string map {" " ""} $lengths] ,]]
      }
    }
  }
  return {}
}

proc chains_of {level file} {
  set chains {}
  foreach line [split [read_file $file] "\n"] {
    switch [lindex $line 0] {
      chain {dict set chains [lindex $line 1] [lrange $line 2 3]}
      broken {miss "$level chain [lindex $line 1] [lindex $line 2]"}
    }
  }
  return $chains
}

# a testbench for the level's own ports: resets released, test_mode and
# scan_en at 1, every other input at 0, one random pattern into each chain
proc testbench {level ports chains} {
  set widths {}
  set directions {}
  foreach line [split [string trim [read_file $ports]] "\n"] {
    lassign $line direction name
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {$bit + 1}]
    } else {
      set base $name
      set width 1
    }
    if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
      dict set widths $base $width
    }
    dict set directions $base $direction
  }
  set count [dict size $chains]
  set longest [tcl::mathfunc::max {*}[lmap {index chain} $chains {lindex $chain 0}]]
  set lines {}
  lappend lines "`timescale 1ns/10ps" "module scan_shift_tb;" ""
  lappend lines "  localparam int CHAINS = $count;" "  localparam int CYCLES = [expr {$longest + $::compared}];"
  lappend lines "  int length \[CHAINS\];" "  bit inverted \[CHAINS\];" "  logic \[CHAINS-1:0\] sent \[CYCLES\];" ""
  set connections {}
  dict for {base width} $widths {
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {[dict get $directions $base] eq "INPUT"} {
      set value [expr {$base in {rst_n axi_aresetn test_mode scan_en} ? "'1" : "'0"}]
      lappend lines "  logic $range$base = $value;"
    } else {
      lappend lines "  wire $range$base;"
    }
    lappend connections "    .$base\($base\)"
  }
  lappend lines "" "  $level dut (" [join $connections ",\n"] "  );" ""
  lappend lines "  initial begin"
  dict for {index chain} $chains {
    lappend lines "    length\[$index\] = [lindex $chain 0];" "    inverted\[$index\] = [lindex $chain 1];"
  }
  lappend lines {
  end

  int seed = 32'h5ca1ab1e;
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  logic expected;

  // drive each bit an eighth of the period after the falling edge, sample
  // scan_out an eighth of the period before the rising one
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 8.0);
      for (int chain = 0; chain < CHAINS; chain++) sent[cycle][chain] = $random(seed);
      scan_in[CHAINS-1:0] = sent[cycle];
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + COMPARED) begin
          expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain]++;
            else mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
      #(PERIOD / 8.0) clk = 1'b1;
      #(PERIOD / 2.0) clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SHIFT chain %0d length %0d compared %0d mismatches %0d unknown %0d first_bad %0d",
               chain, length[chain], COMPARED, mismatches[chain], unknown[chain], first_bad[chain]);
    $display("SHIFT done");
    $finish;
  end

endmodule}
  set text [join $lines "\n"]
  return [string map [list PERIOD $::period COMPARED $::compared] $text]
}

set simulations {}
set expected_chains {}
foreach level $::levels {
  set database [level_database $level]
  if {![llength $database]} {
    set synthesis [level_synthesis $level]
    if {$synthesis ne ""} {
      miss "$level: only the synthesized netlist $synthesis exists, and its chains are stitched at placement"
    } else {
      miss "$level: no placed database under [results_dir $level]"
    }
    continue
  }
  lassign $database stage odb
  set level_out $out/$level
  set exported $::export_dir/$level
  if {![export_level $level $odb]} {
    continue
  }
  set chains [chains_of $level $exported/chains.txt]
  set wanted [dict get $chain_count $level]
  if {[dict size $chains] != $wanted} {
    miss "$level: [dict size $chains] chains traced from scan_in to scan_out, $wanted expected"
    continue
  }
  set record [flow_record $level]
  if {[llength $record]} {
    lassign $record log lengths
    set own [expr {$level eq "fit_engine" ? $wanted : 4}]
    for {set index 0} {$index < $own} {incr index} {
      set traced [lindex [dict get $chains $index] 0]
      if {$traced != [lindex $lengths $index]} {
        miss "$level: chain $index has $traced flops in the netlist, the flow recorded [lindex $lengths $index]"
      }
    }
    puts "$level: the flow recorded chains of [join $lengths {, }] ([file tail $log])"
  } else {
    note "$level: no chain record in the flow's logs, lengths come from the netlist alone"
  }
  puts "$level ($stage): [dict size $chains] chains of [join [lmap {index chain} $chains {lindex $chain 0}] {, }] flops"

  set files [list $exported/netlist.v]
  if {$level eq "blackfish_tf"} {
    if {![dict exists $expected_chains fit_engine]} {
      miss "blackfish_tf: the engine's netlist was not read, so the top cannot be simulated with its engines"
      continue
    }
    lappend files $::export_dir/fit_engine/netlist.v
  }
  write_file $level_out/scan_shift_tb.sv [testbench $level $exported/ports.txt $chains]
  lappend files $level_out/scan_shift_tb.sv
  lappend simulations $level [list $level_out $files]
  dict set expected_chains $level $chains
}

# compile and run each level's simulation
set compile_jobs {}
dict for {level job} $simulations {
  lassign $job level_out files
  lappend compile_jobs [list $level_out/compile.log iverilog -g2012 -o $level_out/shift.vvp -s scan_shift_tb {*}$files {*}$model_files]
}
set run_jobs {}
foreach code [run_jobs $compile_jobs] level [dict keys $simulations] {
  set level_out [lindex [dict get $simulations $level] 0]
  if {$code != 0 || ![file exists $level_out/shift.vvp]} {
    miss "$level: the netlist did not compile (exit $code), see $level_out/compile.log"
    dict unset simulations $level
    continue
  }
  lappend run_jobs [list $level_out/shift.log timeout $timeout vvp -n $level_out/shift.vvp]
}
run_jobs $run_jobs

dict for {level job} $simulations {
  set level_out [lindex $job 0]
  set log [read_file $level_out/shift.log]
  if {![string match "*SHIFT done*" $log]} {
    miss "$level: the simulation did not finish, see $level_out/shift.log"
    continue
  }
  set seen 0
  foreach line [split $log "\n"] {
    if {![regexp {^SHIFT chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first_bad (-?\d+)$} $line -> chain length count wrong unknown first]} {
      continue
    }
    incr seen
    set status [expr {$wrong == 0 && $unknown == 0 ? "shifts" : "does not shift"}]
    puts [format "  %-12s chain %2d: %4d flops, %d bits out after exactly %d cycles: %d wrong, %d unknown, %s" \
      $level $chain $length $count $length $wrong $unknown $status]
    if {$status ne "shifts"} {
      miss "$level chain $chain does not shift: $wrong wrong and $unknown unknown bits of $count, first at cycle $first"
    }
  }
  if {$seen != [dict size [dict get $expected_chains $level]]} {
    miss "$level: the simulation reported $seen chains, [dict size [dict get $expected_chains $level]] expected"
  }
}

finish check_scan_shift
