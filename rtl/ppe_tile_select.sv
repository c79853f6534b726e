// One-hot AND-OR select of a 64-bit value, with its selects decoded a stage ahead

module ppe_tile_select
  import ppe_pkg::*;
#(
  parameter int SOURCES = 2
) (
  input  logic [SOURCES-1:0]            select,
  input  logic [SOURCES-1:0][REG_W-1:0] sources,
  output logic [REG_W-1:0]              value
);

  always_comb begin
    value = '0;
    for (int s = 0; s < SOURCES; s++) begin
      value = value | (sources[s] & {REG_W{select[s]}});
    end
  end

endmodule
