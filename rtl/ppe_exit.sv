// Exit after tile 3
//
// A packet slot counts its pass and writes the pass fields back to its in-flight entry. A
// finished packet (done, aborted or at the pass limit) leaves for the verdict unit when its link
// is clear and it gets an output credit, and its entry is released at that edge; otherwise it
// goes around again as an idle pass. The entry fields the decision needs are read while the
// slot passes tile 3 and travel beside it, with the link cleared and the age rank lowered by any
// release on the way. One credit is reserved for the oldest context refused for lack of credit.

module ppe_exit
  import ppe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [7:0]         cfg_pass_limit,

  // index of the slot entering tile 3, and its in-flight entry a cycle later
  input  logic [INDEX_W-1:0] ahead_meta_index,
  output logic [INDEX_W-1:0] ahead_index,
  input  logic               ahead_link_valid,
  input  logic [INDEX_W-1:0] ahead_link_index,
  input  logic [7:0]         ahead_pass,
  input  logic               ahead_aborted,
  input  logic [5:0]         ahead_rank,

  // tile 3 output
  input  logic               in_valid,
  input  logic [CTX_W-1:0]   in_ctx,
  input  logic [META_W-1:0]  in_meta,
  output logic [INDEX_W-1:0] entry_index,

  // write-back and release, at this edge
  output logic               update_valid,
  output logic [7:0]         update_pass,
  output logic               update_next_set,
  output logic [5:0]         update_next,
  output logic               update_done,
  output logic               update_aborted,
  output logic               update_flag,
  output logic               release_valid,
  output logic [5:0]         release_rank,

  // output credits
  input  logic               credit_return,

  // exit register
  output logic               out_valid,
  output logic               out_leave,
  output logic               out_mgmt,
  output logic [INDEX_W-1:0] out_index,
  output logic [CTX_W-1:0]   out_ctx,
  output logic               out_aborted,
  output logic [15:0]        out_len,
  output logic [6:0]         out_l3,
  output logic [6:0]         out_l4,

  // management result
  output logic               mgmt_done,
  output logic [1:0]         mgmt_status,
  output logic [63:0]        mgmt_result,
  output logic [255:0]       mgmt_ucode_result
);

  localparam int TILE_RANKS = 7;

  // entry fields beside tile 3: rank 0 holds the index, rank 1 the fields read with it, and
  // the pass limit is compared on the way from rank 1 to rank 2
  logic [7:0]         pass_limit;
  logic [INDEX_W-1:0] beside_index;
  logic               beside_link_valid [1:TILE_RANKS-1];
  logic [INDEX_W-1:0] beside_link_index [1:TILE_RANKS-1];
  logic [7:0]         beside_count [1:TILE_RANKS-1];
  logic               beside_limit [2:TILE_RANKS-1];
  logic               beside_aborted [1:TILE_RANKS-1];
  logic [5:0]         beside_rank [1:TILE_RANKS-1];

  assign ahead_index = beside_index;
  assign pass_limit = (cfg_pass_limit == 8'd0) ? 8'd1 : cfg_pass_limit;

  always_ff @(posedge clk) begin
    beside_index <= ahead_meta_index;
    beside_link_valid[1] <= ahead_link_valid && !(release_valid && (ahead_link_index == entry_index));
    beside_link_index[1] <= ahead_link_index;
    beside_count[1] <= ahead_pass + 8'd1;
    beside_aborted[1] <= ahead_aborted;
    beside_limit[2] <= beside_count[1] >= pass_limit;
    beside_rank[1] <= ahead_rank - {5'd0, release_valid && (ahead_rank > release_rank)};
    for (int r = 2; r < TILE_RANKS; r++) begin
      beside_link_valid[r] <= beside_link_valid[r-1]
                              && !(release_valid && (beside_link_index[r-1] == entry_index));
      beside_link_index[r] <= beside_link_index[r-1];
      beside_count[r] <= beside_count[r-1];
      beside_aborted[r] <= beside_aborted[r-1];
      beside_rank[r] <= beside_rank[r-1] - {5'd0, release_valid && (beside_rank[r-1] > release_rank)};
    end
    for (int r = 3; r < TILE_RANKS; r++) begin
      beside_limit[r] <= beside_limit[r-1];
    end
  end

  // the length and layer offsets ride in the meta word, which the tiles pass on unchanged

  // slot kind
  logic [1:0] kind;
  logic       is_packet;
  logic       is_idle;
  logic       is_mgmt;

  assign kind = in_meta[META_KIND_LSB +: 2];
  assign is_packet = in_valid && (kind == SLOT_PACKET);
  assign is_idle = in_valid && (kind == SLOT_IDLE);
  assign is_mgmt = in_valid && ((kind == SLOT_MAP) || (kind == SLOT_UCODE));
  assign entry_index = in_meta[META_INDEX_LSB +: INDEX_W];

  // end of program
  logic program_done;
  logic aborted_now;
  logic finished;
  logic aborted;

  assign program_done = in_meta[META_NEXT_SET] && in_meta[META_DONE];
  assign aborted_now = in_meta[META_ABORT] || (!program_done && beside_limit[TILE_RANKS-1]);
  assign finished = is_idle || (is_packet && (program_done || aborted_now));
  assign aborted = is_idle ? beside_aborted[TILE_RANKS-1] : aborted_now;

  // credits, counted as at least one and at least two free. A returned credit counts in the
  // cycle it arrives, which keeps the credit loop at seven cycles (exit register, three verdict
  // stages, crossing register, output register, credit register) for seven credits. The output
  // stage has room for seven as well (six stored and one in the output register).
  localparam int CREDITS = VOUT_DEPTH + 1;

  logic [2:0]         credits;
  logic               one_free;
  logic               two_free;
  logic               reserved_valid;
  logic [INDEX_W-1:0] reserved_index;
  logic [5:0]         reserved_rank;
  logic               own_reservation;
  logic               older_than_holder;
  logic               take_reservation;
  logic               credit_ok;
  logic               ready_to_leave;
  logic               leave;
  logic               refused;

  assign one_free = (credits != 3'd0) || credit_return;
  assign two_free = (credits >= 3'd2) || ((credits != 3'd0) && credit_return);
  assign own_reservation = reserved_valid && (reserved_index == entry_index);
  assign credit_ok = reserved_valid && !own_reservation ? two_free : one_free;
  assign ready_to_leave = finished && !beside_link_valid[TILE_RANKS-1];
  assign leave = ready_to_leave && credit_ok;
  assign refused = ready_to_leave && !credit_ok;

  // the reservation moves to a refused context older than its holder
  assign older_than_holder = beside_rank[TILE_RANKS-1] < reserved_rank;
  assign take_reservation = refused && (!reserved_valid || older_than_holder);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
      reserved_valid <= 1'b0;
    end else begin
      credits <= credits - {2'd0, leave} + {2'd0, credit_return};
      if (leave && own_reservation) begin
        reserved_valid <= 1'b0;
      end else if (take_reservation) begin
        reserved_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_reservation) begin
      reserved_index <= entry_index;
      reserved_rank <= beside_rank[TILE_RANKS-1];
    end else if (release_valid && (reserved_rank > release_rank)) begin
      reserved_rank <= reserved_rank - 6'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) credits <= 3'(CREDITS));

  // write-back
  assign update_valid = is_packet;
  assign update_pass = beside_count[TILE_RANKS-1];
  assign update_next_set = in_meta[META_NEXT_SET];
  assign update_next = in_meta[META_NEXT_LSB +: 6];
  assign update_done = program_done || aborted_now;
  assign update_aborted = aborted_now;
  assign update_flag = in_meta[META_FLAG];
  assign release_valid = leave;
  assign release_rank = beside_rank[TILE_RANKS-1];

  // exit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= is_packet || is_idle || is_mgmt;
    end
  end

  always_ff @(posedge clk) begin
    out_leave <= leave;
    out_mgmt <= is_mgmt;
    out_index <= entry_index;
    out_ctx <= in_ctx;
    out_aborted <= aborted;
    out_len <= in_meta[META_LEN_LSB +: 16];
    out_l3 <= in_meta[META_L3_LSB +: 7];
    out_l4 <= in_meta[META_L4_LSB +: 7];
  end

  assign mgmt_done = out_valid && out_mgmt;
  assign mgmt_status = out_ctx[R3_LSB +: 2];
  assign mgmt_result = out_ctx[R2_LSB +: 64];
  assign mgmt_ucode_result = out_ctx[255:0];

endmodule
