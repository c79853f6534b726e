// Four-state reset check of the top's netlist with the tiles linked in
//
// The netlist starts from X with both clocks running. Both resets are applied for their minimum
// lengths, the inputs stay idle for a while, and then the register port reads ten registers and
// two descriptors run with CONTROL.abort_all set, which gives verdicts without a loaded program.
// The control outputs must be 0 or 1 from the assertion of the resets on. A data output is checked
// only where the interface defines it: the vout_* fields while vout_valid is high, and csr_rdata
// while csr_ack is high after a read.
`timescale 1ps/1ps

module xcheck_top_tb;

  localparam int CLK_HALF = 420;
  localparam int CSR_CLK_HALF = 2500;
  localparam int RESET_CYCLES = 16;
  localparam int CSR_RESET_CYCLES = 4;
  localparam int BEFORE_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 1000;
  localparam int ACK_TIMEOUT = 200;
  localparam int VERDICT_TIMEOUT = 400;

  logic         clk = 1'b0;
  logic         csr_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         csr_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic         desc_valid = 1'b0;
  logic [511:0] desc_header = '0;
  logic [15:0]  desc_len = '0;
  logic [15:0]  desc_handle = '0;
  logic         vout_ready = 1'b1;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [19:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire  [8:0]   scan_out;
  wire          desc_ready;
  wire          vout_valid;
  wire  [511:0] vout_header;
  wire  [15:0]  vout_len;
  wire  [15:0]  vout_handle;
  wire  [3:0]   vout_action;
  wire  [11:0]  vout_queue;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;

  ppe dut (
    .clk, .rst_n, .desc_valid, .desc_ready, .desc_header, .desc_len, .desc_handle,
    .vout_valid, .vout_ready, .vout_header, .vout_len, .vout_handle, .vout_action, .vout_queue,
    .csr_clk, .csr_rst_n, .csr_req, .csr_ack, .csr_we, .csr_addr, .csr_wdata, .csr_rdata,
    .scan_en, .scan_in, .scan_out
  );

  always #CLK_HALF clk = ~clk;
  always #CSR_CLK_HALF csr_clk = ~csr_clk;

  // control outputs, sampled at every falling edge of either clock once the resets are asserted
  localparam int CONTROLS = 3;
  string control_name [CONTROLS] = '{"desc_ready", "vout_valid", "csr_ack"};
  bit    checking = 1'b0;
  bit    after_reset = 1'b0;
  int    samples [2];
  int    unknown [CONTROLS][2];
  time   first_unknown [CONTROLS];
  int    highs [CONTROLS];
  int    failures = 0;

  function automatic logic [CONTROLS-1:0] controls();
    return {csr_ack, vout_valid, desc_ready};
  endfunction

  task automatic sample_controls();
    logic [CONTROLS-1:0] value = controls();
    if (!checking) return;
    samples[after_reset]++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(value[index])) begin
        if (unknown[index][0] + unknown[index][1] == 0) first_unknown[index] = $time;
        unknown[index][after_reset]++;
      end else if (value[index]) begin
        highs[index]++;
      end
    end
  endtask

  always @(negedge clk) sample_controls();
  always @(negedge csr_clk) sample_controls();

  // data outputs where the interface defines them
  int  verdicts = 0;
  int  verdict_unknown = 0;

  always @(negedge clk) begin
    if (checking && vout_valid === 1'b1) begin
      verdicts++;
      if ($isunknown({vout_header, vout_len, vout_handle, vout_action, vout_queue})) begin
        verdict_unknown++;
        $display("FAIL verdict data: X in a verdict at %0t ps: action %b queue %h len %h handle %h, %0d header bits X",
                 $time, vout_action, vout_queue, vout_len, vout_handle, count_unknown(vout_header));
      end else begin
        $display("INFO verdict at %0t ps: action %0d queue %0d len %0d handle %h", $time, vout_action, vout_queue,
                 vout_len, vout_handle);
      end
    end
  end

  function automatic int count_unknown(logic [511:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++) count += $isunknown(value[bit_index]);
    return count;
  endfunction

  // register port: one four-phase read, checked against the register's reset value
  int reads = 0;
  int read_failures = 0;

  task automatic read_register(input logic [19:0] address, input logic [31:0] expected, input string name);
    int waited = 0;
    @(negedge csr_clk);
    csr_addr = address;
    csr_we = 1'b0;
    csr_req = 1'b1;
    while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge csr_clk);
      waited++;
    end
    reads++;
    if (csr_ack !== 1'b1) begin
      read_failures++;
      $display("FAIL csr_rdata: no acknowledge for the read of %s within %0d csr_clk cycles", name, ACK_TIMEOUT);
    end else if ($isunknown(csr_rdata)) begin
      read_failures++;
      $display("FAIL csr_rdata: %s read as %b with csr_ack high", name, csr_rdata);
    end else if (csr_rdata !== expected) begin
      read_failures++;
      $display("FAIL csr_rdata: %s read as %h, reset value %h", name, csr_rdata, expected);
    end else begin
      $display("INFO read %s = %h after %0d csr_clk cycles", name, csr_rdata, waited);
    end
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge csr_clk);
      waited++;
    end
    if (csr_ack !== 1'b0) begin
      read_failures++;
      $display("FAIL csr_ack: still high %0d csr_clk cycles after csr_req fell (read of %s)", ACK_TIMEOUT, name);
    end
  endtask

  task automatic write_register(input logic [19:0] address, input logic [31:0] data, input string name);
    int waited = 0;
    @(negedge csr_clk);
    csr_addr = address;
    csr_wdata = data;
    csr_we = 1'b1;
    csr_req = 1'b1;
    while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge csr_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      read_failures++;
      $display("FAIL csr_ack: no acknowledge for the write of %s within %0d csr_clk cycles", name, ACK_TIMEOUT);
    end
    csr_req = 1'b0;
    csr_we = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge csr_clk);
      waited++;
    end
  endtask

  // one descriptor, held until taken
  int descriptor_failures = 0;

  task automatic send_descriptor(input logic [511:0] header, input logic [15:0] length, input logic [15:0] handle);
    int waited = 0;
    @(negedge clk);
    desc_header = header;
    desc_len = length;
    desc_handle = handle;
    desc_valid = 1'b1;
    while (desc_ready !== 1'b1 && waited < VERDICT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (desc_ready !== 1'b1) begin
      descriptor_failures++;
      $display("FAIL desc_ready: a descriptor was not taken within %0d clk cycles", VERDICT_TIMEOUT);
    end
    @(negedge clk);
    desc_valid = 1'b0;
    desc_header = '0;
  endtask

  string revision = "base";
  logic [31:0] identification;
  int released_at;
  int ready_at = -1;

  initial begin
    void'($value$plusargs("revision=%s", revision));
    identification = revision == "final" ? 32'h5050_4501 : 32'h5050_4500;

    // from X, the clocks running and the resets inactive
    repeat (BEFORE_RESET_CYCLES) @(negedge clk);

    // both resets asserted together, each held for its minimum length
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #1 checking = 1'b1;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CSR_RESET_CYCLES) @(posedge csr_clk);
        @(negedge csr_clk);
        csr_rst_n = 1'b1;
      end
    join
    after_reset = 1'b1;
    $display("INFO rst_n low for %0d clk cycles, csr_rst_n low for %0d csr_clk cycles, both released at %0t ps",
             RESET_CYCLES, CSR_RESET_CYCLES, $time);

    // idle
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (ready_at < 0 && desc_ready === 1'b1) ready_at = cycle + 1;
    end

    // register port
    read_register(20'h000, identification, "ID");
    read_register(20'h004, 32'h0000_0000, "CONTROL");
    read_register(20'h008, 32'h0001_0000, "STATUS");
    read_register(20'h00C, 32'h0000_0008, "PASS_LIMIT");
    read_register(20'h010, 32'h0000_0000, "START_ADDR");
    read_register(20'h014, 32'h0000_0000, "VERDICTS");
    read_register(20'h018, 32'h0000_0000, "ABORTS");
    read_register(20'h100, 32'h0000_0000, "MAP_KEY_LO");
    read_register(20'h114, 32'h0000_0000, "MAP_STATUS");
    read_register(20'h118, 32'h0000_0000, "MAP_RESULT_LO");

    // two descriptors, aborted at their grant
    write_register(20'h004, 32'h0000_0002, "CONTROL");
    send_descriptor({96'h0, 16'h0800, 8'h45, 392'h0}, 16'd64, 16'h00A1);
    send_descriptor({96'h1, 16'h86DD, 8'h60, 392'h0}, 16'd128, 16'h00A2);
    for (int cycle = 0; cycle < VERDICT_TIMEOUT && verdicts < 2; cycle++) @(posedge clk);
    repeat (20) @(posedge clk);
    checking = 1'b0;

    report();
    if (failures != 0) $error("xcheck top: %0d failures", failures);
    $finish;
  end

  task automatic report();
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index][0] + unknown[index][1] != 0) begin
        failures++;
        $display("FAIL %s: X or Z in %0d of %0d samples while a reset was low and %0d of %0d after both, the first at %0t ps",
                 control_name[index], unknown[index][0], samples[0], unknown[index][1], samples[1], first_unknown[index]);
      end else begin
        $display("PASS %s: 0 or 1 in all %0d samples from the assertion of the resets (%0d while a reset was low), high in %0d",
                 control_name[index], samples[0] + samples[1], samples[0], highs[index]);
      end
    end
    if (samples[1] < IDLE_CYCLES) begin
      failures++;
      $display("FAIL samples: %0d after the reset, fewer than the %0d idle cycles", samples[1], IDLE_CYCLES);
    end
    $display("INFO desc_ready first high %0d clk cycles after rst_n rose", ready_at);

    if (read_failures != 0) begin
      failures += read_failures;
    end else begin
      $display("PASS csr_rdata: 0 or 1 and at its reset value with csr_ack high, in all %0d reads", reads);
    end

    failures += descriptor_failures;
    if (verdicts != 2) begin
      failures++;
      $display("FAIL verdicts: %0d verdicts for 2 descriptors sent with CONTROL.abort_all set", verdicts);
    end else if (verdict_unknown != 0) begin
      failures++;
    end else begin
      $display("PASS verdict data: vout_* 0 or 1 in all %0d cycles with vout_valid high", verdicts);
    end

    $display("INFO at the end, with vout_valid low: %0d of 512 vout_header bits X, vout_action %b, scan_out %b",
             count_unknown(vout_header), vout_action, scan_out);
    $display("%s xcheck top: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
  endtask

endmodule
