// Stand-in for the unit test only: seven-cycle delay with a toy program.
// Packet slot: R3[63:56] counts tiles; at the end of each pass (every fourth tile) the pass count is
// compared with header byte 63 (0xFF never ends); when done R0 = byte 62, R1 = R2 ^ 0x0A5, bytes 0..5
// get R3[31:0] and R2[15:0], and an IPv4 TTL is decremented (no stores when aborted).
// R3[53:48] keeps the first address, R3[55] flags a wrong address or a wrong restored flag.
module ppe_tile
  import ppe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [CTX_W-1:0]  in_ctx,
  input  logic [META_W-1:0] in_meta,
  output logic              out_valid,
  output logic [CTX_W-1:0]  out_ctx,
  output logic [META_W-1:0] out_meta,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);
  logic              valid_q [7];
  logic [CTX_W-1:0]  ctx_q [7];
  logic [META_W-1:0] meta_q [7];
  logic [CTX_W-1:0]  ctx;
  logic [META_W-1:0] meta;
  logic [7:0] count;
  logic [7:0] wanted;
  logic [7:0] passes;
  logic [6:0] l3;
  logic error;

  always_comb begin
    ctx = in_ctx;
    meta = in_meta;
    meta[META_TSEL_LSB +: 4] = in_meta[META_TSEL_LSB +: 4] >> 1;
    count = 8'd0; wanted = 8'd0; passes = 8'd0; l3 = 7'd0; error = 1'b0;
    if (in_meta[1:0] == SLOT_PACKET) begin
      count = in_ctx[R3_LSB + 56 +: 8] + 8'd1;
      ctx[R3_LSB + 56 +: 8] = count;
      if (count == 8'd1) ctx[R3_LSB + 48 +: 6] = in_meta[META_ADDR_LSB +: 6];
      passes = {2'b00, count[7:2]};
      // address expected: first + passes completed before this one
      error = ctx[R3_LSB + 48 +: 6] + 6'(({2'b0, count} - 10'd1) >> 2) != in_meta[META_ADDR_LSB +: 6];
      if (in_meta[META_FLAG] != ((({2'b0, count} - 10'd1) >> 2) % 2 == 1)) error = 1'b1;
      if (error) ctx[R3_LSB + 55] = 1'b1;
      if (count[1:0] == 2'd0) begin
        wanted = in_ctx[7:0];
        if (wanted == 8'd0) wanted = 8'd1;
        meta[META_NEXT_SET] = 1'b1;
        meta[META_FLAG] = ~in_meta[META_FLAG];
        if (wanted != 8'hFF && passes >= wanted) begin
          meta[META_DONE] = 1'b1;
          ctx[R0_LSB +: 64] = ctx[R3_LSB + 55] ? 64'd7 : {56'd0, in_ctx[15:8]};
          ctx[R1_LSB +: 64] = in_ctx[R2_LSB +: 64] ^ 64'h0A5;
          if (!in_meta[META_ABORT]) begin
            ctx[511:480] = in_ctx[R3_LSB +: 32] & 32'h3FFF_FFFF;
            ctx[479:464] = in_ctx[R2_LSB +: 16];
            if (in_ctx[R3_LSB + 24]) begin
              l3 = in_ctx[R3_LSB +: 7];
              ctx[511 - 8 * (l3 + 7'd8) -: 8] = in_ctx[511 - 8 * (l3 + 7'd8) -: 8] - 8'd1;
            end
          end
        end else begin
          meta[META_NEXT_LSB +: 6] = in_meta[META_ADDR_LSB +: 6] + 6'd1;
        end
      end
    end else if (in_meta[1:0] == SLOT_MAP && in_meta[META_TSEL_LSB]) begin
      ctx[R2_LSB +: 64] = in_ctx[R0_LSB +: 64] + 64'd1;
      ctx[R3_LSB +: 64] = {62'd0, MAP_OK};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) valid_q[i] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
      for (int i = 1; i < 7; i++) valid_q[i] <= valid_q[i-1];
    end
    ctx_q[0] <= ctx;
    meta_q[0] <= meta;
    for (int i = 1; i < 7; i++) begin
      ctx_q[i] <= ctx_q[i-1];
      meta_q[i] <= meta_q[i-1];
    end
  end

  assign out_valid = valid_q[6];
  assign out_ctx = ctx_q[6];
  assign out_meta = meta_q[6];
  assign scan_out = '0;
  wire unused = scan_en ^ (^scan_in);
endmodule
