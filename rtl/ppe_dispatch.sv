// Dispatch register into tile 0; a recirculated packet's meta word comes from its in-flight entry

module ppe_dispatch
  import ppe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cfg_abort_all,

  input  logic               grant_valid,
  input  logic               grant_new,
  input  logic [1:0]         grant_kind,
  input  logic [INDEX_W-1:0] grant_index,
  input  logic [CTX_W-1:0]   grant_ctx,
  input  logic [3:0]         grant_tile_select,
  input  logic [2:0]         grant_op,
  input  logic [5:0]         grant_addr,
  input  logic [5:0]         grant_start,

  // in-flight entry at grant_index, for a recirculated packet
  input  logic               entry_done,
  input  logic               entry_aborted,
  input  logic               entry_flag,
  input  logic [5:0]         entry_next,
  input  logic [15:0]        entry_len,
  input  logic [1:0]         entry_tags,
  input  logic               entry_ipv4,
  input  logic               entry_ipv6,
  input  logic [3:0]         entry_ihl,

  output logic               out_valid,
  output logic [CTX_W-1:0]   out_ctx,
  output logic [META_W-1:0]  out_meta
);

  logic [6:0]        l3;
  logic [6:0]        l4;
  logic [META_W-1:0] meta;

  always_comb begin
    l3 = 7'd14 + {3'd0, entry_tags, 2'b00};
    l4 = l3;
    if (entry_ipv4) begin
      l4 = l3 + {1'b0, entry_ihl, 2'b00};
    end else if (entry_ipv6) begin
      l4 = l3 + 7'd40;
    end

    meta = '0;
    if (grant_new) begin
      meta[META_KIND_LSB +: 2] = SLOT_PACKET;
      meta[META_INDEX_LSB +: INDEX_W] = grant_index;
      meta[META_ADDR_LSB +: 6] = grant_start;
      meta[META_ABORT] = cfg_abort_all;
      meta[META_L3_LSB +: 8] = {1'b0, grant_ctx[R3_LSB +: 7]};
      meta[META_L4_LSB +: 8] = {1'b0, grant_ctx[R3_LSB + 8 +: 7]};
      meta[META_LEN_LSB +: 16] = grant_ctx[R1_LSB +: 16];
    end else if (grant_kind == SLOT_PACKET) begin
      meta[META_KIND_LSB +: 2] = entry_done ? SLOT_IDLE : SLOT_PACKET;
      meta[META_INDEX_LSB +: INDEX_W] = grant_index;
      meta[META_ADDR_LSB +: 6] = entry_next;
      meta[META_ABORT] = entry_aborted || (cfg_abort_all && !entry_done);
      meta[META_FLAG] = entry_flag;
      meta[META_L3_LSB +: 8] = {1'b0, l3};
      meta[META_L4_LSB +: 8] = {1'b0, l4};
      meta[META_LEN_LSB +: 16] = entry_len;
    end else begin
      meta[META_KIND_LSB +: 2] = grant_kind;
      meta[META_ADDR_LSB +: 6] = grant_addr;
      meta[META_TSEL_LSB +: 4] = grant_tile_select;
      meta[META_OP_LSB +: 3] = grant_op;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_ctx <= grant_ctx;
    out_meta <= meta;
  end

endmodule
