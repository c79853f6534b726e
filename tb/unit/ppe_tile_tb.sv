// Unit testbench of the stage tile, checked slot by slot against a model that runs in slot order

module ppe_tile_tb;
  import ppe_pkg::*;

  localparam int LATENCY = 7;
  localparam int REQUEST_RANK = 4;
  localparam int RANDOM_SLOTS = 40000;

  logic              clk;
  logic              rst_n;
  logic              in_valid;
  logic [CTX_W-1:0]  in_ctx;
  logic [META_W-1:0] in_meta;
  logic              out_valid;
  logic [CTX_W-1:0]  out_ctx;
  logic [META_W-1:0] out_meta;
  logic [7:0]        scan_out;

  ppe_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ctx   (in_ctx),
    .in_meta  (in_meta),
    .out_valid(out_valid),
    .out_ctx  (out_ctx),
    .out_meta (out_meta),
    .scan_en  (1'b0),
    .scan_in  (8'd0),
    .scan_out (scan_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int cycle;
  int reset_edges;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // reference model

  logic [UCODE_W-1:0] model_microcode [UCODE_DEPTH];
  bit                 model_microcode_written [UCODE_DEPTH];
  logic [63:0]        model_keys [MAP_BUCKETS][MAP_WAYS];
  logic [63:0]        model_values [MAP_BUCKETS][MAP_WAYS];
  bit                 model_valid [MAP_BUCKETS][MAP_WAYS];
  bit                 model_quiet = 0;
  bit                 final_revision = 0;

  // coverage bins, counted only for slots sent to the tile
  int cover_alu [16][4];
  int cover_alu_index [3];
  int cover_predicate [4][2];
  int cover_load [4][4];
  int cover_load_straddle;
  int cover_load_outside;
  int cover_store [4][3];
  int cover_store_straddle;
  int cover_store_length;
  int cover_store_predicated_off;
  int cover_store_aborted;
  int cover_store_atomic;
  int cover_store_written_source;
  int cover_conflict_register;
  int cover_conflict_flag;
  int cover_next;
  int cover_atomic;
  int cover_map_nop;
  int cover_map_aborted;
  int cover_idle;
  int cover_microcode_read;
  int cover_foreign_command;
  int cover_packet_map [4][3];
  int cover_command_map [4][3];
  int cover_lookup_destination;
  int cover_map_predicated_off;
  int cover_key_written;

  // final revision
  int cover_packet_atomic [6][2];
  int cover_exchange [2];
  int cover_atomic_chain [5];
  int cover_atomic_destination [4];
  int cover_atomic_comparand_written;
  int cover_atomic_operand_written;
  int cover_atomic_store;
  int cover_atomic_predicated_off;
  int cover_atomic_aborted;
  int cover_abort_never;

  function automatic logic [6:0] bucket_of(input logic [63:0] key);
    logic [6:0] bucket;
    bucket = 7'd0;
    for (int g = 0; g < 9; g++) begin
      bucket = bucket ^ key[7*g +: 7];
    end
    bucket[0] = bucket[0] ^ key[63];
    return bucket;
  endfunction

  function automatic bit predicate_holds(input logic [1:0] predicate, input bit flag);
    case (predicate)
      PRED_ALWAYS: return 1'b1;
      PRED_FLAG: return flag;
      PRED_NOT_FLAG: return !flag;
      default: return 1'b0;
    endcase
  endfunction

  task automatic model_map(
    input  logic [3:0]  op,
    input  logic [63:0] key,
    input  logic [63:0] operand,
    output bit          ok,
    output logic [1:0]  status,
    output logic [63:0] old_value
  );
    logic [6:0] bucket;
    int         hit;
    int         free;
    bucket = bucket_of(key);
    hit = -1;
    free = -1;
    for (int w = 0; w < MAP_WAYS; w++) begin
      if (model_valid[bucket][w] && model_keys[bucket][w] == key && hit < 0) hit = w;
      if (!model_valid[bucket][w] && free < 0) free = w;
    end
    old_value = (hit >= 0) ? model_values[bucket][hit] : 64'd0;
    ok = 1'b0;
    status = MAP_NOT_FOUND;
    case (op)
      MAP_LOOKUP: begin
        ok = (hit >= 0);
        status = ok ? MAP_OK : MAP_NOT_FOUND;
      end
      MAP_UPDATE: begin
        if (hit >= 0) begin
          model_values[bucket][hit] = operand;
          ok = 1'b1;
          status = MAP_OK;
        end else if (free >= 0) begin
          model_keys[bucket][free] = key;
          model_values[bucket][free] = operand;
          model_valid[bucket][free] = 1'b1;
          ok = 1'b1;
          status = MAP_OK;
        end else begin
          ok = 1'b0;
          status = MAP_FULL;
        end
      end
      MAP_DELETE: begin
        if (hit >= 0) begin
          model_valid[bucket][hit] = 1'b0;
        end
        ok = (hit >= 0);
        status = ok ? MAP_OK : MAP_NOT_FOUND;
      end
      default: begin
      end
    endcase
  endtask

  // final revision: an atomic changes the value of an entry that exists and never inserts
  task automatic model_atomic(
    input  logic [3:0]  op,
    input  logic [63:0] key,
    input  logic [63:0] operand,
    input  logic [63:0] comparand,
    output bit          ok,
    output logic [63:0] old_value
  );
    logic [6:0] bucket;
    int         hit;
    bucket = bucket_of(key);
    hit = -1;
    for (int w = 0; w < MAP_WAYS; w++) begin
      if (model_valid[bucket][w] && model_keys[bucket][w] == key && hit < 0) hit = w;
    end
    ok = (hit >= 0);
    old_value = ok ? model_values[bucket][hit] : 64'd0;
    if (ok) begin
      case (op)
        MAP_FETCH_ADD: model_values[bucket][hit] = old_value + operand;
        MAP_FETCH_AND: model_values[bucket][hit] = old_value & operand;
        MAP_FETCH_OR: model_values[bucket][hit] = old_value | operand;
        MAP_FETCH_XOR: model_values[bucket][hit] = old_value ^ operand;
        MAP_EXCHANGE: model_values[bucket][hit] = operand;
        MAP_CMP_EXCHANGE: if (old_value == comparand) model_values[bucket][hit] = operand;
        default: $fatal(1, "model_atomic called with map opcode %0d", op);
      endcase
    end
  endtask

  function automatic logic [63:0] model_entry(input logic [63:0] key);
    logic [6:0] bucket;
    bucket = bucket_of(key);
    for (int w = 0; w < MAP_WAYS; w++) begin
      if (model_valid[bucket][w] && model_keys[bucket][w] == key) return model_values[bucket][w];
    end
    return 64'd0;
  endfunction

  function automatic logic [7:0] base_value(input logic [1:0] base, input logic [7:0] l3, input logic [7:0] l4);
    case (base)
      BASE_L3: return l3;
      BASE_L4: return l4;
      default: return 8'd0;
    endcase
  endfunction

  // one packet through one microcode word, written from the interface specification
  task automatic model_packet(
    input  logic [UCODE_W-1:0] word,
    input  logic [CTX_W-1:0]   ctx,
    input  logic [META_W-1:0]  meta,
    output logic [CTX_W-1:0]   ctx_out,
    output logic [META_W-1:0]  meta_out,
    output bit                 request,
    output logic [3:0]         request_op,
    output logic [63:0]        request_key,
    output logic [63:0]        request_operand,
    output logic [63:0]        request_comparand
  );
    logic [7:0]  header [64];
    logic [63:0] registers [4];
    logic [63:0] next_registers [4];
    logic [63:0] field;
    bit          flag;
    bit          next_flag;
    bit          abort;
    bit          next_abort;
    bit          any_register_write [4];
    bit          any_flag_write;
    logic [3:0]  map_op;
    bit          atomic;
    bit          issue_atomic;
    bit          stored;
    int          address;
    int          size;
    logic [1:0]  base;

    for (int b = 0; b < 64; b++) header[b] = ctx[HDR_W - 1 - 8*b -: 8];
    for (int r = 0; r < 4; r++) registers[r] = ctx[HDR_W + 64*r +: 64];
    flag = meta[META_FLAG];
    abort = meta[META_ABORT];
    request = 1'b0;
    request_op = '0;
    request_key = '0;
    request_operand = '0;
    request_comparand = '0;
    stored = 1'b0;

    // header load
    field = 64'd0;
    if (word[UC_LOAD_EN]) begin
      size = 1 << word[UC_LOAD_SIZE_LSB +: 2];
      base = word[UC_LOAD_BASE_LSB +: 2];
      if (!model_quiet) cover_load[word[UC_LOAD_SIZE_LSB +: 2]][base]++;
      if (base == BASE_LEN) begin
        field = {48'd0, meta[META_LEN_LSB +: 16]};
      end else begin
        address = int'(base_value(base, meta[META_L3_LSB +: 8], meta[META_L4_LSB +: 8])) + int'(word[UC_LOAD_OFFSET_LSB +: 6]);
        for (int j = 0; j < size; j++) begin
          field = (field << 8) | ((address + j < 64) ? 64'(header[address + j]) : 64'd0);
        end
        if (!model_quiet && address < 64 && address + size > 64) cover_load_straddle++;
        if (!model_quiet && address >= 64) cover_load_outside++;
      end
    end

    // ALU operations, all reading the registers and flag from before the step
    for (int r = 0; r < 4; r++) begin
      next_registers[r] = registers[r];
      any_register_write[r] = 1'b0;
    end
    next_flag = flag;
    any_flag_write = 1'b0;
    for (int i = 0; i < ALU_OPS; i++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      // bits 15:12 are reserved
      logic [47:0] operation;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [3:0]  opcode;
      logic [1:0]  destination;
      logic [1:0]  source_select;
      logic [1:0]  predicate;
      logic [31:0] immediate;
      logic [63:0] d;
      logic [63:0] s;
      logic [63:0] result;
      bit          writes;
      bit          compares;
      bit          compare;
      bit          pass;
      operation = word[UC_ALU_LSB + UC_ALU_STRIDE*i +: 48];
      opcode = operation[ALU_OPCODE_LSB +: 4];
      destination = operation[ALU_DST_LSB +: 2];
      source_select = operation[ALU_SRC_SEL_LSB +: 2];
      predicate = operation[ALU_PRED_LSB +: 2];
      immediate = operation[ALU_IMM_LSB +: 32];
      d = registers[destination];
      case (source_select)
        SRC_REG: s = registers[operation[ALU_SRC_REG_LSB +: 2]];
        SRC_FIELD: s = field;
        SRC_IMM: s = {{32{immediate[31]}}, immediate};
        default: s = {immediate, 32'd0};
      endcase
      pass = predicate_holds(predicate, flag);
      writes = 1'b1;
      compares = 1'b0;
      compare = 1'b0;
      result = 64'd0;
      case (opcode)
        ALU_ADD: result = d + s;
        ALU_SUB: result = d - s;
        ALU_OR: result = d | s;
        ALU_AND: result = d & s;
        ALU_LSH: result = d << s[5:0];
        ALU_RSH: result = d >> s[5:0];
        ALU_NEG: result = -d;
        ALU_XOR: result = d ^ s;
        ALU_MOV: result = s;
        ALU_ARSH: result = 64'($signed(d) >>> s[5:0]);
        ALU_CMP_EQ: begin writes = 1'b0; compares = 1'b1; compare = (d == s); end
        ALU_CMP_GT: begin writes = 1'b0; compares = 1'b1; compare = (d > s); end
        ALU_CMP_GE: begin writes = 1'b0; compares = 1'b1; compare = (d >= s); end
        ALU_CMP_SGT: begin writes = 1'b0; compares = 1'b1; compare = ($signed(d) > $signed(s)); end
        ALU_CMP_SET: begin writes = 1'b0; compares = 1'b1; compare = ((d & s) != 64'd0); end
        default: writes = 1'b0;
      endcase
      if (!model_quiet) begin
        cover_predicate[predicate][flag]++;
        if (pass && opcode != ALU_NOP) begin
          cover_alu[opcode][source_select]++;
          cover_alu_index[i]++;
        end
      end
      if (pass && writes) begin
        if (any_register_write[destination] && !model_quiet) cover_conflict_register++;
        next_registers[destination] = result;
        any_register_write[destination] = 1'b1;
      end
      if (pass && compares) begin
        if (any_flag_write && !model_quiet) cover_conflict_flag++;
        next_flag = compare;
        any_flag_write = 1'b1;
      end
    end

    // header store on the post-ALU flag and registers
    map_op = word[UC_MAP_OP_LSB +: 4];
    // the final revision issues opcodes 8 to 13 and still aborts on 14 and 15
    issue_atomic = final_revision && (map_op >= MAP_FETCH_ADD) && (map_op <= MAP_CMP_EXCHANGE);
    atomic = (map_op >= 4'd8) && !issue_atomic;
    next_abort = abort || atomic;
    if (word[UC_STORE_EN]) begin
      logic [63:0] data;
      size = 1 << word[UC_STORE_SIZE_LSB +: 2];
      base = word[UC_STORE_BASE_LSB +: 2];
      data = next_registers[word[UC_STORE_SRC_LSB +: 2]];
      if (!predicate_holds(word[UC_STORE_PRED_LSB +: 2], next_flag)) begin
        if (!model_quiet) cover_store_predicated_off++;
      end else if (abort) begin
        if (!model_quiet) cover_store_aborted++;
      end else if (atomic) begin
        if (!model_quiet) cover_store_atomic++;
      end else if (base == BASE_LEN) begin
        if (!model_quiet) cover_store_length++;
      end else begin
        address = int'(base_value(base, meta[META_L3_LSB +: 8], meta[META_L4_LSB +: 8])) + int'(word[UC_STORE_OFFSET_LSB +: 6]);
        for (int j = 0; j < size; j++) begin
          if (address + j < 64) header[address + j] = data[8 * (size - 1 - j) +: 8];
        end
        stored = 1'b1;
        if (!model_quiet) begin
          cover_store[word[UC_STORE_SIZE_LSB +: 2]][base]++;
          if (address < 64 && address + size > 64) cover_store_straddle++;
          if (any_register_write[word[UC_STORE_SRC_LSB +: 2]]) cover_store_written_source++;
        end
      end
    end

    // map operation
    if (atomic) begin
      if (!model_quiet) cover_atomic++;
      if (!model_quiet && word[UC_MAP_PRED_LSB +: 2] == PRED_NEVER) cover_abort_never++;
    end else if (map_op >= 4'd4 && !issue_atomic) begin
      if (!model_quiet) cover_map_nop++;
    end else if (map_op != MAP_NONE) begin
      if (!predicate_holds(word[UC_MAP_PRED_LSB +: 2], next_flag)) begin
        if (!model_quiet) cover_map_predicated_off++;
        if (!model_quiet && issue_atomic) cover_atomic_predicated_off++;
      end else if (abort) begin
        if (!model_quiet) cover_map_aborted++;
        if (!model_quiet && issue_atomic) cover_atomic_aborted++;
      end else begin
        bit          ok;
        logic [1:0]  status;
        logic [63:0] old_value;
        request = 1'b1;
        request_op = map_op;
        request_key = next_registers[word[UC_MAP_KEY_LSB +: 2]];
        request_operand = next_registers[word[UC_MAP_VALUE_LSB +: 2]];
        if (any_register_write[word[UC_MAP_KEY_LSB +: 2]] && !model_quiet) cover_key_written++;
        if (issue_atomic) begin
          request_comparand = next_registers[word[UC_MAP_DST_LSB +: 2]];
          model_atomic(map_op, request_key, request_operand, request_comparand, ok, old_value);
          next_registers[word[UC_MAP_DST_LSB +: 2]] = old_value;
          if (!model_quiet) begin
            cover_packet_atomic[int'(map_op) - 8][ok]++;
            if (map_op == MAP_CMP_EXCHANGE && ok) cover_exchange[old_value == request_comparand]++;
            cover_atomic_destination[word[UC_MAP_DST_LSB +: 2]]++;
            if (any_register_write[word[UC_MAP_DST_LSB +: 2]]) cover_atomic_comparand_written++;
            if (any_register_write[word[UC_MAP_VALUE_LSB +: 2]]) cover_atomic_operand_written++;
            if (stored) cover_atomic_store++;
          end
        end else begin
          model_map(map_op, request_key, request_operand, ok, status, old_value);
          if (!model_quiet) cover_packet_map[int'(map_op)][status]++;
        end
        next_flag = ok;
        if (map_op == MAP_LOOKUP) begin
          next_registers[word[UC_MAP_DST_LSB +: 2]] = old_value;
          if (!model_quiet) cover_lookup_destination++;
        end
      end
    end

    // next pass
    meta_out = meta;
    meta_out[META_FLAG] = next_flag;
    meta_out[META_ABORT] = next_abort;
    if (word[UC_NEXT_SET]) begin
      meta_out[META_NEXT_SET] = 1'b1;
      meta_out[META_DONE] = word[UC_NEXT_DONE];
      meta_out[META_NEXT_LSB +: 6] = word[UC_NEXT_ADDR_LSB +: 6];
      if (!model_quiet) cover_next++;
    end

    for (int b = 0; b < 64; b++) ctx_out[HDR_W - 1 - 8*b -: 8] = header[b];
    for (int r = 0; r < 4; r++) ctx_out[HDR_W + 64*r +: 64] = next_registers[r];
  endtask

  // any slot, giving the expected output and map request
  task automatic model_slot(
    input  logic [CTX_W-1:0]  ctx,
    input  logic [META_W-1:0] meta,
    output logic [CTX_W-1:0]  ctx_out,
    output logic [META_W-1:0] meta_out,
    output bit                request,
    output logic [3:0]        request_op,
    output logic [63:0]       request_key,
    output logic [63:0]       request_operand,
    output logic [63:0]       request_comparand
  );
    logic [1:0] kind;
    bit         selected;
    logic [2:0] op;
    int         address;
    kind = meta[META_KIND_LSB +: 2];
    selected = meta[META_TSEL_LSB];
    op = meta[META_OP_LSB +: 3];
    address = int'(meta[META_ADDR_LSB +: 6]);
    ctx_out = ctx;
    meta_out = meta;
    request = 1'b0;
    request_op = '0;
    request_key = '0;
    request_operand = '0;
    request_comparand = '0;
    case (kind)
      SLOT_PACKET: begin
        if (!model_microcode_written[address]) $fatal(1, "testbench sends a packet to unwritten microcode %0d", address);
        model_packet(model_microcode[address], ctx, meta, ctx_out, meta_out, request, request_op, request_key, request_operand, request_comparand);
      end
      SLOT_UCODE: begin
        if (!selected) begin
          cover_foreign_command++;
        end else if (op == MGMT_UCODE_WRITE) begin
          model_microcode[address] = ctx[UCODE_W-1:0];
          model_microcode_written[address] = 1'b1;
        end else if (op == MGMT_UCODE_READ) begin
          if (!model_microcode_written[address]) $fatal(1, "testbench reads unwritten microcode %0d", address);
          ctx_out[UCODE_W-1:0] = model_microcode[address];
          cover_microcode_read++;
        end
      end
      SLOT_MAP: begin
        if (!selected) begin
          cover_foreign_command++;
        end else if (op == MGMT_LOOKUP || op == MGMT_UPDATE || op == MGMT_DELETE) begin
          /* verilator lint_off UNUSEDSIGNAL */
          // a map command returns the status, not the flag
          bit          ok;
          /* verilator lint_on UNUSEDSIGNAL */
          logic [1:0]  status;
          logic [63:0] old_value;
          request = 1'b1;
          request_op = {1'b0, op};
          request_key = ctx[R0_LSB +: 64];
          request_operand = ctx[R1_LSB +: 64];
          model_map(request_op, request_key, request_operand, ok, status, old_value);
          cover_command_map[int'(op)][status]++;
          ctx_out[R2_LSB +: 64] = old_value;
          ctx_out[R3_LSB +: 64] = {62'd0, status};
        end
      end
      default: begin
        cover_idle++;
      end
    endcase
    meta_out[META_TSEL_LSB +: 4] = {1'b0, meta[META_TSEL_LSB + 1 +: 3]};
  endtask

  // scoreboard

  typedef struct {
    int                due;
    logic [CTX_W-1:0]  ctx;
    logic [META_W-1:0] meta;
    string             label;
  } expected_slot_t;

  typedef struct {
    int          due;
    logic [3:0]  op;
    logic [63:0] key;
    logic [63:0] operand;
    logic [63:0] comparand;
    string       label;
  } expected_request_t;

  expected_slot_t    expected_slots [$];
  expected_request_t expected_requests [$];
  int                errors;
  int                checked_slots;
  int                checked_requests;

  function automatic void report_error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string context_difference(input logic [CTX_W-1:0] actual, input logic [CTX_W-1:0] expected);
    string text;
    text = "";
    if (actual[HDR_W-1:0] !== expected[HDR_W-1:0]) begin
      for (int b = 0; b < 64; b++) begin
        if (actual[HDR_W - 1 - 8*b -: 8] !== expected[HDR_W - 1 - 8*b -: 8]) begin
          text = {text, $sformatf(" byte%0d %h/%h", b, actual[HDR_W - 1 - 8*b -: 8], expected[HDR_W - 1 - 8*b -: 8])};
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (actual[HDR_W + 64*r +: 64] !== expected[HDR_W + 64*r +: 64]) begin
        text = {text, $sformatf(" R%0d %h/%h", r, actual[HDR_W + 64*r +: 64], expected[HDR_W + 64*r +: 64])};
      end
    end
    return text;
  endfunction

  // final revision: atomics on one key at distances 1 to 4, as seen at the map unit
  int          recent_cycle [4] = '{default: -100};
  logic [63:0] recent_key [4];
  bit          recent_atomic [4];

  function automatic void cover_chain(input logic [3:0] op, input logic [63:0] key);
    bit atomic;
    atomic = (op >= MAP_FETCH_ADD);
    for (int i = 0; i < 4; i++) begin
      if (atomic && recent_atomic[i] && recent_key[i] == key && cycle - recent_cycle[i] <= 4) cover_atomic_chain[cycle - recent_cycle[i]]++;
    end
    for (int i = 3; i > 0; i--) begin
      recent_cycle[i] = recent_cycle[i-1];
      recent_key[i] = recent_key[i-1];
      recent_atomic[i] = recent_atomic[i-1];
    end
    recent_cycle[0] = cycle;
    recent_key[0] = key;
    recent_atomic[0] = atomic;
  endfunction

  task automatic check_outputs();
    logic              request_valid;
    logic [3:0]        request_op;
    logic [63:0]       request_key;
    logic [63:0]       request_operand;
    expected_slot_t    slot;
    expected_request_t request;

    request_valid = dut.u_map.request_valid;
    request_op = dut.u_map.request_op;
    request_key = dut.u_map.request_key;
    request_operand = dut.u_map.request_operand;

    if (!rst_n) begin
      if (reset_edges >= 1 && out_valid) report_error("output valid in reset");
      if (reset_edges >= 1 && request_valid) report_error("map request in reset");
    end else begin
      if (expected_slots.size() > 0 && expected_slots[0].due == cycle) begin
        slot = expected_slots.pop_front();
        checked_slots++;
        if (out_valid !== 1'b1) begin
          report_error($sformatf("%s: no output", slot.label));
        end else begin
          if (out_ctx !== slot.ctx) report_error($sformatf("%s: ctx (actual/expected)%s", slot.label, context_difference(out_ctx, slot.ctx)));
          if (out_meta !== slot.meta) report_error($sformatf("%s: meta %h, expected %h", slot.label, out_meta, slot.meta));
        end
      end else if (out_valid !== 1'b0) begin
        report_error("output without a slot");
      end

      if (expected_requests.size() > 0 && expected_requests[0].due == cycle) begin
        request = expected_requests.pop_front();
        checked_requests++;
        if (request_valid !== 1'b1) begin
          report_error($sformatf("%s: no map request", request.label));
        end else if (request_op !== request.op || request_key !== request.key || request_operand !== request.operand) begin
          report_error($sformatf("%s: map request op %0d key %h operand %h, expected op %0d key %h operand %h", request.label, request_op, request_key, request_operand, request.op, request.key, request.operand));
        end else if (final_revision && request.op >= MAP_FETCH_ADD && dut.u_map.request_comparand !== request.comparand) begin
          report_error($sformatf("%s: map request comparand %h, expected %h", request.label, dut.u_map.request_comparand, request.comparand));
        end
        if (final_revision) cover_chain(request.op, request.key);
      end else if (request_valid !== 1'b0) begin
        report_error("map request without a slot that makes one");
      end
    end
    if (scan_out !== 8'd0) report_error("scan output driven");
  endtask

  always @(negedge clk) check_outputs();

  // stimulus helpers, each starting and ending just after a falling edge

  task automatic send(input logic [CTX_W-1:0] ctx, input logic [META_W-1:0] meta, input string label);
    expected_slot_t    slot;
    expected_request_t request;
    bit                has_request;
    logic [CTX_W-1:0]  ctx_out;
    logic [META_W-1:0] meta_out;
    logic [3:0]        request_op;
    logic [63:0]       request_key;
    logic [63:0]       request_operand;
    logic [63:0]       request_comparand;
    model_slot(ctx, meta, ctx_out, meta_out, has_request, request_op, request_key, request_operand, request_comparand);
    slot.due = cycle + LATENCY;
    slot.ctx = ctx_out;
    slot.meta = meta_out;
    slot.label = label;
    expected_slots.push_back(slot);
    if (has_request) begin
      request.due = cycle + REQUEST_RANK;
      request.op = request_op;
      request.key = request_key;
      request.operand = request_operand;
      request.comparand = request_comparand;
      request.label = label;
      expected_requests.push_back(request);
    end
    in_valid = 1'b1;
    in_ctx = ctx;
    in_meta = meta;
    @(negedge clk);
    in_valid = 1'b0;
    in_ctx = {CTX_W{1'bx}};
    in_meta = {META_W{1'bx}};
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    idle_cycles(LATENCY + 1);
  endtask

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [HDR_W-1:0] random_header();
    logic [HDR_W-1:0] header;
    for (int w = 0; w < HDR_W / 32; w++) header[32*w +: 32] = $urandom();
    return header;
  endfunction

  function automatic logic [CTX_W-1:0] make_ctx(input logic [HDR_W-1:0] header, input logic [63:0] r0, input logic [63:0] r1, input logic [63:0] r2, input logic [63:0] r3);
    return {r3, r2, r1, r0, header};
  endfunction

  function automatic logic [CTX_W-1:0] random_ctx();
    return make_ctx(random_header(), random64(), random64(), random64(), random64());
  endfunction

  function automatic logic [META_W-1:0] packet_meta(input logic [5:0] address, input bit flag, input bit abort, input logic [7:0] l3, input logic [7:0] l4, input logic [15:0] length);
    logic [META_W-1:0] meta;
    meta = '0;
    meta[META_KIND_LSB +: 2] = SLOT_PACKET;
    meta[META_INDEX_LSB +: 6] = 6'($urandom_range(0, 47));
    meta[META_ADDR_LSB +: 6] = address;
    meta[META_ABORT] = abort;
    meta[META_FLAG] = flag;
    meta[META_L3_LSB +: 8] = l3;
    meta[META_L4_LSB +: 8] = l4;
    meta[META_LEN_LSB +: 16] = length;
    return meta;
  endfunction

  function automatic logic [META_W-1:0] command_meta(input logic [1:0] kind, input logic [2:0] op, input logic [5:0] address, input logic [3:0] tile_select);
    logic [META_W-1:0] meta;
    meta = '0;
    meta[META_KIND_LSB +: 2] = kind;
    meta[META_ADDR_LSB +: 6] = address;
    meta[META_TSEL_LSB +: 4] = tile_select;
    meta[META_OP_LSB +: 3] = op;
    return meta;
  endfunction

  function automatic logic [UCODE_W-1:0] word_load(input logic [1:0] size, input logic [1:0] base, input logic [5:0] offset);
    logic [UCODE_W-1:0] word;
    word = '0;
    word[UC_LOAD_EN] = 1'b1;
    word[UC_LOAD_SIZE_LSB +: 2] = size;
    word[UC_LOAD_BASE_LSB +: 2] = base;
    word[UC_LOAD_OFFSET_LSB +: 6] = offset;
    return word;
  endfunction

  function automatic logic [UCODE_W-1:0] word_alu(input int index, input logic [3:0] opcode, input logic [1:0] destination, input logic [1:0] source_select, input logic [1:0] source_register, input logic [1:0] predicate, input logic [31:0] immediate);
    logic [UCODE_W-1:0] word;
    logic [47:0]        operation;
    operation = '0;
    operation[ALU_OPCODE_LSB +: 4] = opcode;
    operation[ALU_DST_LSB +: 2] = destination;
    operation[ALU_SRC_SEL_LSB +: 2] = source_select;
    operation[ALU_SRC_REG_LSB +: 2] = source_register;
    operation[ALU_PRED_LSB +: 2] = predicate;
    operation[ALU_IMM_LSB +: 32] = immediate;
    word = '0;
    word[UC_ALU_LSB + UC_ALU_STRIDE*index +: 48] = operation;
    return word;
  endfunction

  function automatic logic [UCODE_W-1:0] word_store(input logic [1:0] size, input logic [1:0] base, input logic [5:0] offset, input logic [1:0] source, input logic [1:0] predicate);
    logic [UCODE_W-1:0] word;
    word = '0;
    word[UC_STORE_EN] = 1'b1;
    word[UC_STORE_SIZE_LSB +: 2] = size;
    word[UC_STORE_BASE_LSB +: 2] = base;
    word[UC_STORE_OFFSET_LSB +: 6] = offset;
    word[UC_STORE_SRC_LSB +: 2] = source;
    word[UC_STORE_PRED_LSB +: 2] = predicate;
    return word;
  endfunction

  function automatic logic [UCODE_W-1:0] word_map(input logic [3:0] op, input logic [1:0] key, input logic [1:0] value, input logic [1:0] destination, input logic [1:0] predicate);
    logic [UCODE_W-1:0] word;
    word = '0;
    word[UC_MAP_OP_LSB +: 4] = op;
    word[UC_MAP_KEY_LSB +: 2] = key;
    word[UC_MAP_VALUE_LSB +: 2] = value;
    word[UC_MAP_DST_LSB +: 2] = destination;
    word[UC_MAP_PRED_LSB +: 2] = predicate;
    return word;
  endfunction

  function automatic logic [UCODE_W-1:0] word_next(input bit done, input logic [5:0] address);
    logic [UCODE_W-1:0] word;
    word = '0;
    word[UC_NEXT_SET] = 1'b1;
    word[UC_NEXT_DONE] = done;
    word[UC_NEXT_ADDR_LSB +: 6] = address;
    return word;
  endfunction

  logic [5:0] scratch_address = 6'd0;

  task automatic write_microcode(input logic [5:0] address, input logic [UCODE_W-1:0] word, input string label);
    logic [CTX_W-1:0] ctx;
    ctx = random_ctx();
    ctx[UCODE_W-1:0] = word;
    send(ctx, command_meta(SLOT_UCODE, MGMT_UCODE_WRITE, address, 4'b0001), label);
  endtask

  // writes the word to a rotating address and sends the packet right behind it
  task automatic run_word(input logic [UCODE_W-1:0] word, input logic [CTX_W-1:0] ctx, input logic [META_W-1:0] meta, input string label);
    logic [META_W-1:0] packet;
    scratch_address = scratch_address + 6'd1;
    write_microcode(scratch_address, word, {label, " (microcode)"});
    packet = meta;
    packet[META_ADDR_LSB +: 6] = scratch_address;
    send(ctx, packet, label);
  endtask

  function automatic logic [META_W-1:0] plain_meta(input bit flag);
    return packet_meta(6'd0, flag, 1'b0, 8'd14, 8'd34, 16'($urandom_range(60, 1500)));
  endfunction

  task automatic map_command(input logic [2:0] op, input logic [63:0] key, input logic [63:0] value, input string label);
    send(make_ctx(random_header(), key, value, random64(), random64()), command_meta(SLOT_MAP, op, 6'($urandom()), 4'b0001), label);
  endtask

  // a key in the given bucket
  function automatic logic [63:0] key_in_bucket(input logic [6:0] bucket);
    logic [63:0] key;
    key = random64();
    key[6:0] = key[6:0] ^ bucket_of(key) ^ bucket;
    return key;
  endfunction

  // model spot checks against values worked by hand

  task automatic spot_check(input logic [UCODE_W-1:0] word, input logic [CTX_W-1:0] ctx, input logic [META_W-1:0] meta, input int register, input logic [63:0] expected, input string label);
    logic [CTX_W-1:0]  ctx_out;
    logic [META_W-1:0] meta_out;
    logic [63:0]       actual;
    /* verilator lint_off UNUSEDSIGNAL */
    // map request of the model, which no spot check makes
    bit                request;
    logic [3:0]        op;
    logic [63:0]       key;
    logic [63:0]       operand;
    logic [63:0]       comparand;
    /* verilator lint_on UNUSEDSIGNAL */
    model_quiet = 1'b1;
    model_packet(word, ctx, meta, ctx_out, meta_out, request, op, key, operand, comparand);
    model_quiet = 1'b0;
    if (register < 4) actual = ctx_out[HDR_W + 64*register +: 64];
    else if (register == 4) actual = {63'd0, meta_out[META_FLAG]};
    else actual = ctx_out[HDR_W - 1 - 8*(register - 8) -: 64];
    if (actual !== expected) report_error($sformatf("model spot check %s: %h, expected %h", label, actual, expected));
  endtask

  task automatic model_spot_checks();
    logic [HDR_W-1:0] header;
    logic [CTX_W-1:0] ctx;
    logic [META_W-1:0] meta;
    header = '0;
    header[HDR_W - 1 - 8*12 -: 16] = 16'h0800;
    header[HDR_W - 1 - 8*26 -: 32] = 32'hc0a8_0001;
    header[HDR_W - 1 - 8*60 -: 32] = 32'h1122_3344;
    meta = plain_meta(1'b0);
    ctx = make_ctx(header, 64'd5, 64'd1, 64'h1234, 64'd1);

    spot_check(word_load(2'd1, BASE_ABS, 6'd12) | word_alu(0, ALU_MOV, 2'd0, SRC_FIELD, 2'd0, PRED_ALWAYS, 32'd0), ctx, meta, 0, 64'h0800, "ethertype load");
    spot_check(word_load(2'd2, BASE_L3, 6'd12) | word_alu(0, ALU_MOV, 2'd0, SRC_FIELD, 2'd0, PRED_ALWAYS, 32'd0), ctx, meta, 0, 64'hc0a8_0001, "source address load");
    spot_check(word_load(2'd3, BASE_ABS, 6'd60) | word_alu(0, ALU_MOV, 2'd0, SRC_FIELD, 2'd0, PRED_ALWAYS, 32'd0), ctx, meta, 0, 64'h1122_3344_0000_0000, "load past byte 63");
    spot_check(word_alu(0, ALU_ADD, 2'd0, SRC_IMM, 2'd0, PRED_ALWAYS, 32'hffff_ffff), ctx, meta, 0, 64'd4, "add minus one");
    spot_check(word_alu(0, ALU_ADD, 2'd0, SRC_IMM_HIGH, 2'd0, PRED_ALWAYS, 32'h0000_0002), ctx, meta, 0, 64'h0000_0002_0000_0005, "add high immediate");
    spot_check(word_alu(0, ALU_NEG, 2'd3, SRC_REG, 2'd0, PRED_ALWAYS, 32'd0), ctx, meta, 3, 64'hffff_ffff_ffff_ffff, "negate");
    spot_check(word_alu(0, ALU_LSH, 2'd2, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd68), ctx, meta, 2, 64'h0001_2340, "shift uses six bits");
    spot_check(word_alu(0, ALU_MOV, 2'd1, SRC_IMM_HIGH, 2'd0, PRED_ALWAYS, 32'h8000_0000) | word_alu(1, ALU_MOV, 2'd1, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd7), ctx, meta, 1, ALU_OPS > 1 ? 64'd7 : 64'h8000_0000_0000_0000, "conflict");
    spot_check(word_alu(0, ALU_CMP_SGT, 2'd0, SRC_IMM, 2'd0, PRED_ALWAYS, 32'hffff_ffff), ctx, meta, 4, 64'd1, "signed greater");
    spot_check(word_alu(0, ALU_CMP_GT, 2'd0, SRC_IMM, 2'd0, PRED_ALWAYS, 32'hffff_ffff), ctx, meta, 4, 64'd0, "unsigned greater");
    spot_check(word_alu(0, ALU_MOV, 2'd0, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd100) | word_alu(1, ALU_ADD, 2'd1, SRC_REG, 2'd0, PRED_ALWAYS, 32'd0), ctx, meta, 1, ALU_OPS > 1 ? 64'd6 : 64'd1, "operations read the old registers");
    spot_check(word_alu(0, ALU_ARSH, 2'd3, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd63), make_ctx(header, 64'd0, 64'd0, 64'd0, 64'h8000_0000_0000_0000), meta, 3, 64'hffff_ffff_ffff_ffff, "arithmetic shift");
    spot_check(word_store(2'd1, BASE_ABS, 6'd62, 2'd2, PRED_ALWAYS), ctx, meta, 8 + 56, 64'h0000_0000_1122_1234, "store at byte 62");
    spot_check(word_store(2'd1, BASE_ABS, 6'd63, 2'd2, PRED_ALWAYS), ctx, meta, 8 + 56, 64'h0000_0000_1122_3312, "store past byte 63");
    spot_check(word_store(2'd2, BASE_L4, 6'd0, 2'd2, PRED_ALWAYS), ctx, meta, 8 + 32, 64'h0000_0000_1234_0000, "store at L4");
  endtask

  // directed tests

  logic [63:0] interesting [10] = '{
    64'd0, 64'd1, 64'd63, 64'd64 + 64'd5, 64'hffff_ffff_ffff_ffff, 64'h8000_0000_0000_0000,
    64'h7fff_ffff_ffff_ffff, 64'h0000_0000_ffff_ffff, 64'h1234_5678_9abc_def0, 64'hfedc_ba98_7654_3210
  };

  task automatic test_microcode();
    logic [UCODE_W-1:0] words [UCODE_DEPTH];
    logic [CTX_W-1:0]   ctx;
    for (int a = 0; a < UCODE_DEPTH; a++) begin
      for (int w = 0; w < UCODE_W / 32; w++) words[a][32*w +: 32] = $urandom();
      write_microcode(6'(a), words[a], $sformatf("microcode write %0d", a));
    end
    for (int a = 0; a < UCODE_DEPTH; a += 7) begin
      send(random_ctx(), command_meta(SLOT_UCODE, MGMT_UCODE_READ, 6'(a), 4'b0001), $sformatf("microcode read %0d", a));
    end

    // commands for other tiles pass through and leave this memory alone
    ctx = random_ctx();
    send(ctx, command_meta(SLOT_UCODE, MGMT_UCODE_WRITE, 6'd5, 4'b0010), "microcode write for tile 1");
    send(random_ctx(), command_meta(SLOT_UCODE, MGMT_UCODE_READ, 6'd5, 4'b0100), "microcode read for tile 2");
    send(random_ctx(), command_meta(SLOT_UCODE, MGMT_UCODE_READ, 6'd5, 4'b1001), "microcode read of the unchanged word");

    // read right behind a write of the same word
    write_microcode(6'd9, ~words[9], "microcode rewrite");
    send(random_ctx(), command_meta(SLOT_UCODE, MGMT_UCODE_READ, 6'd9, 4'b0001), "microcode read after rewrite");
    drain();
  endtask

  task automatic test_alu();
    for (int i = 0; i < ALU_OPS; i++) begin
      for (int opcode = 0; opcode < 16; opcode++) begin
        for (int source = 0; source < 4; source++) begin
          for (int trial = 0; trial < 6; trial++) begin
            logic [63:0] d;
            logic [63:0] s;
            logic [UCODE_W-1:0] word;
            d = (trial < 3) ? interesting[$urandom_range(0, 9)] : random64();
            s = (trial % 2 == 0) ? interesting[$urandom_range(0, 9)] : random64();
            word = word_alu(i, 4'(opcode), 2'($urandom()), 2'(source), 2'($urandom()), PRED_ALWAYS, (trial == 1) ? 32'($urandom_range(0, 70)) : $urandom());
            if (source == 1) word = word | word_load(2'($urandom()), 2'($urandom()), 6'($urandom()));
            // compare against the other register half the time so equal operands come up
            run_word(word, make_ctx(random_header(), d, (trial == 2) ? d : s, s, d), plain_meta(1'($urandom())), $sformatf("alu %0d opcode %0d source %0d trial %0d", i, opcode, source, trial));
          end
        end
      end
    end
    drain();
  endtask

  task automatic test_predicates();
    for (int predicate = 0; predicate < 4; predicate++) begin
      for (int flag = 0; flag < 2; flag++) begin
        for (int i = 0; i < ALU_OPS; i++) begin
          run_word(word_alu(i, ALU_ADD, 2'd1, SRC_IMM, 2'd0, 2'(predicate), 32'd3), random_ctx(), plain_meta(1'(flag)), $sformatf("predicate %0d flag %0d add in %0d", predicate, flag, i));
          run_word(word_alu(i, ALU_CMP_EQ, 2'd1, SRC_REG, 2'd1, 2'(predicate), 32'd0), random_ctx(), plain_meta(1'(flag)), $sformatf("predicate %0d flag %0d compare in %0d", predicate, flag, i));
          run_word(word_alu(i, ALU_CMP_EQ, 2'd1, SRC_REG, 2'd2, 2'(predicate), 32'd0), random_ctx(), plain_meta(1'(flag)), $sformatf("predicate %0d flag %0d false compare in %0d", predicate, flag, i));
        end
      end
    end
    drain();
  endtask

  task automatic test_conflicts();
    if (ALU_OPS < 2) return;
    for (int trial = 0; trial < 8; trial++) begin
      logic [1:0] predicate_high;
      predicate_high = (trial < 4) ? PRED_ALWAYS : PRED_NEVER;
      run_word(word_alu(0, ALU_MOV, 2'd2, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd11) | word_alu(ALU_OPS - 1, ALU_ADD, 2'd2, SRC_IMM, 2'd0, predicate_high, 32'd22), random_ctx(), plain_meta(1'($urandom())), "two writes to one register");
      run_word(word_alu(0, ALU_CMP_EQ, 2'd0, SRC_REG, 2'd0, PRED_ALWAYS, 32'd0) | word_alu(ALU_OPS - 1, ALU_CMP_EQ, 2'd0, SRC_REG, 2'd1, predicate_high, 32'd0), random_ctx(), plain_meta(1'($urandom())), "two compares");
      run_word(word_alu(0, ALU_CMP_GE, 2'd3, SRC_REG, 2'd3, PRED_ALWAYS, 32'd0) | word_alu(ALU_OPS - 1, ALU_SUB, 2'd3, SRC_REG, 2'd0, predicate_high, 32'd0), random_ctx(), plain_meta(1'($urandom())), "compare beside a write");
      // both operations read the old value of a register the other writes
      run_word(word_alu(0, ALU_MOV, 2'd0, SRC_REG, 2'd1, PRED_ALWAYS, 32'd0) | word_alu(ALU_OPS - 1, ALU_MOV, 2'd1, SRC_REG, 2'd0, predicate_high, 32'd0), random_ctx(), plain_meta(1'($urandom())), "register swap");
    end
    drain();
  endtask

  task automatic test_loads();
    int offsets [9] = '{0, 1, 7, 12, 31, 56, 57, 60, 63};
    int bases [8] = '{0, 14, 22, 54, 63, 64, 100, 255};
    for (int size = 0; size < 4; size++) begin
      for (int base = 0; base < 4; base++) begin
        foreach (offsets[o]) begin
          logic [META_W-1:0] meta;
          meta = packet_meta(6'd0, 1'($urandom()), 1'b0, 8'(bases[(o + size + base) % 8]), 8'(bases[(o + 3) % 8]), 16'($urandom()));
          run_word(word_load(2'(size), 2'(base), 6'(offsets[o])) | word_alu(ALU_OPS - 1, ALU_MOV, 2'(o), SRC_FIELD, 2'd0, PRED_ALWAYS, 32'd0), random_ctx(), meta, $sformatf("load size %0d base %0d offset %0d", size, base, offsets[o]));
        end
      end
    end

    // a disabled load leaves the field at 0
    run_word(word_alu(0, ALU_MOV, 2'd3, SRC_FIELD, 2'd0, PRED_ALWAYS, 32'd0), random_ctx(), plain_meta(1'b0), "field without a load");
    drain();
  endtask

  task automatic test_stores();
    int offsets [8] = '{0, 5, 12, 33, 56, 59, 62, 63};
    int bases [6] = '{0, 14, 18, 57, 64, 200};
    for (int size = 0; size < 4; size++) begin
      for (int base = 0; base < 4; base++) begin
        foreach (offsets[o]) begin
          logic [META_W-1:0] meta;
          meta = packet_meta(6'd0, 1'($urandom()), 1'b0, 8'(bases[(o + size) % 6]), 8'(bases[(o + base + 1) % 6]), 16'($urandom()));
          run_word(word_store(2'(size), 2'(base), 6'(offsets[o]), 2'($urandom()), PRED_ALWAYS), random_ctx(), meta, $sformatf("store size %0d base %0d offset %0d", size, base, offsets[o]));
        end
      end
    end

    // the store sees the ALU results and the post-ALU flag
    for (int trial = 0; trial < 16; trial++) begin
      logic [1:0] predicate;
      predicate = 2'(trial % 4);
      run_word(word_alu(0, ALU_ADD, 2'd1, SRC_IMM, 2'd0, PRED_ALWAYS, $urandom()) | word_alu(1, ALU_CMP_EQ, 2'd0, SRC_REG, 2'(trial % 2), PRED_ALWAYS, 32'd0) | word_store(2'(trial), BASE_ABS, 6'($urandom()), 2'd1, predicate), random_ctx(), plain_meta(1'($urandom())), $sformatf("store after the ALU, predicate %0d", predicate));
    end
    drain();
  endtask

  task automatic test_next();
    logic [META_W-1:0] meta;
    for (int trial = 0; trial < 8; trial++) begin
      meta = plain_meta(1'b0);
      meta[META_NEXT_SET] = 1'(trial % 2);
      meta[META_DONE] = 1'(trial / 2);
      meta[META_NEXT_LSB +: 6] = 6'($urandom());
      run_word(word_next(1'(trial / 4), 6'($urandom())), random_ctx(), meta, $sformatf("next field %0d", trial));
      run_word(word_alu(0, ALU_ADD, 2'd0, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd1), random_ctx(), meta, $sformatf("next field kept %0d", trial));
    end
    drain();
  endtask

  task automatic test_abort();
    logic [63:0] key;
    key = random64();
    map_command(MGMT_UPDATE, key, 64'd77, "abort setup insert");
    for (int op = 4; op < 16; op++) begin
      logic [UCODE_W-1:0] word;
      word = word_alu(0, ALU_ADD, 2'd1, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd9) | word_store(2'd3, BASE_ABS, 6'd8, 2'd1, PRED_ALWAYS) | word_map(4'(op), 2'd0, 2'd1, 2'd2, PRED_ALWAYS);
      run_word(word, make_ctx(random_header(), key, random64(), random64(), random64()), plain_meta(1'($urandom())), $sformatf("map opcode %0d", op));
    end
    // an aborted packet neither stores nor touches the map
    run_word(word_store(2'd2, BASE_ABS, 6'd0, 2'd3, PRED_ALWAYS) | word_map(MAP_UPDATE, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), key, 64'd99, random64(), random64()), packet_meta(6'd0, 1'b1, 1'b1, 8'd14, 8'd34, 16'd100), "aborted update");
    run_word(word_map(MAP_DELETE, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), key, 64'd99, random64(), random64()), packet_meta(6'd0, 1'b0, 1'b1, 8'd14, 8'd34, 16'd100), "aborted delete");
    map_command(MGMT_LOOKUP, key, 64'd0, "abort left the map alone");
    drain();
  endtask

  task automatic test_idle();
    for (int trial = 0; trial < 40; trial++) begin
      logic [META_W-1:0] meta;
      meta = {random64()};
      meta[META_KIND_LSB +: 2] = SLOT_IDLE;
      send(random_ctx(), meta, $sformatf("idle slot %0d", trial));
      if (trial % 5 == 0) idle_cycles(trial % 3);
    end
    drain();
  endtask

  task automatic test_map_commands();
    logic [63:0] keys [6];
    logic [6:0]  bucket;
    bucket = 7'($urandom());
    for (int k = 0; k < 6; k++) keys[k] = key_in_bucket(bucket);

    map_command(MGMT_LOOKUP, keys[0], random64(), "command lookup of an absent key");
    map_command(MGMT_DELETE, keys[0], random64(), "command delete of an absent key");
    for (int k = 0; k < 5; k++) map_command(MGMT_UPDATE, keys[k], 64'(100 + k), $sformatf("command insert %0d", k));
    map_command(MGMT_LOOKUP, keys[4], random64(), "command lookup after a full bucket");
    map_command(MGMT_UPDATE, keys[2], 64'd202, "command overwrite");
    map_command(MGMT_LOOKUP, keys[2], random64(), "command lookup of the new value");
    map_command(MGMT_DELETE, keys[1], random64(), "command delete");
    map_command(MGMT_LOOKUP, keys[1], random64(), "command lookup after delete");
    map_command(MGMT_UPDATE, keys[5], 64'd105, "command insert into the freed way");
    map_command(MGMT_LOOKUP, keys[5], random64(), "command lookup of the new entry");
    drain();

    // commands that are not this tile's, or that do nothing
    send(make_ctx(random_header(), keys[0], 64'd1, random64(), random64()), command_meta(SLOT_MAP, MGMT_DELETE, 6'd0, 4'b0010), "delete for tile 1");
    send(make_ctx(random_header(), keys[0], 64'd1, random64(), random64()), command_meta(SLOT_MAP, 3'd0, 6'd0, 4'b0001), "map command of no operation");
    map_command(MGMT_LOOKUP, keys[0], random64(), "key still present");
    drain();

    // back to back on one key and one bucket at distances 1 to 4
    for (int distance = 1; distance <= 4; distance++) begin
      map_command(MGMT_UPDATE, keys[3], 64'(1000 + distance), "command race update");
      for (int gap = 1; gap < distance; gap++) send(random_ctx(), command_meta(SLOT_IDLE, 3'd0, 6'd0, 4'b0000), "race gap");
      map_command(MGMT_LOOKUP, keys[3], random64(), $sformatf("command race lookup at %0d", distance));
      map_command(MGMT_DELETE, keys[3], random64(), "command race delete");
      map_command(MGMT_UPDATE, keys[3], 64'(2000 + distance), "command race insert");
    end
    drain();
  endtask

  task automatic test_packet_maps();
    logic [63:0] keys [5];
    logic [6:0]  bucket;
    logic [META_W-1:0] meta;
    bucket = 7'($urandom());
    for (int k = 0; k < 5; k++) keys[k] = key_in_bucket(bucket);

    // key in R0, value in R1, destination R2
    for (int trial = 0; trial < 2; trial++) begin
      for (int op = 1; op < 4; op++) begin
        for (int k = 0; k < 5; k++) begin
          meta = plain_meta(1'($urandom()));
          run_word(word_map(4'(op), 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), keys[k], random64(), random64(), random64()), meta, $sformatf("packet map op %0d key %0d", op, k));
          run_word(word_map(MAP_LOOKUP, 2'd0, 2'd1, 2'(k % 4), PRED_ALWAYS), make_ctx(random_header(), keys[k], random64(), random64(), random64()), meta, $sformatf("packet lookup key %0d into R%0d", k, k % 4));
        end
      end
    end

    // the key and value come from the ALU results, and the predicate sees the post-ALU flag
    for (int trial = 0; trial < 16; trial++) begin
      logic [UCODE_W-1:0] word;
      word = word_alu(0, ALU_XOR, 2'd3, SRC_REG, 2'd2, PRED_ALWAYS, 32'd0) | word_alu(1, ALU_CMP_SET, 2'd1, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd1) | word_map(4'(trial % 3 + 1), 2'd3, 2'd1, 2'(trial), 2'(trial / 4));
      run_word(word, make_ctx(random_header(), random64(), random64(), keys[trial % 5] ^ 64'h55, 64'h55), plain_meta(1'($urandom())), $sformatf("packet map on ALU results %0d", trial));
    end

    // lookups right behind updates of the same key
    for (int distance = 1; distance <= 4; distance++) begin
      meta = plain_meta(1'b0);
      write_microcode(6'd40, word_map(MAP_UPDATE, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), "update word");
      write_microcode(6'd41, word_map(MAP_LOOKUP, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), "lookup word");
      meta[META_ADDR_LSB +: 6] = 6'd40;
      send(make_ctx(random_header(), keys[1], 64'(3000 + distance), random64(), random64()), meta, "packet race update");
      for (int gap = 1; gap < distance; gap++) send(random_ctx(), command_meta(SLOT_IDLE, 3'd0, 6'd0, 4'b0000), "race gap");
      meta[META_ADDR_LSB +: 6] = 6'd41;
      send(make_ctx(random_header(), keys[1], random64(), random64(), random64()), meta, $sformatf("packet race lookup at %0d", distance));
      map_command(MGMT_LOOKUP, keys[1], random64(), "command lookup behind packets");
    end
    drain();
  endtask

  // final revision: atomics through the tile

  function automatic int atomic_count(input bit found);
    int count;
    count = 0;
    for (int op = 0; op < 6; op++) count += cover_packet_atomic[op][found];
    return count;
  endfunction

  // compares the model's result for the slot just sent with a value worked by hand
  task automatic expect_result(input int register, input logic [63:0] value, input bit flag, input string label);
    expected_slot_t slot;
    slot = expected_slots[$];
    if (slot.ctx[HDR_W + 64*register +: 64] !== value || slot.meta[META_FLAG] !== flag) begin
      report_error($sformatf("model check %s: R%0d %h flag %b, expected %h flag %b", label, register, slot.ctx[HDR_W + 64*register +: 64], slot.meta[META_FLAG], value, flag));
    end
  endtask

  // a packet at a fixed microcode address with the key in R0, the operand in R1 and the comparand in R2
  task automatic send_atomic(input logic [5:0] address, input logic [63:0] key, input string label);
    logic [63:0]       comparand;
    logic [META_W-1:0] meta;
    comparand = ($urandom_range(0, 1) == 0) ? model_entry(key) : random64();
    meta = plain_meta(1'($urandom()));
    meta[META_ADDR_LSB +: 6] = address;
    send(make_ctx(random_header(), key, ($urandom_range(0, 3) == 0) ? 64'($urandom_range(0, 3)) : random64(), comparand, random64()), meta, label);
  endtask

  task automatic test_atomics();
    logic [63:0]        key;
    logic [63:0]        absent;
    logic [63:0]        keys [5];
    logic [6:0]         bucket;
    logic [UCODE_W-1:0] word;

    // one entry through every opcode, each result worked by hand
    key = random64();
    absent = random64();
    map_command(MGMT_UPDATE, key, 64'd100, "atomic entry insert");
    run_word(word_map(MAP_FETCH_ADD, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), key, 64'd5, random64(), random64()), plain_meta(1'b0), "fetch-add");
    expect_result(2, 64'd100, 1'b1, "fetch-add");
    run_word(word_map(MAP_FETCH_AND, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), key, 64'h0f, random64(), random64()), plain_meta(1'b0), "fetch-and");
    expect_result(2, 64'd105, 1'b1, "fetch-and");
    run_word(word_map(MAP_FETCH_OR, 2'd0, 2'd1, 2'd3, PRED_ALWAYS), make_ctx(random_header(), key, 64'h30, random64(), random64()), plain_meta(1'b0), "fetch-or");
    expect_result(3, 64'h09, 1'b1, "fetch-or");
    run_word(word_map(MAP_FETCH_XOR, 2'd0, 2'd1, 2'd1, PRED_ALWAYS), make_ctx(random_header(), key, 64'hff, random64(), random64()), plain_meta(1'b0), "fetch-xor into the operand register");
    expect_result(1, 64'h39, 1'b1, "fetch-xor");
    run_word(word_map(MAP_EXCHANGE, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), key, 64'd7, random64(), random64()), plain_meta(1'b0), "exchange");
    expect_result(2, 64'hc6, 1'b1, "exchange");
    run_word(word_map(MAP_CMP_EXCHANGE, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), key, 64'd50, 64'd6, random64()), plain_meta(1'b0), "compare-exchange that keeps the value");
    expect_result(2, 64'd7, 1'b1, "compare-exchange that keeps the value");
    run_word(word_map(MAP_CMP_EXCHANGE, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), key, 64'd50, 64'd7, random64()), plain_meta(1'b0), "compare-exchange that writes");
    expect_result(2, 64'd7, 1'b1, "compare-exchange that writes");
    run_word(word_map(MAP_LOOKUP, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), key, random64(), random64(), random64()), plain_meta(1'b0), "lookup after the atomics");
    expect_result(2, 64'd50, 1'b1, "lookup after the atomics");

    // an absent key gives 0 and a clear flag, and is not inserted
    run_word(word_map(MAP_FETCH_ADD, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), absent, 64'd1, random64(), random64()), plain_meta(1'b1), "fetch-add of an absent key");
    expect_result(2, 64'd0, 1'b0, "fetch-add of an absent key");
    run_word(word_map(MAP_CMP_EXCHANGE, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), absent, 64'd1, 64'd0, random64()), plain_meta(1'b1), "compare-exchange of an absent key");
    expect_result(2, 64'd0, 1'b0, "compare-exchange of an absent key");
    map_command(MGMT_LOOKUP, absent, 64'd0, "absent key still absent");
    drain();

    // every opcode on a full bucket and on a key missing from it, into every register
    bucket = 7'($urandom());
    for (int k = 0; k < 5; k++) keys[k] = key_in_bucket(bucket);
    for (int k = 0; k < 4; k++) map_command(MGMT_UPDATE, keys[k], random64(), "atomic bucket insert");
    for (int op = 8; op < 14; op++) begin
      for (int k = 0; k < 5; k++) begin
        for (int destination = 0; destination < 4; destination++) begin
          logic [63:0] registers [4];
          logic [1:0]  key_register;
          logic [1:0]  operand_register;
          for (int r = 0; r < 4; r++) registers[r] = random64();
          key_register = 2'($urandom());
          operand_register = 2'($urandom());
          registers[destination] = ($urandom_range(0, 1) == 0) ? model_entry(keys[k]) : random64();
          registers[key_register] = keys[k];
          run_word(word_map(4'(op), key_register, operand_register, 2'(destination), PRED_ALWAYS), make_ctx(random_header(), registers[0], registers[1], registers[2], registers[3]), plain_meta(1'($urandom())), $sformatf("atomic %0d key %0d into R%0d", op, k, destination));
        end
      end
    end
    for (int k = 0; k < 5; k++) map_command(MGMT_LOOKUP, keys[k], random64(), "bucket after the atomics");
    drain();

    // operand and comparand from the ALU, predicate on the flag the ALU sets
    for (int trial = 0; trial < 32; trial++) begin
      logic [63:0] current;
      logic [3:0]  op;
      current = model_entry(keys[trial % 5]);
      op = (trial % 2 == 0) ? MAP_CMP_EXCHANGE : 4'(MAP_FETCH_ADD + (trial / 2) % 6);
      if (trial % 4 < 2) begin
        word = word_alu(0, ALU_ADD, 2'd3, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd1);
      end else begin
        word = word_alu(0, ALU_ADD, 2'd1, SRC_IMM, 2'd0, PRED_ALWAYS, $urandom());
      end
      word = word | word_alu(1, ALU_CMP_SET, 2'd2, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd1) | word_map(op, 2'd0, 2'd1, 2'd3, 2'((trial / 2) % 4));
      run_word(word, make_ctx(random_header(), keys[trial % 5], random64(), 64'($urandom_range(0, 1)), current - 64'($urandom_range(0, 1) + 1)), plain_meta(1'($urandom())), $sformatf("atomic %0d on ALU results %0d", op, trial));
    end
    drain();

    // atomics on one key back to back and at distances 2 to 4, also against updates, deletes and commands
    for (int a = 0; a < 6; a++) write_microcode(6'(48 + a), word_map(4'(MAP_FETCH_ADD + a), 2'd0, 2'd1, 2'd2, PRED_ALWAYS), "atomic word");
    write_microcode(6'd54, word_map(MAP_UPDATE, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), "update word");
    write_microcode(6'd55, word_map(MAP_DELETE, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), "delete word");
    drain();
    for (int distance = 1; distance <= 4; distance++) begin
      for (int trial = 0; trial < 24; trial++) begin
        logic [63:0] chain_key;
        chain_key = keys[$urandom_range(0, 4)];
        if (trial % 8 == 7) begin
          send_atomic(($urandom_range(0, 1) == 0) ? 6'd54 : 6'd55, chain_key, "race update or delete");
        end else if (trial % 8 == 6) begin
          map_command(($urandom_range(0, 1) == 0) ? MGMT_UPDATE : MGMT_LOOKUP, chain_key, random64(), "race command");
        end else begin
          send_atomic(6'(48 + $urandom_range(0, 5)), chain_key, "race first atomic");
        end
        for (int gap = 1; gap < distance; gap++) begin
          if ($urandom_range(0, 1) == 0) send(random_ctx(), command_meta(SLOT_IDLE, 3'd0, 6'd0, 4'b0000), "race gap");
          else send_atomic(6'(48 + $urandom_range(0, 5)), random64(), "race gap on another key");
        end
        send_atomic(6'(48 + $urandom_range(0, 5)), chain_key, $sformatf("race atomic at %0d", distance));
      end
    end
    for (int n = 0; n < 200; n++) send_atomic(6'(48 + $urandom_range(0, 5)), keys[$urandom_range(0, 1)], "atomic burst");
    for (int k = 0; k < 5; k++) map_command(MGMT_LOOKUP, keys[k], random64(), "bucket after the races");
    drain();

    // no request from an aborted or predicated-off atomic, and a store beside one that issues
    map_command(MGMT_UPDATE, key, 64'd1000, "atomic entry rewrite");
    run_word(word_map(MAP_FETCH_ADD, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), key, 64'd1, 64'd77, random64()), packet_meta(6'd0, 1'b1, 1'b1, 8'd14, 8'd34, 16'd100), "atomic of an aborted packet");
    expect_result(2, 64'd77, 1'b1, "atomic of an aborted packet");
    for (int predicate = 1; predicate < 4; predicate++) begin
      run_word(word_map(MAP_EXCHANGE, 2'd0, 2'd1, 2'd2, 2'(predicate)), make_ctx(random_header(), key, random64(), random64(), random64()), plain_meta(predicate == int'(PRED_NOT_FLAG)), $sformatf("atomic predicated off %0d", predicate));
    end
    run_word(word_store(2'd3, BASE_ABS, 6'd8, 2'd2, PRED_ALWAYS) | word_map(MAP_FETCH_ADD, 2'd0, 2'd1, 2'd2, PRED_ALWAYS), make_ctx(random_header(), key, 64'd1, random64(), random64()), plain_meta(1'b0), "store beside fetch-add");
    expect_result(2, 64'd1000, 1'b1, "store beside fetch-add");
    map_command(MGMT_LOOKUP, key, 64'd0, "one fetch-add landed");

    // opcodes 14 and 15 abort whatever their predicate, with no store and no map operation
    for (int op = 14; op < 16; op++) begin
      for (int predicate = 0; predicate < 4; predicate++) begin
        word = word_alu(0, ALU_ADD, 2'd1, SRC_IMM, 2'd0, PRED_ALWAYS, 32'd9) | word_store(2'd3, BASE_ABS, 6'd8, 2'd1, PRED_ALWAYS) | word_map(4'(op), 2'd0, 2'd1, 2'd2, 2'(predicate));
        run_word(word, make_ctx(random_header(), key, random64(), random64(), random64()), plain_meta(1'($urandom())), $sformatf("map opcode %0d predicate %0d", op, predicate));
      end
    end
    map_command(MGMT_LOOKUP, key, 64'd0, "opcodes 14 and 15 left the entry alone");
    drain();
  endtask

  // random traffic

  logic [63:0] key_pool [12];

  function automatic logic [63:0] pool_or_random();
    if ($urandom_range(0, 3) != 0) return key_pool[$urandom_range(0, 11)];
    return random64();
  endfunction

  function automatic logic [3:0] random_issued_op();
    if ($urandom_range(0, 1) == 0) return 4'($urandom_range(1, 3));
    return 4'($urandom_range(MAP_FETCH_ADD, MAP_CMP_EXCHANGE));
  endfunction

  function automatic logic [UCODE_W-1:0] random_word();
    logic [UCODE_W-1:0] word;
    int choice;
    word = '0;
    if ($urandom_range(0, 3) != 0) word = word | word_load(2'($urandom()), 2'($urandom()), 6'($urandom()));
    for (int i = 0; i < 3; i++) begin
      logic [1:0] predicate;
      predicate = ($urandom_range(0, 2) == 0) ? 2'($urandom()) : PRED_ALWAYS;
      word = word | word_alu(i, 4'($urandom()), 2'($urandom()), 2'($urandom()), 2'($urandom()), predicate, ($urandom_range(0, 1) == 0) ? 32'($urandom_range(0, 80)) : $urandom());
    end
    if ($urandom_range(0, 2) == 0) word = word | word_store(2'($urandom()), 2'($urandom()), 6'($urandom()), 2'($urandom()), 2'($urandom()));
    choice = $urandom_range(0, 99);
    if (choice < 70) begin
      word = word | word_map(final_revision ? random_issued_op() : 4'($urandom_range(1, 3)), 2'($urandom()), 2'($urandom()), 2'($urandom()), ($urandom_range(0, 2) == 0) ? 2'($urandom()) : PRED_ALWAYS);
    end else if (choice < 75) begin
      word = word | word_map(4'($urandom_range(4, 15)), 2'($urandom()), 2'($urandom()), 2'($urandom()), 2'($urandom()));
    end
    if ($urandom_range(0, 2) == 0) word = word | word_next(1'($urandom()), 6'($urandom()));
    return word;
  endfunction

  task automatic test_random(input int slots);
    logic [6:0] bucket;
    bucket = 7'($urandom());
    for (int k = 0; k < 12; k++) key_pool[k] = (k < 7) ? key_in_bucket(bucket) : random64();
    for (int a = 0; a < UCODE_DEPTH; a++) write_microcode(6'(a), random_word(), "random program");

    for (int n = 0; n < slots; n++) begin
      int choice;
      logic [CTX_W-1:0] ctx;
      logic [META_W-1:0] meta;
      ctx = make_ctx(random_header(), pool_or_random(), pool_or_random(), pool_or_random(), pool_or_random());
      choice = $urandom_range(0, 99);
      if (choice < 65) begin
        meta = packet_meta(6'($urandom()), 1'($urandom()), $urandom_range(0, 9) == 0, 8'(($urandom_range(0, 7) == 0) ? $urandom() : $urandom_range(0, 70)), 8'(($urandom_range(0, 7) == 0) ? $urandom() : $urandom_range(0, 70)), 16'($urandom()));
        meta[META_DONE] = 1'($urandom());
        meta[META_NEXT_SET] = 1'($urandom());
        meta[META_NEXT_LSB +: 6] = 6'($urandom());
        send(ctx, meta, $sformatf("random packet %0d", n));
      end else if (choice < 75) begin
        meta = random64();
        meta[META_KIND_LSB +: 2] = SLOT_IDLE;
        send(ctx, meta, $sformatf("random idle %0d", n));
      end else if (choice < 88) begin
        send(ctx, command_meta(SLOT_MAP, 3'($urandom_range(0, 3)), 6'($urandom()), ($urandom_range(0, 4) == 0) ? 4'($urandom()) : 4'b0001), $sformatf("random map command %0d", n));
      end else if (choice < 93) begin
        send(ctx, command_meta(SLOT_UCODE, MGMT_UCODE_READ, 6'($urandom()), 4'($urandom())), $sformatf("random microcode read %0d", n));
      end else if (choice < 96) begin
        ctx[UCODE_W-1:0] = random_word();
        send(ctx, command_meta(SLOT_UCODE, MGMT_UCODE_WRITE, 6'($urandom()), ($urandom_range(0, 3) == 0) ? 4'($urandom()) : 4'b0001), $sformatf("random microcode write %0d", n));
      end else begin
        idle_cycles($urandom_range(1, 3));
      end
    end
    drain();
  endtask

  // reset

  task automatic apply_reset();
    rst_n = 1'b0;
    idle_cycles(16);
    expected_slots.delete();
    expected_requests.delete();
    for (int b = 0; b < MAP_BUCKETS; b++) begin
      for (int w = 0; w < MAP_WAYS; w++) model_valid[b][w] = 1'b0;
    end
    rst_n = 1'b1;
    idle_cycles(2);
  endtask

  task automatic test_reset();
    logic [63:0] key;
    key = random64();
    map_command(MGMT_UPDATE, key, 64'd5, "entry before reset");
    drain();
    // slots still in the ranks vanish in reset
    for (int n = 0; n < 6; n++) map_command(MGMT_LOOKUP, key, 64'd0, "slot cut by reset");
    apply_reset();
    map_command(MGMT_LOOKUP, key, 64'd0, "map empty after reset");
    send(random_ctx(), command_meta(SLOT_UCODE, MGMT_UCODE_READ, 6'd3, 4'b0001), "microcode kept over reset");
    drain();
  endtask

  // coverage

  int coverage_holes = 0;

  function automatic void require(input int count, input string bin);
    if (count == 0) begin
      coverage_holes++;
      $display("COVERAGE HOLE %s", bin);
    end
  endfunction

  function automatic void check_coverage();
    for (int opcode = 1; opcode < 16; opcode++) begin
      for (int source = 0; source < 4; source++) require(cover_alu[opcode][source], $sformatf("alu opcode %0d source %0d", opcode, source));
    end
    for (int i = 0; i < ALU_OPS; i++) require(cover_alu_index[i], $sformatf("alu operation %0d", i));
    for (int predicate = 0; predicate < 4; predicate++) begin
      for (int flag = 0; flag < 2; flag++) require(cover_predicate[predicate][flag], $sformatf("predicate %0d flag %0d", predicate, flag));
    end
    for (int size = 0; size < 4; size++) begin
      for (int base = 0; base < 4; base++) require(cover_load[size][base], $sformatf("load size %0d base %0d", size, base));
      for (int base = 0; base < 3; base++) require(cover_store[size][base], $sformatf("store size %0d base %0d", size, base));
    end
    require(cover_load_straddle, "load across byte 63");
    require(cover_load_outside, "load beyond byte 63");
    require(cover_store_straddle, "store across byte 63");
    require(cover_store_length, "store with base len");
    require(cover_store_predicated_off, "store predicated off");
    require(cover_store_aborted, "store of an aborted packet");
    require(cover_store_atomic, "store beside an atomic opcode");
    require(cover_store_written_source, "store of an ALU result");
    if (ALU_OPS > 1) begin
      require(cover_conflict_register, "two writes to one register");
      require(cover_conflict_flag, "two compares");
    end
    require(cover_next, "next field");
    require(cover_atomic, "atomic opcode abort");
    require(cover_map_nop, "map opcodes 4 to 7");
    require(cover_map_aborted, "map operation of an aborted packet");
    require(cover_map_predicated_off, "map operation predicated off");
    require(cover_key_written, "map key from an ALU result");
    require(cover_idle, "idle slot");
    require(cover_microcode_read, "microcode read");
    require(cover_foreign_command, "command for another tile");
    require(cover_lookup_destination, "lookup into the destination");
    for (int op = 1; op < 4; op++) begin
      require(cover_packet_map[op][MAP_OK], $sformatf("packet map op %0d done", op));
      require(cover_command_map[op][MAP_OK], $sformatf("command map op %0d done", op));
      if (op != int'(MAP_UPDATE)) begin
        require(cover_packet_map[op][MAP_NOT_FOUND], $sformatf("packet map op %0d not found", op));
        require(cover_command_map[op][MAP_NOT_FOUND], $sformatf("command map op %0d not found", op));
      end
    end
    require(cover_packet_map[int'(MAP_UPDATE)][MAP_FULL], "packet update of a full bucket");
    require(cover_command_map[int'(MAP_UPDATE)][MAP_FULL], "command update of a full bucket");
    if (final_revision) begin
      for (int op = 0; op < 6; op++) begin
        require(cover_packet_atomic[op][1], $sformatf("atomic opcode %0d on a present key", op + 8));
        require(cover_packet_atomic[op][0], $sformatf("atomic opcode %0d on an absent key", op + 8));
      end
      require(cover_exchange[0], "compare-exchange that keeps the value");
      require(cover_exchange[1], "compare-exchange that writes the operand");
      for (int distance = 1; distance <= 4; distance++) require(cover_atomic_chain[distance], $sformatf("atomics on one key at distance %0d", distance));
      for (int r = 0; r < 4; r++) require(cover_atomic_destination[r], $sformatf("atomic result into R%0d", r));
      require(cover_atomic_comparand_written, "comparand from an ALU result");
      require(cover_atomic_operand_written, "atomic operand from an ALU result");
      require(cover_atomic_store, "store beside an issued atomic");
      require(cover_atomic_predicated_off, "atomic predicated off");
      require(cover_atomic_aborted, "atomic of an aborted packet");
      require(cover_abort_never, "opcode 14 or 15 predicated off");
    end
  endfunction

  // main

  initial begin
    in_valid = 1'b0;
    in_ctx = '0;
    in_meta = '0;
    rst_n = 1'b0;
    for (int a = 0; a < UCODE_DEPTH; a++) model_microcode_written[a] = 1'b0;
    final_revision = $test$plusargs("final");
    @(negedge clk);
    apply_reset();

    model_spot_checks();
    test_microcode();
    test_alu();
    test_predicates();
    test_conflicts();
    test_loads();
    test_stores();
    test_next();
    test_abort();
    test_idle();
    test_map_commands();
    test_packet_maps();
    if (final_revision) test_atomics();
    test_random(RANDOM_SLOTS);
    test_reset();
    drain();

    if (expected_slots.size() != 0 || expected_requests.size() != 0) report_error("slots left unchecked at the end");
    check_coverage();
    if (final_revision) $display("final revision: %0d atomics on present keys, %0d on absent keys", atomic_count(1), atomic_count(0));
    $display("checked %0d slots and %0d map requests, %0d errors, %0d coverage holes", checked_slots, checked_requests, errors, coverage_holes);
    if (errors == 0 && coverage_holes == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "tile unit test failed");
    end
  end

  initial begin
    #50000000;
    $display("UNIT FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
