module moment_accumulator
  import bf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          start_drop,
  input  logic [HIT_INDEX_WIDTH-1:0]    count,
  input  logic [HIT_INDEX_WIDTH-1:0]    drop_index,

  // hit reads and the operands that come back
  output logic                          read_en,
  output logic [HIT_INDEX_WIDTH-1:0]    read_index,
  output logic                          capture_middle,
  output logic                          capture_first,
  output logic                          capture_last,
  output logic                          track_weights,
  input  logic                          operand_valid,
  input  logic [15:0]                   operand_x,
  input  logic [15:0]                   operand_y,
  input  logic [15:0]                   operand_weight,
  input  logic [HIT_INDEX_WIDTH-1:0]    operand_index,
  input  logic [15:0]                   middle_weight,
  output logic                          r_write,
  output logic [HIT_INDEX_WIDTH-1:0]    r_write_index,
  output logic [15:0]                   r_write_value,

  // pool lanes
  output logic                          pool_busy_ahead,
  output logic [LANES-1:0][15:0]        pool_a,
  output logic [LANES-1:0][15:0]        pool_b,
  input  logic [LANES-1:0][31:0]        pool_product,

  output logic                          busy,
  output logic [9:0][REGISTER_BITS-1:0] moments
);

  // Two hits, A and B, every five cycles. Phases 0 and 1 issue the level-1 products of A
  // and B, phase 2 the level-3 products and the q_y r products of the pair before, phases 3
  // and 4 the other level-2 products of A and B. Every sum but q_y r and q_r r takes one
  // lane, and those two add A's and B's lanes of phase 2.
  logic active;
  logic subtract;
  logic [7:0] step;
  logic [7:0] done_step;
  logic [7:0] first_issue;
  logic [2:0] phase;
  logic [LANES-1:0][4:0] lane_phase;
  logic [HIT_INDEX_WIDTH-1:0] stream_count;
  logic [HIT_INDEX_WIDTH-1:0] middle;
  logic [HIT_INDEX_WIDTH-1:0] reads_left;
  logic [HIT_INDEX_WIDTH-1:0] next_read;
  logic reading;

  logic level1_valid;
  logic [1:0] valid_operands;
  logic [1:0] valid_moments;
  logic [1:0] valid_products;
  logic [1:0] valid_last;
  logic [15:0] a_x;
  logic [15:0] a_y;
  logic [15:0] b_x;
  logic [15:0] b_y;
  logic [HIT_INDEX_WIDTH-1:0] a_index;
  logic [HIT_INDEX_WIDTH-1:0] b_index;
  logic [15:0] a_qx;
  logic [15:0] a_qy;
  logic [15:0] a_r;
  logic [15:0] b_qx;
  logic [15:0] b_qy;
  logic [15:0] b_r;
  logic [15:0] a_qr;
  logic [15:0] b_qr;
  logic [LANES-1:0][15:0] phase0_a;
  logic [LANES-1:0][15:0] phase0_b;
  logic [LANES-1:0][15:0] phase2_a;
  logic [LANES-1:0][15:0] phase2_b;
  logic [LANES-1:0][15:0] phase3_a;
  logic [LANES-1:0][15:0] phase3_b;
  logic [LANES-1:0][15:0] phase4_a;
  logic [LANES-1:0][15:0] phase4_b;
  logic r_pick_b;

  logic [9:0] sum_enable_next;
  logic sum_subtract_next;
  logic [9:0] sum_enable;
  logic [9:0] sum_subtract;
  logic [9:0] sum_clear;
  logic [2:0] pick_b;
  logic [1:0] take_a;
  logic [1:0] take_b;
  logic [15:0] weight_w;
  logic [15:0] term_x;
  logic [15:0] term_y;
  logic [15:0] term_r;
  logic signed [REGISTER_BITS-1:0] term_yr;
  logic signed [REGISTER_BITS-1:0] term_rr;
  logic signed [REGISTER_BITS-1:0] sum_w;
  logic signed [REGISTER_BITS-1:0] sum_x;
  logic signed [REGISTER_BITS-1:0] sum_y;
  logic signed [REGISTER_BITS-1:0] sum_r;
  logic signed [REGISTER_BITS-1:0] sum_xx;
  logic signed [REGISTER_BITS-1:0] sum_xy;
  logic signed [REGISTER_BITS-1:0] sum_yy;
  logic signed [REGISTER_BITS-1:0] sum_xr;
  logic signed [REGISTER_BITS-1:0] sum_yr;
  logic signed [REGISTER_BITS-1:0] sum_rr;

  // carry-select adders of the wide sums
  localparam int WIDE_ADDERS = 8;
  localparam int WIDE_XX = 0;
  localparam int WIDE_YY = 1;
  localparam int WIDE_XY = 2;
  localparam int WIDE_XR = 3;
  localparam int WIDE_YR = 4;
  localparam int WIDE_RR = 5;
  localparam int WIDE_R = 6;
  localparam int WIDE_QR = 7;
  localparam int HALF = REGISTER_BITS / 2;
  logic [WIDE_ADDERS-1:0][REGISTER_BITS-1:0] wide_left;
  logic [WIDE_ADDERS-1:0][REGISTER_BITS-1:0] wide_right;
  logic [WIDE_ADDERS-1:0] wide_carry;
  (* keep *) logic [WIDE_ADDERS-1:0][HALF+1:0] wide_low;
  (* keep *) logic [WIDE_ADDERS-1:0][HALF-1:0] wide_high_zero;
  (* keep *) logic [WIDE_ADDERS-1:0][HALF:0] wide_high_one;
  logic [WIDE_ADDERS-1:0][REGISTER_BITS-1:0] wide_sum;
  logic [REGISTER_BITS-1:0] r_partial;
  logic [REGISTER_BITS-1:0] r_carry;
  logic [REGISTER_BITS-1:0] qr_partial;
  logic [REGISTER_BITS-1:0] qr_carry;

  logic [1:0][18:0] round_high;
  (* keep *) logic [1:0][5:0][18:0] round_ones;
  logic [1:0][18:0] round_sum;
  logic signed [15:0] qx_next;
  logic signed [15:0] qy_next;
  logic [15:0] r_next;
  logic signed [15:0] qr_next;

  // pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      done_step <= '0;
      first_issue <= '0;
      stream_count <= '0;
      middle <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= 8'd1;
      done_step <= 8'd5 * {3'd0, count >> 1} + 8'd11;
      first_issue <= 8'd6;
      stream_count <= count - 1'b1;
      middle <= count >> 1;
    end else if (start_drop) begin
      active <= 1'b1;
      step <= 8'd1;
      done_step <= 8'd13;
      first_issue <= 8'd3;
      stream_count <= 5'd1;
    end else if (active) begin
      step <= step + 1'b1;
      if (step == done_step - 1'b1) begin
        active <= 1'b0;
      end
    end
  end

  // Kept, like the copies of the accumulation: synthesis otherwise moves the loads of an
  // unkept register onto a kept copy with the same input and removes it.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract <= 1'b0;
    end else if (start) begin
      subtract <= 1'b0;
    end else if (start_drop) begin
      subtract <= 1'b1;
    end
  end

  assign busy = active;

  // hit reads: middle, first and last hit, then every hit but the middle in index order,
  // in phases 2 and 3 so that the operands arrive in phases 0 and 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reads_left <= '0;
      next_read <= '0;
    end else if (start) begin
      reading <= 1'b1;
      reads_left <= count - 1'b1;
      next_read <= '0;
    end else if (reading && step >= 8'd3 && (phase == 3'd2 || phase == 3'd3) && !subtract) begin
      reads_left <= reads_left - 1'b1;
      next_read <= (next_read + 1'b1 == middle) ? next_read + 5'd2 : next_read + 1'b1;
      if (reads_left == 5'd1) begin
        reading <= 1'b0;
      end
    end
  end

  always_comb begin
    read_en = 1'b0;
    read_index = '0;
    if (start) begin
      read_en = 1'b1;
      read_index = count >> 1;
    end else if (start_drop) begin
      read_en = 1'b1;
      read_index = drop_index;
    end else if (active && !subtract && step == 8'd1) begin
      read_en = 1'b1;
      read_index = '0;
    end else if (active && !subtract && step == 8'd2) begin
      read_en = 1'b1;
      read_index = stream_count;
    end else if (reading && step >= 8'd3 && (phase == 3'd2 || phase == 3'd3) && !subtract) begin
      // next_read already steps over the middle hit
      read_en = 1'b1;
      read_index = next_read;
    end
  end

  assign capture_middle = active && !subtract && step == 8'd2;
  assign capture_first = active && !subtract && step == 8'd3;
  assign capture_last = active && !subtract && step == 8'd4;
  assign track_weights = active & ~subtract;

  // phase of the five-cycle issue pattern; each lane has its own one-hot copy for the
  // operand select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start) begin
      phase <= 3'd0;
    end else if (start_drop) begin
      phase <= 3'd3;
    end else if (phase == 3'd4) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_phase
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_phase[lane] <= 5'b00001;
      end else if (start) begin
        lane_phase[lane] <= 5'b00001;
      end else if (start_drop) begin
        lane_phase[lane] <= 5'b01000;
      end else begin
        lane_phase[lane] <= {lane_phase[lane][3:0], lane_phase[lane][4]};
      end
    end
  end

  // level-1 operands: A in phase 0, B in phase 1
  assign level1_valid = operand_valid & active & (step >= first_issue);

  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      a_x <= operand_x;
      a_y <= operand_y;
      a_index <= operand_index;
    end
    if (phase == 3'd1) begin
      b_x <= operand_x;
      b_y <= operand_y;
      b_index <= operand_index;
    end
    if (phase == 3'd0 || phase == 3'd1) begin
      weight_w <= operand_weight;
    end
  end

  // products of each phase, two cycles after issue
  // the rounding constant enters the same adder as the products
  // q_x and q_y round at bit 14 of the product, with the carries from prefixes of ones kept
  // level by level, because the mapper otherwise builds a ripple chain
  for (genvar k = 0; k < 2; k++) begin : g_round
    assign round_high[k] = 19'(33'($signed(pool_product[k])) >> 14);

    always_comb begin
      round_ones[k][0] = round_high[k];
      for (int level = 0; level < 5; level++) begin
        for (int b = 0; b < 19; b++) begin
          if (b >= (1 << level)) begin
            round_ones[k][level + 1][b] = round_ones[k][level][b] & round_ones[k][level][b - (1 << level)];
          end else begin
            round_ones[k][level + 1][b] = round_ones[k][level][b];
          end
        end
      end
    end

    assign round_sum[k] = round_high[k] ^ {round_ones[k][5][17:0], 1'b1};
  end

  assign qx_next = saturate16(33'($signed(round_sum[0][18:1])));
  assign qy_next = saturate16(33'($signed(round_sum[1][18:1])));
  assign {r_partial, r_carry} = compress(REGISTER_BITS'(pool_product[2]), REGISTER_BITS'(pool_product[3]),
                                         REGISTER_BITS'(32768));
  assign {qr_partial, qr_carry} = compress(REGISTER_BITS'($signed(pool_product[0])),
                                           REGISTER_BITS'($signed(pool_product[1])), REGISTER_BITS'(32768));
  assign wide_left[WIDE_R] = r_partial;
  assign wide_right[WIDE_R] = r_carry;
  assign wide_carry[WIDE_R] = 1'b0;
  assign wide_left[WIDE_QR] = qr_partial;
  assign wide_right[WIDE_QR] = qr_carry;
  assign wide_carry[WIDE_QR] = 1'b0;
  assign r_next = limit_r($signed(wide_sum[WIDE_R][32:0]) >>> 16);
  assign qr_next = saturate16($signed(wide_sum[WIDE_QR][32:0]) >>> 16);

  // valid flags of A (bit 0) and B (bit 1): operands, level-1 results, level-2 results and
  // level-3 products, each taken in the phase its values are
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_operands <= '0;
      valid_moments <= '0;
      valid_products <= '0;
      valid_last <= '0;
    end else if (start || start_drop) begin
      valid_operands <= '0;
      valid_moments <= '0;
      valid_products <= '0;
      valid_last <= '0;
    end else begin
      case (phase)
        3'd0: begin
          valid_operands[0] <= level1_valid;
          valid_products[0] <= valid_moments[0];
        end
        3'd1: begin
          valid_operands[1] <= level1_valid;
          valid_products[1] <= valid_moments[1];
        end
        3'd2: begin
          valid_moments[0] <= valid_operands[0];
          valid_last <= valid_products;
        end
        3'd3: valid_moments[1] <= valid_operands[1];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      3'd0: a_qr <= qr_next;
      3'd1: b_qr <= qr_next;
      3'd2: begin
        a_qx <= qx_next;
        a_qy <= qy_next;
        a_r <= r_next;
      end
      3'd3: begin
        b_qx <= qx_next;
        b_qy <= qy_next;
        b_r <= r_next;
      end
      default: ;
    endcase
  end

  // r goes to the operand stage's file a cycle after A or B takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_write <= 1'b0;
      r_pick_b <= 1'b0;
    end else begin
      r_write <= ((phase == 3'd2) & valid_operands[0] | (phase == 3'd3) & valid_operands[1]) & ~subtract;
      r_pick_b <= phase == 3'd3;
    end
  end

  assign r_write_index = r_pick_b ? b_index : a_index;
  assign r_write_value = r_pick_b ? b_r : a_r;

  // issue
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pool_a[lane] = ({16{lane_phase[lane][0] | lane_phase[lane][1]}} & phase0_a[lane])
                   | ({16{lane_phase[lane][2]}} & phase2_a[lane])
                   | ({16{lane_phase[lane][3]}} & phase3_a[lane])
                   | ({16{lane_phase[lane][4]}} & phase4_a[lane]);
      pool_b[lane] = ({16{lane_phase[lane][0] | lane_phase[lane][1]}} & phase0_b[lane])
                   | ({16{lane_phase[lane][2]}} & phase2_b[lane])
                   | ({16{lane_phase[lane][3]}} & phase3_b[lane])
                   | ({16{lane_phase[lane][4]}} & phase4_b[lane]);
    end
  end

  assign phase0_a = {operand_y, operand_x, operand_weight, operand_weight};
  assign phase0_b = {operand_y, operand_x, operand_y, operand_x};
  assign phase2_a = {b_qr, a_qr, b_qy, a_qy};
  assign phase2_b = {b_r, a_r, b_r, a_r};
  assign phase3_a = {a_qx, a_qx, a_qy, a_qx};
  assign phase3_b = {a_r, a_y, a_y, a_x};
  assign phase4_a = {b_qx, b_qx, b_qy, b_qx};
  assign phase4_b = {b_r, b_y, b_y, b_x};

  // The issue window two cycles ahead keeps the scalar unit off the pool. It is registered
  // from the cycle before, so that the scalar unit's stall starts at a flop here.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_busy_ahead <= 1'b0;
    end else if (start) begin
      pool_busy_ahead <= 1'b0;
    end else if (start_drop) begin
      pool_busy_ahead <= 1'b1;
    end else begin
      pool_busy_ahead <= active && (step + 8'd3 >= first_issue) && (step + 8'd6 <= done_step);
    end
  end

  // Accumulation. Every sum has its own registered enable, subtract flag and clear, set a
  // cycle ahead from the phase and the valid flags, to keep those fanouts low. A sum is
  // cleared in the cycle after start, before its first term. The weight of A and B is
  // added in phases 1 and 2, q_x and q_y in 3 and 4, q_r in 1 and 2, the level-2 products
  // in 0 and 1, and the level-3 products in 4.
  assign sum_enable_next[0] = ((phase == 3'd0) | (phase == 3'd1)) & level1_valid;
  assign sum_enable_next[1] = ((phase == 3'd2) & valid_operands[0] | (phase == 3'd3) & valid_operands[1])
                            & ~start & ~start_drop;
  assign sum_enable_next[2] = sum_enable_next[1];
  assign sum_enable_next[3] = ((phase == 3'd0) & valid_moments[0] | (phase == 3'd1) & valid_moments[1])
                            & ~start & ~start_drop;
  assign sum_enable_next[4] = ((phase == 3'd4) & valid_moments[0] | (phase == 3'd0) & valid_moments[1])
                            & ~start & ~start_drop;
  assign sum_enable_next[5] = sum_enable_next[4];
  assign sum_enable_next[6] = sum_enable_next[4];
  assign sum_enable_next[7] = sum_enable_next[4];
  assign sum_enable_next[8] = (phase == 3'd3) & (|valid_last) & ~start & ~start_drop;
  assign sum_enable_next[9] = sum_enable_next[8];
  assign sum_subtract_next = start_drop | (subtract & ~start);

  for (genvar sum = 0; sum < 10; sum++) begin : g_sum_control
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_enable[sum] <= 1'b0;
        sum_subtract[sum] <= 1'b0;
        sum_clear[sum] <= 1'b0;
      end else begin
        sum_enable[sum] <= sum_enable_next[sum];
        sum_subtract[sum] <= sum_subtract_next;
        sum_clear[sum] <= start;
      end
    end
  end

  // which of A and B a sum takes: q_x and q_y, q_r; and which level-3 lanes count
  for (genvar copy = 0; copy < 3; copy++) begin : g_pick
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_b[copy] <= 1'b0;
      end else begin
        pick_b[copy] <= (copy == 2) ? (phase == 3'd1) : (phase == 3'd3);
      end
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_take
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take_a[copy] <= 1'b0;
        take_b[copy] <= 1'b0;
      end else begin
        take_a[copy] <= valid_last[0];
        take_b[copy] <= valid_last[1];
      end
    end
  end

  assign term_x = pick_b[0] ? b_qx : a_qx;
  assign term_y = pick_b[1] ? b_qy : a_qy;
  assign term_r = pick_b[2] ? b_qr : a_qr;

  // q_y r and q_r r add A's and B's products to the sum in carry-save form with one adder.
  // A drop pass has only A, whose product is inverted, with the +1 in the free carry bit.
  assign {wide_left[WIDE_YR], wide_right[WIDE_YR]} = add_pair(sum_yr, pool_product[0], pool_product[1], take_a[0],
                                                              take_b[0], sum_subtract[8]);
  assign {wide_left[WIDE_RR], wide_right[WIDE_RR]} = add_pair(sum_rr, pool_product[2], pool_product[3], take_a[1],
                                                              take_b[1], sum_subtract[9]);
  assign wide_carry[WIDE_YR] = 1'b0;
  assign wide_carry[WIDE_RR] = 1'b0;
  assign term_yr = wide_sum[WIDE_YR];
  assign term_rr = wide_sum[WIDE_RR];

  // level-2 sums: the product, inverted for a drop, with the +1 as carry in
  for (genvar k = 0; k < 4; k++) begin : g_level2
    assign wide_right[WIDE_XX + k] = REGISTER_BITS'($signed(pool_product[k])) ^ {REGISTER_BITS{sum_subtract[4 + k]}};
    assign wide_carry[WIDE_XX + k] = sum_subtract[4 + k];
  end
  assign wide_left[WIDE_XX] = sum_xx;
  assign wide_left[WIDE_YY] = sum_yy;
  assign wide_left[WIDE_XY] = sum_xy;
  assign wide_left[WIDE_XR] = sum_xr;

  // Each wide add is a carry-select pair of halves. The halves are kept, because the
  // mapper otherwise turns them back into one ripple chain through all 36 bits. The
  // carry in enters as a low bit of both operands.
  for (genvar adder = 0; adder < WIDE_ADDERS; adder++) begin : g_wide
    assign wide_low[adder] = {1'b0, wide_left[adder][HALF-1:0], wide_carry[adder]}
                           + {1'b0, wide_right[adder][HALF-1:0], wide_carry[adder]};
    assign wide_high_zero[adder] = wide_left[adder][REGISTER_BITS-1:HALF] + wide_right[adder][REGISTER_BITS-1:HALF];
    assign wide_high_one[adder] = {wide_left[adder][REGISTER_BITS-1:HALF], 1'b1}
                                + {wide_right[adder][REGISTER_BITS-1:HALF], 1'b1};
    assign wide_sum[adder] = {wide_low[adder][HALF+1] ? wide_high_one[adder][HALF:1] : wide_high_zero[adder],
                              wide_low[adder][HALF:1]};
  end

  // sum_w takes a hit's weight in the cycle after its operands and the middle hit's weight at
  // step 9, which is never such a cycle
  always_ff @(posedge clk) begin
    if (sum_clear[0]) begin
      sum_w <= '0;
    end else if (active && !subtract && step == 8'd9) begin
      sum_w <= sum_w + {5'd0, middle_weight[15:0], 15'd0};
    end else if (sum_enable[0]) begin
      sum_w <= accumulate(sum_w, {5'd0, weight_w, 15'd0}, sum_subtract[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_clear[1]) begin
      sum_x <= '0;
    end else if (sum_enable[1]) begin
      sum_x <= accumulate(sum_x, {{5{term_x[15]}}, term_x, 15'd0}, sum_subtract[1]);
    end
    if (sum_clear[2]) begin
      sum_y <= '0;
    end else if (sum_enable[2]) begin
      sum_y <= accumulate(sum_y, {{5{term_y[15]}}, term_y, 15'd0}, sum_subtract[2]);
    end
    if (sum_clear[3]) begin
      sum_r <= '0;
    end else if (sum_enable[3]) begin
      sum_r <= accumulate(sum_r, {{5{term_r[15]}}, term_r, 15'd0}, sum_subtract[3]);
    end
    if (sum_clear[4]) begin
      sum_xx <= '0;
    end else if (sum_enable[4]) begin
      sum_xx <= wide_sum[WIDE_XX];
    end
    if (sum_clear[5]) begin
      sum_yy <= '0;
    end else if (sum_enable[5]) begin
      sum_yy <= wide_sum[WIDE_YY];
    end
    if (sum_clear[6]) begin
      sum_xy <= '0;
    end else if (sum_enable[6]) begin
      sum_xy <= wide_sum[WIDE_XY];
    end
    if (sum_clear[7]) begin
      sum_xr <= '0;
    end else if (sum_enable[7]) begin
      sum_xr <= wide_sum[WIDE_XR];
    end
    if (sum_clear[8]) begin
      sum_yr <= '0;
    end else if (sum_enable[8]) begin
      sum_yr <= term_yr;
    end
    if (sum_clear[9]) begin
      sum_rr <= '0;
    end else if (sum_enable[9]) begin
      sum_rr <= term_rr;
    end
  end

  assign moments = {sum_rr, sum_yr, sum_xr, sum_yy, sum_xy, sum_xx, sum_r, sum_y, sum_x, sum_w};

  function automatic logic signed [REGISTER_BITS-1:0] accumulate(input logic signed [REGISTER_BITS-1:0] sum,
                                                                 input logic signed [REGISTER_BITS-1:0] term,
                                                                 input logic negative);
    accumulate = negative ? sum - term : sum + term;
  endfunction

  function automatic logic [2*REGISTER_BITS-1:0] add_pair(input logic [REGISTER_BITS-1:0] sum,
                                                         input logic [31:0] first,
                                                         input logic [31:0] second,
                                                         input logic take_first,
                                                         input logic take_second,
                                                         input logic negative);
    logic [REGISTER_BITS-1:0] a;
    logic [REGISTER_BITS-1:0] b;
    logic [REGISTER_BITS-1:0] carry;
    a = take_first ? (REGISTER_BITS'($signed(first)) ^ {REGISTER_BITS{negative}}) : '0;
    b = take_second ? REGISTER_BITS'($signed(second)) : '0;
    carry = (((sum & a) | (sum & b) | (a & b)) << 1) | REGISTER_BITS'(take_first & negative);
    add_pair = {sum ^ a ^ b, carry};
  endfunction

  function automatic logic [2*REGISTER_BITS-1:0] compress(input logic [REGISTER_BITS-1:0] a,
                                                         input logic [REGISTER_BITS-1:0] b,
                                                         input logic [REGISTER_BITS-1:0] c);
    compress = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      saturate16 = 16'sh7fff;
    end else if (value < -33'sd32768) begin
      saturate16 = 16'sh8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  function automatic logic [15:0] limit_r(input logic signed [32:0] value);
    limit_r = (value > 33'sd32767) ? 16'd32767 : value[15:0];
  endfunction

endmodule
