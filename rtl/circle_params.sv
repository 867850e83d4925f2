module circle_params
  import bf_pkg::*;
(
  input  logic [5:0]               op,
  input  logic [15:0]              a,
  input  logic [15:0]              a_negated,
  input  logic [5:0]               rsqrt_index,
  input  logic [5:0]               asin_index,
  input  logic                     near_axis,
  input  logic                     cosine_negative,
  input  logic                     sine_negative,
  output logic [REGISTER_BITS-1:0] result
);

  logic [14:0] rsqrt_seed;
  logic [13:0] asin_base;
  logic [14:0] asin_slope;
  logic [1:0] offset;
  logic subtract;
  logic [15:0] turned;
  logic [15:0] angle;

  // rsqrt seed: 1/(4 sqrt(m/2^30)) in Q0.15 for m in [2^28, 2^30)
  always_comb begin
    case (rsqrt_index)
      6'd16: rsqrt_seed = 15'd16134;
      6'd17: rsqrt_seed = 15'd15666;
      6'd18: rsqrt_seed = 15'd15237;
      6'd19: rsqrt_seed = 15'd14841;
      6'd20: rsqrt_seed = 15'd14474;
      6'd21: rsqrt_seed = 15'd14134;
      6'd22: rsqrt_seed = 15'd13816;
      6'd23: rsqrt_seed = 15'd13519;
      6'd24: rsqrt_seed = 15'd13240;
      6'd25: rsqrt_seed = 15'd12978;
      6'd26: rsqrt_seed = 15'd12731;
      6'd27: rsqrt_seed = 15'd12497;
      6'd28: rsqrt_seed = 15'd12276;
      6'd29: rsqrt_seed = 15'd12066;
      6'd30: rsqrt_seed = 15'd11867;
      6'd31: rsqrt_seed = 15'd11677;
      6'd32: rsqrt_seed = 15'd11496;
      6'd33: rsqrt_seed = 15'd11323;
      6'd34: rsqrt_seed = 15'd11158;
      6'd35: rsqrt_seed = 15'd10999;
      6'd36: rsqrt_seed = 15'd10848;
      6'd37: rsqrt_seed = 15'd10702;
      6'd38: rsqrt_seed = 15'd10562;
      6'd39: rsqrt_seed = 15'd10428;
      6'd40: rsqrt_seed = 15'd10298;
      6'd41: rsqrt_seed = 15'd10173;
      6'd42: rsqrt_seed = 15'd10053;
      6'd43: rsqrt_seed = 15'd9937;
      6'd44: rsqrt_seed = 15'd9824;
      6'd45: rsqrt_seed = 15'd9716;
      6'd46: rsqrt_seed = 15'd9611;
      6'd47: rsqrt_seed = 15'd9509;
      6'd48: rsqrt_seed = 15'd9410;
      6'd49: rsqrt_seed = 15'd9315;
      6'd50: rsqrt_seed = 15'd9222;
      6'd51: rsqrt_seed = 15'd9132;
      6'd52: rsqrt_seed = 15'd9045;
      6'd53: rsqrt_seed = 15'd8960;
      6'd54: rsqrt_seed = 15'd8877;
      6'd55: rsqrt_seed = 15'd8797;
      6'd56: rsqrt_seed = 15'd8719;
      6'd57: rsqrt_seed = 15'd8643;
      6'd58: rsqrt_seed = 15'd8568;
      6'd59: rsqrt_seed = 15'd8496;
      6'd60: rsqrt_seed = 15'd8426;
      6'd61: rsqrt_seed = 15'd8357;
      6'd62: rsqrt_seed = 15'd8290;
      6'd63: rsqrt_seed = 15'd8224;
      default: rsqrt_seed = 15'd16134;
    endcase
  end

  // asin of x in [0, 0.7072) in units of pi/2^15: base and slope per 512 steps of x
  always_comb begin
    case (asin_index)
      6'd0: asin_base = 14'd0;
      6'd1: asin_base = 14'd163;
      6'd2: asin_base = 14'd326;
      6'd3: asin_base = 14'd489;
      6'd4: asin_base = 14'd652;
      6'd5: asin_base = 14'd816;
      6'd6: asin_base = 14'd979;
      6'd7: asin_base = 14'd1143;
      6'd8: asin_base = 14'd1307;
      6'd9: asin_base = 14'd1472;
      6'd10: asin_base = 14'd1636;
      6'd11: asin_base = 14'd1802;
      6'd12: asin_base = 14'd1967;
      6'd13: asin_base = 14'd2134;
      6'd14: asin_base = 14'd2300;
      6'd15: asin_base = 14'd2468;
      6'd16: asin_base = 14'd2636;
      6'd17: asin_base = 14'd2804;
      6'd18: asin_base = 14'd2974;
      6'd19: asin_base = 14'd3144;
      6'd20: asin_base = 14'd3315;
      6'd21: asin_base = 14'd3487;
      6'd22: asin_base = 14'd3660;
      6'd23: asin_base = 14'd3834;
      6'd24: asin_base = 14'd4009;
      6'd25: asin_base = 14'd4186;
      6'd26: asin_base = 14'd4364;
      6'd27: asin_base = 14'd4543;
      6'd28: asin_base = 14'd4723;
      6'd29: asin_base = 14'd4905;
      6'd30: asin_base = 14'd5089;
      6'd31: asin_base = 14'd5274;
      6'd32: asin_base = 14'd5461;
      6'd33: asin_base = 14'd5651;
      6'd34: asin_base = 14'd5842;
      6'd35: asin_base = 14'd6035;
      6'd36: asin_base = 14'd6231;
      6'd37: asin_base = 14'd6430;
      6'd38: asin_base = 14'd6631;
      6'd39: asin_base = 14'd6835;
      6'd40: asin_base = 14'd7042;
      6'd41: asin_base = 14'd7252;
      6'd42: asin_base = 14'd7466;
      6'd43: asin_base = 14'd7684;
      6'd44: asin_base = 14'd7907;
      6'd45: asin_base = 14'd8133;
      default: asin_base = 14'd0;
    endcase
  end

  always_comb begin
    case (asin_index)
      6'd0: asin_slope = 15'd10431;
      6'd1: asin_slope = 15'd10433;
      6'd2: asin_slope = 15'd10438;
      6'd3: asin_slope = 15'd10446;
      6'd4: asin_slope = 15'd10456;
      6'd5: asin_slope = 15'd10469;
      6'd6: asin_slope = 15'd10485;
      6'd7: asin_slope = 15'd10503;
      6'd8: asin_slope = 15'd10524;
      6'd9: asin_slope = 15'd10547;
      6'd10: asin_slope = 15'd10574;
      6'd11: asin_slope = 15'd10603;
      6'd12: asin_slope = 15'd10635;
      6'd13: asin_slope = 15'd10671;
      6'd14: asin_slope = 15'd10709;
      6'd15: asin_slope = 15'd10751;
      6'd16: asin_slope = 15'd10795;
      6'd17: asin_slope = 15'd10844;
      6'd18: asin_slope = 15'd10896;
      6'd19: asin_slope = 15'd10951;
      6'd20: asin_slope = 15'd11011;
      6'd21: asin_slope = 15'd11074;
      6'd22: asin_slope = 15'd11142;
      6'd23: asin_slope = 15'd11214;
      6'd24: asin_slope = 15'd11291;
      6'd25: asin_slope = 15'd11372;
      6'd26: asin_slope = 15'd11459;
      6'd27: asin_slope = 15'd11551;
      6'd28: asin_slope = 15'd11649;
      6'd29: asin_slope = 15'd11754;
      6'd30: asin_slope = 15'd11865;
      6'd31: asin_slope = 15'd11983;
      6'd32: asin_slope = 15'd12108;
      6'd33: asin_slope = 15'd12242;
      6'd34: asin_slope = 15'd12384;
      6'd35: asin_slope = 15'd12536;
      6'd36: asin_slope = 15'd12698;
      6'd37: asin_slope = 15'd12872;
      6'd38: asin_slope = 15'd13058;
      6'd39: asin_slope = 15'd13257;
      6'd40: asin_slope = 15'd13471;
      6'd41: asin_slope = 15'd13702;
      6'd42: asin_slope = 15'd13951;
      6'd43: asin_slope = 15'd14221;
      6'd44: asin_slope = 15'd14514;
      6'd45: asin_slope = 15'd14833;
      default: asin_slope = 15'd0;
    endcase
  end

  // Octant fix of the base angle from the signs and order of cosine and sine: a or -a plus
  // a multiple of 2^14. The negation comes from the ALU's negate tree, so only the two top
  // bits need an add.
  always_comb begin
    case ({cosine_negative, near_axis})
      2'b01: begin
        offset = 2'd0;
        subtract = 1'b0;
      end
      2'b00: begin
        offset = 2'd1;
        subtract = 1'b1;
      end
      2'b11: begin
        offset = 2'd2;
        subtract = 1'b1;
      end
      default: begin
        offset = 2'd1;
        subtract = 1'b0;
      end
    endcase
    if (sine_negative) begin
      offset = -offset;
      subtract = ~subtract;
    end
    turned = subtract ? a_negated : a;
    angle = {turned[15:14] + offset, turned[13:0]};
  end

  always_comb begin
    case (op)
      OP_TAB: result = {6'd0, rsqrt_seed, 15'd0};
      OP_ATAB: result = {22'd0, asin_base};
      OP_ASLP: result = {21'd0, asin_slope};
      OP_FRAC: result = {27'd0, a[8:0]};
      default: result = {{20{angle[15]}}, angle};
    endcase
  end

endmodule
