module reorder_buffer
  import bf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [ENGINES-1:0]        fit_valid,
  input  logic [TAG_WIDTH-1:0]      fit_tag [ENGINES],
  input  logic [FIT_WIDTH-1:0]      fit_data [ENGINES],
  input  logic                      number_write,
  input  logic [TAG_WIDTH-1:0]      number_tag,
  input  logic [CAND_NUM_WIDTH-1:0] number_data,
  output logic                      result_load,
  output logic [RESULT_WIDTH-1:0]   result_data,
  input  logic                      result_taken,
  output logic                      tag_release,
  output logic [31:0]               results_out
);

  localparam int TAGS = 1 << TAG_WIDTH;

  // the egress holds two results, and a read reaches it three cycles after it is issued
  localparam int CREDITS = 2;

  // present bits looked up as rows and columns of the tag
  localparam int COLUMN_BITS = TAG_WIDTH / 2;
  localparam int COLUMNS = 1 << COLUMN_BITS;
  localparam int ROWS = TAGS / COLUMNS;

  // fit memories, 32 bits each
  localparam int FIT_MEMORIES = FIT_WIDTH / 32;

  logic [ENGINES-1:0] hold_valid;
  logic [ENGINES-1:0] hold_next;
  logic [TAG_WIDTH-1:0] hold_tag [ENGINES];
  logic [FIT_WIDTH-1:0] hold_fit [ENGINES];
  logic [1:0] last_grant;
  logic [1:0] last_next;
  logic [ENGINES-1:0] grant;
  logic [ENGINES-1:0] grant_next;
  logic [1:0] grant_index;
  logic [1:0] upper_first;
  logic [1:0][FIT_MEMORIES-1:0] lower_held;
  logic [1:0][FIT_MEMORIES-1:0] upper_held;
  logic [1:0][FIT_MEMORIES-1:0] upper_first_held;
  logic [1:0][FIT_MEMORIES-1:0] side_upper;
  logic [TAG_WIDTH-1:0] drain_tag;
  logic [FIT_WIDTH-1:0] side_fit [2];
  logic write_valid;
  logic write_east;
  logic [TAG_WIDTH-1:0] write_tag;
  logic [FIT_WIDTH-1:0] write_fit;
  logic [TAGS-1:0] fit_present;
  logic [TAG_WIDTH-1:0] head;
  logic [TAG_WIDTH-1:0] head_after;
  logic [TAG_WIDTH-1:0] read_tag;
  logic [ROWS-1:0] after_row;
  logic [COLUMNS-1:0] after_column;
  logic after_present;
  logic head_present;
  logic head_present_next;
  logic [3:0] read_enable;
  logic [1:0] credits;
  logic read;
  logic read_pending;
  logic [FIT_WIDTH-1:0] fit_read;
  logic [31:0] number_read;

  // fit holding registers, one per engine
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (fit_valid[e]) begin
        hold_tag[e] <= fit_tag[e];
        hold_fit[e] <= fit_data[e];
      end
    end
  end

  // drain arbiter, round-robin after the last grant
  // Each holding register is served within four cycles, ahead of its engine's next fit
  // pulse. The grant is decided a cycle ahead from the next flags.
  always_comb begin
    logic [1:0] engine;
    hold_next = fit_valid | (hold_valid & ~grant);
    grant_index = 2'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (grant[e]) begin
        grant_index = 2'(e);
      end
    end
    last_next = |grant ? grant_index : last_grant;
    grant_next = '0;
    upper_first = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      engine = last_next + step[1:0];
      upper_first[engine[0]] = engine[1];
      if (hold_next[engine]) begin
        grant_next = '0;
        grant_next[engine] = 1'b1;
      end
    end
  end

  // side choice of the current grant
  // A side's drain register needs only which of its two engines is granted. That is the
  // upper one when it has a fit held and the lower one has none or comes later in the
  // round-robin order, which follows from copies of the flags that the grant was decided
  // from. The copies sit by each fit memory's slice of the drain registers, and their
  // inputs pass no arbiter logic, because the engines' fit pulses arrive late. keep stops
  // synthesis from merging the equal copies.
  for (genvar side = 0; side < 2; side++) begin : g_side_select
    for (genvar memory = 0; memory < FIT_MEMORIES; memory++) begin : g_memory
      (* keep *)
      always_ff @(posedge clk) begin
        lower_held[side][memory] <= hold_next[side];
        upper_held[side][memory] <= hold_next[side + 2];
        upper_first_held[side][memory] <= upper_first[side];
      end

      assign side_upper[side][memory] = upper_held[side][memory]
                                        & (~lower_held[side][memory] | upper_first_held[side][memory]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      grant <= '0;
      last_grant <= 2'd3;
      write_valid <= 1'b0;
      write_east <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      grant <= grant_next;
      last_grant <= last_next;
      write_valid <= |grant;
      write_east <= grant[1] | grant[3];
    end
  end

  // drain registers
  // Engines 0 and 2 have their port gaps in the west half of the spine and engines 1 and 3
  // in the east half. Each side drains its fits into its own register, so only the
  // registered 2:1 choice below crosses the spine to the memories. The side registers load
  // on every edge, because a drained fit is written at the next edge and not read again.
  // The 8-bit tag is registered once, because it also addresses the valid bits in the
  // middle.
  assign drain_tag = hold_tag[grant_index];

  always_ff @(posedge clk) begin
    if (|grant) begin
      write_tag <= drain_tag;
    end
    for (int side = 0; side < 2; side++) begin
      for (int memory = 0; memory < FIT_MEMORIES; memory++) begin
        side_fit[side][32 * memory +: 32] <= side_upper[side][memory] ? hold_fit[side + 2][32 * memory +: 32]
                                                                      : hold_fit[side][32 * memory +: 32];
      end
    end
  end

  assign write_fit = write_east ? side_fit[1] : side_fit[0];

  // storage, one word per tag
  sram_2p u_rob0 (
    .clk_a(clk),
    .a_write(write_valid),
    .a_addr(write_tag),
    .a_data(write_fit[31:0]),
    .a_mask('1),
    .clk_b(clk),
    .b_read(read_enable[0]),
    .b_addr(head),
    .b_data(fit_read[31:0])
  );

  sram_2p u_rob1 (
    .clk_a(clk),
    .a_write(write_valid),
    .a_addr(write_tag),
    .a_data(write_fit[63:32]),
    .a_mask('1),
    .clk_b(clk),
    .b_read(read_enable[1]),
    .b_addr(head),
    .b_data(fit_read[63:32])
  );

  sram_2p u_rob2 (
    .clk_a(clk),
    .a_write(write_valid),
    .a_addr(write_tag),
    .a_data(write_fit[95:64]),
    .a_mask('1),
    .clk_b(clk),
    .b_read(read_enable[2]),
    .b_addr(head),
    .b_data(fit_read[95:64])
  );

  sram_2p u_rob3 (
    .clk_a(clk),
    .a_write(number_write),
    .a_addr(number_tag),
    .a_data({16'd0, number_data}),
    .a_mask('1),
    .clk_b(clk),
    .b_read(read_enable[3]),
    .b_addr(head),
    .b_data(number_read)
  );

  // in-order read from the head tag
  // A tag is marked present in the cycle its fit is written, so the read of it starts one
  // cycle after the write. head_present is fit_present[head] kept as a flop. credits
  // leaves out the transfer of the cycle before, which tag_release still holds and which
  // is added back here, so that res_ready reaches only the egress and tag_release.
  assign read = head_present & ((credits != 2'd0) | tag_release);

  // The tag after the head is also kept one-hot by row and column, so that its present bit
  // is an AND-OR of the flops with no wide decoder ahead of it.
  always_comb begin
    after_present = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        after_present = after_present | (after_row[row] & after_column[column] & fit_present[row * COLUMNS + column]);
      end
    end
  end

  always_comb begin
    if (read) begin
      head_present_next = after_present | (write_valid && write_tag == head_after);
    end else begin
      head_present_next = head_present | (write_valid && write_tag == head);
    end
  end

  // Each memory reads the head tag while its fit is present, whether or not the egress has
  // room, so that its read enable is a flop beside it. A read without room is simply
  // repeated, and only a read that issues is followed by result_load. keep stops
  // synthesis from merging the equal copies with each other and with head_present.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_present <= 1'b0;
    end else begin
      head_present <= head_present_next;
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_read_enable
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[memory] <= 1'b0;
      end else begin
        read_enable[memory] <= head_present_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_present <= '0;
      head <= '0;
      read_tag <= '0;
      head_after <= TAG_WIDTH'(1);
      after_row <= ROWS'(1);
      after_column <= COLUMNS'(2);
      credits <= 2'(CREDITS);
      read_pending <= 1'b0;
      result_load <= 1'b0;
      tag_release <= 1'b0;
      results_out <= '0;
    end else begin
      if (write_valid) begin
        fit_present[write_tag] <= 1'b1;
      end
      // A read tag's present bit is cleared a cycle after the read, to keep the late read
      // off the 256 bits. Nothing looks at the bit in between, because the head has moved
      // on and the tag is not allocated again before its result has left.
      if (read_pending) begin
        fit_present[read_tag] <= 1'b0;
      end
      if (read) begin
        read_tag <= head;
        head <= head_after;
        head_after <= head_after + 1'b1;
        after_column <= {after_column[COLUMNS-2:0], after_column[COLUMNS-1]};
        if (after_column[COLUMNS-1]) begin
          after_row <= {after_row[ROWS-2:0], after_row[ROWS-1]};
        end
      end
      credits <= credits - {1'b0, read} + {1'b0, tag_release};
      read_pending <= read;
      result_load <= read_pending;

      // the tag and the result counter follow a transfer one cycle later, to keep them
      // off the res_ready input path
      tag_release <= result_taken;
      if (tag_release) begin
        results_out[15:0] <= results_out[15:0] + 1'b1;
      end
      if (tag_release && &results_out[15:0]) begin
        results_out[31:16] <= results_out[31:16] + 1'b1;
      end
    end
  end

  assign result_data = {number_read[15:0], fit_read};

endmodule
