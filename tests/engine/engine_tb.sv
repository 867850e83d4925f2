module engine_tb;
  import bf_pkg::*;

  localparam int MAX_WRITES = 4096;
  localparam int MAX_FITS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic wr_valid = 1'b0;
  logic wr_last = 1'b0;
  logic [TAG_WIDTH-1:0] wr_tag = '0;
  logic [HIT_WIDTH-1:0] wr_hit = '0;
  logic fit_valid;
  logic [TAG_WIDTH-1:0] fit_tag;
  logic [FIT_WIDTH-1:0] fit_data;
  logic [15:0] cfg_cut = CUT_DEFAULT;
  logic [2:0] cfg_iterations = ITERATIONS_DEFAULT;
  logic [1:0] cfg_refit_limit = REFIT_LIMIT_DEFAULT;
  logic [ENGINE_CHAINS-1:0] scan_out;

  logic [93:0] writes [MAX_WRITES];
  logic [103:0] fits [MAX_FITS];
  logic [15:0] cycles [MAX_FITS];
  int write_count;
  int fit_count;
  int sent;
  int received;
  int errors;
  int cycle;
  int last_write_cycle;
  int idle_start;
  bit timing;
  bit trace;
  string name;
  string folder;

  fit_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .wr_valid(wr_valid),
    .wr_last(wr_last),
    .wr_tag(wr_tag),
    .wr_hit(wr_hit),
    .fit_valid(fit_valid),
    .fit_tag(fit_tag),
    .fit_data(fit_data),
    .cfg_cut(cfg_cut),
    .cfg_iterations(cfg_iterations),
    .cfg_refit_limit(cfg_refit_limit),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // cycle 0 of a candidate is the cycle after its last hit is written into the store, which
  // is two cycles after the port write
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (wr_valid && wr_last) begin
      idle_start <= timing ? cycle + 2 : -1;
    end
  end

  // issue trace of the scalar unit, relative to the candidate's take
  int start_cycle;
  always @(posedge clk) begin
    if (dut.start) begin
      start_cycle <= cycle;
    end
    if (trace && dut.u_scalar.issue) begin
      $display("ISSUE %0d %0d", cycle - start_cycle, dut.u_scalar.pc);
    end
    if (trace && dut.u_scalar.combine_valid) begin
      for (int g = 0; g < 2; g++) begin
        if (dut.u_scalar.combine_control.group[g].enable) begin
          $display("WRITE %0d r%0d %0d", cycle - start_cycle + 1, dut.u_scalar.combine_control.group[g].dest,
                   $signed(dut.u_scalar.group_write[g]));
        end
      end
    end
    if (trace && dut.u_moments.active && dut.u_moments.step == dut.u_moments.done_step - 1) begin
      $display("MOMENTS %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", $signed(dut.u_moments.sum_w),
               $signed(dut.u_moments.sum_x), $signed(dut.u_moments.sum_y), $signed(dut.u_moments.sum_r),
               $signed(dut.u_moments.sum_xx), $signed(dut.u_moments.sum_xy), $signed(dut.u_moments.sum_yy),
               $signed(dut.u_moments.sum_xr), $signed(dut.u_moments.sum_yr), $signed(dut.u_moments.sum_rr));
    end
    if (trace && dut.u_moments.level1_valid && dut.u_moments.phase == 0) begin
      $display("HIT %0d idx %0d x %0d y %0d w %0d", cycle - start_cycle, dut.operand_index,
               $signed(dut.operand_x), $signed(dut.operand_y), dut.operand_weight);
    end
    if (trace && dut.u_moments.active && dut.u_moments.step < 16) begin
      $display("POOL %0d ph %0d a %0d %0d %0d %0d b %0d %0d %0d %0d p %0d %0d %0d %0d", cycle - start_cycle,
               dut.u_moments.phase,
               $signed(dut.pool_a[0]), $signed(dut.pool_a[1]), $signed(dut.pool_a[2]), $signed(dut.pool_a[3]),
               $signed(dut.pool_b[0]), $signed(dut.pool_b[1]), $signed(dut.pool_b[2]), $signed(dut.pool_b[3]),
               $signed(dut.pool_product[0]), $signed(dut.pool_product[1]), $signed(dut.pool_product[2]),
               $signed(dut.pool_product[3]));
    end
    if (trace && dut.u_residual.active && dut.u_residual.total_enable) begin
      $display("CHI %0d a t%0d i%0d %0d b t%0d i%0d %0d", cycle - start_cycle,
               dut.u_residual.pair_take[0], dut.u_residual.pair_index[0], dut.u_residual.chi_a,
               dut.u_residual.pair_take[1], dut.u_residual.pair_index[1], dut.u_residual.chi_b);
    end
    if (trace && dut.u_scalar.field_stage_valid) begin
      $display("OPER %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle - start_cycle,
               $signed(dut.u_scalar.field_a[0]), $signed(dut.u_scalar.field_b[0]),
               $signed(dut.u_scalar.field_a[1]), $signed(dut.u_scalar.field_b[1]),
               $signed(dut.u_scalar.field_a[2]), $signed(dut.u_scalar.field_b[2]),
               $signed(dut.u_scalar.field_a[3]), $signed(dut.u_scalar.field_b[3]));
    end
    if (trace && dut.u_scalar.alu_write) begin
      $display("WRITE %0d r%0d %0d", cycle - start_cycle + 1, dut.u_scalar.execute_dest,
               $signed(dut.u_scalar.alu_result));
    end
  end

  // fit pulses at least FIT_PULSE_SPACING cycles apart
  int last_pulse = -100;
  always @(posedge clk) begin
    if (fit_valid) begin
      if (cycle - last_pulse < FIT_PULSE_SPACING) begin
        $display("ERROR fit pulses %0d cycles apart", cycle - last_pulse);
        errors++;
      end
      last_pulse <= cycle;
    end
  end

  // results in order, each with its tag; the cycle count of a candidate sent to an idle engine
  always @(posedge clk) begin
    if (fit_valid) begin
      if (received >= fit_count) begin
        $display("ERROR unexpected fit tag %02x", fit_tag);
        errors++;
      end else if ({fit_tag, fit_data} !== fits[received]) begin
        $display("ERROR fit %0d: got %02x %024x expected %02x %024x", received, fit_tag, fit_data,
                 fits[received][103:96], fits[received][95:0]);
        errors++;
      end
      if (idle_start >= 0) begin
        $display("CYCLES candidate %0d %0d", received, cycle - idle_start);
        if (received < fit_count && cycle - idle_start != int'(cycles[received])) begin
          $display("ERROR candidate %0d: %0d cycles, the model takes %0d", received, cycle - idle_start,
                   cycles[received]);
          errors++;
        end
      end
      received++;
    end
  end

  initial begin
    int cut;
    int iterations;
    int refit_limit;
    bit serial;
    if (!$value$plusargs("name=%s", name)) name = "workload";
    if (!$value$plusargs("folder=%s", folder)) folder = ".";
    if ($value$plusargs("cut=%d", cut)) cfg_cut = 16'(cut);
    if ($value$plusargs("iterations=%d", iterations)) cfg_iterations = 3'(iterations);
    if ($value$plusargs("refit_limit=%d", refit_limit)) cfg_refit_limit = 2'(refit_limit);
    serial = $test$plusargs("serial");
    timing = serial;
    trace = $test$plusargs("trace");
    $readmemh({folder, "/", name, ".writes.hex"}, writes);
    $readmemh({folder, "/", name, ".fits.hex"}, fits);
    $readmemh({folder, "/", name, ".cycles.hex"}, cycles);
    if (!$value$plusargs("writes=%d", write_count)) write_count = 0;
    if (!$value$plusargs("fits=%d", fit_count)) fit_count = 0;
    errors = 0;
    sent = 0;
    received = 0;
    cycle = 0;
    idle_start = -1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int k = 0; k < write_count; k++) begin
      // at most ten candidates in the engine; one at a time when timing them
      while ((sent - received) >= (serial ? 1 : SLOTS)) @(posedge clk);
      // a timed candidate finds the engine idle, its last fit pulse long past
      if (serial && k > 0 && writes[k - 1][93]) begin
        repeat (2 * FIT_PULSE_SPACING) @(posedge clk);
      end
      wr_valid <= 1'b1;
      wr_last <= writes[k][93];
      wr_tag <= writes[k][92:85];
      wr_hit <= writes[k][84:0];
      @(posedge clk);
      if (writes[k][93]) begin
        sent++;
      end
      wr_valid <= 1'b0;
    end
    wr_valid <= 1'b0;
    repeat (20000) begin
      if (received == fit_count) break;
      @(posedge clk);
    end
    if (received != fit_count) begin
      $display("ERROR %0d of %0d fits received", received, fit_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s: %0d fits match the model", name, fit_count);
    end else begin
      $display("FAIL %s: %0d errors", name, errors);
    end
    $finish;
  end

endmodule
