// Verdict output stage
//
// The head verdict sits in an output register that drives the ports directly, with a six-entry
// store behind it. When the output register is empty or being taken it loads the oldest stored
// verdict, or the incoming one when the store is empty. We make that choice a cycle ahead and
// hold it in a registered one-hot select per 64-bit lane, and each lane keeps its own copies of
// out_valid and in_valid, so vout_ready meets only local logic in every lane. The exit spends a
// credit for every verdict it sends and the stage holds seven (the store and the output register),
// so it never overflows and has no ready of its own. A verdict taken at vout returns its credit
// through a register.

module ppe_vout_fifo
  import ppe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic             in_valid_next,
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
  localparam int LANE_W = 64;
  localparam int LANES = (WIDTH + LANE_W - 1) / LANE_W;
  localparam int SELECT_W = VOUT_DEPTH + 1;
  localparam logic [SELECT_W-1:0] BYPASS = SELECT_W'(1) << VOUT_DEPTH;

  logic [WIDTH-1:0]      store [VOUT_DEPTH];
  logic [VOUT_DEPTH-1:0] full;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic                  stored;
  logic                  more_stored;
  logic                  take;
  logic                  load;
  logic                  push;
  logic                  pop;
  logic [WIDTH-1:0]      incoming;
  logic [SELECT_W-1:0]   hold_select;
  logic [SELECT_W-1:0]   load_select;
  logic [SELECT_W-1:0]   read_select [LANES];
  logic [LANES-1:0]      out_valid_lane;
  logic [LANES-1:0]      in_valid_lane;
  logic [WIDTH-1:0]      out_data;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(VOUT_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  function automatic logic [SELECT_W-1:0] entry(input logic [2:0] pointer);
    return SELECT_W'(1) << pointer;
  endfunction

  // the incoming verdict bypasses an empty store
  assign incoming = {in_header, in_len, in_handle, in_action, in_queue, in_aborted};
  assign stored = |full;
  assign more_stored = |(full & ~VOUT_DEPTH'(entry(read_pointer)));
  assign take = out_valid && out_ready;
  assign load = take || !out_valid;
  assign pop = load && stored;
  assign push = in_valid && !(load && !stored);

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

  // Every incoming verdict is written, also one that bypasses the empty store, so the store's
  // write enable does not wait for vout_ready. Such an entry is left empty and never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < VOUT_DEPTH; i++) begin
      if (in_valid && (write_pointer == 3'(i))) begin
        store[i] <= incoming;
      end
    end
  end

  // read select for the next cycle
  // Entry read_pointer is the head while anything is stored. After a pop the head moves on, and
  // the entry behind it holds either an older verdict or the one written in the same cycle.
  assign hold_select = (stored || in_valid) ? entry(read_pointer) : BYPASS;
  assign load_select = (more_stored || (stored && in_valid)) ? entry(advance(read_pointer))
                                                             : BYPASS;

  // read multiplexer and output register, one lane per select copy
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = lane * LANE_W;
    localparam int SIZE = (WIDTH - LOW < LANE_W) ? WIDTH - LOW : LANE_W;

    logic            lane_load;
    logic            lane_has_data;
    logic [SIZE-1:0] lane_out;

    assign lane_load = out_ready || !out_valid_lane[lane];
    assign lane_has_data = !read_select[lane][VOUT_DEPTH] || in_valid_lane[lane];

    always_comb begin
      lane_out = {SIZE{read_select[lane][VOUT_DEPTH]}} & incoming[LOW +: SIZE];
      for (int i = 0; i < VOUT_DEPTH; i++) begin
        lane_out = lane_out | ({SIZE{read_select[lane][i]}} & store[i][LOW +: SIZE]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[lane] <= BYPASS;
        out_valid_lane[lane] <= 1'b0;
        in_valid_lane[lane] <= 1'b0;
      end else begin
        read_select[lane] <= lane_load ? load_select : hold_select;
        in_valid_lane[lane] <= in_valid_next;
        if (lane_load) begin
          out_valid_lane[lane] <= lane_has_data;
        end
      end
    end

    // out_ready arrives late in the cycle and reaches every bit of the lane, so it selects at the
    // last gate between the next values of a taken or empty register and of a held one.
    logic [SIZE-1:0] lane_when_taken;
    logic [SIZE-1:0] lane_when_held;

    assign lane_when_taken = lane_has_data ? lane_out : out_data[LOW +: SIZE];
    assign lane_when_held = (!out_valid_lane[lane] && lane_has_data) ? lane_out : out_data[LOW +: SIZE];

    always_ff @(posedge clk) begin
      out_data[LOW +: SIZE] <= out_ready ? lane_when_taken : lane_when_held;
    end

    // each copy names the head, or the bypass while the store is empty
    assert property (@(posedge clk) disable iff (!rst_n)
                     read_select[lane] == (stored ? entry(read_pointer) : BYPASS));
    assert property (@(posedge clk) disable iff (!rst_n) out_valid_lane[lane] == out_valid);
    assert property (@(posedge clk) disable iff (!rst_n) in_valid_lane[lane] == in_valid);
  end

  // valid and credit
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

  assign {out_header, out_len, out_handle, out_action, out_queue, out_aborted} = out_data;

  // the credits bound the occupancy
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && full[write_pointer]));

endmodule
