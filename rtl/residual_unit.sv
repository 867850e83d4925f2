module residual_unit
  import bf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          start_read,
  input  logic [HIT_INDEX_WIDTH-1:0]    count,
  input  logic [4:0]                    extent,
  input  logic [2:0][15:0]              normal,
  input  logic [REGISTER_BITS-1:0]      offset,

  output logic                          read_en,
  output logic [HIT_INDEX_WIDTH-1:0]    read_index,
  input  logic                          operand_valid,
  input  logic [15:0]                   operand_x,
  input  logic [15:0]                   operand_y,
  input  logic [15:0]                   operand_r,
  input  logic [15:0]                   operand_weight,
  input  logic                          operand_kept,

  output logic                          pool_busy_ahead,
  output logic [LANES-1:0][15:0]        pool_a,
  output logic [LANES-1:0][15:0]        pool_b,
  input  logic [LANES-1:0][31:0]        pool_product,

  output logic                          busy,
  output logic [REGISTER_BITS-1:0]      chi_sum,
  output logic [REGISTER_BITS-1:0]      worst,
  output logic [HIT_INDEX_WIDTH-1:0]    worst_index
);

  // Four hits, slots 0 to 3, every six cycles. Phase k issues the plane products of slot k
  // in lanes 0 to 2 and the weighted residual of slot k of the group before in lane 3.
  // Phase 4 issues the chi-square terms of slots 0 and 1 of the group before and of slots 2
  // and 3 of the group before that, which are four hits in index order. Phase 5 leaves the
  // pool to the scalar unit. The last group's slots 2 and 3 take lanes 2 and 3 in phase 0
  // after it, four cycles before their phase 4. A hit's index is its group and slot.
  logic active;
  logic [6:0] step;
  logic [6:0] done_step;
  logic [2:0] last_group;
  logic [2:0] phase;
  logic [3:0] period;
  logic [LANES-1:0][5:0] lane_phase;
  logic [HIT_INDEX_WIDTH-1:0] next_read;
  logic reading;
  logic drain;
  logic drain_late;
  logic [1:0] lane_drain;
  logic [2:0] ahead_phase;
  logic [3:0] ahead_period;

  // per slot: weight and take flag from the operands, the residual F16 with its take flag,
  // and the weighted residual; slots 0, 2 and 3 keep the F16 and take flag before as well
  logic [3:0][15:0] weight_1;
  logic [3:0] take_1;
  logic [3:0][15:0] residual_1;
  logic [3:0] take_2;
  logic [2:0][15:0] residual_2;
  logic [2:0] take_3;
  logic [3:0][15:0] weighted;
  logic [3:0] take_terms;
  logic [2:0] group_early;
  logic [2:0] group_late;

  logic [4:0] round_shift;
  logic [4:0] round_position;
  logic [37:0] round_bit;
  logic [37:0] plane_sum;
  logic signed [37:0] plane_q;
  logic [15:0] residual_next;
  logic signed [15:0] weighted_next;
  logic [18:0] weighted_high;
  (* keep *) logic [5:0][18:0] weighted_ones;
  logic [18:0] weighted_rounded;
  logic [3:0][15:0] term_b;

  // chi-square sum of the four terms at once; the worst hit by pairs in index order, then
  // against the worst so far
  logic [1:0] pair_enable;
  logic total_enable;
  logic [1:0] total_clear;
  logic [30:0] pair_chi [2];
  (* keep *) logic [1:0][5:0][31:0] pair_greater;
  (* keep *) logic [1:0][5:0][31:0] pair_equal;
  logic [2:0] pair_group [2];
  logic [1:0] pair_slot;
  logic [HIT_INDEX_WIDTH-1:0] pair_index [2];
  logic [1:0] pair_take;
  logic [30:0] chi_a;
  logic [30:0] chi_b;
  logic a_over_worst;
  logic b_over_worst;
  logic b_over_a;
  logic a_wins;
  logic b_wins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      done_step <= '0;
      last_group <= '0;
      reading <= 1'b0;
      next_read <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= 7'd1;
      done_step <= 7'd6 * (({2'd0, count} + 7'd3) >> 2) + 7'd13;
      last_group <= 3'(({2'd0, count} + 7'd3) >> 2);
      reading <= count != 5'd1;
      next_read <= 5'd1;
    end else if (active) begin
      step <= step + 1'b1;
      if (step == done_step - 1'b1) begin
        active <= 1'b0;
      end
      if (reading && phase != 3'd1 && phase != 3'd2) begin
        next_read <= next_read + 1'b1;
        if (next_read == count - 1'b1) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign busy = active;
  assign read_en = start_read | (reading & active & (phase != 3'd1) & (phase != 3'd2));
  assign read_index = start_read ? '0 : next_read;

  // phase 0 is the cycle of slot 0's operands, three cycles after its read; period 0 holds
  // the first group's operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      period <= '0;
    end else if (start) begin
      phase <= 3'd4;
      period <= 4'd15;
    end else if (phase == 3'd5) begin
      phase <= '0;
      period <= period + 1'b1;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_phase
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_phase[lane] <= 6'b000001;
      end else if (start) begin
        lane_phase[lane] <= 6'b010000;
      end else begin
        lane_phase[lane] <= {lane_phase[lane][4:0], lane_phase[lane][5]};
      end
    end
  end

  // the drain cycle, phase 0 after the last group's period, kept apart from its lane copies
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
      drain_late <= 1'b0;
    end else begin
      drain <= active & ~start & (phase == 3'd5) & (period == {1'b0, last_group});
      drain_late <= drain;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_drain
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_drain[lane] <= 1'b0;
      end else begin
        lane_drain[lane] <= active & ~start & (phase == 3'd5) & (period == {1'b0, last_group});
      end
    end
  end

  // plane sum F = n.(x, y, r) + c with the rounding bit of the shift to 2^(24-e), kept in
  // carry-save form until one adder
  // the shift to 2^(24-e) and its rounding bit, taken at start, as e holds for the candidate
  always_ff @(posedge clk) begin
    if (start) begin
      round_shift <= 5'd24 - extent;
      round_position <= 5'd23 - extent;
    end
  end

  assign round_bit = 38'd1 << round_position;

  assign plane_sum = add5(38'($signed(pool_product[0])), 38'($signed(pool_product[1])),
                          38'($signed(pool_product[2])), 38'($signed(offset)), round_bit);

  always_ff @(posedge clk) begin
    plane_q <= plane_sum;
  end

  assign residual_next = saturate38(plane_q >>> round_shift);
  // The rounding adds one at bit 14 of the product. Its carries come from prefixes of ones,
  // kept level by level, because the mapper otherwise builds a ripple chain.
  assign weighted_high = 19'(33'($signed(pool_product[3])) >> 14);

  always_comb begin
    weighted_ones[0] = weighted_high;
    for (int level = 0; level < 5; level++) begin
      for (int b = 0; b < 19; b++) begin
        if (b >= (1 << level)) begin
          weighted_ones[level + 1][b] = weighted_ones[level][b] & weighted_ones[level][b - (1 << level)];
        end else begin
          weighted_ones[level + 1][b] = weighted_ones[level][b];
        end
      end
    end
  end

  assign weighted_rounded = weighted_high ^ {weighted_ones[5][17:0], 1'b1};
  assign weighted_next = saturate33(33'($signed(weighted_rounded[18:1])));

  // Slot k takes its operands in phase k, its F16 in phase k + 3 and its weighted residual
  // in phase k + 2 of the next period. The take flags are cleared at start, so the chi-square
  // terms of the first two periods count nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_1 <= '0;
      take_2 <= '0;
      take_3 <= '0;
    end else if (start) begin
      take_1 <= '0;
      take_2 <= '0;
      take_3 <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (phase == 3'(slot)) begin
          take_1[slot] <= operand_valid & operand_kept & active;
        end
        if (phase == 3'((slot + 3) % 6)) begin
          take_2[slot] <= take_1[slot];
        end
      end
      if (phase == 3'd3) begin
        take_3[0] <= take_2[0];
      end
      if (phase == 3'd5) begin
        take_3[1] <= take_2[2];
      end
      if (phase == 3'd0) begin
        take_3[2] <= take_2[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (phase == 3'(slot)) begin
        weight_1[slot] <= operand_weight;
      end
      if (phase == 3'((slot + 3) % 6)) begin
        residual_1[slot] <= residual_next;
      end
      if (phase == 3'(slot + 2)) begin
        weighted[slot] <= weighted_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd3) begin
      residual_2[0] <= residual_1[0];
    end
    if (phase == 3'd5) begin
      residual_2[1] <= residual_1[2];
    end
    if (phase == 3'd0) begin
      residual_2[2] <= residual_1[3];
    end
  end

  // the residual of each chi-square term: slot 1's is still in its first register in phase 4,
  // and in the drain cycle slot 3's is too
  assign term_b = {residual_2[2], residual_2[1], residual_1[1], residual_2[0]};

  // issue
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pool_a[lane] = {16{lane_phase[lane][4]}} & weighted[lane];
      pool_b[lane] = {16{lane_phase[lane][4]}} & term_b[lane];
      if (lane < 2) begin
        pool_a[lane] = pool_a[lane] | ({16{|lane_phase[lane][3:0]}} & normal[lane]);
        pool_b[lane] = pool_b[lane] | ({16{|lane_phase[lane][3:0]}} & operand_field(lane));
      end else if (lane == 2) begin
        pool_a[lane] = pool_a[lane] | ({16{|lane_phase[lane][3:1] | lane_phase[lane][0] & ~lane_drain[0]}} & normal[lane])
                     | ({16{lane_drain[0]}} & weighted[2]);
        pool_b[lane] = pool_b[lane] | ({16{|lane_phase[lane][3:1] | lane_phase[lane][0] & ~lane_drain[0]}} & operand_r)
                     | ({16{lane_drain[0]}} & residual_2[1]);
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          pool_a[lane] = pool_a[lane] | ({16{lane_phase[lane][slot] & (slot != 0 || !lane_drain[1])}} & weight_1[slot]);
          pool_b[lane] = pool_b[lane] | ({16{lane_phase[lane][slot] & (slot != 0 || !lane_drain[1])}} & residual_1[slot]);
        end
        pool_a[lane] = pool_a[lane] | ({16{lane_drain[1]}} & weighted[3]);
        pool_b[lane] = pool_b[lane] | ({16{lane_drain[1]}} & residual_1[3]);
      end
    end
  end

  function automatic logic [15:0] operand_field(input int lane);
    case (lane)
      0: operand_field = operand_x;
      1: operand_field = operand_y;
      default: operand_field = operand_r;
    endcase
  endfunction

  // The pool is taken in phases 0 to 3 of periods 0 to last_group, in phase 4 of periods 1
  // to last_group and in the drain cycle. The flag is registered from the phase three cycles
  // on, to keep the scalar unit's stall path short.
  assign ahead_phase = (phase >= 3'd3) ? phase - 3'd3 : phase + 3'd3;
  assign ahead_period = (phase >= 3'd3) ? period + 1'b1 : period;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_busy_ahead <= 1'b0;
    end else if (start) begin
      pool_busy_ahead <= 1'b1;
    end else begin
      pool_busy_ahead <= active
                       & ((ahead_phase < 3'd4) & (ahead_period <= {1'b0, last_group})
                          | (ahead_phase == 3'd4) & (ahead_period != 4'd0) & (ahead_period <= {1'b0, last_group})
                          | (ahead_phase == 3'd0) & (ahead_period == {1'b0, last_group} + 4'd1));
    end
  end

  // the terms of phase 4 and the groups they belong to, kept for their products
  always_ff @(posedge clk) begin
    if (drain) begin
      take_terms <= {take_2[3], take_3[1], 2'b00};
      group_early <= 3'(period - 4'd2);
    end else if (phase == 3'd4) begin
      take_terms <= {take_3[2], take_3[1], take_2[1], take_3[0]};
      group_early <= 3'(period - 4'd2);
      group_late <= 3'(period - 4'd1);
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_chi_control
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_enable[copy] <= 1'b0;
        total_clear[copy] <= 1'b0;
      end else begin
        pair_enable[copy] <= active & ((phase == 3'd5) | drain_late) & ~start;
        total_clear[copy] <= start;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_enable <= 1'b0;
    end else begin
      total_enable <= pair_enable[1];
    end
  end

  // The pair comparisons are trees over bit fields, kept level by level, because the mapper
  // otherwise builds ripple chains through all 31 bits.
  always_comb begin
    pair_greater = '0;
    pair_equal = '0;
    for (int pair = 0; pair < 2; pair++) begin
      for (int b = 0; b < 31; b++) begin
        pair_greater[pair][0][b] = pool_product[3 - 2 * pair][b] & ~pool_product[2 - 2 * pair][b];
        pair_equal[pair][0][b] = pool_product[3 - 2 * pair][b] ~^ pool_product[2 - 2 * pair][b];
      end
      pair_equal[pair][0][31] = 1'b1;
      for (int level = 1; level <= 5; level++) begin
        for (int j = 0; j < (32 >> level); j++) begin
          pair_greater[pair][level][j] = pair_greater[pair][level - 1][2 * j + 1]
                                       | (pair_equal[pair][level - 1][2 * j + 1] & pair_greater[pair][level - 1][2 * j]);
          pair_equal[pair][level][j] = pair_equal[pair][level - 1][2 * j + 1] & pair_equal[pair][level - 1][2 * j];
        end
      end
    end
  end

  // A chi-square term is never negative (qf carries the sign of F16) and stays below 2^31,
  // and worst is one of them or -1, so 31-bit unsigned comparisons give the same order. Of
  // two equal terms the earlier hit is kept.
  always_ff @(posedge clk) begin
    if (pair_enable[0]) begin
      if (take_terms[3] && (!take_terms[2] || pair_greater[0][5][0])) begin
        pair_chi[0] <= pool_product[3][30:0];
        pair_slot[0] <= 1'b1;
      end else begin
        pair_chi[0] <= pool_product[2][30:0];
        pair_slot[0] <= 1'b0;
      end
      if (take_terms[1] && (!take_terms[0] || pair_greater[1][5][0])) begin
        pair_chi[1] <= pool_product[1][30:0];
        pair_slot[1] <= 1'b1;
      end else begin
        pair_chi[1] <= pool_product[0][30:0];
        pair_slot[1] <= 1'b0;
      end
      pair_group[0] <= group_early;
      pair_group[1] <= group_late;
      pair_take <= {take_terms[1] | take_terms[0], take_terms[3] | take_terms[2]};
    end
  end

  // Bit 1 of a pair's index is fixed by the pair and is not registered. Synthesis removes a
  // register that only ever loads a constant, and the comparison with the RTL then has no
  // partner for the RTL's copy.
  assign pair_index[0] = {pair_group[0], 1'b1, pair_slot[0]};
  assign pair_index[1] = {pair_group[1], 1'b0, pair_slot[1]};

  assign chi_a = pair_chi[0];
  assign chi_b = pair_chi[1];
  assign a_over_worst = worst[REGISTER_BITS-1] | (chi_a > worst[30:0]);
  assign b_over_worst = worst[REGISTER_BITS-1] | (chi_b > worst[30:0]);
  assign b_over_a = chi_b > chi_a;
  assign a_wins = pair_take[0] & a_over_worst;
  assign b_wins = pair_take[1] & (a_wins ? b_over_a : b_over_worst);

  always_ff @(posedge clk) begin
    if (total_clear[0]) begin
      chi_sum <= '0;
    end else if (pair_enable[1]) begin
      chi_sum <= add5(38'(chi_sum), 38'(take_terms[0] ? pool_product[0][30:0] : '0), 38'(take_terms[1] ? pool_product[1][30:0] : '0),
                      38'(take_terms[2] ? pool_product[2][30:0] : '0), 38'(take_terms[3] ? pool_product[3][30:0] : '0))
                 [REGISTER_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (total_clear[1]) begin
      worst <= '1;
      worst_index <= '0;
    end else if (total_enable) begin
      if (b_wins) begin
        worst <= REGISTER_BITS'(chi_b);
        worst_index <= pair_index[1];
      end else if (a_wins) begin
        worst <= REGISTER_BITS'(chi_a);
        worst_index <= pair_index[0];
      end
    end
  end

  function automatic logic [37:0] add5(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c,
                                       input logic [37:0] d, input logic [37:0] e);
    logic [37:0] sum1;
    logic [37:0] carry1;
    logic [37:0] sum2;
    logic [37:0] carry2;
    logic [37:0] sum3;
    logic [37:0] carry3;
    sum1 = a ^ b ^ c;
    carry1 = ((a & b) | (a & c) | (b & c)) << 1;
    sum2 = sum1 ^ carry1 ^ d;
    carry2 = ((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1;
    sum3 = sum2 ^ carry2 ^ e;
    carry3 = ((sum2 & carry2) | (sum2 & e) | (carry2 & e)) << 1;
    add5 = sum3 + carry3;
  endfunction

  function automatic logic [15:0] saturate38(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      saturate38 = 16'h7fff;
    end else if (value < -38'sd32768) begin
      saturate38 = 16'h8000;
    end else begin
      saturate38 = value[15:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate33(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      saturate33 = 16'sh7fff;
    end else if (value < -33'sd32768) begin
      saturate33 = 16'sh8000;
    end else begin
      saturate33 = value[15:0];
    end
  endfunction

endmodule
