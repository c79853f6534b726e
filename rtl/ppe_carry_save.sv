// Carry-save reduction of many operands to a few
//
// Rows of full adders take three operands to two until OUTPUTS remain, so the depth grows with
// the logarithm of the operand count and no carry ripples. Sums are kept modulo 2^WIDTH, or with
// END_AROUND set the top carry wraps into bit 0 and sums are kept modulo 2^WIDTH - 1, as one's
// complement arithmetic needs. The results are all zero only when every operand is zero.

module ppe_carry_save #(
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 16,
  parameter bit END_AROUND = 1'b0
) (
  input  logic [WIDTH-1:0] operand [INPUTS],
  output logic [WIDTH-1:0] result [OUTPUTS]
);

  function automatic int count_after(input int levels);
    int count;
    count = INPUTS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (count_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = count_after(l);

    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_operands
      for (genvar i = 0; i < INPUTS; i++) begin : g_operand
        assign row[i] = operand[i];
      end
    end else begin : g_adders
      localparam int ABOVE = count_after(l - 1);
      localparam int TRIPLES = ABOVE / 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] carry;

        assign a = g_level[l-1].row[3*t];
        assign b = g_level[l-1].row[3*t+1];
        assign c = g_level[l-1].row[3*t+2];
        assign carry = (a & b) | (a & c) | (b & c);
        assign row[2*t] = a ^ b ^ c;
        assign row[2*t+1] = {carry[WIDTH-2:0], END_AROUND & carry[WIDTH-1]};
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign row[2*TRIPLES+r] = g_level[l-1].row[3*TRIPLES+r];
      end
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    if (o < count_after(LEVELS)) begin : g_kept
      assign result[o] = g_level[LEVELS].row[o];
    end else begin : g_empty
      assign result[o] = '0;
    end
  end

endmodule
