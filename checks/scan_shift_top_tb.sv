// Scan shift of the top's netlist with the tiles linked in: one pattern line a cycle into scan_in,
// scan_out recorded
`timescale 1ns/1ps

module scan_shift_top_tb;

  // Shift holds scan_en high, runs both clocks at 10 ns and leaves the resets free; they are held
  // inactive here, with every functional input at 0.
  logic         clk = 1'b0;
  logic         csr_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         csr_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  logic         desc_valid = 1'b0;
  logic [511:0] desc_header = '0;
  logic [15:0]  desc_len = '0;
  logic [15:0]  desc_handle = '0;
  logic         vout_ready = 1'b0;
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

  always #5 clk = ~clk;
  always #5 csr_clk = ~csr_clk;

  string pattern_file;
  string samples_file;
  integer pattern;
  integer samples;
  integer cycles = 0;
  logic [8:0] bits;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", samples_file)) begin
      $error("+pattern= and +samples= are needed");
      $finish;
    end
    pattern = $fopen(pattern_file, "r");
    samples = $fopen(samples_file, "w");
    if (pattern == 0 || samples == 0) begin
      $error("cannot open %s or %s", pattern_file, samples_file);
      $finish;
    end

    // Each cycle: the pattern bit before the rising edge, scan_out at the falling edge after it.
    while ($fscanf(pattern, "%b\n", bits) == 1) begin
      scan_in = bits;
      @(posedge clk);
      @(negedge clk);
      $fwrite(samples, "%b\n", scan_out);
      cycles++;
    end
    $fclose(samples);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
