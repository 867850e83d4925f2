module fit_engine
  import bf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    wr_valid,
  input  logic                    wr_last,
  input  logic [TAG_WIDTH-1:0]    wr_tag,
  input  logic [HIT_WIDTH-1:0]    wr_hit,
  output logic                    fit_valid,
  output logic [TAG_WIDTH-1:0]    fit_tag,
  output logic [FIT_WIDTH-1:0]    fit_data,
  input  logic [15:0]             cfg_cut,
  input  logic [2:0]              cfg_iterations,
  input  logic [1:0]              cfg_refit_limit,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  logic reset_q;
  logic engine_rst_n;
  logic [6:0] unit_reset_q;
  logic [6:0] unit_rst_n;
  logic clk_ingress;
  logic clk_fit;
  logic fit_enable;

  logic [15:0] cut_q;
  logic [2:0] iterations_q;
  logic [1:0] refit_limit_q;

  logic ingress_wake;
  logic store_write;
  logic [7:0] store_addr;
  logic [HIT_WIDTH-1:0] store_hit;
  logic cand_valid;
  logic [SLOT_WIDTH-1:0] cand_slot;
  logic [HIT_INDEX_WIDTH-1:0] cand_count;
  logic cand_overflow;
  logic [TAG_WIDTH-1:0] cand_tag;
  logic cand_take;

  logic read_en;
  logic [7:0] read_base;
  logic [HIT_INDEX_WIDTH-1:0] read_index;
  logic [HIT_WIDTH-1:0] read_hit;

  logic start;
  logic [HIT_INDEX_WIDTH-1:0] count;
  logic short_candidate;
  logic [2:0] iterations;
  logic [REGISTER_BITS-1:0] cut_scaled;
  logic refit;
  logic drop_allowed;
  logic stereo_enough;
  logic done_hold;
  logic run_residual;
  logic run_residual_read;
  logic drop_start;
  logic run_sweep;
  logic run_sweep_read;
  logic drop;
  logic done;
  logic done_reserved;
  logic line_reserved;
  logic [SLOT_HITS-1:0] kept;
  logic [SLOT_HITS-1:0] mask;
  logic overflow;
  logic [TAG_WIDTH-1:0] tag;
  logic busy;

  logic operand_valid;
  logic [HIT_INDEX_WIDTH-1:0] operand_index;
  logic [15:0] operand_x;
  logic [15:0] operand_y;
  logic [15:0] operand_r;
  logic [15:0] operand_dz;
  logic [15:0] operand_weight;
  logic [15:0] operand_weight_z;
  logic operand_kept;
  logic [4:0] extent;
  logic [15:0] middle_weight;
  logic [6:0][REGISTER_BITS-1:0] constants;
  logic [SLOT_HITS-1:0] stereo;
  logic [SLOT_HITS-1:0][4:0] layer;
  logic capture_middle;
  logic capture_first;
  logic capture_last;
  logic track_weights;
  logic r_write;
  logic [HIT_INDEX_WIDTH-1:0] r_write_index;
  logic [15:0] r_write_value;

  logic [2:0] pass_read_en;
  logic [2:0][HIT_INDEX_WIDTH-1:0] pass_read_index;
  logic moments_busy;
  logic residual_busy;
  logic sweep_busy;
  logic [9:0][REGISTER_BITS-1:0] moments;
  logic [4:0][REGISTER_BITS-1:0] sums;
  logic [REGISTER_BITS-1:0] chi_sum;
  logic [REGISTER_BITS-1:0] worst;
  logic [HIT_INDEX_WIDTH-1:0] worst_index;
  logic [SCALAR_FIRST-1:0][REGISTER_BITS-1:0] stream_value;

  logic [2:0][15:0] normal;
  logic [REGISTER_BITS-1:0] offset;
  logic [1:0][15:0] tangent;
  logic [15:0] cubic;
  logic [5:0][REGISTER_BITS-1:0] fields;

  logic [1:0][LANES-1:0][3:0] lane_select;
  logic [2:0] stream_busy_ahead;
  logic [2:0][LANES-1:0][15:0] stream_a;
  logic [2:0][LANES-1:0][15:0] stream_b;
  logic scalar_claim_ahead;
  logic [LANES-1:0][15:0] scalar_a;
  logic [LANES-1:0][15:0] scalar_b;
  logic [POOL_WIDTH-1:0][15:0] pool_a;
  logic [POOL_WIDTH-1:0][15:0] pool_b;
  logic [POOL_WIDTH-1:0][31:0] pool_product;

  // engine reset: the synchronized pin, registered once on the ungated clock, asynchronous style
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign engine_rst_n = test_mode ? rst_n : reset_q;

  // One reset copy per fit unit, released a cycle after the engine's own, to keep the
  // recovery paths short. The ingress and the port registers stay on the engine's reset,
  // so that a write in the first cycle after reset is taken. The copies are kept apart in
  // synthesis, which would otherwise merge them into one flop.
  for (genvar unit = 0; unit < 7; unit++) begin : g_unit_reset
    (* keep *)
    always_ff @(posedge clk or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        unit_reset_q[unit] <= 1'b0;
      end else begin
        unit_reset_q[unit] <= reset_q;
      end
    end
  end

  assign unit_rst_n = test_mode ? {7{rst_n}} : unit_reset_q;

  // configuration port registers on the ungated clock
  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      cut_q <= CUT_DEFAULT;
      iterations_q <= ITERATIONS_DEFAULT;
      refit_limit_q <= REFIT_LIMIT_DEFAULT;
    end else begin
      cut_q <= cfg_cut;
      iterations_q <= cfg_iterations;
      refit_limit_q <= cfg_refit_limit;
    end
  end

  // clock gates: the ingress slot logic and SRAM writes, and the fit datapath
  clock_gate u_gate_ingress (
    .clk(clk),
    .enable(ingress_wake),
    .test_enable(test_mode),
    .gated_clk(clk_ingress)
  );

  assign fit_enable = cand_valid | busy | fit_valid | done_hold;

  clock_gate u_gate_fit (
    .clk(clk),
    .enable(fit_enable),
    .test_enable(test_mode),
    .gated_clk(clk_fit)
  );

  engine_ingress u_ingress (
    .clk(clk),
    .clk_ingress(clk_ingress),
    .clk_fit(clk_fit),
    .rst_n(engine_rst_n),
    .wr_valid(wr_valid),
    .wr_last(wr_last),
    .wr_tag(wr_tag),
    .wr_hit(wr_hit),
    .ingress_wake(ingress_wake),
    .store_write(store_write),
    .store_addr(store_addr),
    .store_hit(store_hit),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_count(cand_count),
    .cand_overflow(cand_overflow),
    .cand_tag(cand_tag),
    .cand_take(cand_take)
  );

  hit_store u_store (
    .clk_ingress(clk_ingress),
    .store_write(store_write),
    .store_addr(store_addr),
    .store_hit(store_hit),
    .clk_fit(clk_fit),
    .read_en(read_en),
    .read_base(read_base),
    .read_index(read_index),
    .read_hit(read_hit)
  );

  engine_sequencer u_sequencer (
    .clk(clk_fit),
    .rst_n(unit_rst_n[0]),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_count(cand_count),
    .cand_overflow(cand_overflow),
    .cand_tag(cand_tag),
    .cand_take(cand_take),
    .cfg_cut(cut_q),
    .cfg_iterations(iterations_q),
    .cfg_refit_limit(refit_limit_q),
    .start(start),
    .count(count),
    .short_candidate(short_candidate),
    .iterations(iterations),
    .cut_scaled(cut_scaled),
    .refit(refit),
    .drop_allowed(drop_allowed),
    .stereo_enough(stereo_enough),
    .done_hold(done_hold),
    .drop(drop),
    .drop_start(drop_start),
    .done(done),
    .worst_index(worst_index),
    .stereo(stereo),
    .layer(layer),
    .pass_read_en(pass_read_en),
    .pass_read_index(pass_read_index),
    .read_en(read_en),
    .read_base(read_base),
    .read_index(read_index),
    .kept(kept),
    .mask(mask),
    .overflow(overflow),
    .tag(tag),
    .busy(busy)
  );

  hit_operands u_operands (
    .clk(clk_fit),
    .rst_n(unit_rst_n[1]),
    .start(start),
    .capture_middle(capture_middle),
    .capture_first(capture_first),
    .capture_last(capture_last),
    .track_weights(track_weights),
    .middle_index(count >> 1),
    .read_valid(read_en),
    .read_index(read_index),
    .read_hit(read_hit),
    .r_write(r_write),
    .r_write_index(r_write_index),
    .r_write_value(r_write_value),
    .kept(kept),
    .valid(operand_valid),
    .index(operand_index),
    .x(operand_x),
    .y(operand_y),
    .r(operand_r),
    .dz(operand_dz),
    .weight(operand_weight),
    .weight_z(operand_weight_z),
    .hit_kept(operand_kept),
    .extent(extent),
    .middle_weight(middle_weight),
    .constants(constants),
    .stereo(stereo),
    .layer(layer)
  );

  moment_accumulator u_moments (
    .clk(clk_fit),
    .rst_n(unit_rst_n[2]),
    .start(start & (count >= 5'd3)),
    .start_drop(drop_start),
    .count(count),
    .drop_index(worst_index),
    .read_en(pass_read_en[0]),
    .read_index(pass_read_index[0]),
    .capture_middle(capture_middle),
    .capture_first(capture_first),
    .capture_last(capture_last),
    .track_weights(track_weights),
    .operand_valid(operand_valid),
    .operand_x(operand_x),
    .operand_y(operand_y),
    .operand_weight(operand_weight),
    .operand_index(operand_index),
    .middle_weight(middle_weight),
    .r_write(r_write),
    .r_write_index(r_write_index),
    .r_write_value(r_write_value),
    .pool_busy_ahead(stream_busy_ahead[0]),
    .pool_a(stream_a[0]),
    .pool_b(stream_b[0]),
    .pool_product(pool_product[LANES-1:0]),
    .busy(moments_busy),
    .moments(moments)
  );

  residual_unit u_residual (
    .clk(clk_fit),
    .rst_n(unit_rst_n[3]),
    .start(run_residual),
    .start_read(run_residual_read),
    .count(count),
    .extent(extent),
    .normal(normal),
    .offset(offset),
    .read_en(pass_read_en[1]),
    .read_index(pass_read_index[1]),
    .operand_valid(operand_valid),
    .operand_x(operand_x),
    .operand_y(operand_y),
    .operand_r(operand_r),
    .operand_weight(operand_weight),
    .operand_kept(operand_kept),
    .pool_busy_ahead(stream_busy_ahead[1]),
    .pool_a(stream_a[1]),
    .pool_b(stream_b[1]),
    .pool_product(pool_product[LANES-1:0]),
    .busy(residual_busy),
    .chi_sum(chi_sum),
    .worst(worst),
    .worst_index(worst_index)
  );

  line_fit u_line (
    .clk(clk_fit),
    .rst_n(unit_rst_n[4]),
    .start(run_sweep),
    .start_read(run_sweep_read),
    .count(count),
    .tangent(tangent),
    .cubic(cubic),
    .read_en(pass_read_en[2]),
    .read_index(pass_read_index[2]),
    .operand_valid(operand_valid),
    .operand_x(operand_x),
    .operand_y(operand_y),
    .operand_r(operand_r),
    .operand_dz(operand_dz),
    .operand_weight_z(operand_weight_z),
    .pool_claim(),
    .pool_busy_ahead(stream_busy_ahead[2]),
    .pool_a(stream_a[2]),
    .pool_b(stream_b[2]),
    .pool_product(pool_product[LANES-1:0]),
    .busy(sweep_busy),
    .sums(sums)
  );

  // register file view of the stream results and candidate constants
  assign stream_value = {cut_scaled, constants, worst, chi_sum, sums, moments};

  scalar_unit u_scalar (
    .clk(clk_fit),
    .rst_n(unit_rst_n[5]),
    .start(start),
    .short_candidate(short_candidate),
    .iterations(iterations),
    .refit(refit),
    .drop_allowed(drop_allowed),
    .stereo_enough(stereo_enough),
    .done_hold(done_hold),
    .moments_busy(moments_busy),
    .residual_busy(residual_busy),
    .sweep_busy(sweep_busy),
    .pool_busy_ahead(|stream_busy_ahead),
    .run_residual(run_residual),
    .run_residual_read(run_residual_read),
    .run_sweep(run_sweep),
    .run_sweep_read(run_sweep_read),
    .drop(drop),
    .stream_value(stream_value),
    .pool_claim_ahead(scalar_claim_ahead),
    .pool_a(scalar_a),
    .pool_b(scalar_b),
    .pool_product(pool_product[LANES-1:0]),
    .normal(normal),
    .offset(offset),
    .tangent(tangent),
    .cubic(cubic),
    .fields(fields),
    .done(done),
    .done_reserved(done_reserved),
    .line_reserved(line_reserved)
  );

  // Pool operands: the scalar unit's products, known a cycle ahead, or else the one stream
  // that is busy. The one-hot select is registered and copied per lane and operand to keep
  // its fanout low. A stream only issues from its third busy cycle to before its last, so a select
  // that follows busy by a cycle covers every product it issues.
  for (genvar operand = 0; operand < 2; operand++) begin : g_pool_select
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      (* keep *)
      always_ff @(posedge clk_fit or negedge unit_rst_n[5]) begin
        if (!unit_rst_n[5]) begin
          lane_select[operand][lane] <= '0;
        end else begin
          lane_select[operand][lane][0] <= scalar_claim_ahead;
          lane_select[operand][lane][1] <= ~scalar_claim_ahead & moments_busy;
          lane_select[operand][lane][2] <= ~scalar_claim_ahead & residual_busy;
          lane_select[operand][lane][3] <= ~scalar_claim_ahead & sweep_busy;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pool_a[lane] = ({16{lane_select[0][lane][0]}} & scalar_a[lane])
                   | ({16{lane_select[0][lane][1]}} & stream_a[0][lane])
                   | ({16{lane_select[0][lane][2]}} & stream_a[1][lane])
                   | ({16{lane_select[0][lane][3]}} & stream_a[2][lane]);
      pool_b[lane] = ({16{lane_select[1][lane][0]}} & scalar_b[lane])
                   | ({16{lane_select[1][lane][1]}} & stream_b[0][lane])
                   | ({16{lane_select[1][lane][2]}} & stream_b[1][lane])
                   | ({16{lane_select[1][lane][3]}} & stream_b[2][lane]);
    end
  end

  mult_pool u_pool (
    .clk(clk_fit),
    .a(pool_a),
    .b(pool_b),
    .product(pool_product)
  );

  result_formatter u_formatter (
    .clk(clk_fit),
    .rst_n(unit_rst_n[6]),
    .done(done),
    .done_reserved(done_reserved),
    .line_reserved(line_reserved),
    .overflow(overflow),
    .tag(tag),
    .mask(mask),
    .fields(fields),
    .fit_valid(fit_valid),
    .fit_tag(fit_tag),
    .fit_data(fit_data)
  );

  assign scan_out = '0;

endmodule
