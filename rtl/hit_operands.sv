module hit_operands
  import bf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          capture_middle,
  input  logic                          capture_first,
  input  logic                          capture_last,
  input  logic                          track_weights,
  input  logic [HIT_INDEX_WIDTH-1:0]    middle_index,
  input  logic                          read_valid,
  input  logic [HIT_INDEX_WIDTH-1:0]    read_index,
  input  logic [HIT_WIDTH-1:0]          read_hit,
  input  logic                          r_write,
  input  logic [HIT_INDEX_WIDTH-1:0]    r_write_index,
  input  logic [15:0]                   r_write_value,
  input  logic [SLOT_HITS-1:0]          kept,

  // operands of one hit, valid three cycles after its read
  output logic                          valid,
  output logic [HIT_INDEX_WIDTH-1:0]    index,
  output logic [15:0]                   x,
  output logic [15:0]                   y,
  output logic [15:0]                   r,
  output logic [15:0]                   dz,
  output logic [15:0]                   weight,
  output logic [15:0]                   weight_z,
  output logic                          hit_kept,

  // candidate constants
  output logic [4:0]                    extent,
  output logic [15:0]                   middle_weight,
  output logic [6:0][REGISTER_BITS-1:0] constants,
  output logic [SLOT_HITS-1:0]          stereo,
  output logic [SLOT_HITS-1:0][4:0]     layer
);

  logic [1:0] read_delay_valid;
  logic [1:0][HIT_INDEX_WIDTH-1:0] read_delay_index;

  logic signed [15:0] xm;
  logic signed [15:0] ym;
  logic signed [16:0] xm_negated;
  logic signed [16:0] ym_negated;
  logic signed [15:0] zm;
  logic [15:0] wm;
  logic [15:0] first_extent;
  logic [15:0] middle_weight_q;
  logic [15:0] first_weight;
  logic [4:0] e;
  logic [1:0][4:0] scale_exponent;
  logic signed [5:0] weight_shift;
  logic [15:0] weight_z_max;
  logic signed [5:0] weight_z_shift;
  logic [REGISTER_BITS-1:0] gx;
  logic [REGISTER_BITS-1:0] gy;
  logic [SLOT_HITS-1:0][14:0] r_file;

  logic signed [15:0] hit_x;
  logic signed [15:0] hit_y;
  logic signed [15:0] hit_z;
  logic [15:0] hit_w;
  logic [15:0] hit_wz;
  logic signed [15:0] dx;
  logic signed [15:0] dy;
  logic [15:0] extent_x;
  logic [15:0] extent_y;
  logic [15:0] last_extent;
  logic [15:0] largest_extent;
  logic [15:0] largest_weight;
  logic [4:0] extent_bits;
  logic [4:0] weight_bits;

  assign hit_x = read_hit[15:0];
  assign hit_y = read_hit[31:16];
  assign hit_z = read_hit[47:32];
  assign hit_w = read_hit[63:48];
  assign hit_wz = read_hit[79:64];
  assign dx = saturate16(17'($signed(hit_x)) - 17'($signed(xm)));
  assign dy = saturate16(17'($signed(hit_y)) - 17'($signed(ym)));

  // read data arrives two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay_valid <= '0;
    end else begin
      read_delay_valid <= {read_delay_valid[0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_delay_index <= {read_delay_index[0], read_index};
  end

  // Constants of the candidate from its middle, first and last hit. The extent and weight
  // exponents are bit lengths of a maximum, which equal those of the bitwise OR.
  assign extent_x = extent16(17'($signed(hit_x)) - 17'($signed(xm)), 17'($signed(xm)) - 17'($signed(hit_x)));
  assign extent_y = extent16(17'($signed(hit_y)) - 17'($signed(ym)), 17'($signed(ym)) - 17'($signed(hit_y)));
  assign last_extent = extent_x | extent_y;
  assign largest_extent = first_extent | last_extent;
  assign largest_weight = wm | first_weight | hit_w;
  assign extent_bits = bits16(largest_extent);
  assign weight_bits = bits16(largest_weight);

  always_ff @(posedge clk) begin
    if (capture_middle) begin
      xm <= hit_x;
      ym <= hit_y;
      xm_negated <= -17'(hit_x);
      ym_negated <= -17'(hit_y);
      zm <= hit_z;
      wm <= hit_w;
    end
    if (capture_first) begin
      first_extent <= last_extent;
      first_weight <= hit_w;
    end
    if (capture_last) begin
      weight_shift <= (largest_weight == 16'd0) ? -6'sd1 : 6'sd15 - 6'($signed({1'b0, weight_bits}));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      weight_z_max <= '0;
    end else if (track_weights && read_delay_valid[1]) begin
      weight_z_max <= max16(weight_z_max, hit_wz);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stereo <= '0;
    end else if (track_weights && read_delay_valid[1]) begin
      stereo[read_delay_index[1]] <= hit_wz != 16'd0;
      layer[read_delay_index[1]] <= read_hit[84:80];
    end
  end

  // x and y are scaled with their own copies of e, to keep its fanout low; e is kept too,
  // or synthesis would move its loads onto a copy
  (* keep *)
  always_ff @(posedge clk) begin
    if (capture_last) begin
      e <= (extent_bits == 5'd0) ? 5'd1 : extent_bits;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_scale_exponent
    (* keep *)
    always_ff @(posedge clk) begin
      if (capture_last) begin
        scale_exponent[copy] <= (extent_bits == 5'd0) ? 5'd1 : extent_bits;
      end
    end
  end

  // the sweep reads the z weights long after the moment pass, so the shift can be registered
  always_ff @(posedge clk) begin
    weight_z_shift <= (weight_z_max == 16'd0) ? 6'sd0 : 6'sd15 - 6'($signed({1'b0, bits16(weight_z_max)}));
  end

  // The origin in the translated and scaled frame. The middle hit is negated as it is
  // taken, so that the origin's register sees only the shift.
  always_ff @(posedge clk) begin
    gx <= origin(xm_negated, e);
    gy <= origin(ym_negated, e);
  end

  always_ff @(posedge clk) begin
    middle_weight_q <= weight_scale(wm, weight_shift);
  end

  // r of every hit, written by the moment pass; r is limited to 32767, so its sign bit is
  // not kept
  always_ff @(posedge clk) begin
    if (r_write) begin
      r_file[r_write_index] <= r_write_value[14:0];
    end
  end

  // operand stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= read_delay_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    index <= read_delay_index[1];
    x <= scale(dx, scale_exponent[0]);
    y <= scale(dy, scale_exponent[1]);
    r <= (read_delay_index[1] == middle_index) ? 16'd0 : {1'b0, r_file[read_delay_index[1]]};
    dz <= saturate16(17'($signed(hit_z)) - 17'($signed(zm)));
    weight <= weight_scale(hit_w, weight_shift);
    weight_z <= kept[read_delay_index[1]] ? weight_scale(hit_wz, weight_z_shift) : 16'd0;
    hit_kept <= kept[read_delay_index[1]];
  end

  assign extent = e;
  assign middle_weight = middle_weight_q;
  // XM, YM, ZM, GX, GY, EXPE, SHW in register order
  assign constants = {REGISTER_BITS'(weight_shift), REGISTER_BITS'(e), gy, gx,
                      REGISTER_BITS'(zm), REGISTER_BITS'(ym), REGISTER_BITS'(xm)};

  function automatic logic [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -17'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  function automatic logic [15:0] max16(input logic [15:0] a, input logic [15:0] b);
    max16 = (a > b) ? a : b;
  endfunction

  function automatic logic [4:0] bits16(input logic [15:0] value);
    bits16 = 5'd0;
    for (int k = 0; k < 16; k++) begin
      if (value[k]) begin
        bits16 = 5'(k + 1);
      end
    end
  endfunction

  // translated coordinate scaled to 2^(15 - e), rounded when e is 16
  function automatic logic [15:0] scale(input logic signed [15:0] value, input logic [4:0] exponent);
    logic signed [31:0] wide;
    if (exponent == 5'd16) begin
      wide = (32'($signed(value)) + 32'sd1) >>> 1;
    end else begin
      wide = 32'($signed(value)) <<< (5'd15 - exponent);
    end
    if (wide > 32'sd32767) begin
      scale = 16'h7fff;
    end else if (wide < -32'sd32768) begin
      scale = 16'h8000;
    end else begin
      scale = wide[15:0];
    end
  endfunction

  // weight in 15 bits: shifted left, or halved with rounding, then limited
  function automatic logic [15:0] weight_scale(input logic [15:0] value, input logic signed [5:0] shift);
    logic [31:0] wide;
    if (shift < 0) begin
      wide = (32'(value) + 32'd1) >> 1;
    end else begin
      wide = 32'(value) << shift;
    end
    weight_scale = (wide > 32'd32767) ? 16'd32767 : wide[15:0];
  endfunction

  // -((m + 1) >>> 1) equals (-m) >>> 1
  function automatic logic [REGISTER_BITS-1:0] origin(input logic signed [16:0] negated, input logic [4:0] exponent);
    if (exponent == 5'd16) begin
      origin = REGISTER_BITS'(negated >>> 1);
    end else begin
      origin = REGISTER_BITS'(negated) <<< (5'd15 - exponent);
    end
  endfunction

  // magnitude of a translated coordinate after saturation to 16 bits, from the difference
  // and its negation formed side by side
  function automatic logic [15:0] extent16(input logic signed [16:0] difference, input logic signed [16:0] negated);
    if (!difference[16]) begin
      extent16 = difference[15] ? 16'h7fff : difference[15:0];
    end else begin
      extent16 = (negated[16] | negated[15]) ? 16'h8000 : negated[15:0];
    end
  endfunction

endmodule
