module covariance
  import bf_pkg::*;
(
  input  logic                            clk,

  // lanes of one instruction, in the cycle its products leave the pool
  input  logic [LANES-1:0][31:0]          product,
  input  logic [LANES-1:0]                lane_enable,
  input  logic [LANES-1:0]                lane_group,
  input  logic [LANES-1:0]                lane_negate,
  input  logic [LANES-1:0]                lane_pre15,

  // post shift of each group, one cycle later, one-hot per half of the word
  input  logic [1:0][1:0][SHIFTS-1:0]     group_shift,
  output logic [1:0][REGISTER_BITS-1:0]   group_shifted,
  output logic [1:0]                      group_round
);

  // Wide products come as high*high plus the two cross terms shifted down by 15, so a
  // 31-bit by 31-bit product costs three lanes and one group.
  logic signed [39:0] term [LANES];
  logic [1:0][LANES-1:0][39:0] masked;
  logic [1:0][2:0] negate_count;
  logic signed [39:0] sum [2];
  logic signed [39:0] sum_q [2];
  logic signed [39:0] shifted [2];
  logic [1:0][39:0] sum_left;
  logic [1:0][39:0] sum_right;
  (* keep *) logic [1:0][20:0] sum_low;
  (* keep *) logic [1:0][19:0] sum_high_zero;
  (* keep *) logic [1:0][20:0] sum_high_one;

  // Each group adds its four masked lanes and the count of negated ones in carry-save form
  // and then in one adder. A negated term enters as its complement, and its +1 through the
  // count.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      term[lane] = 40'($signed(product[lane]));
      if (lane_pre15[lane]) begin
        term[lane] = term[lane] >>> 15;
      end
    end
    for (int group = 0; group < 2; group++) begin
      negate_count[group] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        masked[group][lane] = '0;
        if (lane_enable[lane] && lane_group[lane] == 1'(group)) begin
          masked[group][lane] = term[lane] ^ {40{lane_negate[lane]}};
          negate_count[group] = negate_count[group] + 3'(lane_negate[lane]);
        end
      end
      {sum_left[group], sum_right[group]} = compress5(masked[group][0], masked[group][1], masked[group][2],
                                                      masked[group][3], 40'(negate_count[group]));
    end
  end

  // The last add is a carry-select pair of halves, kept, because the mapper otherwise
  // builds one ripple chain through all 40 bits.
  for (genvar group = 0; group < 2; group++) begin : g_sum
    assign sum_low[group] = {1'b0, sum_left[group][19:0]} + {1'b0, sum_right[group][19:0]};
    assign sum_high_zero[group] = sum_left[group][39:20] + sum_right[group][39:20];
    assign sum_high_one[group] = {sum_left[group][39:20], 1'b1} + {sum_right[group][39:20], 1'b1};
    assign sum[group] = {sum_low[group][20] ? sum_high_one[group][20:1] : sum_high_zero[group], sum_low[group][19:0]};
  end

  always_ff @(posedge clk) begin
    sum_q <= sum;
  end

  // post shift: right with the rounding bit kept apart for the writer's adder, or left for a
  // negative count; the program uses only these counts, which model/microcode.py checks
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      for (int b = 0; b < 40; b++) begin
        shifted[group][b] = post_shift(sum_q[group], group_shift[group][b < REGISTER_BITS / 2 ? 0 : 1], b);
      end
      group_round[group] = (group_shift[group][0][SHIFT_RIGHT1] & sum_q[group][0])
                         | (group_shift[group][0][SHIFT_RIGHT15] & sum_q[group][14]);
      group_shifted[group] = shifted[group][REGISTER_BITS-1:0];
    end
  end

  function automatic logic post_shift(input logic [39:0] value, input logic [SHIFTS-1:0] select, input int b);
    post_shift = (select[SHIFT_RIGHT1] & value[b + 1 < 40 ? b + 1 : 39])
               | (select[SHIFT_RIGHT15] & value[b + 15 < 40 ? b + 15 : 39])
               | (select[SHIFT_LEFT1] & (b >= 1 ? value[b >= 1 ? b - 1 : 0] : 1'b0))
               | (select[SHIFT_LEFT2] & (b >= 2 ? value[b >= 2 ? b - 2 : 0] : 1'b0))
               | (select[SHIFT_LEFT7] & (b >= 7 ? value[b >= 7 ? b - 7 : 0] : 1'b0))
               | (select[SHIFT_NONE] & value[b]);
  endfunction

  function automatic logic [79:0] compress5(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c,
                                            input logic [39:0] d, input logic [39:0] e);
    logic [39:0] sum1;
    logic [39:0] carry1;
    logic [39:0] sum2;
    logic [39:0] carry2;
    logic [39:0] sum3;
    logic [39:0] carry3;
    sum1 = a ^ b ^ c;
    carry1 = ((a & b) | (a & c) | (b & c)) << 1;
    sum2 = sum1 ^ carry1 ^ d;
    carry2 = ((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1;
    sum3 = sum2 ^ carry2 ^ e;
    carry3 = ((sum2 & carry2) | (sum2 & e) | (carry2 & e)) << 1;
    compress5 = {sum3, carry3};
  endfunction

endmodule
