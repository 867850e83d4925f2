module line_fit
  import bf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          start_read,
  input  logic [HIT_INDEX_WIDTH-1:0]    count,
  input  logic [1:0][15:0]              tangent,
  input  logic [15:0]                   cubic,

  output logic                          read_en,
  output logic [HIT_INDEX_WIDTH-1:0]    read_index,
  input  logic                          operand_valid,
  input  logic [15:0]                   operand_x,
  input  logic [15:0]                   operand_y,
  input  logic [15:0]                   operand_r,
  input  logic [15:0]                   operand_dz,
  input  logic [15:0]                   operand_weight_z,

  output logic                          pool_claim,
  output logic                          pool_busy_ahead,
  output logic [LANES-1:0][15:0]        pool_a,
  output logic [LANES-1:0][15:0]        pool_b,
  input  logic [LANES-1:0][31:0]        pool_product,

  output logic                          busy,
  output logic [4:0][REGISTER_BITS-1:0] sums
);

  // One hit every two cycles, with every lane of the pool used. A hit's projection, cubic
  // term and w*dz issue in its operand cycle (even offsets from the start), and its arc
  // length, weighted arc length and second moments 3, 7 and 11 cycles later, all in odd
  // cycles, where each takes the lanes of one level for a different hit.
  logic active;
  logic [6:0] step;
  logic [6:0] done_step;
  logic phase;
  logic [LANES-1:0][1:0] lane_phase;
  logic [HIT_INDEX_WIDTH-1:0] next_read;
  logic reading;

  // history[k]: a hit issued its first level k cycles ago
  logic first_issue;
  logic [13:1] history;

  logic [15:0] weight_a;
  logic [15:0] weight_b;
  logic [15:0] weight_c;
  logic [15:0] weight_d;
  logic [15:0] dz_a;
  logic [15:0] dz_b;
  logic [15:0] dz_c;
  logic [15:0] dz_d;
  logic [15:0] dz_e;
  logic [15:0] dz_f;
  logic signed [17:0] t_b;
  logic [15:0] t_b_saturated;
  logic [15:0] t_c;
  logic [15:0] cubic_b;
  logic [15:0] s_c;
  logic [15:0] s_d;
  logic [15:0] s_e;
  logic [15:0] qs_d;
  logic signed [17:0] t_next;
  logic [15:0] cubic_next;
  logic [15:0] s_next;
  logic [15:0] qs_next;
  logic [1:0][LANES-1:0][15:0] issue_a;
  logic [1:0][LANES-1:0][15:0] issue_b;

  logic signed [REGISTER_BITS-1:0] sum_w;
  logic signed [REGISTER_BITS-1:0] sum_s;
  logic signed [REGISTER_BITS-1:0] sum_z;
  logic signed [REGISTER_BITS-1:0] sum_ss;
  logic signed [REGISTER_BITS-1:0] sum_sz;

  // carry-select adders of the product sums: z, s, ss, sz
  localparam int WIDE_ADDERS = 4;
  localparam int HALF = REGISTER_BITS / 2;
  logic [WIDE_ADDERS-1:0][REGISTER_BITS-1:0] wide_left;
  logic [WIDE_ADDERS-1:0][REGISTER_BITS-1:0] wide_right;
  (* keep *) logic [WIDE_ADDERS-1:0][HALF:0] wide_low;
  (* keep *) logic [WIDE_ADDERS-1:0][HALF-1:0] wide_high_zero;
  (* keep *) logic [WIDE_ADDERS-1:0][HALF:0] wide_high_one;
  logic [WIDE_ADDERS-1:0][REGISTER_BITS-1:0] wide_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      done_step <= '0;
      reading <= 1'b0;
      next_read <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= 7'd1;
      done_step <= 7'd2 * {2'd0, count} + 7'd15;
      reading <= count != 5'd1;
      next_read <= 5'd1;
    end else if (active) begin
      step <= step + 1'b1;
      if (step == done_step - 1'b1) begin
        active <= 1'b0;
      end
      if (reading && phase) begin
        next_read <= next_read + 1'b1;
        if (next_read == count - 1'b1) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign busy = active;
  assign read_en = start_read | (reading & active & phase);
  assign read_index = start_read ? '0 : next_read;

  // phase 0 is the cycle of a hit's operands, three cycles after its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (start) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_phase
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_phase[lane] <= 2'b01;
      end else if (start) begin
        lane_phase[lane] <= 2'b01;
      end else begin
        lane_phase[lane] <= {lane_phase[lane][0], lane_phase[lane][1]};
      end
    end
  end

  assign first_issue = ~phase & operand_valid & active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (start) begin
      history <= '0;
    end else begin
      history <= {history[12:1], first_issue};
    end
  end

  // The projection is registered rounded but not yet saturated, and saturated after the
  // register: the sum of two products, its rounding and the saturation did not fit one
  // cycle (u_pool/product into u_line/t_b at the aged slow corner, full_4). Each product of
  // two signed 16-bit operands lies within 2^30, so the rounded sum lies within 2^16 and
  // fits 18 signed bits: the saturated value is the same as before.
  assign t_next = 18'(round_shift(33'($signed(pool_product[0])) + 33'($signed(pool_product[1])), 15));
  assign t_b_saturated = saturate16(33'(t_b));
  assign cubic_next = saturate16(round_shift(33'($signed(pool_product[2])), 15));
  assign s_next = saturate16(33'($signed(t_c)) + round_shift(33'($signed(pool_product[0])), 14));
  assign qs_next = saturate16(round_shift(33'($signed(pool_product[1])), 15));

  // each register moves with the hit it holds, two cycles apart from the next hit
  always_ff @(posedge clk) begin
    if (first_issue) begin
      weight_a <= operand_weight_z;
      dz_a <= operand_dz;
    end
    if (history[2]) begin
      weight_b <= weight_a;
      dz_b <= dz_a;
      t_b <= t_next;
      cubic_b <= cubic_next;
    end
    if (history[3]) begin
      t_c <= t_b_saturated;
    end
    if (history[4]) begin
      weight_c <= weight_b;
      dz_c <= dz_b;
    end
    if (history[5]) begin
      s_c <= s_next;
    end
    if (history[6]) begin
      weight_d <= weight_c;
      dz_d <= dz_c;
    end
    if (history[7]) begin
      s_d <= s_c;
    end
    if (history[8]) begin
      dz_e <= dz_d;
    end
    if (history[9]) begin
      s_e <= s_d;
      qs_d <= qs_next;
    end
    if (history[10]) begin
      dz_f <= dz_e;
    end
  end

  // issue, each lane selected by its own phase copy
  assign pool_claim = phase ? (history[3] | history[7] | history[11]) : first_issue;
  assign issue_a[1] = {qs_d, qs_d, weight_d, cubic_b};
  assign issue_b[1] = {dz_f, s_e, s_c, t_b_saturated};
  assign issue_a[0] = {operand_weight_z, cubic, tangent[1], tangent[0]};
  assign issue_b[0] = {operand_dz, operand_r, operand_y, operand_x};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pool_a[lane] = ({16{lane_phase[lane][0]}} & issue_a[0][lane]) | ({16{lane_phase[lane][1]}} & issue_a[1][lane]);
      pool_b[lane] = ({16{lane_phase[lane][0]}} & issue_b[0][lane]) | ({16{lane_phase[lane][1]}} & issue_b[1][lane]);
    end
  end

  // The issue window two cycles ahead, registered from the cycle before so that the
  // scalar unit's stall starts at a flop here.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_busy_ahead <= 1'b0;
    end else begin
      pool_busy_ahead <= start | (active && step + 7'd6 <= done_step);
    end
  end

  // The halves of each add are kept, because the mapper otherwise turns the carry-select
  // pair back into one ripple chain through all 36 bits.
  assign wide_left = {sum_sz, sum_ss, sum_s, sum_z};
  assign wide_right = {REGISTER_BITS'($signed(pool_product[3])), REGISTER_BITS'($signed(pool_product[2])),
                       REGISTER_BITS'($signed(pool_product[1])), REGISTER_BITS'($signed(pool_product[3]))};

  for (genvar adder = 0; adder < WIDE_ADDERS; adder++) begin : g_wide
    assign wide_low[adder] = {1'b0, wide_left[adder][HALF-1:0]} + {1'b0, wide_right[adder][HALF-1:0]};
    assign wide_high_zero[adder] = wide_left[adder][REGISTER_BITS-1:HALF] + wide_right[adder][REGISTER_BITS-1:HALF];
    assign wide_high_one[adder] = {wide_left[adder][REGISTER_BITS-1:HALF], 1'b1}
                                + {wide_right[adder][REGISTER_BITS-1:HALF], 1'b1};
    assign wide_sum[adder] = {wide_low[adder][HALF] ? wide_high_one[adder][HALF:1] : wide_high_zero[adder],
                              wide_low[adder][HALF-1:0]};
  end

  // sums: w, w s, w dz, qs s, qs dz
  always_ff @(posedge clk) begin
    if (start) begin
      sum_w <= '0;
      sum_s <= '0;
      sum_z <= '0;
      sum_ss <= '0;
      sum_sz <= '0;
    end else begin
      if (first_issue) begin
        sum_w <= sum_w + {5'd0, operand_weight_z, 15'd0};
      end
      if (history[2]) begin
        sum_z <= wide_sum[0];
      end
      if (history[9]) begin
        sum_s <= wide_sum[1];
      end
      if (history[13]) begin
        sum_ss <= wide_sum[2];
        sum_sz <= wide_sum[3];
      end
    end
  end

  assign sums = {sum_sz, sum_ss, sum_z, sum_s, sum_w};

  function automatic logic signed [32:0] round_shift(input logic signed [32:0] value, input int amount);
    logic signed [32:0] shifted;
    shifted = value >>> (amount - 1);
    round_shift = (shifted >>> 1) + $signed(33'(shifted[0]));
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -33'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

endmodule
