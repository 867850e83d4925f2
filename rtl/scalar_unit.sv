module scalar_unit
  import bf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // candidate control
  input  logic                              start,
  input  logic                              short_candidate,
  input  logic [2:0]                        iterations,
  input  logic                              refit,
  input  logic                              drop_allowed,
  input  logic                              stereo_enough,
  input  logic                              done_hold,

  // streaming passes
  input  logic                              moments_busy,
  input  logic                              residual_busy,
  input  logic                              sweep_busy,
  input  logic                              pool_busy_ahead,
  output logic                              run_residual,
  output logic                              run_residual_read,
  output logic                              run_sweep,
  output logic                              run_sweep_read,
  output logic                              drop,

  // stream results and candidate constants, register addresses 0 to SCALAR_FIRST-1
  input  logic [SCALAR_FIRST-1:0][REGISTER_BITS-1:0] stream_value,

  // pool lanes
  output logic                              pool_claim_ahead,
  output logic [LANES-1:0][15:0]            pool_a,
  output logic [LANES-1:0][15:0]            pool_b,
  input  logic [LANES-1:0][31:0]            pool_product,

  // coefficients for the streams and the result
  output logic [2:0][15:0]                  normal,
  output logic [REGISTER_BITS-1:0]          offset,
  output logic [1:0][15:0]                  tangent,
  output logic [15:0]                       cubic,
  output logic [5:0][REGISTER_BITS-1:0]     fields,
  output logic                              done,
  output logic                              done_reserved,
  output logic                              line_reserved
);

  localparam int SCALARS = REGISTERS - SCALAR_FIRST;
  localparam logic [3:0][REGISTERS-1:0] PORT_READS = {PORT3_READS, PORT2_READS, PORT1_READS, PORT0_READS};
  localparam logic [1:0][REGISTERS-1:0] GROUP_WRITES = {GROUP1_WRITES, GROUP0_WRITES};

  // program word register slices
  localparam int WORD_SLICES = 20;
  localparam int SLICE_BITS = ($bits(micro_t) + WORD_SLICES - 1) / WORD_SLICES;
  localparam int SELECT_PARTS = 3;
  localparam int ADDRESS_HIGH = (REGISTERS + 15) / 16;

  // one-hot result select of the scalar operation
  localparam int SELECTS = 11;
  localparam int SELECT_SUM = 0;
  localparam int SELECT_RIGHT = 1;
  localparam int SELECT_LEFT = 2;
  localparam int SELECT_NEG = 3;
  localparam int SELECT_NEGC = 4;
  localparam int SELECT_ABS = 5;
  localparam int SELECT_MIN = 6;
  localparam int SELECT_LDI = 7;
  localparam int SELECT_NORM = 8;
  localparam int SELECT_RSQE = 9;
  localparam int SELECT_FUNCTION = 10;

  // copies of the right shift count
  localparam int SHIFT_COPIES = 8;

  // adders on single-cycle paths: the ALU sum, the two group sums, the rounding of the right
  // shift and the negation
  localparam int ADDERS = 5;
  localparam int ADDER_BITS = REGISTER_BITS + 1;
  localparam int ADDER_LEVELS = 6;
  localparam int ADDER_ALU = 0;
  localparam int ADDER_GROUP = 1;
  localparam int ADDER_ROUND = 3;
  localparam int ADDER_NEGATE = 4;

  // cycles from issue to the write of a result, less one, as the scoreboard counts them
  localparam logic [2:0] ALU_PENDING = 3'd1;
  localparam logic [2:0] VECTOR_PENDING = 3'd2;
  localparam logic [2:0] PRODUCT_PENDING = 3'd5;

  typedef struct packed {
    logic enable;
    logic group;
    logic negate;
    logic pre15;
  } lane_control_t;

  typedef struct packed {
    lane_control_t [LANES-1:0] lane;
    group_word_t [1:0] group;
  } product_control_t;

  micro_t word;
  micro_t issue_word;
  logic issue_valid;
  logic [WORD_SLICES-1:0] slice_valid;
  logic [WORD_SLICES-1:0] slice_load;
  logic [1:0][3:0][SELECT_PARTS-1:0] select_valid;
  logic [1:0][3:0][REGISTERS-1:0] port_select;
  logic [1:0][3:0][ADDRESS_HIGH-1:0] address_high;
  logic [1:0][3:0][15:0] address_low;
  logic [15:0] fetch_row;
  logic [15:0] fetch_column;
  logic [15:0] step_row;
  logic [15:0] step_column;
  logic [15:0] leave_row;
  logic [15:0] leave_column;
  logic [15:0] stay_row;
  logic [15:0] stay_column;
  logic [PROGRAM_BITS-1:0] pc;
  logic [PROGRAM_BITS-1:0] fetch_pc;
  logic running;

  logic [SCALARS-1:0][REGISTER_BITS-1:0] register_q;
  logic [SCALARS-1:0][2:0] pending;
  logic [SCALARS-1:0] pending_busy;
  logic [SCALARS-1:0] busy_count;
  logic [3:0] issued;
  logic [3:0] issued_count;
  logic [SCALARS-1:0] writes_next;
  logic [SCALARS-1:0] issued_writes;
  logic issued_product;
  logic issued_alu;
  logic issued_vector;
  logic [6:0] issued_dest;
  logic [1:0] issued_group_enable;
  logic [1:0][6:0] issued_group_dest;
  logic [SCALARS-1:0] written_product;
  logic [SCALARS-1:0] written_alu;
  logic [SCALARS-1:0] written_vector;
  logic [SCALARS-1:0] just_written;
  logic [REGISTERS-1:0][REGISTER_BITS-1:0] value;
  logic [3:0][REGISTER_BITS-1:0] port_value;
  logic [REGISTERS-1:0] asin_clamp;
  logic [REGISTERS-1:0] rsqrt_high;
  logic [REGISTERS-1:0] rsqrt_low;
  logic [3:0] port_asin_clamp;
  logic [3:0] port_rsqrt_high;
  logic [3:0] port_rsqrt_low;
  logic [3:0][7:0] port_count;
  logic [3:0][5:0] exponent_value;
  logic [3:0][5:0] port_exponent;

  logic zero_flag;
  logic orientation_flag;
  logic drop_flag;
  logic flag_pending;
  logic [2:0] octant_flags;
  logic [2:0] iteration_count;

  logic is_product;
  logic is_run;
  logic is_flag_write;
  logic writes_register;
  (* keep *) logic stall_held;
  logic stall;
  logic issue;
  logic taken;
  logic source_pending;
  logic reads_moments;
  logic reads_residual;
  logic reads_sweep;
  logic dest_pending;
  logic moments_pending;
  logic residual_pending;
  logic sweep_pending;
  logic run_residual_q;
  logic run_sweep_q;

  logic [5:0] norm_exponent;
  logic norm_zero;
  logic column_zero;
  logic iterate_zero;
  logic vector_kind;
  logic vector_issue;
  logic vector_write;
  logic [2:0][15:0] vector_normal;
  logic [5:0] vector_exponent;

  // scalar operation: operands read at issue, executed and written in the next cycle
  logic signed [7:0] shift_amount;
  logic signed [7:0] left_amount;
  logic [7:0] count_operand;
  logic count_carry;
  logic [7:0] count_less;
  logic [1:0][7:0] count_left;
  logic [1:0][7:0] count_right;
  (* keep *) logic [1:0][3:0][7:0] count_generate;
  (* keep *) logic [1:0][3:0][7:0] count_propagate;
  logic [1:0][7:0] count_sum;
  logic execute_valid;
  logic [5:0] execute_op;
  logic [6:0] execute_dest;
  logic [15:0] execute_imm;
  logic [SHIFT_COPIES-1:0][6:0] right_count;
  logic [7:0] left_count;
  logic [REGISTER_BITS:0] shift_right;
  logic [REGISTER_BITS:0] shift_step;
  logic [REGISTER_BITS-1:0] right_rounded;
  logic [REGISTER_BITS-1:0] shift_left;
  logic [REGISTER_BITS-1:0] alu_a;
  logic [REGISTER_BITS-1:0] adder_a;
  logic [15:0] function_a;
  logic [5:0] function_rsqrt_index;
  logic [5:0] function_asin_index;
  logic [REGISTER_BITS-1:0] adder_b;
  logic [REGISTER_BITS-1:0] alu_b;
  logic [REGISTER_BITS-1:0] alu_a_magnitude;
  logic [REGISTER_BITS-1:0] alu_b_magnitude;
  logic execute_invert;
  logic [ADDER_BITS-1:0] alu_sum;
  logic alu_less;
  logic [REGISTER_BITS-1:0] alu_negated;
  logic take_negated;
  logic take_plain;
  logic [REGISTER_BITS-1:0] alu_result;
  logic alu_write;
  logic [REGISTER_BITS-1:0] function_result;
  logic drop_next;
  (* keep *) logic [6:0][63:0] lead_valid;
  (* keep *) logic [6:0][63:0][5:0] lead_position;
  logic signed [7:0] half_exponent;

  // products: register read and window shift at issue, operand parts, two pool stages, sum,
  // then rounding, accumulation and the register write
  logic read_valid;
  logic [3:0][REGISTER_BITS-1:0] read_shifted;
  logic [3:0] read_round;
  logic [3:0] read_rounded;
  lane_word_t [LANES-1:0] read_lane;
  logic [3:0][2:0][15:0] port_part;
  (* keep *) logic [3:0][4:0][15:0] read_ones;
  logic field_stage_valid;
  logic [LANES-1:0][15:0] field_a;
  logic [LANES-1:0][15:0] field_b;
  product_control_t issue_control;
  product_control_t read_control;
  product_control_t field_control;
  product_control_t pool_control;
  product_control_t sum_control;
  product_control_t combine_control;
  logic pool_stage_valid;
  logic sum_valid;
  logic combine_valid;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_group;
  logic [LANES-1:0] lane_negate;
  logic [LANES-1:0] lane_pre15;
  logic [1:0][1:0][SHIFTS-1:0] group_shift;
  logic [1:0][REGISTER_BITS-1:0] group_shifted;
  logic [1:0] group_round;
  logic [1:0][REGISTER_BITS-1:0] group_write;
  logic [1:0][REGISTER_BITS-1:0] accumulate_base;
  logic [3:0] recent_valid;
  logic [3:0][6:0] recent_dest;
  logic [3:0][REGISTER_BITS-1:0] recent_value;
  logic [3:0] next_recent_valid;
  logic [3:0][6:0] next_recent_dest;
  logic [1:0][3:0] base_select_next;
  logic [1:0][3:0][3:0] base_select;
  (* keep *) logic [3:0][REGISTER_BITS-1:0] alu_bank;
  (* keep *) logic [1:0][3:0][REGISTER_BITS-1:0] group_bank;
  logic [REGISTER_BITS-1:0] shift_a;
  logic [1:0][6:0] shift_sign;
  logic [SELECTS-1:0] select_next;
  logic [ADDERS-1:0][ADDER_BITS-1:0] adder_left;
  logic [ADDERS-1:0][ADDER_BITS-1:0] adder_right;
  logic [ADDERS-1:0] adder_carry;
  logic [ADDERS-1:0][ADDER_BITS-1:0] adder_propagate;
  (* keep *) logic [ADDERS-1:0][ADDER_LEVELS:0][ADDER_BITS-1:0] adder_group_generate;
  (* keep *) logic [ADDERS-1:0][ADDER_LEVELS:0][ADDER_BITS-1:0] adder_group_propagate;
  logic [ADDERS-1:0][ADDER_BITS-1:0] adder_sum;
  logic [SELECTS-1:0] execute_select;
  logic execute_write;
  logic [3:0] execute_bank;
  logic [1:0][3:0] combine_bank;
  logic [1:0][1:0][SCALARS-1:0] group_enable;

  // fetch: the program word is read from a register address, so a taken branch leaves one
  // empty issue cycle while the target is read. The address returns to 0 at DONE, so that
  // the first word is already read when the next candidate starts. The address is held
  // one-hot in two parts (bits 7:4 as the row, 3:0 as the column), which keeps the decoder
  // out of the ROM's path. A step rotates the column and, past 15, the row.
  engine_microcode u_microcode (
    .row(fetch_row),
    .column(fetch_column),
    .word(word)
  );

  // The next address is formed both for a word that issues and for one that stays, from
  // registers alone, and the late stall only selects between them.
  always_comb begin
    step_column = {fetch_column[14:0], fetch_column[15]};
    step_row = fetch_column[15] ? {fetch_row[14:0], fetch_row[15]} : fetch_row;
    if (issue_word.op == OP_DONE) begin
      leave_row = 16'd1;
      leave_column = 16'd1;
    end else if (taken) begin
      leave_row = 16'(1) << issue_word.imm[7:4];
      leave_column = 16'(1) << issue_word.imm[3:0];
    end else begin
      leave_row = step_row;
      leave_column = step_column;
    end
    if (running && !issue_valid) begin
      stay_row = step_row;
      stay_column = step_column;
    end else begin
      stay_row = fetch_row;
      stay_column = fetch_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row <= 16'd1;
      fetch_column <= 16'd1;
      running <= 1'b0;
    end else begin
      if (start) begin
        fetch_row <= 16'd1;
        fetch_column <= 16'd2;
      end else if (issue) begin
        fetch_row <= leave_row;
        fetch_column <= leave_column;
      end else begin
        fetch_row <= stay_row;
        fetch_column <= stay_column;
      end
      if (start) begin
        running <= 1'b1;
      end else if (issue && issue_word.op == OP_DONE) begin
        running <= 1'b0;
      end
    end
  end

  // binary addresses of the fetched and the issuing word, read only by the testbench's
  // issue trace, so synthesis removes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= '0;
      fetch_pc <= '0;
    end else begin
      if (start) begin
        pc <= '0;
        fetch_pc <= PROGRAM_BITS'(1);
      end else if (issue && issue_word.op == OP_DONE) begin
        pc <= fetch_pc;
        fetch_pc <= '0;
      end else if (issue && taken) begin
        fetch_pc <= issue_word.imm[PROGRAM_BITS-1:0];
      end else if (running && (issue || !issue_valid)) begin
        pc <= fetch_pc;
        fetch_pc <= fetch_pc + 1'b1;
      end
    end
  end

  // Kept, like its slice copies below: synthesis otherwise moves the loads of an unkept
  // register onto a kept copy with the same input and removes it. While the unit is idle the
  // word register reloads the first word, so start needs no path into it.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (!running) begin
      issue_valid <= 1'b1;
    end else if (issue && taken) begin
      issue_valid <= 1'b0;
    end else if (running && (issue || !issue_valid)) begin
      issue_valid <= 1'b1;
    end
  end

  // The word register is loaded in slices, each with its own copy of issue_valid, so that
  // the late stall reaches every slice through its own gate. A slice may also load in the
  // cycle of a taken branch, when the word is marked invalid.
  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : g_word_slice
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_valid[slice] <= 1'b0;
      end else if (!running) begin
        slice_valid[slice] <= 1'b1;
      end else if (issue && taken) begin
        slice_valid[slice] <= 1'b0;
      end else if (running && (issue || !slice_valid[slice])) begin
        slice_valid[slice] <= 1'b1;
      end
    end

    assign slice_load[slice] = ~running | ~slice_valid[slice] | ~stall;
  end

  // The read addresses are held predecoded, address[6:4] and address[3:0] one-hot, in two
  // copies: one for the low half of the port and the scoreboard, one for the high half. The
  // last decoding level is left for the issue cycle, because the program ROM is slow. Each
  // copy of each port loads in three parts, each through a slice of its own.
  for (genvar half = 0; half < 2; half++) begin : g_select_half
    for (genvar port = 0; port < 4; port++) begin : g_select_port
      for (genvar part = 0; part < SELECT_PARTS; part++) begin : g_select_part
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            select_valid[half][port][part] <= 1'b0;
          end else if (!running) begin
            select_valid[half][port][part] <= 1'b1;
          end else if (issue && taken) begin
            select_valid[half][port][part] <= 1'b0;
          end else if (running && (issue || !select_valid[half][port][part])) begin
            select_valid[half][port][part] <= 1'b1;
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          address_high[half][port] <= '0;
        end else if (~running | ~select_valid[half][port][0] | ~stall) begin
          for (int high = 0; high < ADDRESS_HIGH; high++) begin
            address_high[half][port][high] <= word.port_used[port] & (word.port[port].address[6:4] == 3'(high));
          end
        end
      end

      for (genvar part = 1; part < SELECT_PARTS; part++) begin : g_low_part
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            address_low[half][port][8 * part - 8 +: 8] <= '0;
          end else if (~running | ~select_valid[half][port][part] | ~stall) begin
            for (int low = 8 * part - 8; low < 8 * part; low++) begin
              address_low[half][port][low] <= word.port[port].address[3:0] == 4'(low);
            end
          end
        end
      end

      always_comb begin
        for (int r = 0; r < REGISTERS; r++) begin
          port_select[half][port][r] = PORT_READS[port][r] & address_high[half][port][r / 16]
                                     & address_low[half][port][r % 16];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word <= '0;
    end else begin
      for (int b = 0; b < $bits(micro_t); b++) begin
        if (slice_load[b / SLICE_BITS]) begin
          issue_word[b] <= word[b];
        end
      end
    end
  end

  // Register file view: stream results, then the scalar registers. The exponents keep 6
  // bits and the normal 17, which the model checks on every write.
  always_comb begin
    for (int r = 0; r < REGISTERS; r++) begin
      if (r < SCALAR_FIRST) begin
        value[r] = stream_value[r];
      end else if (r >= R_E0 && r <= R_E3) begin
        value[r] = {30'd0, register_q[r - SCALAR_FIRST][5:0]};
      end else if (r >= R_N0 && r <= R_N2) begin
        value[r] = REGISTER_BITS'($signed(register_q[r - SCALAR_FIRST][16:0]));
      end else begin
        value[r] = register_q[r - SCALAR_FIRST];
      end
    end
    for (int k = 0; k < 4; k++) begin
      port_value[k] = {read_port(value, port_select[1][k], 1'b1), read_port(value, port_select[0][k], 1'b0)};
    end
  end

  // The function tables' range checks are made on the registers that the program's table
  // operations read (ASIN_READS, RSQRT_READS), ahead of the read ports, and each port reads
  // the results like a register bit, so that only a select follows the read at issue. The
  // checks after the read took 2.9 ns of a 7.1 ns cycle into function_asin_index.
  always_comb begin
    for (int r = 0; r < REGISTERS; r++) begin
      asin_clamp[r] = ASIN_READS[r] & ((value[r][REGISTER_BITS-1:15] != '0) | (value[r][14:9] > 6'd45));
      rsqrt_high[r] = RSQRT_READS[r] & (value[r][REGISTER_BITS-1:30] != '0);
      rsqrt_low[r] = RSQRT_READS[r] & (value[r][29:28] == 2'b00);
    end
    for (int k = 0; k < 4; k++) begin
      port_asin_clamp[k] = |(port_select[0][k] & asin_clamp);
      port_rsqrt_high[k] = |(port_select[0][k] & rsqrt_high);
      port_rsqrt_low[k] = |(port_select[0][k] & rsqrt_low);
    end
  end

  // The shifts by a register read their count's low byte through a read of their own, from
  // the registers of SHIFT_READS alone, so that the count adder does not wait for the full
  // read port and its load. The count through the full port took the worst setup path of
  // the routed engine, -0.172 ns into right_count at the aged slow corner (full_2).
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_count[k] = '0;
      for (int r = 0; r < REGISTERS; r++) begin
        port_count[k] = port_count[k] | ({8{SHIFT_READS[r] & port_select[0][k][r]}} & value[r][7:0]);
      end
    end
  end

  function automatic logic [REGISTER_BITS/2-1:0] read_port(input logic [REGISTERS-1:0][REGISTER_BITS-1:0] registers,
                                                           input logic [REGISTERS-1:0] select,
                                                           input logic upper);
    read_port = '0;
    for (int r = 0; r < REGISTERS; r++) begin
      read_port = read_port | ({REGISTER_BITS/2{select[r]}} & (upper ? registers[r][REGISTER_BITS-1:REGISTER_BITS/2]
                                                                      : registers[r][REGISTER_BITS/2-1:0]));
    end
  endfunction

  // scoreboard: scalar registers until their write, stream results while their pass runs
  assign moments_pending = moments_busy;
  assign residual_pending = residual_busy | run_residual_q;
  assign sweep_pending = sweep_busy | run_sweep_q;

  function automatic logic busy_register(input logic [6:0] address, input logic moments_pending,
                                         input logic residual_pending, input logic sweep_pending,
                                         input logic [SCALARS-1:0] scalar_pending);
    if (address <= R_SRR) begin
      busy_register = moments_pending;
    end else if (address <= R_SSZ) begin
      busy_register = sweep_pending;
    end else if (address <= R_WORST) begin
      busy_register = residual_pending;
    end else if (address < 7'(SCALAR_FIRST)) begin
      busy_register = 1'b0;
    end else begin
      busy_register = scalar_pending[address - 7'(SCALAR_FIRST)];
    end
  endfunction

  function automatic logic port_busy(input logic [REGISTERS-1:0] select, input logic [SCALARS-1:0] scalar_pending);
    port_busy = 1'b0;
    for (int r = SCALAR_FIRST; r < REGISTERS; r++) begin
      port_busy = port_busy | (select[r] & scalar_pending[r - SCALAR_FIRST]);
    end
  endfunction

  function automatic logic busy_range(input logic [6:0] first, input int count,
                                      input logic moments_pending, input logic residual_pending,
                                      input logic sweep_pending, input logic [SCALARS-1:0] scalar_pending);
    busy_range = 1'b0;
    for (int k = 0; k < 10; k++) begin
      if (k < count) begin
        busy_range = busy_range | busy_register(first + 7'(k), moments_pending, residual_pending,
                                                sweep_pending, scalar_pending);
      end
    end
  endfunction

  function automatic logic scalar_busy(input logic [6:0] address, input logic [SCALARS-1:0] scalar_pending);
    scalar_busy = scalar_pending[address - 7'(SCALAR_FIRST)];
  endfunction

  assign is_product = issue_word.lane[0].enable | issue_word.lane[1].enable
                    | issue_word.lane[2].enable | issue_word.lane[3].enable;
  assign is_run = (issue_word.op == OP_RUNR) | (issue_word.op == OP_RUNS);

  always_comb begin
    case (issue_word.op)
      OP_NORM, OP_COLSEL, OP_NORMV, OP_NORMVP, OP_DROPQ, OP_LINEQ: is_flag_write = 1'b1;
      default: is_flag_write = 1'b0;
    endcase
    case (issue_word.op)
      OP_ADD, OP_SUB, OP_SHI, OP_SHV, OP_SHVN, OP_SHVD, OP_NEG, OP_NEGC, OP_ABS, OP_MIN, OP_LDI, OP_NORM,
      OP_RSQE, OP_TAB, OP_FRAC, OP_ATAB, OP_ASLP, OP_ANG: begin
        writes_register = issue_word.dest >= 7'(SCALAR_FIRST);
      end
      default: writes_register = 1'b0;
    endcase
  end

  // The stream busy flags arrive late, so the scoreboard finds from the word alone which
  // streams it reads and gates each flag once at the end.
  always_comb begin
    source_pending = 1'b0;
    reads_moments = is_run;
    reads_residual = is_run;
    reads_sweep = is_run;
    for (int k = 0; k < 4; k++) begin
      if (issue_word.port_used[k]) begin
        reads_moments = reads_moments | (|port_select[0][k][R_SRR:R_SW]);
        reads_sweep = reads_sweep | (|port_select[0][k][R_SSZ:R_SWZ]);
        reads_residual = reads_residual | (|port_select[0][k][R_WORST:R_CHI]);
        source_pending = source_pending | port_busy(port_select[0][k], busy_count);
        if (issue_word.port[k].exponent[2]) begin
          source_pending = source_pending | busy_count[R_E0 - 7'(SCALAR_FIRST) + 7'(issue_word.port[k].exponent[1:0])];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_word.lane[lane].enable && issue_word.lane[lane].b_normal) begin
        source_pending = source_pending | busy_range(R_N0, 3, 1'b0, 1'b0, 1'b0, busy_count);
      end
    end
    case (issue_word.op)
      OP_NORM: begin
        case (issue_word.imm[2:0])
          GROUP_MOMENTS: reads_moments = 1'b1;
          GROUP_COVARIANCE: source_pending = source_pending | busy_range(R_C00, 6, 1'b0, 1'b0, 1'b0, busy_count);
          GROUP_ADJUGATE: source_pending = source_pending | busy_range(R_A00, 6, 1'b0, 1'b0, 1'b0, busy_count);
          GROUP_ORIGIN: ;
          GROUP_GRADIENT: source_pending = source_pending | busy_range(R_V0, 2, 1'b0, 1'b0, 1'b0, busy_count);
          default: reads_sweep = 1'b1;
        endcase
      end
      OP_COLSEL: source_pending = source_pending | busy_range(R_A00, 6, 1'b0, 1'b0, 1'b0, busy_count)
                                  | scalar_busy(R_E2, busy_count);
      OP_NORMV, OP_NORMVP: source_pending = source_pending | busy_range(R_C00, 3, 1'b0, 1'b0, 1'b0, busy_count);
      default: ;
    endcase
  end

  // a write never overtakes an earlier one to the same register
  always_comb begin
    dest_pending = 1'b0;
    if (writes_register) begin
      dest_pending = busy_count[issue_word.dest - 7'(SCALAR_FIRST)];
    end
    if (issue_word.op == OP_COLSEL || issue_word.op == OP_NORMV || issue_word.op == OP_NORMVP) begin
      dest_pending = busy_range(R_N0, 3, 1'b0, 1'b0, 1'b0, busy_count) | scalar_busy(R_E3, busy_count);
    end
  end

  // the part of the stall known from registers is kept apart, so that the late busy flags
  // enter only the last gates
  assign stall_held = source_pending | dest_pending | ((issue_word.op == OP_DONE) & done_hold)
                    | ((issue_word.op == OP_BRF) & flag_pending);
  assign stall = stall_held | (is_product & pool_busy_ahead) | (reads_moments & moments_pending)
               | (reads_residual & residual_pending) | (reads_sweep & sweep_pending);
  assign issue = running & issue_valid & ~stall;

  // branches
  always_comb begin
    taken = 1'b0;
    case (issue_word.op)
      OP_BR: taken = 1'b1;
      OP_BRF: begin
        case (issue_word.dest)
          FLAG_SHORT: taken = short_candidate;
          FLAG_DEGENERATE: taken = zero_flag;
          FLAG_DROP: taken = drop_flag;
          FLAG_ITERATED: taken = iteration_count == 3'd0;
          default: taken = line_reserved;
        endcase
      end
      OP_NORMV: taken = iteration_count > 3'd1;
      default: ;
    endcase
  end

  // Passes start and the fit pulse leaves in the cycle after issue. Kept, because synthesis
  // otherwise merges the pass starts into their read copies below.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_residual_q <= 1'b0;
      run_sweep_q <= 1'b0;
      done <= 1'b0;
      done_reserved <= 1'b0;
    end else begin
      run_residual_q <= issue & (issue_word.op == OP_RUNR);
      run_sweep_q <= issue & (issue_word.op == OP_RUNS);
      done <= issue & (issue_word.op == OP_DONE);
      if (issue && issue_word.op == OP_DONE) begin
        done_reserved <= issue_word.imm[0];
      end
    end
  end

  assign run_residual = run_residual_q;
  assign run_sweep = run_sweep_q;

  // The hit reads of a pass start from copies of their own. The pass start loads most of
  // its unit, and its buffer tree lay in front of the hit store's read address.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_residual_read <= 1'b0;
      run_sweep_read <= 1'b0;
    end else begin
      run_residual_read <= issue & (issue_word.op == OP_RUNR);
      run_sweep_read <= issue & (issue_word.op == OP_RUNS);
    end
  end

  // start column and renormalized iterate
  assign vector_kind = ((issue_word.op == OP_COLSEL) & ~refit) | (issue_word.op == OP_NORMV)
                     | ((issue_word.op == OP_NORMVP) & (iteration_count != 3'd0));
  assign vector_issue = issue & vector_kind;

  power_iteration u_power_iteration (
    .clk(clk),
    .rst_n(rst_n),
    .group_select(issue_word.imm[2:0]),
    .moments(value[R_SRR:R_SW]),
    .covariance(value[R_C22:R_C00]),
    .adjugate(value[R_A22:R_A00]),
    .origin(value[R_GY:R_GX]),
    .gradient(value[R_V1:R_V0]),
    .line(value[R_SSZ:R_SWZ]),
    .adjugate_exponent(value[R_E2][5:0]),
    .norm_exponent(norm_exponent),
    .norm_zero(norm_zero),
    .select_iterate((issue_word.op == OP_NORMV) || (issue_word.op == OP_NORMVP)),
    .vector_issue(vector_issue),
    .column_zero(column_zero),
    .iterate_zero(iterate_zero),
    .vector_write(vector_write),
    .vector_normal(vector_normal),
    .vector_exponent(vector_exponent)
  );

  // flags read by branches: written at issue or by the execute stage, and a branch waits one
  // cycle after any instruction that writes one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_pending <= 1'b0;
    end else begin
      flag_pending <= issue & is_flag_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_flag <= 1'b0;
      orientation_flag <= 1'b0;
      drop_flag <= 1'b0;
      iteration_count <= '0;
      line_reserved <= 1'b0;
      octant_flags <= '0;
    end else if (start) begin
      zero_flag <= 1'b0;
      orientation_flag <= 1'b0;
      drop_flag <= 1'b0;
      line_reserved <= 1'b0;
    end else begin
      // NORM measures its group in the execute cycle; a flag written at issue in the same
      // cycle is the later one and takes precedence
      if (execute_valid && execute_op == OP_NORM) begin
        zero_flag <= norm_zero;
      end
      if (issue) begin
        case (issue_word.op)
          OP_NORM: begin
            if (issue_word.imm[2:0] == GROUP_MOMENTS) begin
              iteration_count <= iterations;
            end
          end
          OP_COLSEL: begin
            if (!refit) begin
              zero_flag <= column_zero;
            end
          end
          OP_NORMV: begin
            zero_flag <= iterate_zero;
            iteration_count <= iteration_count - 1'b1;
          end
          OP_NORMVP: begin
            if (iteration_count != 3'd0) begin
              zero_flag <= iterate_zero;
              iteration_count <= iteration_count - 1'b1;
            end
          end
          default: ;
        endcase
      end
      if (execute_valid) begin
        case (execute_op)
          OP_SGN: orientation_flag <= alu_a[REGISTER_BITS-1];
          OP_OCT: octant_flags <= {alu_b_magnitude <= alu_a_magnitude, alu_a[REGISTER_BITS-1], alu_b[REGISTER_BITS-1]};
          OP_DROPQ: drop_flag <= drop_next;
          OP_LINEQ: line_reserved <= ~stereo_enough | (execute_imm[0] & (($signed(alu_a) <= 0)));
          default: ;
        endcase
      end
    end
  end

  // Scalar operation: read and shift counts at issue. The right count is the immediate plus
  // the b operand as the operation takes it, and the left count its negation, formed as the
  // complement of the count less one. Both use prefix adders whose levels are kept like
  // those of the ALU.
  always_comb begin
    case (issue_word.op)
      OP_SHV: begin
        count_operand = port_count[issue_word.b_port];
        count_carry = 1'b0;
      end
      OP_SHVN: begin
        count_operand = ~port_count[issue_word.b_port];
        count_carry = 1'b1;
      end
      OP_SHVD: begin
        count_operand = {port_count[issue_word.b_port][6:0], 1'b0};
        count_carry = 1'b0;
      end
      default: begin
        count_operand = '0;
        count_carry = 1'b0;
      end
    endcase
  end

  // the count less one adds all ones unless the carry in cancels it
  assign count_less = {8{~count_carry}};
  assign count_left[0] = issue_word.imm[7:0];
  assign count_right[0] = count_operand;
  assign count_left[1] = issue_word.imm[7:0] ^ count_operand ^ count_less;
  assign count_right[1] = ((issue_word.imm[7:0] & count_operand) | (issue_word.imm[7:0] & count_less)
                          | (count_operand & count_less)) << 1;

  always_comb begin
    for (int adder = 0; adder < 2; adder++) begin
      count_generate[adder][0] = count_left[adder] & count_right[adder];
      count_propagate[adder][0] = count_left[adder] ^ count_right[adder];
      if (adder == 0) begin
        count_generate[adder][0][0] = count_generate[adder][0][0] | (count_propagate[adder][0][0] & count_carry);
      end
      for (int level = 0; level < 3; level++) begin
        for (int b = 0; b < 8; b++) begin
          if (b >= (1 << level)) begin
            count_generate[adder][level + 1][b] = count_generate[adder][level][b]
              | (count_propagate[adder][level][b] & count_generate[adder][level][b - (1 << level)]);
            count_propagate[adder][level + 1][b] = count_propagate[adder][level][b]
                                                 & count_propagate[adder][level][b - (1 << level)];
          end else begin
            count_generate[adder][level + 1][b] = count_generate[adder][level][b];
            count_propagate[adder][level + 1][b] = count_propagate[adder][level][b];
          end
        end
      end
      count_sum[adder] = count_propagate[adder][0]
                       ^ {count_generate[adder][3][6:0], (adder == 0) ? count_carry : 1'b0};
    end
  end

  assign shift_amount = $signed(count_sum[0]);
  assign left_amount = $signed(~count_sum[1]);

  // The execute stage's valid flag, write flag and destination and the left shift count are
  // kept. Synthesis otherwise merges each with a register of the same input (an issue flag
  // copy, the scoreboard's issued word, bit 0 of a right shift count copy) and loads that one
  // with both.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= issue;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    execute_write <= writes_register;
    execute_dest <= issue_word.dest;
    left_count <= left_amount;
  end

  always_ff @(posedge clk) begin
    execute_op <= issue_word.op;
    execute_select <= select_next;
    execute_invert <= (issue_word.op == OP_SUB) | (issue_word.op == OP_MIN);
    execute_bank <= 4'(1 << issue_word.dest[1:0]);
    execute_imm <= issue_word.imm;
    alu_b <= port_value[issue_word.b_port];
  end

  // kept beside its copies for the shifts, the adder and the function tables
  (* keep *)
  always_ff @(posedge clk) begin
    alu_a <= port_value[issue_word.a_port];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    function_a <= port_value[issue_word.a_port][15:0];
  end

  // The function tables are addressed from registers. Their indices are found at issue,
  // because the range checks on the operand took half of the execute cycle, and the range
  // checks themselves are read with the operand.
  always_ff @(posedge clk) begin
    function_rsqrt_index <= rsqrt_select(port_rsqrt_high[issue_word.a_port], port_rsqrt_low[issue_word.a_port],
                                         port_value[issue_word.a_port][29:24]);
    function_asin_index <= port_asin_clamp[issue_word.a_port] ? 6'd45 : port_value[issue_word.a_port][14:9];
  end

  // rsqrt seed of m in [2^28, 2^30) by m[29:24]
  function automatic logic [5:0] rsqrt_select(input logic high, input logic low, input logic [5:0] bits);
    if (high) begin
      rsqrt_select = 6'd63;
    end else if (low) begin
      rsqrt_select = 6'd16;
    end else begin
      rsqrt_select = bits;
    end
  endfunction

`ifndef SYNTHESIS
  // The reads' range checks stand for the checks on the operand itself only where a table
  // operation reads a register of ASIN_READS or RSQRT_READS. A table operation whose index
  // from the reads' checks differs from the index of its operand stops the simulation, and
  // so does a shift whose count from the count read differs from its operand b's low byte.
  function automatic logic [5:0] rsqrt_index(input logic [REGISTER_BITS-1:0] a);
    if (a[REGISTER_BITS-1:30] != '0) begin
      rsqrt_index = 6'd63;
    end else if (a[29:28] == 2'b00) begin
      rsqrt_index = 6'd16;
    end else begin
      rsqrt_index = a[29:24];
    end
  endfunction

  function automatic logic [5:0] asin_index(input logic [REGISTER_BITS-1:0] a);
    asin_index = (a[REGISTER_BITS-1:15] != '0 || a[14:9] > 6'd45) ? 6'd45 : a[14:9];
  endfunction

  always_ff @(posedge clk) begin
    if (issue && (issue_word.op == OP_ATAB || issue_word.op == OP_ASLP)
        && (port_asin_clamp[issue_word.a_port] ? 6'd45 : port_value[issue_word.a_port][14:9])
           != asin_index(port_value[issue_word.a_port])) begin
      $fatal(1, "scalar_unit: asin table operand outside ASIN_READS");
    end
    if (issue && issue_word.op == OP_TAB
        && rsqrt_select(port_rsqrt_high[issue_word.a_port], port_rsqrt_low[issue_word.a_port],
                        port_value[issue_word.a_port][29:24]) != rsqrt_index(port_value[issue_word.a_port])) begin
      $fatal(1, "scalar_unit: rsqrt table operand outside RSQRT_READS");
    end
    if (issue && (issue_word.op == OP_SHV || issue_word.op == OP_SHVN || issue_word.op == OP_SHVD)
        && port_count[issue_word.b_port] != port_value[issue_word.b_port][7:0]) begin
      $fatal(1, "scalar_unit: shift count outside SHIFT_READS");
    end
  end
`endif

  // the adder's second operand is inverted at issue for SUB and MIN
  (* keep *)
  always_ff @(posedge clk) begin
    adder_a <= port_value[issue_word.a_port];
    adder_b <= port_value[issue_word.b_port] ^ {REGISTER_BITS{(issue_word.op == OP_SUB) | (issue_word.op == OP_MIN)}};
  end

  // The right shift count has a copy for each eighth of the shifter, to keep each one's
  // fanout low. Only positive counts reach it.
  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_shift_copy
    (* keep *)
    always_ff @(posedge clk) begin
      right_count[copy] <= shift_amount[6:0];
    end
  end

  // The shifts have their own copy of the operand and the right shift a copy of the sign
  // per stage and half, because the sign fill loads every stage.
  (* keep *)
  always_ff @(posedge clk) begin
    shift_a <= port_value[issue_word.a_port];
  end

  for (genvar half = 0; half < 2; half++) begin : g_sign_half
    for (genvar stage = 0; stage < 7; stage++) begin : g_sign_copy
      (* keep *)
      always_ff @(posedge clk) begin
        shift_sign[half][stage] <= port_value[issue_word.a_port][REGISTER_BITS-1];
      end
    end
  end

  // The right shift works on twice the operand, so that the rounding bit comes out as the
  // lowest bit of the shifter and needs no separate select. The rounding add is a prefix
  // increment. Counts of 37 and more leave only the sign, which rounds to zero.
  always_comb begin
    shift_right = {shift_a, 1'b0};
    for (int stage = 0; stage < 6; stage++) begin
      shift_step = shift_right;
      for (int b = 0; b <= REGISTER_BITS; b++) begin
        if (right_count[b * SHIFT_COPIES / (REGISTER_BITS + 1)][stage]) begin
          if (b + (1 << stage) <= REGISTER_BITS) begin
            shift_step[b] = shift_right[b + (1 << stage)];
          end else begin
            shift_step[b] = shift_sign[b <= REGISTER_BITS / 2 ? 0 : 1][stage];
          end
        end
      end
      shift_right = shift_step;
    end
    for (int b = 0; b <= REGISTER_BITS; b++) begin
      if (right_count[b * SHIFT_COPIES / (REGISTER_BITS + 1)][6]) begin
        shift_right[b] = shift_sign[b <= REGISTER_BITS / 2 ? 0 : 1][6];
      end
    end
  end

  assign adder_left[ADDER_ROUND] = shift_right[REGISTER_BITS:1];
  assign adder_right[ADDER_ROUND] = '0;
  assign adder_carry[ADDER_ROUND] = shift_right[0];
  assign right_rounded = adder_sum[ADDER_ROUND][REGISTER_BITS-1:0];
  assign shift_left = shift_a << left_count;

  // scalar operation: execute and write
  assign alu_a_magnitude = alu_a[REGISTER_BITS-1] ? alu_negated : alu_a;
  assign alu_b_magnitude = alu_b[REGISTER_BITS-1] ? -alu_b : alu_b;
  assign drop_next = ($signed(alu_a) > $signed(alu_b)) & drop_allowed;
  assign drop = execute_valid & (execute_op == OP_DROPQ) & drop_next;

  circle_params u_functions (
    .op(execute_op),
    .a(function_a),
    .a_negated(alu_negated[15:0]),
    .rsqrt_index(function_rsqrt_index),
    .asin_index(function_asin_index),
    .near_axis(octant_flags[2]),
    .cosine_negative(octant_flags[1]),
    .sine_negative(octant_flags[0]),
    .result(function_result)
  );

  // ADD, SUB and MIN share one adder on the sign-extended operands, and NEG, NEGC and ABS
  // one negation
  assign adder_left[ADDER_ALU] = ADDER_BITS'($signed(adder_a));
  assign adder_right[ADDER_ALU] = ADDER_BITS'($signed(adder_b));
  assign adder_carry[ADDER_ALU] = execute_invert;
  assign alu_sum = adder_sum[ADDER_ALU];
  assign alu_less = alu_sum[REGISTER_BITS];

  assign adder_left[ADDER_NEGATE] = ADDER_BITS'(~alu_a);
  assign adder_right[ADDER_NEGATE] = '0;
  assign adder_carry[ADDER_NEGATE] = 1'b1;
  assign alu_negated = adder_sum[ADDER_NEGATE][REGISTER_BITS-1:0];
  assign take_negated = execute_select[SELECT_NEG] | (execute_select[SELECT_NEGC] & orientation_flag)
                      | (execute_select[SELECT_ABS] & alu_a[REGISTER_BITS-1]);
  assign take_plain = (execute_select[SELECT_NEGC] & ~orientation_flag)
                    | (execute_select[SELECT_ABS] & ~alu_a[REGISTER_BITS-1])
                    | (execute_select[SELECT_MIN] & alu_less);

  // the result select is one-hot and registered at issue, and so is the write
  assign alu_write = execute_valid & execute_write;

  always_comb begin
    alu_result = ({REGISTER_BITS{execute_select[SELECT_SUM]}} & alu_sum[REGISTER_BITS-1:0])
               | ({REGISTER_BITS{execute_select[SELECT_RIGHT]}} & right_rounded)
               | ({REGISTER_BITS{execute_select[SELECT_LEFT]}} & shift_left)
               | ({REGISTER_BITS{take_negated}} & alu_negated)
               | ({REGISTER_BITS{take_plain}} & alu_a)
               | ({REGISTER_BITS{execute_select[SELECT_MIN] & ~alu_less}} & alu_b)
               | ({REGISTER_BITS{execute_select[SELECT_LDI]}} & REGISTER_BITS'($signed(execute_imm)))
               | ({REGISTER_BITS{execute_select[SELECT_NORM]}} & {30'd0, norm_exponent})
               | ({REGISTER_BITS{execute_select[SELECT_RSQE]}} & REGISTER_BITS'(half_exponent))
               | ({REGISTER_BITS{execute_select[SELECT_FUNCTION]}} & function_result);
  end

  always_comb begin
    select_next = '0;
    case (issue_word.op)
      OP_ADD, OP_SUB: select_next[SELECT_SUM] = 1'b1;
      OP_SHI, OP_SHV, OP_SHVN, OP_SHVD: begin
        select_next[SELECT_RIGHT] = shift_amount > 8'sd0;
        select_next[SELECT_LEFT] = shift_amount <= 8'sd0;
      end
      OP_NEG: select_next[SELECT_NEG] = 1'b1;
      OP_NEGC: select_next[SELECT_NEGC] = 1'b1;
      OP_ABS: select_next[SELECT_ABS] = 1'b1;
      OP_MIN: select_next[SELECT_MIN] = 1'b1;
      OP_LDI: select_next[SELECT_LDI] = 1'b1;
      OP_NORM: select_next[SELECT_NORM] = 1'b1;
      OP_RSQE: select_next[SELECT_RSQE] = 1'b1;
      OP_TAB, OP_FRAC, OP_ATAB, OP_ASLP, OP_ANG: select_next[SELECT_FUNCTION] = 1'b1;
      default: ;
    endcase
  end

  // RSQE: the bit length of a positive operand less 30, halved and rounded up. The leading
  // one is found by a tree whose levels are kept, because the mapper otherwise builds a
  // priority chain through all 35 bits.
  always_comb begin
    lead_valid = '0;
    lead_position = '0;
    lead_valid[0][REGISTER_BITS-2:0] = alu_a[REGISTER_BITS-2:0];
    for (int level = 1; level <= 6; level++) begin
      for (int j = 0; j < (64 >> level); j++) begin
        lead_valid[level][j] = lead_valid[level - 1][2 * j + 1] | lead_valid[level - 1][2 * j];
        if (lead_valid[level - 1][2 * j + 1]) begin
          lead_position[level][j] = lead_position[level - 1][2 * j + 1] | 6'(1 << (level - 1));
        end else begin
          lead_position[level][j] = lead_position[level - 1][2 * j];
        end
      end
    end
    if (!alu_a[REGISTER_BITS-1] && lead_valid[6][0]) begin
      half_exponent = $signed(8'(lead_position[6][0]) - 8'd28) >>> 1;
    end else begin
      half_exponent = 8'sd0;
    end
  end

  // products: register read and the shift to each port's exponent in the issue cycle
  assign exponent_value = {value[R_E3][5:0], value[R_E2][5:0], value[R_E1][5:0], value[R_E0][5:0]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_exponent[k] = issue_word.port[k].exponent[2] ? exponent_value[issue_word.port[k].exponent[1:0]] : 6'd0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      issue_control.lane[lane].enable = issue_word.lane[lane].enable;
      issue_control.lane[lane].group = issue_word.lane[lane].group;
      issue_control.lane[lane].negate = issue_word.lane[lane].negate;
      issue_control.lane[lane].pre15 = issue_word.lane[lane].pre15;
    end
    issue_control.group = issue_word.group;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_shifted[k] <= $signed(port_value[k]) >>> port_exponent[k];
      read_round[k] <= (port_exponent[k] != 6'd0) && port_value[k][port_exponent[k] - 6'd1];
      read_rounded[k] <= issue_word.port[k].rounded;
    end
    read_lane <= issue_word.lane;
  end

  // Operand parts: low 16 bits or the rounded and saturated window, high and low halves of
  // the 31-bit window. The power-iteration rows take the normal directly. A port read plain
  // is never read at an exponent in the same word (the model checks this), so its low bits
  // come from the shifted value.
  // The rounding increment takes its carries from prefixes of ones over the low 16 bits,
  // kept level by level, because the mapper otherwise builds a ripple chain.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_ones[k][0] = read_shifted[k][15:0];
      for (int level = 0; level < 4; level++) begin
        for (int b = 0; b < 16; b++) begin
          if (b >= (1 << level)) begin
            read_ones[k][level + 1][b] = read_ones[k][level][b] & read_ones[k][level][b - (1 << level)];
          end else begin
            read_ones[k][level + 1][b] = read_ones[k][level][b];
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_part[k] = port_parts(read_shifted[k], read_ones[k][4], read_round[k], read_rounded[k]);
    end
  end

  // The rounded window needs only a 16-bit increment; whether it saturates follows from the
  // bits above it.
  function automatic logic [2:0][15:0] port_parts(input logic [REGISTER_BITS-1:0] shifted, input logic [15:0] ones,
                                                  input logic round_bit, input logic round);
    logic [15:0] incremented;
    logic above;
    logic below;
    incremented = shifted[15:0] ^ ({ones[14:0], 1'b1} & {16{round_bit}});
    above = ~shifted[REGISTER_BITS-1] & ((|shifted[REGISTER_BITS-2:15]) | (round_bit & ones[14]));
    below = shifted[REGISTER_BITS-1] & ~(&shifted[REGISTER_BITS-1:15])
          & ~(round_bit & (&shifted[REGISTER_BITS-1:16]) & ~shifted[15] & ones[14]);
    port_parts[2] = {1'b0, shifted[14:0]};
    port_parts[1] = shifted[30:15];
    if (!round) begin
      port_parts[0] = shifted[15:0];
    end else if (above) begin
      port_parts[0] = 16'h7fff;
    end else if (below) begin
      port_parts[0] = 16'h8000;
    end else begin
      port_parts[0] = incremented;
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      field_a[lane] <= port_part[read_lane[lane].a_port][read_lane[lane].a_part];
      if (read_lane[lane].b_normal) begin
        field_b[lane] <= value[R_N0 + 7'(lane < 3 ? lane : 0)][15:0];
      end else begin
        field_b[lane] <= port_part[read_lane[lane].b_port][read_lane[lane].b_part];
      end
    end
  end

  assign pool_claim_ahead = read_valid;
  assign pool_a = field_a;
  assign pool_b = field_b;

  // product pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      field_stage_valid <= 1'b0;
      pool_stage_valid <= 1'b0;
      sum_valid <= 1'b0;
      combine_valid <= 1'b0;
    end else begin
      read_valid <= issue & is_product;
      field_stage_valid <= read_valid;
      pool_stage_valid <= field_stage_valid;
      sum_valid <= pool_stage_valid;
      combine_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_control <= issue_control;
    field_control <= read_control;
    pool_control <= field_control;
    sum_control <= pool_control;
    combine_control <= sum_control;
  end

  // sum of the lanes of each group as the products leave the pool, post shift a cycle later
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = sum_control.lane[lane].enable;
      lane_group[lane] = sum_control.lane[lane].group;
      lane_negate[lane] = sum_control.lane[lane].negate;
      lane_pre15[lane] = sum_control.lane[lane].pre15;
    end
  end

  // the post shift is decoded a stage ahead, one copy per group and half of the word
  for (genvar group = 0; group < 2; group++) begin : g_post_shift
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *)
      always_ff @(posedge clk) begin
        group_shift[group][half] <= shift_select(sum_control.group[group].shift);
      end
    end
  end

  function automatic logic [SHIFTS-1:0] shift_select(input logic [5:0] shift);
    shift_select = '0;
    case (shift)
      6'd1: shift_select[SHIFT_RIGHT1] = 1'b1;
      6'd15: shift_select[SHIFT_RIGHT15] = 1'b1;
      6'h3f: shift_select[SHIFT_LEFT1] = 1'b1;
      6'h3e: shift_select[SHIFT_LEFT2] = 1'b1;
      6'h39: shift_select[SHIFT_LEFT7] = 1'b1;
      default: shift_select[SHIFT_NONE] = 1'b1;
    endcase
  endfunction

  covariance u_combine (
    .clk(clk),
    .product(pool_product),
    .lane_enable(lane_enable),
    .lane_group(lane_group),
    .lane_negate(lane_negate),
    .lane_pre15(lane_pre15),
    .group_shift(group_shift),
    .group_shifted(group_shifted),
    .group_round(group_round)
  );

  // An accumulating group adds to a result of one of the two product instructions before it,
  // taken from these registers rather than through a read port. The entry is chosen a cycle
  // ahead, from the entries as they will stand after the instruction now in the combine
  // stage, so that only the value select is left in front of the adder. The rounding bit
  // enters the same adder as a carry.
  always_comb begin
    if (combine_valid) begin
      next_recent_valid = {recent_valid[1:0], combine_control.group[1].enable, combine_control.group[0].enable};
      next_recent_dest = {recent_dest[1:0], combine_control.group[1].dest, combine_control.group[0].dest};
    end else begin
      next_recent_valid = recent_valid;
      next_recent_dest = recent_dest;
    end
    for (int group = 0; group < 2; group++) begin
      base_select_next[group] = '0;
      if (sum_control.group[group].accumulate) begin
        for (int k = 3; k >= 0; k--) begin
          if (next_recent_valid[k] && next_recent_dest[k] == sum_control.group[group].dest) begin
            base_select_next[group] = 4'(1 << k);
          end
        end
      end
    end
  end

  // one copy of the entry select per group and quarter of the word
  for (genvar group = 0; group < 2; group++) begin : g_base_select
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      (* keep *)
      always_ff @(posedge clk) begin
        base_select[group][quarter] <= base_select_next[group];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      accumulate_base[group] = '0;
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < REGISTER_BITS; b++) begin
          accumulate_base[group][b] = accumulate_base[group][b]
                                    | (base_select[group][b * 4 / REGISTER_BITS][k] & recent_value[k][b]);
        end
      end
    end
  end

  for (genvar group = 0; group < 2; group++) begin : g_group_adder
    assign adder_left[ADDER_GROUP + group] = ADDER_BITS'(group_shifted[group]);
    assign adder_right[ADDER_GROUP + group] = ADDER_BITS'(accumulate_base[group]);
    assign adder_carry[ADDER_GROUP + group] = group_round[group];
    assign group_write[group] = adder_sum[ADDER_GROUP + group][REGISTER_BITS-1:0];
  end

  // entries 0 and 1: groups of the last product instruction, 2 and 3: the one before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else if (combine_valid) begin
      recent_valid <= {recent_valid[1:0], combine_control.group[1].enable, combine_control.group[0].enable};
    end
  end

  always_ff @(posedge clk) begin
    if (combine_valid) begin
      recent_dest <= {recent_dest[1:0], combine_control.group[1].dest, combine_control.group[0].dest};
      recent_value <= {recent_value[1:0], group_write[1], group_write[0]};
    end
  end

  // Each result bus drives the registers in four banks, by address modulo 4, through its own
  // copy gated by the bank of its destination, which cuts the fanout of every copy to a
  // quarter. The bank is decoded a stage ahead. The copies are kept, because synthesis
  // otherwise folds the gate into each register's input and the bus again loads all 43.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      combine_bank[group] <= 4'(1 << sum_control.group[group].dest[1:0]);
    end
  end

  // The write of each group is decoded to its register a stage ahead, one copy per half of
  // the word.
  for (genvar group = 0; group < 2; group++) begin : g_group_enable
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_enable[group][half] <= '0;
        end else begin
          for (int r = 0; r < SCALARS; r++) begin
            group_enable[group][half][r] <= GROUP_WRITES[group][r + SCALAR_FIRST] & sum_valid
                                          & sum_control.group[group].enable
                                          & (sum_control.group[group].dest == 7'(r + SCALAR_FIRST));
          end
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      alu_bank[bank] = {REGISTER_BITS{execute_bank[bank]}} & alu_result;
      for (int group = 0; group < 2; group++) begin
        group_bank[group][bank] = {REGISTER_BITS{combine_bank[group][bank]}} & group_write[group];
      end
    end
  end

  // The adders are Kogge-Stone trees whose levels are kept, because the mapper otherwise
  // trades the tree for a ripple chain that meets its own wireless delay model and not the
  // placed one.
  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
    always_comb begin
      adder_propagate[adder] = adder_left[adder] ^ adder_right[adder];
      adder_group_generate[adder][0] = adder_left[adder] & adder_right[adder];
      adder_group_generate[adder][0][0] = adder_group_generate[adder][0][0]
                                        | (adder_propagate[adder][0] & adder_carry[adder]);
      adder_group_propagate[adder][0] = adder_propagate[adder];
      for (int level = 0; level < ADDER_LEVELS; level++) begin
        for (int b = 0; b < ADDER_BITS; b++) begin
          if (b >= (1 << level)) begin
            adder_group_generate[adder][level + 1][b] = adder_group_generate[adder][level][b]
              | (adder_group_propagate[adder][level][b] & adder_group_generate[adder][level][b - (1 << level)]);
            adder_group_propagate[adder][level + 1][b] = adder_group_propagate[adder][level][b]
                                                       & adder_group_propagate[adder][level][b - (1 << level)];
          end else begin
            adder_group_generate[adder][level + 1][b] = adder_group_generate[adder][level][b];
            adder_group_propagate[adder][level + 1][b] = adder_group_propagate[adder][level][b];
          end
        end
      end
      adder_sum[adder] = adder_propagate[adder]
                       ^ {adder_group_generate[adder][ADDER_LEVELS][ADDER_BITS-2:0], adder_carry[adder]};
    end
  end

  // The pending counts take the destinations of an issued word a cycle late, from registers,
  // so that the stall does not reach them. In that cycle the scoreboard sees them through
  // just_written.
  // copies of the issue flag per bank of registers, by address modulo 4, for the scoreboard
  // and for the pending counts
  for (genvar bank = 0; bank < 4; bank++) begin : g_issued
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issued[bank] <= 1'b0;
      end else begin
        issued[bank] <= issue;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issued_count[bank] <= 1'b0;
      end else begin
        issued_count[bank] <= issue;
      end
    end
  end

  // destinations of the word in the issue stage, decoded whether it issues or not
  always_comb begin
    for (int r = SCALAR_FIRST; r < REGISTERS; r++) begin
      writes_next[r - SCALAR_FIRST] = (is_product & issue_word.group[0].enable & (issue_word.group[0].dest == 7'(r)))
                                    | (is_product & issue_word.group[1].enable & (issue_word.group[1].dest == 7'(r)))
                                    | (writes_register & (issue_word.dest == 7'(r)))
                                    | (vector_kind & (((r >= R_N0) && (r <= R_N2)) || (r == R_E3)));
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    issued_writes <= writes_next;
    issued_product <= is_product;
    issued_alu <= writes_register;
    issued_vector <= vector_kind;
    issued_dest <= issue_word.dest;
    for (int group = 0; group < 2; group++) begin
      issued_group_enable[group] <= issue_word.group[group].enable;
      issued_group_dest[group] <= issue_word.group[group].dest;
    end
  end

  always_comb begin
    for (int r = SCALAR_FIRST; r < REGISTERS; r++) begin
      written_product[r - SCALAR_FIRST] = issued_product
                                        & ((issued_group_enable[0] & (issued_group_dest[0] == 7'(r)))
                                           | (issued_group_enable[1] & (issued_group_dest[1] == 7'(r))));
      written_alu[r - SCALAR_FIRST] = issued_alu & (issued_dest == 7'(r));
      written_vector[r - SCALAR_FIRST] = issued_vector & (((r >= R_N0) && (r <= R_N2)) || (r == R_E3));
      just_written[r - SCALAR_FIRST] = issued[r % 4] & issued_writes[r - SCALAR_FIRST];
      busy_count[r - SCALAR_FIRST] = just_written[r - SCALAR_FIRST] | pending_busy[r - SCALAR_FIRST];
    end
  end

  // pending_busy is pending != 0, registered so that the scoreboard reads one flop a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_busy <= '0;
    end else begin
      for (int r = 0; r < SCALARS; r++) begin
        if (issued_count[(r + SCALAR_FIRST) % 4] && written_vector[r]) begin
          pending[r] <= VECTOR_PENDING - 1'b1;
          pending_busy[r] <= VECTOR_PENDING != 3'd1;
        end else if (issued_count[(r + SCALAR_FIRST) % 4] && written_alu[r]) begin
          pending[r] <= ALU_PENDING - 1'b1;
          pending_busy[r] <= ALU_PENDING != 3'd1;
        end else if (issued_count[(r + SCALAR_FIRST) % 4] && written_product[r]) begin
          pending[r] <= PRODUCT_PENDING - 1'b1;
          pending_busy[r] <= PRODUCT_PENDING != 3'd1;
        end else if (pending[r] != 3'd0) begin
          pending[r] <= pending[r] - 1'b1;
          pending_busy[r] <= pending[r] != 3'd1;
        end
      end
    end
  end

  // scalar registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_q <= '0;
    end else begin
      for (int r = SCALAR_FIRST; r < REGISTERS; r++) begin
        if (ALU_WRITES[r] && alu_write && execute_dest == 7'(r)) begin
          register_q[r - SCALAR_FIRST] <= alu_bank[r % 4];
        end
      end
      if (vector_write) begin
        for (int k = 0; k < 3; k++) begin
          register_q[R_N0 + 7'(k) - 7'(SCALAR_FIRST)] <= REGISTER_BITS'($signed(vector_normal[k]));
        end
        register_q[R_E3 - 7'(SCALAR_FIRST)] <= REGISTER_BITS'(vector_exponent);
      end
      for (int r = SCALAR_FIRST; r < REGISTERS; r++) begin
        for (int group = 0; group < 2; group++) begin
          for (int half = 0; half < 2; half++) begin
            if (group_enable[group][half][r - SCALAR_FIRST]) begin
              register_q[r - SCALAR_FIRST][half * REGISTER_BITS / 2 +: REGISTER_BITS / 2]
                <= group_bank[group][r % 4][half * REGISTER_BITS / 2 +: REGISTER_BITS / 2];
            end
          end
        end
      end
    end
  end

  assign normal = {value[R_N2][15:0], value[R_N1][15:0], value[R_N0][15:0]};
  assign offset = value[R_CF];
  assign tangent = {value[R_T1][15:0], value[R_T0][15:0]};
  // KC is limited to 16 bits for the sweep, because its low half turns the cubic term
  // negative on circles of radius below 0.41 of 2^e. KC is a square over a square and never
  // negative, so only the upper limit is built. The limited value is registered, which keeps
  // the limit off the sweep's pool operands: RUNS waits for KC's write, and the sweep reads
  // it no sooner than the cycle after RUNS issues.
  always_ff @(posedge clk) begin
    cubic <= (|value[R_KC][REGISTER_BITS-1:15]) ? 16'h7fff : value[R_KC][15:0];
  end
  assign fields = value[R_A22:R_A00];

endmodule
