module engine_sequencer
  import bf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // queued candidates
  input  logic                          cand_valid,
  input  logic [SLOT_WIDTH-1:0]         cand_slot,
  input  logic [HIT_INDEX_WIDTH-1:0]    cand_count,
  input  logic                          cand_overflow,
  input  logic [TAG_WIDTH-1:0]          cand_tag,
  output logic                          cand_take,

  // configuration, sampled when a candidate is taken
  input  logic [15:0]                   cfg_cut,
  input  logic [2:0]                    cfg_iterations,
  input  logic [1:0]                    cfg_refit_limit,

  // scalar unit
  output logic                          start,
  output logic [HIT_INDEX_WIDTH-1:0]    count,
  output logic                          short_candidate,
  output logic [2:0]                    iterations,
  output logic [REGISTER_BITS-1:0]      cut_scaled,
  output logic                          refit,
  output logic                          drop_allowed,
  output logic                          stereo_enough,
  output logic                          done_hold,
  input  logic                          drop,
  output logic                          drop_start,
  input  logic                          done,
  input  logic [HIT_INDEX_WIDTH-1:0]    worst_index,
  input  logic [SLOT_HITS-1:0]          stereo,
  input  logic [SLOT_HITS-1:0][4:0]     layer,

  // hit reads of the passes
  input  logic [2:0]                    pass_read_en,
  input  logic [2:0][HIT_INDEX_WIDTH-1:0] pass_read_index,
  output logic                          read_en,
  output logic [SLOT_WIDTH-1:0]         read_slot,
  output logic [HIT_INDEX_WIDTH-1:0]    read_index,

  output logic [SLOT_HITS-1:0]          kept,
  output logic [SLOT_HITS-1:0]          mask,
  output logic                          overflow,
  output logic [TAG_WIDTH-1:0]          tag,
  output logic                          busy
);

  logic running;
  logic [SLOT_WIDTH-1:0] slot;
  logic [1:0] refit_limit;
  logic [1:0] refits;
  logic [2:0] pulse_age;
  logic [4:0] stereo_kept;

  assign cand_take = cand_valid & ~running;

  // the candidate starts the cycle after its take, from registered count and slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= cand_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= '0;
      count <= '0;
      overflow <= 1'b0;
      tag <= '0;
      iterations <= ITERATIONS_DEFAULT;
      refit_limit <= REFIT_LIMIT_DEFAULT;
      cut_scaled <= '0;
      refits <= '0;
      kept <= '0;
    end else if (cand_take) begin
      running <= 1'b1;
      slot <= cand_slot;
      count <= cand_count;
      overflow <= cand_overflow;
      tag <= cand_tag;
      iterations <= cfg_iterations;
      refit_limit <= (cfg_refit_limit == 2'd3) ? 2'd2 : cfg_refit_limit;
      cut_scaled <= {6'd0, cfg_cut, 14'd0};
      refits <= '0;
      kept <= SLOT_HITS'((25'd1 << cand_count) - 25'd1);
    end else begin
      if (done) begin
        running <= 1'b0;
      end
      if (drop) begin
        refits <= refits + 1'b1;
      end
      if (drop_start) begin
        kept[worst_index] <= 1'b0;
      end
    end
  end

  // The drop pass starts from the registered drop decision, in the cycle the branch to
  // the refit issues, to keep the comparison off the hit store's read address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_start <= 1'b0;
    end else begin
      drop_start <= drop;
    end
  end

  assign short_candidate = count < 5'd3;
  assign refit = refits != 2'd0;
  assign drop_allowed = (refits < refit_limit) && ((count - 5'(refits)) > 5'd3);
  assign busy = running;

  always_comb begin
    stereo_kept = '0;
    for (int k = 0; k < SLOT_HITS; k++) begin
      stereo_kept = stereo_kept + 5'(stereo[k] & kept[k]);
    end
  end

  assign stereo_enough = stereo_kept >= 5'd2;

  always_comb begin
    mask = '0;
    for (int k = 0; k < SLOT_HITS; k++) begin
      if (kept[k]) begin
        mask[layer[k]] = 1'b1;
      end
    end
  end

  // fit pulses stay at least FIT_PULSE_SPACING cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_age <= 3'd7;
    end else if (done) begin
      pulse_age <= '0;
    end else if (pulse_age != 3'd7) begin
      pulse_age <= pulse_age + 1'b1;
    end
  end

  assign done_hold = pulse_age < 3'(FIT_PULSE_SPACING - 1);

  // one pass reads at a time
  always_comb begin
    read_en = |pass_read_en;
    read_slot = slot;
    read_index = '0;
    for (int k = 0; k < 3; k++) begin
      if (pass_read_en[k]) begin
        read_index = pass_read_index[k];
      end
    end
  end

endmodule
