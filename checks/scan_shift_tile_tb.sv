// Scan shift of the stage tile's netlist: one pattern line a cycle into scan_in, scan_out recorded
`timescale 1ns/1ps

module scan_shift_tile_tb;

  // Shift holds scan_en high and runs the clock at 10 ns. The reset is left free; it is held
  // inactive here, with every functional input at 0.
  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [7:0]        scan_in = '0;
  logic              in_valid = 1'b0;
  logic [767:0]      in_ctx = '0;
  logic [63:0]       in_meta = '0;
  wire  [7:0]        scan_out;
  wire               out_valid;
  wire  [767:0]      out_ctx;
  wire  [63:0]       out_meta;

  ppe_tile dut (
    .clk, .rst_n, .in_valid, .in_ctx, .in_meta, .out_valid, .out_ctx, .out_meta,
    .scan_en, .scan_in, .scan_out
  );

  // shift clock, 10 ns
  always #5 clk = ~clk;

  string pattern_file;
  string samples_file;
  integer pattern;
  integer samples;
  integer cycles = 0;
  logic [7:0] bits;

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
