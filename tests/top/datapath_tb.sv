`timescale 1ps/1ps

module datapath_tb;

  localparam int PERIOD = 7142;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [111:0] hit_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [111:0] res_data;
  logic [3:0] enable_setting = 4'hf;
  logic [3:0] engine_enable = 4'hf;
  logic [15:0] fit_delay [4] = '{16'd0, 16'd0, 16'd0, 16'd0};

  logic beat_valid;
  logic beat_last;
  logic [100:0] beat;
  logic beat_take;
  logic ingress_busy;
  logic [3:0] wr_valid;
  logic wr_last;
  logic [7:0] wr_tag;
  logic [84:0] wr_hit;
  logic number_write;
  logic [15:0] number_data;
  logic tag_release;
  logic [8:0] tags_in_use;
  logic tags_empty;
  logic [15:0] outstanding_status;
  logic [31:0] candidates_in;
  logic [31:0] results_out;
  logic [3:0] fit_valid;
  logic [7:0] fit_tag [4];
  logic [95:0] fit_data [4];
  logic result_load;
  logic [111:0] result_data;
  logic result_taken;

  always #(PERIOD / 2) clk = ~clk;

  hit_ingress u_hit_ingress (
    .clk(clk), .rst_n(rst_n), .hit_valid(hit_valid), .hit_ready(hit_ready), .hit_data(hit_data),
    .beat_valid(beat_valid), .beat_last(beat_last), .beat(beat), .beat_take(beat_take),
    .busy(ingress_busy)
  );

  dispatcher u_dispatcher (
    .clk(clk), .rst_n(rst_n), .ctrl_rst_n(rst_n), .beat_valid(beat_valid), .beat_last(beat_last),
    .beat(beat), .beat_take(beat_take), .enable_setting(enable_setting), .fit_valid(fit_valid),
    .tag_release(tag_release), .wr_valid(wr_valid), .wr_last(wr_last), .wr_tag(wr_tag),
    .wr_hit(wr_hit), .number_write(number_write), .number_data(number_data),
    .tags_in_use(tags_in_use), .tags_empty(tags_empty), .outstanding_status(outstanding_status),
    .candidates_in(candidates_in)
  );

  for (genvar e = 0; e < 4; e++) begin : g_engine
    engine_responder u_engine (
      .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .fit_delay(fit_delay[e]),
      .wr_valid(wr_valid[e]), .wr_last(wr_last), .wr_tag(wr_tag), .wr_hit(wr_hit),
      .fit_valid(fit_valid[e]), .fit_tag(fit_tag[e]), .fit_data(fit_data[e])
    );
  end

  reorder_buffer u_reorder_buffer (
    .clk(clk), .rst_n(rst_n), .fit_valid(fit_valid), .fit_tag(fit_tag), .fit_data(fit_data),
    .number_write(number_write), .number_tag(wr_tag), .number_data(number_data),
    .result_load(result_load), .result_data(result_data), .result_taken(result_taken),
    .tag_release(tag_release), .results_out(results_out)
  );

  result_egress u_result_egress (
    .clk(clk), .rst_n(rst_n), .result_load(result_load), .result_data(result_data),
    .result_taken(result_taken), .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data)
  );

  // scoreboard
  logic [111:0] expected [$];
  int errors = 0;
  int results = 0;
  int candidates = 0;
  int beats_taken = 0;
  int coincident [5] = '{0, 0, 0, 0, 0};
  int max_outstanding = 0;
  int stalls_no_tag = 0;
  int stalls_no_engine = 0;

  logic open = 1'b0;
  logic [15:0] open_number;
  int open_count;
  logic open_overflow;
  logic [84:0] open_fold;

  function automatic logic [111:0] result_of(logic [15:0] number, int count, logic overflow,
                                             logic [84:0] fold, int tag);
    logic [7:0] tag_bits;
    tag_bits = 8'(tag);
    return {number, 5'(count), overflow, fold[84:80], tag_bits[4:0], fold[79:0]};
  endfunction

  task automatic close_candidate();
    expected.push_back(result_of(open_number, open_count, open_overflow, open_fold, candidates));
    candidates++;
    open = 1'b0;
  endtask

  // candidates as the specification cuts the accepted beat stream
  always @(posedge clk) begin
    if (rst_n && hit_valid && hit_ready) begin
      beats_taken++;
      if (open && hit_data[95:80] != open_number) begin
        close_candidate();
      end
      if (!open) begin
        open = 1'b1;
        open_number = hit_data[95:80];
        open_count = 0;
        open_overflow = 1'b0;
        open_fold = '0;
      end
      if (open_count < 24) begin
        open_count++;
        open_fold ^= {hit_data[100:96], hit_data[79:0]};
      end else begin
        open_overflow = 1'b1;
      end
      if (hit_data[101]) begin
        close_candidate();
      end
    end
  end

  logic [111:0] held_data;
  logic held = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && !res_valid) begin
        $display("BENCH FAIL res_valid fell before the transfer");
        errors++;
      end
      if (held && res_valid && res_data != held_data) begin
        $display("BENCH FAIL res_data changed before the transfer");
        errors++;
      end
      held = res_valid && !res_ready;
      held_data = res_data;
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          $display("BENCH FAIL unexpected result %h", res_data);
          errors++;
        end else begin
          if (res_data != expected[0]) begin
            $display("BENCH FAIL result %0d: got %h expected %h", results, res_data, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        results++;
      end
    end
  end

  // a result must always find a free entry in the egress
  always @(posedge clk) begin
    if (rst_n && result_load && (u_result_egress.count == 2)) begin
      $display("BENCH FAIL a result arrived with both egress entries full");
      errors++;
    end
  end

  // engine choice and stall model
  // the dispatcher registers the enable setting, so it acts on it one edge later
  always @(posedge clk) engine_enable <= enable_setting;

  int model_outstanding [4] = '{0, 0, 0, 0};
  int model_tags = 0;
  logic model_release = 1'b0;
  int model_last = 3;
  logic model_open = 1'b0;
  int model_engine = 0;
  int expected_engine = -1;

  always @(posedge clk) begin
    int best;
    int simultaneous;
    if (rst_n) begin
      if (expected_engine >= 0 && wr_valid != 4'(1 << expected_engine)) begin
        $display("BENCH FAIL write strobe %b, expected engine %0d", wr_valid, expected_engine);
        errors++;
      end
      expected_engine = -1;
      if (tags_in_use != 9'(model_tags)) begin
        $display("BENCH FAIL %0d tags in use, expected %0d", tags_in_use, model_tags);
        errors++;
      end
      // the core clock gate opens from tags_empty, which is compared a cycle ahead
      if (tags_empty != (tags_in_use == 9'd0)) begin
        $display("BENCH FAIL tags_empty %b with %0d tags in use", tags_empty, tags_in_use);
        errors++;
      end
      for (int e = 0; e < 4; e++) begin
        if (outstanding_status[4*e +: 4] != 4'(model_outstanding[e])) begin
          $display("BENCH FAIL engine %0d outstanding %0d, expected %0d", e, outstanding_status[4*e +: 4],
                   model_outstanding[e]);
          errors++;
        end
      end
      best = -1;
      for (int step = 1; step <= 4; step++) begin
        int e;
        e = (model_last + step) % 4;
        if (engine_enable[e] && model_outstanding[e] < 10 &&
            (best < 0 || model_outstanding[e] < model_outstanding[best])) begin
          best = e;
        end
      end
      if (beat_valid && !model_open) begin
        logic tag_free;
        tag_free = model_tags != 256;
        if (beat_take != (best >= 0 && tag_free)) begin
          $display("BENCH FAIL first beat take %b with engine %0d and tag free %b", beat_take, best, tag_free);
          errors++;
        end
        if (!tag_free) stalls_no_tag++;
        if (best < 0) stalls_no_engine++;
      end
      if (beat_valid && model_open && !beat_take) begin
        $display("BENCH FAIL a continuation beat was held");
        errors++;
      end
      if (model_release) model_tags--;
      model_release = res_valid && res_ready;
      if (beat_take) begin
        if (!model_open) begin
          model_tags++;
          model_engine = best;
          model_last = best;
          model_outstanding[best]++;
        end
        expected_engine = model_engine;
        model_open = !beat_last;
      end
      simultaneous = 0;
      for (int e = 0; e < 4; e++) begin
        if (fit_valid[e]) begin
          model_outstanding[e]--;
          simultaneous++;
        end
        if (model_outstanding[e] > max_outstanding) max_outstanding = model_outstanding[e];
      end
      coincident[simultaneous]++;
    end
  end

  // stimulus
  int number = 0;

  task automatic send_beat(logic [15:0] cand, logic last, int layer, int gap_percent);
    while ($urandom_range(99) < gap_percent) begin
      hit_valid <= 1'b0;
      @(posedge clk);
    end
    hit_valid <= 1'b1;
    hit_data <= {10'($urandom), last, 5'(layer), cand, 16'($urandom), 16'($urandom), 16'($urandom),
                 16'($urandom), 16'($urandom)};
    @(posedge clk);
    while (!hit_ready) @(posedge clk);
    hit_valid <= 1'b0;
  endtask

  task automatic send_candidate(int hits, int end_mode, int gap_percent);
    // end_mode 0: end flag on the last beat, 1: none (the next number closes it),
    // 2: end flag on every beat
    for (int h = 0; h < hits; h++) begin
      logic last;
      last = (end_mode == 2) || (end_mode == 0 && h == hits - 1);
      send_beat(16'(number), last, h % 24, gap_percent);
    end
    number++;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || open) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  int ready_percent = 100;

  always @(posedge clk) begin
    res_ready <= $urandom_range(99) < ready_percent;
  end

  string test;
  int accepted_at_stall;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    case (test)
      "random": begin
        ready_percent = 70;
        for (int c = 0; c < 1500; c++) begin
          int mode;
          mode = $urandom_range(19);
          for (int e = 0; e < 4; e++) fit_delay[e] = 16'($urandom_range(60));
          if (c % 200 == 100) enable_setting = 4'($urandom_range(1, 15));
          if (c % 200 == 150) enable_setting = 4'hf;
          send_candidate($urandom_range(1, 30), mode == 0 ? 1 : (mode == 1 ? 2 : 0), 30);
        end
        send_candidate(3, 0, 0);
      end
      "short": begin
        // one-beat candidates every cycle, with the engines lined up to finish together
        for (int e = 0; e < 4; e++) fit_delay[e] = 16'(3 - e);
        for (int c = 0; c < 3000; c++) begin
          send_candidate(1, 0, 0);
        end
      end
      "counters": begin
        // past 65,536 candidates, so that both counters carry into their upper halves
        for (int e = 0; e < 4; e++) fit_delay[e] = 16'(e);
        for (int c = 0; c < 66000; c++) begin
          send_candidate(1, 0, 0);
        end
      end
      "numbers": begin
        // candidates without end flags whose numbers differ in one bit only, for every bit
        for (int round = 0; round < 4; round++) begin
          for (int b = 0; b < 16; b++) begin
            number = 16'h5a5a;
            send_candidate($urandom_range(1, 4), 1, round * 10);
            number = 16'h5a5a ^ (1 << b);
            send_candidate($urandom_range(1, 4), 1, round * 10);
          end
        end
        send_candidate(2, 0, 0);
      end
      "slots": begin
        for (int e = 0; e < 4; e++) fit_delay[e] = 16'd400;
        fork
          for (int c = 0; c < 60; c++) send_candidate(1, 0, 0);
        join_none
        repeat (200) @(posedge clk);
        accepted_at_stall = beats_taken;
        if (outstanding_status != 16'haaaa || accepted_at_stall != 43 || hit_ready) begin
          $display("BENCH FAIL slot stall: status %h, %0d beats taken, hit_ready %b",
                   outstanding_status, accepted_at_stall, hit_ready);
          errors++;
        end
        wait fork;
      end
      "tags": begin
        ready_percent = 0;
        fork
          for (int c = 0; c < 300; c++) send_candidate(1, 0, 0);
        join_none
        repeat (3000) @(posedge clk);
        accepted_at_stall = beats_taken;
        if (tags_in_use != 9'd256 || accepted_at_stall != 259 || hit_ready) begin
          $display("BENCH FAIL tag stall: %0d tags, %0d beats taken, hit_ready %b",
                   tags_in_use, accepted_at_stall, hit_ready);
          errors++;
        end
        ready_percent = 50;
        wait fork;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        errors++;
      end
    endcase

    drain(200000);
    repeat (20) @(posedge clk);
    if (expected.size() != 0 || open) begin
      $display("BENCH FAIL %0d results missing", expected.size());
      errors++;
    end
    if (candidates_in != 32'(candidates) || results_out != 32'(results)) begin
      $display("BENCH FAIL counters %0d in, %0d out, expected %0d", candidates_in, results_out, candidates);
      errors++;
    end
    $display("test %s: %0d candidates, %0d results, %0d beats, max outstanding %0d", test, candidates,
             results, beats_taken, max_outstanding);
    $display("fit pulses in one cycle: two %0d, three %0d, four %0d; first-beat stalls: no tag %0d, no engine %0d",
             coincident[2], coincident[3], coincident[4], stalls_no_tag, stalls_no_engine);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'(PERIOD) * 400000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
