module control_regs
  import bf_pkg::*;
(
  input  logic                      clk_ctrl,
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      core_rst_n,
  input  logic                      reg_write,
  input  logic [7:0]                reg_write_address,
  input  logic [31:0]               reg_write_data,
  input  logic [3:0]                reg_write_strobe,
  output logic                      reg_write_error,
  input  logic [7:0]                reg_read_address,
  output logic [31:0]               reg_read_data,
  output logic                      reg_read_error,
  input  logic [4*ENGINES-1:0]      outstanding_status,
  input  logic [TAG_WIDTH:0]        tags_in_use,
  input  logic [31:0]               candidates_in,
  input  logic [31:0]               results_out,
  output logic [ENGINES-1:0]        enable_setting,
  output logic [15:0]               cfg_cut,
  output logic [2:0]                cfg_iterations,
  output logic [1:0]                cfg_refit_limit
);

  localparam logic [7:0] ENGINE_ENABLE_ADDRESS = 8'h00;
  localparam logic [7:0] RESIDUAL_CUT_ADDRESS = 8'h04;
  localparam logic [7:0] FIT_CONTROL_ADDRESS = 8'h08;
  localparam logic [7:0] STATUS_ADDRESS = 8'h0c;
  localparam logic [7:0] CANDIDATES_IN_ADDRESS = 8'h10;
  localparam logic [7:0] RESULTS_OUT_ADDRESS = 8'h14;
  localparam logic [7:0] ID_ADDRESS = 8'h18;
  localparam logic [31:0] BLOCK_ID = 32'hbf7f0001;

  logic [ENGINES-1:0] enable_register;
  logic [15:0] cut_register;
  logic [2:0] iterations_register;
  logic [1:0] refit_register;

  // register file on the control clock
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      enable_register <= ENABLE_DEFAULT;
      cut_register <= CUT_DEFAULT;
      iterations_register <= ITERATIONS_DEFAULT;
      refit_register <= REFIT_LIMIT_DEFAULT;
    end else if (reg_write) begin
      if (reg_write_address == ENGINE_ENABLE_ADDRESS && reg_write_strobe[0]) begin
        enable_register <= reg_write_data[3:0];
      end
      if (reg_write_address == RESIDUAL_CUT_ADDRESS && reg_write_strobe[0]) begin
        cut_register[7:0] <= reg_write_data[7:0];
      end
      if (reg_write_address == RESIDUAL_CUT_ADDRESS && reg_write_strobe[1]) begin
        cut_register[15:8] <= reg_write_data[15:8];
      end
      if (reg_write_address == FIT_CONTROL_ADDRESS && reg_write_strobe[0]) begin
        iterations_register <= reg_write_data[2:0];
        refit_register <= reg_write_data[5:4];
      end
    end
  end

  always_comb begin
    case (reg_write_address)
      ENGINE_ENABLE_ADDRESS,
      RESIDUAL_CUT_ADDRESS,
      FIT_CONTROL_ADDRESS,
      STATUS_ADDRESS,
      CANDIDATES_IN_ADDRESS,
      RESULTS_OUT_ADDRESS,
      ID_ADDRESS: reg_write_error = 1'b0;
      default: reg_write_error = 1'b1;
    endcase
  end

  // copies of the core's status and counters
  // The core reset clears them synchronously, so a read never samples the counters while
  // their asynchronous clear is still on its way. The copies follow one clk edge behind.
  logic [4*ENGINES-1:0] outstanding_copy;
  logic [TAG_WIDTH:0] tags_copy;
  logic [31:0] candidates_copy;
  logic [31:0] results_copy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      outstanding_copy <= '0;
      tags_copy <= '0;
      candidates_copy <= '0;
      results_copy <= '0;
    end else begin
      outstanding_copy <= outstanding_status;
      tags_copy <= tags_in_use;
      candidates_copy <= candidates_in;
      results_copy <= results_out;
    end
  end

  // read multiplexer
  // the copies run on clk, which shares the source edge of the control clock, so they
  // are read without synchronization
  always_comb begin
    reg_read_data = '0;
    reg_read_error = 1'b0;
    case (reg_read_address)
      ENGINE_ENABLE_ADDRESS: reg_read_data[3:0] = enable_register;
      RESIDUAL_CUT_ADDRESS: reg_read_data[15:0] = cut_register;
      FIT_CONTROL_ADDRESS: reg_read_data[5:0] = {refit_register, 1'b0, iterations_register};
      STATUS_ADDRESS: reg_read_data[24:0] = {tags_copy, outstanding_copy};
      CANDIDATES_IN_ADDRESS: reg_read_data = candidates_copy;
      RESULTS_OUT_ADDRESS: reg_read_data = results_copy;
      ID_ADDRESS: reg_read_data = BLOCK_ID;
      default: reg_read_error = 1'b1;
    endcase
  end

  // the dispatcher registers the engine enables on clk beside its engine choice
  assign enable_setting = enable_register;

  // configuration to the engines, registered on clk
  // the control reset acts synchronously here, because the engines take these every cycle
  // under the core reset alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_cut <= CUT_DEFAULT;
      cfg_iterations <= ITERATIONS_DEFAULT;
      cfg_refit_limit <= REFIT_LIMIT_DEFAULT;
    end else begin
      cfg_cut <= cut_register;
      cfg_iterations <= iterations_register;
      cfg_refit_limit <= refit_register;
    end
  end

endmodule
