module dispatcher
  import bf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ctrl_rst_n,
  input  logic                         beat_valid,
  input  logic                         beat_last,
  input  logic [100:0]                 beat,
  output logic                         beat_take,
  input  logic [ENGINES-1:0]           enable_setting,
  input  logic [ENGINES-1:0]           fit_valid,
  input  logic                         tag_release,
  output logic [ENGINES-1:0]           wr_valid,
  output logic                         wr_last,
  output logic [TAG_WIDTH-1:0]         wr_tag,
  output logic [HIT_WIDTH-1:0]         wr_hit,
  output logic                         number_write,
  output logic [CAND_NUM_WIDTH-1:0]    number_data,
  output logic [TAG_WIDTH:0]           tags_in_use,
  output logic                         tags_empty,
  output logic [4*ENGINES-1:0]         outstanding_status,
  output logic [31:0]                  candidates_in
);

  localparam int PAIRS = ENGINES * (ENGINES - 1) / 2;
  localparam int FIRST [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int SECOND [PAIRS] = '{1, 2, 3, 2, 3, 3};

  // the relation of a pair of counts is one-hot over the difference of the first count
  // less the second: bit 0 for -3 or less, bits 1 to 5 for -2 to 2, none for 3 or more
  localparam int CLASSES = 6;
  localparam int LEVEL = 3;

  logic [ENGINES-1:0] engine_enable;
  logic [OUTSTANDING_WIDTH-1:0] outstanding [ENGINES];
  logic [OUTSTANDING_WIDTH-1:0] outstanding_held [ENGINES];
  logic [ENGINES-1:0] fit_seen;
  logic [ENGINES-1:0] raise_seen;
  logic [ENGINES-1:0] below_nine;
  logic [ENGINES-1:0] at_nine;
  logic signed [OUTSTANDING_WIDTH+1:0] difference [PAIRS];
  logic [CLASSES-1:0] relation [PAIRS];
  logic signed [2:0] step [ENGINES];
  logic signed [2:0] shift [PAIRS];
  logic [ENGINES-1:0] available;
  logic [PAIRS-1:0] rotation_first;
  logic [PAIRS-1:0] ahead;
  logic [ENGINES-1:0] wins;
  logic [ENGINES-1:0] raise;
  logic [1:0] last_engine;
  logic [1:0] chosen_engine;
  logic [1:0] target_engine;
  logic write_strobe;
  logic [1:0] write_engine;
  logic [TAG_WIDTH-1:0] tags_given;
  logic [TAG_WIDTH:0] tags_held;
  logic held_zero;
  logic held_one;
  logic release_seen;
  logic open;
  logic first;
  logic tag_free;
  logic engine_free;
  logic start;

  function automatic logic [CLASSES-1:0] classify(input logic signed [OUTSTANDING_WIDTH+1:0] value);
    classify[0] = value <= -3;
    for (int k = 1; k < CLASSES; k++) begin
      classify[k] = value == k - LEVEL;
    end
  endfunction

  // engine enables on the core clock
  // The register sits here rather than in control_regs, so the choice below starts from a
  // local flop. The control reset reaches it synchronously, because an asynchronous set
  // would change the choice at an untimed point in the cycle while the core registers
  // that take it keep running. On the gated datapath clock it follows the setting only
  // while that clock runs, which is enough, because the gate is open at the edge that
  // takes a first beat and at every edge after.
  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      engine_enable <= ENABLE_DEFAULT;
    end else begin
      engine_enable <= enable_setting;
    end
  end

  // engine choice
  // The pair relations and the room flags are registered from the counts alone, so no
  // late signal reaches them. The dispatch and the fit pulses of the cycle before, which
  // the counts already hold, are registered as raise_seen and fit_seen and folded in
  // here. This gives the same choice as comparing the counts themselves.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      available[e] = engine_enable[e] & (fit_seen[e] | below_nine[e] | (at_nine[e] & ~raise_seen[e]));
      step[e] = $signed({2'b00, raise_seen[e]}) - $signed({2'b00, fit_seen[e]});
    end

    // the first engine of a pair is ahead when its count is lower, or equal and it comes
    // first in round-robin order after the last engine chosen
    for (int p = 0; p < PAIRS; p++) begin
      rotation_first[p] = !(last_engine >= 2'(FIRST[p]) && last_engine < 2'(SECOND[p]));
      shift[p] = step[FIRST[p]] - step[SECOND[p]];
      ahead[p] = 1'b0;
      for (int k = 0; k < CLASSES; k++) begin
        if (k < LEVEL - shift[p]) begin
          ahead[p] = ahead[p] | relation[p][k];
        end else if (k == LEVEL - shift[p]) begin
          ahead[p] = ahead[p] | (relation[p][k] & rotation_first[p]);
        end
      end
    end

    wins = available;
    for (int p = 0; p < PAIRS; p++) begin
      wins[FIRST[p]] = wins[FIRST[p]] & (ahead[p] | ~available[SECOND[p]]);
      wins[SECOND[p]] = wins[SECOND[p]] & (~ahead[p] | ~available[FIRST[p]]);
    end

    chosen_engine = 2'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (wins[e]) begin
        chosen_engine = 2'(e);
      end
    end
  end

  assign engine_free = |available;

  // tag counts
  // The counters take each dispatch and release a cycle late, from number_write and
  // release_seen, so that start meets no carry chain. The counts of this cycle add those
  // two flops back. A full set of tags is the only count with bit 8 set.
  assign tags_in_use = tags_held + {{TAG_WIDTH{1'b0}}, number_write} - {{TAG_WIDTH{1'b0}}, release_seen};
  assign tag_free = ~(~release_seen & (tags_held[TAG_WIDTH] | (number_write & (&tags_held[TAG_WIDTH-1:0]))));

  // The clock gate's enable reads tags_empty, and the gate takes its clock
  // about 2.3 ns before these flops, so the count is compared with 0 and 1 a
  // cycle ahead into held_zero and held_one, and only the two late flops are
  // folded in here.
  assign tags_empty = (held_zero & (number_write == release_seen)) | (held_one & release_seen & ~number_write);

  assign first = ~open;
  assign beat_take = beat_valid & (open | (engine_free & tag_free));
  assign start = beat_take & first;
  assign target_engine = first ? chosen_engine : last_engine;
  assign raise = start ? wins : '0;

  // candidate state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      last_engine <= 2'd3;
      tags_given <= '0;
      tags_held <= '0;
      held_zero <= 1'b1;
      held_one <= 1'b0;
      release_seen <= 1'b0;
      candidates_in <= '0;
    end else begin
      if (beat_take) begin
        open <= ~beat_last;
      end
      if (start) begin
        last_engine <= chosen_engine;
      end
      release_seen <= tag_release;
      tags_held <= tags_in_use;
      held_zero <= tags_in_use == '0;
      held_one <= tags_in_use == (TAG_WIDTH+1)'(1);
      if (number_write) begin
        tags_given <= tags_given + 1'b1;
      end
      // two halves, so that the upper carry is a 16-input AND and not a 32-bit ripple
      if (number_write) begin
        candidates_in[15:0] <= candidates_in[15:0] + 1'b1;
      end
      if (number_write && &candidates_in[15:0]) begin
        candidates_in[31:16] <= candidates_in[31:16] + 1'b1;
      end
    end
  end

  // outstanding candidates per engine, and the choice state for the next cycle
  // Like the tag counters, the held counts take each dispatch and fit pulse a cycle late,
  // and the counts of this cycle add raise_seen and fit_seen back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        outstanding_held[e] <= '0;
      end
      fit_seen <= '0;
      raise_seen <= '0;
      below_nine <= '1;
      at_nine <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        relation[p] <= classify('0);
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        outstanding_held[e] <= outstanding[e];
        below_nine[e] <= outstanding[e] < OUTSTANDING_WIDTH'(SLOTS - 1);
        at_nine[e] <= outstanding[e] == OUTSTANDING_WIDTH'(SLOTS - 1);
      end
      fit_seen <= fit_valid;
      raise_seen <= raise;
      for (int p = 0; p < PAIRS; p++) begin
        relation[p] <= classify(difference[p]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      outstanding[e] = outstanding_held[e] + OUTSTANDING_WIDTH'(raise_seen[e]) - OUTSTANDING_WIDTH'(fit_seen[e]);
      outstanding_status[4*e +: 4] = outstanding[e];
    end
    for (int p = 0; p < PAIRS; p++) begin
      difference[p] = $signed({2'b00, outstanding[FIRST[p]]}) - $signed({2'b00, outstanding[SECOND[p]]});
    end
  end

  // write bus
  // The strobe and the engine number are registered and decoded after the flops, so that
  // the late dispatch decision meets one flop each and not a strobe per engine. The data
  // registers load with every offered beat, whether or not it is taken, because only
  // strobed beats are stored. This keeps beat_take off their enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      write_engine <= 2'd0;
      number_write <= 1'b0;
    end else begin
      write_strobe <= beat_take;
      write_engine <= target_engine;
      number_write <= start;
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      wr_valid[e] = write_strobe && write_engine == e[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      wr_last <= beat_last;
      wr_hit <= {beat[100:96], beat[79:0]};
    end
    if (beat_valid && first) begin
      wr_tag <= tags_given + {{(TAG_WIDTH-1){1'b0}}, number_write};
      number_data <= beat[95:80];
    end
  end

endmodule
