// Verdict unit
//
// The first stage takes the action and queue from R0 and R1, reduces the final IPv4 header words
// (all but the checksum word, inside the window) to two one's complement carry-save terms, and
// reads the handle and the checksum term D from the in-flight entry. The second stage adds the
// terms and D with an end-around carry and writes the complement into the checksum word at
// L3+10, ending in the first register of the crossing.

module ppe_verdict
  import ppe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [HDR_W-1:0] in_header,
  input  logic [63:0]      in_r0,
  input  logic [11:0]      in_r1,
  input  logic             in_aborted,
  input  logic [15:0]      in_len,
  input  logic [6:0]       in_l3,
  input  logic [6:0]       in_l4,

  // in-flight entry of the packet in the exit register
  input  logic [15:0]      entry_handle,
  input  logic             entry_ipv4,
  input  logic [15:0]      entry_checksum_term,

  output logic             out_valid,
  output logic [HDR_W-1:0] out_header,
  output logic [15:0]      out_len,
  output logic [15:0]      out_handle,
  output logic [3:0]       out_action,
  output logic [11:0]      out_queue,
  output logic             out_aborted
);

  localparam int WORDS = 25;

  function automatic logic [15:0] word_at(input logic [HDR_W-1:0] header, input int offset);
    return header[HDR_W-1-8*offset -: 16];
  endfunction

  // stage 1: action, queue and header sum in carry-save form
  logic [15:0] operand [WORDS];
  logic [15:0] term [2];
  logic [3:0]  action;
  logic [11:0] queue;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      operand[w] = '0;
      if ((7'(14 + 2 * w) >= in_l3) && (7'(14 + 2 * w) < in_l4) && (7'(14 + 2 * w) != in_l3 + 7'd10)) begin
        operand[w] = word_at(in_header, 14 + 2 * w);
      end
    end

    action = XDP_ABORTED;
    queue = '0;
    if (!in_aborted) begin
      if (in_r0 <= 64'd4) begin
        action = in_r0[3:0];
      end
      queue = in_r1;
    end
  end

  ppe_carry_save #(
    .INPUTS     (WORDS),
    .OUTPUTS    (2),
    .WIDTH      (16),
    .END_AROUND (1'b1)
  ) u_header_sum (
    .operand (operand),
    .result  (term)
  );

  logic             sum_valid;
  logic [HDR_W-1:0] sum_header;
  logic [15:0]      sum_term [2];
  logic [15:0]      sum_checksum_term;
  logic [6:0]       sum_l3;
  logic             sum_ipv4;
  logic [15:0]      sum_len;
  logic [15:0]      sum_handle;
  logic [3:0]       sum_action;
  logic [11:0]      sum_queue;
  logic             sum_aborted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_header <= in_header;
    sum_term <= term;
    sum_checksum_term <= entry_checksum_term;
    sum_l3 <= in_l3;
    sum_ipv4 <= entry_ipv4;
    sum_len <= in_len;
    sum_handle <= entry_handle;
    sum_action <= action;
    sum_queue <= queue;
    sum_aborted <= in_aborted;
  end

  // stage 2: D joins the terms, then an end-around carry add, taken by choosing the sum with
  // one added, and the insert
  logic [15:0]      last_operand [3];
  logic [15:0]      last_term [2];
  logic [16:0]      total;
  logic [15:0]      total_plus;
  logic [15:0]      checksum;
  logic [HDR_W-1:0] header;

  assign last_operand[0] = sum_term[0];
  assign last_operand[1] = sum_term[1];
  assign last_operand[2] = sum_checksum_term;

  ppe_carry_save #(
    .INPUTS     (3),
    .OUTPUTS    (2),
    .WIDTH      (16),
    .END_AROUND (1'b1)
  ) u_checksum_term (
    .operand (last_operand),
    .result  (last_term)
  );

  always_comb begin
    total = {1'b0, last_term[0]} + {1'b0, last_term[1]};
    total_plus = last_term[0] + last_term[1] + 16'd1;
    checksum = total[16] ? ~total_plus : ~total[15:0];

    header = sum_header;
    if (sum_ipv4) begin
      case (sum_l3)
        7'd14: header[HDR_W-1-8*24 -: 16] = checksum;
        7'd18: header[HDR_W-1-8*28 -: 16] = checksum;
        default: header[HDR_W-1-8*32 -: 16] = checksum;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_header <= header;
    out_len <= sum_len;
    out_handle <= sum_handle;
    out_action <= sum_action;
    out_queue <= sum_queue;
    out_aborted <= sum_aborted;
  end

endmodule
