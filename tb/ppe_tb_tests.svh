  // Tests of the top-level testbench, one run each

    // shared steps

    task begin_load();
      set_control(reg_control[2:0] | 3'b001);
      wait_drained();
      reg_check(REG_STATUS, "before a microcode load");
    endtask

    task set_start(int addr);
      reg_write(REG_START_ADDR, 32'(addr));
    endtask

    task set_pass_limit(int limit);
      reg_write(REG_PASS_LIMIT, 32'(limit));
    endtask

    task send_all(tb_packet packets[$], int limit = 20000, string where = "");
      foreach (packets[i]) offer(packets[i]);
      wait_drained(limit, where);
    endtask

    task wait_offered(int limit = 20000);
      longint start = cycle;
      while (send_queue.size() > 0 || bus.desc_valid === 1'b1) begin
        @(posedge bus.clk);
        if (cycle - start > limit) begin
          fail($sformatf("descriptors not taken for %0d cycles", limit));
          send_queue.delete();
          return;
        end
      end
    endtask

    task check_counters(string where);
      reg_check(REG_VERDICTS, where);
      reg_check(REG_ABORTS, where);
      reg_check(REG_STATUS, where);
    endtask

    function value_t flow_key(bit [15:0] flow);
      return value_t'(flow);
    endfunction

    // verdicts checked after the traffic, against a model run in an order the test chooses
    function void check_late(tb_packet packet);
      if (!packet.received) return;
      packet.expected = 1;
      check_verdict(packet);
      if (packet.aborted) aborts_taken++;
    endfunction

    // Runs the model over packets pass by pass in the order their slots pass a tile. A packet's pass k takes
    // the slot k loops after its grant, which holds while the packets are alone in an idle pipeline.
    function void run_by_slots(tb_packet packets[$], int loop);
      forever begin
        int best = -1;
        longint best_slot = 0;
        foreach (packets[i]) begin
          longint slot;
          if (packets[i].done) continue;
          slot = packets[i].accept_cycle + longint'(packets[i].passes) * loop;
          if (best >= 0 && slot == best_slot) fail("two passes planned into one slot; the test's spacing is wrong");
          if (best < 0 || slot < best_slot) begin
            best = i;
            best_slot = slot;
          end
        end
        if (best < 0) break;
        void'(model.run_pass(packets[best]));
      end
    endfunction

    // ---------------------------------------------------------------- workload

    task test_workload();
      int packets = 6000;
      int first;
      int last;
      header_t flow_header[$];
      value_t keys[$];
      real mpps;

      void'($value$plusargs("packets=%d", packets));
      begin_load();
      load_counter_program(32'h70);
      set_control(3'b100);
      ready_mode = READY_HIGH;

      // flow i has hash {i, 4'h5}; counted flows (i mod 8 == 0) fill every bucket of tile 0 with four keys
      for (int i = 0; i < 4096; i++) begin
        tb_packet packet = minimum_frame(16'((i << 4) | 5));
        flow_header.push_back(packet.original);
      end
      for (int n = 0; n < packets; n++) offer(new_packet(flow_header[below(4096)], 16'd64));
      wait_drained(40 * packets, "in the workload");

      first = packets / 6;
      last = packets - packets / 6;
      mpps = verdict_rate(first, last);
      $display("workload: %0d packets over 4096 flows, verdicts %0d to %0d in %0d cycles", packets, first, last,
               last < verdict_cycles.size() ? verdict_cycles[last] - verdict_cycles[first] : 0);
      $display("FIGURE mpps %0.1f", mpps);

      // counters through the register port
      for (int i = 0; i < 16; i++) keys.push_back(flow_key(16'((below(512) << 7) | 5)));
      for (int i = 0; i < 4; i++) keys.push_back(flow_key(16'((below(4096) << 4) | 5 | 16'h10)));
      check_keys(COUNTER_TILE, keys);
      check_counters("after the workload");
    endtask

    // ---------------------------------------------------------------- maps

    int loop_cycles;
    int bucket_next;

    // the loop from one grant of a context to its next, from the latencies of one and three passes
    task calibrate_loop();
      int latency[2];
      for (int run = 0; run < 2; run++) begin
        tb_packet packet;
        set_start(run == 0 ? PROGRAM_LOOKUP : PROGRAM_SCRIPT);
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          int measured;
          packet = script_packet(16'h7F00 + 16'(2 * run + repeat_index), 0, 0, 0);
          send_all('{packet});
          measured = int'(packet.verdict_cycle - packet.accept_cycle);
          if (repeat_index == 1 && measured != latency[run]) fail($sformatf("latency varies in an idle pipeline: %0d and %0d", latency[run], measured));
          latency[run] = measured;
        end
      end
      if (latency[0] > ONE_PASS_LATENCY) fail($sformatf("one-pass latency %0d cycles, over %0d", latency[0], ONE_PASS_LATENCY));
      loop_cycles = (latency[1] - latency[0]) / 2;
      $display("maps: one pass %0d cycles, three passes %0d cycles, loop %0d cycles", latency[0], latency[1], loop_cycles);
      if ((latency[1] - latency[0]) % 2 != 0 || loop_cycles < 20 || loop_cycles > 60) begin
        fail($sformatf("recirculation loop of %0d cycles is not usable for slot placement", loop_cycles));
        loop_cycles = 36;
      end
    endtask

    // Two script packets whose map operations meet on one tile at the given distance in slots.
    task map_pair(string name, int distance, int pass_a, bit [7:0] ops_a, value_t key_a, value_t value_a,
                            int pass_b, bit [7:0] ops_b, value_t key_b, value_t value_b, value_t keys[$], int fill_bucket);
      tb_packet a = script_packet(16'h6000 + 16'(2 * bucket_next), key_a, value_a, ops_a);
      tb_packet b = script_packet(16'h6001 + 16'(2 * bucket_next), key_b, value_b, ops_b);
      int offset = (pass_a - pass_b) * loop_cycles + distance;
      longint base = cycle + 12;
      auto_expect = 0;
      if (offset >= 0) begin
        a.offer_cycle = base;
        b.offer_cycle = base + offset;
        offer(a);
        offer(b);
      end else begin
        b.offer_cycle = base;
        a.offer_cycle = base - offset;
        offer(b);
        offer(a);
      end
      wait_drained(5000, name);
      if (b.accept_cycle - a.accept_cycle != offset) begin
        $display("maps: %s at distance %0d was taken %0d cycles apart instead of %0d", name, distance,
                 b.accept_cycle - a.accept_cycle, offset);
      end
      auto_expect = 1;
      run_by_slots('{a, b}, loop_cycles);
      check_late(a);
      check_late(b);
      if (errors > 0) $display("maps: case %s, distance %0d", name, distance);
      check_keys(SCRIPT_TILE, keys);

      // room left in the bucket
      if (fill_bucket >= 0) begin
        for (int i = 0; i < 5; i++) host_map(MAP_UPDATE, SCRIPT_TILE, key_in_bucket(fill_bucket, 100 + i), wide_value());
      end
    endtask

    task map_distances();
      int distances[5] = '{1, 2, 3, 4, -1};
      foreach (distances[n]) begin
        int d = distances[n];
        int bucket;
        value_t k1;
        value_t k2;
        value_t k3;
        value_t k4;
        value_t k5;
        value_t v0;
        value_t v1;
        value_t v2;

        // update then lookup of one entry, which sits in way d-1 of its bucket
        bucket = bucket_next++;
        k1 = key_in_bucket(bucket, 1);
        v0 = wide_value();
        v1 = wide_value();
        for (int i = 1; i < d; i++) host_map(MAP_UPDATE, SCRIPT_TILE, key_in_bucket(bucket, 30 + i), wide_value());
        host_map(MAP_UPDATE, SCRIPT_TILE, k1, v0);
        map_pair("update, lookup", d, 1, 3'b010, k1, v1, 0, 3'b001, k1, 0, '{k1}, -1);

        // insert then lookup
        bucket = bucket_next++;
        k1 = key_in_bucket(bucket, 1);
        map_pair("insert, lookup", d, 1, 3'b010, k1, wide_value(), 0, 3'b001, k1, 0, '{k1}, -1);

        // delete then lookup, the entry in way 4-d
        bucket = bucket_next++;
        k1 = key_in_bucket(bucket, 1);
        for (int i = d > 0 ? d : 1; i < 4; i++) host_map(MAP_UPDATE, SCRIPT_TILE, key_in_bucket(bucket, 30 + i), wide_value());
        host_map(MAP_UPDATE, SCRIPT_TILE, k1, wide_value());
        map_pair("delete, lookup", d, 2, 3'b100, k1, 0, 0, 3'b001, k1, 0, '{k1}, -1);

        // two inserts of different keys into an empty bucket
        bucket = bucket_next++;
        k1 = key_in_bucket(bucket, 1);
        k2 = key_in_bucket(bucket, 2);
        map_pair("insert, insert", d, 1, 3'b010, k1, wide_value(), 1, 3'b010, k2, wide_value(), '{k1, k2}, bucket);

        if (d < 0) continue;

        // two updates of one entry
        bucket = bucket_next++;
        k1 = key_in_bucket(bucket, 1);
        host_map(MAP_UPDATE, SCRIPT_TILE, k1, wide_value());
        map_pair("update, update", d, 1, 3'b010, k1, wide_value(), 1, 3'b010, k1, wide_value(), '{k1}, bucket);

        // an insert right behind a delete in a full bucket
        bucket = bucket_next++;
        k1 = key_in_bucket(bucket, 1);
        k2 = key_in_bucket(bucket, 2);
        k3 = key_in_bucket(bucket, 3);
        k4 = key_in_bucket(bucket, 4);
        k5 = key_in_bucket(bucket, 5);
        host_map(MAP_UPDATE, SCRIPT_TILE, k1, wide_value());
        host_map(MAP_UPDATE, SCRIPT_TILE, k2, wide_value());
        host_map(MAP_UPDATE, SCRIPT_TILE, k3, wide_value());
        host_map(MAP_UPDATE, SCRIPT_TILE, k4, wide_value());
        map_pair("delete, insert, full bucket", d, 2, 3'b100, k2, 0, 1, 3'b010, k5, wide_value(), '{k1, k2, k3, k4, k5}, -1);

        // insert then delete of one entry
        bucket = bucket_next++;
        k1 = key_in_bucket(bucket, 1);
        map_pair("insert, delete", d, 1, 3'b010, k1, wide_value(), 2, 3'b100, k1, 0, '{k1}, bucket);

        // an update beside a lookup of another key of the bucket
        bucket = bucket_next++;
        k1 = key_in_bucket(bucket, 1);
        k2 = key_in_bucket(bucket, 2);
        host_map(MAP_UPDATE, SCRIPT_TILE, k2, wide_value());
        map_pair("insert, lookup of a neighbour", d, 1, 3'b010, k1, wide_value(), 0, 3'b001, k2, 0, '{k1, k2}, -1);

        // delete then insert of one entry
        bucket = bucket_next++;
        k1 = key_in_bucket(bucket, 1);
        host_map(MAP_UPDATE, SCRIPT_TILE, k1, wide_value());
        map_pair("delete, update", d, 2, 3'b100, k1, 0, 1, 3'b010, k1, wide_value(), '{k1}, bucket);

        // a lookup that follows both an update and a delete of its entry, in way 2
        bucket = bucket_next++;
        k1 = key_in_bucket(bucket, 1);
        v2 = wide_value();
        host_map(MAP_UPDATE, SCRIPT_TILE, key_in_bucket(bucket, 31), wide_value());
        host_map(MAP_UPDATE, SCRIPT_TILE, key_in_bucket(bucket, 32), wide_value());
        host_map(MAP_UPDATE, SCRIPT_TILE, k1, wide_value());
        map_pair("update and delete, lookup", d, 1, 3'b110, k1, v2, 0, 3'b001, k1, 0, '{k1}, -1);
      end
    endtask

    // pairs on the other tiles' maps: update then lookup, insert beside insert, delete then lookup
    task tile_pair(int tile, string name, int distance, int pass_a, bit [2:0] ops_a, bit [15:0] key_a,
                   int pass_b, bit [2:0] ops_b, bit [15:0] key_b, bit [15:0] check[$]);
      tb_packet a = tile_packet(key_a, ops_a);
      tb_packet b = tile_packet(key_b, ops_b);
      int offset = (pass_a - pass_b) * loop_cycles + distance;
      longint base = cycle + 12;
      auto_expect = 0;
      if (offset >= 0) begin
        a.offer_cycle = base;
        b.offer_cycle = base + offset;
        offer(a);
        offer(b);
      end else begin
        b.offer_cycle = base;
        a.offer_cycle = base - offset;
        offer(b);
        offer(a);
      end
      wait_drained(5000, name);
      auto_expect = 1;
      run_by_slots('{a, b}, loop_cycles);
      check_late(a);
      check_late(b);
      if (errors > 0) $display("maps: tile %0d, case %s, distance %0d", tile, name, distance);
      foreach (check[i]) host_map(MAP_LOOKUP, tile, flow_key(check[i]));
    endtask

    function bit [15:0] hash_in_bucket(int bucket, int index);
      return 16'((index << 7) | (bucket ^ index));
    endfunction

    task tile_distances();
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile == SCRIPT_TILE) continue;
        begin_load();
        load_tile_script(tile);
        set_start(PROGRAM_TILE_SCRIPT + 3 * tile);
        set_control(3'b000);
        for (int d = 1; d <= 4; d++) begin
          int bucket = 8 * tile + d;
          bit [15:0] k1 = hash_in_bucket(bucket, 1 + d);
          bit [15:0] k2 = hash_in_bucket(bucket, 9 + d);
          bit [15:0] k3 = hash_in_bucket(bucket, 17 + d);
          tile_pair(tile, "insert, lookup", d, 0, 3'b100, k1, 1, 3'b010, k1, '{});
          tile_pair(tile, "update, lookup", d, 0, 3'b100, k1, 1, 3'b010, k1, '{});
          tile_pair(tile, "insert, insert", d, 0, 3'b100, k2, 0, 3'b100, k3, '{k2, k3});
          if (d % 2) tile_pair(tile, "delete, lookup", d, 2, 3'b001, k1, 1, 3'b010, k1, '{k1});
        end
      end
    endtask

    // host map commands and their timing, for the races

    task race_command(ref host_command_t command);
      bit [31:0] low;
      bit [31:0] high;
      if (reg_map_key_lo != command.key[31:0]) reg_write(REG_MAP_KEY_LO, command.key[31:0]);
      if (reg_map_key_hi != command.key[63:32]) reg_write(REG_MAP_KEY_HI, command.key[63:32]);
      if (command.opcode == MAP_UPDATE) begin
        reg_write(REG_MAP_VALUE_LO, command.value[31:0]);
        reg_write(REG_MAP_VALUE_HI, command.value[63:32]);
      end
      command.request_cycle = cycle;
      csr_write(REG_MAP_CMD, 32'(command.opcode) | (32'(SCRIPT_TILE) << 4));
      command.ack_cycle = cycle;
      csr_read(REG_MAP_STATUS, command.status);
      csr_read(REG_MAP_RESULT_LO, low);
      csr_read(REG_MAP_RESULT_HI, high);
      command.result = {high, low};
      reg_map_status = command.status;
      {reg_map_result_hi, reg_map_result_lo} = command.result;
    endtask

    // runs a packet against the given map of the script tile, which it changes, and tells whether the verdict fits
    function bit apply_packet(tb_packet packet, ppe_map map);
      ppe_packet trial = packet.fresh();
      ppe_map saved = model.maps[SCRIPT_TILE];
      model.maps[SCRIPT_TILE] = map;
      model.run_packet(trial);
      model.maps[SCRIPT_TILE] = saved;
      return packet.compare(trial) == "";
    endfunction

    // Packet lookups of two keys while the host rewrites them. Packets change nothing, so each must see the
    // entries as left by some prefix of the host commands, the prefix never shrinking in arrival order.
    task race_lookups();
      int bucket = bucket_next++;
      value_t k1 = key_in_bucket(bucket, 1);
      value_t k2 = key_in_bucket(bucket, 2);
      host_command_t commands[5];
      ppe_map states[6];
      tb_packet packets[$];
      int version;
      int first_packet;

      host_map(MAP_UPDATE, SCRIPT_TILE, k1, wide_value());
      host_map(MAP_UPDATE, SCRIPT_TILE, k2, wide_value());
      set_start(PROGRAM_LOOKUP);
      commands[0] = '{MAP_UPDATE, k1, wide_value(), 0, 0, 0, 0};
      commands[1] = '{MAP_UPDATE, k1, wide_value(), 0, 0, 0, 0};
      commands[2] = '{MAP_DELETE, k1, 0, 0, 0, 0, 0};
      commands[3] = '{MAP_UPDATE, k2, wide_value(), 0, 0, 0, 0};
      commands[4] = '{MAP_UPDATE, k1, wide_value(), 0, 0, 0, 0};

      // expected host results and the map after each prefix
      states[0] = model.maps[SCRIPT_TILE].copy();
      foreach (commands[i]) begin
        value_t result;
        int status = model.host_map(commands[i].opcode, SCRIPT_TILE, commands[i].key, commands[i].value, result);
        commands[i].status = status;
        commands[i].result = result;
        states[i + 1] = model.maps[SCRIPT_TILE].copy();
      end

      auto_expect = 0;
      first_packet = accepted_list.size();
      for (int i = 0; i < 1200; i++) offer(script_packet(16'h4000 + 16'(i), chance(75) ? k1 : k2, 0, 3'b001));
      wait_cycles(40);
      foreach (commands[i]) begin
        host_command_t seen = commands[i];
        race_command(seen);
        if (seen.status != commands[i].status || seen.result != commands[i].result) begin
          fail($sformatf("host command %0d racing lookups: status %0d result %016h, expected %0d %016h", i, seen.status,
                         seen.result, commands[i].status, commands[i].result));
        end
        commands[i].request_cycle = seen.request_cycle;
        commands[i].ack_cycle = seen.ack_cycle;
      end
      wait_drained(20000, "racing lookups");
      auto_expect = 1;

      for (int i = first_packet; i < accepted_list.size(); i++) packets.push_back(accepted_list[i]);
      version = 0;
      foreach (packets[i]) begin
        tb_packet packet = packets[i];
        bit found = 0;
        for (int v = version; v <= 5; v++) begin
          // a packet taken after a command's acknowledgement must see it, one taken before its request must not
          if (v < 5 && packet.accept_cycle > commands[v].ack_cycle) continue;
          if (v > 0 && packet.accept_cycle + 8 < commands[v - 1].request_cycle) break;
          if (apply_packet(packet, states[v])) begin
            version = v;
            found = 1;
            packet.expected = 1;
            verdicts_checked++;
            break;
          end
        end
        if (!found) begin
          fail($sformatf("lookup %0d (%s) racing host commands matches no order; header word 40 %016h, queue %03h",
                         i, packet.describe(), get_field(packet.got_header, 40, 8), packet.got_queue));
          break;
        end
      end
      $display("maps: %0d lookups raced five host commands, last saw version %0d", packets.size(), version);
      check_keys(SCRIPT_TILE, '{k1, k2});
    endtask

    // Packet inserts into one bucket while the host updates and deletes there. The host commands are placed
    // among the packets in every way their timing allows, and one placement must explain every result.
    task race_inserts();
      int bucket = bucket_next++;
      value_t p[4];
      value_t h1 = key_in_bucket(bucket, 11);
      value_t h2 = key_in_bucket(bucket, 12);
      host_command_t commands[7];
      tb_packet packets[$];
      ppe_map start;
      ppe_map candidates[$];
      int positions[$];
      int first_packet;
      int low;
      int high;
      bit matched;
      value_t final_keys[$];

      foreach (p[i]) p[i] = key_in_bucket(bucket, i + 1);
      set_start(PROGRAM_UPDATE);
      commands[0] = '{MAP_UPDATE, h1, wide_value(), 0, 0, 0, 0};
      commands[1] = '{MAP_LOOKUP, p[1], 0, 0, 0, 0, 0};
      commands[2] = '{MAP_DELETE, p[0], 0, 0, 0, 0, 0};
      commands[3] = '{MAP_UPDATE, p[1], wide_value(), 0, 0, 0, 0};
      commands[4] = '{MAP_DELETE, h1, 0, 0, 0, 0, 0};
      commands[5] = '{MAP_UPDATE, h2, wide_value(), 0, 0, 0, 0};
      commands[6] = '{MAP_DELETE, p[2], 0, 0, 0, 0, 0};

      start = model.maps[SCRIPT_TILE].copy();
      auto_expect = 0;
      first_packet = accepted_list.size();
      for (int i = 0; i < 1000; i++) begin
        int which = i < 3 ? i : below(4);
        tb_packet packet = script_packet(16'h4800 + 16'(i), p[which], wide_value(), 3'b010);
        packet.offer_cycle = cycle + 2 * i;
        offer(packet);
      end
      wait_cycles(30);
      foreach (commands[i]) begin
        host_command_t command = commands[i];
        race_command(command);
        commands[i] = command;
      end
      wait_drained(20000, "racing inserts");
      auto_expect = 1;
      for (int i = first_packet; i < accepted_list.size(); i++) packets.push_back(accepted_list[i]);

      // placements, one command at a time, kept while they explain the results so far
      candidates.push_back(start);
      positions.push_back(0);
      foreach (commands[c]) begin
        ppe_map next_candidates[$];
        int next_positions[$];
        low = 0;
        high = packets.size();
        foreach (packets[i]) begin
          if (packets[i].accept_cycle + 8 < commands[c].request_cycle) low = i + 1;
          if (packets[i].accept_cycle > commands[c].ack_cycle && high == packets.size()) high = i;
        end
        foreach (candidates[n]) begin
          ppe_map state = candidates[n].copy();
          for (int q = positions[n]; q <= high; q++) begin
            if (q >= low) begin
              ppe_map trial = state.copy();
              ppe_map saved = model.maps[SCRIPT_TILE];
              value_t result;
              int status;
              bit duplicate = 0;
              model.maps[SCRIPT_TILE] = trial;
              status = model.host_map(commands[c].opcode, SCRIPT_TILE, commands[c].key, commands[c].value, result);
              model.maps[SCRIPT_TILE] = saved;
              if (status == int'(commands[c].status) && result == commands[c].result) begin
                foreach (next_candidates[m]) if (next_positions[m] == q && next_candidates[m].same_bucket(trial, bucket)) duplicate = 1;
                if (!duplicate) begin
                  next_candidates.push_back(trial);
                  next_positions.push_back(q);
                end
              end
            end
            if (q < packets.size() && !apply_packet(packets[q], state)) break;
          end
        end
        candidates = next_candidates;
        positions = next_positions;
        if (candidates.size() == 0) begin
          fail($sformatf("host command %0d racing inserts (status %0d, result %016h) fits no place among the packets",
                         c, commands[c].status, commands[c].result));
          break;
        end
      end

      // the packets after the last command, then the bucket's final contents
      foreach (p[i]) final_keys.push_back(p[i]);
      final_keys.push_back(h1);
      final_keys.push_back(h2);
      matched = 0;
      foreach (candidates[n]) begin
        ppe_map state = candidates[n];
        bit good = 1;
        for (int q = positions[n]; q < packets.size() && good; q++) good = apply_packet(packets[q], state);
        if (good) begin
          model.maps[SCRIPT_TILE] = state;
          matched = 1;
          break;
        end
      end
      if (!matched && candidates.size() > 0) fail("no placement of the host commands explains the packets' insert results");

      // every packet's verdict under the chosen order was compared above
      foreach (packets[i]) begin
        if (packets[i].received) begin
          packets[i].expected = 1;
          verdicts_checked++;
        end
      end
      $display("maps: %0d inserts raced seven host commands, %0d placements fit", packets.size(), candidates.size());
      check_keys(SCRIPT_TILE, final_keys);
    endtask

    // final revision: fetch-adds on one entry at distances of 1 to 4 slots must all count
    task map_fetch_adds();
      int bucket = bucket_next++;
      value_t key = key_in_bucket(bucket, 1);
      value_t neighbour = key_in_bucket(bucket, 2);
      longint start = cycle + 20;
      begin_load();
      load_fetch_add_program();
      set_start(PROGRAM_FETCH_ADD);
      set_control(3'b000);
      host_map(MAP_UPDATE, SCRIPT_TILE, key, wide_value());
      host_map(MAP_UPDATE, SCRIPT_TILE, neighbour, wide_value());
      for (int i = 0; i < 120; i++) begin
        tb_packet packet = script_packet(16'h5000 + 16'(i), chance(85) ? key : neighbour, random64(), 3'b001);
        start += 1 + (i < 40 ? 0 : below(4));
        packet.offer_cycle = start;
        offer(packet);
      end
      wait_drained(5000, "with fetch-adds on one entry");
      check_keys(SCRIPT_TILE, '{key, neighbour});
    endtask

    task test_maps();
      begin_load();
      load_script_programs();
      set_control(3'b000);
      ready_mode = READY_HIGH;
      bucket_next = 0;
      calibrate_loop();
      set_start(PROGRAM_SCRIPT);
      map_distances();
      tile_distances();
      race_lookups();
      race_inserts();
      if (model.final_revision) map_fetch_adds();
      check_counters("after the map tests");
    endtask

    // ---------------------------------------------------------------- order

    // a held flow passed by twenty others, with the loop program so that everything stays in flight
    task order_held_loop();
      tb_packet packets[$];
      value_t keys[$];
      bit [15:0] held_flow = 16'h2040;
      bit [31:0] status;
      begin_load();
      load_loop_program();
      set_start(PROGRAM_LOOP);
      set_pass_limit(40);
      set_control(3'b100);
      ready_mode = READY_HIGH;
      for (int i = 0; i < 3; i++) packets.push_back(make_packet(KIND_UDP4, 0, 5, held_flow, 1));
      for (int i = 1; i <= 20; i++) packets.push_back(make_packet(KIND_TCP4, 0, 5, held_flow ^ 16'(i), 1));
      foreach (packets[i]) offer(packets[i]);
      wait_offered();
      wait_cycles(30);

      // everything granted but the two held packets, and nothing finished
      csr_read(REG_STATUS, status);
      if (status != ((2 << 8) | 21)) fail($sformatf("STATUS reads %08h with 21 packets circulating and 2 held, expected %08h", status, (2 << 8) | 21));
      wait_drained(20000, "with a held flow");
      for (int i = 3; i < packets.size(); i++) begin
        if (packets[i].verdict_cycle > packets[1].verdict_cycle) fail($sformatf("%s did not pass the held flow", packets[i].describe()));
      end
      for (int i = 0; i <= 20; i++) keys.push_back(flow_key(held_flow ^ 16'(i)));
      check_keys(COUNTER_TILE, keys);
      check_counters("after the held flow");

      // six of one flow fill the held buffer, which stops fresh grants of other flows too
      set_pass_limit(12);
      packets.delete();
      for (int i = 0; i < 6; i++) packets.push_back(make_packet(KIND_UDP4, 0, 5, held_flow, 1));
      for (int i = 1; i <= 4; i++) packets.push_back(make_packet(KIND_TCP4, 0, 5, held_flow ^ 16'(i), 1));
      foreach (packets[i]) offer(packets[i]);
      wait_cycles(60);
      csr_read(REG_STATUS, status);
      if (status != ((4 << 8) | 1)) fail($sformatf("STATUS reads %08h with the held buffer full, expected %08h", status, (4 << 8) | 1));
      wait_drained(20000, "with the held buffer full");
      check_keys(COUNTER_TILE, keys);
      set_pass_limit(8);
    endtask

    // the same with short two-pass packets counting per flow
    task order_held_counter();
      tb_packet packets[$];
      value_t keys[$];
      bit [15:0] held_flow = 16'h3100;
      begin_load();
      load_counter_program(32'h0);
      set_start(PROGRAM_COUNTER);
      set_control(3'b100);
      for (int round = 0; round < 3; round++) begin
        packets.delete();
        for (int i = 0; i < 3; i++) packets.push_back(make_packet(KIND_UDP4, 0, 5, held_flow, 1, 64));
        for (int i = 1; i <= 20; i++) packets.push_back(make_packet(KIND_UDP4, round, 5, held_flow ^ 16'(i + 32 * round), 1, 64));
        send_all(packets, 5000, "with a held counting flow");
        for (int i = 3; i < packets.size(); i++) begin
          if (packets[i].accept_cycle < packets[0].accept_cycle + 30 && packets[i].verdict_cycle > packets[1].verdict_cycle)
            fail($sformatf("%s waited behind the held flow", packets[i].describe()));
        end
      end
      keys.push_back(flow_key(held_flow));
      for (int i = 1; i <= 20; i++) keys.push_back(flow_key(held_flow ^ 16'(i + 64)));
      check_keys(COUNTER_TILE, keys);
    endtask

    // packets of one, two and four passes in the same flows, with vout_ready low for a while
    task order_mixed_passes();
      bit [15:0] flows[3] = '{16'h0A11, 16'h0B22, 16'h0C33};
      int programs[3] = '{PROGRAM_TWO_PASS, PROGRAM_ONE_PASS, PROGRAM_REPEAT};
      begin_load();
      load_read_only_programs();
      load_repeat_program();
      set_control(3'b000);
      set_pass_limit(4);
      host_map(MAP_UPDATE, 1, flow_key(flows[0]), 64'h0000_0000_0000_1234);
      host_map(MAP_UPDATE, 1, flow_key(flows[2]), 64'hFFFF_0000_0000_0001);

      // one, two and four passes in turn, verdicts let out a few at a time
      for (int round = 0; round < 12; round++) begin
        set_start(programs[round % 3]);
        ready_mode = round < 9 ? READY_LOW : READY_RANDOM;
        ready_param = 30;
        for (int i = 0; i < 5; i++) offer(random_packet(flows[below(round < 6 ? 2 : 3)], 1));
        wait_offered();
        wait_cycles(round % 4 == 3 ? 300 : 80);
        if (round < 9) begin
          ready_mode = READY_HIGH;
          wait_cycles(1 + below(6));
          ready_mode = READY_LOW;
        end
      end
      ready_mode = READY_RANDOM;
      ready_param = 50;
      wait_drained(10000, "mixing one, two and four passes");
      ready_mode = READY_HIGH;
      set_pass_limit(8);
    endtask

    // A leaves while B of its flow still runs, and C of the flow then takes a freed entry, likely A's own
    task order_entry_reuse();
      ppe_word words[TILES];
      bit [15:0] flow = 16'h0D44;
      begin_load();
      clear_words(words);
      words[1].op(0, OP_ADD, 1, SRC_IMM, 0, 1);
      put_pass(26, words);
      set_pass_limit(30);
      set_control(3'b000);
      for (int fillers = 6; fillers <= 8; fillers++) begin
        tb_packet a;
        tb_packet b;
        tb_packet c;
        set_start(PROGRAM_ONE_PASS);
        ready_mode = READY_LOW;
        for (int i = 0; i < fillers; i++) offer(random_packet(16'h1000 + 16'(i + 16 * fillers), 1));
        wait_offered();
        wait_cycles(80);
        a = make_packet(KIND_UDP4, 0, 5, flow, 1);
        offer(a);
        wait_offered();
        wait_cycles(20);
        set_start(26);
        b = make_packet(KIND_UDP4, 0, 5, flow, 1);
        offer(b);
        wait_offered();
        wait_cycles(20);
        ready_mode = READY_HIGH;
        while (!a.received) @(posedge bus.clk);
        wait_cycles(5);
        c = make_packet(KIND_UDP4, 0, 5, flow, 1);
        offer(c);
        wait_drained(10000, "after an entry was reused");
        if (!(a.verdict_cycle < b.verdict_cycle && b.verdict_cycle < c.verdict_cycle)) fail("entry reuse changed the order of a flow");
      end
      set_pass_limit(8);
    endtask

    // C of a flow must wait for B, the youngest of its flow, not for A, which leaves first. In the second
    // round B comes after six older packets have left, so it likely takes a lower entry than A.
    task order_youngest_link(bit lower);
      bit [15:0] flow = lower ? 16'h0D66 : 16'h0D55;
      tb_packet a;
      tb_packet b;
      tb_packet c;
      set_pass_limit(30);
      set_start(PROGRAM_ONE_PASS);
      ready_mode = READY_LOW;
      for (int i = 0; i < (lower ? 12 : 6); i++) offer(random_packet(16'h1100 + 16'(i), 1));
      wait_offered();
      wait_cycles(80);
      a = make_packet(KIND_UDP4, 0, 5, flow, 1);
      offer(a);
      wait_offered();
      wait_cycles(20);
      if (lower) begin
        ready_mode = READY_HIGH;
        wait_cycles(6);
        ready_mode = READY_LOW;
        wait_cycles(100);
      end
      set_start(26);
      b = make_packet(KIND_TCP4, 0, 5, flow, 1);
      offer(b);
      wait_offered();
      wait_cycles(10);
      set_start(PROGRAM_ONE_PASS);
      c = make_packet(KIND_UDP4, 1, 5, flow, 1);
      offer(c);
      wait_offered();
      wait_cycles(60);
      ready_mode = READY_HIGH;
      wait_drained(10000, "with three packets of one flow");
      set_pass_limit(8);
    endtask

    // one flow at full rate with a read-only program of one pass
    task order_single_flow_rate();
      tb_packet sample = make_packet(KIND_UDP4, 0, 5, 16'h0E55, 1, 64);
      int first = verdict_cycles.size() + 100;
      real mpps;
      set_start(PROGRAM_ONE_PASS);
      set_control(3'b000);
      ready_mode = READY_HIGH;
      for (int i = 0; i < 600; i++) offer(new_packet(sample.original, 16'd64));
      wait_drained(20000, "for one flow at full rate");
      mpps = verdict_rate(first, first + 400);
      $display("order: one flow, one pass, %0.1f Mpps", mpps);
      if (mpps < 500.0) fail($sformatf("one flow of one-pass packets runs at %0.1f Mpps, under 500", mpps));
    endtask

    task test_order();
      order_held_loop();
      order_held_counter();
      order_mixed_passes();
      order_entry_reuse();
      order_youngest_link(0);
      order_youngest_link(1);
      order_single_flow_rate();
      check_counters("after the order tests");
    endtask

    // ---------------------------------------------------------------- backpressure

    // Verdict space freed one slot at a time, far apart, goes to the oldest refused packet, so the verdicts
    // leave in age order. The 26th packet comes four cycles after the 25 before it, and younger packets
    // granted later fill the ring slots in that gap, so the reservation reaches one of them before the
    // older packet and must move to it.
    task backpressure_oldest_first();
      int first = accepted_list.size();
      longint start = cycle + 10;
      set_start(PROGRAM_TWO_PASS);
      ready_mode = READY_LOW;
      for (int i = 0; i < 26; i++) begin
        tb_packet packet = random_packet(16'h5C00 + 16'(i), 1);
        packet.offer_cycle = start + i + (i == 25 ? 4 : 0);
        offer(packet);
      end
      wait_offered();
      wait_cycles(150);
      for (int i = 0; i < 14; i++) offer(random_packet(16'h5C40 + 16'(i), 1));
      wait_offered();
      wait_cycles(150);

      ready_mode = READY_ONE_IN;
      ready_param = 120;
      wait_drained(8000, "with verdict space freed one slot at a time");
      ready_mode = READY_HIGH;
      for (int i = first + 1; i < accepted_list.size(); i++) begin
        if (accepted_list[i].verdict_cycle < accepted_list[i - 1].verdict_cycle)
          fail($sformatf("%s left before the older %s with one verdict slot free at a time", accepted_list[i].describe(),
                         accepted_list[i - 1].describe()));
      end
    endtask

    task test_backpressure();
      bit [31:0] status;
      longint worst = 0;
      int bound;
      int first;
      begin_load();
      load_read_only_programs();
      set_start(PROGRAM_TWO_PASS);
      set_control(3'b000);

      // vout_ready low until no more descriptors get in
      ready_mode = READY_LOW;
      first = accepted_list.size();
      for (int i = 0; i < 80; i++) offer(random_packet(16'(16'h5000 + i), 1));
      wait_cycles(600);

      // core registers read while every slot of the loop is taken
      repeat (40) begin
        reg_check_live(REG_STATUS);
        reg_check_live(REG_PASS_LIMIT);
      end
      csr_read(REG_STATUS, status);
      $display("backpressure: %0d descriptors taken with vout_ready low, STATUS %08h", accepted_list.size() - first, status);
      if (status[5:0] != accepted_list.size() - first - VERDICT_FIFO)
        $display("backpressure: %0d in flight, %0d taken less %0d in the output FIFO", status[5:0], accepted_list.size() - first, VERDICT_FIFO);
      ready_mode = READY_HIGH;
      wait_drained(20000, "after the table was full");
      check_counters("after the table was full");

      // one verdict in five cycles; every packet waits at most for all packets ahead of it, one loop each
      bound = ONE_PASS_LATENCY + (MAX_IN_FLIGHT + VERDICT_FIFO + 4) * 40;
      set_start(PROGRAM_ONE_PASS);
      ready_mode = READY_ONE_IN;
      ready_param = 5;
      first = accepted_list.size();
      for (int i = 0; i < 500; i++) offer(random_packet(16'(16'h5800 + below(300)), 1));
      wait_drained(40000, "with vout_ready one cycle in five");
      for (int i = first; i < accepted_list.size(); i++) begin
        longint wait_time = accepted_list[i].verdict_cycle - accepted_list[i].accept_cycle;
        if (wait_time > worst) worst = wait_time;
      end
      $display("backpressure: vout_ready one cycle in five, longest stay %0d cycles, bound %0d", worst, bound);
      if (worst > bound) fail($sformatf("a packet stayed %0d cycles with vout_ready one cycle in five, bound %0d", worst, bound));

      // finished two-pass packets circulate idle under pass limit 4 and keep their verdicts
      set_pass_limit(4);
      set_start(PROGRAM_TWO_PASS);
      ready_mode = READY_LOW;
      for (int i = 0; i < 14; i++) offer(random_packet(16'(16'h5400 + i), 1));
      wait_offered();
      wait_cycles(400);
      ready_mode = READY_HIGH;
      wait_drained(5000, "after idle passes under pass limit 4");
      set_pass_limit(8);

      backpressure_oldest_first();
      check_counters("after the back-pressure tests");
    endtask

    // ---------------------------------------------------------------- abort

    task test_abort();
      int limits[5] = '{0, 1, 2, 5, 8};
      value_t keys[$];
      tb_packet packets[$];
      int first;
      int aborted_runs;
      int aborted_count;
      bit [15:0] flow_x = 16'h0711;
      bit [15:0] flow_y = 16'h0722;

      begin_load();
      load_loop_program();
      load_atomic_programs();
      load_writer_program();
      load_repeat_program();
      load_read_only_programs();
      set_control(3'b100);
      ready_mode = READY_HIGH;

      // never-ending loops end at the pass limit, with no writes after the abort
      set_start(PROGRAM_LOOP);
      foreach (limits[l]) begin
        set_pass_limit(limits[l]);
        packets.delete();
        keys.delete();
        for (int i = 0; i < 3; i++) begin
          bit [15:0] flow = 16'(16'h0100 * (l + 1) + i);
          packets.push_back(make_packet(KIND_UDP4, 0, 5, flow, 1));
          if (i == 0) packets.push_back(make_packet(KIND_TCP4, 1, 6, flow, 1));
          keys.push_back(flow_key(flow));
        end
        send_all(packets, 10000, "with looping programs");
        check_keys(COUNTER_TILE, keys);
      end
      set_pass_limit(8);
      check_counters("after the looping programs");

      // a program whose words never set the next address repeats its first until the limit, in entries
      // that other programs used before
      for (int round = 0; round < 4; round++) begin
        packets.delete();
        set_start(round % 2 == 0 ? PROGRAM_ONE_PASS : PROGRAM_REPEAT);
        set_pass_limit(2 + round);
        for (int i = 0; i < 12; i++) packets.push_back(random_packet(16'(random32()), 0));
        send_all(packets, 5000, "with a repeating program");
      end
      set_pass_limit(8);
      set_start(PROGRAM_LOOP);

      // an atomic opcode between map updates
      host_map(MAP_UPDATE, 1, flow_key(flow_x), 64'd100);
      set_start(PROGRAM_ATOMIC);
      send_all('{make_packet(KIND_UDP4, 0, 5, flow_x, 1), make_packet(KIND_UDP4, 0, 5, flow_y, 1)});
      set_start(PROGRAM_UPDATE_ATOMIC);
      send_all('{make_packet(KIND_UDP4, 0, 5, flow_x, 1), make_packet(KIND_TCP4, 0, 5, flow_y, 1)});
      for (int tile = 0; tile < TILES; tile++) check_keys(tile, '{flow_key(flow_x), flow_key(flow_y)});

      // abort-all from the grant: no map writes, no header stores
      set_start(PROGRAM_WRITER);
      set_control(3'b110);
      packets.delete();
      keys.delete();
      for (int i = 0; i < 8; i++) begin
        packets.push_back(make_packet(KIND_UDP4, 0, 5, 16'h0900 + 16'(i), 1));
        keys.push_back(flow_key(16'h0900 + 16'(i)));
      end
      send_all(packets);
      check_keys(0, keys);
      set_control(3'b100);
      packets.delete();
      for (int i = 0; i < 8; i++) packets.push_back(make_packet(KIND_UDP4, 0, 5, 16'h0900 + 16'(i), 1));
      send_all(packets);
      check_keys(0, keys);
      check_counters("after abort-all");

      // finished packets keep their verdicts when abort-all is set later
      set_control(3'b000);
      set_start(PROGRAM_TWO_PASS);
      ready_mode = READY_LOW;
      for (int i = 0; i < 14; i++) offer(random_packet(16'h0A00 + 16'(i), 1));
      wait_offered();
      wait_cycles(300);
      set_control(3'b010);
      for (int i = 0; i < 6; i++) offer(random_packet(16'h0A80 + 16'(i), 1));
      wait_offered();
      wait_cycles(100);
      set_control(3'b000);
      ready_mode = READY_HIGH;
      wait_drained(5000, "after abort-all with finished packets waiting");
      check_counters("after abort-all with finished packets");

      // abort-all set and cleared under traffic: each packet normal or aborted, the aborted ones in one run
      set_start(PROGRAM_ONE_PASS);
      auto_expect = 0;
      first = accepted_list.size();
      for (int i = 0; i < 400; i++) offer(random_packet(16'(below(65536)), 1));
      wait_cycles(60);
      set_control(3'b010);
      wait_cycles(40);
      set_control(3'b000);
      wait_drained(10000, "while abort-all was toggled");
      auto_expect = 1;
      aborted_runs = 0;
      aborted_count = 0;
      for (int i = first; i < accepted_list.size(); i++) begin
        tb_packet packet = accepted_list[i];
        ppe_packet normal = packet.fresh();
        ppe_packet aborted = packet.fresh();
        bit was_aborted;
        model.abort_all = 0;
        model.run_packet(normal);
        model.abort_all = 1;
        model.run_packet(aborted);
        model.abort_all = 0;
        if (packet.compare(normal) == "") was_aborted = 0;
        else if (packet.compare(aborted) == "") was_aborted = 1;
        else begin
          fail($sformatf("verdict of %s is neither normal nor aborted:%s", packet.describe(), packet.compare(normal)));
          continue;
        end
        if (was_aborted) begin
          aborted_count++;
          if (i == first || !accepted_list[i - 1].aborted) aborted_runs++;
        end
        packet.aborted = was_aborted;
        packet.expected = 1;
        verdicts_checked++;
      end
      aborts_taken += aborted_count;
      $display("abort: %0d of %0d packets aborted while abort-all was set", aborted_count, accepted_list.size() - first);
      if (aborted_runs > 1) fail("packets aborted by abort-all are not one run in arrival order");
      if (aborted_count == 0) fail("abort-all set for 40 cycles under traffic aborted nothing");
      check_counters("after abort-all under traffic");
    endtask

    // ---------------------------------------------------------------- checksum

    // the IPv4 header past the window, taken from the frame, after the verdict's window
    function bit [15:0] full_header_sum(tb_packet packet, header_t window);
      bit [7:0] frame[$] = packet.frame;
      int l3 = packet.parse.l3;
      for (int i = 0; i < 64 && i < frame.size(); i++) frame[i] = get_byte(window, i);
      return ipv4_sum(frame, l3, 1);
    endfunction

    // every ALU opcode on every tile, its result stored into the header (by the flag for compares)
    task alu_programs();
      for (int j = 0; j < 15; j++) begin
        ppe_word words[TILES];
        tb_packet packets[$];
        begin_load();
        clear_words(words);
        for (int t = 0; t < TILES; t++) begin
          int opcode = (j + t) % 15 + 1;
          int dst = (j + t) % 4;
          int source = (j + 2 * t) % 4;
          bit [31:0] imm = chance(30) ? 32'(below(70)) : random32();
          if (source != SRC_FIELD || chance(80)) words[t].load(1 << below(4), below(3), below(64));
          words[t].op(0, opcode, dst, source, below(4), imm, chance(75) ? PRED_ALWAYS : 1 + below(2));
          words[t].op(1, below(16), below(4), below(4), below(4), random32(), below(4));
          words[t].store(8, (j + t) % 4, (j + t) % 4 == BASE_ABS ? 8 * t + 24 : below(64), dst,
                         opcode >= OP_EQ ? PRED_SET : PRED_ALWAYS);
        end
        words[3].finish();
        put_pass(PROGRAM_ALU, words);
        set_start(PROGRAM_ALU);
        set_control(3'b000);
        for (int i = 0; i < 12; i++) packets.push_back(random_packet(16'(random32()), 0));
        send_all(packets, 5000, "with ALU programs");
      end
    endtask

    task test_checksum();
      int programs[3] = '{PROGRAM_STORE, PROGRAM_EXPOSE, PROGRAM_PLAIN};
      int ihls[5] = '{5, 6, 10, 12, 15};
      tb_packet packets[$];
      begin_load();
      load_header_programs();
      set_control(3'b000);
      ready_mode = READY_HIGH;
      foreach (programs[n]) begin
        set_start(programs[n]);
        packets.delete();
        for (int tags = 0; tags <= 2; tags++) begin
          foreach (ihls[i]) begin
            packets.push_back(make_packet(KIND_UDP4, tags, ihls[i], 0, 0));
            packets.push_back(make_packet(KIND_TCP4, tags, ihls[i], 0, 0));
            packets.push_back(make_packet(KIND_ICMP4, tags, ihls[i], 0, 0));
            packets.push_back(make_packet(KIND_BAD_CHECKSUM, tags, ihls[i], 0, 0));
          end
          packets.push_back(make_packet(KIND_UDP6, tags, 5, 0, 0));
          packets.push_back(make_packet(KIND_TCP6, tags, 5, 0, 0));
          packets.push_back(make_packet(KIND_ICMP6, tags, 5, 0, 0));
          packets.push_back(make_packet(KIND_OTHER, tags, 5, 0, 0));
          packets.push_back(make_packet(KIND_NOT_IPV4, tags, 5, 0, 0));
        end
        send_all(packets, 5000, "in the checksum test");

        // the checksum holds over the whole header, and a wrong one stays wrong by the same amount
        foreach (packets[i]) begin
          tb_packet packet = packets[i];
          if (!packet.received) continue;
          if (packet.parse.ipv4) begin
            bit [15:0] received_sum = ipv4_sum(packet.frame, packet.parse.l3, 1);
            bit [15:0] after = full_header_sum(packet, packet.got_header);
            if (after != received_sum) fail($sformatf("IPv4 header sum of %s is %04h after the rewrite, %04h before", packet.describe(), after, received_sum));
          end else if (programs[n] == PROGRAM_PLAIN && packet.got_header != packet.original) begin
            fail($sformatf("header of %s changed with no store", packet.describe()));
          end
        end
      end
      alu_programs();
      check_counters("after the checksum test");
    endtask

    // ---------------------------------------------------------------- csr

    task test_csr();
      bit [19:0] readable[$] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_PASS_LIMIT, REG_START_ADDR, REG_VERDICTS, REG_ABORTS,
                                 REG_MAP_KEY_LO, REG_MAP_KEY_HI, REG_MAP_VALUE_LO, REG_MAP_VALUE_HI, REG_MAP_STATUS,
                                 REG_MAP_RESULT_LO, REG_MAP_RESULT_HI};
      bit [19:0] unlisted[$] = '{20'h01C, 20'h020, 20'h0FC, 20'h120, 20'h1FC, 20'h224, 20'h300, 20'h1004, 20'h8000C, 20'hFFFFC};
      bit [19:0] writable[$] = '{REG_CONTROL, REG_PASS_LIMIT, REG_START_ADDR, REG_MAP_KEY_LO, REG_MAP_KEY_HI,
                                 REG_MAP_VALUE_LO, REG_MAP_VALUE_HI};
      bit [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h0000_0000};
      value_t keys[$];
      word_t words[8];

      // reset values
      for (int i = 0; i < 8; i++) readable.push_back(REG_UCODE_DATA + 20'(4 * i));
      foreach (readable[i]) reg_check(readable[i], "after reset");
      foreach (unlisted[i]) reg_check(unlisted[i], "at an unlisted address");

      // read-back, with bits 1:0 of the address ignored
      foreach (writable[i]) begin
        foreach (patterns[p]) begin
          bit [31:0] value = patterns[p] ^ random32();
          if (writable[i] == REG_CONTROL) value[0] = 1'b1;
          reg_write(writable[i] | 20'(below(4)), value);
          reg_check(writable[i] | 20'(below(4)), "on read-back");
          reg_check(writable[i], "on a second read");
        end
      end
      for (int i = 0; i < 8; i++) begin
        bit [31:0] value = random32();
        reg_write(REG_UCODE_DATA + 20'(4 * i), value);
        reg_check(REG_UCODE_DATA + 20'(4 * i), "on read-back");
        reg_check(REG_UCODE_DATA + 20'(4 * i), "on a second read");
      end

      // read-only and unlisted addresses ignore writes
      foreach (readable[i]) begin
        if (readable[i] inside {REG_ID, REG_STATUS, REG_VERDICTS, REG_ABORTS, REG_MAP_STATUS, REG_MAP_RESULT_LO, REG_MAP_RESULT_HI}) begin
          csr_write(readable[i], random32());
          reg_check(readable[i], "after a write to a read-only register");
        end
      end
      foreach (unlisted[i]) begin
        csr_write(unlisted[i], random32() | 32'h7);
        reg_check(unlisted[i], "after a write to an unlisted address");
      end
      reg_check(REG_CONTROL, "after writes to unlisted addresses");
      reg_write(REG_CONTROL, 32'h1);
      reg_write(REG_PASS_LIMIT, 8);
      reg_write(REG_START_ADDR, 0);

      // microcode write and read-back on every tile
      for (int n = 0; n < 8; n++) begin
        int tile = n % 4;
        int addr = n < 4 ? 63 - n : below(64);
        words[n] = {random64(), random64(), random64(), random64()};
        for (int i = 0; i < 8; i++) reg_write(REG_UCODE_DATA + 20'(4 * i), words[n][32 * i +: 32]);
        reg_write(REG_UCODE_CMD, 32'(addr) | (32'(tile) << 8) | 32'h1000);
        for (int i = 0; i < 8; i++) reg_write(REG_UCODE_DATA + 20'(4 * i), random32());
        reg_write(REG_UCODE_CMD, 32'(addr) | (32'(tile) << 8));
        for (int i = 0; i < 8; i++) reg_check(REG_UCODE_DATA + 20'(4 * i), $sformatf("after reading microcode %0d of tile %0d", addr, tile));
      end

      // a map command of operation 0 leaves the status and result alone
      keys.push_back(key_in_bucket(3, 1));
      host_map(MAP_UPDATE, 2, keys[0], wide_value());
      host_map(MAP_UPDATE, 2, keys[0], wide_value());
      host_map(MAP_LOOKUP, 2, key_in_bucket(3, 2));
      host_map(MAP_UPDATE, 2, keys[0], wide_value());
      reg_write(REG_MAP_KEY_LO, random32());
      reg_write(REG_MAP_CMD, 32'h20);
      reg_check(REG_MAP_STATUS, "after a map command of operation 0");
      reg_check(REG_MAP_RESULT_LO, "after a map command of operation 0");
      reg_check(REG_MAP_RESULT_HI, "after a map command of operation 0");

      // map commands and their status on every tile
      for (int tile = 0; tile < TILES; tile++) begin
        int bucket = 17 + 9 * tile;
        value_t k[6];
        foreach (k[i]) k[i] = key_in_bucket(bucket, i);
        host_map(MAP_LOOKUP, tile, k[0]);
        host_map(MAP_DELETE, tile, k[0]);
        host_map(MAP_UPDATE, tile, k[0], wide_value());
        host_map(MAP_LOOKUP, tile, k[0]);
        host_map(MAP_UPDATE, tile, k[0], wide_value());
        host_map(MAP_LOOKUP, tile, k[0]);
        for (int i = 1; i < 6; i++) host_map(MAP_UPDATE, tile, k[i], wide_value());
        host_map(MAP_DELETE, tile, k[2]);
        host_map(MAP_LOOKUP, tile, k[2]);
        host_map(MAP_UPDATE, tile, k[5], wide_value());
        host_map(MAP_DELETE, tile, k[2]);
        foreach (k[i]) keys.push_back(k[i]);
      end
      for (int tile = 0; tile < TILES; tile++) check_keys(tile, keys);

      // a read completes while vout_ready is held low for 10,000 cycles under traffic
      begin_load();
      load_read_only_programs();
      set_start(PROGRAM_TWO_PASS);
      set_control(3'b000);
      ready_mode = READY_LOW;
      for (int i = 0; i < 80; i++) offer(random_packet(16'h6600 + 16'(i), 1));
      fork
        begin
          longint start = cycle;
          wait_cycles(400);
          while (cycle - start < 10000) begin
            reg_check_live(REG_PASS_LIMIT);
            reg_check_live(REG_STATUS);
            reg_check_live(REG_ID);
            reg_check_live(REG_VERDICTS);
            host_map(MAP_LOOKUP, 1, keys[below(keys.size())]);
            wait_cycles(200 + below(400));
          end
        end
        wait_cycles(10000);
      join
      ready_mode = READY_HIGH;
      wait_drained(5000, "after the long back-pressure");
      check_counters("after the register tests");
    endtask

    // ---------------------------------------------------------------- resets

    // read-only program at address 0, which packets run after a core reset
    task load_reset_programs();
      ppe_word words[TILES];
      begin_load();
      load_read_only_programs();
      load_header_programs();
      clear_words(words);
      words[0].load(1, BASE_L3, 8);
      words[0].op(0, OP_MOV, 0, SRC_FIELD);
      words[1].op(0, OP_AND, 0, SRC_IMM, 0, 3);
      words[1].map(MAP_LOOKUP, 2, 0, 3);
      words[2].op(0, OP_MOV, 1, SRC_REG, 2);
      words[2].store(2, BASE_ABS, 60, 3, PRED_SET);
      words[3].store(1, BASE_L3, 8, 0);
      words[3].finish();
      put_pass(0, words);
    endtask

    task random_traffic(int count, int flows);
      for (int i = 0; i < count; i++) begin
        tb_packet packet = random_packet(16'h7000 + 16'(below(flows)), 1);
        offer(packet);
      end
    endtask

    // a random wait shorter than the span
    task random_phase(real span_ns);
      real delay = span_ns * below(1000) / 1000.0 + 0.001;
      #(delay);
    endtask

    task core_reset_now(int cycles);
      core_reset(cycles * period_ns + 0.01);
    endtask

    // a core reset in mid-traffic, three times
    task reset_core_traffic();
      value_t key = flow_key(16'h7003);
      for (int round = 0; round < 3; round++) begin
        host_map(MAP_UPDATE, 1, key, 64'h55);
        set_start(round == 1 ? PROGRAM_TWO_PASS : PROGRAM_ONE_PASS);
        ready_mode = round == 2 ? READY_LOW : READY_RANDOM;
        ready_param = 60;
        random_traffic(300, 12);
        wait_cycles(200 + below(300));
        @(posedge bus.clk);
        random_phase(period_ns);
        core_reset_now(16 + below(20));
        ready_mode = READY_RANDOM;
        wait_drained(20000, "after a core reset in traffic");
        host_map(MAP_LOOKUP, 1, key);
        check_counters("after a core reset in traffic");
      end
    endtask

    // a write that a reset may cut, entered in the register model when it is acknowledged after any core reset
    task cut_write(bit [19:0] addr, bit [31:0] value, output bit done);
      bit [31:0] unused;
      csr_access(1, addr, value, unused, done);
      if (done && core_reset_time < csr_ack_time) begin
        note_write(addr, value);
      end else if (done && addr == REG_MAP_CMD) begin
        // done before the reset, which then emptied the maps; the port's result registers keep its outcome
        ppe_map live = model.maps[value[5:4]];
        value_t result;
        model.maps[value[5:4]] = maps_before_reset[value[5:4]];
        reg_map_status = model.host_map(int'(value[1:0]), int'(value[5:4]), {reg_map_key_hi, reg_map_key_lo},
                                         {reg_map_value_hi, reg_map_value_lo}, result);
        {reg_map_result_hi, reg_map_result_lo} = result;
        model.maps[value[5:4]] = live;
      end
    endtask

    // rst_n in each csr_clk cycle of a read, a write and a map command
    task reset_core_access();
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 16; offset++) begin
          bit [31:0] data;
          bit done;
          bit [31:0] value = 32'(16 + below(200));
          value_t key = key_in_bucket(40 + offset, kind);
          if (kind == 2) begin
            value_t map_value = wide_value();
            host_map(MAP_UPDATE, 1, key, 64'h1234);
            reg_write(REG_MAP_VALUE_LO, map_value[31:0]);
            reg_write(REG_MAP_VALUE_HI, map_value[63:32]);
            reg_write(REG_MAP_KEY_LO, key[31:0]);
            reg_write(REG_MAP_KEY_HI, key[63:32]);
          end
          random_traffic(40, 40);
          fork
            begin
              case (kind)
                0: csr_access(0, REG_ID, 0, data, done);
                1: cut_write(REG_PASS_LIMIT, value, done);
                default: cut_write(REG_MAP_CMD, 32'h12, done);
              endcase
            end
            begin
              @(posedge bus.csr_clk);
              repeat (offset) @(posedge bus.csr_clk);
              random_phase(2 * CSR_HALF_NS);
              core_reset_now(16 + below(8));
            end
          join
          if (!done) fail($sformatf("register access cut short by a core reset at csr_clk cycle %0d", offset));
          case (kind)
            0: if (data != revision_id) fail($sformatf("ID read through a core reset at csr_clk cycle %0d returned %08h", offset, data));
            1: reg_check(REG_PASS_LIMIT, $sformatf("after a write met by a core reset at csr_clk cycle %0d", offset));
            default: begin
              reg_check(REG_MAP_STATUS, $sformatf("after a map command met by a core reset at csr_clk cycle %0d", offset));
              reg_check(REG_MAP_RESULT_LO, $sformatf("after a map command met by a core reset at csr_clk cycle %0d", offset));
              host_map(MAP_LOOKUP, 1, key);
            end
          endcase
          wait_drained(10000, "after a core reset in a register access");
        end
      end
    endtask

    // a verdict waiting at the output and a descriptor offered when the reset comes
    task reset_core_pending();
      for (int round = 0; round < 4; round++) begin
        tb_packet first;
        set_start(PROGRAM_ONE_PASS);
        ready_mode = READY_LOW;
        random_traffic(20, 20);
        wait_cycles(120);
        if (bus.vout_valid !== 1'b1) fail("no verdict waiting with vout_ready low");
        if (round % 2 == 1) begin
          random_traffic(200, 50);
          wait_cycles(20);
          if (bus.desc_valid !== 1'b1) fail("no descriptor offered at the reset");
        end
        @(posedge bus.clk);
        random_phase(period_ns);
        fork
          core_reset_now(16);
          begin
            // offered through the reset, and taken once it is over
            wait_cycles(4);
            first = random_packet(16'h7777, 1);
            offer(first);
          end
        join

        // a register access in the first cycle after the reset
        ready_mode = READY_HIGH;
        reg_check(REG_START_ADDR, "in the first cycle after a core reset");
        wait_drained(20000, "after a reset with verdicts waiting");
        if (!first.received) fail("the descriptor offered first after a core reset got no verdict");
        check_counters("after a reset with verdicts waiting");
      end
    endtask

    // one flow in every bucket, its entry written on every tile and looked up on every tile
    task map_sweep(bit insert);
      tb_packet packets[$];
      if (insert) begin
        set_start(PROGRAM_SWEEP_INSERT);
        for (int b = 0; b < BUCKETS; b++) packets.push_back(make_packet(KIND_UDP4, 0, 5, hash_in_bucket(b, 1 + b % 97), 1));
        send_all(packets, 5000, "writing an entry into every bucket");
        packets.delete();
      end
      set_start(PROGRAM_SWEEP_LOOKUP);
      for (int b = 0; b < BUCKETS; b++) packets.push_back(make_packet(KIND_TCP4, 0, 5, hash_in_bucket(b, 1 + b % 97), 1));
      send_all(packets, 5000, "looking up every bucket");
    endtask

    task test_reset_core();
      load_reset_programs();
      load_sweep_programs();
      set_control(3'b000);

      // every bucket of every map holds an entry, and a core reset empties them all
      map_sweep(1);
      @(posedge bus.clk);
      random_phase(period_ns);
      core_reset_now(16);
      map_sweep(0);
      reset_core_traffic();
      reset_core_access();
      reset_core_pending();

      // microcode is kept through the reset
      begin_load();
      reg_write(REG_UCODE_CMD, 32'(PROGRAM_ONE_PASS) | (32'd1 << 8));
      for (int i = 0; i < 8; i++) reg_check(REG_UCODE_DATA + 20'(4 * i), "microcode after core resets");
      set_control(3'b000);
    endtask

    // the register port reset alone, with packets running and with a request pending
    task test_reset_csr();
      load_reset_programs();
      set_control(3'b000);
      set_pass_limit(7);
      set_start(PROGRAM_TWO_PASS);

      for (int round = 0; round < 3; round++) begin
        ready_mode = READY_RANDOM;
        ready_param = 50;
        reg_write(REG_MAP_KEY_LO, random32());
        reg_write(REG_UCODE_DATA + 20'h8, random32());
        random_traffic(300, 30);
        wait_cycles(100 + below(200));
        @(posedge bus.csr_clk);
        random_phase(2 * CSR_HALF_NS);
        csr_reset(4 * 2 * CSR_HALF_NS + 0.01 + below(4) * 2 * CSR_HALF_NS);
        reg_check(REG_MAP_KEY_LO, "in the first cycle after a register-port reset");
        reg_check(REG_UCODE_DATA + 20'h8, "after a register-port reset");
        reg_check(REG_CONTROL, "after a register-port reset");
        reg_check(REG_PASS_LIMIT, "after a register-port reset");
        reg_check(REG_START_ADDR, "after a register-port reset");
        wait_drained(20000, "across a register-port reset");
        check_counters("after a register-port reset");
      end

      // a request pending in each csr_clk cycle of its handshake
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 14; offset++) begin
          bit [31:0] data;
          bit done;
          bit [31:0] value = 32'(2 + below(60));
          value_t key = key_in_bucket(60 + offset, kind);
          value_t map_value = wide_value();
          random_traffic(30, 30);
          if (kind == 2) begin
            reg_write(REG_MAP_KEY_LO, key[31:0]);
            reg_write(REG_MAP_KEY_HI, key[63:32]);
            reg_write(REG_MAP_VALUE_LO, map_value[31:0]);
            reg_write(REG_MAP_VALUE_HI, map_value[63:32]);
          end
          fork
            begin
              case (kind)
                0: csr_access(0, REG_STATUS, 0, data, done);
                1: csr_access(1, REG_PASS_LIMIT, value, data, done);
                default: csr_access(1, REG_MAP_CMD, 32'h32, data, done);
              endcase
            end
            begin
              @(posedge bus.csr_clk);
              repeat (offset) @(posedge bus.csr_clk);
              random_phase(2 * CSR_HALF_NS);
              csr_reset(4 * 2 * CSR_HALF_NS + 0.01);
            end
          join

          // an access in the first cycle after the reset, then whatever the cut access left
          if (!done) begin
            case (kind)
              1: begin
                bit [31:0] now;
                csr_read(REG_PASS_LIMIT, now);
                if (now != reg_pass_limit && now != value) fail($sformatf("PASS_LIMIT reads %0d after a cut write of %0d", now, value));
                else reg_pass_limit = now;
                model.pass_limit = int'(reg_pass_limit);
              end
              2: begin
                bit [31:0] status;
                bit [31:0] low;
                bit [31:0] high;
                reg_check(REG_MAP_STATUS, "in the first cycle after a register-port reset");
                reg_write(REG_MAP_KEY_LO, key[31:0]);
                reg_write(REG_MAP_KEY_HI, key[63:32]);
                reg_write(REG_MAP_CMD, 32'h31);
                csr_read(REG_MAP_STATUS, status);
                csr_read(REG_MAP_RESULT_LO, low);
                csr_read(REG_MAP_RESULT_HI, high);
                if (status == MAP_DONE && {high, low} == map_value) begin
                  value_t old;
                  void'(model.maps[3].update(key, map_value, old));
                end else if (status != MAP_NOT_FOUND || {high, low} != 0) begin
                  fail($sformatf("a map update cut by a register-port reset left status %0d value %016h", status, {high, low}));
                end
                reg_map_status = status;
                {reg_map_result_hi, reg_map_result_lo} = {high, low};
              end
              default: reg_check(REG_PASS_LIMIT, "in the first cycle after a register-port reset");
            endcase
          end else begin
            if (kind == 1) note_write(REG_PASS_LIMIT, value);
            if (kind == 2) begin
              value_t result;
              void'(model.host_map(MAP_UPDATE, 3, key, map_value, result));
            end
            if (kind == 0 && data != STATUS_QUIET && (data[5:0] == 0 || data[5:0] > MAX_IN_FLIGHT)) fail($sformatf("STATUS reads %08h", data));
          end
          wait_drained(10000, "after a register-port reset in a request");
          reg_check(REG_PASS_LIMIT, "after a register-port reset in a request");
          check_keys(3, '{key});
        end
      end
      check_counters("after the register-port resets");
    endtask

    // both resets at their minimum lengths, alone and together, from random traffic and register activity
    task test_reset_min();
      load_reset_programs();
      set_control(3'b000);
      for (int round = 0; round < 36; round++) begin
        int kind = round % 3;
        int offset = round / 3;
        bit [31:0] data;
        bit done;
        bit [31:0] value = 32'(2 + below(40));
        bit core = kind != 1;
        bit port = kind != 0;

        // a random start state
        set_start(chance(50) ? PROGRAM_ONE_PASS : PROGRAM_TWO_PASS);
        ready_mode = chance(30) ? READY_LOW : READY_RANDOM;
        ready_param = 20 + below(80);
        random_traffic(40 + below(200), 1 + below(60));
        repeat (below(6)) begin
          reg_check_live(chance(50) ? REG_STATUS : REG_VERDICTS);
          reg_write(REG_MAP_KEY_LO + 20'(4 * below(4)), random32());
        end
        wait_cycles(below(600));

        // the resets, from a cycle of a register write
        fork
          cut_write(REG_PASS_LIMIT, value, done);
          begin
            @(posedge bus.csr_clk);
            repeat (offset) @(posedge bus.csr_clk);
            random_phase(2 * CSR_HALF_NS);
            if (core && port) begin
              fork
                core_reset(16 * period_ns + 0.001);
                begin
                  real delay = period_ns * below(12);
                  #(delay);
                  csr_reset(4 * 2 * CSR_HALF_NS + 0.01);
                end
              join
            end else if (core) begin
              core_reset(16 * period_ns + 0.001);
            end else begin
              csr_reset(4 * 2 * CSR_HALF_NS + 0.01);
            end
          end
        join

        // a write cut by the register-port reset may or may not have taken effect
        if (!done) begin
          bit [31:0] now;
          csr_read(REG_PASS_LIMIT, now);
          if (now != reg_pass_limit && now != value) fail($sformatf("PASS_LIMIT reads %0d after a write of %0d cut by a reset", now, value));
          else reg_pass_limit = now;
          model.pass_limit = int'(reg_pass_limit);
        end
        reg_check(REG_PASS_LIMIT, $sformatf("after reset kind %0d at csr_clk cycle %0d", kind, offset));
        reg_check(REG_MAP_KEY_LO, "after a minimum-length reset");
        ready_mode = READY_RANDOM;
        wait_drained(20000, "after a minimum-length reset");
        check_counters("after a minimum-length reset");
      end
    endtask

    // ---------------------------------------------------------------- random


    function bit [31:0] random_immediate();
      case (below(6))
        0: return 0;
        1: return 32'hFFFF_FFFF;
        2: return 32'(below(64));
        3: return 32'(below(5));
        default: return random32();
      endcase
    endfunction

    function ppe_word random_word(bit writes, bit last_tile);
      ppe_word word = new();
      int map_ops_write[7] = '{MAP_UPDATE, MAP_DELETE, MAP_FETCH_ADD, MAP_FETCH_AND, MAP_FETCH_XOR, MAP_EXCHANGE, MAP_CMP_EXCHANGE};
      if (chance(60)) word.load(1 << below(4), below(4), below(64));
      for (int i = 0; i < ALU_FIELDS; i++) begin
        int dst = below(4);
        int source = below(4);
        if (writes && dst == 2) dst = 3;
        if (source == SRC_FIELD && !word.load_enable) source = SRC_IMM;
        if (i < ALU_OPS && chance(20)) continue;
        word.op(i, below(16), dst, source, below(4), random_immediate(), chance(70) ? PRED_ALWAYS : below(4));
      end
      if (last_tile && chance(60)) word.op(0, OP_MOV, 0, SRC_IMM, 0, 32'(below(5)), chance(80) ? PRED_ALWAYS : below(3));
      if (chance(45)) word.store(1 << below(4), below(4), below(64), below(4), chance(70) ? PRED_ALWAYS : below(4));
      if (chance(50)) begin
        int dst = below(4);
        if (writes && dst == 2) dst = 0;
        if (writes) begin
          int opcode = chance(40) ? MAP_LOOKUP : map_ops_write[below(model.final_revision ? 7 : 2)];
          word.map(opcode, 2, below(4), dst, chance(70) ? PRED_ALWAYS : below(4));
        end else begin
          word.map(chance(90) ? MAP_LOOKUP : 4 + below(4), below(4), below(4), dst, chance(70) ? PRED_ALWAYS : below(4));
        end
      end
      if (!model.final_revision && chance(4)) word.map(8 + below(8), below(4), below(4), writes ? 0 : below(4), below(4));
      return word;
    endfunction

    task load_random_program(ref random_program_t plan);
      ppe_word words[TILES];
      plan.passes = 1 + below(3);
      plan.loops = chance(15);
      plan.writes = chance(60);
      for (int p = 0; p < plan.passes; p++) begin
        bit unique_addr;
        do begin
          plan.addrs[p] = 32 + below(32);
          unique_addr = 1;
          for (int q = 0; q < p; q++) if (plan.addrs[q] == plan.addrs[p]) unique_addr = 0;
        end while (!unique_addr);
      end
      for (int p = 0; p < plan.passes; p++) begin
        int setter = chance(75) ? 3 : below(4);
        for (int t = 0; t < TILES; t++) words[t] = random_word(plan.writes, t == 3);
        if (p + 1 < plan.passes) words[setter].go(plan.addrs[p + 1]);
        else if (plan.loops) begin
          if (chance(50)) words[setter].go(plan.addrs[0]);
        end else words[setter].finish();
        put_pass(plan.addrs[p], words);
      end
    endtask

    // flows whose keys leave room in their buckets on every tile, so inserts never depend on order
    function void pick_flows(ref bit [15:0] flows[$], input int wanted);
      int tries = 0;
      flows.delete();
      while (flows.size() < wanted && tries < 4000) begin
        bit [15:0] flow = 16'(random32());
        bit fits = 1;
        tries++;
        foreach (flows[i]) if (flows[i] == flow) fits = 0;
        for (int t = 0; t < TILES && fits; t++) begin
          int bucket = bucket_of(flow_key(flow));
          int used = model.maps[t].count(bucket);
          int found = model.maps[t].find(flow_key(flow));
          foreach (flows[i]) if (bucket_of(flow_key(flows[i])) == bucket && model.maps[t].find(flow_key(flows[i])) < 0) used++;
          if (found < 0 && used >= WAYS) fits = 0;
        end
        if (fits) flows.push_back(flow);
      end
    endfunction

    task random_phase_run(int phase);
      random_program_t plan;
      bit [15:0] flows[$];
      value_t keys[$];
      int packets = 80 + below(100);
      bit map_updates;

      begin_load();
      load_random_program(plan);
      map_updates = plan.writes || chance(40);
      set_pass_limit(below(10));
      set_start(plan.addrs[0]);
      pick_flows(flows, 2 + below(40));

      // some entries for the programs to find
      for (int i = 0; i < 6 && flows.size() > 0; i++) begin
        bit [15:0] flow = flows[below(flows.size())];
        int tile = below(TILES);
        if (model.maps[tile].find(flow_key(flow)) >= 0 || model.maps[tile].count(bucket_of(flow_key(flow))) < WAYS - 1)
          host_map(MAP_UPDATE, tile, flow_key(flow), chance(50) ? value_t'(below(8)) : wide_value());
      end
      set_control({map_updates, 2'b00});
      $display("random: phase %0d, %0d passes%s%s, %0d flows, %0d packets, pass limit %0d", phase, plan.passes,
               plan.loops ? ", looping" : "", plan.writes ? ", map writes" : "", flows.size(), packets, reg_pass_limit);

      case (below(4))
        0: ready_mode = READY_HIGH;
        1: begin
          ready_mode = READY_RANDOM;
          ready_param = 10 + below(90);
        end
        2: begin
          ready_mode = READY_ONE_IN;
          ready_param = 2 + below(6);
        end
        default: ready_mode = READY_LOW;
      endcase

      fork
        begin
          int sent = 0;
          while (sent < packets) begin
            int burst = 1 + below(40);
            for (int i = 0; i < burst && sent < packets; i++, sent++) offer(random_packet(flows[below(flows.size())], 1));
            wait_offered();
            wait_cycles(below(3) == 0 ? below(200) : 0);
          end
        end
        begin
          // vout_ready held low for a while
          if (ready_mode == READY_LOW) begin
            wait_cycles(200 + below(1200));
            ready_mode = READY_RANDOM;
            ready_param = 50;
          end
        end
        begin
          repeat (4 + below(6)) begin
            bit [19:0] addrs[7] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_PASS_LIMIT, REG_START_ADDR, REG_VERDICTS, REG_ABORTS};
            reg_check_live(addrs[below(7)]);
            if (!plan.writes && chance(50)) host_map(MAP_LOOKUP, below(TILES), flow_key(flows[below(flows.size())]));
            wait_cycles(below(300));
          end
        end
      join
      if (ready_mode == READY_LOW) ready_mode = READY_HIGH;
      wait_drained(60000, $sformatf("in random phase %0d", phase));
      check_counters($sformatf("after random phase %0d", phase));
      // up to ten flows' entries on every tile, two when the program only reads
      foreach (flows[i]) if (plan.writes || i < 2) keys.push_back(flow_key(flows[i]));
      while (keys.size() > 10) keys.delete(below(keys.size()));
      for (int tile = 0; tile < TILES; tile++) check_keys(tile, keys);
    endtask

    task test_random();
      int phases = 4;
      void'($value$plusargs("phases=%d", phases));
      for (int phase = 0; phase < phases; phase++) random_phase_run(phase);
    endtask

    // ---------------------------------------------------------------- dispatch

    task run_test(string name);
      $display("test %s, seed %0d, clk period %0.3f ns, revision %08h", name, seed, period_ns, revision_id);
      case (name)
        "workload": test_workload();
        "maps": test_maps();
        "order": test_order();
        "backpressure": test_backpressure();
        "abort": test_abort();
        "checksum": test_checksum();
        "csr": test_csr();
        "reset_core": test_reset_core();
        "reset_csr": test_reset_csr();
        "reset_min": test_reset_min();
        "random": test_random();
        default: fail($sformatf("no test named %s", name));
      endcase
    endtask
