// Unit testbench of the top's packet path, run against behavioural tiles and register block
//
// The behavioural tile delays a slot by seven cycles and runs a fixed program: header byte 63
// gives the number of passes (0xFF never ends), byte 62 the action, R1 = R2 ^ 0x0A5, and at the
// end it writes the parse word and the flow hash into bytes 0 to 5 and decrements an IPv4 TTL.
// Every verdict is checked against a model of the extractor and the checksum rule, and verdicts
// of one flow must leave in arrival order.

`timescale 1ps / 1ps

module ppe_top_tb;
  import ppe_pkg::*;

  // clocks and ports
  logic         clk = 1'b0;
  logic         csr_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [511:0] desc_header = '0;
  logic [15:0]  desc_len = '0;
  logic [15:0]  desc_handle = '0;
  logic         vout_valid;
  logic         vout_ready = 1'b0;
  logic [511:0] vout_header;
  logic [15:0]  vout_len;
  logic [15:0]  vout_handle;
  logic [3:0]   vout_action;
  logic [11:0]  vout_queue;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_we = 1'b0;
  logic [19:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic [8:0]   scan_out;

  always #420 clk = ~clk;
  always #2500 csr_clk = ~csr_clk;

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
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // model of the extractor and of the checksum rule
  function automatic logic [7:0] byte_at(logic [511:0] header, int offset);
    return (offset < 64) ? header[511 - 8 * offset -: 8] : 8'd0;
  endfunction

  function automatic logic [15:0] word_at(logic [511:0] header, int offset);
    return {byte_at(header, offset), byte_at(header, offset + 1)};
  endfunction

  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  typedef struct {
    int          tags;
    int          l3;
    int          l4;
    int          ihl;
    logic [7:0]  protocol;
    bit          ipv4;
    bit          ipv6;
    bit          tcp;
    bit          udp;
    logic [15:0] hash;
    logic [29:0] parse;
  } parse_t;

  function automatic parse_t parse_model(logic [511:0] header);
    parse_t p;
    logic [15:0] ether_type;
    logic [7:0]  first;
    p.tags = 0;
    ether_type = word_at(header, 12);
    while (p.tags < 2 && (ether_type == 16'h8100 || ether_type == 16'h88A8)) begin
      p.tags++;
      ether_type = word_at(header, 12 + 4 * p.tags);
    end
    p.l3 = 14 + 4 * p.tags;
    first = byte_at(header, p.l3);
    p.ihl = int'(first[3:0]);
    p.ipv4 = ether_type == 16'h0800 && first[7:4] == 4'd4 && p.ihl >= 5;
    p.ipv6 = ether_type == 16'h86DD && first[7:4] == 4'd6;
    p.protocol = 8'd0;
    p.l4 = p.l3;
    p.hash = '0;
    if (p.ipv4) begin
      p.protocol = byte_at(header, p.l3 + 9);
      p.l4 = p.l3 + 4 * p.ihl;
      for (int o = 12; o < 20; o += 2) p.hash ^= word_at(header, p.l3 + o);
    end else if (p.ipv6) begin
      p.protocol = byte_at(header, p.l3 + 6);
      p.l4 = p.l3 + 40;
      for (int o = 8; o < 40; o += 2) p.hash ^= word_at(header, p.l3 + o);
    end else begin
      for (int o = 0; o < 12; o += 2) p.hash ^= word_at(header, o);
    end
    p.tcp = (p.ipv4 || p.ipv6) && p.protocol == 8'd6;
    p.udp = (p.ipv4 || p.ipv6) && p.protocol == 8'd17;
    if (p.ipv4 || p.ipv6) begin
      p.hash ^= {8'd0, p.protocol};
      if (p.tcp || p.udp) p.hash ^= word_at(header, p.l4) ^ word_at(header, p.l4 + 2);
    end
    p.parse = {2'(p.tags), p.udp, p.tcp, p.ipv6, p.ipv4, p.protocol, 1'b0, 7'(p.l4), 1'b0, 7'(p.l3)};
    return p;
  endfunction

  // sum of the IPv4 header words inside the window, without the checksum word
  function automatic logic [15:0] header_words(logic [511:0] header, parse_t p);
    logic [15:0] sum;
    sum = '0;
    for (int o = p.l3; o < p.l3 + 4 * p.ihl && o < 64; o += 2) begin
      if (o != p.l3 + 10) sum = ones_add(sum, word_at(header, o));
    end
    return sum;
  endfunction

  // expected verdict
  typedef struct {
    logic [511:0] header;
    logic [15:0]  len;
    logic [3:0]   action;
    logic [11:0]  queue;
    logic [15:0]  hash;
    bit           aborted;
    longint       sent_cycle;
  } expect_t;

  int unsigned pass_limit = 8;
  bit          abort_all = 1'b0;

  function automatic expect_t expected_verdict(logic [511:0] header, logic [15:0] len);
    expect_t e;
    parse_t p;
    int wanted;
    int limit;
    logic [511:0] final_header;
    logic [15:0] term;
    p = parse_model(header);
    wanted = int'(byte_at(header, 63));
    if (wanted == 0) wanted = 1;
    limit = (pass_limit == 0) ? 1 : int'(pass_limit);
    e.aborted = abort_all || wanted == 255 || wanted > limit;
    e.len = len;
    e.hash = p.hash;
    e.action = 4'd0;
    e.queue = '0;
    final_header = header;
    if (!e.aborted) begin
      if (byte_at(header, 62) <= 8'd4) e.action = byte_at(header, 62)[3:0];
      e.queue = p.hash[11:0] ^ 12'h0A5;
      final_header[511:480] = {2'b00, p.parse};
      final_header[479:464] = p.hash;
      if (p.ipv4) begin
        final_header[511 - 8 * (p.l3 + 8) -: 8] = byte_at(header, p.l3 + 8) - 8'd1;
      end
    end
    if (p.ipv4) begin
      term = ~ones_add(header_words(header, p), word_at(header, p.l3 + 10));
      final_header[511 - 8 * (p.l3 + 10) -: 16] = ~ones_add(header_words(final_header, p), term);
    end
    e.header = final_header;
    return e;
  endfunction

  // descriptor headers
  function automatic logic [511:0] random_header(int kind, int tags, int ihl, int flow, int passes, int action);
    logic [7:0] b [64];
    int l3;
    int l4;
    logic [511:0] header;
    for (int i = 0; i < 64; i++) b[i] = 8'($urandom);
    l3 = 14 + 4 * tags;
    for (int t = 0; t < tags; t++) begin
      {b[12 + 4 * t], b[13 + 4 * t]} = (t == 0) ? 16'h88A8 : 16'h8100;
    end
    case (kind)
      0: begin
        {b[l3 - 2], b[l3 - 1]} = 16'h0800;
        b[l3] = {4'd4, 4'(ihl)};
        b[l3 + 9] = ($urandom_range(3) == 0) ? 8'd1 : (($urandom_range(1) == 0) ? 8'd6 : 8'd17);
        {b[l3 + 12], b[l3 + 13], b[l3 + 14], b[l3 + 15]} = 32'h0A00_0000 | 32'(flow);
        {b[l3 + 16], b[l3 + 17], b[l3 + 18], b[l3 + 19]} = 32'hC0A8_0000 ^ 32'(flow * 7);
        l4 = l3 + 4 * ihl;
        if (l4 + 3 < 62) begin
          {b[l4], b[l4 + 1], b[l4 + 2], b[l4 + 3]} = 32'(flow * 13);
        end
      end
      1: begin
        {b[l3 - 2], b[l3 - 1]} = 16'h86DD;
        b[l3] = 8'h60;
        b[l3 + 6] = 8'd17;
        for (int i = 8; i < 40; i++) b[l3 + i] = 8'(flow + i);
      end
      default: begin
        {b[l3 - 2], b[l3 - 1]} = 16'h0806;
        for (int i = 0; i < 12; i++) b[i] = 8'(flow * (i + 1));
      end
    endcase
    b[62] = 8'(action);
    b[63] = 8'(passes);
    for (int i = 0; i < 64; i++) header[511 - 8 * i -: 8] = b[i];
    // mostly a correct checksum over the visible words
    if (kind == 0 && $urandom_range(3) != 0) begin
      parse_t p;
      p = parse_model(header);
      header[511 - 8 * (l3 + 10) -: 16] = ~header_words(header, p);
    end
    return header;
  endfunction

  // one flow with a fixed layout: plain IPv4 over UDP, so bytes 62 and 63 stay outside the hash
  function automatic logic [511:0] flow_header(int flow, int passes, int action);
    logic [511:0] header;
    header = random_header(0, 0, 5, flow, passes, action);
    header[511 - 8 * 23 -: 8] = 8'd17;
    header[511 - 8 * 34 -: 32] = 32'(flow * 13);
    return header;
  endfunction

  // scoreboard
  expect_t     expected [int];
  int          flow_queue [logic [15:0]][$];
  logic [511:0] pending_header [$];
  logic [15:0] pending_len [$];
  int          next_handle = 1;
  int          sent = 0;
  int          received = 0;
  int          aborted_count = 0;
  int          errors = 0;
  int          overtakes = 0;
  int          highest_handle = 0;
  longint      cycle = 0;
  longint      last_latency = 0;
  int          ready_percent = 100;
  int          desc_gap_percent = 0;
  int          ready_budget = -1;
  int          received_order [$];

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic send(logic [511:0] header, logic [15:0] len);
    pending_header.push_back(header);
    pending_len.push_back(len);
  endtask

  always @(negedge clk) begin
    if (!desc_valid && pending_header.size() > 0 && $urandom_range(99) >= desc_gap_percent) begin
      desc_valid <= 1'b1;
      desc_header <= pending_header[0];
      desc_len <= pending_len[0];
      desc_handle <= 16'(next_handle);
    end
    // a budget of zero or more gives exactly that many handshakes
    if (ready_budget >= 0) vout_ready <= ready_budget > 0;
    else vout_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (desc_valid && desc_ready) begin
      expect_t e;
      e = expected_verdict(desc_header, desc_len);
      e.sent_cycle = cycle;
      expected[int'(desc_handle)] = e;
      flow_queue[e.hash].push_back(int'(desc_handle));
      void'(pending_header.pop_front());
      void'(pending_len.pop_front());
      next_handle = (next_handle == 65535) ? 1 : next_handle + 1;
      sent++;
      desc_valid <= 1'b0;
    end
    if (vout_valid && vout_ready) begin
      int handle;
      expect_t e;
      handle = int'(vout_handle);
      received++;
      received_order.push_back(handle);
      if (ready_budget > 0) ready_budget--;
      if (!expected.exists(handle)) begin
        fail($sformatf("verdict for unknown handle %0d", handle));
      end else begin
        e = expected[handle];
        expected.delete(handle);
        last_latency = cycle - e.sent_cycle;
        if (e.aborted) aborted_count++;
        if (flow_queue[e.hash].size() == 0 || flow_queue[e.hash][0] != handle) begin
          fail($sformatf("handle %0d of flow %h out of order", handle, e.hash));
        end else begin
          void'(flow_queue[e.hash].pop_front());
        end
        if (vout_len !== e.len) fail($sformatf("handle %0d length %h, expected %h", handle, vout_len, e.len));
        if (vout_action !== e.action) fail($sformatf("handle %0d action %0d, expected %0d", handle, vout_action, e.action));
        if (vout_queue !== e.queue) fail($sformatf("handle %0d queue %h, expected %h", handle, vout_queue, e.queue));
        if (vout_header !== e.header) fail($sformatf("handle %0d header\n  got      %h\n  expected %h", handle, vout_header, e.header));
        if (handle < highest_handle) overtakes++;
        if (handle > highest_handle) highest_handle = handle;
      end
    end
  end

  // observations inside the block
  int  held_peak = 0;
  int  inflight_peak = 0;
  int  queue_peak = 0;
  int  refusals = 0;
  int  refusals_with_ready = 0;
  int  same_edge_release = 0;
  int  same_flow_in_flight = 0;
  int  idle_slots = 0;
  bit  watch_flows = 1'b0;
  bit  count_idle = 1'b0;
  longint first_refusal [int];
  int  age_order [$];
  int  rank_checks = 0;

  always @(posedge clk) begin
    if (!rst_n || !dut.core_reset_n) begin
      if (desc_ready || vout_valid) fail("port ready or valid in reset");
    end
    if (rst_n) begin
      if (int'(dut.status_held) > held_peak) held_peak = int'(dut.status_held);
      if (int'(dut.status_inflight) > inflight_peak) inflight_peak = int'(dut.status_inflight);
      if (int'(dut.u_recirc_queue.stored) > queue_peak) queue_peak = int'(dut.u_recirc_queue.stored);
      if (dut.u_exit.refused) begin
        int refused_handle;
        refused_handle = int'(dut.u_inflight.handle[dut.u_exit.entry_index]);
        if (!first_refusal.exists(refused_handle)) first_refusal[refused_handle] = cycle;
        refusals++;
        if (ready_percent == 100) refusals_with_ready++;
      end
      if (dut.u_inflight.alloc_valid && dut.u_inflight.alloc_link_valid
          && ((dut.u_inflight.release_valid && dut.u_inflight.alloc_link_index == dut.u_inflight.release_index)
              || (dut.u_inflight.released_valid && dut.u_inflight.alloc_link_index == dut.u_inflight.released_index))) begin
        same_edge_release++;
      end
      if (count_idle && !dut.u_dispatch.out_valid) idle_slots++;

      // age ranks against the allocation order
      if (!dut.core_reset_n) begin
        age_order.delete();
      end else begin
        foreach (age_order[i]) begin
          rank_checks++;
          if (int'(dut.u_inflight.rank[age_order[i]]) != i) begin
            fail($sformatf("entry %0d has rank %0d, %0d older entries valid",
                           age_order[i], dut.u_inflight.rank[age_order[i]], i));
          end
        end
        if (dut.u_inflight.release_valid) begin
          foreach (age_order[i]) begin
            if (age_order[i] == int'(dut.u_inflight.release_index)) begin
              age_order.delete(i);
              break;
            end
          end
        end
        if (dut.u_inflight.alloc_valid) age_order.push_back(int'(dut.u_inflight.alloc_index));
      end
      if (watch_flows) begin
        for (int i = 0; i < ENTRIES; i++) begin
          for (int j = i + 1; j < ENTRIES; j++) begin
            if (dut.u_inflight.entry_valid[i] && dut.u_inflight.entry_valid[j]
                && dut.u_inflight.entry_hash[i] == dut.u_inflight.entry_hash[j]) begin
              same_flow_in_flight++;
            end
          end
        end
      end
    end
  end

  // register port
  task automatic csr_access(bit write, logic [19:0] address, logic [31:0] data, output logic [31:0] result);
    @(negedge csr_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    while (!csr_ack) @(posedge csr_clk);
    result = csr_rdata;
    @(negedge csr_clk);
    csr_req = 1'b0;
    while (csr_ack) @(posedge csr_clk);
  endtask

  task automatic csr_write(logic [19:0] address, logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_read(logic [19:0] address, output logic [31:0] data);
    csr_access(1'b0, address, data, data);
  endtask

  task automatic drain(int limit_cycles);
    longint start;
    start = cycle;
    while ((pending_header.size() != 0 || desc_valid || received != sent) && cycle - start < limit_cycles) begin
      @(posedge clk);
    end
    if (received != sent) fail($sformatf("%0d verdicts missing after %0d cycles", sent - received, limit_cycles));
    repeat (10) @(posedge clk);
  endtask

  task automatic check_empty(string where);
    logic [31:0] status;
    csr_read(20'h008, status);
    if (status[5:0] != 6'd0 || status[10:8] != 3'd0 || !status[16]) begin
      fail($sformatf("%s: STATUS %h, table or held buffer not empty", where, status));
    end
    if (dut.u_inflight.entry_valid != '0 || dut.u_head.held_valid != '0 || dut.u_recirc_queue.stored != '0
        || dut.u_recirc_queue.out_valid) begin
      fail($sformatf("%s: state left behind", where));
    end
  endtask

  task automatic report(string name, bit pass, string detail);
    $display("%-28s %s  %s", name, pass ? "pass" : "FAIL", detail);
    if (!pass) errors++;
  endtask

  initial begin
    int errors_before;
    longint first_cycle;
    longint window;
    real rate;
    logic [31:0] value;
    int single_latency;

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // single packet latency
    send(flow_header(1, 1, 2), 16'd64);
    drain(500);
    single_latency = int'(last_latency);
    report("latency, one pass", received == 1 && single_latency <= 44 && errors == 0,
           $sformatf("%0d cycles", single_latency));

    // sustained rate, two passes each
    errors_before = errors;
    for (int i = 0; i < 3000; i++) send(random_header(0, $urandom_range(2), $urandom_range(15, 5), i, 2, 2), 16'(60 + i));
    begin
      int base;
      base = received;
      while (received < base + 500) @(posedge clk);
      first_cycle = cycle;
      count_idle = 1'b1;
      while (received < base + 2500) @(posedge clk);
      count_idle = 1'b0;
      window = cycle - first_cycle;
    end
    drain(5000);
    rate = 2000.0 / real'(window);
    report("rate, two passes", rate >= 0.499 && idle_slots == 0 && errors == errors_before,
           $sformatf("%0.4f verdicts per cycle, %0d idle slots with work waiting", rate, idle_slots));

    // one pass at full rate: no credit ever refused with vout_ready high
    errors_before = errors;
    refusals = 0;
    for (int i = 0; i < 2000; i++) send(random_header($urandom_range(2), $urandom_range(2), $urandom_range(15, 5), i, 1, 3), 16'(i));
    begin
      int base;
      base = received;
      while (received < base + 200) @(posedge clk);
      first_cycle = cycle;
      while (received < base + 1800) @(posedge clk);
      window = cycle - first_cycle;
    end
    drain(5000);
    rate = 1600.0 / real'(window);
    report("rate, one pass", rate >= 0.99 && refusals == 0 && errors == errors_before,
           $sformatf("%0.4f verdicts per cycle, %0d credit refusals", rate, refusals));
    check_empty("after rate runs");

    // per-flow order with vout_ready toggling, mixed layouts and pass counts
    errors_before = errors;
    ready_percent = 40;
    desc_gap_percent = 20;
    for (int i = 0; i < 3000; i++) begin
      int flow;
      flow = $urandom_range(11);
      if ($urandom_range(3) == 0) begin
        send(random_header($urandom_range(2), $urandom_range(2), $urandom_range(15, 5), flow, $urandom_range(3, 1), $urandom_range(5)), 16'(i));
      end else begin
        send(flow_header(flow, $urandom_range(3, 1), $urandom_range(5)), 16'(i));
      end
    end
    drain(100000);
    report("flow order, ready toggling", errors == errors_before,
           $sformatf("%0d verdicts, %0d overtakes, %0d links dropped as their target left",
                     received, overtakes, same_edge_release));

    // back-pressure: vout_ready low while the loop fills; map commands then displace
    // recirculated contexts into the queue memory, and each gap lets one more packet in
    errors_before = errors;
    ready_percent = 0;
    desc_gap_percent = 0;
    for (int i = 0; i < 300; i++) send(flow_header($urandom_range(40), $urandom_range(2, 1), 2), 16'(i));
    repeat (1000) @(posedge clk);
    begin
      int map_errors;
      map_errors = 0;
      for (int i = 0; i < 24; i++) begin
        csr_write(20'h100, 32'(i * 3));
        csr_write(20'h110, 32'h0000_0001);
        csr_read(20'h118, value);
        if (value != 32'(i * 3 + 1)) map_errors++;
      end
      ready_percent = 100;
      drain(20000);
      report("back-pressure", errors == errors_before && map_errors == 0 && queue_peak >= 2,
             $sformatf("peak %0d in flight, peak %0d queued, %0d refused for credit, %0d map errors",
                       inflight_peak, queue_peak, refusals, map_errors));
    end
    check_empty("after back-pressure");

    // held buffer: map updates on, hot flows among cold ones
    errors_before = errors;
    csr_write(20'h004, 32'h4);
    watch_flows = 1'b1;
    overtakes = 0;
    highest_handle = next_handle - 1;
    ready_percent = 70;
    for (int i = 0; i < 2000; i++) begin
      if ($urandom_range(2) == 0) send(flow_header(1000 + $urandom_range(2), $urandom_range(2, 1), 2), 16'(i));
      else send(flow_header(2000 + i, $urandom_range(2, 1), 2), 16'(i));
    end
    // a burst of one flow fills the held buffer
    for (int i = 0; i < 12; i++) send(flow_header(1005, 2, 2), 16'(i));
    for (int i = 0; i < 40; i++) send(flow_header(3000 + i, 1, 2), 16'(i));
    drain(100000);
    watch_flows = 1'b0;
    report("held buffer", errors == errors_before && held_peak == HELD_DEPTH && same_flow_in_flight == 0 && overtakes > 0,
           $sformatf("peak %0d held, %0d overtakes, %0d same-flow pairs in flight", held_peak, overtakes, same_flow_in_flight));
    csr_write(20'h004, 32'h0);
    ready_percent = 100;
    check_empty("after held buffer");

    // entry reuse: A takes entry 5, B entry 6 linked to 5, A leaves, C of the same flow takes 5
    errors_before = errors;
    pass_limit = 100;
    csr_write(20'h00C, 32'd100);
    for (int i = 0; i < 5; i++) send(flow_header(4000 + i, 40, 2), 16'(i));
    send(flow_header(4100, 1, 2), 16'd100);
    send(flow_header(4100, 6, 2), 16'd101);
    begin
      int a_handle;
      bit b_linked;
      bit b_cleared;
      bit c_linked;
      a_handle = next_handle + 5;
      while (!dut.u_inflight.entry_valid[6]) @(posedge clk);
      @(posedge clk);
      b_linked = dut.u_inflight.link_valid[6] && dut.u_inflight.link_index[6] == 6'd5
                 && dut.u_inflight.entry_hash[5] == dut.u_inflight.entry_hash[6];
      while (expected.exists(a_handle) || sent < a_handle) @(posedge clk);
      b_cleared = !dut.u_inflight.link_valid[6] && dut.u_inflight.entry_valid[6];
      send(flow_header(4100, 1, 2), 16'd102);
      while (!(dut.u_inflight.entry_valid[5] && dut.u_inflight.entry_hash[5] == dut.u_inflight.entry_hash[6])) @(posedge clk);
      @(posedge clk);
      c_linked = dut.u_inflight.link_valid[5] && dut.u_inflight.link_index[5] == 6'd6;
      drain(5000);
      report("entry reuse", errors == errors_before && b_linked && b_cleared && c_linked,
             $sformatf("B linked to 5: %0d, cleared when A left: %0d, C in entry 5 linked to 6: %0d",
                       b_linked, b_cleared, c_linked));
    end

    // pass limit and abort-all
    errors_before = errors;
    pass_limit = 3;
    csr_write(20'h00C, 32'd3);
    for (int i = 0; i < 20; i++) send(flow_header(5000 + i, (i % 2 == 0) ? 255 : $urandom_range(5, 1), 2), 16'(i));
    drain(5000);
    abort_all = 1'b1;
    csr_write(20'h004, 32'h2);
    for (int i = 0; i < 10; i++) send(flow_header(5100 + i, 2, 2), 16'(i));
    drain(5000);
    csr_write(20'h004, 32'h0);
    abort_all = 1'b0;
    pass_limit = 8;
    csr_write(20'h00C, 32'd8);
    csr_read(20'h018, value);
    report("pass limit and abort-all", errors == errors_before && int'(value) == aborted_count,
           $sformatf("%0d aborted verdicts, ABORTS reads %0d", aborted_count, value));

    // a map command from the register port among packets
    errors_before = errors;
    for (int i = 0; i < 200; i++) send(flow_header(6000 + i, 2, 2), 16'(i));
    repeat (50) @(posedge clk);
    csr_write(20'h100, 32'h1234_5678);
    csr_write(20'h104, 32'h0000_0001);
    csr_write(20'h110, 32'h0000_0021);
    csr_read(20'h118, value);
    drain(5000);
    report("management slot", errors == errors_before && value == 32'h1234_5679,
           $sformatf("MAP_RESULT_LO %h", value));

    // credit reservation: with the output stage full, the younger B (one pass) is refused first,
    // then the older A (three passes). A must take the reservation and leave first when one
    // credit comes back.
    errors_before = errors;
    ready_budget = 0;
    for (int i = 0; i < VOUT_DEPTH + 1; i++) send(flow_header(8000 + i, 1, 2), 16'(i));
    send(flow_header(8100, 3, 2), 16'd100);
    send(flow_header(8200, 1, 2), 16'd200);
    begin
      int a_handle;
      int b_handle;
      int a_position;
      int b_position;
      bit b_refused_first;
      longint start;
      a_handle = next_handle + VOUT_DEPTH + 1;
      b_handle = a_handle + 1;
      first_refusal.delete();
      received_order.delete();
      start = cycle;
      while (!(first_refusal.exists(a_handle) && first_refusal.exists(b_handle)) && cycle - start < 2000) begin
        @(posedge clk);
      end
      b_refused_first = first_refusal.exists(a_handle) && first_refusal.exists(b_handle)
                        && first_refusal[b_handle] < first_refusal[a_handle];
      repeat (100) @(posedge clk);
      for (int i = 0; i < 2; i++) begin
        ready_budget = 1;
        repeat (150) @(posedge clk);
      end
      ready_budget = -1;
      drain(5000);
      a_position = -1;
      b_position = -1;
      foreach (received_order[i]) begin
        if (received_order[i] == a_handle) a_position = i;
        if (received_order[i] == b_handle) b_position = i;
      end
      report("oldest refused first", errors == errors_before && b_refused_first
             && a_position >= 0 && b_position > a_position,
             $sformatf("B refused first: %0d, verdict positions A %0d, B %0d, %0d ranks checked",
                       b_refused_first, a_position, b_position, rank_checks));
    end

    // nothing left behind
    errors_before = errors;
    check_empty("at the end");
    csr_read(20'h014, value);
    report("table empty after traffic", errors == errors_before && int'(value) == received && expected.size() == 0,
           $sformatf("%0d sent, %0d verdicts, VERDICTS reads %0d", sent, received, value));

    // core reset in the middle of traffic: both ports drop at once, and traffic resumes
    errors_before = errors;
    ready_percent = 50;
    for (int i = 0; i < 200; i++) send(flow_header(7000 + i, 2, 2), 16'(i));
    repeat (120) @(posedge clk);
    begin
      bit dropped;
      #100;
      rst_n = 1'b0;
      #10;
      dropped = !desc_ready && !vout_valid;
      @(posedge clk);
      dropped = dropped && !desc_ready && !vout_valid;
      repeat (20) @(posedge clk);
      @(negedge clk);
      pending_header.delete();
      pending_len.delete();
      expected.delete();
      flow_queue.delete();
      desc_valid <= 1'b0;
      sent = 0;
      received = 0;
      @(posedge clk);
      #100;
      for (int i = 0; i < 50; i++) send(flow_header(7500 + i, 2, 2), 16'(i));
      rst_n = 1'b1;
      drain(5000);
      check_empty("after core reset");
      report("core reset", errors == errors_before && dropped && received == 50,
             $sformatf("ports low in the reset cycle: %0d, %0d verdicts after reset", dropped, received));
    end

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("UNIT FAIL (time limit)");
    $finish;
  end

endmodule
