// Reference model of the PPE as seen at its ports: extraction, microcode, maps and verdicts

package ppe_model_pkg;

  // sizes
  localparam int TILES = 4;
  localparam int UCODE_WORDS = 64;
  localparam int BUCKETS = 128;
  localparam int WAYS = 4;
  localparam int ALU_OPS = 1;
  localparam int ALU_FIELDS = 3;
  localparam int MAX_IN_FLIGHT = 48;
  localparam int HELD_MAX = 4;

  typedef bit [511:0] header_t;
  typedef bit [255:0] word_t;
  typedef bit [63:0] value_t;

  // register map
  localparam bit [19:0] REG_ID = 20'h000;
  localparam bit [19:0] REG_CONTROL = 20'h004;
  localparam bit [19:0] REG_STATUS = 20'h008;
  localparam bit [19:0] REG_PASS_LIMIT = 20'h00C;
  localparam bit [19:0] REG_START_ADDR = 20'h010;
  localparam bit [19:0] REG_VERDICTS = 20'h014;
  localparam bit [19:0] REG_ABORTS = 20'h018;
  localparam bit [19:0] REG_MAP_KEY_LO = 20'h100;
  localparam bit [19:0] REG_MAP_KEY_HI = 20'h104;
  localparam bit [19:0] REG_MAP_VALUE_LO = 20'h108;
  localparam bit [19:0] REG_MAP_VALUE_HI = 20'h10C;
  localparam bit [19:0] REG_MAP_CMD = 20'h110;
  localparam bit [19:0] REG_MAP_STATUS = 20'h114;
  localparam bit [19:0] REG_MAP_RESULT_LO = 20'h118;
  localparam bit [19:0] REG_MAP_RESULT_HI = 20'h11C;
  localparam bit [19:0] REG_UCODE_DATA = 20'h200;
  localparam bit [19:0] REG_UCODE_CMD = 20'h220;

  localparam bit [31:0] ID_BASE = 32'h5050_4500;
  localparam bit [31:0] ID_FINAL = 32'h5050_4501;

  // CONTROL bits
  localparam int CONTROL_PAUSE = 0;
  localparam int CONTROL_ABORT_ALL = 1;
  localparam int CONTROL_MAP_UPDATES = 2;

  // STATUS fields
  localparam bit [31:0] STATUS_QUIET = 32'h0001_0000;

  // MAP_STATUS codes
  localparam int MAP_DONE = 0;
  localparam int MAP_NOT_FOUND = 1;
  localparam int MAP_FULL = 2;

  // load and store bases
  localparam int BASE_ABS = 0;
  localparam int BASE_L3 = 1;
  localparam int BASE_L4 = 2;
  localparam int BASE_LEN = 3;

  // ALU sources
  localparam int SRC_REG = 0;
  localparam int SRC_FIELD = 1;
  localparam int SRC_IMM = 2;
  localparam int SRC_IMM_HIGH = 3;

  // predicates
  localparam int PRED_ALWAYS = 0;
  localparam int PRED_SET = 1;
  localparam int PRED_CLEAR = 2;
  localparam int PRED_NEVER = 3;

  // ALU opcodes
  localparam int OP_NONE = 0;
  localparam int OP_ADD = 1;
  localparam int OP_SUB = 2;
  localparam int OP_OR = 3;
  localparam int OP_AND = 4;
  localparam int OP_LSH = 5;
  localparam int OP_RSH = 6;
  localparam int OP_NEG = 7;
  localparam int OP_XOR = 8;
  localparam int OP_MOV = 9;
  localparam int OP_ARSH = 10;
  localparam int OP_EQ = 11;
  localparam int OP_GT = 12;
  localparam int OP_GE = 13;
  localparam int OP_SGT = 14;
  localparam int OP_TEST = 15;

  // map opcodes
  localparam int MAP_NONE = 0;
  localparam int MAP_LOOKUP = 1;
  localparam int MAP_UPDATE = 2;
  localparam int MAP_DELETE = 3;
  localparam int MAP_FETCH_ADD = 8;
  localparam int MAP_FETCH_AND = 9;
  localparam int MAP_FETCH_OR = 10;
  localparam int MAP_FETCH_XOR = 11;
  localparam int MAP_EXCHANGE = 12;
  localparam int MAP_CMP_EXCHANGE = 13;

  // XDP actions
  localparam int XDP_ABORTED = 0;
  localparam int XDP_DROP = 1;
  localparam int XDP_PASS = 2;
  localparam int XDP_TX = 3;
  localparam int XDP_REDIRECT = 4;

  // header bytes
  function automatic bit [7:0] get_byte(header_t header, int offset);
    if (offset < 0 || offset > 63) return 8'h00;
    return header[511 - 8 * offset -: 8];
  endfunction

  function automatic header_t put_byte(header_t header, int offset, bit [7:0] data);
    header_t result = header;
    if (offset >= 0 && offset <= 63) result[511 - 8 * offset -: 8] = data;
    return result;
  endfunction

  function automatic bit [15:0] get_word(header_t header, int offset);
    return {get_byte(header, offset), get_byte(header, offset + 1)};
  endfunction

  function automatic header_t put_word(header_t header, int offset, bit [15:0] data);
    return put_byte(put_byte(header, offset, data[15:8]), offset + 1, data[7:0]);
  endfunction

  // network-order field, bytes past the window read as zero
  function automatic value_t get_field(header_t header, int offset, int size);
    value_t result = 0;
    for (int i = 0; i < size; i++) result = (result << 8) | value_t'(get_byte(header, offset + i));
    return result;
  endfunction

  function automatic header_t put_field(header_t header, int offset, int size, value_t data);
    header_t result = header;
    for (int i = 0; i < size; i++) result = put_byte(result, offset + i, data[8 * (size - 1 - i) +: 8]);
    return result;
  endfunction

  // one's-complement sum with end-around carry
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  function automatic int size_code(int bytes);
    case (bytes)
      1: return 0;
      2: return 1;
      4: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int size_bytes(int code);
    return 1 << code;
  endfunction

  function automatic bit predicate(int code, bit flag);
    case (code)
      PRED_ALWAYS: return 1'b1;
      PRED_SET: return flag;
      PRED_CLEAR: return !flag;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int bucket_of(value_t key);
    bit [6:0] bucket = 0;
    for (int group = 0; group < 9; group++) bucket ^= key[7 * group +: 7];
    bucket[0] ^= key[63];
    return int'(bucket);
  endfunction

  // Header extraction at the descriptor input
  class ppe_parse;
    int l3;
    int l4;
    int ihl;
    int tags;
    bit [7:0] proto;
    bit ipv4;
    bit ipv6;
    bit tcp;
    bit udp;
    bit [15:0] hash;
    bit [15:0] beyond_sum;

    function new(header_t header);
      bit [15:0] ethertype;
      bit [7:0] first;
      bit [15:0] source_port;
      bit [15:0] destination_port;
      bit [15:0] sum;

      tags = 0;
      ethertype = get_word(header, 12);
      while (tags < 2 && (ethertype == 16'h8100 || ethertype == 16'h88A8)) begin
        tags++;
        ethertype = get_word(header, 12 + 4 * tags);
      end
      l3 = 14 + 4 * tags;
      l4 = l3;
      ihl = 0;
      proto = 0;
      ipv4 = 0;
      ipv6 = 0;
      first = get_byte(header, l3);

      if (ethertype == 16'h0800 && first[7:4] == 4'd4 && first[3:0] >= 4'd5) begin
        ipv4 = 1;
        ihl = int'(first[3:0]);
        l4 = l3 + 4 * ihl;
        proto = get_byte(header, l3 + 9);
      end else if (ethertype == 16'h86DD && first[7:4] == 4'd6) begin
        ipv6 = 1;
        l4 = l3 + 40;
        proto = get_byte(header, l3 + 6);
      end
      tcp = (ipv4 || ipv6) && proto == 8'd6;
      udp = (ipv4 || ipv6) && proto == 8'd17;

      // ports
      source_port = 0;
      destination_port = 0;
      if (tcp || udp) begin
        if (l4 + 1 <= 63) source_port = get_word(header, l4);
        if (l4 + 3 <= 63) destination_port = get_word(header, l4 + 2);
      end

      // flow hash
      hash = 0;
      if (ipv4) begin
        for (int i = 0; i < 4; i++) hash ^= get_word(header, l3 + 12 + 2 * i);
        hash ^= source_port ^ destination_port ^ {8'h00, proto};
      end else if (ipv6) begin
        for (int i = 0; i < 16; i++) hash ^= get_word(header, l3 + 8 + 2 * i);
        hash ^= source_port ^ destination_port ^ {8'h00, proto};
      end else begin
        for (int i = 0; i < 6; i++) hash ^= get_word(header, 2 * i);
      end

      // sum of the IPv4 header words past the window
      beyond_sum = 0;
      if (ipv4) begin
        sum = window_sum(header);
        beyond_sum = ~ones_add(sum, get_word(header, l3 + 10));
      end
    endfunction

    // one's-complement sum of the IPv4 header words inside the window, checksum word left out
    function bit [15:0] window_sum(header_t header);
      bit [15:0] sum = 0;
      for (int i = 0; i < 2 * ihl; i++) begin
        int offset = l3 + 2 * i;
        if (i != 5 && offset + 1 <= 63) sum = ones_add(sum, get_word(header, offset));
      end
      return sum;
    endfunction

    function value_t parse_word();
      value_t word = 0;
      word[6:0] = 7'(l3);
      word[14:8] = 7'(l4);
      word[23:16] = proto;
      word[24] = ipv4;
      word[25] = ipv6;
      word[26] = tcp;
      word[27] = udp;
      word[29:28] = 2'(tags);
      return word;
    endfunction

    function header_t rewrite(header_t header);
      if (!ipv4) return header;
      return put_word(header, l3 + 10, ~ones_add(window_sum(header), beyond_sum));
    endfunction
  endclass

  // Microcode word assembler
  class ppe_word;
    bit load_enable;
    int load_size;
    int load_base;
    int load_offset;
    bit [47:0] alu[ALU_FIELDS];
    bit store_enable;
    int store_size;
    int store_base;
    int store_offset;
    int store_source;
    int store_pred;
    int map_op;
    int map_key;
    int map_value;
    int map_dst;
    int map_pred;
    bit next_set;
    bit next_done;
    int next_addr;

    function new();
      load_enable = 0;
      load_size = 0;
      load_base = 0;
      load_offset = 0;
      foreach (alu[i]) alu[i] = 0;
      store_enable = 0;
      store_size = 0;
      store_base = 0;
      store_offset = 0;
      store_source = 0;
      store_pred = 0;
      map_op = 0;
      map_key = 0;
      map_value = 0;
      map_dst = 0;
      map_pred = 0;
      next_set = 0;
      next_done = 0;
      next_addr = 0;
    endfunction

    function void load(int bytes, int base, int offset);
      load_enable = 1;
      load_size = size_code(bytes);
      load_base = base;
      load_offset = offset;
    endfunction

    function void op(int slot, int opcode, int dst, int source, int source_reg = 0, bit [31:0] imm = 0,
                     int pred = PRED_ALWAYS);
      bit [47:0] field = 0;
      field[3:0] = 4'(opcode);
      field[5:4] = 2'(dst);
      field[7:6] = 2'(source);
      field[9:8] = 2'(source_reg);
      field[11:10] = 2'(pred);
      field[47:16] = imm;
      alu[slot] = field;
    endfunction

    function void store(int bytes, int base, int offset, int source, int pred = PRED_ALWAYS);
      store_enable = 1;
      store_size = size_code(bytes);
      store_base = base;
      store_offset = offset;
      store_source = source;
      store_pred = pred;
    endfunction

    function void map(int opcode, int key, int value, int dst, int pred = PRED_ALWAYS);
      map_op = opcode;
      map_key = key;
      map_value = value;
      map_dst = dst;
      map_pred = pred;
    endfunction

    function void go(int addr);
      next_set = 1;
      next_done = 0;
      next_addr = addr;
    endfunction

    function void finish();
      next_set = 1;
      next_done = 1;
      next_addr = 0;
    endfunction

    function word_t pack();
      word_t word = 0;
      word[0] = load_enable;
      word[2:1] = 2'(load_size);
      word[4:3] = 2'(load_base);
      word[10:5] = 6'(load_offset);
      for (int i = 0; i < ALU_FIELDS; i++) word[16 + 48 * i +: 48] = alu[i];
      word[160] = store_enable;
      word[162:161] = 2'(store_size);
      word[164:163] = 2'(store_base);
      word[170:165] = 6'(store_offset);
      word[172:171] = 2'(store_source);
      word[174:173] = 2'(store_pred);
      word[179:176] = 4'(map_op);
      word[181:180] = 2'(map_key);
      word[183:182] = 2'(map_value);
      word[185:184] = 2'(map_dst);
      word[187:186] = 2'(map_pred);
      word[192] = next_set;
      word[193] = next_done;
      word[199:194] = 6'(next_addr);
      return word;
    endfunction
  endclass

  // One tile's hash map
  class ppe_map;
    value_t keys[BUCKETS][WAYS];
    value_t values[BUCKETS][WAYS];
    bit valid[BUCKETS][WAYS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < BUCKETS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          keys[b][w] = 0;
          values[b][w] = 0;
          valid[b][w] = 0;
        end
      end
    endfunction

    function ppe_map copy();
      ppe_map other = new();
      other.keys = keys;
      other.values = values;
      other.valid = valid;
      return other;
    endfunction

    function int find(value_t key);
      int bucket = bucket_of(key);
      for (int w = 0; w < WAYS; w++) if (valid[bucket][w] && keys[bucket][w] == key) return w;
      return -1;
    endfunction

    function bit lookup(value_t key, output value_t value);
      int way = find(key);
      value = way < 0 ? 0 : values[bucket_of(key)][way];
      return way >= 0;
    endfunction

    function int count(int bucket);
      int used = 0;
      for (int w = 0; w < WAYS; w++) used += int'(valid[bucket][w]);
      return used;
    endfunction

    // overwrite or insert into the lowest free way; 0 when the bucket is full
    function bit update(value_t key, value_t value, output value_t old);
      int bucket = bucket_of(key);
      int way = find(key);
      old = 0;
      if (way >= 0) begin
        old = values[bucket][way];
        values[bucket][way] = value;
        return 1;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (!valid[bucket][w]) begin
          valid[bucket][w] = 1;
          keys[bucket][w] = key;
          values[bucket][w] = value;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit delete(value_t key, output value_t old);
      int bucket = bucket_of(key);
      int way = find(key);
      old = 0;
      if (way < 0) return 0;
      old = values[bucket][way];
      valid[bucket][way] = 0;
      return 1;
    endfunction

    // final revision atomics on an existing entry
    function bit atomic(int opcode, value_t key, value_t operand, value_t compare, output value_t old);
      int bucket = bucket_of(key);
      int way = find(key);
      old = 0;
      if (way < 0) return 0;
      old = values[bucket][way];
      case (opcode)
        MAP_FETCH_ADD: values[bucket][way] = old + operand;
        MAP_FETCH_AND: values[bucket][way] = old & operand;
        MAP_FETCH_OR: values[bucket][way] = old | operand;
        MAP_FETCH_XOR: values[bucket][way] = old ^ operand;
        MAP_EXCHANGE: values[bucket][way] = operand;
        MAP_CMP_EXCHANGE: if (old == compare) values[bucket][way] = operand;
        default: ;
      endcase
      return 1;
    endfunction

    // the same entries in one bucket, whatever their ways
    function bit same_bucket(ppe_map other, int bucket);
      if (count(bucket) != other.count(bucket)) return 0;
      for (int w = 0; w < WAYS; w++) begin
        value_t value;
        if (valid[bucket][w] && !(other.lookup(keys[bucket][w], value) && value == values[bucket][w])) return 0;
      end
      return 1;
    endfunction
  endclass

  // One packet from descriptor to verdict
  class ppe_packet;
    header_t header;
    bit [15:0] length;
    bit [15:0] handle;
    ppe_parse parse;
    header_t original;

    value_t regs[4];
    bit flag;
    int addr;
    int passes;
    bit started;
    bit done;
    bit aborted;

    header_t out_header;
    bit [3:0] action;
    bit [11:0] queue;

    function new(header_t header, bit [15:0] length, bit [15:0] handle);
      this.header = header;
      this.original = header;
      this.length = length;
      this.handle = handle;
      parse = new(header);
      foreach (regs[i]) regs[i] = 0;
      flag = 0;
      addr = 0;
      passes = 0;
      started = 0;
      done = 0;
      aborted = 0;
      out_header = header;
      action = 0;
      queue = 0;
    endfunction

    function bit [15:0] flow();
      return parse.hash;
    endfunction

    // the same descriptor, not yet run
    function ppe_packet fresh();
      ppe_packet other = new(original, length, handle);
      return other;
    endfunction

    function string describe();
      return $sformatf("handle %04h flow %04h action %0d queue %03h%s", handle, flow(), action, queue,
                       aborted ? " aborted" : "");
    endfunction
  endclass

  // Program execution on per-tile maps
  class ppe_model;
    bit final_revision;
    word_t ucode[TILES][UCODE_WORDS];
    ppe_map maps[TILES];
    int pass_limit;
    int start_addr;
    bit abort_all;

    function new();
      final_revision = 0;
      foreach (maps[t]) maps[t] = new();
      for (int t = 0; t < TILES; t++) for (int a = 0; a < UCODE_WORDS; a++) ucode[t][a] = 0;
      core_reset();
    endfunction

    // microcode is kept in its memories
    function void core_reset();
      foreach (maps[t]) maps[t].clear();
      pass_limit = 8;
      start_addr = 0;
      abort_all = 0;
    endfunction

    function void write_word(int tile, int addr, word_t word);
      ucode[tile][addr] = word;
    endfunction

    function void start(ppe_packet packet);
      packet.regs[0] = 0;
      packet.regs[1] = value_t'(packet.length);
      packet.regs[2] = value_t'(packet.parse.hash);
      packet.regs[3] = packet.parse.parse_word();
      packet.flag = 0;
      packet.addr = start_addr;
      packet.passes = 0;
      packet.aborted = abort_all;
      packet.done = 0;
      packet.started = 1;
    endfunction

    function value_t alu_source(bit [47:0] field, value_t loaded, value_t regs[4]);
      case (int'(field[7:6]))
        SRC_REG: return regs[field[9:8]];
        SRC_FIELD: return loaded;
        SRC_IMM: return {{32{field[47]}}, field[47:16]};
        default: return {field[47:16], 32'd0};
      endcase
    endfunction

    function void run_tile(ppe_packet packet, int tile);
      word_t word = ucode[tile][packet.addr];
      value_t loaded = 0;
      value_t prior[4] = packet.regs;
      bit flag_before = packet.flag;
      int base_offset[4];
      int opcode;

      base_offset[BASE_ABS] = 0;
      base_offset[BASE_L3] = packet.parse.l3;
      base_offset[BASE_L4] = packet.parse.l4;
      base_offset[BASE_LEN] = 0;

      // header load
      if (word[0]) begin
        if (int'(word[4:3]) == BASE_LEN) loaded = value_t'(packet.length);
        else loaded = get_field(packet.header, base_offset[word[4:3]] + int'(word[10:5]), size_bytes(int'(word[2:1])));
      end

      // ALU operations, higher slot wins
      for (int i = 0; i < ALU_OPS; i++) begin
        bit [47:0] field = word[16 + 48 * i +: 48];
        int code = int'(field[3:0]);
        value_t dst = prior[field[5:4]];
        value_t src = alu_source(field, loaded, prior);
        value_t result;
        if (code == OP_NONE || !predicate(int'(field[11:10]), flag_before)) continue;
        case (code)
          OP_ADD: result = dst + src;
          OP_SUB: result = dst - src;
          OP_OR: result = dst | src;
          OP_AND: result = dst & src;
          OP_LSH: result = dst << src[5:0];
          OP_RSH: result = dst >> src[5:0];
          OP_NEG: result = -dst;
          OP_XOR: result = dst ^ src;
          OP_MOV: result = src;
          OP_ARSH: result = value_t'($signed(dst) >>> src[5:0]);
          default: result = 0;
        endcase
        case (code)
          OP_EQ: packet.flag = dst == src;
          OP_GT: packet.flag = dst > src;
          OP_GE: packet.flag = dst >= src;
          OP_SGT: packet.flag = $signed(dst) > $signed(src);
          OP_TEST: packet.flag = (dst & src) != 0;
          default: packet.regs[field[5:4]] = result;
        endcase
      end

      // an atomic opcode in the base revision aborts whatever its predicate, before this word's store
      opcode = int'(word[179:176]);
      if (opcode >= 8 && !final_revision) packet.aborted = 1;

      // header store
      if (word[160] && predicate(int'(word[174:173]), packet.flag) && !packet.aborted && int'(word[164:163]) != BASE_LEN) begin
        packet.header = put_field(packet.header, base_offset[word[164:163]] + int'(word[170:165]),
                                  size_bytes(int'(word[162:161])), packet.regs[word[172:171]]);
      end

      // map operation, none at all once aborted
      if (opcode != MAP_NONE && !packet.aborted && predicate(int'(word[187:186]), packet.flag)) begin
        value_t key = packet.regs[word[181:180]];
        value_t operand = packet.regs[word[183:182]];
        int dst = int'(word[185:184]);
        value_t value;
        ppe_map map = maps[tile];
        case (opcode)
          MAP_LOOKUP: begin
            packet.flag = map.lookup(key, value);
            packet.regs[dst] = value;
          end
          MAP_UPDATE: packet.flag = map.update(key, operand, value);
          MAP_DELETE: packet.flag = map.delete(key, value);
          MAP_FETCH_ADD, MAP_FETCH_AND, MAP_FETCH_OR, MAP_FETCH_XOR, MAP_EXCHANGE, MAP_CMP_EXCHANGE: begin
            packet.flag = map.atomic(opcode, key, operand, packet.regs[dst], value);
            packet.regs[dst] = value;
          end
          default: ;
        endcase
      end
    endfunction

    // one pass of four tiles; returns 1 when the packet has finished
    function bit run_pass(ppe_packet packet);
      bit next_set = 0;
      bit next_done = 0;
      int next_addr = packet.addr;
      int limit = pass_limit < 1 ? 1 : pass_limit;
      if (!packet.started) start(packet);
      for (int tile = 0; tile < TILES; tile++) begin
        word_t word = ucode[tile][packet.addr];
        run_tile(packet, tile);
        if (word[192]) begin
          next_set = 1;
          next_done = word[193];
          next_addr = int'(word[199:194]);
        end
      end
      packet.passes++;
      if (packet.aborted || (next_set && next_done)) begin
        packet.done = 1;
      end else if (packet.passes >= limit) begin
        packet.aborted = 1;
        packet.done = 1;
      end else begin
        packet.addr = next_addr;
      end
      if (packet.done) form_verdict(packet);
      return packet.done;
    endfunction

    function void form_verdict(ppe_packet packet);
      packet.out_header = packet.parse.rewrite(packet.header);
      if (packet.aborted) begin
        packet.action = XDP_ABORTED;
        packet.queue = 0;
      end else begin
        packet.action = packet.regs[0] <= 4 ? packet.regs[0][3:0] : 4'(XDP_ABORTED);
        packet.queue = packet.regs[1][11:0];
      end
    endfunction

    function void run_packet(ppe_packet packet);
      start(packet);
      while (!run_pass(packet)) ;
    endfunction

    // a register-port map command; returns MAP_STATUS
    function int host_map(int opcode, int tile, value_t key, value_t value, output value_t result);
      bit found;
      result = 0;
      case (opcode)
        MAP_LOOKUP: begin
          found = maps[tile].lookup(key, result);
          return found ? MAP_DONE : MAP_NOT_FOUND;
        end
        MAP_UPDATE: begin
          found = maps[tile].update(key, value, result);
          return found ? MAP_DONE : MAP_FULL;
        end
        MAP_DELETE: begin
          found = maps[tile].delete(key, result);
          return found ? MAP_DONE : MAP_NOT_FOUND;
        end
        default: return -1;
      endcase
    endfunction
  endclass

endpackage
