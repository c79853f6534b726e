// Recirculation queue
//
// Contexts that go around again wait here in arrival order until the head takes them. The
// 768-bit contexts sit in twelve 64x64 memories and their in-flight indexes in a flop FIFO
// beside them. The memory read data acts as a prefetch stage ahead of the candidate register,
// and a context that finds the queue empty goes straight to the candidate register.

module ppe_recirc_queue
  import ppe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [INDEX_W-1:0] in_index,
  input  logic [CTX_W-1:0]   in_ctx,

  input  logic               pop,
  output logic               out_valid,
  output logic [INDEX_W-1:0] out_index,
  output logic [CTX_W-1:0]   out_ctx
);

  localparam int BANKS = CTX_W / 64;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   stored;
  logic [INDEX_W-1:0]   index_fifo [QUEUE_DEPTH];
  logic                 fetched_valid;
  logic [INDEX_W-1:0]   fetched_index;
  logic [CTX_W-1:0]     fetched_ctx;

  logic candidate_free;
  logic take_fetched;
  logic bypass;
  logic write;
  logic read;

  assign candidate_free = !out_valid || pop;
  assign take_fetched = candidate_free && fetched_valid;
  assign bypass = candidate_free && !fetched_valid && (stored == '0) && in_valid;
  assign write = in_valid && !bypass;
  assign read = (!fetched_valid || candidate_free) && (stored != '0);

  // memories
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ppe_sram_2p_64x64 u_bank (
      .clk        (clk),
      .read_en    (read),
      .read_addr  (read_pointer),
      .read_data  (fetched_ctx[64*b +: 64]),
      .write_en   (write),
      .write_addr (write_pointer),
      .write_data (in_ctx[64*b +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      fetched_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + {{POINTER_W{1'b0}}, write} - {{POINTER_W{1'b0}}, read};
      if (read) begin
        fetched_valid <= 1'b1;
      end else if (take_fetched) begin
        fetched_valid <= 1'b0;
      end
      if (candidate_free) begin
        out_valid <= fetched_valid || bypass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      index_fifo[write_pointer] <= in_index;
    end
    if (read) begin
      fetched_index <= index_fifo[read_pointer];
    end
    if (take_fetched) begin
      out_index <= fetched_index;
      out_ctx <= fetched_ctx;
    end else if (bypass) begin
      out_index <= in_index;
      out_ctx <= in_ctx;
    end
  end

  // at most ENTRIES contexts are ever queued
  assert property (@(posedge clk) disable iff (!rst_n) stored <= (POINTER_W+1)'(ENTRIES));

endmodule
