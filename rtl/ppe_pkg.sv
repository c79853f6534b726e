// Shared widths, field positions and codes of the packet processing engine

// Not every unit uses every constant, so unused ones are not reported.
// verilator lint_off UNUSEDPARAM
package ppe_pkg;

  // sizing
  localparam int ALU_OPS = 1;

  // context
  localparam int CTX_W = 768;
  localparam int HDR_W = 512;
  localparam int META_W = 64;
  localparam int REG_W = 64;

  // register Rn occupies ctx[HDR_W + 64*n +: 64]
  localparam int R0_LSB = 512;
  localparam int R1_LSB = 576;
  localparam int R2_LSB = 640;
  localparam int R3_LSB = 704;

  // slot kinds
  localparam logic [1:0] SLOT_PACKET = 2'd0;
  localparam logic [1:0] SLOT_IDLE = 2'd1;
  localparam logic [1:0] SLOT_MAP = 2'd2;
  localparam logic [1:0] SLOT_UCODE = 2'd3;

  // meta word fields
  localparam int META_KIND_LSB = 0;
  localparam int META_INDEX_LSB = 2;
  localparam int META_ADDR_LSB = 8;
  localparam int META_ABORT = 14;
  localparam int META_FLAG = 15;
  localparam int META_TSEL_LSB = 16;
  localparam int META_OP_LSB = 20;
  localparam int META_DONE = 23;
  localparam int META_NEXT_LSB = 24;
  localparam int META_NEXT_SET = 30;
  localparam int META_L3_LSB = 32;
  localparam int META_L4_LSB = 40;
  localparam int META_LEN_LSB = 48;

  // management operations (meta op field)
  localparam logic [2:0] MGMT_LOOKUP = 3'd1;
  localparam logic [2:0] MGMT_UPDATE = 3'd2;
  localparam logic [2:0] MGMT_DELETE = 3'd3;
  localparam logic [2:0] MGMT_UCODE_READ = 3'd0;
  localparam logic [2:0] MGMT_UCODE_WRITE = 3'd1;

  // map status returned to the register port
  localparam logic [1:0] MAP_OK = 2'd0;
  localparam logic [1:0] MAP_NOT_FOUND = 2'd1;
  localparam logic [1:0] MAP_FULL = 2'd2;

  // microcode word: header load
  localparam int UC_LOAD_EN = 0;
  localparam int UC_LOAD_SIZE_LSB = 1;
  localparam int UC_LOAD_BASE_LSB = 3;
  localparam int UC_LOAD_OFFSET_LSB = 5;

  // microcode word: ALU operation i at UC_ALU_LSB + UC_ALU_STRIDE*i
  localparam int UC_ALU_LSB = 16;
  localparam int UC_ALU_STRIDE = 48;
  localparam int ALU_OPCODE_LSB = 0;
  localparam int ALU_DST_LSB = 4;
  localparam int ALU_SRC_SEL_LSB = 6;
  localparam int ALU_SRC_REG_LSB = 8;
  localparam int ALU_PRED_LSB = 10;
  localparam int ALU_IMM_LSB = 16;

  // microcode word: header store
  localparam int UC_STORE_EN = 160;
  localparam int UC_STORE_SIZE_LSB = 161;
  localparam int UC_STORE_BASE_LSB = 163;
  localparam int UC_STORE_OFFSET_LSB = 165;
  localparam int UC_STORE_SRC_LSB = 171;
  localparam int UC_STORE_PRED_LSB = 173;

  // microcode word: map operation
  localparam int UC_MAP_OP_LSB = 176;
  localparam int UC_MAP_KEY_LSB = 180;
  localparam int UC_MAP_VALUE_LSB = 182;
  localparam int UC_MAP_DST_LSB = 184;
  localparam int UC_MAP_PRED_LSB = 186;

  // microcode word: next pass
  localparam int UC_NEXT_SET = 192;
  localparam int UC_NEXT_DONE = 193;
  localparam int UC_NEXT_ADDR_LSB = 194;

  // load and store offset bases
  localparam logic [1:0] BASE_ABS = 2'd0;
  localparam logic [1:0] BASE_L3 = 2'd1;
  localparam logic [1:0] BASE_L4 = 2'd2;
  localparam logic [1:0] BASE_LEN = 2'd3;

  // ALU operand selects
  localparam logic [1:0] SRC_REG = 2'd0;
  localparam logic [1:0] SRC_FIELD = 2'd1;
  localparam logic [1:0] SRC_IMM = 2'd2;
  localparam logic [1:0] SRC_IMM_HIGH = 2'd3;

  // predicates
  localparam logic [1:0] PRED_ALWAYS = 2'd0;
  localparam logic [1:0] PRED_FLAG = 2'd1;
  localparam logic [1:0] PRED_NOT_FLAG = 2'd2;
  localparam logic [1:0] PRED_NEVER = 2'd3;

  // ALU opcodes
  localparam logic [3:0] ALU_NOP = 4'd0;
  localparam logic [3:0] ALU_ADD = 4'd1;
  localparam logic [3:0] ALU_SUB = 4'd2;
  localparam logic [3:0] ALU_OR = 4'd3;
  localparam logic [3:0] ALU_AND = 4'd4;
  localparam logic [3:0] ALU_LSH = 4'd5;
  localparam logic [3:0] ALU_RSH = 4'd6;
  localparam logic [3:0] ALU_NEG = 4'd7;
  localparam logic [3:0] ALU_XOR = 4'd8;
  localparam logic [3:0] ALU_MOV = 4'd9;
  localparam logic [3:0] ALU_ARSH = 4'd10;
  localparam logic [3:0] ALU_CMP_EQ = 4'd11;
  localparam logic [3:0] ALU_CMP_GT = 4'd12;
  localparam logic [3:0] ALU_CMP_GE = 4'd13;
  localparam logic [3:0] ALU_CMP_SGT = 4'd14;
  localparam logic [3:0] ALU_CMP_SET = 4'd15;

  // map opcodes
  localparam logic [3:0] MAP_NONE = 4'd0;
  localparam logic [3:0] MAP_LOOKUP = 4'd1;
  localparam logic [3:0] MAP_UPDATE = 4'd2;
  localparam logic [3:0] MAP_DELETE = 4'd3;
  localparam logic [3:0] MAP_FETCH_ADD = 4'd8;
  localparam logic [3:0] MAP_FETCH_AND = 4'd9;
  localparam logic [3:0] MAP_FETCH_OR = 4'd10;
  localparam logic [3:0] MAP_FETCH_XOR = 4'd11;
  localparam logic [3:0] MAP_EXCHANGE = 4'd12;
  localparam logic [3:0] MAP_CMP_EXCHANGE = 4'd13;

  // map geometry
  localparam int MAP_WAYS = 4;
  localparam int MAP_BUCKETS = 128;
  localparam int BUCKET_W = 7;

  // top level
  localparam int ENTRIES = 48;
  localparam int INDEX_W = 6;
  localparam int HELD_DEPTH = 4;
  localparam int QUEUE_DEPTH = 64;
  localparam int VOUT_DEPTH = 6;
  localparam int UCODE_DEPTH = 64;
  localparam int UCODE_W = 256;

  // XDP actions
  localparam logic [3:0] XDP_ABORTED = 4'd0;
  localparam logic [3:0] XDP_DROP = 4'd1;
  localparam logic [3:0] XDP_PASS = 4'd2;
  localparam logic [3:0] XDP_TX = 4'd3;
  localparam logic [3:0] XDP_REDIRECT = 4'd4;

endpackage
// verilator lint_on UNUSEDPARAM
