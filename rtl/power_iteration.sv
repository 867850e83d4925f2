module power_iteration
  import bf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // group exponent for NORM, from the registers as they stand in the issue cycle, given in
  // the next cycle
  input  logic [2:0]                      group_select,
  input  logic [9:0][REGISTER_BITS-1:0]   moments,
  input  logic [5:0][REGISTER_BITS-1:0]   covariance,
  input  logic [5:0][REGISTER_BITS-1:0]   adjugate,
  input  logic [1:0][REGISTER_BITS-1:0]   origin,
  input  logic [1:0][REGISTER_BITS-1:0]   gradient,
  input  logic [4:0][REGISTER_BITS-1:0]   line,
  input  logic [5:0]                      adjugate_exponent,
  output logic [5:0]                      norm_exponent,
  output logic                            norm_zero,

  // start column or renormalized iterate, written two cycles after the issue cycle
  input  logic                            select_iterate,
  input  logic                            vector_issue,
  output logic                            column_zero,
  output logic                            iterate_zero,
  output logic                            vector_write,
  output logic [2:0][15:0]                vector_normal,
  output logic [5:0]                      vector_exponent
);

  localparam int NIBBLES = REGISTER_BITS / 4;

  logic [REGISTER_BITS-1:0] spread;
  logic [REGISTER_BITS-1:0] spread_q;
  logic any_set_q;
  logic [5:0] target_q;
  logic [REGISTER_BITS-1:0] iterate_spread;
  logic [5:0] target;
  logic [5:0] bits;
  logic [NIBBLES-1:0] nibble_set;
  (* keep *) logic [NIBBLES-1:0] nibble_top;
  logic [3:0] top_nibble;
  logic [5:0] top_base;
  logic [5:0] iterate_bits;
  logic [5:0] iterate_exponent;
  logic any_set;
  logic a11_above_a00;
  logic a22_above_a00;
  logic a22_above_a11;
  logic [1:0] largest;

  logic select_valid;
  logic select_iterate_q;
  logic [2:0] column_select;
  logic [2:0][REGISTER_BITS-1:0] select_value;
  logic [5:0] select_exponent;
  logic shift_valid;
  logic [2:0][REGISTER_BITS:0] shift_value;
  logic [2:0] shift_round;
  logic [5:0] shift_exponent;

  // magnitude bits of a group, negative values by their one's complement
  always_comb begin
    spread = '0;
    any_set = 1'b0;
    target = 6'd30;
    case (group_select)
      GROUP_MOMENTS: begin
        for (int k = 0; k < 10; k++) begin
          spread = spread | magnitude(moments[k]);
          any_set = any_set | (moments[k] != '0);
        end
      end
      GROUP_COVARIANCE: begin
        for (int k = 0; k < 6; k++) begin
          spread = spread | magnitude(covariance[k]);
          any_set = any_set | (covariance[k] != '0);
        end
      end
      GROUP_ADJUGATE: begin
        target = 6'd15;
        for (int k = 0; k < 6; k++) begin
          spread = spread | magnitude(adjugate[k]);
          any_set = any_set | (adjugate[k] != '0);
        end
      end
      GROUP_ORIGIN: begin
        target = 6'd15;
        for (int k = 0; k < 2; k++) begin
          spread = spread | magnitude(origin[k]);
          any_set = any_set | (origin[k] != '0);
        end
      end
      GROUP_GRADIENT: begin
        target = 6'd14;
        for (int k = 0; k < 2; k++) begin
          spread = spread | magnitude(gradient[k]);
          any_set = any_set | (gradient[k] != '0);
        end
      end
      default: begin
        for (int k = 0; k < 5; k++) begin
          spread = spread | magnitude(line[k]);
          any_set = any_set | (line[k] != '0);
        end
      end
    endcase
  end

  // the spread of the group is registered at issue and measured in the execute cycle
  always_ff @(posedge clk) begin
    spread_q <= spread;
    any_set_q <= any_set;
    target_q <= target;
  end

  // The bit length is found as the highest set nibble and the highest bit within it. The
  // nibble flags are kept, because the mapper otherwise chains the 36-bit priority.
  always_comb begin
    for (int n = 0; n < NIBBLES; n++) begin
      nibble_set[n] = |spread_q[4 * n +: 4];
    end
    for (int n = 0; n < NIBBLES; n++) begin
      nibble_top[n] = nibble_set[n];
      for (int m = n + 1; m < NIBBLES; m++) begin
        nibble_top[n] = nibble_top[n] & ~nibble_set[m];
      end
    end
    top_nibble = '0;
    top_base = '0;
    for (int n = 0; n < NIBBLES; n++) begin
      top_nibble = top_nibble | ({4{nibble_top[n]}} & spread_q[4 * n +: 4]);
      top_base = top_base | ({6{nibble_top[n]}} & 6'(4 * n));
    end
    if (top_nibble[3]) begin
      bits = top_base + 6'd4;
    end else if (top_nibble[2]) begin
      bits = top_base + 6'd3;
    end else if (top_nibble[1]) begin
      bits = top_base + 6'd2;
    end else begin
      bits = top_base + 6'(top_nibble[0]);
    end
    norm_exponent = (bits > target_q) ? bits - target_q : 6'd0;
    norm_zero = ~any_set_q;
  end

  // start vector: the adjugate column with the largest diagonal entry, the first of equal ones
  always_comb begin
    a11_above_a00 = $signed(adjugate[3]) > $signed(adjugate[0]);
    a22_above_a00 = $signed(adjugate[5]) > $signed(adjugate[0]);
    a22_above_a11 = $signed(adjugate[5]) > $signed(adjugate[3]);
    if (a11_above_a00) begin
      largest = a22_above_a11 ? 2'd2 : 2'd1;
    end else begin
      largest = a22_above_a00 ? 2'd2 : 2'd0;
    end
    // the zero test of each column runs beside the comparisons, not after the select
    case (largest)
      2'd1: column_zero = (adjugate[1] == '0) && (adjugate[3] == '0) && (adjugate[4] == '0);
      2'd2: column_zero = (adjugate[2] == '0) && (adjugate[4] == '0) && (adjugate[5] == '0);
      default: column_zero = (adjugate[0] == '0) && (adjugate[1] == '0) && (adjugate[2] == '0);
    endcase
  end

  // exponent of the iterate U0..U2, held in the covariance registers
  always_comb begin
    iterate_spread = magnitude(covariance[0]) | magnitude(covariance[1]) | magnitude(covariance[2]);
    iterate_bits = bit_length(iterate_spread);
    iterate_exponent = (iterate_bits > 6'd15) ? iterate_bits - 6'd15 : 6'd0;
    iterate_zero = (covariance[0] == '0) && (covariance[1] == '0) && (covariance[2] == '0);
  end

  // window stages: the choice and its exponent, then the shift, then rounding and saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      select_valid <= vector_issue;
      shift_valid <= select_valid;
    end
  end

  // The column or iterate is chosen at issue and read from the registers a cycle later. Its
  // registers cannot change in between, because the instruction waits for their writes and
  // none issued with it or later lands before the end of that cycle.
  always_ff @(posedge clk) begin
    select_iterate_q <= select_iterate;
    column_select <= 3'(1 << largest);
    if (select_iterate) begin
      select_exponent <= iterate_exponent;
    end else begin
      select_exponent <= adjugate_exponent;
    end
  end

  always_comb begin
    if (select_iterate_q) begin
      select_value = covariance[2:0];
    end else begin
      select_value = ({3 * REGISTER_BITS{column_select[0]}} & {adjugate[2], adjugate[1], adjugate[0]})
                   | ({3 * REGISTER_BITS{column_select[1]}} & {adjugate[4], adjugate[3], adjugate[1]})
                   | ({3 * REGISTER_BITS{column_select[2]}} & {adjugate[5], adjugate[4], adjugate[2]});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      shift_value[k] <= $signed({select_value[k][REGISTER_BITS-1], select_value[k]}) >>> select_exponent;
      shift_round[k] <= (select_exponent != 6'd0) && select_value[k][select_exponent - 6'd1];
    end
    shift_exponent <= select_exponent;
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      vector_normal[k] = saturate(shift_value[k], shift_round[k]);
    end
  end

  assign vector_write = shift_valid;
  assign vector_exponent = shift_exponent;

  function automatic logic [REGISTER_BITS-1:0] magnitude(input logic [REGISTER_BITS-1:0] value);
    magnitude = value ^ {REGISTER_BITS{value[REGISTER_BITS-1]}};
  endfunction

  function automatic logic [5:0] bit_length(input logic [REGISTER_BITS-1:0] value);
    bit_length = 6'd0;
    for (int k = 0; k < REGISTER_BITS; k++) begin
      if (value[k]) begin
        bit_length = 6'(k + 1);
      end
    end
  endfunction

  // rounded 16-bit window, saturated
  function automatic logic [15:0] saturate(input logic signed [REGISTER_BITS:0] shifted, input logic round);
    logic signed [REGISTER_BITS:0] rounded;
    rounded = shifted + $signed((REGISTER_BITS+1)'(round));
    if (rounded > 37'sd32767) begin
      saturate = 16'h7fff;
    end else if (rounded < -37'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = rounded[15:0];
    end
  endfunction

endmodule
