// Verdict output stage
//
// The head verdict sits in an output register that drives the ports directly, with a six-entry
// store behind it. When the output register is empty or being taken it loads the oldest stored
// verdict, or the incoming one when the store is empty, so vout_ready only enables that load and
// the store's read multiplexer sits ahead of the register. The exit spends a credit for every
// verdict it sends and the stage holds seven (the store and the output register), so it never
// overflows and has no ready of its own. A verdict taken at vout returns its credit through a
// register.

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
  logic                  stored;
  logic                  take;
  logic                  load;
  logic                  push;
  logic                  pop;
  logic [WIDTH-1:0]      next_out;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(VOUT_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // the incoming verdict bypasses an empty store
  assign stored = |full;
  assign take = out_valid && out_ready;
  assign load = take || !out_valid;
  assign pop = load && stored;
  assign push = in_valid && !(load && !stored);
  assign next_out = stored ? store[read_pointer]
                           : {in_header, in_len, in_handle, in_action, in_queue, in_aborted};

  // store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int i = 0; i < VOUT_DEPTH; i++) begin
        if (push && (write_pointer == 3'(i))) begin
          full[i] <= 1'b1;
        end else if (pop && (read_pointer == 3'(i))) begin
          full[i] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VOUT_DEPTH; i++) begin
      if (push && (write_pointer == 3'(i))) begin
        store[i] <= {in_header, in_len, in_handle, in_action, in_queue, in_aborted};
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= stored || in_valid;
      end
      credit_return <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (load && (stored || in_valid)) begin
      {out_header, out_len, out_handle, out_action, out_queue, out_aborted} <= next_out;
    end
  end

  // the credits bound the occupancy
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full[write_pointer]));

endmodule
