package bf_pkg;

  // multiplier pool width, the engine's sizing parameter (4 to 6)
  localparam int POOL_WIDTH = 4;

  // stream formats
  localparam int BEAT_WIDTH = 112;
  localparam int RESULT_WIDTH = 112;
  localparam int FIT_WIDTH = 96;
  localparam int HIT_WIDTH = 85;
  localparam int CAND_NUM_WIDTH = 16;

  // engines and tags
  localparam int ENGINES = 4;
  localparam int TAG_WIDTH = 8;
  localparam int SLOTS = 10;
  localparam int SLOT_HITS = 24;
  localparam int SLOT_WIDTH = 4;
  localparam int HIT_INDEX_WIDTH = 5;
  localparam int OUTSTANDING_WIDTH = 4;

  // minimum spacing of fit_valid pulses from one engine
  localparam int FIT_PULSE_SPACING = 5;

  // scan chains of at most 1,000 flops: eight in each engine, which holds about 6,800
  // flops, and four of the top's own; the top's scan ports are its own chains first, then
  // each engine's in turn
  localparam int ENGINE_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
  localparam int TOP_SCAN_PORTS = TOP_CHAINS + ENGINES * ENGINE_CHAINS;

  // configuration defaults
  localparam logic [3:0] ENABLE_DEFAULT = 4'hf;
  localparam logic [15:0] CUT_DEFAULT = 16'd900;
  localparam logic [2:0] ITERATIONS_DEFAULT = 3'd2;
  localparam logic [1:0] REFIT_LIMIT_DEFAULT = 2'd2;

  // reserved result codes
  localparam logic [11:0] PARAM_RESERVED = 12'h800;
  localparam logic [11:0] CHI2_OVERFLOW = 12'hfff;
  localparam logic [11:0] CHI2_MAX = 12'hffe;

  // fit engine: scalar register file, stream results first
  localparam int REGISTER_BITS = 36;
  localparam int REGISTERS = 68;
  localparam int SCALAR_FIRST = 25;
  localparam logic [6:0] R_SW = 7'd0;
  localparam logic [6:0] R_SX = 7'd1;
  localparam logic [6:0] R_SY = 7'd2;
  localparam logic [6:0] R_SR = 7'd3;
  localparam logic [6:0] R_SXX = 7'd4;
  localparam logic [6:0] R_SXY = 7'd5;
  localparam logic [6:0] R_SYY = 7'd6;
  localparam logic [6:0] R_SXR = 7'd7;
  localparam logic [6:0] R_SYR = 7'd8;
  localparam logic [6:0] R_SRR = 7'd9;
  localparam logic [6:0] R_SWZ = 7'd10;
  localparam logic [6:0] R_SS = 7'd11;
  localparam logic [6:0] R_SZ = 7'd12;
  localparam logic [6:0] R_SSS = 7'd13;
  localparam logic [6:0] R_SSZ = 7'd14;
  localparam logic [6:0] R_CHI = 7'd15;
  localparam logic [6:0] R_WORST = 7'd16;
  localparam logic [6:0] R_XM = 7'd17;
  localparam logic [6:0] R_YM = 7'd18;
  localparam logic [6:0] R_ZM = 7'd19;
  localparam logic [6:0] R_GX = 7'd20;
  localparam logic [6:0] R_GY = 7'd21;
  localparam logic [6:0] R_EXPE = 7'd22;
  localparam logic [6:0] R_SHW = 7'd23;
  localparam logic [6:0] R_CUTS = 7'd24;
  localparam logic [6:0] R_E0 = 7'd25;
  localparam logic [6:0] R_E1 = 7'd26;
  localparam logic [6:0] R_E2 = 7'd27;
  localparam logic [6:0] R_E3 = 7'd28;
  localparam logic [6:0] R_C00 = 7'd29;
  localparam logic [6:0] R_C01 = 7'd30;
  localparam logic [6:0] R_C02 = 7'd31;
  localparam logic [6:0] R_C11 = 7'd32;
  localparam logic [6:0] R_C12 = 7'd33;
  localparam logic [6:0] R_C22 = 7'd34;
  localparam logic [6:0] R_A00 = 7'd35;
  localparam logic [6:0] R_A01 = 7'd36;
  localparam logic [6:0] R_A02 = 7'd37;
  localparam logic [6:0] R_A11 = 7'd38;
  localparam logic [6:0] R_A12 = 7'd39;
  localparam logic [6:0] R_A22 = 7'd40;
  localparam logic [6:0] R_V0 = 7'd41;
  localparam logic [6:0] R_V1 = 7'd42;
  localparam logic [6:0] R_V2 = 7'd43;
  localparam logic [6:0] R_N0 = 7'd44;
  localparam logic [6:0] R_N1 = 7'd45;
  localparam logic [6:0] R_N2 = 7'd46;
  localparam logic [6:0] R_CF = 7'd47;
  localparam logic [6:0] R_MX = 7'd48;
  localparam logic [6:0] R_MY = 7'd49;
  localparam logic [6:0] R_MR = 7'd50;
  localparam logic [6:0] R_T0 = 7'd51;
  localparam logic [6:0] R_T1 = 7'd52;
  localparam logic [6:0] R_KC = 7'd53;
  localparam logic [6:0] R_RM = 7'd54;
  localparam logic [6:0] R_RX = 7'd55;
  localparam logic [6:0] R_RH = 7'd56;
  localparam logic [6:0] R_RQ = 7'd57;
  localparam logic [6:0] R_RU = 7'd58;
  localparam logic [6:0] R_HH = 7'd59;
  localparam logic [6:0] R_P0 = 7'd60;
  localparam logic [6:0] R_P1 = 7'd61;
  localparam logic [6:0] R_P2 = 7'd62;
  localparam logic [6:0] R_P3 = 7'd63;
  localparam logic [6:0] R_P4 = 7'd64;
  localparam logic [6:0] R_P5 = 7'd65;
  localparam logic [6:0] R_P6 = 7'd66;
  localparam logic [6:0] R_P7 = 7'd67;

  // fit engine: micro-instruction fields
  localparam int PROGRAM_BITS = 8;
  localparam int LANES = 4;

  typedef struct packed {
    logic       enable;
    logic [1:0] a_port;
    logic [1:0] a_part;
    logic [1:0] b_port;
    logic [1:0] b_part;
    logic       b_normal;
    logic       group;
    logic       negate;
    logic       pre15;
  } lane_word_t;

  typedef struct packed {
    logic [6:0] address;
    logic [2:0] exponent;
    logic       rounded;
  } port_word_t;

  typedef struct packed {
    logic       enable;
    logic [6:0] dest;
    logic       accumulate;
    logic [5:0] shift;
  } group_word_t;

  typedef struct packed {
    lane_word_t [LANES-1:0] lane;
    logic [3:0] port_used;
    port_word_t [3:0] port;
    group_word_t [1:0] group;
    logic [5:0] op;
    logic [6:0] dest;
    logic [1:0] a_port;
    logic [1:0] b_port;
    logic [15:0] imm;
  } micro_t;

  // operand parts of a read port: low 16 bits or the rounded 16-bit window, then the high
  // and low halves of the 31-bit window at the port's exponent
  localparam logic [1:0] PART_LOW = 2'd0;
  localparam logic [1:0] PART_HIGH = 2'd1;
  localparam logic [1:0] PART_UPPER_LOW = 2'd2;

  // scalar operations
  localparam logic [5:0] OP_NOP = 6'd0;
  localparam logic [5:0] OP_ADD = 6'd1;
  localparam logic [5:0] OP_SUB = 6'd2;
  localparam logic [5:0] OP_SHI = 6'd3;
  localparam logic [5:0] OP_SHV = 6'd4;
  localparam logic [5:0] OP_SHVN = 6'd5;
  localparam logic [5:0] OP_SHVD = 6'd6;
  localparam logic [5:0] OP_NEG = 6'd7;
  localparam logic [5:0] OP_NEGC = 6'd8;
  localparam logic [5:0] OP_ABS = 6'd9;
  localparam logic [5:0] OP_MIN = 6'd10;
  localparam logic [5:0] OP_LDI = 6'd11;
  localparam logic [5:0] OP_NORM = 6'd12;
  localparam logic [5:0] OP_RSQE = 6'd13;
  localparam logic [5:0] OP_TAB = 6'd14;
  localparam logic [5:0] OP_SGN = 6'd15;
  localparam logic [5:0] OP_FRAC = 6'd16;
  localparam logic [5:0] OP_ATAB = 6'd17;
  localparam logic [5:0] OP_ASLP = 6'd18;
  localparam logic [5:0] OP_ANG = 6'd19;
  localparam logic [5:0] OP_COLSEL = 6'd20;
  localparam logic [5:0] OP_NORMV = 6'd21;
  localparam logic [5:0] OP_DROPQ = 6'd22;
  localparam logic [5:0] OP_LINEQ = 6'd23;
  localparam logic [5:0] OP_BRF = 6'd24;
  localparam logic [5:0] OP_BR = 6'd25;
  localparam logic [5:0] OP_RUNR = 6'd26;
  localparam logic [5:0] OP_RUNS = 6'd28;
  localparam logic [5:0] OP_DONE = 6'd29;
  localparam logic [5:0] OP_OCT = 6'd30;
  localparam logic [5:0] OP_NORMVP = 6'd31;

  // branch flags
  localparam logic [6:0] FLAG_SHORT = 7'd0;
  localparam logic [6:0] FLAG_DEGENERATE = 7'd1;
  localparam logic [6:0] FLAG_DROP = 7'd2;
  localparam logic [6:0] FLAG_ITERATED = 7'd3;

  // registers each read port reaches, written by model/microcode.py --masks from the program
  localparam logic [REGISTERS-1:0] PORT0_READS = 68'ha28631019e7788801;
  localparam logic [REGISTERS-1:0] PORT1_READS = 68'h5b116ad80c021604a;
  localparam logic [REGISTERS-1:0] PORT2_READS = 68'h8128d0315608247a0;
  localparam logic [REGISTERS-1:0] PORT3_READS = 68'h144d0606220441016;

  // registers that the function tables' operations read as their operand (ATAB and ASLP,
  // TAB), written the same way; the scalar unit makes those tables' range checks on these
  // registers ahead of the read ports
  localparam logic [REGISTERS-1:0] ASIN_READS = 68'h4000000000;
  localparam logic [REGISTERS-1:0] RSQRT_READS = 68'h40000080000000;

  // registers that the shifts by a register (SHV, SHVN, SHVD) read as their count, operand
  // b, written the same way; the scalar unit reads the counts' low byte from these alone
  localparam logic [REGISTERS-1:0] SHIFT_READS = 68'he3181004800c00000;

  // registers each write source reaches, written the same way
  localparam logic [REGISTERS-1:0] ALU_WRITES = 68'hfffff77fffe000000;
  localparam logic [REGISTERS-1:0] GROUP0_WRITES = 68'hbdd4f89ffe0000000;
  localparam logic [REGISTERS-1:0] GROUP1_WRITES = 68'h4121601df40000000;

  // post shifts of a product group, one-hot
  localparam int SHIFTS = 6;
  localparam int SHIFT_NONE = 0;
  localparam int SHIFT_RIGHT1 = 1;
  localparam int SHIFT_RIGHT15 = 2;
  localparam int SHIFT_LEFT1 = 3;
  localparam int SHIFT_LEFT2 = 4;
  localparam int SHIFT_LEFT7 = 5;

  // register groups normalized by one exponent
  localparam logic [2:0] GROUP_MOMENTS = 3'd0;
  localparam logic [2:0] GROUP_COVARIANCE = 3'd1;
  localparam logic [2:0] GROUP_ADJUGATE = 3'd2;
  localparam logic [2:0] GROUP_ORIGIN = 3'd3;
  localparam logic [2:0] GROUP_GRADIENT = 3'd4;
  localparam logic [2:0] GROUP_LINE = 3'd5;

endpackage
