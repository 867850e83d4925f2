module hit_store
  import bf_pkg::*;
(
  input  logic                       clk_ingress,
  input  logic                       store_write,
  input  logic [7:0]                 store_addr,
  input  logic [HIT_WIDTH-1:0]       store_hit,
  input  logic                       clk_fit,
  input  logic                       read_en,
  input  logic [7:0]                 read_base,
  input  logic [HIT_INDEX_WIDTH-1:0] read_index,
  output logic [HIT_WIDTH-1:0]       read_hit
);

  logic [7:0] read_addr;
  logic [31:0] xy_read;
  logic [31:0] z_read;
  logic [31:0] weight_read;

  // the slot's first address, slot * 24, is formed when the candidate is taken
  assign read_addr = read_base + {3'd0, read_index};

  // {y, x}
  sram_2p u_coord_xy (
    .clk_a(clk_ingress),
    .a_write(store_write),
    .a_addr(store_addr),
    .a_data(store_hit[31:0]),
    .a_mask('1),
    .clk_b(clk_fit),
    .b_read(read_en),
    .b_addr(read_addr),
    .b_data(xy_read)
  );

  // {layer, z}
  sram_2p u_coord_z (
    .clk_a(clk_ingress),
    .a_write(store_write),
    .a_addr(store_addr),
    .a_data({11'd0, store_hit[84:80], store_hit[47:32]}),
    .a_mask('1),
    .clk_b(clk_fit),
    .b_read(read_en),
    .b_addr(read_addr),
    .b_data(z_read)
  );

  // {z weight, r-phi weight}
  sram_2p u_weight (
    .clk_a(clk_ingress),
    .a_write(store_write),
    .a_addr(store_addr),
    .a_data(store_hit[79:48]),
    .a_mask('1),
    .clk_b(clk_fit),
    .b_read(read_en),
    .b_addr(read_addr),
    .b_data(weight_read)
  );

  assign read_hit = {z_read[20:16], weight_read, z_read[15:0], xy_read};

endmodule
