// Four-state reset check of the stage tile's netlist
//
// The netlist starts from X with the clock running. rst_n is held low for the top's minimum reset
// length, the inputs stay idle for a while, and then a few idle slots pass through. out_valid must
// be 0 or 1 from the first clock edge of the reset on, since the tile's reset is synchronous.
// out_ctx and out_meta are checked only while out_valid is high.
`timescale 1ps/1ps

module xcheck_tile_tb;

  localparam int CLK_HALF = 420;
  localparam int RESET_CYCLES = 16;
  localparam int BEFORE_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 1000;
  localparam int SLOTS = 4;
  localparam int SLOT_IDLE = 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         in_valid = 1'b0;
  logic [767:0] in_ctx = '0;
  logic [63:0]  in_meta = '0;
  wire  [7:0]   scan_out;
  wire          out_valid;
  wire  [767:0] out_ctx;
  wire  [63:0]  out_meta;

  ppe_tile dut (
    .clk, .rst_n, .in_valid, .in_ctx, .in_meta, .out_valid, .out_ctx, .out_meta,
    .scan_en, .scan_in, .scan_out
  );

  always #CLK_HALF clk = ~clk;

  bit  checking = 1'b0;
  bit  after_reset = 1'b0;
  int  samples [2];
  int  unknown [2];
  time first_unknown;
  int  highs = 0;
  int  slots_out = 0;
  int  slot_unknown = 0;
  int  failures = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples[after_reset]++;
      if ($isunknown(out_valid)) begin
        if (unknown[0] + unknown[1] == 0) first_unknown = $time;
        unknown[after_reset]++;
      end else if (out_valid) begin
        highs++;
        slots_out++;
        if ($isunknown({out_ctx, out_meta})) begin
          slot_unknown++;
          $display("FAIL slot data: X in an output slot at %0t ps: %0d of 768 out_ctx bits, out_meta %b",
                   $time, count_unknown(out_ctx), out_meta);
        end
      end
    end
  end

  function automatic int count_unknown(logic [767:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 768; bit_index++) count += $isunknown(value[bit_index]);
    return count;
  endfunction

  initial begin
    // from X, the clock running and the reset inactive
    repeat (BEFORE_RESET_CYCLES) @(negedge clk);

    // reset for its minimum length; it acts at the first rising edge
    rst_n = 1'b0;
    @(posedge clk);
    #1 checking = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    after_reset = 1'b1;
    $display("INFO rst_n low for %0d clk cycles, released at %0t ps", RESET_CYCLES, $time);

    // idle
    repeat (IDLE_CYCLES) @(negedge clk);

    // idle slots, which run no microcode
    for (int slot = 0; slot < SLOTS; slot++) begin
      in_valid = 1'b1;
      in_meta = 64'(SLOT_IDLE) | (64'(slot) << 2);
      in_ctx = {24{32'hC0DE_0000 + 32'(slot)}};
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_meta = '0;
    in_ctx = '0;
    repeat (40) @(negedge clk);
    checking = 1'b0;

    if (unknown[0] + unknown[1] != 0) begin
      failures++;
      $display("FAIL out_valid: X or Z in %0d of %0d samples during reset and %0d of %0d after it, the first at %0t ps",
               unknown[0], samples[0], unknown[1], samples[1], first_unknown);
    end else begin
      $display("PASS out_valid: 0 or 1 in all %0d samples from the first edge of the reset (%0d during it), high in %0d",
               samples[0] + samples[1], samples[0], highs);
    end
    if (samples[1] < IDLE_CYCLES) begin
      failures++;
      $display("FAIL samples: %0d after the reset, fewer than the %0d idle cycles", samples[1], IDLE_CYCLES);
    end
    if (slots_out != SLOTS) begin
      failures++;
      $display("FAIL slots: %0d slots came out for %0d idle slots sent", slots_out, SLOTS);
    end else if (slot_unknown != 0) begin
      failures++;
    end else begin
      $display("PASS slot data: out_ctx and out_meta 0 or 1 in all %0d cycles with out_valid high", slots_out);
    end
    $display("INFO at the end, with out_valid low: %0d of 768 out_ctx bits X, scan_out %b", count_unknown(out_ctx),
             scan_out);
    $display("%s xcheck tile: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    if (failures != 0) $error("xcheck tile: %0d failures", failures);
    $finish;
  end

endmodule
