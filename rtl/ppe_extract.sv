// Header extractor
//
// The input register takes a descriptor. The first stage parses the VLAN tags and the IP
// header, forms the address part of the flow hash and reduces the IPv4 header words to eight
// one's complement carry-save terms. The second stage adds the ports to the hash and finishes
// the checksum term D = ~(V + C), which is the complement of the sum of all the words.
// Both stages hold while the head's skid is full, so desc_ready comes from flops only.

module ppe_extract
  import ppe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [511:0] desc_header,
  input  logic [15:0]  desc_len,
  input  logic [15:0]  desc_handle,

  input  logic         skid_ready,
  output logic         out_valid,
  output logic [511:0] out_header,
  output logic [15:0]  out_len,
  output logic [15:0]  out_handle,
  output logic [15:0]  out_hash,
  output logic [29:0]  out_parse,
  output logic [3:0]   out_ihl,
  output logic [15:0]  out_checksum_term
);

  // word at a constant byte offset, zero beyond the window
  function automatic logic [15:0] word_at(input logic [HDR_W-1:0] header, input int offset);
    logic [15:0] word;
    word = '0;
    if (offset < 64) begin
      word[15:8] = header[HDR_W-1-8*offset -: 8];
    end
    if (offset + 1 < 64) begin
      word[7:0] = header[HDR_W-9-8*offset -: 8];
    end
    return word;
  endfunction

  function automatic logic [7:0] byte_at(input logic [HDR_W-1:0] header, input int offset);
    return header[HDR_W-1-8*offset -: 8];
  endfunction

  function automatic logic is_vlan(input logic [15:0] ether_type);
    return (ether_type == 16'h8100) || (ether_type == 16'h88A8);
  endfunction

  // input register
  logic         in_valid;
  logic [511:0] in_header;
  logic [15:0]  in_len;
  logic [15:0]  in_handle;
  logic         in_free;

  // Stage 1 reduces the header words to four carry-save terms, so that stage 2 keeps two adder
  // levels ahead of its end-around add.
  localparam int TERMS = 4;

  // stage 1 register
  logic         parse_valid;
  logic         parse_free;
  logic [511:0] parse_header;
  logic [15:0]  parse_len;
  logic [15:0]  parse_handle;
  logic [1:0]   parse_tags;
  logic         parse_ipv4;
  logic         parse_ipv6;
  logic         parse_tcp;
  logic         parse_udp;
  logic [7:0]   parse_protocol;
  logic [6:0]   parse_l3;
  logic [6:0]   parse_l4;
  logic [3:0]   parse_ihl;
  logic [15:0]  parse_hash;
  logic [15:0]  parse_partial [TERMS];

  assign parse_free = !parse_valid || skid_ready;
  assign in_free = !in_valid || parse_free;
  assign desc_ready = in_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (in_free) begin
      in_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_free && desc_valid) begin
      in_header <= desc_header;
      in_len <= desc_len;
      in_handle <= desc_handle;
    end
  end

  // stage 1: the parse runs once for each tag count, and the count then selects
  logic [1:0]  tags;
  logic        ipv4_option [3];
  logic        ipv6_option [3];
  logic [7:0]  protocol_option [3];
  logic [3:0]  ihl_option [3];
  logic [6:0]  l4_option [3];
  logic [15:0] hash_option [3];
  logic [24:0] header_option [3];
  logic [15:0] mac_hash;

  always_comb begin
    tags = 2'd0;
    if (is_vlan(word_at(in_header, 12))) begin
      tags = is_vlan(word_at(in_header, 16)) ? 2'd2 : 2'd1;
    end

    mac_hash = '0;
    for (int offset = 0; offset < 12; offset += 2) begin
      mac_hash = mac_hash ^ word_at(in_header, offset);
    end

    for (int t = 0; t < 3; t++) begin
      logic [15:0] ether_type;
      logic [7:0]  first_byte;
      logic [6:0]  l3;
      logic [15:0] address_v4;
      logic [15:0] address_v6;

      l3 = 7'(14 + 4 * t);
      ether_type = word_at(in_header, 12 + 4 * t);
      first_byte = byte_at(in_header, 14 + 4 * t);
      ihl_option[t] = first_byte[3:0];
      ipv4_option[t] = (ether_type == 16'h0800) && (first_byte[7:4] == 4'd4) && (first_byte[3:0] >= 4'd5);
      ipv6_option[t] = (ether_type == 16'h86DD) && (first_byte[7:4] == 4'd6);

      address_v4 = '0;
      for (int offset = 12; offset < 20; offset += 2) begin
        address_v4 = address_v4 ^ word_at(in_header, 14 + 4 * t + offset);
      end
      address_v6 = '0;
      for (int offset = 8; offset < 40; offset += 2) begin
        address_v6 = address_v6 ^ word_at(in_header, 14 + 4 * t + offset);
      end

      protocol_option[t] = 8'd0;
      l4_option[t] = l3;
      hash_option[t] = mac_hash;
      if (ipv4_option[t]) begin
        protocol_option[t] = byte_at(in_header, 23 + 4 * t);
        l4_option[t] = l3 + {1'b0, first_byte[3:0], 2'b00};
        hash_option[t] = address_v4 ^ {8'd0, byte_at(in_header, 23 + 4 * t)};
      end else if (ipv6_option[t]) begin
        protocol_option[t] = byte_at(in_header, 20 + 4 * t);
        l4_option[t] = l3 + 7'd40;
        hash_option[t] = address_v6 ^ {8'd0, byte_at(in_header, 20 + 4 * t)};
      end

      // IPv4 header words among the words at offsets 14 to 62
      for (int w = 0; w < 25; w++) begin
        header_option[t][w] = (14 + 2 * w >= 14 + 4 * t)
                              && (5'(w - 2 * t) < {first_byte[3:0], 1'b0});
      end
    end
  end

  // stage 1: header words, reduced to four carry-save terms
  localparam int WORDS = 25;

  logic [15:0] masked_word [WORDS];
  logic [15:0] partial [TERMS];

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      masked_word[w] = header_option[tags][w] ? word_at(in_header, 14 + 2 * w) : '0;
    end
  end

  ppe_carry_save #(
    .INPUTS     (WORDS),
    .OUTPUTS    (TERMS),
    .WIDTH      (16),
    .END_AROUND (1'b1)
  ) u_header_terms (
    .operand (masked_word),
    .result  (partial)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_valid <= 1'b0;
    end else if (parse_free) begin
      parse_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_free && in_valid) begin
      parse_header <= in_header;
      parse_len <= in_len;
      parse_handle <= in_handle;
      parse_tags <= tags;
      parse_ipv4 <= ipv4_option[tags];
      parse_ipv6 <= ipv6_option[tags];
      parse_tcp <= (ipv4_option[tags] || ipv6_option[tags]) && (protocol_option[tags] == 8'd6);
      parse_udp <= (ipv4_option[tags] || ipv6_option[tags]) && (protocol_option[tags] == 8'd17);
      parse_protocol <= protocol_option[tags];
      parse_l3 <= 7'd14 + {3'd0, tags, 2'b00};
      parse_l4 <= l4_option[tags];
      parse_ihl <= ihl_option[tags];
      parse_hash <= hash_option[tags];
      parse_partial <= partial;
    end
  end

  // stage 2: ports
  logic [15:0] source_port;
  logic [15:0] destination_port;

  always_comb begin
    source_port = '0;
    destination_port = '0;
    for (int offset = 0; offset < 64; offset += 2) begin
      if (parse_l4 == 7'(offset)) begin
        source_port = word_at(parse_header, offset);
      end
      if (parse_l4 + 7'd2 == 7'(offset)) begin
        destination_port = word_at(parse_header, offset);
      end
    end
    if (!(parse_tcp || parse_udp)) begin
      source_port = '0;
      destination_port = '0;
    end
  end

  // stage 2: one's complement sum of the terms, an end-around carry taken by choosing the sum
  // with one added
  logic [15:0] final_term [2];
  logic [16:0] term_sum;
  logic [15:0] term_sum_plus;
  logic [15:0] header_sum;

  ppe_carry_save #(
    .INPUTS     (TERMS),
    .OUTPUTS    (2),
    .WIDTH      (16),
    .END_AROUND (1'b1)
  ) u_header_sum (
    .operand (parse_partial),
    .result  (final_term)
  );

  assign term_sum = {1'b0, final_term[0]} + {1'b0, final_term[1]};
  assign term_sum_plus = final_term[0] + final_term[1] + 16'd1;
  assign header_sum = term_sum[16] ? term_sum_plus : term_sum[15:0];

  assign out_valid = parse_valid;
  assign out_header = parse_header;
  assign out_len = parse_len;
  assign out_handle = parse_handle;
  assign out_hash = parse_hash ^ source_port ^ destination_port;
  assign out_parse = {parse_tags, parse_udp, parse_tcp, parse_ipv6, parse_ipv4, parse_protocol,
                      1'b0, parse_l4, 1'b0, parse_l3};
  assign out_ihl = parse_ihl;
  assign out_checksum_term = ~header_sum;

endmodule
