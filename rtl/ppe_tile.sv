// Stage tile: applies one microcode word to each packet slot and runs the tile's own hash map
//
// Seven ranks r1 to r7 carry {valid, ctx, meta} and never stall. Stage 1 reads the word at the
// slot's microcode address, stage 2 decodes it, loads the header field and selects the operands,
// stage 3 runs the ALU operations and settles the flag, stage 4 writes the registers back, stores
// into the header and hands the map request to ppe_tile_map, and stage 6 merges the map result.
// Management slots with tile select bit 0 set read or write this tile's microcode or run a map
// command, and every slot leaves with its tile select shifted right by one.

module ppe_tile
  import ppe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [CTX_W-1:0]  in_ctx,
  input  logic [META_W-1:0] in_meta,
  output logic              out_valid,
  output logic [CTX_W-1:0]  out_ctx,
  output logic [META_W-1:0] out_meta,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan is stitched after synthesis
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]        scan_out
);

  // word sources of stage 4: R0 to R3, then the ALU results
  localparam int SOURCES = 4 + ALU_OPS;

  function automatic logic predicate_pass(input logic [1:0] predicate, input logic flag);
    unique case (predicate)
      PRED_ALWAYS: return 1'b1;
      PRED_FLAG: return flag;
      PRED_NOT_FLAG: return !flag;
      default: return 1'b0;
    endcase
  endfunction

  assign scan_out = '0;

  // rank 1
  logic              r1_valid;
  logic [CTX_W-1:0]  r1_ctx;
  logic [META_W-1:0] r1_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      r1_ctx <= in_ctx;
      r1_meta <= in_meta;
    end
  end

  // stage 1: microcode memory
  logic               r1_command;
  logic               microcode_read;
  logic               microcode_write;
  /* verilator lint_off UNUSEDSIGNAL */
  // reserved word bits, and ALU operations at or beyond ALU_OPS
  logic [UCODE_W-1:0] microcode_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign r1_command = r1_valid && (r1_meta[META_KIND_LSB +: 2] == SLOT_UCODE) && r1_meta[META_TSEL_LSB];
  assign microcode_write = r1_command && (r1_meta[META_OP_LSB +: 3] == MGMT_UCODE_WRITE);
  assign microcode_read = (r1_valid && (r1_meta[META_KIND_LSB +: 2] == SLOT_PACKET)) || (r1_command && (r1_meta[META_OP_LSB +: 3] == MGMT_UCODE_READ));

  ppe_sram_1p_64x256 u_microcode (
    .clk       (clk),
    .enable    (microcode_read || microcode_write),
    .write_en  (microcode_write),
    .addr      (r1_meta[META_ADDR_LSB +: 6]),
    .write_data(r1_ctx[UCODE_W-1:0]),
    .read_data (microcode_word)
  );

  // rank 2
  logic              r2_valid;
  logic [CTX_W-1:0]  r2_ctx;
  logic [META_W-1:0] r2_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_ctx <= r1_ctx;
      r2_meta <= r1_meta;
    end
  end

  // stage 2: slot decode
  logic                  r2_packet;
  logic                  r2_map_command;
  logic                  r2_microcode_read;
  logic [3:0][REG_W-1:0] r2_registers;
  logic [7:0]            r2_l3;
  logic [7:0]            r2_l4;

  assign r2_packet = (r2_meta[META_KIND_LSB +: 2] == SLOT_PACKET);
  assign r2_map_command = (r2_meta[META_KIND_LSB +: 2] == SLOT_MAP) && r2_meta[META_TSEL_LSB];
  assign r2_microcode_read = (r2_meta[META_KIND_LSB +: 2] == SLOT_UCODE) && r2_meta[META_TSEL_LSB] && (r2_meta[META_OP_LSB +: 3] == MGMT_UCODE_READ);
  assign r2_registers = r2_ctx[CTX_W-1:HDR_W];
  assign r2_l3 = r2_meta[META_L3_LSB +: 8];
  assign r2_l4 = r2_meta[META_L4_LSB +: 8];

  // stage 2: header load
  logic [REG_W-1:0] load_field;

  ppe_tile_load u_load (
    .enable(microcode_word[UC_LOAD_EN]),
    .size  (microcode_word[UC_LOAD_SIZE_LSB +: 2]),
    .base  (microcode_word[UC_LOAD_BASE_LSB +: 2]),
    .offset(microcode_word[UC_LOAD_OFFSET_LSB +: 6]),
    .window(r2_ctx[HDR_W-1:0]),
    .l3    (r2_l3),
    .l4    (r2_l4),
    .length(r2_meta[META_LEN_LSB +: 16]),
    .field (load_field)
  );

  // stage 2: operand select
  logic [ALU_OPS-1:0][3:0]       alu_opcode;
  logic [ALU_OPS-1:0]            alu_subtract;
  logic [ALU_OPS-1:0][1:0]       alu_destination;
  logic [ALU_OPS-1:0][1:0]       alu_predicate;
  logic [ALU_OPS-1:0][REG_W-1:0] operand_destination;
  logic [ALU_OPS-1:0][REG_W-1:0] operand_source;

  for (genvar i = 0; i < ALU_OPS; i++) begin : g_operand
    localparam int OP_LSB = UC_ALU_LSB + UC_ALU_STRIDE * i;

    assign alu_opcode[i] = r2_packet ? microcode_word[OP_LSB + ALU_OPCODE_LSB +: 4] : ALU_NOP;
    // adder mode, decoded a stage early to keep it off the adder's path
    assign alu_subtract[i] = (alu_opcode[i] == ALU_SUB) || (alu_opcode[i] == ALU_NEG) || (alu_opcode[i] == ALU_CMP_GT) || (alu_opcode[i] == ALU_CMP_GE) || (alu_opcode[i] == ALU_CMP_SGT);
    assign alu_destination[i] = microcode_word[OP_LSB + ALU_DST_LSB +: 2];
    assign alu_predicate[i] = microcode_word[OP_LSB + ALU_PRED_LSB +: 2];

    ppe_tile_operand u_operand (
      .opcode           (microcode_word[OP_LSB + ALU_OPCODE_LSB +: 4]),
      .destination      (microcode_word[OP_LSB + ALU_DST_LSB +: 2]),
      .source_select    (microcode_word[OP_LSB + ALU_SRC_SEL_LSB +: 2]),
      .source_register  (microcode_word[OP_LSB + ALU_SRC_REG_LSB +: 2]),
      .immediate        (microcode_word[OP_LSB + ALU_IMM_LSB +: 32]),
      .registers        (r2_registers),
      .field            (load_field),
      .destination_value(operand_destination[i]),
      .source_value     (operand_source[i])
    );
  end

  // stage 2: header store decode
  logic [HDR_W/8-1:0] store_byte_enable;
  logic [2:0]         store_last_lane;

  ppe_tile_store_mask u_store_mask (
    .enable     (r2_packet && microcode_word[UC_STORE_EN]),
    .size       (microcode_word[UC_STORE_SIZE_LSB +: 2]),
    .base       (microcode_word[UC_STORE_BASE_LSB +: 2]),
    .offset     (microcode_word[UC_STORE_OFFSET_LSB +: 6]),
    .l3         (r2_l3),
    .l4         (r2_l4),
    .byte_enable(store_byte_enable),
    .last_lane  (store_last_lane)
  );

  // stage 2: map decode, with a map command's key in R0 and value in R1
  logic [3:0] map_op;
  logic [1:0] map_key;
  logic [1:0] map_operand;
  logic [1:0] map_destination;
  logic [1:0] map_predicate;

  always_comb begin
    if (r2_packet) begin
      map_op = microcode_word[UC_MAP_OP_LSB +: 4];
      map_key = microcode_word[UC_MAP_KEY_LSB +: 2];
      map_operand = microcode_word[UC_MAP_VALUE_LSB +: 2];
      map_destination = microcode_word[UC_MAP_DST_LSB +: 2];
      map_predicate = microcode_word[UC_MAP_PRED_LSB +: 2];
    end else begin
      map_op = r2_map_command ? {1'b0, r2_meta[META_OP_LSB +: 3]} : MAP_NONE;
      map_key = 2'd0;
      map_operand = 2'd1;
      map_destination = 2'd2;
      map_predicate = PRED_ALWAYS;
    end
  end

  // rank 3
  logic                          r3_valid;
  logic [CTX_W-1:0]              r3_ctx;
  logic [META_W-1:0]             r3_meta;
  logic [ALU_OPS-1:0][3:0]       r3_alu_opcode;
  logic [ALU_OPS-1:0]            r3_alu_subtract;
  logic [ALU_OPS-1:0][1:0]       r3_alu_destination;
  logic [ALU_OPS-1:0][1:0]       r3_alu_predicate;
  logic [ALU_OPS-1:0][REG_W-1:0] r3_operand_destination;
  logic [ALU_OPS-1:0][REG_W-1:0] r3_operand_source;
  logic [ALU_OPS-1:0][5:0]       r3_shift_amount;
  logic [HDR_W/8-1:0]            r3_store_byte_enable;
  logic [2:0]                    r3_store_last_lane;
  logic [1:0]                    r3_store_source;
  logic [1:0]                    r3_store_predicate;
  logic [3:0]                    r3_map_op;
  logic [1:0]                    r3_map_key;
  logic [1:0]                    r3_map_operand;
  logic [1:0]                    r3_map_destination;
  logic [1:0]                    r3_map_predicate;
  logic                          r3_next_set;
  logic                          r3_next_done;
  logic [5:0]                    r3_next_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      r3_ctx[CTX_W-1:UCODE_W] <= r2_ctx[CTX_W-1:UCODE_W];
      r3_ctx[UCODE_W-1:0] <= r2_microcode_read ? microcode_word : r2_ctx[UCODE_W-1:0];
      r3_meta <= r2_meta;
      r3_alu_opcode <= alu_opcode;
      r3_alu_subtract <= alu_subtract;
      r3_alu_destination <= alu_destination;
      r3_alu_predicate <= alu_predicate;
      r3_operand_destination <= operand_destination;
      r3_operand_source <= operand_source;
      // A separate copy of the low source bits drives the shifter selects, so their fan-out does not
      // load the adder's operand flops.
      for (int i = 0; i < ALU_OPS; i++) begin
        r3_shift_amount[i] <= operand_source[i][5:0];
      end
      r3_store_byte_enable <= store_byte_enable;
      r3_store_last_lane <= store_last_lane;
      r3_store_source <= microcode_word[UC_STORE_SRC_LSB +: 2];
      r3_store_predicate <= microcode_word[UC_STORE_PRED_LSB +: 2];
      r3_map_op <= map_op;
      r3_map_key <= map_key;
      r3_map_operand <= map_operand;
      r3_map_destination <= map_destination;
      r3_map_predicate <= map_predicate;
      r3_next_set <= r2_packet && microcode_word[UC_NEXT_SET];
      r3_next_done <= microcode_word[UC_NEXT_DONE];
      r3_next_address <= microcode_word[UC_NEXT_ADDR_LSB +: 6];
    end
  end

  // stage 3: ALU operations
  logic                          r3_packet;
  logic                          flag_in;
  logic                          abort_in;
  logic [ALU_OPS-1:0][REG_W-1:0] alu_result;
  logic [ALU_OPS-1:0]            alu_write_register;
  logic [ALU_OPS-1:0]            alu_write_flag;
  logic [ALU_OPS-1:0]            alu_flag_value;

  assign r3_packet = (r3_meta[META_KIND_LSB +: 2] == SLOT_PACKET);
  assign flag_in = r3_meta[META_FLAG];
  assign abort_in = r3_meta[META_ABORT];

  for (genvar i = 0; i < ALU_OPS; i++) begin : g_alu
    ppe_tile_alu u_alu (
      .opcode           (r3_alu_opcode[i]),
      .predicate        (r3_alu_predicate[i]),
      .flag             (flag_in),
      .subtract         (r3_alu_subtract[i]),
      .destination_value(r3_operand_destination[i]),
      .source_value     (r3_operand_source[i]),
      .shift_amount     (r3_shift_amount[i]),
      .result           (alu_result[i]),
      .write_register   (alu_write_register[i]),
      .write_flag       (alu_write_flag[i]),
      .flag_value       (alu_flag_value[i])
    );
  end

  // stage 3: flag and register conflicts, the highest-numbered operation wins
  logic                    flag_out;
  logic [3:0][ALU_OPS-1:0] register_select;
  logic [3:0]              register_keep;

  always_comb begin
    flag_out = flag_in;
    for (int i = 0; i < ALU_OPS; i++) begin
      if (alu_write_flag[i]) begin
        flag_out = alu_flag_value[i];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      register_keep[r] = 1'b1;
      for (int i = ALU_OPS - 1; i >= 0; i--) begin
        register_select[r][i] = register_keep[r] && alu_write_register[i] && (r3_alu_destination[i] == 2'(r));
        if (register_select[r][i]) begin
          register_keep[r] = 1'b0;
        end
      end
    end
  end

  // stage 3: one-hot selects of post-ALU register values for stage 4
  function automatic logic [SOURCES-1:0] source_select(input logic [1:0] index, input logic [3:0] keep, input logic [3:0][ALU_OPS-1:0] written);
    logic [SOURCES-1:0] select;
    for (int r = 0; r < 4; r++) begin
      select[r] = (index == 2'(r)) && keep[r];
    end
    select[SOURCES-1:4] = written[index];
    return select;
  endfunction

  logic [SOURCES-1:0] store_select;
  logic [SOURCES-1:0] key_select;
  logic [SOURCES-1:0] operand_select;
  logic [SOURCES-1:0] comparand_select;

  assign store_select = source_select(r3_store_source, register_keep, register_select);
  assign key_select = source_select(r3_map_key, register_keep, register_select);
  assign operand_select = source_select(r3_map_operand, register_keep, register_select);
  assign comparand_select = source_select(r3_map_destination, register_keep, register_select);

  // stage 3: store and map decisions on the post-ALU flag
  logic               map_atomic;
  logic               map_basic;
  logic               map_request;
  logic               store_commit;
  logic [HDR_W/8-1:0] store_commit_enable;
  logic [META_W-1:0]  r3_meta_out;

  // the base revision aborts on an atomic opcode whatever its predicate
  assign map_atomic = r3_packet && r3_map_op[3];
  assign map_basic = (r3_map_op == MAP_LOOKUP) || (r3_map_op == MAP_UPDATE) || (r3_map_op == MAP_DELETE);
  assign map_request = r3_valid && map_basic && predicate_pass(r3_map_predicate, flag_out) && !(r3_packet && abort_in);
  assign store_commit = predicate_pass(r3_store_predicate, flag_out) && !abort_in && !map_atomic;
  assign store_commit_enable = r3_store_byte_enable & {(HDR_W/8){store_commit}};

  always_comb begin
    r3_meta_out = r3_meta;
    r3_meta_out[META_FLAG] = flag_out;
    r3_meta_out[META_ABORT] = abort_in || map_atomic;
    if (r3_next_set) begin
      r3_meta_out[META_NEXT_SET] = 1'b1;
      r3_meta_out[META_DONE] = r3_next_done;
      r3_meta_out[META_NEXT_LSB +: 6] = r3_next_address;
    end
  end

  // rank 4
  logic                          r4_valid;
  logic [CTX_W-1:0]              r4_ctx;
  logic [META_W-1:0]             r4_meta;
  logic [ALU_OPS-1:0][REG_W-1:0] r4_alu_result;
  logic [3:0][ALU_OPS-1:0]       r4_register_select;
  logic [3:0]                    r4_register_keep;
  logic [HDR_W/8-1:0]            r4_store_byte_enable;
  logic [2:0]                    r4_store_last_lane;
  logic [SOURCES-1:0]            r4_store_select;
  logic                          r4_map_request;
  logic [3:0]                    r4_map_op;
  logic [SOURCES-1:0]            r4_key_select;
  logic [SOURCES-1:0]            r4_operand_select;
  logic [SOURCES-1:0]            r4_comparand_select;
  logic                          r4_result_flag;
  logic                          r4_result_load;
  logic                          r4_result_command;
  logic [1:0]                    r4_result_destination;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r3_valid) begin
      r4_ctx <= r3_ctx;
      r4_meta <= r3_meta_out;
      r4_alu_result <= alu_result;
      r4_register_select <= register_select;
      r4_register_keep <= register_keep;
      r4_store_byte_enable <= store_commit_enable;
      r4_store_last_lane <= r3_store_last_lane;
      r4_store_select <= store_select;
      r4_map_request <= map_request;
      r4_map_op <= r3_map_op;
      r4_key_select <= key_select;
      r4_operand_select <= operand_select;
      r4_comparand_select <= comparand_select;
      r4_result_flag <= map_request && r3_packet;
      r4_result_load <= map_request && r3_packet && (r3_map_op == MAP_LOOKUP);
      r4_result_command <= map_request && !r3_packet;
      r4_result_destination <= r3_map_destination;
    end
  end

  // stage 4: register write-back
  logic [3:0][REG_W-1:0]       r4_registers;
  logic [SOURCES-1:0][REG_W-1:0] sources;
  logic [3:0][REG_W-1:0]       written_registers;

  assign r4_registers = r4_ctx[CTX_W-1:HDR_W];
  assign sources = {r4_alu_result, r4_registers};

  for (genvar r = 0; r < 4; r++) begin : g_writeback
    ppe_tile_select #(
      .SOURCES(ALU_OPS + 1)
    ) u_writeback (
      .select ({r4_register_select[r], r4_register_keep[r]}),
      .sources({r4_alu_result, r4_registers[r]}),
      .value  (written_registers[r])
    );
  end

  // stage 4: header store
  logic [REG_W-1:0] store_data;
  logic [HDR_W-1:0] stored_window;

  ppe_tile_select #(
    .SOURCES(SOURCES)
  ) u_store_source (
    .select (r4_store_select),
    .sources(sources),
    .value  (store_data)
  );

  ppe_tile_store u_store (
    .window     (r4_ctx[HDR_W-1:0]),
    .byte_enable(r4_store_byte_enable),
    .last_lane  (r4_store_last_lane),
    .data       (store_data),
    .window_out (stored_window)
  );

  // stage 4: map request
  logic [REG_W-1:0] request_key;
  logic [REG_W-1:0] request_operand;
  logic [REG_W-1:0] request_comparand;

  ppe_tile_select #(
    .SOURCES(SOURCES)
  ) u_key (
    .select (r4_key_select),
    .sources(sources),
    .value  (request_key)
  );

  ppe_tile_select #(
    .SOURCES(SOURCES)
  ) u_operand (
    .select (r4_operand_select),
    .sources(sources),
    .value  (request_operand)
  );

  ppe_tile_select #(
    .SOURCES(SOURCES)
  ) u_comparand (
    .select (r4_comparand_select),
    .sources(sources),
    .value  (request_comparand)
  );

  logic             result_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // the flag takes result_ok, which already folds in found
  logic             result_found;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             result_ok;
  logic [1:0]       result_status;
  logic [REG_W-1:0] result_old_value;

  ppe_tile_map u_map (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (r4_valid && r4_map_request),
    .request_op       (r4_map_op),
    .request_key      (request_key),
    .request_operand  (request_operand),
    .request_comparand(request_comparand),
    .result_valid     (result_valid),
    .result_found     (result_found),
    .result_ok        (result_ok),
    .result_status    (result_status),
    .result_old_value (result_old_value)
  );

  // rank 5
  logic              r5_valid;
  logic [CTX_W-1:0]  r5_ctx;
  logic [META_W-1:0] r5_meta;
  logic              r5_result_flag;
  logic              r5_result_load;
  logic              r5_result_command;
  logic [1:0]        r5_result_destination;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r4_valid) begin
      r5_ctx <= {written_registers, stored_window};
      r5_meta <= r4_meta;
      r5_result_flag <= r4_result_flag;
      r5_result_load <= r4_result_load;
      r5_result_command <= r4_result_command;
      r5_result_destination <= r4_result_destination;
    end
  end

  // rank 6
  logic              r6_valid;
  logic [CTX_W-1:0]  r6_ctx;
  logic [META_W-1:0] r6_meta;
  logic              r6_result_flag;
  logic              r6_result_load;
  logic              r6_result_command;
  logic [1:0]        r6_result_destination;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r5_valid) begin
      r6_ctx <= r5_ctx;
      r6_meta <= r5_meta;
      r6_result_flag <= r5_result_flag;
      r6_result_load <= r5_result_load;
      r6_result_command <= r5_result_command;
      r6_result_destination <= r5_result_destination;
    end
  end

  // the map unit answers exactly the slots that asked
  assert property (@(posedge clk) disable iff (!rst_n) result_valid == (r6_valid && (r6_result_flag || r6_result_command)));

  // stage 6: map result merge
  logic [3:0][REG_W-1:0] merged_registers;
  logic [META_W-1:0]     r6_meta_out;

  always_comb begin
    merged_registers = r6_ctx[CTX_W-1:HDR_W];
    if (r6_result_load) begin
      merged_registers[r6_result_destination] = result_old_value;
    end
    if (r6_result_command) begin
      merged_registers[2] = result_old_value;
      merged_registers[3] = {{(REG_W-2){1'b0}}, result_status};
    end
  end

  always_comb begin
    r6_meta_out = r6_meta;
    if (r6_result_flag) begin
      r6_meta_out[META_FLAG] = result_ok;
    end
    r6_meta_out[META_TSEL_LSB +: 4] = {1'b0, r6_meta[META_TSEL_LSB + 1 +: 3]};
  end

  // rank 7
  logic              r7_valid;
  logic [CTX_W-1:0]  r7_ctx;
  logic [META_W-1:0] r7_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r7_valid <= 1'b0;
    end else begin
      r7_valid <= r6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r6_valid) begin
      r7_ctx <= {merged_registers, r6_ctx[HDR_W-1:0]};
      r7_meta <= r6_meta_out;
    end
  end

  assign out_valid = r7_valid;
  assign out_ctx = r7_ctx;
  assign out_meta = r7_meta;

endmodule
