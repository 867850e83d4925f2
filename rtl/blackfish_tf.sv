module blackfish_tf
  import bf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      axi_aresetn,
  input  logic                      axi_aclken,

  input  logic                      hit_valid,
  output logic                      hit_ready,
  input  logic [BEAT_WIDTH-1:0]     hit_data,

  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [RESULT_WIDTH-1:0]   res_data,

  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [7:0]                axi_awaddr,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [31:0]               axi_wdata,
  input  logic [3:0]                axi_wstrb,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [7:0]                axi_araddr,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [31:0]               axi_rdata,
  output logic [1:0]                axi_rresp,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out
);

  logic clk_ctrl;
  logic clk_core;
  logic core_rst_n;
  logic ctrl_rst_n;
  logic datapath_busy;
  logic ingress_busy;

  logic beat_valid;
  logic beat_last;
  logic [100:0] beat;
  logic beat_take;

  logic [ENGINES-1:0] enable_setting;
  logic [15:0] cfg_cut;
  logic [2:0] cfg_iterations;
  logic [1:0] cfg_refit_limit;

  logic [ENGINES-1:0] wr_valid;
  logic wr_last;
  logic [TAG_WIDTH-1:0] wr_tag;
  logic [HIT_WIDTH-1:0] wr_hit;
  logic number_write;
  logic [CAND_NUM_WIDTH-1:0] number_data;
  logic tag_release;
  logic [TAG_WIDTH:0] tags_in_use;
  logic tags_empty;
  logic [4*ENGINES-1:0] outstanding_status;
  logic [31:0] candidates_in;
  logic [31:0] results_out;

  logic [ENGINES-1:0] fit_valid;
  logic [TAG_WIDTH-1:0] fit_tag [ENGINES];
  logic [FIT_WIDTH-1:0] fit_data [ENGINES];

  logic result_load;
  logic [RESULT_WIDTH-1:0] result_data;
  logic result_taken;

  logic reg_write;
  logic [7:0] reg_write_address;
  logic [31:0] reg_write_data;
  logic [3:0] reg_write_strobe;
  logic reg_write_error;
  logic [7:0] reg_read_address;
  logic [31:0] reg_read_data;
  logic reg_read_error;

  // clocks and resets
  assign datapath_busy = ingress_busy | ~tags_empty;

  clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .axi_aclken(axi_aclken),
    .test_mode(test_mode),
    .hit_valid(hit_valid),
    .datapath_busy(datapath_busy),
    .clk_ctrl(clk_ctrl),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n)
  );

  // hit path
  hit_ingress u_hit_ingress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat(beat),
    .beat_take(beat_take),
    .busy(ingress_busy)
  );

  dispatcher u_dispatcher (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat(beat),
    .beat_take(beat_take),
    .enable_setting(enable_setting),
    .fit_valid(fit_valid),
    .tag_release(tag_release),
    .wr_valid(wr_valid),
    .wr_last(wr_last),
    .wr_tag(wr_tag),
    .wr_hit(wr_hit),
    .number_write(number_write),
    .number_data(number_data),
    .tags_in_use(tags_in_use),
    .tags_empty(tags_empty),
    .outstanding_status(outstanding_status),
    .candidates_in(candidates_in)
  );

  // engines
  fit_engine u_engine0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_valid(wr_valid[0]),
    .wr_last(wr_last),
    .wr_tag(wr_tag),
    .wr_hit(wr_hit),
    .fit_valid(fit_valid[0]),
    .fit_tag(fit_tag[0]),
    .fit_data(fit_data[0]),
    .cfg_cut(cfg_cut),
    .cfg_iterations(cfg_iterations),
    .cfg_refit_limit(cfg_refit_limit),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 0 * ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 0 * ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  fit_engine u_engine1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_valid(wr_valid[1]),
    .wr_last(wr_last),
    .wr_tag(wr_tag),
    .wr_hit(wr_hit),
    .fit_valid(fit_valid[1]),
    .fit_tag(fit_tag[1]),
    .fit_data(fit_data[1]),
    .cfg_cut(cfg_cut),
    .cfg_iterations(cfg_iterations),
    .cfg_refit_limit(cfg_refit_limit),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 1 * ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 1 * ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  fit_engine u_engine2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_valid(wr_valid[2]),
    .wr_last(wr_last),
    .wr_tag(wr_tag),
    .wr_hit(wr_hit),
    .fit_valid(fit_valid[2]),
    .fit_tag(fit_tag[2]),
    .fit_data(fit_data[2]),
    .cfg_cut(cfg_cut),
    .cfg_iterations(cfg_iterations),
    .cfg_refit_limit(cfg_refit_limit),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 2 * ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 2 * ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  fit_engine u_engine3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_valid(wr_valid[3]),
    .wr_last(wr_last),
    .wr_tag(wr_tag),
    .wr_hit(wr_hit),
    .fit_valid(fit_valid[3]),
    .fit_tag(fit_tag[3]),
    .fit_data(fit_data[3]),
    .cfg_cut(cfg_cut),
    .cfg_iterations(cfg_iterations),
    .cfg_refit_limit(cfg_refit_limit),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 3 * ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 3 * ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  // result path
  reorder_buffer u_reorder_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .fit_valid(fit_valid),
    .fit_tag(fit_tag),
    .fit_data(fit_data),
    .number_write(number_write),
    .number_tag(wr_tag),
    .number_data(number_data),
    .result_load(result_load),
    .result_data(result_data),
    .result_taken(result_taken),
    .tag_release(tag_release),
    .results_out(results_out)
  );

  result_egress u_result_egress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .result_load(result_load),
    .result_data(result_data),
    .result_taken(result_taken),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // control port
  axi_lite_slave u_axi_lite_slave (
    .clk(clk_ctrl),
    .rst_n(ctrl_rst_n),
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
    .reg_write(reg_write),
    .reg_write_address(reg_write_address),
    .reg_write_data(reg_write_data),
    .reg_write_strobe(reg_write_strobe),
    .reg_write_error(reg_write_error),
    .reg_read_address(reg_read_address),
    .reg_read_data(reg_read_data),
    .reg_read_error(reg_read_error)
  );

  control_regs u_control_regs (
    .clk_ctrl(clk_ctrl),
    .clk(clk),
    .rst_n(ctrl_rst_n),
    .core_rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_write_address(reg_write_address),
    .reg_write_data(reg_write_data),
    .reg_write_strobe(reg_write_strobe),
    .reg_write_error(reg_write_error),
    .reg_read_address(reg_read_address),
    .reg_read_data(reg_read_data),
    .reg_read_error(reg_read_error),
    .outstanding_status(outstanding_status),
    .tags_in_use(tags_in_use),
    .candidates_in(candidates_in),
    .results_out(results_out),
    .enable_setting(enable_setting),
    .cfg_cut(cfg_cut),
    .cfg_iterations(cfg_iterations),
    .cfg_refit_limit(cfg_refit_limit)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
