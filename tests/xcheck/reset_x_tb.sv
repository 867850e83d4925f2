`timescale 1ns/1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic axi_aclken = 1'b0;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [111:0] hit_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [111:0] res_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  integer cycle = 0;
  integer unknown = 0;

  blackfish_tf dut (.*);

  always #3.571 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_aclken <= ~axi_aclken;
  end

  // control outputs sampled away from the clock edge
  task automatic check_controls(input string when);
    logic [10:0] controls;
    controls = {hit_ready, res_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp,
                axi_arready, axi_rvalid, axi_rresp};
    if ($isunknown(controls) || $isunknown(scan_out)) begin
      $display("reset_xcheck: unknown control output %s: hit_ready=%b res_valid=%b awready=%b wready=%b bvalid=%b bresp=%b arready=%b rvalid=%b rresp=%b scan_out=%b",
               when, hit_ready, res_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp,
               axi_arready, axi_rvalid, axi_rresp, scan_out);
      unknown = unknown + 1;
    end
  endtask

  initial begin
    repeat (8) @(posedge clk);
    #1 check_controls("during reset");

    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);
    #1 check_controls("after release");

    repeat (200) begin
      @(posedge clk);
      #1 check_controls("while idle");
    end

    if (unknown != 0) begin
      $display("reset_xcheck: FAIL, %0d samples with an unknown control output", unknown);
      $fatal(1);
    end
    $display("reset_xcheck: PASS, no control output unknown in %0d cycles after reset", cycle);
    $finish;
  end

endmodule
