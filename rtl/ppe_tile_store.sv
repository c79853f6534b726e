// Header store of a stage tile: merges the low bytes of a register into the window

module ppe_tile_store
  import ppe_pkg::*;
(
  input  logic [HDR_W-1:0]   window,
  input  logic [HDR_W/8-1:0] byte_enable,
  input  logic [2:0]         last_lane,
  input  logic [REG_W-1:0]   data,
  output logic [HDR_W-1:0]   window_out
);

  localparam int BYTES = HDR_W / 8;

  logic [7:0][7:0] lanes;

  // The field's bytes never span more than eight window bytes, so window byte i can take register
  // byte (last - i) mod 8 from lane i mod 8. One 8-way byte rotate then serves all 64 positions.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lanes[j] = data[8 * (3'(last_lane - 3'(j))) +: 8];
    end
  end

  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      if (byte_enable[BYTES-1-i]) begin
        window_out[8 * (BYTES - 1 - i) +: 8] = lanes[i % 8];
      end else begin
        window_out[8 * (BYTES - 1 - i) +: 8] = window[8 * (BYTES - 1 - i) +: 8];
      end
    end
  end

endmodule
