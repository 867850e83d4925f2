module blackfish_tf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam string CASES = "tests/cases";

  // cycles from a first beat that can be dispatched to its count in STATUS and CANDIDATES_IN
  localparam int DISPATCH_SLACK = 16;
  // cycles from a result transfer to the release of its tag and count
  localparam int RELEASE_SLACK = 4;
  // cycles from a write response to the dispatcher acting on a new ENGINE_ENABLE
  localparam int ENABLE_SLACK = 4;
  // top's share of the latency, from the last beat in to the result out
  localparam int TOP_OVERHEAD_MAX = 14;
  // one refit at the engine's 360 cycles plus the top's 14
  localparam int ONE_REFIT_LATENCY_MAX = 360 + TOP_OVERHEAD_MAX;

  localparam int ACLKEN_ALTERNATE = 0;
  localparam int ACLKEN_HIGH = 1;
  localparam int ACLKEN_RANDOM = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic axi_aclken = 1'b0;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [111:0] hit_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [111:0] res_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  blackfish_tf dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .axi_aclken(axi_aclken),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  real period_ns = 7.142;
  string test_name = "";
  longint edge_count = 0;
  longint watchdog_edges = 0;
  bit checks_armed = 1'b0;
  bit finished = 1'b0;
  int misses = 0;

  // control clock phase: ctrl_now is whether the edge that ends this cycle is a clk_ctrl edge
  int aclken_mode = ACLKEN_ALTERNATE;
  bit aclken_next = 1'b0;
  bit ctrl_now = 1'b0;
  bit last_edge_ctrl = 1'b0;
  longint ctrl_edges[$];

  // reset pin samples at the last three edges, newest in bit 0
  logic [2:0] core_pins = 3'b000;
  logic [3:0] ctrl_pins = 4'b0000;
  bit core_was_in_reset = 1'b1;

  // hit port
  hit_item hit_queue[$];
  hit_item hit_current = null;
  int hit_idle = 0;
  bit hit_drop = 1'b0;
  bit input_noise = 1'b1;
  word_t last_queued_beat = '0;
  bit any_queued = 1'b0;
  flight open_flight = null;
  longint beats_taken = 0;
  longint blocked_since = -1;
  flight undispatched[$];

  // result port
  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  flight expected_q[$];
  flight flights[$];
  int serial_count = 0;
  longint released = 0;
  longint result_edges[$];
  real result_times[$];
  bit result_held = 1'b0;
  word_t result_held_data;

  // control port
  semaphore axi_lock = new(1);
  bit axi_active = 1'b0;
  logic [42:0] axi_outputs_last = '0;
  logic [31:0] shadow_enable = ENABLE_RESET;
  logic [31:0] shadow_cut = CUT_RESET;
  logic [31:0] shadow_fit = FIT_CONTROL_RESET;
  logic [31:0] enable_floor = ENABLE_RESET;
  longint enable_settled = 0;
  int axi_changes_checked = 0;

  // vector sets of this run
  case_set sets[string];

  // failure and completion

  function automatic void fail(string message);
    if (finished) return;
    finished = 1'b1;
    $display("[%0t] edge %0d: %s", $realtime, edge_count, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // a specification miss is recorded and the run goes on, so that later checks still run
  function automatic void miss(string message);
    misses++;
    if (misses <= 40) $display("[%0t] edge %0d: MISS %s", $realtime, edge_count, message);
    if (misses == 40) $display("further misses are counted, not printed");
  endfunction

  task automatic pass();
    if (misses != 0) fail($sformatf("%0d specification misses in run %s", misses, test_name));
    if (expected_q.size() != 0)
      fail($sformatf("%0d results still outstanding at the end of the run", expected_q.size()));
    if (hit_queue.size() != 0 || hit_current != null)
      fail("beats still waiting at the end of the run");
    $display("FIGURE cycles %0d", edge_count);
    $display("AXI output changes checked against the control clock phase: %0d", axi_changes_checked);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // clock, control clock phase and watchdog

  initial begin : clock_process
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      edge_count++;
      last_edge_ctrl = ctrl_now;
      if (last_edge_ctrl) begin
        ctrl_edges.push_back(edge_count);
        if (ctrl_edges.size() > 64) void'(ctrl_edges.pop_front());
      end
      case (aclken_mode)
        ACLKEN_HIGH: aclken_next = 1'b1;
        ACLKEN_RANDOM: aclken_next = 1'($urandom_range(0, 1));
        default: aclken_next = !last_edge_ctrl;
      endcase
      ctrl_now = aclken_next && !last_edge_ctrl;
      if (watchdog_edges != 0 && edge_count > watchdog_edges)
        fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_edges));
      #(period_ns / 2.0);
      clk = 1'b0;
      axi_aclken = aclken_next;
    end
  end

  // hit and result ports: drive after the falling edge, sample a quarter period before the rising edge

  initial begin : port_process
    forever begin
      @(negedge clk);
      drive_ports();
      #(period_ns / 4.0);
      sample_ports();
    end
  end

  function automatic word_t noise_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void drive_ports();
    if (hit_drop) begin
      hit_current = null;
      hit_drop = 1'b0;
    end
    if (hit_current == null && hit_queue.size() != 0) begin
      if (hit_idle >= hit_queue[0].gap) begin
        hit_current = hit_queue.pop_front();
        hit_idle = 0;
      end
    end
    if (hit_current == null) hit_idle++;
    hit_valid = hit_current != null;
    if (hit_current != null) hit_data = hit_current.beat;
    else if (input_noise) hit_data = noise_word();
    case (ready_mode)
      READY_RANDOM: res_ready = $urandom_range(0, 99) < ready_percent;
      READY_NEVER: res_ready = 1'b0;
      default: res_ready = 1'b1;
    endcase
  endfunction

  // engines sure to be enabled: while ENGINE_ENABLE is being written, only those in the old and the new value
  function automatic logic [3:0] enable_sure();
    return edge_count <= enable_settled ? enable_floor[3:0] : shadow_enable[3:0];
  endfunction

  // a first beat is dispatched within the slack once its candidate's end is known, if an engine
  // and a tag are free for it; every candidate ahead of it holds a tag and at most one slot
  function automatic void bound_dispatch(flight owner, longint at_edge);
    longint ahead = longint'(flights.size()) - released - 1;
    int enabled = $countones(enable_sure());
    if (ahead < TAGS && ahead < SLOTS * enabled) begin
      if (owner.dispatch_by < 0 || owner.dispatch_by > at_edge + DISPATCH_SLACK - 2)
        owner.dispatch_by = at_edge + DISPATCH_SLACK - 2;
    end
  endfunction

  function automatic void accept_beat(hit_item item, longint at_edge);
    beats_taken++;
    if (open_flight != null) begin
      if (open_flight.sure_edge < 0) begin
        open_flight.sure_edge = at_edge;
        bound_dispatch(open_flight, at_edge);
      end
    end
    if (item.first) begin
      item.owner.first_edge = at_edge;
      item.owner.first_beat = beats_taken;
      expected_q.push_back(item.owner);
      flights.push_back(item.owner);
      undispatched.push_back(item.owner);
      open_flight = item.owner;
      if (item.last && beat_end(item.beat)) begin
        item.owner.sure_edge = at_edge;
        bound_dispatch(item.owner, at_edge);
      end
    end
    if (item.last) item.owner.last_edge = at_edge;

    // the ingress holds at most three beats, so a first beat three beats back has left it
    while (undispatched.size() != 0 && undispatched[0].first_beat <= beats_taken - 3) begin
      flight owner = undispatched.pop_front();
      if (owner.dispatch_by < 0 || owner.dispatch_by > at_edge) owner.dispatch_by = at_edge;
    end
  endfunction

  // first beats among the three beats taken last, which the ingress may still hold
  function automatic int held_first_beats();
    int count = 0;
    for (int i = flights.size() - 1; i >= 0 && flights[i].first_beat > beats_taken - 3; i--) count++;
    return count;
  endfunction

  // while the port waits, the ingress holds the three beats taken last; the oldest must be the first beat that waits
  function automatic bit waiting_on_first();
    foreach (flights[i]) if (flights[i].first_beat == beats_taken - 2) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_result(longint at_edge);
    flight head;
    bit match = 1'b0;
    if (expected_q.size() == 0) begin
      fail($sformatf("result with no candidate outstanding: %s", describe(res_data)));
      return;
    end
    head = expected_q.pop_front();
    foreach (head.options[i]) begin
      if (head.options[i] === res_data && !match) begin
        match = 1'b1;
        head.matched = i;
      end
    end
    if (!match) begin
      $display("first mismatch, result %0d of the run, candidate %s", released, head.cand.label());
      foreach (head.options[i])
        $display("  expected %028h  %s  (differs in%s)", head.options[i], describe(head.options[i]),
                 field_diff(head.options[i], res_data));
      $display("  actual   %028h  %s", res_data, describe(res_data));
      fail($sformatf("result mismatch on candidate %s", head.cand.label()));
      return;
    end
    head.out_edge = at_edge;
    released++;
    result_edges.push_back(at_edge);
    result_times.push_back($realtime + period_ns / 4.0);
  endfunction

  function automatic void flush_core();
    expected_q.delete();
    flights.delete();
    undispatched.delete();
    hit_queue.delete();
    open_flight = null;
    any_queued = 1'b0;
    released = 0;
  endfunction

  function automatic void sample_ports();
    longint at_edge = edge_count + 1;
    bit core_in_reset;
    logic [42:0] axi_outputs;

    core_pins = {core_pins[1:0], rst_n};
    ctrl_pins = {ctrl_pins[2:0], axi_aresetn};
    core_in_reset = test_mode ? !core_pins[0] : !core_pins[2];

    // internal core reset asserted for this edge: everything in flight is dropped
    if (core_in_reset && !core_was_in_reset) flush_core();
    core_was_in_reset = core_in_reset;
    if (checks_armed && core_in_reset) begin
      if (hit_ready) miss("hit_ready is high while the core reset is asserted");
      if (res_valid) miss("res_valid is high while the core reset is asserted");
    end

    // hit port
    if (hit_valid && !hit_ready) begin
      if (blocked_since < 0) blocked_since = at_edge;
    end else blocked_since = -1;
    if (hit_valid && hit_ready && hit_current != null) begin
      accept_beat(hit_current, at_edge);
      hit_current = null;
    end

    // result port
    if (checks_armed && result_held && core_pins == 3'b111) begin
      if (!res_valid) fail("res_valid fell before its result was taken");
      else if (res_data !== result_held_data) fail("res_data changed before its result was taken");
    end
    if (res_valid && expected_q.size() != 0) begin
      if (expected_q[0].valid_edge < 0) expected_q[0].valid_edge = at_edge;
    end
    if (checks_armed && res_valid && res_ready) check_result(at_edge);
    result_held = res_valid && !res_ready;
    result_held_data = res_data;

    // control port: outputs move only at clk_ctrl edges, and are idle in reset; the release edge may move them
    axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata};
    if (checks_armed && ctrl_pins == 4'b1111 && axi_outputs !== axi_outputs_last) begin
      if (!last_edge_ctrl)
        fail($sformatf("AXI outputs changed at edge %0d, which is not a clk_ctrl edge (was %h, now %h)",
                       edge_count, axi_outputs_last, axi_outputs));
      axi_changes_checked++;
    end
    axi_outputs_last = axi_outputs;
    if (checks_armed && (test_mode ? !ctrl_pins[0] : !ctrl_pins[2]) && ctrl_now) begin
      if (axi_awready || axi_wready || axi_arready)
        miss("an AXI ready is high at a clk_ctrl edge while the control reset is asserted");
      if (axi_bvalid || axi_rvalid)
        miss("an AXI response is valid at a clk_ctrl edge while the control reset is asserted");
    end
    if (checks_armed && ctrl_pins[2:0] == 3'b111 && ctrl_now && !axi_active && (axi_bvalid || axi_rvalid))
      fail("an AXI response is valid with no access outstanding");
  endfunction

  // test thread timing: a test acts an eighth of a period after the falling edge

  task automatic tick();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  // the first clk_ctrl edge after a given clk edge, from the recent ones
  function automatic longint ctrl_edge_after(longint after);
    foreach (ctrl_edges[i]) if (ctrl_edges[i] > after) return ctrl_edges[i];
    fail($sformatf("bench error: no clk_ctrl edge after edge %0d recorded", after));
    return -1;
  endfunction

  task automatic wait_edge(longint target);
    while (edge_count < target) tick();
  endtask

  function automatic flight send_options(candidate cand, int gap, word_t options[$]);
    flight owner = new();
    word_t first_beat = cand.beats[0];
    if (any_queued && !beat_end(last_queued_beat) && beat_number(last_queued_beat) == beat_number(first_beat))
      fail($sformatf("bench error: %s would merge with the beat queued before it", cand.label()));
    owner.cand = cand;
    owner.options = options;
    owner.serial = serial_count++;
    foreach (cand.beats[i]) begin
      hit_item item = new();
      item.beat = cand.beats[i];
      item.gap = i == 0 ? gap : 0;
      item.first = i == 0;
      item.last = i == cand.beats.size() - 1;
      item.owner = owner;
      hit_queue.push_back(item);
    end
    last_queued_beat = cand.beats[cand.beats.size() - 1];
    any_queued = 1'b1;
    return owner;
  endfunction

  function automatic flight send(candidate cand, int gap = 0);
    word_t options[$];
    options.push_back(cand.result);
    return send_options(cand, gap, options);
  endfunction

  function automatic void send_set(case_set set, int gap_min = 0, int gap_max = 0);
    foreach (set.cands[i]) void'(send(set.cands[i], $urandom_range(gap_min, gap_max)));
  endfunction

  function automatic flight current_owner();
    if (hit_current == null) return null;
    return hit_current.owner;
  endfunction

  function automatic bit port_idle();
    return hit_queue.size() == 0 && hit_current == null;
  endfunction

  // every queued beat taken and every result returned
  task automatic drain(int limit);
    longint start = edge_count;
    while (!(port_idle() && expected_q.size() == 0)) begin
      if (edge_count - start > limit)
        fail($sformatf("no progress: %0d beats queued, %0d results outstanding after %0d cycles",
                       hit_queue.size(), expected_q.size(), limit));
      tick();
    end
  endtask

  task automatic wait_out(flight owner, int limit);
    longint start = edge_count;
    while (owner.out_edge < 0) begin
      if (edge_count - start > limit) fail($sformatf("no result for %s after %0d cycles", owner.cand.label(), limit));
      tick();
    end
  endtask

  task automatic wait_taken(flight owner, int limit);
    longint start = edge_count;
    while (owner.last_edge < 0) begin
      if (edge_count - start > limit) fail($sformatf("%s not taken after %0d cycles", owner.cand.label(), limit));
      tick();
    end
  endtask

  // vector sets

  function automatic case_set need(string name);
    case_set set;
    string error;
    if (sets.exists(name)) return sets[name];
    set = new(name);
    error = set.load(CASES);
    if (error != "") fail($sformatf("vector set %s: %s", name, error));
    if (set.cands.size() == 0) fail($sformatf("vector set %s is empty", name));
    $display("vector set %s: %0d beats, %0d candidates", name, set.beat_total, set.cands.size());
    sets[name] = set;
    return set;
  endfunction

  // fit pulse cycles of a set's candidates from the reference model, counted from the cycle after
  // the last hit is written into an idle engine
  function automatic void need_cycles(string name, ref int cycles[$]);
    case_set set = need(name);
    string path = $sformatf("%s/%s.cycles.txt", CASES, name);
    int fd = $fopen(path, "r");
    string line;
    if (fd == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, fd) != 0) begin
      int value;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%d", value) != 1) fail($sformatf("%s: line not understood: %s", path, line));
      cycles.push_back(value);
    end
    $fclose(fd);
    if (cycles.size() != set.cands.size())
      fail($sformatf("%s holds %0d cycle counts for %0d candidates", path, cycles.size(), set.cands.size()));
  endfunction

  // a candidate that ends with its end flag, so it can be sent alone
  function automatic candidate pick(string name, int kept_min, int kept_max, int dropped, int skip = 0);
    case_set set = need(name);
    foreach (set.cands[i]) begin
      candidate cand = set.cands[i];
      int kept = ones(result_mask(cand.result));
      if (!cand.closed() || cand.beats.size() > KEPT_BEATS) continue;
      if (cand.beats.size() < kept_min || cand.beats.size() > kept_max) continue;
      if (dropped >= 0 && cand.beats.size() - kept != dropped) continue;
      if (skip-- > 0) continue;
      return cand;
    end
    fail($sformatf("set %s has no closed candidate of %0d to %0d beats with %0d dropped", name, kept_min, kept_max, dropped));
    return null;
  endfunction

  // configuration of a set from the manifest, whose counts must agree with the files
  function automatic void manifest_config(string name, output logic [31:0] cut, output logic [31:0] fit);
    case_set set = need(name);
    int fd = $fopen({CASES, "/manifest.txt"}, "r");
    string line;
    bit found = 1'b0;
    if (fd == 0) fail("cannot open the vector manifest");
    while ($fgets(line, fd) != 0) begin
      string listed;
      int count;
      int beats;
      int cut_value;
      int iterations;
      int refits;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%s %d %d %d %d %d", listed, count, beats, cut_value, iterations, refits) != 6)
        fail($sformatf("manifest line not understood: %s", line));
      if (listed != name) continue;
      if (count != set.cands.size() || beats != set.beat_total)
        fail($sformatf("manifest lists %s with %0d candidates and %0d beats, the files hold %0d and %0d",
                       name, count, beats, set.cands.size(), set.beat_total));
      cut = 32'(cut_value);
      fit = {26'd0, 2'(refits), 1'b0, 3'(iterations)};
      found = 1'b1;
    end
    $fclose(fd);
    if (!found) fail($sformatf("set %s is not in the manifest", name));
  endfunction

  // AXI4-Lite master on the clk_ctrl phase: drives after a clk_ctrl edge, samples before the next

  task automatic axi_execute(axi_op op, longint not_before = 0);
    bit aw_open = op.write;
    bit w_open = op.write;
    bit ar_open = op.read;
    bit b_open = op.write;
    bit r_open = op.read;
    bit b_waiting = 1'b0;
    bit r_waiting = 1'b0;
    logic [1:0] b_last;
    logic [33:0] r_last;
    int step = 0;
    longint at_edge;

    axi_lock.get(1);
    do @(negedge clk); while (!(last_edge_ctrl && edge_count >= not_before));
    axi_active = 1'b1;

    // an engine enable that may fall takes back the slack of first beats not yet sure to be dispatched
    if (op.write && op.waddr == ADDR_ENGINE_ENABLE) begin
      enable_floor = shadow_enable & strobed(shadow_enable, op.wdata, op.wstrb);
      enable_settled = 64'h7fff_ffff_ffff_ffff;
      if (enable_floor != shadow_enable)
        foreach (undispatched[i]) if (undispatched[i].dispatch_by > edge_count) undispatched[i].dispatch_by = -1;
    end
    forever begin
      axi_awvalid = aw_open && step >= op.aw_delay;
      axi_wvalid = w_open && step >= op.w_delay;
      axi_arvalid = ar_open && step >= op.ar_delay;
      axi_bready = b_open && step >= op.b_delay;
      axi_rready = r_open && step >= op.r_delay;
      if (axi_awvalid) axi_awaddr = op.waddr;
      else if (input_noise) axi_awaddr = 8'($urandom);
      if (axi_wvalid) begin
        axi_wdata = op.wdata;
        axi_wstrb = op.wstrb;
      end else if (input_noise) begin
        axi_wdata = $urandom;
        axi_wstrb = 4'($urandom);
      end
      if (axi_arvalid) axi_araddr = op.raddr;
      else if (input_noise) axi_araddr = 8'($urandom);

      #(period_ns / 4.0);
      while (!ctrl_now) begin
        @(negedge clk);
        #(period_ns / 4.0);
      end
      at_edge = edge_count + 1;

      // responses follow their requests, and hold until taken
      if (axi_bvalid && (aw_open || w_open || !b_open)) fail("bvalid before both write handshakes");
      if (axi_rvalid && (ar_open || !r_open)) fail("rvalid before the read address handshake");
      if (b_waiting && (!axi_bvalid || axi_bresp !== b_last)) fail("write response changed before it was taken");
      if (r_waiting && (!axi_rvalid || {axi_rresp, axi_rdata} !== r_last)) fail("read response changed before it was taken");
      // one write and one read at a time: readies stay low until the response is taken
      if (!aw_open && b_open && axi_awready) miss("axi_awready high before the write response was taken");
      if (!w_open && b_open && axi_wready) miss("axi_wready high before the write response was taken");
      if (!ar_open && r_open && axi_arready) miss("axi_arready high before the read data was taken");
      b_waiting = axi_bvalid && !axi_bready;
      b_last = axi_bresp;
      r_waiting = axi_rvalid && !axi_rready;
      r_last = {axi_rresp, axi_rdata};

      if (axi_awvalid && axi_awready) begin
        aw_open = 1'b0;
        op.aw_edge = at_edge;
      end
      if (axi_wvalid && axi_wready) begin
        w_open = 1'b0;
        op.w_edge = at_edge;
      end
      if (axi_arvalid && axi_arready) begin
        ar_open = 1'b0;
        op.ar_edge = at_edge;
      end
      if (axi_bvalid && axi_bready) begin
        b_open = 1'b0;
        op.bresp = axi_bresp;
        op.b_edge = at_edge;
      end
      if (axi_rvalid && axi_rready) begin
        r_open = 1'b0;
        op.rdata = axi_rdata;
        op.rresp = axi_rresp;
        op.r_edge = at_edge;
      end

      @(negedge clk);
      step++;
      if (!(aw_open || w_open || ar_open || b_open || r_open)) break;
      if (step > 200)
        fail($sformatf("AXI access not complete after 200 clk_ctrl edges (open: aw %0d w %0d ar %0d b %0d r %0d)",
                       aw_open, w_open, ar_open, b_open, r_open));
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_active = 1'b0;
    if (op.write && op.waddr == ADDR_ENGINE_ENABLE) enable_settled = edge_count + ENABLE_SLACK;
    axi_lock.put(1);
    #(period_ns / 8.0);
  endtask

  function automatic logic [31:0] strobed(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value = old;
    for (int b = 0; b < 4; b++) if (strb[b]) value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

  function automatic bit mapped(logic [7:0] addr);
    return addr <= ADDR_ID && addr[1:0] == 2'b00;
  endfunction

  function automatic void shadow_reset();
    shadow_enable = ENABLE_RESET;
    shadow_cut = CUT_RESET;
    shadow_fit = FIT_CONTROL_RESET;
  endfunction

  function automatic void shadow_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb);
    case (addr)
      ADDR_ENGINE_ENABLE: shadow_enable = strobed(shadow_enable, data, strb) & ENABLE_MASK;
      ADDR_RESIDUAL_CUT: shadow_cut = strobed(shadow_cut, data, strb) & CUT_MASK;
      ADDR_FIT_CONTROL: shadow_fit = strobed(shadow_fit, data, strb) & FIT_CONTROL_MASK;
      default: ;
    endcase
  endfunction

  // counts over the candidates since the core reset, by port edges
  function automatic longint count_first(longint upto);
    longint count = 0;
    foreach (flights[i]) if (flights[i].first_edge >= 0 && flights[i].first_edge <= upto) count++;
    return count;
  endfunction

  // candidates sure to be dispatched at or before an edge, by the ingress size, the slack or their result
  function automatic longint count_dispatched(longint upto);
    longint count = 0;
    foreach (flights[i])
      if ((flights[i].dispatch_by >= 0 && flights[i].dispatch_by <= upto) ||
          (flights[i].out_edge >= 0 && flights[i].out_edge <= upto)) count++;
    return count;
  endfunction

  function automatic longint count_out(longint upto);
    longint count = 0;
    foreach (flights[i]) if (flights[i].out_edge >= 0 && flights[i].out_edge <= upto) count++;
    return count;
  endfunction

  function automatic void check_status(logic [31:0] value, longint from_edge, longint to_edge);
    longint tags_low = count_dispatched(from_edge - 1) - count_out(to_edge);
    longint tags_high = count_first(to_edge) - count_out(from_edge - RELEASE_SLACK);
    int tags = value[24:16];
    int sum = 0;
    if (value[31:25] != 0) miss($sformatf("STATUS %h: unlisted bits are not 0", value));
    if (tags_low < 0) tags_low = 0;
    if (tags < tags_low || tags > tags_high)
      miss($sformatf("STATUS %h: %0d tags in use, the port shows %0d to %0d", value, tags, tags_low, tags_high));
    for (int e = 0; e < ENGINES; e++) begin
      int held = value[4 * e +: 4];
      if (held > SLOTS) miss($sformatf("STATUS %h: engine %0d holds %0d candidates", value, e, held));
      sum += held;
    end
    if (sum > tags_high)
      miss($sformatf("STATUS %h: %0d candidates outstanding but at most %0d tags in use", value, sum, tags_high));
  endfunction

  function automatic void check_counter(logic [7:0] addr, logic [31:0] value, longint from_edge, longint to_edge);
    longint low;
    longint high;
    if (addr == ADDR_CANDIDATES_IN) begin
      low = count_dispatched(from_edge - 2);
      high = count_first(to_edge);
    end else begin
      low = count_out(from_edge - RELEASE_SLACK);
      high = count_out(to_edge);
    end
    if (value < 32'(low) || value > 32'(high))
      miss($sformatf("register %02h reads %0d, the ports show %0d to %0d", addr, value, low, high));
  endfunction

  // the value a read must return, checked against the shadow registers and the port counts
  function automatic void check_read(logic [7:0] addr, logic [31:0] value, logic [1:0] resp, longint from_edge, longint to_edge);
    if (!mapped(addr)) begin
      if (resp !== RESP_SLVERR) miss($sformatf("read of unmapped %02h: response %0d, not SLVERR", addr, resp));
      if (value !== 32'd0) miss($sformatf("read of unmapped %02h returned %h, not 0", addr, value));
      return;
    end
    if (resp !== RESP_OKAY) miss($sformatf("read of %02h: response %0d, not OKAY", addr, resp));
    case (addr)
      ADDR_ENGINE_ENABLE: if (value !== shadow_enable) miss($sformatf("ENGINE_ENABLE reads %h, expected %h", value, shadow_enable));
      ADDR_RESIDUAL_CUT: if (value !== shadow_cut) miss($sformatf("RESIDUAL_CUT reads %h, expected %h", value, shadow_cut));
      ADDR_FIT_CONTROL: if (value !== shadow_fit) miss($sformatf("FIT_CONTROL reads %h, expected %h", value, shadow_fit));
      ADDR_STATUS: check_status(value, from_edge, to_edge);
      ADDR_ID: if (value !== ID_VALUE) miss($sformatf("ID reads %h", value));
      default: check_counter(addr, value, from_edge, to_edge);
    endcase
  endfunction

  task automatic reg_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf, int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    axi_op op = new();
    op.write = 1'b1;
    op.waddr = addr;
    op.wdata = data;
    op.wstrb = strb;
    op.aw_delay = aw_delay;
    op.w_delay = w_delay;
    op.b_delay = b_delay;
    axi_execute(op);
    if (op.bresp !== (mapped(addr) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("write of %02h: response %0d", addr, op.bresp));
    shadow_write(addr, data, strb);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value, input int ar_delay = 0, input int r_delay = 0);
    axi_op op = new();
    op.read = 1'b1;
    op.raddr = addr;
    op.ar_delay = ar_delay;
    op.r_delay = r_delay;
    axi_execute(op);
    check_read(addr, op.rdata, op.rresp, op.ar_edge, op.r_edge);
    value = op.rdata;
  endtask

  task automatic reg_check(logic [7:0] addr);
    logic [31:0] value;
    reg_read(addr, value);
  endtask

  task automatic check_all_registers();
    for (int addr = 0; addr <= ADDR_ID; addr += 4) reg_check(8'(addr));
  endtask

  // STATUS fields
  function automatic int held_by(logic [31:0] status, int engine);
    return int'(status[4 * engine +: 4]);
  endfunction

  task automatic read_status(output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
  endtask

  // resets

  // The pins start high so that both synchronized resets fall on a clk edge. A reset that is
  // low from time zero has no falling edge, and in simulation it never reaches a flop whose
  // gated clock stays off, such as the engines' slot counters.
  task automatic start_run(int limit);
    watchdog_edges = limit;
    wait_cycles(4);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    wait_cycles(6);
    checks_armed = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(6);
  endtask

  // the pin is driven at a test point, so it is first sampled at the next edge
  task automatic pulse_core_reset(int low_edges, output longint released_edge);
    rst_n = 1'b0;
    wait_cycles(low_edges);
    rst_n = 1'b1;
    released_edge = edge_count + 1;
  endtask

  // runs

  // sustained one-refit candidates, then the clock running with no candidates
  task automatic run_workload();
    case_set set = need("workload");
    int count;
    int first;
    int last;
    real cycles_per_candidate;
    real idle_start;
    input_noise = 1'b0;
    start_run(60000);
    for (int pass = 0; pass < 2; pass++) send_set(set);
    count = 2 * set.cands.size();
    drain(40000);
    first = count / 4;
    last = count - count / 4;
    cycles_per_candidate = real'(result_edges[last] - result_edges[first]) / real'(last - first);
    $display("FIGURE cycles_per_candidate %0.1f", cycles_per_candidate);
    $display("FIGURE load_start_ns %0.1f", result_times[first]);
    $display("FIGURE load_end_ns %0.1f", result_times[last]);
    wait_cycles(400);
    idle_start = $realtime;
    wait_cycles(2000);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // two-refit candidates into an idle block, one at a time; one-refit candidates for the engine budget
  task automatic run_latency();
    case_set two = need("latency");
    case_set one = need("workload");
    longint worst_two = 0;
    longint worst_one = 0;
    start_run(40000);
    foreach (two.cands[i]) begin
      flight owner;
      if (!two.cands[i].closed()) fail($sformatf("%s has no end flag", two.cands[i].label()));
      owner = send(two.cands[i], 60);
      wait_out(owner, 4000);
      $display("latency %s: %0d cycles", owner.cand.label(), owner.valid_edge - owner.last_edge);
      if (owner.valid_edge - owner.last_edge > worst_two) worst_two = owner.valid_edge - owner.last_edge;
    end
    for (int i = 0; i < 8 && i < one.cands.size(); i++) begin
      flight owner;
      if (!one.cands[i].closed()) continue;
      owner = send(one.cands[i], 60);
      wait_out(owner, 4000);
      if (owner.valid_edge - owner.last_edge > worst_one) worst_one = owner.valid_edge - owner.last_edge;
    end
    $display("FIGURE latency_cycles %0d", worst_two);
    $display("FIGURE latency_one_refit_cycles %0d", worst_one);
    if (worst_one > ONE_REFIT_LATENCY_MAX)
      miss($sformatf("one-refit latency %0d cycles exceeds %0d", worst_one, ONE_REFIT_LATENCY_MAX));
    drain(1000);
  endtask

  // the set puts its outlier on the first, middle and last of 24 hits, in turn; that hit alone is dropped
  task automatic run_outlier();
    case_set set = need("outlier");
    int positions[3] = '{0, 12, 23};
    start_run(60000);
    foreach (set.cands[i]) begin
      candidate cand = set.cands[i];
      logic [23:0] mask = result_mask(cand.result);
      int dropped[$];
      foreach (cand.beats[j]) if (!mask[beat_layer(cand.beats[j])]) dropped.push_back(j);
      if (cand.beats.size() != KEPT_BEATS || dropped.size() != 1 || dropped[0] != positions[i % 3])
        fail($sformatf("vector set outlier: %s should drop hit %0d alone", cand.label(), positions[i % 3]));
      $display("%s drops hit %0d (layer %0d)", cand.label(), dropped[0], beat_layer(cand.beats[dropped[0]]));
    end
    send_set(set);
    drain(20000);
    ready_mode = READY_RANDOM;
    send_set(set, 0, 40);
    drain(30000);
  endtask

  task automatic run_far();
    case_set set = need("far");
    start_run(60000);
    send_set(set);
    drain(20000);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    send_set(set, 0, 30);
    drain(30000);
  endtask

  // idle gaps after each result, to one engine at a time, so that its clock gate has closed
  // Every candidate goes into an idle engine, so its result follows its last beat by the model's
  // fit time plus the top's share, which must be the same each time and at most 14 cycles.
  task automatic run_gaps();
    case_set set = need("mixed");
    int cycles[$];
    int index = 0;
    longint overhead = -1;
    need_cycles("mixed", cycles);
    start_run(200000);
    for (int gap = 1; gap <= 100; gap++) begin
      int engine = gap % ENGINES;
      candidate cand;
      flight owner;
      if (gap % 25 == 1 || shadow_enable != 32'(1 << engine)) reg_write(ADDR_ENGINE_ENABLE, 32'(1 << engine));
      do begin
        cand = set.cands[index];
        index = (index + 1) % set.cands.size();
      end while (!cand.closed());
      owner = send(cand, gap);
      wait_out(owner, 3000);
      if (overhead < 0) begin
        overhead = owner.valid_edge - owner.last_edge - cycles[cand.index];
        $display("FIGURE top_overhead_cycles %0d", overhead);
        if (overhead > TOP_OVERHEAD_MAX)
          miss($sformatf("%s: the top adds %0d cycles to the engine's %0d, more than %0d",
                         cand.label(), overhead, cycles[cand.index], TOP_OVERHEAD_MAX));
      end else if (owner.valid_edge - owner.last_edge - cycles[cand.index] != overhead)
        miss($sformatf("%s: result valid %0d cycles after its last beat, the model's fit time is %0d and the top adds %0d",
                       cand.label(), owner.valid_edge - owner.last_edge, cycles[cand.index], overhead));
    end
    reg_write(ADDR_ENGINE_ENABLE, ENABLE_RESET);
    drain(1000);
  endtask

  // each reset alone, with its pin falling at every cycle offset around a candidate's first beat
  task automatic reset_iteration(bit core, int offset, logic [3:0] pattern, int latency);
    case_set set = need("workload");
    case_set quick = need("short");
    int base = (offset + 40) % (set.cands.size() - 6);
    flight batch[$];
    flight reference;
    flight after;
    longint reference_beat;
    longint stream_start;
    longint sampled_high;
    axi_op op = new();

    reg_write(ADDR_ENGINE_ENABLE, {28'd0, pattern});
    ready_mode = READY_RANDOM;
    ready_percent = 70;

    // results leave around the time the reference candidate starts
    reference_beat = beats_taken;
    stream_start = edge_count;
    for (int i = 0; i < 5; i++) reference_beat += set.cands[base + i].beats.size();
    for (int i = 0; i < 4; i++) batch.push_back(send(set.cands[base + i], 0));
    void'(send(set.cands[base + 4], latency > 120 ? latency - 120 : 0));
    reference = send(set.cands[base + 5], 0);
    void'(send(set.cands[base + 6], 0));

    // pin sampled low first at the edge after the reference's first beat plus the offset
    if (offset < 0) begin
      while (beats_taken < reference_beat + offset) begin
        if (edge_count > stream_start + 4000) fail("reset iteration: the stream before the reference stalled");
        tick();
      end
    end else begin
      wait_taken(reference, 4000);
      wait_edge(reference.first_edge + offset - 1);
    end
    if (core) rst_n = 1'b0;
    else axi_aresetn = 1'b0;
    $display("%s reset: pin low from edge %0d, reference first beat at edge %0d",
             core ? "core" : "control", edge_count + 1, reference.first_edge);
    wait_cycles(4);
    if (core) rst_n = 1'b1;
    else axi_aresetn = 1'b1;
    sampled_high = edge_count + 1;

    if (core) begin
      // released after sampled_high + 1, hit_ready high from sampled_high + 3
      wait_edge(sampled_high);
      hit_drop = 1'b1;
      wait_edge(sampled_high + 2);
      after = send(quick.cands[offset % quick.cands.size()], 0);
      // a write and a read of ENGINE_ENABLE at the first clk_ctrl edge after the release
      op.write = 1'b1;
      op.read = 1'b1;
      op.waddr = ADDR_ENGINE_ENABLE;
      op.wdata = ENABLE_RESET;
      op.raddr = ADDR_ENGINE_ENABLE;
      axi_execute(op, sampled_high);
      if (op.rdata !== shadow_enable)
        miss($sformatf("ENGINE_ENABLE reads %h after the core reset, expected %h kept", op.rdata, shadow_enable));
      shadow_write(ADDR_ENGINE_ENABLE, ENABLE_RESET, 4'hf);
      if (after.first_edge != sampled_high + 4)
        miss($sformatf("first beat after the core reset taken at edge %0d, expected %0d", after.first_edge, sampled_high + 4));
    end else begin
      // registers back at their reset values; readies rise at the first clk_ctrl edge after
      // edge 2, and the requests, offered from edge 1 on, are taken at the clk_ctrl edge after that
      longint ready_edge;
      longint accept_edge;
      op.write = 1'b1;
      op.read = 1'b1;
      op.waddr = ADDR_RESIDUAL_CUT;
      op.wdata = CUT_RESET;
      op.raddr = ADDR_ENGINE_ENABLE;
      axi_execute(op, sampled_high);
      shadow_reset();
      ready_edge = ctrl_edge_after(sampled_high + 1);
      accept_edge = ctrl_edge_after(ready_edge);
      if (op.aw_edge != accept_edge || op.w_edge != accept_edge || op.ar_edge != accept_edge)
        miss($sformatf("control port took its first requests at edges %0d, %0d, %0d; release after edge %0d, readies due at %0d, requests at %0d",
                       op.aw_edge, op.w_edge, op.ar_edge, sampled_high + 1, ready_edge, accept_edge));
      if (op.bresp !== RESP_OKAY || op.rresp !== RESP_OKAY) miss("response after the control reset not OKAY");
      if (op.rdata !== ENABLE_RESET) miss($sformatf("ENGINE_ENABLE reads %h after the control reset", op.rdata));
    end
    drain(6000);
    check_all_registers();
    if (!core) check_spread();
  endtask

  // four long candidates into an idle block go to four engines when all are enabled
  task automatic check_spread();
    case_set set = need("workload");
    logic [31:0] status;
    flight owners[$];
    for (int i = 0; i < ENGINES; i++) owners.push_back(send(set.cands[i], 0));
    wait_taken(owners[ENGINES - 1], 500);
    wait_cycles(DISPATCH_SLACK);
    read_status(status);
    for (int e = 0; e < ENGINES; e++)
      if (held_by(status, e) != 1)
        miss($sformatf("STATUS %h: four candidates with every engine enabled did not go to four engines", status));
    drain(6000);
  endtask

  task automatic run_reset();
    case_set set = need("workload");
    flight probe;
    int latency;
    start_run(400000);
    probe = send(set.cands[0], 0);
    wait_out(probe, 3000);
    latency = int'(probe.valid_edge - probe.first_edge);
    // enable patterns are never zero, and never the reset value before a control reset
    for (int offset = -2; offset <= 25; offset++) reset_iteration(1'b1, offset, 4'(1 + (offset + 30) % 15), latency);
    for (int offset = -2; offset <= 25; offset++) reset_iteration(1'b0, offset, 4'(1 + (offset + 30) % 14), latency);
    check_test_mode();
  endtask

  // test_mode bypasses both reset synchronizers, so each reset pin acts before the next clk edge
  task automatic check_test_mode();
    case_set set = need("workload");
    flight owner;
    drain(6000);
    test_mode = 1'b1;
    wait_cycles(4);
    if (!hit_ready || !axi_awready || !axi_wready || !axi_arready) miss("the idle block is not ready with test_mode set");
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    #(period_ns / 16.0);
    if (hit_ready) miss("hit_ready stays high after rst_n falls with test_mode set");
    if (axi_awready || axi_wready || axi_arready) miss("an AXI ready stays high after axi_aresetn falls with test_mode set");
    wait_cycles(3);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(4);
    test_mode = 1'b0;
    shadow_reset();
    wait_cycles(4);
    check_all_registers();
    owner = send(set.cands[1], 0);
    wait_out(owner, 3000);
  endtask

  // the degenerate cases, then every configuration set of the manifest under its own configuration
  task automatic configure(string name);
    logic [31:0] cut;
    logic [31:0] fit;
    manifest_config(name, cut, fit);
    if (cut != shadow_cut) reg_write(ADDR_RESIDUAL_CUT, cut);
    if (fit != shadow_fit) reg_write(ADDR_FIT_CONTROL, fit);
  endtask

  // four rounds into an idle block, so that engines are chosen in round-robin order; a set of an even
  // size starts one candidate later each round, so that each candidate meets every engine
  task automatic send_to_every_engine(string name);
    case_set set = need(name);
    int count = set.cands.size();
    for (int round = 0; round < ENGINES; round++) begin
      int shift = count % 2 == 0 ? round : 0;
      for (int i = 0; i < count; i++) void'(send(set.cands[(i + shift) % count]));
      drain(30000);
    end
  endtask

  task automatic run_degenerate();
    string names[8] = '{"degenerate", "degenerate_cut0", "iterations0", "iterations7", "refit0", "refit1", "refit3", "cutmax"};
    string rotating[4] = '{"stereo", "phi_wrap", "weights", "steep"};
    start_run(120000);
    foreach (names[i]) begin
      configure(names[i]);
      send_set(need(names[i]));
      drain(30000);
    end
    ready_mode = READY_RANDOM;
    foreach (names[i]) begin
      configure(names[i]);
      send_set(need(names[i]), 0, 50);
      drain(30000);
    end

    // stereo pairs at every hit position, phi0 at the reserved code, the weight scale and tan(lambda)
    // past its largest code, each candidate on every engine
    configure("degenerate");
    foreach (rotating[i]) send_to_every_engine(rotating[i]);
    send_set(need("wide"));
    drain(30000);

    // two worst terms that differ only in their low bits, with one refit, each candidate on every engine
    configure("close_worst");
    send_to_every_engine("close_worst");
    check_all_registers();
  endtask

  task automatic run_endflag();
    case_set set = need("endflag");
    start_run(60000);
    send_set(set);
    drain(20000);
    ready_mode = READY_RANDOM;
    send_set(set, 0, 60);
    drain(30000);
  endtask

  // candidates timed from the outside so that all four engines finish in one cycle
  task automatic run_collide();
    candidate picks[$];
    int latency[$];
    int finish[$];
    int order[$];
    logic [31:0] status;
    start_run(200000);
    picks.push_back(pick("latency", 24, 24, 2));
    picks.push_back(pick("workload", 24, 24, 1));
    picks.push_back(pick("mixed", 12, 24, 0));
    picks.push_back(pick("short", 1, 1, -1));

    // latency of each alone, last beat to result valid
    foreach (picks[i]) begin
      flight owner = send(picks[i], 40);
      wait_out(owner, 4000);
      latency.push_back(int'(owner.valid_edge - owner.last_edge));
      $display("collide: %s alone, %0d beats, %0d cycles", picks[i].label(), picks[i].beats.size(), latency[i]);
    end

    for (int skew = -2; skew <= 2; skew++) begin
      for (int round = 0; round < 2; round++) begin
        flight owners[$];
        int gap;
        int planned_start = 0;
        longint base;
        // each start so that start + beats + latency is equal, later ones shifted by the skew
        for (int i = 0; i < ENGINES; i++) begin
          int target = picks[0].beats.size() + latency[0] + (i == ENGINES - 1 - round ? skew : 0);
          int start = target - picks[i].beats.size() - latency[i];
          if (i == 0) gap = 40;
          else begin
            gap = start - planned_start - picks[i - 1].beats.size();
            if (gap < 0) begin
              $display("collide: %s cannot start %0d cycles early enough", picks[i].label(), -gap);
              gap = 0;
              start = planned_start + picks[i - 1].beats.size();
            end
          end
          planned_start = start;
          owners.push_back(send(picks[i], gap));
        end
        wait_taken(owners[ENGINES - 1], 2000);
        base = owners[0].first_edge;
        foreach (owners[i])
          $display("collide skew %0d: %s starts at +%0d", skew, owners[i].cand.label(), owners[i].first_edge - base);
        wait_cycles(DISPATCH_SLACK);
        read_status(status);
        for (int e = 0; e < ENGINES; e++)
          if (held_by(status, e) > 1)
            miss($sformatf("STATUS %h: the four candidates did not go to four engines", status));
        while (owners[ENGINES - 1].out_edge < 0) begin
          read_status(status);
          tick();
        end
        foreach (owners[i])
          $display("collide skew %0d: %s result valid at +%0d, planned +%0d", skew, owners[i].cand.label(),
                   owners[i].valid_edge - base, owners[i].last_edge - base + latency[i]);
        read_status(status);
        if (status != 0) miss($sformatf("STATUS %h after every result has left", status));
        check_all_registers();
      end
    end

    // the same with the hit stream running and the result port stalling
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 40; i++) void'(send(picks[i % ENGINES], 0));
    while (!(port_idle() && expected_q.size() == 0)) begin
      read_status(status);
      tick();
    end
    read_status(status);
    if (status != 0) miss($sformatf("STATUS %h after every result has left", status));
  endtask

  // axi_aclken held high and then random: clk_ctrl must still never rise on consecutive clk edges
  task automatic random_access(bit traffic);
    logic [7:0] addr = 8'(4 * $urandom_range(0, 9));
    logic [31:0] data = $urandom;
    // with candidates in flight only the engine choice may change, so that every fit keeps its configuration
    if (traffic && (addr == ADDR_RESIDUAL_CUT || addr == ADDR_FIT_CONTROL)) addr = ADDR_ENGINE_ENABLE;
    if (traffic && addr == ADDR_ENGINE_ENABLE && data[3:0] == 4'd0) data[3:0] = 4'd1 << $urandom_range(0, 3);
    if ($urandom_range(0, 1))
      reg_write(addr, data, traffic && addr == ADDR_ENGINE_ENABLE ? 4'hf : 4'($urandom),
                $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 6));
    else begin
      logic [31:0] value;
      reg_read(addr, value, $urandom_range(0, 2), $urandom_range(0, 6));
    end
  endtask

  task automatic run_aclken();
    case_set set = need("mixed");
    start_run(100000);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0) send_set(set, 0, 4);
      for (int mode = 0; mode < 4; mode++) begin
        aclken_mode = mode == 1 ? ACLKEN_HIGH : mode == 2 ? ACLKEN_RANDOM : ACLKEN_ALTERNATE;
        for (int i = 0; i < 24; i++) random_access(phase == 0);
      end
      aclken_mode = ACLKEN_ALTERNATE;
      drain(40000);
      check_all_registers();
      reg_write(ADDR_ENGINE_ENABLE, ENABLE_RESET);
      reg_write(ADDR_RESIDUAL_CUT, CUT_RESET);
      reg_write(ADDR_FIT_CONTROL, FIT_CONTROL_RESET);
    end
    send_set(set, 0, 4);
    drain(40000);
  endtask

  task automatic run_backpressure();
    case_set quick = need("short");
    case_set longer = need("workload");
    logic [31:0] status;
    start_run(200000);

    // one-beat candidates every cycle
    for (int i = 0; i < 300; i++) void'(send(quick.cands[i % quick.cands.size()], 0));
    drain(30000);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    for (int i = 0; i < 300; i++) void'(send(quick.cands[i % quick.cands.size()], 0));
    drain(30000);

    // results held until every engine is full: the ingress then holds the first beat that waits and
    // the two beats behind it, and STATUS read while the port waits shows ten in each engine
    ready_mode = READY_NEVER;
    for (int i = 0; ; ) begin
      if (hit_queue.size() < 48) begin
        if (i == 200) fail("200 long candidates sent with the result port stalled, and the hit port never waited");
        void'(send(longer.cands[i % longer.cands.size()], 0));
        i++;
      end
      if (blocked_since >= 0 && edge_count - blocked_since >= 8) begin
        longint since = blocked_since;
        axi_op op = new();
        op.read = 1'b1;
        op.raddr = ADDR_STATUS;
        axi_execute(op);
        status = op.rdata;
        wait_cycles(4);
        if (blocked_since >= 0 && blocked_since == since) begin
          $display("backpressure: hit port waiting since edge %0d after beat %0d, STATUS %h", since, beats_taken, status);
          for (int e = 0; e < ENGINES; e++)
            if (held_by(status, e) != SLOTS) miss($sformatf("STATUS %h: the hit port waits, but engine %0d is not full", status, e));
          if (!waiting_on_first())
            miss($sformatf("the hit port waits with every engine full, but beat %0d, the oldest it can hold, is no first beat", beats_taken - 2));
          if (longint'(status[24:16]) != longint'(flights.size()) - released - held_first_beats())
            miss($sformatf("STATUS %h: %0d tags in use, but %0d candidates were taken and %0d of their first beats may wait in the ingress",
                           status, status[24:16], longint'(flights.size()) - released, held_first_beats()));
          break;
        end
      end
      tick();
    end

    // then every tag in use
    while (hit_queue.size() != 0) tick();
    for (int i = 0; i < TAGS; i++) void'(send(quick.cands[i % quick.cands.size()], 0));
    while (!(blocked_since >= 0 && edge_count - blocked_since >= 300 && hit_queue.size() < TAGS / 2)) tick();
    read_status(status);
    $display("backpressure: tags full, STATUS %h, %0d candidates taken, %0d first beats in the ingress", status, flights.size(), held_first_beats());
    if (status[24:16] != TAGS) miss($sformatf("STATUS %h: the hit port waits with fewer than %0d tags in use", status, TAGS));
    if (!waiting_on_first())
      miss($sformatf("the hit port waits with every tag in use, but beat %0d, the oldest it can hold, is no first beat", beats_taken - 2));
    if (longint'(flights.size()) - released - held_first_beats() != TAGS)
      miss($sformatf("%0d candidates taken and %0d released, with %0d first beats in the ingress, do not leave %0d tags in use",
                     flights.size(), released, held_first_beats(), TAGS));
    // the engines finish what they hold; the tags stay allocated
    for (int i = 0; status[15:0] != 0; i++) begin
      if (i == 100) fail($sformatf("STATUS %h: engines still hold candidates after 20000 cycles with the result port stalled", status));
      wait_cycles(200);
      if (hit_valid && hit_ready) miss("a beat was taken with every tag in use");
      read_status(status);
    end
    if (status[24:16] != TAGS) miss($sformatf("STATUS %h: tags released with the result port stalled", status));
    reg_check(ADDR_CANDIDATES_IN);
    reg_check(ADDR_RESULTS_OUT);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    drain(60000);
    read_status(status);
    if (status != 0) miss($sformatf("STATUS %h after every result has left", status));
  endtask

  // engine choice by STATUS: least outstanding among enabled engines, ties in round-robin order
  task automatic check_choice(logic [3:0] pattern, int count);
    case_set set = need("latency");
    int held[ENGINES];
    int last = -1;
    logic [31:0] status;
    reg_write(ADDR_ENGINE_ENABLE, {28'd0, pattern});
    for (int e = 0; e < ENGINES; e++) held[e] = 0;
    for (int i = 0; i < count; i++) begin
      flight owner = send(set.cands[i % set.cands.size()], 0);
      int least = SLOTS + 1;
      int chosen = -1;
      int expected = -1;
      wait_taken(owner, 200);
      wait_cycles(DISPATCH_SLACK);
      read_status(status);
      for (int e = 0; e < ENGINES; e++) begin
        int now = held_by(status, e);
        if (now == held[e] + 1 && chosen < 0) chosen = e;
        else if (now != held[e]) miss($sformatf("STATUS %h: engine %0d moved from %0d to %0d", status, e, held[e], now));
        if (pattern[e] && held[e] < least) least = held[e];
      end
      if (chosen < 0) begin
        miss($sformatf("STATUS %h: no engine took %s", status, owner.cand.label()));
        break;
      end
      for (int step = 1; step <= ENGINES && last >= 0; step++) begin
        int e = (last + step) % ENGINES;
        if (pattern[e] && held[e] == least) begin
          expected = e;
          break;
        end
      end
      if (!pattern[chosen] || held[chosen] != least || (expected >= 0 && chosen != expected))
        miss($sformatf("candidate %0d of pattern %b went to engine %0d, expected %0d (held %0d %0d %0d %0d)",
                       i, pattern, chosen, expected, held[0], held[1], held[2], held[3]));
      held[chosen]++;
      last = chosen;
    end
    drain(8000);
  endtask

  // FIT_CONTROL written around the start of a candidate: either configuration, never a mixture
  // A register that the engine samples when it takes a candidate, written in flight: the old
  // value must hold for a write well after the candidate's last beat, the new one for a write
  // well before it, and either is right near the take.
  task automatic check_sampled_write(string old_name, string new_name, logic [7:0] addr, logic [31:0] value,
                                     logic [31:0] reset_value, int offsets[$]);
    case_set old_set = need(old_name);
    case_set new_set = need(new_name);
    foreach (offsets[i]) begin
      int index = i % old_set.cands.size();
      candidate cand = old_set.cands[index];
      word_t options[$];
      flight owner;
      axi_op op = new();
      longint written;
      options.push_back(cand.result);
      options.push_back(new_set.cands[index].result);
      reg_write(addr, reset_value);
      wait_cycles(i % 2);
      owner = send_options(cand, 0, options);
      while (owner.first_edge < 0) tick();
      op.write = 1'b1;
      op.waddr = addr;
      op.wdata = value;
      axi_execute(op, owner.first_edge + cand.beats.size() - 1 + offsets[i] - 2);
      shadow_write(addr, value, 4'hf);
      written = op.aw_edge > op.w_edge ? op.aw_edge : op.w_edge;
      wait_out(owner, 4000);
      $display("sampled write: %02h written %0d cycles after the last beat of %s, %s value used",
               addr, written - owner.last_edge, cand.label(), owner.matched == 0 ? "old" : "new");
      if (offsets[i] == -40 && owner.matched != 1)
        miss($sformatf("%02h written 40 cycles before a candidate's last beat was not used", addr));
      if (offsets[i] == 60 && owner.matched != 0)
        miss($sformatf("%02h written 60 cycles after a candidate's last beat changed its fit", addr));
    end
    reg_write(addr, reset_value);
  endtask

  task automatic check_config_change();
    int offsets[$];
    for (int offset = -8; offset <= 16; offset++) offsets.push_back(offset);
    offsets.push_front(-40);
    offsets.push_back(60);
    check_sampled_write("config_old", "config_new", ADDR_FIT_CONTROL, 32'h13, FIT_CONTROL_RESET, offsets);
  endtask

  task automatic check_cut_change();
    int offsets[$] = '{-40, 60};
    check_sampled_write("cut_old", "cut_new", ADDR_RESIDUAL_CUT, 32'd300, CUT_RESET, offsets);
  endtask

  task automatic run_control();
    case_set set = need("mixed");
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] candidates_before;
    logic [7:0] unmapped[6] = '{8'h1c, 8'h20, 8'h40, 8'h7c, 8'h80, 8'hfc};
    logic [7:0] writable[3] = '{ADDR_ENGINE_ENABLE, ADDR_RESIDUAL_CUT, ADDR_FIT_CONTROL};
    axi_op op;
    start_run(200000);

    // reset values, then every register written and read back
    check_all_registers();
    reg_write(ADDR_ENGINE_ENABLE, 32'hffff_fff5);
    reg_check(ADDR_ENGINE_ENABLE);
    reg_write(ADDR_RESIDUAL_CUT, 32'hdead_beef);
    reg_check(ADDR_RESIDUAL_CUT);
    reg_write(ADDR_FIT_CONTROL, 32'hffff_ffff);
    reg_check(ADDR_FIT_CONTROL);
    reg_write(ADDR_FIT_CONTROL, 32'h0000_0015);
    reg_check(ADDR_FIT_CONTROL);
    for (int b = 0; b < 4; b++) begin
      reg_write(ADDR_RESIDUAL_CUT, 32'h5a5a_5a5a ^ 32'(b * 32'h1111_1111), 4'(1 << b));
      reg_check(ADDR_RESIDUAL_CUT);
      reg_write(ADDR_FIT_CONTROL, 32'h0000_0003 << (8 * b), 4'(1 << b));
      reg_check(ADDR_FIT_CONTROL);
      reg_write(ADDR_ENGINE_ENABLE, 32'(b + 6) << (8 * b), 4'(1 << b));
      reg_check(ADDR_ENGINE_ENABLE);
    end
    reg_write(ADDR_RESIDUAL_CUT, 32'h0000_1234, 4'b0000);
    reg_check(ADDR_RESIDUAL_CUT);

    // address and data in either order, responses held
    reg_write(ADDR_RESIDUAL_CUT, 32'h0000_0101, 4'hf, 3, 0, 2);
    reg_check(ADDR_RESIDUAL_CUT);
    reg_write(ADDR_RESIDUAL_CUT, 32'h0000_0202, 4'hf, 0, 3, 0);
    reg_check(ADDR_RESIDUAL_CUT);
    reg_read(ADDR_RESIDUAL_CUT, value, 2, 3);

    // responses held for several edges before they are taken
    reg_write(ADDR_RESIDUAL_CUT, 32'h0000_0303, 4'hf, 0, 0, 5);
    reg_read(ADDR_RESIDUAL_CUT, value, 0, 5);
    reg_write(ADDR_RESIDUAL_CUT, 32'h0000_0404, 4'hf, 2, 1, 7);
    reg_read(ADDR_RESIDUAL_CUT, value, 1, 6);

    // read-only registers ignore writes; other addresses answer SLVERR and change nothing
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_write(ADDR_CANDIDATES_IN, 32'h1234_5678);
    reg_write(ADDR_RESULTS_OUT, 32'h1234_5678);
    reg_write(ADDR_ID, 32'h0);
    check_all_registers();
    foreach (unmapped[i]) begin
      logic [7:0] addr = unmapped[i];
      reg_write(addr, 32'hffff_ffff);
      reg_check(addr);
    end
    check_all_registers();

    // write and read of one register at one edge: the read returns the old value
    foreach (writable[i]) begin
      logic [7:0] addr = writable[i];
      logic [31:0] old;
      op = new();
      op.write = 1'b1;
      op.read = 1'b1;
      op.waddr = addr;
      op.raddr = addr;
      op.wdata = addr == ADDR_ENGINE_ENABLE ? 32'h9 : 32'h13;
      old = addr == ADDR_ENGINE_ENABLE ? shadow_enable : addr == ADDR_RESIDUAL_CUT ? shadow_cut : shadow_fit;
      axi_execute(op);
      if (op.ar_edge != op.aw_edge || op.ar_edge != op.w_edge)
        $display("note: write and read of %02h taken at edges %0d, %0d and %0d", addr, op.aw_edge, op.w_edge, op.ar_edge);
      else if (op.rdata !== old)
        fail($sformatf("write and read of %02h at one edge: read %h, expected the old value %h", addr, op.rdata, old));
      shadow_write(addr, op.wdata, 4'hf);
      reg_check(addr);
    end
    reg_write(ADDR_ENGINE_ENABLE, ENABLE_RESET);
    reg_write(ADDR_RESIDUAL_CUT, CUT_RESET);
    reg_write(ADDR_FIT_CONTROL, FIT_CONTROL_RESET);

    check_config_change();
    check_cut_change();

    // engine choice
    check_choice(4'b1111, 6);
    check_choice(4'b0101, 5);
    check_choice(4'b1110, 5);
    check_choice(4'b1001, 4);
    check_choice(4'b0010, 3);
    check_choice(4'b1111, 5);

    // enables changed in mid-traffic; a disabled engine gains no candidate
    send_set(set, 0, 3);
    for (int step = 0; step < 12; step++) begin
      logic [3:0] pattern = 4'(step * 7 + 3);
      if (pattern == 0) pattern = 4'b1000;
      reg_write(ADDR_ENGINE_ENABLE, {28'd0, pattern});
      read_status(status);
      for (int poll = 0; poll < 6; poll++) begin
        logic [31:0] later;
        wait_cycles(20);
        read_status(later);
        for (int e = 0; e < ENGINES; e++)
          if (!pattern[e] && held_by(later, e) > held_by(status, e))
            miss($sformatf("engine %0d is disabled but went from %0d to %0d candidates", e, held_by(status, e), held_by(later, e)));
        status = later;
      end
    end
    reg_write(ADDR_ENGINE_ENABLE, ENABLE_RESET);
    drain(40000);

    // every engine disabled: no candidate is dispatched, the port stops with a first beat at the head
    // of the ingress, and the engines finish what they hold
    send_set(set, 0, 2);
    wait_cycles(100);
    reg_write(ADDR_ENGINE_ENABLE, 32'h0);
    wait_cycles(ENABLE_SLACK);
    reg_read(ADDR_CANDIDATES_IN, candidates_before);
    status = 32'hffff;
    for (int i = 0; i < 30000 && (i < 300 || status[15:0] != 0); i++) begin
      if (i % 100 == 99) read_status(status);
      else tick();
    end
    if (status[15:0] != 0) miss($sformatf("STATUS %h: engines still hold candidates with every engine disabled", status));
    if (port_idle()) fail("bench error: the stream ended before every engine was disabled");
    wait_cycles(50);
    read_status(status);
    if (!(hit_valid && blocked_since >= 0 && edge_count - blocked_since > 100))
      miss("the hit port did not stop with every engine disabled");
    if (!waiting_on_first())
      miss($sformatf("the hit port waits with every engine disabled, but beat %0d, the oldest it can hold, is no first beat", beats_taken - 2));
    if (longint'(status[24:16]) != longint'(flights.size()) - released - held_first_beats())
      miss($sformatf("STATUS %h: %0d tags in use, but %0d candidates were taken and %0d of their first beats may wait in the ingress",
                     status, status[24:16], longint'(flights.size()) - released, held_first_beats()));
    reg_read(ADDR_CANDIDATES_IN, value);
    if (value != candidates_before) miss("CANDIDATES_IN moved with every engine disabled");
    reg_write(ADDR_ENGINE_ENABLE, ENABLE_RESET);
    drain(40000);
    check_all_registers();

    // a core reset keeps the control registers
    reg_write(ADDR_ENGINE_ENABLE, 32'h6);
    reg_write(ADDR_RESIDUAL_CUT, 32'd1234);
    reg_write(ADDR_FIT_CONTROL, 32'h13);
    begin
      longint sampled_high;
      pulse_core_reset(3, sampled_high);
      wait_edge(sampled_high + 4);
    end
    check_all_registers();
    reg_write(ADDR_ENGINE_ENABLE, ENABLE_RESET);
    reg_write(ADDR_RESIDUAL_CUT, CUT_RESET);
    reg_write(ADDR_FIT_CONTROL, FIT_CONTROL_RESET);
    send_set(set, 0, 5);
    drain(40000);
    check_all_registers();
  endtask


  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end else begin
      $display("run %s, clk period %0.3f ns", test_name, period_ns);
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "outlier": run_outlier();
        "far": run_far();
        "gaps": run_gaps();
        "reset": run_reset();
        "degenerate": run_degenerate();
        "collide": run_collide();
        "aclken": run_aclken();
        "endflag": run_endflag();
        "backpressure": run_backpressure();
        "control": run_control();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      pass();
    end
  end

endmodule
