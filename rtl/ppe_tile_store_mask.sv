// Header store decode of a stage tile: byte enables and the lane of the field's last byte

module ppe_tile_store_mask
  import ppe_pkg::*;
(
  input  logic               enable,
  input  logic [1:0]         size,
  input  logic [1:0]         base,
  input  logic [5:0]         offset,
  input  logic [7:0]         l3,
  input  logic [7:0]         l4,
  output logic [HDR_W/8-1:0] byte_enable,
  output logic [2:0]         last_lane
);

  localparam int BYTES = HDR_W / 8;

  logic [7:0] base_offset;
  logic [2:0] size_minus_one;
  logic [8:0] first_byte;
  logic [8:0] last_byte;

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
  assign last_byte = {1'b0, base_offset} + {3'd0, offset} + {6'd0, size_minus_one};
  assign last_lane = last_byte[2:0];

  // byte i of the window sits in enable bit 63-i, beside its data bits
  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      byte_enable[BYTES-1-i] = enable && (base != BASE_LEN) && (first_byte <= 9'(i)) && (9'(i) <= last_byte);
    end
  end

endmodule
