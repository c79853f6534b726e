// Stage 6 of the map unit: entry value before the operation and the value to write

module ppe_map_value (
  input  logic [2:0]  forward,          // rank 7, history 1, history 2
  input  logic [63:0] rank7_value,
  input  logic [63:0] history1_value,
  input  logic [63:0] history2_value,
  input  logic [63:0] raw_value,        // zero when forwarded or absent
  input  logic [63:0] operand,
  output logic [63:0] old_value,
  output logic [63:0] new_value
);

  // forwarding select, one-hot from stage 5
  assign old_value = ({64{forward[0]}} & rank7_value)
                   | ({64{forward[1]}} & history1_value)
                   | ({64{forward[2]}} & history2_value)
                   | raw_value;

  assign new_value = operand;

endmodule
