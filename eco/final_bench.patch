--- a/model/ppe_model_pkg.sv
+++ b/model/ppe_model_pkg.sv
@@ -657,9 +657,10 @@
         endcase
       end
 
-      // an atomic opcode in the base revision aborts whatever its predicate, before this word's store
+      // Opcodes 8 to 15 abort in the base revision and 14 and 15 in the final one, whatever the predicate,
+      // before this word's store.
       opcode = int'(word[179:176]);
-      if (opcode >= 8 && !final_revision) packet.aborted = 1;
+      if (opcode >= 14 || (opcode >= 8 && !final_revision)) packet.aborted = 1;
 
       // header store
       if (word[160] && predicate(int'(word[174:173]), packet.flag) && !packet.aborted && int'(word[164:163]) != BASE_LEN) begin
--- a/tb/ppe_tb.sv
+++ b/tb/ppe_tb.sv
@@ -91,6 +91,12 @@
   localparam int PROGRAM_REPEAT = 27;
   localparam int PROGRAM_SWEEP_INSERT = 28;
   localparam int PROGRAM_SWEEP_LOOKUP = 29;
+  localparam int PROGRAM_ATOMIC_SET = 32;
+  localparam int PROGRAM_ATOMIC_ONE = 48;
+  localparam int PROGRAM_RESERVED = 50;
+  localparam int PROGRAM_COMPARE_TILE = 52;
+  localparam int ATOMIC_PROGRAMS = 4;
+  localparam int ATOMIC_PASSES = 4;
   localparam int SCRIPT_TILE = 2;
   localparam int COUNTER_TILE = 0;
 
@@ -356,6 +362,7 @@
     bit csr_busy;
     real csr_ack_time;
     real core_reset_time;
+    real csr_reset_time;
 
     // One four-phase access. A register-port reset abandons it (done stays 0); a core reset only delays it.
     task csr_access(input bit write, input bit [19:0] addr, input bit [31:0] data,
@@ -655,6 +662,7 @@
 
     task csr_reset(real length_ns);
       bus.csr_rst_n = 1'b0;
+      csr_reset_time = $realtime;
       registers_csr_reset();
       #(length_ns);
       bus.csr_rst_n = 1'b1;
@@ -702,8 +710,9 @@
       bit taken = 0;
       cycle++;
 
-      // reset gating
-      if (reset_acted && !bus.rst_n) begin
+      // Reset gating. A reset that falls in this very time step races this check, so the check 1 ps after
+      // the fall stands in for it.
+      if (reset_acted && !bus.rst_n && core_reset_time < $realtime) begin
         if (bus.desc_ready !== 1'b0) fail("desc_ready is high in core reset");
         if (bus.vout_valid !== 1'b0) fail("vout_valid is high in core reset");
       end
@@ -762,7 +771,8 @@
       if (!bus.rst_n || !bus.csr_rst_n) csr_reset_since = 1;
       if (!bus.rst_n) core_ready_csr_cycle = csr_cycle;
       if (csr_reset_acted) begin
-        if ((!bus.rst_n || !bus.csr_rst_n) && bus.csr_ack !== 1'b0) fail("csr_ack is high in reset");
+        if (((!bus.rst_n && core_reset_time < $realtime) || (!bus.csr_rst_n && csr_reset_time < $realtime)) && bus.csr_ack !== 1'b0)
+          fail("csr_ack is high in reset");
         if (bus.csr_ack === 1'b1 && !csr_last_ack && bus.csr_req !== 1'b1) fail("csr_ack rose with no request");
         if (bus.csr_ack === 1'b0 && csr_last_ack && bus.csr_req === 1'b1 && !csr_reset_since) fail("csr_ack fell while the request was high");
       end
@@ -813,6 +823,7 @@
       csr_busy = 0;
       csr_ack_time = 0;
       core_reset_time = 0;
+      csr_reset_time = 0;
       revision_id = ID_BASE;
       seed = 1;
       void'($value$plusargs("seed=%d", seed));
@@ -825,17 +836,33 @@
       registers_csr_reset();
     endfunction
 
+    // tests of one run, named with commas between them
+    function void split_names(string names, ref string list[$]);
+      int start = 0;
+      list.delete();
+      for (int i = 0; i <= names.len(); i++) begin
+        if (i == names.len() || names[i] == ",") begin
+          if (i > start) list.push_back(names.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+    endfunction
+
     // a run that outlives its budget of simulated time has hung
     task watchdog();
-      real limit_us;
-      case (test_name)
-        "workload": limit_us = 100;
-        "maps": limit_us = 250;
-        "csr": limit_us = 200;
-        "reset_min": limit_us = 150;
-        "random": limit_us = 400;
-        default: limit_us = 100;
-      endcase
+      real limit_us = 0;
+      string names[$];
+      split_names(test_name, names);
+      foreach (names[i]) begin
+        case (names[i])
+          "workload": limit_us += 100;
+          "maps": limit_us += 250;
+          "csr": limit_us += 200;
+          "reset_min": limit_us += 150;
+          "random": limit_us += 400;
+          default: limit_us += 100;
+        endcase
+      end
       void'($value$plusargs("limit_us=%f", limit_us));
       #(limit_us * 1000.0);
       fail($sformatf("watchdog: the run took over %0.0f us of simulated time", limit_us));
@@ -846,13 +873,14 @@
       fork watchdog(); join_none
       power_on();
       read_revision();
-      run_test(test_name);
+      run_tests(test_name);
       wait_cycles(20);
       finish_run();
     endtask
 
     `include "ppe_tb_stimulus.svh"
     `include "ppe_tb_tests.svh"
+    `include "ppe_tb_atomics.svh"
   endclass
 endpackage
 
--- /dev/null
+++ b/tb/ppe_tb_atomics.svh
@@ -0,0 +1,622 @@
+  // Map atomics of the final revision
+
+    // Atomic programs of four passes on the script tile. Pass p runs its opcode when bit 12+p of the length
+    // is set, keyed on the flow hash (R2), with bytes 16 to 23 as operand (R3) and bytes 24 to 31 as the
+    // comparand in the destination (R0). It records the map flag in bit p of R1 and stores R0 at byte 32+8p.
+    // A late program writes the comparand in the map tile's own ALU step, an early one two tiles before.
+    int atomic_ops[ATOMIC_PROGRAMS][ATOMIC_PASSES];
+    bit atomic_late[ATOMIC_PROGRAMS];
+
+    // slots of a burst, relative to its start, and its packets
+    bit slot_taken[int];
+    tb_packet burst[$];
+    int burst_program;
+    int atomic_bucket;
+
+    // what the atomics did, from the model's runs
+    int atomic_found[16];
+    int atomic_adjacent[16];
+    int compare_hits;
+    int compare_misses;
+
+    function void atomic_words(ref ppe_word words[TILES], input int pass, int opcode, bit late, int next);
+      clear_words(words);
+      words[0].load(8, BASE_ABS, late ? 16 : 24);
+      words[0].op(0, OP_MOV, late ? 3 : 0, SRC_FIELD);
+      words[1].op(0, OP_TEST, 1, SRC_IMM, 0, 32'(1 << (12 + pass)));
+      words[SCRIPT_TILE].load(8, BASE_ABS, late ? 24 : 16);
+      words[SCRIPT_TILE].op(0, OP_MOV, late ? 0 : 3, SRC_FIELD);
+      words[SCRIPT_TILE].map(opcode, 2, 3, 0, PRED_SET);
+      words[3].op(0, OP_OR, 1, SRC_IMM, 0, 32'(1 << pass), PRED_SET);
+      words[3].store(8, BASE_ABS, 32 + 8 * pass, 0);
+      if (next < 0) words[3].finish();
+      else words[3].go(next);
+    endfunction
+
+    // Opcodes 4 to 7 leave flag and destination alone. Opcodes 14 and 15 abort whatever their predicate, so
+    // their word's store and every later map operation and store are dropped.
+    function void reserved_words(ref ppe_word words[TILES], input bit second);
+      clear_words(words);
+      words[0].op(0, OP_TEST, 1, SRC_IMM, 0, 32'h8000);
+      if (!second) begin
+        words[0].map(7, 2, 3, 1, PRED_ALWAYS);
+        words[1].map(MAP_UPDATE, 2, 1, 0, PRED_SET);
+        words[1].store(8, BASE_ABS, 40, 1);
+        words[2].op(0, OP_MOV, 0, SRC_IMM, 0, XDP_TX);
+        words[2].store(2, BASE_ABS, 48, 1);
+        words[2].map(14, 2, 1, 0, PRED_NEVER);
+        words[3].map(MAP_UPDATE, 2, 1, 0, PRED_ALWAYS);
+        words[3].store(8, BASE_ABS, 56, 0);
+      end else begin
+        words[0].map(4, 2, 3, 1, PRED_SET);
+        words[1].op(0, OP_OR, 1, SRC_IMM, 0, 1, PRED_SET);
+        words[1].store(8, BASE_ABS, 40, 1);
+        words[1].map(5, 2, 3, 1, PRED_ALWAYS);
+        words[2].op(0, OP_OR, 1, SRC_IMM, 0, 2, PRED_SET);
+        words[2].store(8, BASE_ABS, 48, 1);
+        words[2].map(6, 2, 3, 1, PRED_CLEAR);
+        words[3].op(0, OP_OR, 1, SRC_IMM, 0, 4, PRED_SET);
+        words[3].store(8, BASE_ABS, 56, 1);
+        words[3].map(15, 2, 1, 0, PRED_SET);
+      end
+      words[3].finish();
+    endfunction
+
+    // Compare-exchange on the map of one tile in three passes: operand (R3) and comparand (R0) loaded from
+    // bytes 16 and 24, the operation, then the old value stored at byte 32. Word TILES is the common last pass.
+    function void compare_words(ref ppe_word words[TILES], input int tile);
+      clear_words(words);
+      if (tile == TILES) begin
+        words[0].store(8, BASE_ABS, 32, 0);
+        words[3].finish();
+        return;
+      end
+      words[0].load(8, BASE_ABS, 16);
+      words[0].op(0, OP_MOV, 3, SRC_FIELD);
+      words[1].load(8, BASE_ABS, 24);
+      words[1].op(0, OP_MOV, 0, SRC_FIELD);
+      words[3].go(PROGRAM_COMPARE_TILE + TILES + 1 + tile);
+    endfunction
+
+    // Words are written tile by tile, so that most of them change few data registers.
+    task load_atomic_programs_final();
+      ppe_word plan[$][TILES];
+      int addrs[$];
+      ppe_word words[TILES];
+      atomic_ops[0] = '{MAP_UPDATE, MAP_DELETE, MAP_FETCH_ADD, MAP_CMP_EXCHANGE};
+      atomic_ops[1] = '{MAP_UPDATE, MAP_DELETE, MAP_FETCH_AND, MAP_FETCH_OR};
+      atomic_ops[2] = '{MAP_UPDATE, MAP_DELETE, MAP_EXCHANGE, MAP_FETCH_XOR};
+      atomic_ops[3] = '{MAP_UPDATE, MAP_CMP_EXCHANGE, MAP_FETCH_XOR, MAP_FETCH_ADD};
+      for (int n = 0; n < ATOMIC_PROGRAMS; n++) begin
+        atomic_late[n] = n % 2 == 0;
+        for (int p = 0; p < ATOMIC_PASSES; p++) begin
+          int addr = PROGRAM_ATOMIC_SET + ATOMIC_PASSES * n + p;
+          atomic_words(words, p, atomic_ops[n][p], atomic_late[n], p + 1 < ATOMIC_PASSES ? addr + 1 : -1);
+          plan.push_back(words);
+          addrs.push_back(addr);
+        end
+      end
+      atomic_words(words, 0, MAP_FETCH_ADD, 1, -1);
+      plan.push_back(words);
+      addrs.push_back(PROGRAM_ATOMIC_ONE);
+      atomic_words(words, 0, MAP_EXCHANGE, 0, -1);
+      plan.push_back(words);
+      addrs.push_back(PROGRAM_ATOMIC_ONE + 1);
+      for (int n = 0; n < 2; n++) begin
+        reserved_words(words, n);
+        plan.push_back(words);
+        addrs.push_back(PROGRAM_RESERVED + n);
+      end
+      for (int tile = 0; tile <= TILES; tile++) begin
+        compare_words(words, tile);
+        plan.push_back(words);
+        addrs.push_back(PROGRAM_COMPARE_TILE + tile);
+        if (tile == TILES) break;
+        clear_words(words);
+        words[tile].map(MAP_CMP_EXCHANGE, 2, 3, 0, PRED_ALWAYS);
+        words[3].go(PROGRAM_COMPARE_TILE + TILES);
+        plan.push_back(words);
+        addrs.push_back(PROGRAM_COMPARE_TILE + TILES + 1 + tile);
+      end
+      for (int tile = 0; tile < TILES; tile++) foreach (plan[i]) put_word(tile, addrs[i], plan[i][tile]);
+    endtask
+
+    // a frame whose flow hash is the key, with operand, comparand and the enabled pass in its length
+    function tb_packet atomic_packet(bit [15:0] key, value_t operand, value_t comparand, int pass);
+      bit [7:0] frame[$];
+      bit [15:0] length = 16'(below(512) << 3);
+      ethernet(frame, 0, 16'h88B5);
+      push_random(frame, 2);
+      push_bytes(frame, operand, 8);
+      push_bytes(frame, comparand, 8);
+      push_random(frame, 32);
+      force_flow(frame, key);
+      if (pass >= 0) length[12 + pass] = 1'b1;
+      return frame_packet(frame, length);
+    endfunction
+
+    // a packet's passes take the slots first + k * loop; none may be taken already
+    function bit slots_free(int pass, int slot);
+      int first = slot - pass * loop_cycles;
+      for (int k = 0; k < ATOMIC_PASSES; k++) if (slot_taken.exists(first + k * loop_cycles)) return 0;
+      return 1;
+    endfunction
+
+    function void place(tb_packet packet, int pass, int slot);
+      int first = slot - pass * loop_cycles;
+      for (int k = 0; k < ATOMIC_PASSES; k++) slot_taken[first + k * loop_cycles] = 1;
+      packet.offer_cycle = first;
+    endfunction
+
+    function value_t atomic_operand(int opcode);
+      case (opcode)
+        MAP_FETCH_AND: return random64() | random64();
+        MAP_FETCH_OR: return random64() & random64() & random64();
+        MAP_FETCH_ADD: return chance(20) ? 64'hFFFF_FFFF_FFFF_FFFF : chance(20) ? value_t'(below(1000)) : random64();
+        default: return random64();
+      endcase
+    endfunction
+
+    // equal to the entry's value about half the time, else one bit off or unrelated
+    function value_t atomic_comparand(value_t current);
+      if (chance(50)) return current;
+      if (chance(50)) return current ^ (64'd1 << below(64));
+      return random64();
+    endfunction
+
+    // an operand that leaves the value as it is, so that the operation reads the entry
+    function value_t probe_operand(int opcode, value_t current, output value_t comparand);
+      comparand = ~current;
+      case (opcode)
+        MAP_FETCH_AND: return 64'hFFFF_FFFF_FFFF_FFFF;
+        MAP_EXCHANGE: return current;
+        MAP_CMP_EXCHANGE: return random64();
+        default: return 0;
+      endcase
+    endfunction
+
+    function void apply_op(ppe_map map, int opcode, value_t key, value_t operand, value_t comparand);
+      value_t old;
+      case (opcode)
+        MAP_UPDATE: void'(map.update(key, operand, old));
+        MAP_DELETE: void'(map.delete(key, old));
+        default: void'(map.atomic(opcode, key, operand, comparand, old));
+      endcase
+    endfunction
+
+    // the pass of a program that runs an opcode
+    function int pass_of(int set_index, int opcode);
+      for (int p = 0; p < ATOMIC_PASSES; p++) if (atomic_ops[set_index][p] == opcode) return p;
+      return -1;
+    endfunction
+
+    // the loop from the latencies of one and four passes, with no map operation enabled
+    task calibrate_atomic_loop();
+      int latency[2];
+      int starts[2] = '{PROGRAM_ATOMIC_ONE, PROGRAM_ATOMIC_SET};
+      foreach (starts[run]) begin
+        set_start(starts[run]);
+        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
+          tb_packet packet = atomic_packet(16'h7E00 + 16'(2 * run + repeat_index), 0, 0, -1);
+          int measured;
+          send_all('{packet});
+          measured = int'(packet.verdict_cycle - packet.accept_cycle);
+          if (repeat_index == 1 && measured != latency[run]) fail($sformatf("latency varies in an idle pipeline: %0d and %0d", latency[run], measured));
+          latency[run] = measured;
+        end
+      end
+      loop_cycles = (latency[1] - latency[0]) / (ATOMIC_PASSES - 1);
+      $display("atomics: one pass %0d cycles, four passes %0d cycles, loop %0d cycles", latency[0], latency[1], loop_cycles);
+      if ((latency[1] - latency[0]) % (ATOMIC_PASSES - 1) != 0 || loop_cycles < 20 || loop_cycles > 60) begin
+        fail($sformatf("recirculation loop of %0d cycles is not usable for slot placement", loop_cycles));
+        loop_cycles = 36;
+      end
+    endtask
+
+    // Offers the burst so that every packet is taken in its planned cycle, then runs the model in slot order.
+    task send_burst(string name);
+      tb_packet ordered[$];
+      longint lowest = 0;
+      longint base;
+      int slipped = 0;
+
+      // in order of the first slot
+      foreach (burst[i]) begin
+        int at = ordered.size();
+        while (at > 0 && ordered[at - 1].offer_cycle > burst[i].offer_cycle) at--;
+        ordered.insert(at, burst[i]);
+      end
+      if (ordered.size() > 0) lowest = ordered[0].offer_cycle;
+      base = cycle + 20 - lowest;
+      auto_expect = 0;
+      foreach (ordered[i]) begin
+        ordered[i].offer_cycle += base;
+        offer(ordered[i]);
+      end
+      wait_drained(8000, name);
+      auto_expect = 1;
+      foreach (ordered[i]) if (ordered[i].accept_cycle != ordered[i].offer_cycle) slipped++;
+      if (slipped > 0) fail($sformatf("atomics, %s: %0d of %0d descriptors not taken in their planned cycle", name, slipped, ordered.size()));
+      run_by_slots(ordered, loop_cycles);
+      foreach (ordered[i]) begin
+        check_late(ordered[i]);
+        tally(ordered[i]);
+      end
+      if (errors > 0) $display("atomics: %s", name);
+      burst.delete();
+      slot_taken.delete();
+    endtask
+
+    function void tally(tb_packet packet);
+      for (int p = 0; p < ATOMIC_PASSES; p++) begin
+        int opcode = atomic_ops[burst_program][p];
+        if (!packet.length[12 + p] || !packet.regs[1][p]) continue;
+        atomic_found[opcode]++;
+        if (opcode == MAP_CMP_EXCHANGE) begin
+          if (get_field(packet.header, 32 + 8 * p, 8) == get_field(packet.original, 24, 8)) compare_hits++;
+          else compare_misses++;
+        end
+      end
+    endfunction
+
+    // A burst of one operation in every slot on the entries of one bucket: all on one entry with a single
+    // pass, else most on the first of three keys with any pass. An insert two slots ahead makes the first
+    // key present, and after the burst an operation that changes nothing reads it back.
+    task atomic_stream(int set_index, int only_pass, int count, string name);
+      int bucket = atomic_bucket++;
+      bit [15:0] keys[3];
+      ppe_map scratch;
+      int last = -1;
+      value_t current;
+      value_t comparand;
+      value_t operand;
+      tb_packet packet;
+      int probe_pass;
+      int probe_slot;
+      foreach (keys[i]) keys[i] = hash_in_bucket(bucket, 1 + i);
+      set_start(PROGRAM_ATOMIC_SET + ATOMIC_PASSES * set_index);
+      burst_program = set_index;
+      scratch = model.maps[SCRIPT_TILE].copy();
+
+      operand = wide_value();
+      packet = atomic_packet(keys[0], operand, random64(), 0);
+      place(packet, 0, -2);
+      burst.push_back(packet);
+      apply_op(scratch, MAP_UPDATE, flow_key(keys[0]), operand, 0);
+
+      for (int i = 0; i < count; i++) begin
+        int pass = only_pass >= 0 ? only_pass : below(ATOMIC_PASSES);
+        int opcode = atomic_ops[set_index][pass];
+        int which = only_pass >= 0 || chance(70) ? 0 : chance(70) ? 1 : 2;
+        value_t key = flow_key(keys[which]);
+        bit present = scratch.lookup(key, current);
+        operand = atomic_operand(opcode);
+        comparand = atomic_comparand(current);
+        packet = atomic_packet(keys[which], operand, comparand, pass);
+        if (!slots_free(pass, i)) fail($sformatf("atomics, %s: slot %0d taken twice", name, i));
+        place(packet, pass, i);
+        burst.push_back(packet);
+        if (present && which == last && opcode >= MAP_FETCH_ADD) atomic_adjacent[opcode]++;
+        last = which;
+        apply_op(scratch, opcode, key, operand, comparand);
+      end
+
+      // read back without a change
+      probe_pass = only_pass >= 0 ? only_pass : ATOMIC_PASSES - 1;
+      probe_slot = count + 1;
+      while (!slots_free(probe_pass, probe_slot)) probe_slot++;
+      void'(scratch.lookup(flow_key(keys[0]), current));
+      operand = probe_operand(atomic_ops[set_index][probe_pass], current, comparand);
+      packet = atomic_packet(keys[0], operand, comparand, probe_pass);
+      place(packet, probe_pass, probe_slot);
+      burst.push_back(packet);
+      send_burst(name);
+      if (only_pass >= 0) check_keys(SCRIPT_TILE, '{flow_key(keys[0])});
+      else check_keys(SCRIPT_TILE, '{flow_key(keys[0]), flow_key(keys[1]), flow_key(keys[2])});
+    endtask
+
+    // Places two packets at the given distance, at or after the slot, and moves the slot past them.
+    function void pair_at(ref int slot, input int distance, ref ppe_map scratch,
+                          input bit [15:0] key_a, int opcode_a, bit [15:0] key_b, int opcode_b);
+      int pass_a = pass_of(burst_program, opcode_a);
+      int pass_b = pass_of(burst_program, opcode_b);
+      bit [15:0] keys[2] = '{key_a, key_b};
+      int passes[2] = '{pass_a, pass_b};
+      forever begin
+        bit clash = 0;
+        int first_a = slot - pass_a * loop_cycles;
+        int first_b = slot + distance - pass_b * loop_cycles;
+        if (!slots_free(pass_a, slot) || !slots_free(pass_b, slot + distance)) clash = 1;
+        for (int k = 0; k < ATOMIC_PASSES && !clash; k++)
+          for (int m = 0; m < ATOMIC_PASSES; m++) if (first_a + k * loop_cycles == first_b + m * loop_cycles) clash = 1;
+        if (!clash) break;
+        slot++;
+      end
+      for (int n = 0; n < 2; n++) begin
+        int opcode = atomic_ops[burst_program][passes[n]];
+        value_t key = flow_key(keys[n]);
+        value_t current;
+        value_t operand = opcode == MAP_UPDATE ? wide_value() : atomic_operand(opcode);
+        value_t comparand;
+        tb_packet packet;
+        void'(scratch.lookup(key, current));
+        comparand = atomic_comparand(current);
+        packet = atomic_packet(keys[n], operand, comparand, passes[n]);
+        place(packet, passes[n], slot + n * distance);
+        burst.push_back(packet);
+        apply_op(scratch, opcode, key, operand, comparand);
+      end
+      slot += distance + 5;
+    endfunction
+
+    function void probe_at(ref int slot, ref ppe_map scratch, input bit [15:0] key, int opcode);
+      int pass = pass_of(burst_program, opcode);
+      value_t current;
+      value_t comparand;
+      value_t operand;
+      tb_packet packet;
+      while (!slots_free(pass, slot)) slot++;
+      void'(scratch.lookup(flow_key(key), current));
+      operand = opcode == MAP_UPDATE ? wide_value() : probe_operand(opcode, current, comparand);
+      packet = atomic_packet(key, operand, comparand, pass);
+      place(packet, pass, slot);
+      burst.push_back(packet);
+      apply_op(scratch, opcode, flow_key(key), operand, comparand);
+      slot += 5;
+    endfunction
+
+    // An atomic beside an insert or delete of its bucket at distances 1 to 4, in both orders, one bucket for
+    // each distance. The inserts that the atomic follows land in each of the four ways in turn: p in way 1,
+    // k in way 2, m in way 0 once n has left it, and q in way 3. The last insert finds the bucket full.
+    task atomic_pairs(int set_index, int opcode);
+      ppe_map scratch;
+      int slot = 0;
+      string name = $sformatf("pairs of opcode %0d with inserts and deletes", opcode);
+      set_start(PROGRAM_ATOMIC_SET + ATOMIC_PASSES * set_index);
+      burst_program = set_index;
+      scratch = model.maps[SCRIPT_TILE].copy();
+      for (int distance = 1; distance <= 4; distance++) begin
+        int bucket = atomic_bucket++;
+        bit [15:0] n = hash_in_bucket(bucket, 1);
+        bit [15:0] p = hash_in_bucket(bucket, 2);
+        bit [15:0] k = hash_in_bucket(bucket, 3);
+        bit [15:0] m = hash_in_bucket(bucket, 4);
+        bit [15:0] q = hash_in_bucket(bucket, 5);
+        probe_at(slot, scratch, n, MAP_UPDATE);
+        pair_at(slot, distance, scratch, p, MAP_UPDATE, p, opcode);
+        pair_at(slot, distance, scratch, k, MAP_UPDATE, k, opcode);
+        pair_at(slot, distance, scratch, k, opcode, k, MAP_DELETE);
+        pair_at(slot, distance, scratch, k, opcode, k, MAP_UPDATE);
+        pair_at(slot, distance, scratch, k, MAP_DELETE, k, opcode);
+        pair_at(slot, distance, scratch, n, opcode, k, MAP_UPDATE);
+        pair_at(slot, distance, scratch, n, MAP_DELETE, k, opcode);
+        pair_at(slot, distance, scratch, m, MAP_UPDATE, m, opcode);
+        pair_at(slot, distance, scratch, q, MAP_UPDATE, q, opcode);
+        pair_at(slot, distance, scratch, k, opcode, n, MAP_UPDATE);
+
+        // read back without a change
+        probe_at(slot, scratch, k, opcode);
+        probe_at(slot, scratch, m, opcode);
+        probe_at(slot, scratch, p, opcode);
+        probe_at(slot, scratch, q, opcode);
+        probe_at(slot, scratch, n, opcode);
+      end
+      send_burst(name);
+    endtask
+
+    // A register-port command among one-pass atomics on its entry, one packet in every slot. The command
+    // takes some slot between its request and its acknowledgement; the packets ahead of it must show the
+    // entry without it and those behind with it, and its own result must show every packet ahead.
+    task atomic_race_round(host_command_t command, int set_index, bit [15:0] key, bit [15:0] other);
+      tb_packet packets[$];
+      ppe_map start = model.maps[SCRIPT_TILE].copy();
+      ppe_map prefix;
+      int first_packet = accepted_list.size();
+      int low = 0;
+      int high;
+      int placed = -1;
+      bit [31:0] low_word;
+      bit [31:0] high_word;
+      longint begin_cycle;
+
+      set_start(set_index);
+      if (reg_map_key_lo != command.key[31:0]) reg_write(REG_MAP_KEY_LO, command.key[31:0]);
+      if (reg_map_key_hi != command.key[63:32]) reg_write(REG_MAP_KEY_HI, command.key[63:32]);
+      if (command.opcode == MAP_UPDATE) begin
+        reg_write(REG_MAP_VALUE_LO, command.value[31:0]);
+        reg_write(REG_MAP_VALUE_HI, command.value[63:32]);
+      end
+
+      auto_expect = 0;
+      begin_cycle = cycle + 4;
+      for (int i = 0; i < 160; i++) begin
+        tb_packet packet = atomic_packet(chance(85) ? key : other, atomic_operand(MAP_FETCH_ADD), random64(), 0);
+        packet.offer_cycle = begin_cycle + i;
+        offer(packet);
+      end
+      wait_cycles(10 + below(50));
+      command.request_cycle = cycle;
+      csr_write(REG_MAP_CMD, 32'(command.opcode) | (32'(SCRIPT_TILE) << 4));
+
+      // the clk cycle in which csr_ack rose, or one before
+      command.ack_cycle = cycle - longint'($ceil(($realtime - csr_ack_time) / period_ns));
+      csr_read(REG_MAP_STATUS, command.status);
+      csr_read(REG_MAP_RESULT_LO, low_word);
+      csr_read(REG_MAP_RESULT_HI, high_word);
+      command.result = {high_word, low_word};
+      reg_map_status = command.status;
+      {reg_map_result_hi, reg_map_result_lo} = command.result;
+      wait_drained(5000, "with a register-port command among atomics");
+      auto_expect = 1;
+      for (int i = first_packet; i < accepted_list.size(); i++) packets.push_back(accepted_list[i]);
+
+      // packets taken well before the request go ahead of the command, those taken once csr_ack rose behind
+      high = packets.size();
+      foreach (packets[i]) begin
+        if (packets[i].accept_cycle + 12 < command.request_cycle) low = i + 1;
+        if (packets[i].accept_cycle > command.ack_cycle && high == packets.size()) high = i;
+      end
+      prefix = start.copy();
+      for (int q = 0; q <= high; q++) begin
+        if (q >= low) begin
+          ppe_map trial = prefix.copy();
+          ppe_map saved = model.maps[SCRIPT_TILE];
+          value_t result;
+          int status;
+          bit good;
+          model.maps[SCRIPT_TILE] = trial;
+          status = model.host_map(command.opcode, SCRIPT_TILE, command.key, command.value, result);
+          model.maps[SCRIPT_TILE] = saved;
+          good = status == int'(command.status) && result == command.result;
+          for (int i = q; i < packets.size() && good; i++) good = apply_packet(packets[i], trial);
+          if (good) begin
+            placed = q;
+            model.maps[SCRIPT_TILE] = trial;
+            break;
+          end
+        end
+        if (q == packets.size() || !apply_packet(packets[q], prefix)) break;
+      end
+      if (placed < 0) begin
+        fail($sformatf("map command %0d on key %016h (status %0d, result %016h) fits no place among %0d atomics, requested after packet %0d, acknowledged prefix packet %0d",
+                       command.opcode, command.key, command.status, command.result, packets.size(), low, high));
+        model.maps[SCRIPT_TILE] = start;
+        foreach (packets[i]) void'(apply_packet(packets[i], model.maps[SCRIPT_TILE]));
+        return;
+      end
+      foreach (packets[i]) begin
+        if (packets[i].received) begin
+          packets[i].expected = 1;
+          verdicts_checked++;
+        end
+      end
+      $display("atomics: map command %0d placed after %0d of %0d atomics (bounds %0d to %0d)", command.opcode, placed,
+               packets.size(), low, high);
+    endtask
+
+    task atomic_races();
+      int bucket = atomic_bucket++;
+      bit [15:0] key = hash_in_bucket(bucket, 1);
+      bit [15:0] other = hash_in_bucket(bucket, 2);
+      host_command_t commands[$];
+      host_map(MAP_UPDATE, SCRIPT_TILE, flow_key(key), wide_value());
+      host_map(MAP_UPDATE, SCRIPT_TILE, flow_key(other), wide_value());
+      commands.push_back('{MAP_UPDATE, flow_key(key), wide_value(), 0, 0, 0, 0});
+      commands.push_back('{MAP_LOOKUP, flow_key(key), 0, 0, 0, 0, 0});
+      commands.push_back('{MAP_UPDATE, flow_key(key), wide_value(), 0, 0, 0, 0});
+      commands.push_back('{MAP_DELETE, flow_key(key), 0, 0, 0, 0, 0});
+      commands.push_back('{MAP_UPDATE, flow_key(key), wide_value(), 0, 0, 0, 0});
+      commands.push_back('{MAP_UPDATE, flow_key(other), wide_value(), 0, 0, 0, 0});
+      commands.push_back('{MAP_DELETE, flow_key(other), 0, 0, 0, 0, 0});
+      commands.push_back('{MAP_UPDATE, flow_key(key), wide_value(), 0, 0, 0, 0});
+      foreach (commands[i]) atomic_race_round(commands[i], PROGRAM_ATOMIC_ONE + i % 2, key, other);
+      check_keys(SCRIPT_TILE, '{flow_key(key), flow_key(other)});
+    endtask
+
+    // opcodes 4 to 7, 14 and 15 in the final revision
+    task atomic_reserved();
+      tb_packet packets[$];
+      value_t keys[$];
+      for (int n = 0; n < 2; n++) begin
+        set_start(PROGRAM_RESERVED + n);
+        packets.delete();
+        for (int i = 0; i < 6; i++) begin
+          tb_packet packet = atomic_packet(16'h7D00 + 16'(8 * n + i), random64(), random64(), -1);
+          packet.length[15] = i % 2;
+          packets.push_back(packet);
+          if (n == 0) keys.push_back(flow_key(packet.flow()));
+        end
+        send_all(packets, 5000, "with reserved map opcodes");
+      end
+      check_keys(1, keys);
+      check_keys(3, keys);
+    endtask
+
+    // Compare-exchange on every tile's map, on entries of values v and ~v. Each entry first takes 64
+    // comparands one bit off its value, which all fail and change nothing, so their order does not matter.
+    // Then every entry succeeds once and fails once against a comparand that differs in every bit, so that
+    // each comparand bit is seen both ways in a match.
+    task atomic_compare_tiles();
+      for (int tile = 0; tile < TILES; tile++) begin
+        value_t keys[4];
+        value_t values[4];
+        value_t key_list[$];
+        tb_packet packets[$];
+        bit [15:0] flows[4];
+        foreach (flows[i]) begin
+          flows[i] = hash_in_bucket(atomic_bucket++, 1);
+          keys[i] = flow_key(flows[i]);
+          key_list.push_back(keys[i]);
+          values[i] = i % 2 ? ~values[i - 1] : wide_value();
+          host_map(MAP_UPDATE, tile, keys[i], values[i]);
+        end
+        set_start(PROGRAM_COMPARE_TILE + tile);
+
+        // one bit off
+        for (int bit_index = 0; bit_index < 64; bit_index++)
+          for (int i = 0; i < 2; i++)
+            packets.push_back(atomic_packet(flows[i], random64(), values[i] ^ (value_t'(1) << bit_index), -1));
+        send_all(packets, 8000, $sformatf("with compare-exchange one bit off on tile %0d", tile));
+        check_keys(tile, key_list);
+
+        // every bit matched, then every bit different
+        for (int round = 0; round < 2; round++) begin
+          packets.delete();
+          foreach (flows[i]) begin
+            value_t current;
+            value_t operand = random64();
+            bit hit = (i + round) % 2 == 0;
+            void'(model.maps[tile].lookup(keys[i], current));
+            packets.push_back(atomic_packet(flows[i], operand, hit ? current : ~current, -1));
+          end
+          send_all(packets, 5000, $sformatf("with compare-exchange on tile %0d", tile));
+          check_keys(tile, key_list);
+        end
+      end
+    endtask
+
+    task test_atomics();
+      int opcodes[6] = '{MAP_FETCH_ADD, MAP_FETCH_AND, MAP_FETCH_OR, MAP_FETCH_XOR, MAP_EXCHANGE, MAP_CMP_EXCHANGE};
+      int pure_program[6] = '{0, 1, 1, 2, 2, 0};
+      if (!model.final_revision) begin
+        fail("the atomics test needs the final revision");
+        return;
+      end
+      begin_load();
+      load_atomic_programs_final();
+      set_control(3'b000);
+      ready_mode = READY_HIGH;
+      atomic_bucket = 0;
+      compare_hits = 0;
+      compare_misses = 0;
+      foreach (atomic_found[i]) begin
+        atomic_found[i] = 0;
+        atomic_adjacent[i] = 0;
+      end
+      calibrate_atomic_loop();
+
+      // one operation on one entry in every slot, then mixed
+      foreach (opcodes[i]) begin
+        atomic_stream(pure_program[i], pass_of(pure_program[i], opcodes[i]), loop_cycles - 3,
+                      $sformatf("opcode %0d in every slot", opcodes[i]));
+      end
+      for (int round = 0; round < 2; round++) begin
+        for (int set_index = 0; set_index < ATOMIC_PROGRAMS; set_index++) begin
+          atomic_stream(set_index, -1, loop_cycles - 3, $sformatf("set_index %0d mixed in every slot", set_index));
+        end
+      end
+
+      foreach (opcodes[i]) atomic_pairs(pure_program[i], opcodes[i]);
+      atomic_races();
+      atomic_reserved();
+      atomic_compare_tiles();
+
+      $display("atomics: found entries for opcodes 8 to 13: %0d %0d %0d %0d %0d %0d, right behind one on the same entry: %0d %0d %0d %0d %0d %0d",
+               atomic_found[8], atomic_found[9], atomic_found[10], atomic_found[11], atomic_found[12], atomic_found[13],
+               atomic_adjacent[8], atomic_adjacent[9], atomic_adjacent[10], atomic_adjacent[11], atomic_adjacent[12],
+               atomic_adjacent[13]);
+      $display("atomics: compare-exchange %0d succeeded, %0d failed on a found entry", compare_hits, compare_misses);
+      foreach (opcodes[i]) if (atomic_adjacent[opcodes[i]] == 0) fail($sformatf("opcode %0d never ran right behind another operation on its entry", opcodes[i]));
+      if (compare_hits == 0 || compare_misses == 0) fail("compare-exchange did not both succeed and fail");
+      check_counters("after the atomics");
+    endtask
--- a/tb/ppe_tb_tests.svh
+++ b/tb/ppe_tb_tests.svh
@@ -1246,9 +1246,10 @@
       end
     endtask
 
-    // a random wait shorter than the span
+    // A random wait shorter than the span. It keeps 0.5% of the span clear of either end, because a reset
+    // that lands on a clock edge at the simulator's 1 ps resolution races the bench's checks at that edge.
     task random_phase(real span_ns);
-      real delay = span_ns * below(1000) / 1000.0 + 0.001;
+      real delay = span_ns * (0.005 + 0.99 * below(1000) / 1000.0);
       #(delay);
     endtask
 
@@ -1390,6 +1391,23 @@
       send_all(packets, 5000, "looking up every bucket");
     endtask
 
+    // Five keys of every bucket inserted on every tile, of which the fifth finds its bucket full, then all
+    // looked up. Run after a core reset, this shows that the reset leaves no way of any bucket taken.
+    task map_fill(bit insert);
+      tb_packet packets[$];
+      if (insert) begin
+        set_start(PROGRAM_SWEEP_INSERT);
+        for (int index = 1; index <= WAYS + 1; index++)
+          for (int b = 0; b < BUCKETS; b++) packets.push_back(make_packet(KIND_UDP4, 0, 5, hash_in_bucket(b, 100 + index), 1));
+        send_all(packets, 8000, "filling every bucket");
+        packets.delete();
+      end
+      set_start(PROGRAM_SWEEP_LOOKUP);
+      for (int index = 1; index <= WAYS + 1; index++)
+        for (int b = 0; b < BUCKETS; b++) packets.push_back(make_packet(KIND_TCP4, 0, 5, hash_in_bucket(b, 100 + index), 1));
+      send_all(packets, 8000, "looking up every key of a full map");
+    endtask
+
     task test_reset_core();
       load_reset_programs();
       load_sweep_programs();
@@ -1401,6 +1419,13 @@
       random_phase(period_ns);
       core_reset_now(16);
       map_sweep(0);
+
+      // every bucket takes four entries after the reset, and the next reset empties the full map
+      map_fill(1);
+      @(posedge bus.clk);
+      random_phase(period_ns);
+      core_reset_now(16);
+      map_fill(0);
       reset_core_traffic();
       reset_core_access();
       reset_core_pending();
@@ -1762,6 +1787,14 @@
         "reset_csr": test_reset_csr();
         "reset_min": test_reset_min();
         "random": test_random();
+        "atomics": test_atomics();
         default: fail($sformatf("no test named %s", name));
       endcase
     endtask
+
+    task run_tests(string names);
+      string list[$];
+      split_names(names, list);
+      if (list.size() == 0) fail("no test named");
+      foreach (list[i]) run_test(list[i]);
+    endtask
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -15,12 +15,12 @@
   [checksum]="+test=checksum"
   [csr]="+test=csr"
   [reset_core]="+test=reset_core"
-  [reset_csr]="+test=reset_csr"
-  [reset_min]="+test=reset_min"
+  [resets]="+test=reset_csr,reset_min"
   [random1]="+test=random +seed=1"
   [random2]="+test=random +seed=2"
+  [atomics]="+test=atomics"
 )
-order="workload maps order backpressure abort checksum csr reset_core reset_csr reset_min random1 random2"
+order="workload maps order backpressure abort checksum csr reset_core resets random1 random2 atomics"
 
 wanted=${1:-all}
 if [ "$wanted" != all ] && [ -z "${runs[$wanted]+set}" ]; then
