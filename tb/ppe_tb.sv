// Top-level testbench of the PPE, checked against the reference model

`timescale 1ns/1ps

// the design's ports, driven and watched by the bench's class
interface ppe_bus;
  logic clk;
  logic rst_n;
  logic desc_valid;
  logic desc_ready;
  logic [511:0] desc_header;
  logic [15:0] desc_len;
  logic [15:0] desc_handle;
  logic vout_valid;
  logic vout_ready;
  logic [511:0] vout_header;
  logic [15:0] vout_len;
  logic [15:0] vout_handle;
  logic [3:0] vout_action;
  logic [11:0] vout_queue;
  logic csr_clk;
  logic csr_rst_n;
  logic csr_req;
  logic csr_ack;
  logic csr_we;
  logic [19:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;
endinterface

package ppe_tb_pkg;
  import ppe_model_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // bounds
  localparam int CSR_BOUND = 30;
  localparam int CSR_RELEASE_BOUND = 16;
  localparam int READY_AFTER_RESET = 8;
  localparam int ONE_PASS_LATENCY = 44;
  localparam int VERDICT_FIFO = 6;
  localparam real CSR_HALF_NS = 2.5;
  localparam real CORE_GHZ = 1.19;

  // in-flight bound of the design, and the descriptors on either side of the in-flight table:
  // input and extractor registers, three fresh and four held ahead of the grant, seven output
  // credits behind the release
  localparam int IN_FLIGHT_BOUND = 35;
  localparam int AHEAD_OF_GRANT = 9;
  localparam int BEHIND_RELEASE = VERDICT_FIFO + 1;

  // verdict flow control
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ONE_IN = 3;

  // frame kinds
  localparam int KIND_UDP4 = 0;
  localparam int KIND_TCP4 = 1;
  localparam int KIND_ICMP4 = 2;
  localparam int KIND_UDP6 = 3;
  localparam int KIND_TCP6 = 4;
  localparam int KIND_OTHER = 5;
  localparam int KIND_BAD_CHECKSUM = 6;
  localparam int KIND_NOT_IPV4 = 7;
  localparam int KIND_ICMP6 = 8;
  localparam int KINDS = 9;

  // microcode addresses of the test programs, and the tiles whose maps they use
  localparam int PROGRAM_COUNTER = 0;
  localparam int PROGRAM_ONE_PASS = 2;
  localparam int PROGRAM_TWO_PASS = 3;
  localparam int PROGRAM_EXPOSE = 5;
  localparam int PROGRAM_STORE = 6;
  localparam int PROGRAM_PLAIN = 7;
  localparam int PROGRAM_SCRIPT = 10;
  localparam int PROGRAM_LOOKUP = 13;
  localparam int PROGRAM_UPDATE = 14;
  localparam int PROGRAM_DELETE = 15;
  localparam int PROGRAM_FETCH_ADD = 16;
  localparam int PROGRAM_ALU = 17;
  localparam int PROGRAM_TILE_SCRIPT = 48;
  localparam int PROGRAM_LOOP = 20;
  localparam int PROGRAM_ATOMIC = 22;
  localparam int PROGRAM_UPDATE_ATOMIC = 23;
  localparam int PROGRAM_WRITER = 25;
  localparam int PROGRAM_REPEAT = 27;
  localparam int PROGRAM_SWEEP_INSERT = 28;
  localparam int PROGRAM_SWEEP_LOOKUP = 29;
  localparam int SCRIPT_TILE = 2;
  localparam int COUNTER_TILE = 0;

  // a host map command and what it returned
  typedef struct {
    int opcode;
    value_t key;
    value_t value;
    longint request_cycle;
    longint ack_cycle;
    bit [31:0] status;
    value_t result;
  } host_command_t;

  // a random program's addresses, one per pass
  typedef struct {
    int addrs[4];
    int passes;
    bit loops;
    bit writes;
  } random_program_t;

  // a descriptor with what the bench saw of it
  class tb_packet extends ppe_packet;
    longint offer_cycle;
    longint accept_cycle;
    longint verdict_cycle;
    int arrival;
    bit expected;
    bit received;
    header_t got_header;
    bit [3:0] got_action;
    bit [11:0] got_queue;
    bit [15:0] got_length;
    bit [7:0] frame[$];

    function new(header_t header, bit [15:0] length, bit [15:0] handle);
      super.new(header, length, handle);
      offer_cycle = 0;
      accept_cycle = -1;
      verdict_cycle = -1;
      arrival = -1;
      expected = 0;
      received = 0;
      got_header = 0;
      got_action = 0;
      got_queue = 0;
      got_length = 0;
    endfunction

    // the verdict seen, against a model run of the same packet
    function string compare(ppe_packet model);
      string text = "";
      int differing = 0;
      if (got_action != model.action) text = {text, $sformatf(" action %0d, expected %0d;", got_action, model.action)};
      if (got_queue != model.queue) text = {text, $sformatf(" queue %03h, expected %03h;", got_queue, model.queue)};
      if (got_length != model.length) text = {text, $sformatf(" length %0d, expected %0d;", got_length, model.length)};
      for (int i = 0; i < 64; i++) begin
        if (get_byte(got_header, i) != get_byte(model.out_header, i)) begin
          if (differing < 4) text = {text, $sformatf(" header byte %0d %02h, expected %02h;", i, get_byte(got_header, i),
                                                     get_byte(model.out_header, i))};
          differing++;
        end
      end
      if (differing > 4) text = {text, $sformatf(" %0d header bytes differ in all;", differing)};
      return text;
    endfunction
  endclass

  // the bench: stimulus, scoreboard, register model and tests
  class ppe_bench;
    virtual ppe_bus bus;
    string test_name;
    int seed;
    real period_ns;
    bit [63:0] random_state;

    // errors and the end of a run
    int errors;
    longint cycle;
    longint csr_cycle;

    function void fail(string text);
      errors++;
      if (errors <= 30) $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    endfunction

    task finish_run();
      $display("%0d descriptors taken, %0d verdicts checked, %0d cycles", arrivals, verdicts_checked, cycle);
      $display("at most %0d descriptors taken and not returned, in-flight bound at %0d", outstanding_peak,
               IN_FLIGHT_BOUND + AHEAD_OF_GRANT + BEHIND_RELEASE);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // random numbers of the bench's own, independent of the simulator's seed
    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    function bit [63:0] random64();
      return {random32(), random32()};
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(random32() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // model and scoreboard
    ppe_model model;
    ppe_map maps_before_reset[TILES];
    tb_packet send_queue[$];
    tb_packet outstanding[int];
    int flow_queue[int][$];
    tb_packet accepted_list[$];
    longint verdict_cycles[$];
    int next_handle;
    int arrivals;
    bit auto_expect;
    longint verdicts_taken;
    longint verdicts_checked;
    longint aborts_taken;
    bit reset_acted;
    bit csr_reset_acted;
    bit bound_reported;
    int outstanding_peak;

    // verdict flow control
    int ready_mode;
    int ready_param;

    // register model
    bit [31:0] revision_id;
    bit [31:0] reg_control;
    bit [31:0] reg_pass_limit;
    bit [31:0] reg_start_addr;
    bit [31:0] reg_map_key_lo;
    bit [31:0] reg_map_key_hi;
    bit [31:0] reg_map_value_lo;
    bit [31:0] reg_map_value_hi;
    bit [31:0] reg_map_status;
    bit [31:0] reg_map_result_lo;
    bit [31:0] reg_map_result_hi;
    bit [31:0] reg_ucode_data[8];

    function void registers_core_reset();
      reg_control = 0;
      reg_pass_limit = 8;
      reg_start_addr = 0;
    endfunction

    function void registers_csr_reset();
      reg_map_key_lo = 0;
      reg_map_key_hi = 0;
      reg_map_value_lo = 0;
      reg_map_value_hi = 0;
      reg_map_status = 0;
      reg_map_result_lo = 0;
      reg_map_result_hi = 0;
      foreach (reg_ucode_data[i]) reg_ucode_data[i] = 0;
    endfunction

    // descriptors

    function tb_packet new_packet(header_t header, bit [15:0] length);
      tb_packet packet;
      while (outstanding.exists(next_handle & 16'hFFFF)) next_handle++;
      packet = new(header, length, 16'(next_handle));
      next_handle++;
      return packet;
    endfunction

    function void offer(tb_packet packet);
      send_queue.push_back(packet);
    endfunction

    function void accept(tb_packet packet);
      packet.accept_cycle = cycle;
      packet.arrival = arrivals++;
      outstanding[int'(packet.handle)] = packet;
      flow_queue[int'(packet.flow())].push_back(int'(packet.handle));
      accepted_list.push_back(packet);
      if (auto_expect) begin
        model.run_packet(packet);
        packet.expected = 1;
      end
    endfunction

    function void check_verdict(tb_packet packet);
      string text = packet.compare(packet);
      verdicts_checked++;
      if (text != "") fail($sformatf("verdict of %s differs:%s", packet.describe(), text));
    endfunction

    function void take_verdict();
      int handle = int'(bus.vout_handle);
      tb_packet packet;
      int flow;
      if (!outstanding.exists(handle)) begin
        fail($sformatf("verdict with handle %04h that is not in flight", handle));
        return;
      end
      packet = outstanding[handle];
      outstanding.delete(handle);
      flow = int'(packet.flow());
      if (flow_queue[flow].size() == 0 || flow_queue[flow][0] != handle) begin
        fail($sformatf("verdict of %s leaves ahead of an older packet of its flow", packet.describe()));
      end
      for (int i = 0; i < flow_queue[flow].size(); i++) begin
        if (flow_queue[flow][i] == handle) begin
          flow_queue[flow].delete(i);
          break;
        end
      end
      if (flow_queue[flow].size() == 0) flow_queue.delete(flow);
      packet.received = 1;
      packet.verdict_cycle = cycle;
      packet.got_header = bus.vout_header;
      packet.got_action = bus.vout_action;
      packet.got_queue = bus.vout_queue;
      packet.got_length = bus.vout_len;
      verdict_cycles.push_back(cycle);
      verdicts_taken++;
      if (packet.expected) begin
        check_verdict(packet);
        if (packet.aborted) aborts_taken++;
      end
    endfunction

    function bit next_ready();
      case (ready_mode)
        READY_HIGH: return 1'b1;
        READY_LOW: return 1'b0;
        READY_RANDOM: return chance(ready_param);
        default: return (cycle % ready_param) == 0;
      endcase
    endfunction

    // the verdict offered at the last edge
    bit last_hold;
    logic [511:0] last_header;
    logic [15:0] last_len;
    logic [15:0] last_handle;
    logic [3:0] last_action;
    logic [11:0] last_queue;

    // register port
    bit csr_last_ack;
    bit csr_reset_since;
    longint core_ready_csr_cycle;
    bit csr_busy;
    real csr_ack_time;
    real core_reset_time;

    // One four-phase access. A register-port reset abandons it (done stays 0); a core reset only delays it.
    task csr_access(input bit write, input bit [19:0] addr, input bit [31:0] data,
                    output bit [31:0] rdata, output bit done);
      longint start;
      int held;
      done = 0;
      rdata = 0;
      while (csr_busy) @(posedge bus.csr_clk);
      csr_busy = 1;
      @(posedge bus.csr_clk);
      while (!bus.csr_rst_n) @(posedge bus.csr_clk);
      bus.csr_req <= 1'b1;
      bus.csr_we <= write;
      bus.csr_addr <= addr;
      bus.csr_wdata <= write ? data : random32();
      start = csr_cycle;
      forever begin
        @(posedge bus.csr_clk);
        if (!bus.csr_rst_n) begin
          bus.csr_req = 1'b0;
          csr_busy = 0;
          return;
        end
        if (bus.csr_ack === 1'b1) begin
          csr_ack_time = $realtime;
          break;
        end
        if (csr_cycle - (start > core_ready_csr_cycle ? start : core_ready_csr_cycle) > CSR_BOUND) begin
          fail($sformatf("register access to %05h not acknowledged within %0d csr_clk cycles", addr, CSR_BOUND));
          bus.csr_req <= 1'b0;
          csr_busy = 0;
          return;
        end
      end
      rdata = bus.csr_rdata;
      bus.csr_req <= 1'b0;
      held = 0;
      forever begin
        @(posedge bus.csr_clk);
        if (!bus.csr_rst_n) break;
        if (bus.csr_ack !== 1'b1) break;
        if (!write && bus.csr_rdata !== rdata) fail($sformatf("csr_rdata changed while csr_ack was high (read %05h)", addr));
        if (++held > CSR_RELEASE_BOUND) begin
          fail("csr_ack stays high after the request fell");
          break;
        end
      end
      done = 1;
      idle_port();
      csr_busy = 0;
    endtask

    // with the request low the other inputs of the port carry nothing
    function void idle_port();
      bus.csr_we <= random32() & 1;
      bus.csr_addr <= 20'(random32());
      bus.csr_wdata <= random32();
    endfunction

    task csr_write(bit [19:0] addr, bit [31:0] data);
      bit [31:0] unused;
      bit done;
      csr_access(1, addr, data, unused, done);
    endtask

    task csr_read(bit [19:0] addr, output bit [31:0] data);
      bit done;
      csr_access(0, addr, 0, data, done);
    endtask

    // writes through the register model
    task reg_write(bit [19:0] addr, bit [31:0] data);
      bit [31:0] unused;
      bit done;
      csr_access(1, addr, data, unused, done);
      if (done) note_write(addr, data);
    endtask

    function void note_write(bit [19:0] addr, bit [31:0] data);
      value_t result;
      int status;
      case (addr & 20'hFFFFC)
        REG_CONTROL: begin
          reg_control = data & 32'h7;
          model.abort_all = data[CONTROL_ABORT_ALL];
        end
        REG_PASS_LIMIT: begin
          reg_pass_limit = data & 32'hFF;
          model.pass_limit = int'(data[7:0]);
        end
        REG_START_ADDR: begin
          reg_start_addr = data & 32'h3F;
          model.start_addr = int'(data[5:0]);
        end
        REG_MAP_KEY_LO: reg_map_key_lo = data;
        REG_MAP_KEY_HI: reg_map_key_hi = data;
        REG_MAP_VALUE_LO: reg_map_value_lo = data;
        REG_MAP_VALUE_HI: reg_map_value_hi = data;
        REG_MAP_CMD: begin
          if (data[1:0] != 0) begin
            status = model.host_map(int'(data[1:0]), int'(data[5:4]), {reg_map_key_hi, reg_map_key_lo},
                                    {reg_map_value_hi, reg_map_value_lo}, result);
            reg_map_status = status;
            {reg_map_result_hi, reg_map_result_lo} = result;
          end
        end
        REG_UCODE_CMD: begin
          if (data[12]) begin
            model.write_word(int'(data[9:8]), int'(data[5:0]), {reg_ucode_data[7], reg_ucode_data[6], reg_ucode_data[5],
                             reg_ucode_data[4], reg_ucode_data[3], reg_ucode_data[2], reg_ucode_data[1], reg_ucode_data[0]});
          end else begin
            for (int i = 0; i < 8; i++) reg_ucode_data[i] = model.ucode[data[9:8]][data[5:0]][32 * i +: 32];
          end
        end
        default: begin
          if ((addr & 20'hFFFE0) == REG_UCODE_DATA) reg_ucode_data[addr[4:2]] = data;
        end
      endcase
    endfunction

    // the value a register must read when nothing moves; known is 0 where it is not fixed
    function bit [31:0] expected_reg(bit [19:0] addr, output bit known);
      known = 1;
      case (addr & 20'hFFFFC)
        REG_ID: return revision_id;
        REG_CONTROL: return reg_control;
        REG_STATUS: return STATUS_QUIET;
        REG_PASS_LIMIT: return reg_pass_limit;
        REG_START_ADDR: return reg_start_addr;
        REG_VERDICTS: return verdicts_taken[31:0];
        REG_ABORTS: return aborts_taken[31:0];
        REG_MAP_KEY_LO: return reg_map_key_lo;
        REG_MAP_KEY_HI: return reg_map_key_hi;
        REG_MAP_VALUE_LO: return reg_map_value_lo;
        REG_MAP_VALUE_HI: return reg_map_value_hi;
        REG_MAP_STATUS: return reg_map_status;
        REG_MAP_RESULT_LO: return reg_map_result_lo;
        REG_MAP_RESULT_HI: return reg_map_result_hi;
        REG_MAP_CMD, REG_UCODE_CMD: begin
          known = 0;
          return 0;
        end
        default: begin
          if ((addr & 20'hFFFE0) == REG_UCODE_DATA) return reg_ucode_data[addr[4:2]];
          return 0;
        end
      endcase
    endfunction

    task reg_check(bit [19:0] addr, string where = "");
      bit [31:0] data;
      bit [31:0] expected;
      bit known;
      bit done;
      csr_access(0, addr, 0, data, done);
      expected = expected_reg(addr, known);
      if (done && known && data !== expected) fail($sformatf("register %05h reads %08h, expected %08h %s", addr, data, expected, where));
    endtask

    // reads while packets move: fixed registers exactly, counters and status within what moved
    task reg_check_live(bit [19:0] addr);
      bit [31:0] data;
      bit [31:0] expected;
      bit known;
      bit done;
      longint verdicts_before = verdicts_taken;
      longint aborts_before = aborts_taken;
      csr_access(0, addr, 0, data, done);
      if (!done) return;
      case (addr & 20'hFFFFC)
        REG_STATUS: begin
          if (data[5:0] > MAX_IN_FLIGHT || data[10:8] > HELD_MAX || data[16] != (data[5:0] == 0) ||
              (data & 32'hFFFE_F8C0) != 0) fail($sformatf("STATUS reads %08h", data));
        end
        REG_VERDICTS: begin
          if (data < verdicts_before[31:0] || data > verdicts_taken[31:0]) fail($sformatf("VERDICTS reads %0d, taken %0d to %0d", data, verdicts_before, verdicts_taken));
        end
        REG_ABORTS: begin
          if (data < aborts_before[31:0] || data > aborts_taken[31:0] + (verdicts_taken - verdicts_before))
            fail($sformatf("ABORTS reads %0d, counted %0d", data, aborts_taken));
        end
        default: begin
          expected = expected_reg(addr, known);
          if (known && data !== expected) fail($sformatf("register %05h reads %08h, expected %08h under traffic", addr, data, expected));
        end
      endcase
    endtask

    // map commands through the register port, checked against the model
    task host_map(int opcode, int tile, value_t key, value_t value = 0);
      if (reg_map_key_lo != key[31:0]) reg_write(REG_MAP_KEY_LO, key[31:0]);
      if (reg_map_key_hi != key[63:32]) reg_write(REG_MAP_KEY_HI, key[63:32]);
      if (opcode == MAP_UPDATE && reg_map_value_lo != value[31:0]) reg_write(REG_MAP_VALUE_LO, value[31:0]);
      if (opcode == MAP_UPDATE && reg_map_value_hi != value[63:32]) reg_write(REG_MAP_VALUE_HI, value[63:32]);
      reg_write(REG_MAP_CMD, 32'(opcode) | (32'(tile) << 4));
      reg_check(REG_MAP_STATUS, $sformatf("after map command %0d on tile %0d key %016h", opcode, tile, key));
      reg_check(REG_MAP_RESULT_LO, $sformatf("after map command %0d on tile %0d key %016h", opcode, tile, key));
      reg_check(REG_MAP_RESULT_HI, $sformatf("after map command %0d on tile %0d key %016h", opcode, tile, key));
    endtask

    // lookups of keys on one tile, compared with the model
    task check_keys(int tile, value_t keys[$]);
      foreach (keys[i]) host_map(MAP_LOOKUP, tile, keys[i]);
    endtask

    // microcode
    task put_word(int tile, int addr, ppe_word word);
      word_t bits = word.pack();
      for (int i = 0; i < 8; i++) begin
        if (reg_ucode_data[i] != bits[32 * i +: 32]) reg_write(REG_UCODE_DATA + 20'(4 * i), bits[32 * i +: 32]);
      end
      reg_write(REG_UCODE_CMD, 32'(addr) | (32'(tile) << 8) | 32'h1000);
    endtask

    task put_pass(int addr, ppe_word words[TILES]);
      for (int tile = 0; tile < TILES; tile++) put_word(tile, addr, words[tile]);
    endtask

    function void clear_words(ref ppe_word words[TILES]);
      foreach (words[t]) words[t] = new();
    endfunction

    // traffic control

    function bit idle();
      return send_queue.size() == 0 && bus.desc_valid !== 1'b1 && outstanding.num() == 0;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    task wait_drained(int limit = 20000, string where = "");
      longint start = cycle;
      while (!idle()) begin
        @(posedge bus.clk);
        if (cycle - start > limit) begin
          fail($sformatf("%0d packets still without a verdict after %0d cycles %s (first %s)", outstanding.num() + send_queue.size(),
                         limit, where, first_missing()));
          drop_outstanding();
          return;
        end
      end
      wait_cycles(4);
    endtask

    function string first_missing();
      foreach (outstanding[handle]) return outstanding[handle].describe();
      if (send_queue.size() > 0) return {"unsent ", send_queue[0].describe()};
      return "none";
    endfunction

    function void drop_outstanding();
      outstanding.delete();
      flow_queue.delete();
      send_queue.delete();
    endfunction

    task set_control(bit [2:0] bits);
      reg_write(REG_CONTROL, 32'(bits));
    endtask

    // resets

    task core_reset(real length_ns);
      bus.rst_n = 1'b0;
      core_reset_time = $realtime;
      on_core_reset();
      #(length_ns);
      bus.rst_n = 1'b1;
      fork check_ready_rises(); join_none
    endtask

    task check_ready_rises();
      int edges = 0;
      while (bus.rst_n) begin
        @(posedge bus.clk);
        if (!bus.rst_n) return;
        if (bus.desc_ready === 1'b1) return;
        if (++edges > READY_AFTER_RESET) begin
          fail($sformatf("desc_ready not high %0d cycles after rst_n rose", READY_AFTER_RESET));
          return;
        end
      end
    endtask

    function void on_core_reset();
      foreach (maps_before_reset[t]) maps_before_reset[t] = model.maps[t].copy();
      outstanding.delete();
      flow_queue.delete();
      model.core_reset();
      registers_core_reset();
      verdicts_taken = 0;
      aborts_taken = 0;
    endfunction

    task csr_reset(real length_ns);
      bus.csr_rst_n = 1'b0;
      registers_csr_reset();
      #(length_ns);
      bus.csr_rst_n = 1'b1;
    endtask

    // both resets at the start, from whatever state the design woke up in
    task power_on();
      bus.rst_n = 1'b1;
      bus.csr_rst_n = 1'b1;
      #0.3;
      bus.rst_n = 1'b0;
      bus.csr_rst_n = 1'b0;
      #0.002;
      reset_acted = 1;
      csr_reset_acted = 1;
      on_core_reset();
      registers_csr_reset();
      #(24 * period_ns + 0.37);
      bus.rst_n = 1'b1;
      fork check_ready_rises(); join_none
      #(31.1);
      bus.csr_rst_n = 1'b1;
      @(posedge bus.csr_clk);
    endtask

    // identification, which also sets the model's revision
    task read_revision();
      bit [31:0] data;
      csr_read(REG_ID, data);
      if (data != ID_BASE && data != ID_FINAL) fail($sformatf("ID reads %08h", data));
      revision_id = data;
      model.final_revision = data == ID_FINAL;
    endtask

    // verdict rate over verdicts first to last, scaled to the core clock
    function real verdict_rate(int first, int last);
      longint span;
      if (last >= verdict_cycles.size() || first >= last) return 0.0;
      span = verdict_cycles[last] - verdict_cycles[first];
      return span <= 0 ? 0.0 : real'(last - first) / real'(span) * CORE_GHZ * 1000.0;
    endfunction

    // handshakes and output checks at every clk edge
    task clock_edge();
      bit taken = 0;
      cycle++;

      // reset gating
      if (reset_acted && !bus.rst_n) begin
        if (bus.desc_ready !== 1'b0) fail("desc_ready is high in core reset");
        if (bus.vout_valid !== 1'b0) fail("vout_valid is high in core reset");
      end

      // held verdicts stay put
      if (reset_acted && bus.rst_n && last_hold) begin
        if (bus.vout_valid !== 1'b1) fail("vout_valid fell before the verdict was taken");
        else if (bus.vout_header !== last_header || bus.vout_len !== last_len || bus.vout_handle !== last_handle ||
                 bus.vout_action !== last_action || bus.vout_queue !== last_queue) fail("verdict changed while held");
      end
      last_hold = reset_acted && bus.rst_n && bus.vout_valid === 1'b1 && bus.vout_ready === 1'b0;
      last_header = bus.vout_header;
      last_len = bus.vout_len;
      last_handle = bus.vout_handle;
      last_action = bus.vout_action;
      last_queue = bus.vout_queue;

      // verdict taken
      if (reset_acted && bus.rst_n && bus.vout_valid === 1'b1 && bus.vout_ready === 1'b1) take_verdict();
      bus.vout_ready <= next_ready();

      // descriptor taken
      if (reset_acted && bus.rst_n && bus.desc_valid === 1'b1 && bus.desc_ready === 1'b1) begin
        if (send_queue.size() > 0) accept(send_queue.pop_front());
        taken = 1;
      end

      // in-flight bound
      if (outstanding.num() > outstanding_peak) outstanding_peak = outstanding.num();
      // Descriptors taken and not yet returned that the buffers on either side cannot hold must be
      // in the table. The count is a lower bound, so it fails only on a real excess, once per run.
      if (outstanding.num() - AHEAD_OF_GRANT - BEHIND_RELEASE > IN_FLIGHT_BOUND && !bound_reported) begin
        fail($sformatf("in-flight bound: %0d descriptors taken and not returned, so at least %0d in flight, over %0d",
                       outstanding.num(), outstanding.num() - AHEAD_OF_GRANT - BEHIND_RELEASE, IN_FLIGHT_BOUND));
        bound_reported = 1;
      end
      if (bus.desc_valid !== 1'b1 || taken) begin
        if (send_queue.size() > 0 && send_queue[0].offer_cycle <= cycle + 1) begin
          bus.desc_valid <= 1'b1;
          bus.desc_header <= send_queue[0].original;
          bus.desc_len <= send_queue[0].length;
          bus.desc_handle <= send_queue[0].handle;
        end else if (taken || bus.desc_valid !== 1'b0) begin
          // the fields carry nothing while desc_valid is low
          bus.desc_valid <= 1'b0;
          bus.desc_len <= 16'(random32());
          bus.desc_handle <= 16'(random32());
          bus.desc_header <= bus.desc_header ^ {16{random32()}};
        end
      end
    endtask

    // register-port monitor at every csr_clk edge
    task csr_edge();
      csr_cycle++;
      if (!bus.rst_n || !bus.csr_rst_n) csr_reset_since = 1;
      if (!bus.rst_n) core_ready_csr_cycle = csr_cycle;
      if (csr_reset_acted) begin
        if ((!bus.rst_n || !bus.csr_rst_n) && bus.csr_ack !== 1'b0) fail("csr_ack is high in reset");
        if (bus.csr_ack === 1'b1 && !csr_last_ack && bus.csr_req !== 1'b1) fail("csr_ack rose with no request");
        if (bus.csr_ack === 1'b0 && csr_last_ack && bus.csr_req === 1'b1 && !csr_reset_since) fail("csr_ack fell while the request was high");
      end
      csr_last_ack = bus.csr_ack === 1'b1;
      if (bus.csr_ack === 1'b1 || bus.csr_req !== 1'b1) csr_reset_since = 0;
    endtask

    // outputs gated at once by the resets
    function void check_core_reset_edge();
      if (reset_acted && !bus.rst_n) begin
        if (bus.desc_ready !== 1'b0) fail("desc_ready did not fall with rst_n");
        if (bus.vout_valid !== 1'b0) fail("vout_valid did not fall with rst_n");
        if (bus.csr_ack !== 1'b0) fail("csr_ack did not fall with rst_n");
      end
    endfunction

    function void check_csr_reset_edge();
      if (csr_reset_acted && !bus.csr_rst_n && bus.csr_ack !== 1'b0) fail("csr_ack did not fall with csr_rst_n");
    endfunction

    function void check_rise(string name, logic level, bit core_only);
      if (core_only && reset_acted && !bus.rst_n && level === 1'b1) fail({name, " rose in core reset"});
      if (!core_only && csr_reset_acted && (!bus.rst_n || !bus.csr_rst_n) && level === 1'b1) fail({name, " rose in reset"});
    endfunction

    function new(virtual ppe_bus bus, real period_ns);
      this.bus = bus;
      this.period_ns = period_ns;
      errors = 0;
      cycle = 0;
      csr_cycle = 0;
      next_handle = 1;
      arrivals = 0;
      auto_expect = 1;
      verdicts_taken = 0;
      verdicts_checked = 0;
      aborts_taken = 0;
      reset_acted = 0;
      csr_reset_acted = 0;
      bound_reported = 0;
      outstanding_peak = 0;
      ready_mode = READY_HIGH;
      ready_param = 2;
      last_hold = 0;
      csr_last_ack = 0;
      csr_reset_since = 0;
      core_ready_csr_cycle = 0;
      csr_busy = 0;
      csr_ack_time = 0;
      core_reset_time = 0;
      revision_id = ID_BASE;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      repeat (4) void'(random32());
      test_name = "random";
      void'($value$plusargs("test=%s", test_name));
      model = new();
      registers_core_reset();
      registers_csr_reset();
    endfunction

    // a run that outlives its budget of simulated time has hung
    task watchdog();
      real limit_us;
      case (test_name)
        "workload": limit_us = 100;
        "maps": limit_us = 250;
        "csr": limit_us = 200;
        "reset_min": limit_us = 150;
        "random": limit_us = 400;
        default: limit_us = 100;
      endcase
      void'($value$plusargs("limit_us=%f", limit_us));
      #(limit_us * 1000.0);
      fail($sformatf("watchdog: the run took over %0.0f us of simulated time", limit_us));
      finish_run();
    endtask

    task run();
      fork watchdog(); join_none
      power_on();
      read_revision();
      run_test(test_name);
      wait_cycles(20);
      finish_run();
    endtask

    `include "ppe_tb_stimulus.svh"
    `include "ppe_tb_tests.svh"
  endclass
endpackage

module ppe_tb;
  import ppe_model_pkg::*;
  import ppe_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  real period_ns;
  ppe_bus bus();
  ppe_bench bench;

  // the design's own nets; the resets are copied by processes, not assigned
  wire clk;
  logic rst_n;
  wire desc_valid;
  wire desc_ready;
  wire [511:0] desc_header;
  wire [15:0] desc_len;
  wire [15:0] desc_handle;
  wire vout_valid;
  wire vout_ready;
  wire [511:0] vout_header;
  wire [15:0] vout_len;
  wire [15:0] vout_handle;
  wire [3:0] vout_action;
  wire [11:0] vout_queue;
  wire csr_clk;
  logic csr_rst_n;
  wire csr_req;
  wire csr_ack;
  wire csr_we;
  wire [19:0] csr_addr;
  wire [31:0] csr_wdata;
  wire [31:0] csr_rdata;
  wire scan_en;
  wire [8:0] scan_in;
  wire [8:0] scan_out;

  assign clk = bus.clk;
  assign desc_valid = bus.desc_valid;
  assign bus.desc_ready = desc_ready;
  assign desc_header = bus.desc_header;
  assign desc_len = bus.desc_len;
  assign desc_handle = bus.desc_handle;
  assign bus.vout_valid = vout_valid;
  assign vout_ready = bus.vout_ready;
  assign bus.vout_header = vout_header;
  assign bus.vout_len = vout_len;
  assign bus.vout_handle = vout_handle;
  assign bus.vout_action = vout_action;
  assign bus.vout_queue = vout_queue;
  assign csr_clk = bus.csr_clk;
  assign csr_req = bus.csr_req;
  assign bus.csr_ack = csr_ack;
  assign csr_we = bus.csr_we;
  assign csr_addr = bus.csr_addr;
  assign csr_wdata = bus.csr_wdata;
  assign bus.csr_rdata = csr_rdata;
  assign scan_en = bus.scan_en;
  assign scan_in = bus.scan_in;
  assign bus.scan_out = scan_out;

  // A class that drives an asynchronous reset through its virtual interface keeps the simulator's scheduler
  // from settling, so the module copies both resets into its own variables.
  always @(bus.rst_n) rst_n = bus.rst_n;
  always @(bus.csr_rst_n) csr_rst_n = bus.csr_rst_n;

  ppe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_header (desc_header),
    .desc_len    (desc_len),
    .desc_handle (desc_handle),
    .vout_valid  (vout_valid),
    .vout_ready  (vout_ready),
    .vout_header (vout_header),
    .vout_len    (vout_len),
    .vout_handle (vout_handle),
    .vout_action (vout_action),
    .vout_queue  (vout_queue),
    .csr_clk     (csr_clk),
    .csr_rst_n   (csr_rst_n),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // core clock at the period given to the run
  initial begin
    period_ns = 0.840;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.clk = 1'b0;
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  // csr_clk at its own phase with a few ps of jitter, so that its edges sweep across clk
  initial begin
    int phase = 1;
    int step;
    real half;
    bit [31:0] jitter;
    bus.csr_clk = 1'b0;
    void'($value$plusargs("seed=%d", phase));
    jitter = 32'h2545_F491 ^ 32'(phase);
    #(1.3 + 0.001 * (phase % 977));
    forever begin
      jitter = jitter * 32'd1664525 + 32'd1013904223;
      step = int'(jitter[31:29] % 5) - 2;
      half = CSR_HALF_NS + 0.001 * step;
      #(half);
      bus.csr_clk = ~bus.csr_clk;
    end
  end

  always @(posedge bus.clk) if (bench != null) bench.clock_edge();
  always @(posedge bus.csr_clk) if (bench != null) bench.csr_edge();

  // the resets gate the outputs at once; looked at just after each edge
  always @(negedge bus.rst_n) begin
    #0.001;
    if (bench != null) bench.check_core_reset_edge();
  end

  always @(negedge bus.csr_rst_n) begin
    bus.csr_req = 1'b0;
    #0.001;
    if (bench != null) bench.check_csr_reset_edge();
  end

  always @(posedge bus.desc_ready) begin
    #0.001;
    if (bench != null) bench.check_rise("desc_ready", bus.desc_ready, 1);
  end

  always @(posedge bus.vout_valid) begin
    #0.001;
    if (bench != null) bench.check_rise("vout_valid", bus.vout_valid, 1);
  end

  always @(posedge bus.csr_ack) begin
    #0.001;
    if (bench != null) bench.check_rise("csr_ack", bus.csr_ack, 0);
  end

  initial begin
    bus.desc_valid = 1'b0;
    bus.desc_header = '0;
    bus.desc_len = '0;
    bus.desc_handle = '0;
    bus.vout_ready = 1'b0;
    bus.csr_req = 1'b0;
    bus.csr_we = 1'b0;
    bus.csr_addr = '0;
    bus.csr_wdata = '0;
    bus.scan_en = 1'b0;
    bus.scan_in = '0;
    bus.rst_n = 1'b1;
    bus.csr_rst_n = 1'b1;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    #0.001;
    bench = new(bus, period_ns);
    bench.run();
  end

endmodule
