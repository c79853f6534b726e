// Verdict unit
//
// The first stage takes the action and queue from R0 and R1, selects the final IPv4 header words
// (all but the checksum word, inside the window) and reduces them to eight one's complement
// carry-save terms. The second stage adds the checksum term D from the in-flight entry and
// reduces to two terms, and the third adds those with an end-around carry and writes the
// complement into the checksum word at L3+10, ending in the first register of the crossing.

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
  localparam int PARTIAL = 8;

  function automatic logic [15:0] word_at(input logic [HDR_W-1:0] header, input int offset);
    return header[HDR_W-1-8*offset -: 16];
  endfunction

  // stage 1: action, queue and partial header sum
  logic [15:0] operand [WORDS];
  logic [15:0] term [PARTIAL];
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
    .OUTPUTS    (PARTIAL),
    .WIDTH      (16),
    .END_AROUND (1'b1)
  ) u_header_sum (
    .operand (operand),
    .result  (term)
  );

  logic             partial_valid;
  logic [HDR_W-1:0] partial_header;
  logic [15:0]      partial_term [PARTIAL];
  logic [15:0]      partial_checksum_term;
  logic [6:0]       partial_l3;
  logic             partial_ipv4;
  logic [15:0]      partial_len;
  logic [15:0]      partial_handle;
  logic [3:0]       partial_action;
  logic [11:0]      partial_queue;
  logic             partial_aborted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_header <= in_header;
    partial_term <= term;
    partial_checksum_term <= entry_checksum_term;
    partial_l3 <= in_l3;
    partial_ipv4 <= entry_ipv4;
    partial_len <= in_len;
    partial_handle <= entry_handle;
    partial_action <= action;
    partial_queue <= queue;
    partial_aborted <= in_aborted;
  end

  // stage 2: D joins the partial terms, reduced to two
  logic [15:0] last_operand [PARTIAL+1];
  logic [15:0] last_term [2];

  always_comb begin
    for (int i = 0; i < PARTIAL; i++) begin
      last_operand[i] = partial_term[i];
    end
    last_operand[PARTIAL] = partial_checksum_term;
  end

  ppe_carry_save #(
    .INPUTS     (PARTIAL + 1),
    .OUTPUTS    (2),
    .WIDTH      (16),
    .END_AROUND (1'b1)
  ) u_checksum_term (
    .operand (last_operand),
    .result  (last_term)
  );

  logic             sum_valid;
  logic [HDR_W-1:0] sum_header;
  logic [15:0]      sum_term [2];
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
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_header <= partial_header;
    sum_term <= last_term;
    sum_l3 <= partial_l3;
    sum_ipv4 <= partial_ipv4;
    sum_len <= partial_len;
    sum_handle <= partial_handle;
    sum_action <= partial_action;
    sum_queue <= partial_queue;
    sum_aborted <= partial_aborted;
  end

  // stage 3: end-around carry add, taken by choosing the sum with one added, and the insert
  logic [16:0]      total;
  logic [15:0]      total_plus;
  logic [15:0]      checksum;
  logic [HDR_W-1:0] header;

  always_comb begin
    total = {1'b0, sum_term[0]} + {1'b0, sum_term[1]};
    total_plus = sum_term[0] + sum_term[1] + 16'd1;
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
