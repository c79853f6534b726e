// Operand select of one ALU operation of a stage tile

module ppe_tile_operand
  import ppe_pkg::*;
(
  input  logic [3:0]            opcode,
  input  logic [1:0]            destination,
  input  logic [1:0]            source_select,
  input  logic [1:0]            source_register,
  input  logic [31:0]           immediate,
  input  logic [3:0][REG_W-1:0] registers,
  input  logic [REG_W-1:0]      field,
  output logic [REG_W-1:0]      destination_value,
  output logic [REG_W-1:0]      source_value
);

  logic             negate;
  logic [REG_W-1:0] other_value;

  // Negation runs as 0 - dst on the shared subtractor, so its operands are swapped here.
  assign negate = (opcode == ALU_NEG);
  assign destination_value = negate ? '0 : registers[destination];

  always_comb begin
    unique case (source_select)
      SRC_IMM: other_value = {{32{immediate[31]}}, immediate};
      SRC_IMM_HIGH: other_value = {immediate, 32'd0};
      default: other_value = registers[source_register];
    endcase
    if (negate) begin
      other_value = registers[destination];
    end
  end

  // the loaded field arrives last, so it enters at the final mux
  assign source_value = (source_select == SRC_FIELD && !negate) ? field : other_value;

endmodule
