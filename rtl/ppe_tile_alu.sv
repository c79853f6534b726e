// ALU operation of a stage tile: eBPF ALU64 without multiply, divide and modulo

module ppe_tile_alu
  import ppe_pkg::*;
(
  input  logic [3:0]       opcode,
  input  logic [1:0]       predicate,
  input  logic             flag,
  input  logic             subtract,           // SUB, NEG and the ordered compares, decoded a stage early
  input  logic [REG_W-1:0] destination_value,
  input  logic [REG_W-1:0] source_value,
  input  logic [5:0]       shift_amount,
  output logic [REG_W-1:0] result,
  output logic             write_register,
  output logic             write_flag,
  output logic             flag_value
);

  logic             pass;
  logic [REG_W:0]   sum;
  logic             carry;
  logic             equal;
  logic             left;
  logic             fill;
  logic [REG_W-1:0] shift_input;
  logic [REG_W-1:0] shift_output;
  logic [REG_W-1:0] shift_result;

  /* verilator lint_off UNUSEDSIGNAL */
  // the upper half only supplies the fill bits
  logic [2*REG_W-1:0] shift_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  // predicate
  always_comb begin
    unique case (predicate)
      PRED_ALWAYS: pass = 1'b1;
      PRED_FLAG: pass = flag;
      PRED_NOT_FLAG: pass = !flag;
      default: pass = 1'b0;
    endcase
  end

  // adder, shared by add, subtract, negate and the ordered compares
  assign sum = {1'b0, destination_value} + {1'b0, subtract ? ~source_value : source_value} + {{REG_W{1'b0}}, subtract};
  assign carry = sum[REG_W];
  assign equal = (destination_value == source_value);

  // one right shifter, which takes a left shift bit-reversed
  assign left = (opcode == ALU_LSH);
  assign fill = (opcode == ALU_ARSH) && destination_value[REG_W-1];

  always_comb begin
    for (int b = 0; b < REG_W; b++) begin
      shift_input[b] = left ? destination_value[REG_W-1-b] : destination_value[b];
    end
  end

  assign shift_wide = {{REG_W{fill}}, shift_input} >> shift_amount;
  assign shift_output = shift_wide[REG_W-1:0];

  always_comb begin
    for (int b = 0; b < REG_W; b++) begin
      shift_result[b] = left ? shift_output[REG_W-1-b] : shift_output[b];
    end
  end

  // result
  always_comb begin
    unique case (opcode)
      ALU_OR: result = destination_value | source_value;
      ALU_AND: result = destination_value & source_value;
      ALU_XOR: result = destination_value ^ source_value;
      ALU_LSH: result = shift_result;
      ALU_RSH: result = shift_result;
      ALU_ARSH: result = shift_result;
      ALU_MOV: result = source_value;
      default: result = sum[REG_W-1:0];
    endcase
  end

  // compares, where dst - src carries out exactly when dst >= src unsigned
  always_comb begin
    unique case (opcode)
      ALU_CMP_EQ: flag_value = equal;
      ALU_CMP_GT: flag_value = carry && !equal;
      ALU_CMP_GE: flag_value = carry;
      ALU_CMP_SGT: flag_value = (destination_value[REG_W-1] != source_value[REG_W-1]) ? source_value[REG_W-1] : (carry && !equal);
      default: flag_value = |(destination_value & source_value);
    endcase
  end

  assign write_register = pass && (opcode != ALU_NOP) && (opcode < ALU_CMP_EQ);
  assign write_flag = pass && (opcode >= ALU_CMP_EQ);

endmodule
