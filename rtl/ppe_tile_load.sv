// Header load of a stage tile: one field of the window, right-aligned and zero-extended

module ppe_tile_load
  import ppe_pkg::*;
(
  input  logic             enable,
  input  logic [1:0]       size,
  input  logic [1:0]       base,
  input  logic [5:0]       offset,
  input  logic [HDR_W-1:0] window,
  input  logic [7:0]       l3,
  input  logic [7:0]       l4,
  input  logic [15:0]      length,
  output logic [REG_W-1:0] field
);

  localparam int PAD_W = 56;
  localparam int PADDED_W = HDR_W + 2 * PAD_W;

  logic [7:0]          base_offset;
  logic [2:0]          size_minus_one;
  logic [8:0]          first_byte;
  logic [6:0]          last_byte;
  logic [PADDED_W-1:0] padded;
  /* verilator lint_off UNUSEDSIGNAL */
  // only the top eight bytes hold the field
  logic [PADDED_W-1:0] aligned;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REG_W-1:0]    size_mask;

  // field position
  always_comb begin
    unique case (base)
      BASE_L3: base_offset = l3;
      BASE_L4: base_offset = l4;
      default: base_offset = 8'd0;
    endcase
  end

  assign size_minus_one = {&size, size[1], |size};
  assign first_byte = {1'b0, base_offset} + {3'd0, offset};

  // Only the low seven bits of the last byte are kept. They are exact whenever the first byte lies
  // inside the window, and the field is zero otherwise.
  assign last_byte = base_offset[6:0] + {1'b0, offset} + {4'd0, size_minus_one};

  // Seven zero bytes on each side of the window make bytes beyond 63 read as 0, and shifting left
  // by the last byte (not the first) puts the field in the low bytes without a subtraction.
  assign padded = {{PAD_W{1'b0}}, window, {PAD_W{1'b0}}};
  assign aligned = padded << {last_byte, 3'b000};

  always_comb begin
    unique case (size)
      2'd0: size_mask = 64'h0000_0000_0000_00ff;
      2'd1: size_mask = 64'h0000_0000_0000_ffff;
      2'd2: size_mask = 64'h0000_0000_ffff_ffff;
      default: size_mask = 64'hffff_ffff_ffff_ffff;
    endcase
  end

  // field select
  always_comb begin
    if (!enable) begin
      field = '0;
    end else if (base == BASE_LEN) begin
      field = {48'd0, length};
    end else if (first_byte > 9'd63) begin
      field = '0;
    end else begin
      field = aligned[PADDED_W-1 -: REG_W] & size_mask;
    end
  end

endmodule
