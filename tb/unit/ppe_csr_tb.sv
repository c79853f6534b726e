// Register block unit testbench: free-running clk and csr_clk, a host on the register port and a
// stand-in for the head, tiles and exit that serves the management slots

module ppe_csr_tb;

  import ppe_pkg::*;

  // register addresses
  localparam logic [19:0] ADDR_ID = 20'h000;
  localparam logic [19:0] ADDR_CONTROL = 20'h004;
  localparam logic [19:0] ADDR_STATUS = 20'h008;
  localparam logic [19:0] ADDR_PASS_LIMIT = 20'h00C;
  localparam logic [19:0] ADDR_START_ADDR = 20'h010;
  localparam logic [19:0] ADDR_VERDICTS = 20'h014;
  localparam logic [19:0] ADDR_ABORTS = 20'h018;
  localparam logic [19:0] ADDR_MAP_KEY_LOW = 20'h100;
  localparam logic [19:0] ADDR_MAP_KEY_HIGH = 20'h104;
  localparam logic [19:0] ADDR_MAP_VALUE_LOW = 20'h108;
  localparam logic [19:0] ADDR_MAP_VALUE_HIGH = 20'h10C;
  localparam logic [19:0] ADDR_MAP_CMD = 20'h110;
  localparam logic [19:0] ADDR_MAP_STATUS = 20'h114;
  localparam logic [19:0] ADDR_MAP_RESULT_LOW = 20'h118;
  localparam logic [19:0] ADDR_MAP_RESULT_HIGH = 20'h11C;
  localparam logic [19:0] ADDR_UCODE_DATA = 20'h200;
  localparam logic [19:0] ADDR_UCODE_CMD = 20'h220;

  localparam logic [31:0] ID_BASE = 32'h5050_4500;
  localparam logic [31:0] PASS_LIMIT_RESET = 32'd8;

  // timing, in ps
  localparam int CLK_HALF = 420;
  localparam int CSR_PERIOD = 5000;
  localparam int CORE_RESET_MIN = 16 * 2 * CLK_HALF;
  localparam int PORT_RESET_MIN = 4 * CSR_PERIOD;
  localparam int ACK_TIMEOUT = 400;

  // clocks and resets
  logic clk;
  logic csr_clk;
  logic rst_n;
  logic csr_rst_n;
  logic core_reset_n;

  // register port
  logic        csr_req;
  logic        csr_we;
  logic [19:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  // core side
  logic         cfg_pause;
  logic         cfg_abort_all;
  logic         cfg_map_updates;
  logic [7:0]   cfg_pass_limit;
  logic [5:0]   cfg_start_addr;
  logic [5:0]   status_inflight;
  logic [2:0]   status_held;
  logic         verdict_taken;
  logic         verdict_aborted;
  logic         mgmt_request;
  logic [1:0]   mgmt_kind;
  logic [2:0]   mgmt_op;
  logic [1:0]   mgmt_tile;
  logic [5:0]   mgmt_addr;
  logic [63:0]  mgmt_key;
  logic [63:0]  mgmt_value;
  logic [255:0] mgmt_ucode;
  logic         mgmt_grant;
  logic         mgmt_done;
  logic [1:0]   mgmt_status;
  logic [63:0]  mgmt_result;
  logic [255:0] mgmt_ucode_result;

  int errors;
  int checks;

  ppe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  ppe_csr u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_reset_n      (core_reset_n),
    .csr_clk           (csr_clk),
    .csr_rst_n         (csr_rst_n),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .cfg_pause         (cfg_pause),
    .cfg_abort_all     (cfg_abort_all),
    .cfg_map_updates   (cfg_map_updates),
    .cfg_pass_limit    (cfg_pass_limit),
    .cfg_start_addr    (cfg_start_addr),
    .status_inflight   (status_inflight),
    .status_held       (status_held),
    .verdict_taken     (verdict_taken),
    .verdict_aborted   (verdict_aborted),
    .mgmt_request      (mgmt_request),
    .mgmt_kind         (mgmt_kind),
    .mgmt_op           (mgmt_op),
    .mgmt_tile         (mgmt_tile),
    .mgmt_addr         (mgmt_addr),
    .mgmt_key          (mgmt_key),
    .mgmt_value        (mgmt_value),
    .mgmt_ucode        (mgmt_ucode),
    .mgmt_grant        (mgmt_grant),
    .mgmt_done         (mgmt_done),
    .mgmt_status       (mgmt_status),
    .mgmt_result       (mgmt_result),
    .mgmt_ucode_result (mgmt_ucode_result)
  );

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR at %0t ps: %s", $time, message);
      end
    end
  endfunction

  // clocks: csr_clk periods jitter by a few ps, so its phase against clk keeps drifting
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_HALF;
      clk = ~clk;
    end
  end

  initial begin
    int period;
    csr_clk = 1'b0;
    #($urandom_range(0, CSR_PERIOD - 1));
    forever begin
      period = CSR_PERIOD + $urandom_range(0, 16) - 8;
      #(period / 2);
      csr_clk = 1'b1;
      #(period - period / 2);
      csr_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Reference models

  function automatic logic [6:0] bucket_of(logic [63:0] key);
    logic [6:0] bucket;
    bucket = 7'd0;
    for (int g = 0; g < 9; g++) begin
      bucket ^= key[7*g +: 7];
    end
    bucket[0] ^= key[63];
    return bucket;
  endfunction

  function automatic logic [63:0] random_key();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] key_in_bucket(logic [6:0] bucket);
    logic [63:0] key;
    key = random_key();
    key[6:0] ^= bucket_of(key) ^ bucket;
    return key;
  endfunction

  // Host side: what each command was meant to do, and a map model of its own (keyed by tile and key)
  typedef struct {
    bit           ucode;
    logic [2:0]   op;
    logic [1:0]   tile;
    logic [5:0]   addr;
    logic [63:0]  key;
    logic [63:0]  value;
    logic [255:0] word;
  } command_t;

  command_t intended [int];
  int command_epoch;

  logic [63:0]  host_map [logic [65:0]];
  int           host_fill [4][128];
  logic [255:0] host_ucode [logic [7:0]];

  function automatic void host_map_clear();
    host_map.delete();
    for (int t = 0; t < 4; t++) begin
      for (int b = 0; b < 128; b++) begin
        host_fill[t][b] = 0;
      end
    end
  endfunction

  function automatic void host_map_run(command_t command, output logic [1:0] status, output logic [63:0] old);
    logic [65:0] entry;
    int bucket;
    entry = {command.tile, command.key};
    bucket = int'(bucket_of(command.key));
    status = MAP_NOT_FOUND;
    old = 64'd0;
    case (command.op)
      MGMT_LOOKUP: begin
        if (host_map.exists(entry)) begin
          status = MAP_OK;
          old = host_map[entry];
        end
      end
      MGMT_UPDATE: begin
        if (host_map.exists(entry)) begin
          status = MAP_OK;
          old = host_map[entry];
          host_map[entry] = command.value;
        end else if (host_fill[command.tile][bucket] < 4) begin
          status = MAP_OK;
          host_map[entry] = command.value;
          host_fill[command.tile][bucket]++;
        end else begin
          status = MAP_FULL;
        end
      end
      MGMT_DELETE: begin
        if (host_map.exists(entry)) begin
          status = MAP_OK;
          old = host_map[entry];
          host_map.delete(entry);
          host_fill[command.tile][bucket]--;
        end
      end
      default: begin
        status = 2'd3;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Stand-in for the head, tiles and exit: grants after a random delay, executes the slot on a
  // four-way map model and returns the result some cycles later

  logic [63:0]  way_key [4][128][4];
  logic [63:0]  way_value [4][128][4];
  bit           way_valid [4][128][4];
  logic [255:0] ucode_memory [4][64];

  int  grant_delay_max;
  int  done_delay_min;
  int  done_delay_max;
  bit  grant_hold;
  int  grant_countdown;
  bit  granted_last;
  bit  slot_busy;
  int  slot_countdown;
  int  slot_epoch;
  int  grants;
  int  dones;
  bit  command_done_ok;
  logic [1:0]   command_status;
  logic [63:0]  command_result;
  logic [255:0] command_word;
  logic [1:0]   slot_kind;
  logic [2:0]   slot_op;
  logic [1:0]   slot_tile;
  logic [5:0]   slot_addr;
  logic [63:0]  slot_key;
  logic [63:0]  slot_value;
  logic [255:0] slot_word;
  bit  stand_in_cleared;

  function automatic void way_map_run(output logic [1:0] status, output logic [63:0] old);
    int bucket;
    int hit;
    int free;
    bucket = int'(bucket_of(slot_key));
    hit = -1;
    free = -1;
    for (int w = 3; w >= 0; w--) begin
      if (way_valid[slot_tile][bucket][w] && way_key[slot_tile][bucket][w] == slot_key) begin
        hit = w;
      end
      if (!way_valid[slot_tile][bucket][w]) begin
        free = w;
      end
    end
    status = hit >= 0 ? MAP_OK : MAP_NOT_FOUND;
    old = hit >= 0 ? way_value[slot_tile][bucket][hit] : 64'd0;
    if (slot_op == MGMT_UPDATE && hit >= 0) begin
      way_value[slot_tile][bucket][hit] = slot_value;
    end else if (slot_op == MGMT_UPDATE && free >= 0) begin
      way_valid[slot_tile][bucket][free] = 1'b1;
      way_key[slot_tile][bucket][free] = slot_key;
      way_value[slot_tile][bucket][free] = slot_value;
      status = MAP_OK;
    end else if (slot_op == MGMT_UPDATE) begin
      status = MAP_FULL;
    end else if (slot_op == MGMT_DELETE && hit >= 0) begin
      way_valid[slot_tile][bucket][hit] = 1'b0;
    end
  endfunction

  function automatic void stand_in_clear();
    for (int t = 0; t < 4; t++) begin
      for (int b = 0; b < 128; b++) begin
        for (int w = 0; w < 4; w++) begin
          way_valid[t][b][w] = 1'b0;
        end
      end
    end
    host_map_clear();
    slot_busy = 1'b0;
    grant_countdown = -1;
    granted_last = 1'b0;
    command_done_ok = 1'b0;
  endfunction

  function automatic void slot_grant();
    command_t expected;
    slot_kind = mgmt_kind;
    slot_op = mgmt_op;
    slot_tile = mgmt_tile;
    slot_addr = mgmt_addr;
    slot_key = mgmt_key;
    slot_value = mgmt_value;
    slot_word = mgmt_ucode;
    slot_epoch = command_epoch;
    grants++;
    check(intended.exists(command_epoch), "management slot granted with no command issued");
    if (!intended.exists(command_epoch)) begin
      return;
    end
    expected = intended[command_epoch];
    check(slot_kind == (expected.ucode ? SLOT_UCODE : SLOT_MAP), $sformatf("slot kind %0d", slot_kind));
    check(slot_op == expected.op, $sformatf("slot op %0d, expected %0d", slot_op, expected.op));
    check(slot_tile == expected.tile, $sformatf("slot tile %0d, expected %0d", slot_tile, expected.tile));
    if (expected.ucode) begin
      check(slot_addr == expected.addr, $sformatf("slot address %0d, expected %0d", slot_addr, expected.addr));
      if (expected.op == MGMT_UCODE_WRITE) begin
        check(slot_word == expected.word, "microcode word of the slot differs from UCODE_DATA");
      end
    end else begin
      check(slot_key == expected.key, $sformatf("slot key %h, expected %h", slot_key, expected.key));
      check(slot_value == expected.value, $sformatf("slot value %h, expected %h", slot_value, expected.value));
    end
  endfunction

  function automatic void slot_return();
    command_t expected;
    logic [1:0]  host_status;
    logic [63:0] host_old;
    logic [1:0]  status;
    logic [63:0] old;
    expected = intended[slot_epoch];
    dones++;
    status = MAP_OK;
    old = 64'd0;
    mgmt_ucode_result = slot_word;
    if (slot_kind == SLOT_MAP) begin
      way_map_run(status, old);
      host_map_run(expected, host_status, host_old);
      check(status == host_status && old == host_old,
            $sformatf("map model gives status %0d old %h for the slot, %0d %h for the command", status, old, host_status, host_old));
    end else if (slot_op == MGMT_UCODE_WRITE) begin
      ucode_memory[slot_tile][slot_addr] = slot_word;
      host_ucode[{expected.tile, expected.addr}] = expected.word;
    end else begin
      mgmt_ucode_result = ucode_memory[slot_tile][slot_addr];
      if (host_ucode.exists({expected.tile, expected.addr})) begin
        check(mgmt_ucode_result == host_ucode[{expected.tile, expected.addr}], "microcode memory model differs");
      end
    end
    mgmt_status = status;
    mgmt_result = old;
    if (slot_epoch == command_epoch) begin
      command_done_ok = 1'b1;
      command_status = status;
      command_result = old;
      command_word = mgmt_ucode_result;
    end
  endfunction

  // decisions at the falling edge, so they see the settled outputs of the last rising edge
  always @(negedge clk) begin
    mgmt_grant = 1'b0;
    mgmt_done = 1'b0;
    if (!core_reset_n) begin
      if (!stand_in_cleared) begin
        stand_in_clear();
      end
      stand_in_cleared = 1'b1;
    end else begin
      stand_in_cleared = 1'b0;
      if (granted_last) begin
        check(!mgmt_request, "mgmt_request still high the cycle after its grant");
      end else if (slot_busy) begin
        check(!mgmt_request, "a second slot requested while one is in flight");
      end
      granted_last = 1'b0;
      if (slot_busy) begin
        slot_countdown--;
        if (slot_countdown == 0) begin
          slot_busy = 1'b0;
          mgmt_done = 1'b1;
          slot_return();
        end
      end else if (mgmt_request) begin
        if (grant_countdown < 0) begin
          grant_countdown = $urandom_range(0, grant_delay_max);
        end
        if (grant_countdown == 0 && !grant_hold) begin
          mgmt_grant = 1'b1;
          granted_last = 1'b1;
          slot_busy = 1'b1;
          slot_countdown = $urandom_range(done_delay_min, done_delay_max);
          grant_countdown = -1;
          slot_grant();
        end else if (grant_countdown > 0) begin
          grant_countdown--;
        end
      end else begin
        grant_countdown = -1;
      end
    end
  end

  // the management outputs hold while a slot is wanted
  logic [268:0] request_payload;
  bit           request_seen;

  always @(negedge clk) begin
    if (mgmt_request && request_seen) begin
      check(request_payload == {mgmt_kind, mgmt_op, mgmt_tile, mgmt_addr, mgmt_key, mgmt_value, mgmt_ucode[255:128]},
            "management payload changed while mgmt_request was high");
    end
    request_payload = {mgmt_kind, mgmt_op, mgmt_tile, mgmt_addr, mgmt_key, mgmt_value, mgmt_ucode[255:128]};
    request_seen = mgmt_request;
  end

  // verdict pulses for the counters
  bit verdict_enable;
  int verdict_count;
  int abort_count;

  always @(negedge clk) begin
    verdict_taken = 1'b0;
    verdict_aborted = 1'b0;
    if (verdict_enable && $urandom_range(0, 3) == 0) begin
      verdict_taken = 1'b1;
      verdict_aborted = $urandom_range(0, 2) == 0;
      verdict_count++;
      abort_count += int'(verdict_aborted);
    end else if ($urandom_range(0, 1) == 0) begin
      verdict_aborted = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Host on the register port, a synchronous one: it registers csr_ack and csr_rdata at each
  // csr_clk edge, acts on them 2 ps later, and may take a cycle to lower csr_req.

  typedef enum int {
    HOST_IDLE,
    HOST_WAIT_ACK,
    HOST_SEEN_ACK,
    HOST_WAIT_RELEASE
  } host_phase_t;

  typedef enum int {
    EXPECT_NONE,
    EXPECT_READ,
    EXPECT_WRITE,
    EXPECT_COMMAND
  } expect_t;

  host_phase_t host_phase;
  bit          reset_before_ack;
  bit          reset_after_ack;
  expect_t     ack_expect;
  logic [31:0] ack_value;
  logic [31:0] ack_value_reset;
  bit          ack_value_reset_known;
  logic [19:0] ack_address;
  int          latency;

  // shadow registers
  logic [2:0]   shadow_control;
  logic [7:0]   shadow_pass_limit;
  logic [5:0]   shadow_start_addr;
  logic [63:0]  shadow_key;
  logic [63:0]  shadow_value;
  logic [1:0]   shadow_status;
  logic [63:0]  shadow_result;
  logic [255:0] shadow_ucode;

  logic        host_ack;
  logic [31:0] host_rdata;

  always @(posedge csr_clk) begin
    host_ack <= csr_ack;
    host_rdata <= csr_rdata;
  end

  task automatic host_cycle();
    @(posedge csr_clk);
    #2;
  endtask

  function automatic logic [31:0] cfg_value(logic [19:0] address);
    case (address[19:2])
      18'h001: return {29'd0, cfg_map_updates, cfg_abort_all, cfg_pause};
      18'h003: return {24'd0, cfg_pass_limit};
      18'h004: return {26'd0, cfg_start_addr};
      default: return 32'd0;
    endcase
  endfunction

  // Starts right away (the caller stands just after a csr_clk edge) and returns with the
  // request and acknowledge low, or when a register-port reset cut the access off.
  task automatic access(input bit write, input logic [19:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = 32'd0;
    reset_before_ack = 1'b0;
    reset_after_ack = 1'b0;
    ack_address = address;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    host_phase = HOST_WAIT_ACK;
    waited = 0;
    forever begin
      host_cycle();
      waited++;
      if (!csr_rst_n) begin
        csr_req = 1'b0;
        host_phase = HOST_IDLE;
        return;
      end
      if (host_ack) begin
        break;
      end
      if (waited > ACK_TIMEOUT) begin
        check(1'b0, $sformatf("no acknowledge for address %h", address));
        csr_req = 1'b0;
        host_phase = HOST_IDLE;
        return;
      end
    end
    read_data = host_rdata;
    host_phase = HOST_SEEN_ACK;
    if ($urandom_range(0, 2) == 0) begin
      host_cycle();
    end
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = 20'hxxxxx;
    csr_wdata = 32'hxxxx_xxxx;
    host_phase = HOST_WAIT_RELEASE;
    waited = 0;
    forever begin
      host_cycle();
      waited++;
      if (!host_ack) begin
        break;
      end
      if (!csr_rst_n) begin
        break;
      end
      if (waited > ACK_TIMEOUT) begin
        check(1'b0, "csr_ack stays high after csr_req fell");
        break;
      end
    end
    host_phase = HOST_IDLE;
    completed = 1'b1;
  endtask

  // csr_clk edges from the first one that samples csr_req to the one that raises csr_ack
  int csr_edges;
  int request_edge;

  always @(posedge csr_clk) begin
    csr_edges++;
  end

  always @(posedge csr_req) begin
    request_edge = csr_edges + 1;
  end

  // what csr_ack must show when it rises
  always @(posedge csr_ack) begin
    latency = csr_edges - request_edge;
    #1;
    check(rst_n && csr_rst_n && core_reset_n, "csr_ack rose while a reset is in force");
    check(csr_req, "csr_ack rose with no request");
    check(host_phase == HOST_WAIT_ACK, "csr_ack rose outside an access");
    case (ack_expect)
      EXPECT_READ: begin
        check(csr_rdata === ack_value, $sformatf("csr_ack rose with read data %h, expected %h (address %h)",
                                                 csr_rdata, ack_value, ack_address));
      end
      EXPECT_WRITE: begin
        check(cfg_value(ack_address) === ack_value, $sformatf("csr_ack rose before the write of %h to %h took effect",
                                                              ack_value, ack_address));
      end
      EXPECT_COMMAND: begin
        check(command_done_ok, "csr_ack rose before the command's slot came back after the last core reset");
      end
      default: begin
      end
    endcase
  end

  // a core reset during an access
  always @(negedge rst_n) begin
    shadow_control = 3'd0;
    shadow_pass_limit = PASS_LIMIT_RESET[7:0];
    shadow_start_addr = 6'd0;
    command_done_ok = 1'b0;
    if (host_phase == HOST_WAIT_ACK) begin
      reset_before_ack = 1'b1;
      if (ack_value_reset_known) begin
        ack_value = ack_value_reset;
      end
    end
    if (host_phase == HOST_SEEN_ACK || host_phase == HOST_WAIT_RELEASE) begin
      reset_after_ack = 1'b1;
    end
  end

  // Where each reset found the handshake: the port waiting with the acknowledge not yet seen, on its
  // way through the synchronizer, or already there; csr_ack high; a slot wanted or out.
  typedef enum int {
    AT_PORT_REQUEST,
    AT_CORE_ACKNOWLEDGE,
    AT_ACKNOWLEDGE_SYNC,
    AT_CSR_ACK,
    AT_SLOT_WANTED,
    AT_SLOT_OUT,
    AT_POINTS
  } point_t;

  int core_reset_at [AT_POINTS];
  int port_reset_at [AT_POINTS];

  function automatic void handshake_points(ref int count [AT_POINTS]);
    if (u_dut.u_port.request && !u_dut.u_core.acknowledge) begin
      count[AT_PORT_REQUEST]++;
    end
    if (u_dut.u_port.request && u_dut.u_core.acknowledge && !u_dut.u_port.acknowledge_sync) begin
      count[AT_CORE_ACKNOWLEDGE]++;
    end
    if (u_dut.u_port.request && u_dut.u_port.acknowledge_sync) begin
      count[AT_ACKNOWLEDGE_SYNC]++;
    end
    if (csr_ack) begin
      count[AT_CSR_ACK]++;
    end
    if (mgmt_request) begin
      count[AT_SLOT_WANTED]++;
    end
    if (u_dut.u_core.waiting) begin
      count[AT_SLOT_OUT]++;
    end
  endfunction

  always @(negedge rst_n) begin
    handshake_points(core_reset_at);
  end

  always @(negedge csr_rst_n) begin
    handshake_points(port_reset_at);
  end

  always @(negedge csr_rst_n) begin
    shadow_key = 64'd0;
    shadow_value = 64'd0;
    shadow_status = 2'd0;
    shadow_result = 64'd0;
    shadow_ucode = 256'd0;
  end

  // csr_ack is low whenever a reset is in force; the sampler leaves out the instant a reset falls,
  // where the order of events within the time step decides
  time reset_time;

  always @(negedge rst_n or negedge csr_rst_n) begin
    #1;
    check(!csr_ack, "csr_ack high just after a reset asserted");
  end

  always @(negedge clk or negedge csr_clk) begin
    #1;
    if ($time != reset_time && (!rst_n || !csr_rst_n || !core_reset_n)) begin
      check(!csr_ack, $sformatf("csr_ack high during a reset (rst_n %b, core_reset_n %b, csr_rst_n %b)", rst_n, core_reset_n, csr_rst_n));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Register accesses with their checks

  function automatic logic [31:0] core_reset_value(logic [19:0] address);
    case (address[19:2])
      18'h000: return ID_BASE;
      18'h003: return PASS_LIMIT_RESET;
      default: return 32'd0;
    endcase
  endfunction

  task automatic read_check(input logic [19:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit completed;
    ack_expect = EXPECT_READ;
    ack_value = expected;
    ack_value_reset_known = address < 20'h100 && address[19:2] != 18'h002;
    ack_value_reset = core_reset_value(address);
    access(1'b0, address, 32'd0, data, completed);
    check(completed, $sformatf("read of %s cut off", name));
    if (completed) begin
      check(data === ack_value, $sformatf("%s reads %h, expected %h", name, data, ack_value));
    end
    ack_expect = EXPECT_NONE;
  endtask

  task automatic write_plain(input logic [19:0] address, input logic [31:0] data, output bit completed);
    logic [31:0] ignored;
    ack_expect = EXPECT_NONE;
    ack_value_reset_known = 1'b0;
    access(1'b1, address, data, ignored, completed);
  endtask

  task automatic write_ignored(input logic [19:0] address, input logic [31:0] data);
    bit completed;
    write_plain(address, data, completed);
    check(completed, $sformatf("write of %h cut off", address));
  endtask

  // a write to CONTROL, PASS_LIMIT or START_ADDR, seen at its cfg output when csr_ack rises
  task automatic write_core(input logic [19:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic [31:0] shown;
    bit completed;
    shown = address[19:2] == 18'h001 ? {29'd0, data[2:0]} : address[19:2] == 18'h003 ? {24'd0, data[7:0]} : {26'd0, data[5:0]};
    ack_expect = EXPECT_WRITE;
    ack_value = shown;
    ack_value_reset_known = 1'b0;
    access(1'b1, address, data, ignored, completed);
    check(completed, $sformatf("write of %h cut off", address));
    ack_expect = EXPECT_NONE;
    if (reset_after_ack) begin
      shown = core_reset_value(address);
    end
    case (address[19:2])
      18'h001: shadow_control = shown[2:0];
      18'h003: shadow_pass_limit = shown[7:0];
      18'h004: shadow_start_addr = shown[5:0];
      default: begin
      end
    endcase
  endtask

  // staging writes; a port reset clears the shadow after any write it follows
  task automatic write_key(input logic [63:0] key);
    bit completed;
    for (int i = 0; i < 2; i++) begin
      write_plain(ADDR_MAP_KEY_LOW + 20'(4 * i), key[32*i +: 32], completed);
      check(completed, "MAP_KEY write cut off");
      if (completed) begin
        shadow_key[32*i +: 32] = key[32*i +: 32];
      end
    end
  endtask

  task automatic write_value(input logic [63:0] value);
    bit completed;
    for (int i = 0; i < 2; i++) begin
      write_plain(ADDR_MAP_VALUE_LOW + 20'(4 * i), value[32*i +: 32], completed);
      check(completed, "MAP_VALUE write cut off");
      if (completed) begin
        shadow_value[32*i +: 32] = value[32*i +: 32];
      end
    end
  endtask

  task automatic write_ucode_data(input logic [255:0] word);
    bit completed;
    for (int i = 0; i < 8; i++) begin
      write_plain(ADDR_UCODE_DATA + 20'(4 * i), word[32*i +: 32], completed);
      check(completed, "UCODE_DATA write cut off");
      if (completed) begin
        shadow_ucode[32*i +: 32] = word[32*i +: 32];
      end
    end
  endtask

  // Issues a map or microcode command from the staging registers as they stand; completed is low
  // if a register-port reset cut it off.
  task automatic command(input bit ucode, input logic [2:0] op, input logic [1:0] tile, input logic [5:0] addr,
                         output bit completed);
    command_t entry;
    logic [31:0] ignored;
    logic [31:0] data;
    command_epoch++;
    entry.ucode = ucode;
    entry.op = op;
    entry.tile = tile;
    entry.addr = addr;
    entry.key = shadow_key;
    entry.value = shadow_value;
    entry.word = shadow_ucode;
    intended[command_epoch] = entry;
    command_done_ok = 1'b0;
    ack_expect = EXPECT_COMMAND;
    ack_value_reset_known = 1'b0;
    if (ucode) begin
      data = {19'd0, op == MGMT_UCODE_WRITE, 2'd0, tile, 2'd0, addr};
      access(1'b1, ADDR_UCODE_CMD, data, ignored, completed);
    end else begin
      data = {26'd0, tile, 2'd0, op[1:0]};
      access(1'b1, ADDR_MAP_CMD, data, ignored, completed);
    end
    ack_expect = EXPECT_NONE;
    if (completed && !ucode) begin
      shadow_status = command_status;
      shadow_result = command_result;
    end
    if (completed && ucode && op == MGMT_UCODE_READ) begin
      shadow_ucode = command_word;
    end
  endtask

  task automatic map_command(input logic [2:0] op, input logic [1:0] tile, input logic [63:0] key, input logic [63:0] value,
                             input logic [1:0] status, input logic [63:0] result, input bit known);
    bit completed;
    write_key(key);
    write_value(value);
    command(1'b0, op, tile, 6'd0, completed);
    check(completed, "map command cut off");
    read_check(ADDR_MAP_STATUS, {30'd0, shadow_status}, "MAP_STATUS");
    read_check(ADDR_MAP_RESULT_LOW, shadow_result[31:0], "MAP_RESULT_LO");
    read_check(ADDR_MAP_RESULT_HIGH, shadow_result[63:32], "MAP_RESULT_HI");
    if (known) begin
      check(shadow_status == status && shadow_result == result,
            $sformatf("map op %0d tile %0d key %h: status %0d result %h, expected %0d %h",
                      op, tile, key, shadow_status, shadow_result, status, result));
    end
  endtask

  task automatic check_all_registers(input string when);
    read_check(ADDR_ID, ID_BASE, {"ID ", when});
    read_check(ADDR_CONTROL, {29'd0, shadow_control}, {"CONTROL ", when});
    read_check(ADDR_PASS_LIMIT, {24'd0, shadow_pass_limit}, {"PASS_LIMIT ", when});
    read_check(ADDR_START_ADDR, {26'd0, shadow_start_addr}, {"START_ADDR ", when});
    read_check(ADDR_MAP_KEY_LOW, shadow_key[31:0], {"MAP_KEY_LO ", when});
    read_check(ADDR_MAP_KEY_HIGH, shadow_key[63:32], {"MAP_KEY_HI ", when});
    read_check(ADDR_MAP_VALUE_LOW, shadow_value[31:0], {"MAP_VALUE_LO ", when});
    read_check(ADDR_MAP_VALUE_HIGH, shadow_value[63:32], {"MAP_VALUE_HI ", when});
    read_check(ADDR_MAP_STATUS, {30'd0, shadow_status}, {"MAP_STATUS ", when});
    read_check(ADDR_MAP_RESULT_LOW, shadow_result[31:0], {"MAP_RESULT_LO ", when});
    read_check(ADDR_MAP_RESULT_HIGH, shadow_result[63:32], {"MAP_RESULT_HI ", when});
    for (int i = 0; i < 8; i++) begin
      read_check(ADDR_UCODE_DATA + 20'(4 * i), shadow_ucode[32*i +: 32], $sformatf("UCODE_DATA%0d %s", i, when));
    end
    check(cfg_pause == shadow_control[0] && cfg_abort_all == shadow_control[1] && cfg_map_updates == shadow_control[2],
          {"cfg control outputs ", when});
    check(cfg_pass_limit == shadow_pass_limit, {"cfg_pass_limit ", when});
    check(cfg_start_addr == shadow_start_addr, {"cfg_start_addr ", when});
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic core_reset_pulse(input int length);
    reset_time = $time;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic port_reset_pulse(input int length);
    reset_time = $time;
    csr_rst_n = 1'b0;
    #(length);
    csr_rst_n = 1'b1;
  endtask

  function automatic int core_reset_length();
    return $urandom_range(0, 1) == 0 ? CORE_RESET_MIN : CORE_RESET_MIN + $urandom_range(0, 2000);
  endfunction

  function automatic int port_reset_length();
    return $urandom_range(0, 1) == 0 ? PORT_RESET_MIN : PORT_RESET_MIN + $urandom_range(0, 3000);
  endfunction

  // the first csr_clk edge after the resets end
  task automatic after_release();
    wait (csr_rst_n && rst_n);
    host_cycle();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  task automatic test_reset_values();
    check_all_registers("after reset");
    read_check(ADDR_STATUS, 32'h0001_0000, "STATUS after reset");
    read_check(ADDR_VERDICTS, 32'd0, "VERDICTS after reset");
    read_check(ADDR_ABORTS, 32'd0, "ABORTS after reset");
  endtask

  task automatic test_read_back();
    logic [31:0] data;
    for (int round = 0; round < 6; round++) begin
      data = $urandom();
      write_core(ADDR_CONTROL, data);
      data = $urandom();
      write_core(ADDR_PASS_LIMIT, data);
      data = $urandom();
      write_core(ADDR_START_ADDR, data);
      write_key(random_key());
      write_value(random_key());
      write_ucode_data({random_key(), random_key(), random_key(), random_key()});
      check_all_registers($sformatf("after write round %0d", round));
    end
    // address bits 1:0 are ignored
    write_core(ADDR_PASS_LIMIT | 20'h3, 32'h0000_00A5);
    read_check(ADDR_PASS_LIMIT | 20'h1, 32'h0000_00A5, "PASS_LIMIT at byte 1");
    write_ignored(ADDR_MAP_KEY_HIGH | 20'h2, 32'h1234_5678);
    shadow_key[63:32] = 32'h1234_5678;
    read_check(ADDR_MAP_KEY_HIGH | 20'h3, 32'h1234_5678, "MAP_KEY_HI at byte 3");
  endtask

  task automatic test_write_only_and_unmapped();
    logic [19:0] unmapped [$];
    int grants_before;
    unmapped = '{20'h01C, 20'h020, 20'h0FC, 20'h120, 20'h124, 20'h1FC, 20'h224, 20'h228, 20'h300,
                 20'h1000, 20'h40004, 20'h40100, 20'h40200, 20'h80110, 20'hFFFFC};
    grants_before = grants;
    // write-only commands read as 0 and start nothing
    read_check(ADDR_MAP_CMD, 32'd0, "MAP_CMD");
    read_check(ADDR_UCODE_CMD, 32'd0, "UCODE_CMD");
    // read-only registers ignore writes
    write_ignored(ADDR_ID, 32'hFFFF_FFFF);
    write_ignored(ADDR_STATUS, 32'hFFFF_FFFF);
    write_ignored(ADDR_VERDICTS, 32'h1111_1111);
    write_ignored(ADDR_ABORTS, 32'h2222_2222);
    write_ignored(ADDR_MAP_STATUS, 32'h3);
    write_ignored(ADDR_MAP_RESULT_LOW, 32'hDEAD_BEEF);
    write_ignored(ADDR_MAP_RESULT_HIGH, 32'hDEAD_BEEF);
    read_check(ADDR_VERDICTS, 32'd0, "VERDICTS after a write");
    read_check(ADDR_ABORTS, 32'd0, "ABORTS after a write");
    // unmapped addresses
    foreach (unmapped[i]) begin
      write_ignored(unmapped[i], $urandom());
      read_check(unmapped[i], 32'd0, $sformatf("unmapped %h", unmapped[i]));
    end
    // MAP_CMD with operation 0 does nothing
    write_ignored(ADDR_MAP_CMD, 32'h0000_0030);
    check(grants == grants_before, "a slot was granted for a read of a command register, an unmapped access or MAP_CMD op 0");
    check_all_registers("after write-only, read-only and unmapped accesses");
  endtask

  task automatic test_status_and_counters();
    for (int round = 0; round < 8; round++) begin
      status_inflight = 6'($urandom_range(0, 48));
      status_held = 3'($urandom_range(0, 4));
      if (round == 0) begin
        status_inflight = 6'd0;
      end
      read_check(ADDR_STATUS, {15'd0, status_inflight == 6'd0, 5'd0, status_held, 2'd0, status_inflight}, "STATUS");
    end
    status_inflight = 6'd0;
    status_held = 3'd0;
    for (int round = 0; round < 4; round++) begin
      verdict_enable = 1'b1;
      repeat ($urandom_range(20, 400)) @(posedge clk);
      verdict_enable = 1'b0;
      repeat (3) @(posedge clk);
      host_cycle();
      read_check(ADDR_VERDICTS, verdict_count, "VERDICTS");
      read_check(ADDR_ABORTS, abort_count, "ABORTS");
    end
    check(verdict_count > 0 && abort_count > 0 && abort_count < verdict_count, "counter test made no verdicts or no aborts");
  endtask

  task automatic test_map_commands();
    logic [63:0] keys [5];
    logic [63:0] values [5];
    logic [63:0] key;
    logic [6:0]  bucket;
    for (int tile = 0; tile < 4; tile++) begin
      bucket = 7'($urandom());
      for (int i = 0; i < 5; i++) begin
        keys[i] = key_in_bucket(bucket);
        values[i] = random_key();
      end
      map_command(MGMT_LOOKUP, 2'(tile), keys[0], 64'd0, MAP_NOT_FOUND, 64'd0, 1'b1);
      map_command(MGMT_UPDATE, 2'(tile), keys[0], values[0], MAP_OK, 64'd0, 1'b1);
      map_command(MGMT_LOOKUP, 2'(tile), keys[0], random_key(), MAP_OK, values[0], 1'b1);
      map_command(MGMT_UPDATE, 2'(tile), keys[0], values[1], MAP_OK, values[0], 1'b1);
      map_command(MGMT_LOOKUP, 2'(tile), keys[0], 64'd0, MAP_OK, values[1], 1'b1);
      for (int i = 1; i < 4; i++) begin
        map_command(MGMT_UPDATE, 2'(tile), keys[i], values[i], MAP_OK, 64'd0, 1'b1);
      end
      map_command(MGMT_UPDATE, 2'(tile), keys[4], values[4], MAP_FULL, 64'd0, 1'b1);
      map_command(MGMT_LOOKUP, 2'(tile), keys[4], 64'd0, MAP_NOT_FOUND, 64'd0, 1'b1);
      map_command(MGMT_DELETE, 2'(tile), keys[0], 64'd0, MAP_OK, values[1], 1'b1);
      map_command(MGMT_DELETE, 2'(tile), keys[0], 64'd0, MAP_NOT_FOUND, 64'd0, 1'b1);
      map_command(MGMT_UPDATE, 2'(tile), keys[4], values[4], MAP_OK, 64'd0, 1'b1);
      map_command(MGMT_LOOKUP, 2'(tile), keys[4], 64'd0, MAP_OK, values[4], 1'b1);
    end
    // each tile has a map of its own
    do begin
      key = random_key();
    end while (host_fill[2][bucket_of(key)] == 4);
    map_command(MGMT_UPDATE, 2'd2, key, 64'h0123_4567_89AB_CDEF, MAP_OK, 64'd0, 1'b1);
    map_command(MGMT_LOOKUP, 2'd1, key, 64'd0, MAP_NOT_FOUND, 64'd0, 1'b1);
    map_command(MGMT_LOOKUP, 2'd2, key, 64'd0, MAP_OK, 64'h0123_4567_89AB_CDEF, 1'b1);
    // random traffic over a few buckets, checked against the host's own map
    for (int i = 0; i < 120; i++) begin
      key = key_in_bucket(7'($urandom_range(0, 2)));
      key[63:40] = 24'($urandom_range(0, 1));
      map_command(3'($urandom_range(1, 3)), 2'($urandom()), key, random_key(), 2'd0, 64'd0, 1'b0);
    end
  endtask

  task automatic test_ucode_commands();
    logic [255:0] words [8];
    logic [1:0]   tiles [8];
    logic [5:0]   addrs [8];
    bit completed;
    for (int i = 0; i < 8; i++) begin
      words[i] = {random_key(), random_key(), random_key(), random_key()};
      tiles[i] = 2'(i % 4);
      addrs[i] = 6'($urandom_range(0, 7) * 8 + i);
      write_ucode_data(words[i]);
      command(1'b1, MGMT_UCODE_WRITE, tiles[i], addrs[i], completed);
      check(completed, "microcode write cut off");
      check(shadow_ucode == words[i], "a microcode write changed UCODE_DATA");
    end
    for (int i = 7; i >= 0; i--) begin
      write_ucode_data({random_key(), random_key(), random_key(), random_key()});
      command(1'b1, MGMT_UCODE_READ, tiles[i], addrs[i], completed);
      check(completed, "microcode read cut off");
      check(shadow_ucode == words[i], $sformatf("microcode read of tile %0d address %0d returned the wrong word", tiles[i], addrs[i]));
      for (int w = 0; w < 8; w++) begin
        read_check(ADDR_UCODE_DATA + 20'(4 * w), words[i][32*w +: 32], $sformatf("UCODE_DATA%0d after a read", w));
      end
    end
  endtask

  // Core reset asserted in csr_clk cycle k of an access, at several points within the cycle; the
  // last three steps count from the rise of csr_ack, so that the end of the handshake is hit
  // whatever the access's latency. Every other point uses the minimum reset length.
  int offsets [5] = '{3, 1200, 2500, 3800, 4980};

  task automatic sweep_core_reset(input int kind);
    logic [31:0] value;
    logic [31:0] data;
    logic [63:0] key;
    bit completed;
    string name;
    int before_count;
    int after_count;
    bit before_ack;
    bit after_ack;
    before_count = 0;
    after_count = 0;
    for (int k = 0; k < 17; k++) begin
      foreach (offsets[o]) begin
        value = $urandom();
        key = random_key();
        // state before the access
        case (kind)
          0: write_core(ADDR_PASS_LIMIT, value);
          3: begin
            map_command(MGMT_UPDATE, 2'd1, key, 64'hAAAA_0000_0000_0001, MAP_OK, 64'd0, 1'b1);
            write_value(64'hBBBB_0000_0000_0002);
          end
          default: begin
          end
        endcase
        repeat ($urandom_range(0, 1)) host_cycle();
        fork
          begin
            case (kind)
              0: begin
                name = "read of PASS_LIMIT";
                read_check(ADDR_PASS_LIMIT, {24'd0, shadow_pass_limit}, name);
              end
              1: begin
                name = "write of PASS_LIMIT";
                write_core(ADDR_PASS_LIMIT, value);
              end
              2: begin
                name = "read of MAP_KEY_LO";
                read_check(ADDR_MAP_KEY_LOW, shadow_key[31:0], name);
              end
              3: begin
                name = "map update";
                command(1'b0, MGMT_UPDATE, 2'd1, 6'd0, completed);
                check(completed, "map update cut off");
              end
              default: begin
                name = "write of CONTROL";
                write_core(ADDR_CONTROL, value);
              end
            endcase
          end
          begin
            if (k >= 14) begin
              @(posedge csr_ack);
              repeat (k - 14) @(posedge csr_clk);
            end else begin
              repeat (k) @(posedge csr_clk);
            end
            #(offsets[o]);
            core_reset_pulse(o % 2 == 0 ? CORE_RESET_MIN : core_reset_length());
          end
        join
        before_ack = reset_before_ack;
        after_ack = reset_after_ack;
        before_count += int'(before_ack);
        after_count += int'(after_ack);
        // the first access after the reset, then the state it left
        after_release();
        case (kind)
          0, 1: read_check(ADDR_PASS_LIMIT, {24'd0, shadow_pass_limit}, {"PASS_LIMIT after a reset during a ", name});
          2: read_check(ADDR_MAP_KEY_HIGH, shadow_key[63:32], {"MAP_KEY_HI after a reset during a ", name});
          3: begin
            // a map update carried out after the reset finds the map empty
            read_check(ADDR_MAP_STATUS, {30'd0, shadow_status}, "MAP_STATUS after a reset during a map update");
            read_check(ADDR_MAP_RESULT_HIGH, shadow_result[63:32], "MAP_RESULT_HI after a reset during a map update");
            check(shadow_status == MAP_OK && shadow_result == (before_ack ? 64'd0 : 64'hAAAA_0000_0000_0001),
                  $sformatf("map update across a core reset (cycle %0d): status %0d result %h", k, shadow_status, shadow_result));
            // the entry survives only if the update ran after the reset
            map_command(MGMT_LOOKUP, 2'd1, key, 64'd0, before_ack ? MAP_OK : MAP_NOT_FOUND,
                        before_ack ? 64'hBBBB_0000_0000_0002 : 64'd0, 1'b1);
          end
          default: read_check(ADDR_CONTROL, {29'd0, shadow_control}, {"CONTROL after a reset during a ", name});
        endcase
        data = cfg_value(ADDR_PASS_LIMIT);
        check(data[7:0] == shadow_pass_limit, "cfg_pass_limit after a core reset sweep step");
      end
    end
    $display("INFO core reset sweep %0d: reset before acknowledge %0d times, after %0d times", kind, before_count, after_count);
    check(before_count >= 5 && after_count > 0, "core reset sweep missed the handshake");
  endtask

  // Register-port reset in csr_clk cycle k of an access; the next access starts in the first cycle
  // after the reset
  task automatic sweep_port_reset(input int kind);
    bit completed;
    logic [31:0] data;
    int cut;
    cut = 0;
    for (int k = 0; k < 12; k++) begin
      foreach (offsets[o]) begin
        if (kind == 1) begin
          write_key(key_in_bucket(7'd9));
        end
        repeat ($urandom_range(0, 1)) host_cycle();
        fork
          begin
            if (kind == 0) begin
              ack_expect = EXPECT_READ;
              ack_value = {24'd0, shadow_pass_limit};
              ack_value_reset_known = 1'b1;
              ack_value_reset = PASS_LIMIT_RESET;
              access(1'b0, ADDR_PASS_LIMIT, 32'd0, data, completed);
              ack_expect = EXPECT_NONE;
              if (completed) begin
                check(data === {24'd0, shadow_pass_limit}, $sformatf("PASS_LIMIT reads %h beside a port reset", data));
              end
            end else begin
              command(1'b0, MGMT_UPDATE, 2'd3, 6'd0, completed);
            end
            cut += int'(!completed);
          end
          begin
            repeat (k) @(posedge csr_clk);
            #(offsets[o]);
            port_reset_pulse(o % 2 == 0 ? PORT_RESET_MIN : port_reset_length());
          end
        join
        after_release();
        read_check(ADDR_PASS_LIMIT, {24'd0, shadow_pass_limit}, "PASS_LIMIT in the first cycle after a port reset");
        read_check(ADDR_MAP_KEY_LOW, shadow_key[31:0], "MAP_KEY_LO after a port reset");
        if (kind == 1) begin
          // whatever the cut-off update did, the map and its model agree
          write_key(key_in_bucket(7'd9));
          command(1'b0, MGMT_LOOKUP, 2'd3, 6'd0, completed);
          check(completed, "lookup after a port reset cut off");
        end
      end
    end
    $display("INFO port reset sweep %0d: %0d accesses cut off", kind, cut);
    check(cut > 10, "port reset sweep cut off too few accesses");
  endtask

  // A map command not yet granted when the register port is reset is dropped
  task automatic test_port_reset_pending();
    bit completed;
    int grants_before;
    logic [63:0] key;
    key = random_key();
    map_command(MGMT_UPDATE, 2'd0, key, 64'h5555, MAP_OK, 64'd0, 1'b0);
    for (int round = 0; round < 6; round++) begin
      grant_hold = 1'b1;
      grants_before = grants;
      write_key(key);
      write_value(64'h6666 + 64'(round));
      fork
        begin
          command(1'b0, MGMT_DELETE, 2'd0, 6'd0, completed);
          check(!completed, "command completed with its grant withheld");
        end
        begin
          wait (mgmt_request);
          repeat ($urandom_range(1, 40)) @(posedge clk);
          #($urandom_range(0, 800));
          port_reset_pulse(port_reset_length());
        end
      join
      // the request is gone by the end of the reset
      check(!mgmt_request, "mgmt_request still high after a port reset");
      grant_hold = 1'b0;
      after_release();
      repeat (20) @(posedge clk);
      check(grants == grants_before, "a dropped request was granted");
      read_check(ADDR_MAP_STATUS, 32'd0, "MAP_STATUS after a port reset");
      // the entry was not deleted
      map_command(MGMT_LOOKUP, 2'd0, key, 64'd0, MAP_OK, 64'h5555, 1'b1);
    end
  endtask

  // A granted command is abandoned by a port reset; the next command gets its own result
  task automatic test_port_reset_granted();
    bit completed;
    logic [63:0] key_a;
    logic [63:0] key_b;
    int dones_before;
    key_a = random_key();
    key_b = random_key();
    map_command(MGMT_UPDATE, 2'd2, key_a, 64'hA, MAP_OK, 64'd0, 1'b0);
    map_command(MGMT_UPDATE, 2'd2, key_b, 64'hB, MAP_OK, 64'd0, 1'b0);
    for (int round = 0; round < 6; round++) begin
      done_delay_min = 80;
      done_delay_max = 160;
      write_key(key_a);
      fork
        begin
          command(1'b0, MGMT_LOOKUP, 2'd2, 6'd0, completed);
          check(!completed, "abandoned command completed");
        end
        begin
          wait (mgmt_grant);
          repeat ($urandom_range(1, 30)) @(posedge clk);
          port_reset_pulse(port_reset_length());
        end
      join
      dones_before = dones;
      after_release();
      // first cycle after the reset: a lookup of the other key, while the abandoned slot is still out
      write_key(key_b);
      command(1'b0, MGMT_LOOKUP, 2'd2, 6'd0, completed);
      check(completed, "command after an abandoned one cut off");
      check(dones == dones_before + 2, "the abandoned slot did not come back before the next command finished");
      read_check(ADDR_MAP_RESULT_LOW, 32'hB, "MAP_RESULT_LO of the command after an abandoned one");
      done_delay_min = 20;
      done_delay_max = 50;
    end
  endtask

  // an access in the first csr_clk cycle after each reset ends, and both resets together
  task automatic test_first_access();
    bit completed;
    logic [31:0] value;
    for (int round = 0; round < 16; round++) begin
      value = $urandom();
      case (round % 4)
        0: core_reset_pulse(core_reset_length());
        1: port_reset_pulse(port_reset_length());
        2: begin
          fork
            core_reset_pulse(core_reset_length());
            begin
              #($urandom_range(0, 6000));
              port_reset_pulse(port_reset_length());
            end
          join
        end
        default: begin
          fork
            port_reset_pulse(port_reset_length());
            begin
              #($urandom_range(0, 20000));
              core_reset_pulse(core_reset_length());
            end
          join
        end
      endcase
      after_release();
      case (round / 4)
        0: read_check(ADDR_PASS_LIMIT, {24'd0, shadow_pass_limit}, "PASS_LIMIT in the first cycle after a reset");
        1: write_core(ADDR_START_ADDR, value);
        2: begin
          write_ignored(ADDR_MAP_KEY_LOW, value);
          shadow_key[31:0] = value;
        end
        default: begin
          command(1'b0, MGMT_LOOKUP, 2'($urandom()), 6'd0, completed);
          check(completed, "command in the first cycle after a reset cut off");
        end
      endcase
      check_all_registers($sformatf("after reset round %0d", round));
    end
  endtask

  // handshake latency in csr_clk cycles, from the edge that first samples csr_req to the one that
  // raises csr_ack
  task automatic measure(input string name, input logic [19:0] address);
    int low;
    int high;
    logic [31:0] data;
    bit completed;
    low = 1000;
    high = 0;
    for (int i = 0; i < 40; i++) begin
      access(1'b0, address, 32'd0, data, completed);
      low = latency < low ? latency : low;
      high = latency > high ? latency : high;
      repeat ($urandom_range(0, 2)) host_cycle();
    end
    $display("INFO latency of a %s: %0d to %0d csr_clk cycles", name, low, high);
  endtask

  task automatic measure_command();
    int low;
    int high;
    bit completed;
    low = 1000;
    high = 0;
    for (int i = 0; i < 40; i++) begin
      command(1'b0, MGMT_LOOKUP, 2'd0, 6'd0, completed);
      low = latency < low ? latency : low;
      high = latency > high ? latency : high;
    end
    $display("INFO latency of a map command with %0d to %0d clk cycles in the core: %0d to %0d csr_clk cycles",
             done_delay_min + 1, done_delay_max + grant_delay_max + 1, low, high);
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    point_t point;
    errors = 0;
    checks = 0;
    command_epoch = 0;
    grant_delay_max = 6;
    done_delay_min = 20;
    done_delay_max = 50;
    grant_hold = 1'b0;
    grants = 0;
    dones = 0;
    verdict_enable = 1'b0;
    verdict_count = 0;
    abort_count = 0;
    status_inflight = 6'd0;
    status_held = 3'd0;
    mgmt_grant = 1'b0;
    mgmt_done = 1'b0;
    mgmt_status = 2'd0;
    mgmt_result = 64'd0;
    mgmt_ucode_result = 256'd0;
    host_phase = HOST_IDLE;
    ack_expect = EXPECT_NONE;
    ack_value_reset_known = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = 20'd0;
    csr_wdata = 32'd0;
    for (int t = 0; t < 4; t++) begin
      for (int a = 0; a < 64; a++) begin
        ucode_memory[t][a] = {8{32'hC0DE_0000 | 32'(t * 64 + a)}};
      end
    end
    stand_in_clear();
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    #(3000);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      port_reset_pulse(PORT_RESET_MIN);
    join
    after_release();

    test_reset_values();
    test_read_back();
    test_write_only_and_unmapped();
    test_status_and_counters();
    measure("core register read", ADDR_PASS_LIMIT);
    measure("port register read", ADDR_MAP_KEY_LOW);
    measure_command();
    test_map_commands();
    test_ucode_commands();
    for (int kind = 0; kind < 5; kind++) begin
      sweep_core_reset(kind);
    end
    sweep_port_reset(0);
    sweep_port_reset(1);
    test_port_reset_pending();
    test_port_reset_granted();
    test_first_access();
    check_all_registers("at the end");

    for (int p = 0; p < AT_POINTS; p++) begin
      point = point_t'(p);
      $display("INFO reset asserted at %s: core reset %0d times, port reset %0d times",
               point.name(), core_reset_at[p], port_reset_at[p]);
      check(core_reset_at[p] > 0 && port_reset_at[p] > 0, $sformatf("no reset asserted at %s", point.name()));
    end
    $display("INFO %0d checks, %0d grants, %0d slots returned", checks, grants, dones);
    if (errors == 0 && checks > 1000) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(20_000_000_000);
    $display("ERROR: time-out");
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
