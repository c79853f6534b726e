// Verdict output stage
//
// Six entries, read through a multiplexer from the read pointer, so vout_ready moves only the
// pointer and never loads the wide registers. The exit spends a credit for every verdict it
// sends, so the stage never overflows and has no ready of its own. A verdict taken at vout
// returns its credit through a register, and the exit can spend it again six cycles after it
// spent it before (exit register, verdict register, two crossing registers, entry, credit
// register), so six credits keep one verdict per cycle flowing while vout_ready is high.

module ppe_vout_fifo
  import ppe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [HDR_W-1:0] in_header,
  input  logic [15:0]      in_len,
  input  logic [15:0]      in_handle,
  input  logic [3:0]       in_action,
  input  logic [11:0]      in_queue,
  input  logic             in_aborted,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [HDR_W-1:0] out_header,
  output logic [15:0]      out_len,
  output logic [15:0]      out_handle,
  output logic [3:0]       out_action,
  output logic [11:0]      out_queue,
  output logic             out_aborted,

  output logic             credit_return
);

  localparam int WIDTH = HDR_W + 16 + 16 + 4 + 12 + 1;

  logic [WIDTH-1:0]      store [VOUT_DEPTH];
  logic [VOUT_DEPTH-1:0] full;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic                  take;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(VOUT_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign take = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      credit_return <= 1'b0;
    end else begin
      for (int i = 0; i < VOUT_DEPTH; i++) begin
        if (in_valid && (write_pointer == 3'(i))) begin
          full[i] <= 1'b1;
        end else if (take && (read_pointer == 3'(i))) begin
          full[i] <= 1'b0;
        end
      end
      if (in_valid) begin
        write_pointer <= advance(write_pointer);
      end
      if (take) begin
        read_pointer <= advance(read_pointer);
      end
      // the entry after the one taken, or a verdict written now into an empty stage
      if (take) begin
        out_valid <= full[advance(read_pointer)] || (in_valid && (write_pointer == advance(read_pointer)));
      end else if (!out_valid) begin
        out_valid <= in_valid;
      end
      credit_return <= take;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VOUT_DEPTH; i++) begin
      if (in_valid && (write_pointer == 3'(i))) begin
        store[i] <= {in_header, in_len, in_handle, in_action, in_queue, in_aborted};
      end
    end
  end

  assign {out_header, out_len, out_handle, out_action, out_queue, out_aborted} = store[read_pointer];

  // the credits bound the occupancy
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && full[write_pointer]));

endmodule
