  // Frames, flows and microcode programs of the top-level testbench

    function void push_bytes(ref bit [7:0] frame[$], input bit [63:0] value, int count);
      for (int i = count - 1; i >= 0; i--) frame.push_back(value[8 * i +: 8]);
    endfunction

    function void push_random(ref bit [7:0] frame[$], input int count);
      for (int i = 0; i < count; i++) frame.push_back(random32() & 8'hFF);
    endfunction

    function bit [15:0] frame_word(ref bit [7:0] frame[$], input int offset);
      return {frame[offset], frame[offset + 1]};
    endfunction

    function void set_frame_word(ref bit [7:0] frame[$], input int offset, bit [15:0] value);
      frame[offset] = value[15:8];
      frame[offset + 1] = value[7:0];
    endfunction

    // Ethernet with up to two tags
    function void ethernet(ref bit [7:0] frame[$], input int tags, bit [15:0] ethertype);
      frame.delete();
      push_random(frame, 12);
      for (int t = 0; t < tags; t++) begin
        push_bytes(frame, (t == 0 && tags == 2 && chance(50)) ? 16'h88A8 : 16'h8100, 2);
        push_random(frame, 2);
      end
      push_bytes(frame, ethertype, 2);
    endfunction

    function void ipv4(ref bit [7:0] frame[$], input int ihl, bit [7:0] proto, bit [15:0] total, bit [7:0] ttl);
      push_bytes(frame, {4'h4, 4'(ihl)}, 1);
      push_random(frame, 1);
      push_bytes(frame, total, 2);
      push_random(frame, 4);
      push_bytes(frame, ttl, 1);
      push_bytes(frame, proto, 1);
      push_bytes(frame, 0, 2);
      push_random(frame, 8 + 4 * (ihl - 5));
    endfunction

    function void ipv6(ref bit [7:0] frame[$], input bit [7:0] next_header, bit [15:0] payload);
      push_bytes(frame, 8'h60, 1);
      push_random(frame, 3);
      push_bytes(frame, payload, 2);
      push_bytes(frame, next_header, 1);
      push_bytes(frame, 8'd64, 1);
      push_random(frame, 32);
    endfunction

    function void transport(ref bit [7:0] frame[$], input bit [7:0] proto);
      if (proto == 8'd6) push_random(frame, 20);
      else if (proto == 8'd17) push_random(frame, 8);
      else push_random(frame, 8);
    endfunction

    function int ipv4_offset(ref bit [7:0] frame[$]);
      int l3 = 14;
      while (l3 < 22 && (frame_word(frame, l3 - 2) == 16'h8100 || frame_word(frame, l3 - 2) == 16'h88A8)) l3 += 4;
      return l3;
    endfunction

    // header checksum over the whole IPv4 header, options past byte 63 included
    function bit [15:0] ipv4_sum(ref bit [7:0] frame[$], input int l3, bit with_checksum);
      bit [15:0] sum = 0;
      int ihl = int'(frame[l3][3:0]);
      for (int i = 0; i < 2 * ihl; i++) begin
        if (i != 5 || with_checksum) sum = ones_add(sum, frame_word(frame, l3 + 2 * i));
      end
      return sum;
    endfunction

    function void fix_checksum(ref bit [7:0] frame[$], input int l3);
      set_frame_word(frame, l3 + 10, ~ipv4_sum(frame, l3, 0));
    endfunction

    function header_t window_of(ref bit [7:0] frame[$]);
      header_t header = 0;
      for (int i = 0; i < 64 && i < frame.size(); i++) header = put_byte(header, i, frame[i]);
      return header;
    endfunction

    // moves the flow hash to the wanted value through one hashed word
    function void force_flow(ref bit [7:0] frame[$], input bit [15:0] flow);
      ppe_parse parse = new(window_of(frame));
      bit [15:0] delta = parse.hash ^ flow;
      int offset = parse.ipv4 ? parse.l3 + 18 : parse.ipv6 ? parse.l3 + 38 : 10;
      set_frame_word(frame, offset, frame_word(frame, offset) ^ delta);
    endfunction

    function tb_packet frame_packet(ref bit [7:0] frame[$], input bit [15:0] length);
      tb_packet packet = new_packet(window_of(frame), length);
      packet.frame = frame;
      return packet;
    endfunction

    // a frame of one kind; the checksum is right unless the kind says otherwise
    function tb_packet make_packet(int kind, int tags, int ihl, bit [15:0] flow, bit set_flow, int length = 0);
      bit [7:0] frame[$];
      int l3;
      bit [7:0] proto;
      int frame_length;
      case (kind)
        KIND_UDP6, KIND_TCP6, KIND_ICMP6: begin
          proto = kind == KIND_UDP6 ? 8'd17 : kind == KIND_TCP6 ? 8'd6 : 8'd58;
          ethernet(frame, tags, 16'h86DD);
          ipv6(frame, proto, 16'd40);
          transport(frame, proto);
        end
        KIND_OTHER: begin
          ethernet(frame, tags, chance(50) ? 16'h0806 : 16'h88B5);
          push_random(frame, 50);
        end
        KIND_NOT_IPV4: begin
          ethernet(frame, tags, 16'h0800);
          ipv4(frame, 5, 8'd17, 16'd46, 8'd64);
          l3 = 14 + 4 * tags;
          frame[l3] = chance(50) ? {4'h4, 4'(below(5))} : {4'(6 + below(9)), 4'h5};
          transport(frame, 8'd17);
        end
        default: begin
          proto = kind == KIND_TCP4 ? 8'd6 : kind == KIND_ICMP4 ? 8'd1 : 8'd17;
          if (kind == KIND_BAD_CHECKSUM) proto = chance(50) ? 8'd6 : 8'd17;
          ethernet(frame, tags, 16'h0800);
          ipv4(frame, ihl, proto, 16'(4 * ihl + 20), 8'(2 + below(250)));
          transport(frame, proto);
        end
      endcase
      while (frame.size() < 64) push_random(frame, 1);
      if (set_flow) force_flow(frame, flow);
      l3 = ipv4_offset(frame);
      if (kind <= KIND_ICMP4 || kind == KIND_BAD_CHECKSUM) begin
        fix_checksum(frame, l3);
        if (kind == KIND_BAD_CHECKSUM) set_frame_word(frame, l3 + 10, frame_word(frame, l3 + 10) ^ 16'(1 + below(16'hFFFE)));
        // A received checksum of 0xFFFF is avoided. There the specification's formula and its rule that an
        // unchanged header leaves unchanged give different words.
        if (frame_word(frame, l3 + 10) == 16'hFFFF) set_frame_word(frame, l3 + 10, 16'hFFFE);
      end
      frame_length = length > 0 ? length : 64 + below(1400);
      return frame_packet(frame, 16'(frame_length));
    endfunction

    function tb_packet random_packet(bit [15:0] flow, bit set_flow);
      int kind = below(KINDS);
      int tags = chance(70) ? 0 : 1 + below(2);
      int ihl = chance(60) ? 5 : 6 + below(10);
      return make_packet(kind, tags, ihl, flow, set_flow);
    endfunction

    // a 64-byte IPv4/UDP frame of a given flow
    function tb_packet minimum_frame(bit [15:0] flow);
      return make_packet(KIND_UDP4, 0, 5, flow, 1, 64);
    endfunction

    // map-script frames: key at byte 16, value at 24, operation enables at 32 to 34; the length keeps
    // below 256 so that the recorded flags in R1 stand clear of it
    function tb_packet script_packet(bit [15:0] flow, value_t key, value_t value, bit [2:0] operations);
      bit [7:0] frame[$];
      ethernet(frame, 0, 16'h88B5);
      push_random(frame, 2);
      push_bytes(frame, key, 8);
      push_bytes(frame, value, 8);
      for (int k = 0; k < 3; k++) push_bytes(frame, operations[k] ? 8'hFF : 8'h00, 1);
      push_random(frame, 5);
      push_bytes(frame, 0, 8);
      push_random(frame, 16);
      force_flow(frame, flow);
      return frame_packet(frame, 16'(60 + below(190)));
    endfunction

    // a key of the given bucket, different for each index
    function value_t key_in_bucket(int bucket, int index);
      value_t key = {random32(), random32()};
      key[13:7] = 7'(index);
      key[7] = 1'b1;
      key[6:0] = 0;
      key[6:0] = 7'(bucket_of(key) ^ bucket);
      return key;
    endfunction

    function value_t wide_value();
      value_t value = random64();
      if (value[63:32] == value[31:0]) value[63] = ~value[63];
      return value;
    endfunction

    // Per-flow counter: pass 1 looks the flow up, pass 2 writes the count back. Flows whose hash has no bit of
    // the mask set are counted, and the count goes out as the queue number and the IPv4 identification.
    task load_counter_program(bit [31:0] counted_mask);
      ppe_word words[TILES];
      clear_words(words);
      words[0].op(0, OP_TEST, 2, SRC_IMM, 0, counted_mask);
      words[0].map(MAP_LOOKUP, 2, 0, 3, PRED_CLEAR);
      words[1].op(0, OP_ADD, 3, SRC_IMM, 0, 1);
      words[2].load(1, BASE_L3, 8);
      words[2].op(0, OP_MOV, 0, SRC_FIELD);
      words[3].op(0, OP_SUB, 0, SRC_IMM, 0, 1);
      words[3].store(1, BASE_L3, 8, 0);
      words[3].go(PROGRAM_COUNTER + 1);
      put_pass(PROGRAM_COUNTER, words);

      clear_words(words);
      words[0].op(0, OP_TEST, 2, SRC_IMM, 0, counted_mask);
      words[0].map(MAP_UPDATE, 2, 3, 0, PRED_CLEAR);
      words[1].op(0, OP_MOV, 1, SRC_REG, 3);
      words[2].store(2, BASE_L3, 4, 3);
      words[3].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_TX);
      words[3].finish();
      put_pass(PROGRAM_COUNTER + 1, words);
    endtask

    // read-only programs of one and two passes
    task load_read_only_programs();
      ppe_word words[TILES];
      for (int passes = 1; passes <= 2; passes++) begin
        int addr = passes == 1 ? PROGRAM_ONE_PASS : PROGRAM_TWO_PASS;
        clear_words(words);
        words[0].load(1, BASE_L3, 8);
        words[0].op(0, OP_MOV, 0, SRC_FIELD);
        words[1].op(0, OP_AND, 0, SRC_IMM, 0, 3);
        words[1].map(MAP_LOOKUP, 2, 0, 3);
        words[2].op(0, OP_MOV, 1, SRC_REG, 2);
        words[2].store(2, BASE_ABS, 60, 3, PRED_SET);
        if (passes == 1) words[3].finish();
        else words[3].go(addr + 1);
        put_pass(addr, words);
      end
      clear_words(words);
      words[0].load(2, BASE_L4, 2);
      words[0].op(0, OP_ADD, 1, SRC_FIELD);
      words[1].op(0, OP_GT, 1, SRC_IMM, 0, 32'h0000_0800);
      words[2].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_PASS, PRED_SET);
      words[2].store(4, BASE_ABS, 40, 3);
      words[3].op(0, OP_XOR, 1, SRC_IMM_HIGH, 0, 32'h1234_5678, PRED_CLEAR);
      words[3].finish();
      put_pass(PROGRAM_TWO_PASS + 1, words);
    endtask

    // extraction results written into the header, and rewrites of the IPv4 header
    task load_header_programs();
      ppe_word words[TILES];
      clear_words(words);
      words[0].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_PASS);
      words[0].store(8, BASE_ABS, 48, 3);
      words[1].store(2, BASE_ABS, 56, 2);
      words[2].store(2, BASE_ABS, 58, 1);
      words[3].op(0, OP_MOV, 1, SRC_REG, 3);
      words[3].finish();
      put_pass(PROGRAM_EXPOSE, words);

      clear_words(words);
      words[0].load(1, BASE_L3, 8);
      words[0].op(0, OP_MOV, 0, SRC_FIELD);
      words[1].op(0, OP_SUB, 0, SRC_IMM, 0, 1);
      words[1].store(1, BASE_L3, 8, 0);
      words[2].store(2, BASE_L3, 4, 2);
      words[2].load(4, BASE_L3, 12);
      words[2].op(0, OP_XOR, 3, SRC_FIELD);
      words[3].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_TX);
      words[3].store(4, BASE_L3, 16, 1);
      words[3].finish();
      put_pass(PROGRAM_STORE, words);

      clear_words(words);
      words[2].op(0, OP_MOV, 1, SRC_IMM, 0, 32'h5A5);
      words[3].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_PASS);
      words[3].finish();
      put_pass(PROGRAM_PLAIN, words);
    endtask

    // Map script: pass k runs lookup, update or delete on the script tile when byte 32+k is 0xFF, and records
    // the map flag in bit 8+k of R1. The lookup result is stored at byte 40.
    function void script_words(ref ppe_word words[TILES], input int pass, bit first, int next);
      int opcode = pass == 0 ? MAP_LOOKUP : pass == 1 ? MAP_UPDATE : MAP_DELETE;
      clear_words(words);
      words[0].load(8, BASE_ABS, 16);
      words[0].op(0, OP_MOV, 3, SRC_FIELD);
      words[1].load(8, BASE_ABS, 24);
      words[1].op(0, OP_MOV, 2, SRC_FIELD);
      words[SCRIPT_TILE].load(1, BASE_ABS, 32 + pass);
      words[SCRIPT_TILE].op(0, OP_TEST, 3, SRC_FIELD);
      words[SCRIPT_TILE].map(opcode, 3, 2, 0, PRED_SET);
      words[3].op(0, OP_OR, 1, SRC_IMM, 0, 32'(32'h100 << pass), PRED_SET);
      if (pass == 0) words[3].store(8, BASE_ABS, 40, 0);
      if (next < 0) words[3].finish();
      else words[3].go(next);
    endfunction

    // Per-tile script: the key is the flow hash (R2) and the length (R1) is both the value and the enables,
    // bit 15 for an update in pass 1, bit 14 for a lookup in pass 2 and bit 13 for a delete in pass 3, all on
    // the given tile. The lookup result goes to byte 40.
    task load_tile_script(int tile);
      ppe_word words[TILES];
      int base = PROGRAM_TILE_SCRIPT + 3 * tile;
      int opcodes[3] = '{MAP_UPDATE, MAP_LOOKUP, MAP_DELETE};
      for (int pass = 0; pass < 3; pass++) begin
        clear_words(words);
        words[tile].op(0, OP_TEST, 1, SRC_IMM, 0, 32'(32'h8000 >> pass));
        words[tile].map(opcodes[pass], 2, 1, 3, PRED_SET);
        if (pass == 2) begin
          words[(tile + 1) % TILES].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_PASS);
          words[(tile + 1) % TILES].store(8, BASE_ABS, 40, 3);
          words[3].finish();
        end else begin
          words[3].go(base + pass + 1);
        end
        put_pass(base + pass, words);
      end
    endtask

    // a frame whose flow hash is the key, with the enables and value in its length
    function tb_packet tile_packet(bit [15:0] key, bit [2:0] operations);
      tb_packet packet = make_packet(KIND_UDP4, 0, 5, key, 1);
      bit [15:0] length = 16'(below(16'h2000)) | (16'(operations) << 13);
      tb_packet sized = new_packet(packet.original, length);
      return sized;
    endfunction

    // final revision: a fetch-add on the script tile enabled by byte 32, the old value stored at byte 40
    task load_fetch_add_program();
      ppe_word words[TILES];
      script_words(words, 0, 1, -1);
      words[SCRIPT_TILE].map(MAP_FETCH_ADD, 3, 2, 0, PRED_SET);
      put_pass(PROGRAM_FETCH_ADD, words);
    endtask

    task load_script_programs();
      ppe_word words[TILES];
      script_words(words, 0, 1, PROGRAM_SCRIPT + 1);
      put_pass(PROGRAM_SCRIPT, words);
      script_words(words, 1, 0, PROGRAM_SCRIPT + 2);
      put_pass(PROGRAM_SCRIPT + 1, words);
      script_words(words, 2, 0, -1);
      put_pass(PROGRAM_SCRIPT + 2, words);
      script_words(words, 0, 1, -1);
      put_pass(PROGRAM_LOOKUP, words);
      script_words(words, 1, 1, -1);
      put_pass(PROGRAM_UPDATE, words);
      script_words(words, 2, 1, -1);
      put_pass(PROGRAM_DELETE, words);
    endtask

    // a loop that never ends: odd passes read the flow's counter, even passes write it back one higher
    task load_loop_program();
      ppe_word words[TILES];
      clear_words(words);
      words[COUNTER_TILE].map(MAP_LOOKUP, 2, 0, 3);
      words[1].op(0, OP_ADD, 3, SRC_IMM, 0, 1);
      words[2].store(2, BASE_ABS, 62, 3);
      words[3].go(PROGRAM_LOOP + 1);
      put_pass(PROGRAM_LOOP, words);
      clear_words(words);
      words[COUNTER_TILE].map(MAP_UPDATE, 2, 3, 0);
      words[1].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_PASS);
      words[3].go(PROGRAM_LOOP);
      put_pass(PROGRAM_LOOP + 1, words);
    endtask

    // an atomic on tile 1 between map updates; the base revision aborts there
    task load_atomic_programs();
      ppe_word words[TILES];
      clear_words(words);
      words[0].op(0, OP_MOV, 3, SRC_IMM, 0, 5);
      words[1].map(MAP_FETCH_ADD, 2, 3, 0);
      words[2].map(MAP_UPDATE, 2, 3, 0);
      words[3].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_TX);
      words[3].store(2, BASE_ABS, 58, 2);
      words[3].finish();
      put_pass(PROGRAM_ATOMIC, words);

      clear_words(words);
      words[0].op(0, OP_MOV, 3, SRC_IMM, 0, 9);
      words[2].map(MAP_UPDATE, 2, 3, 0);
      words[2].store(2, BASE_ABS, 56, 3);
      words[3].go(PROGRAM_UPDATE_ATOMIC + 1);
      put_pass(PROGRAM_UPDATE_ATOMIC, words);
      clear_words(words);
      words[0].store(2, BASE_ABS, 54, 3);
      words[1].map(MAP_EXCHANGE, 2, 3, 0);
      words[2].map(MAP_DELETE, 2, 0, 0);
      words[3].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_PASS);
      words[3].finish();
      put_pass(PROGRAM_UPDATE_ATOMIC + 1, words);
    endtask

    // no word sets the next address, so the pass repeats; each pass counts in R1 and stores it
    task load_repeat_program();
      ppe_word words[TILES];
      clear_words(words);
      words[1].op(0, OP_ADD, 1, SRC_IMM, 0, 1);
      words[2].store(2, BASE_ABS, 62, 1);
      put_pass(PROGRAM_REPEAT, words);
    endtask

    // Map sweep: one program inserts the flow hash with the length as value on all four tiles, the other
    // looks it up on each tile and stores the four results at bytes 40 to 45 and in R1.
    task load_sweep_programs();
      ppe_word words[TILES];
      clear_words(words);
      for (int t = 0; t < TILES; t++) words[t].map(MAP_UPDATE, 2, 1, 0);
      words[3].finish();
      put_pass(PROGRAM_SWEEP_INSERT, words);
      clear_words(words);
      for (int t = 0; t < TILES; t++) begin
        if (t > 0) words[t].store(2, BASE_ABS, 38 + 2 * t, 3);
        words[t].map(MAP_LOOKUP, 2, 0, t == 3 ? 1 : 3);
      end
      words[3].finish();
      put_pass(PROGRAM_SWEEP_LOOKUP, words);
    endtask

    // a program that writes a map and the header, for the abort-all bit
    task load_writer_program();
      ppe_word words[TILES];
      clear_words(words);
      words[0].map(MAP_UPDATE, 2, 1, 0);
      words[1].store(2, BASE_ABS, 60, 2);
      words[3].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_REDIRECT);
      words[3].finish();
      put_pass(PROGRAM_WRITER, words);
    endtask
