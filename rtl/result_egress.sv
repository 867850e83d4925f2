module result_egress
  import bf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    result_load,
  input  logic [RESULT_WIDTH-1:0] result_data,
  output logic                    result_taken,
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [RESULT_WIDTH-1:0] res_data
);

  // one slice of res_data for each reorder memory, 32 bits from each
  localparam int SLICES = 4;
  localparam int SLICE_WIDTH = 32;

  logic [RESULT_WIDTH-1:0] entry [2];
  logic write_position;
  logic [SLICES-1:0] read_position;
  logic [1:0] count;
  logic [1:0] count_next;

  // the reorder buffer issues a read only against a free entry, so a load always finds room
  assign result_taken = res_valid & res_ready;
  assign count_next = count + {1'b0, result_load} - {1'b0, result_taken};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      res_valid <= 1'b0;
      write_position <= 1'b0;
    end else begin
      count <= count_next;
      res_valid <= count_next != 2'd0;
      if (result_load) begin
        write_position <= ~write_position;
      end
    end
  end

  // two entries in a ring
  // res_data is taken from the head entry through multiplexers selected by flops, so
  // res_ready reaches only the pointer and count flops and none of the 112-bit enables.
  always_ff @(posedge clk) begin
    if (result_load) begin
      entry[write_position] <= result_data;
    end
  end

  // Each slice of res_data has its own copy of the read position beside its multiplexers,
  // which keeps the select off a buffer tree on the output path. The slices follow the
  // memories, because the memories lie along the whole spine and so do their entries.
  // keep stops synthesis from merging the equal copies.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_read_slice
    localparam int LOW = slice * SLICE_WIDTH;
    localparam int WIDTH = (slice == SLICES - 1) ? RESULT_WIDTH - LOW : SLICE_WIDTH;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_position[slice] <= 1'b0;
      end else if (result_taken) begin
        read_position[slice] <= ~read_position[slice];
      end
    end

    assign res_data[LOW +: WIDTH] = entry[read_position[slice]][LOW +: WIDTH];
  end

endmodule
