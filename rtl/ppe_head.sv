// Head: one grant per cycle into the tile pipeline
//
// Every cycle the head grants at most one slot, in the order: a register-port management slot, a
// recirculated context, a held descriptor, a fresh descriptor. Each skid and held entry keeps a
// vector of the in-flight entries of its flow, built by a 48-way compare as the descriptor enters
// the skid, cleared by the exit's releases and corrected for the packet in the grant register.
// A descriptor whose flow is already held, or with map updates on is in flight, moves to the held
// buffer while the next skid entry is granted; the skid has three entries so that a next one is
// there even in the cycle after a grant.

module ppe_head
  import ppe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         cfg_pause,
  input  logic                         cfg_map_updates,
  input  logic [5:0]                   cfg_start_addr,

  // fresh descriptors from the extractor
  output logic                         skid_ready,
  input  logic                         fresh_valid,
  input  logic [511:0]                 fresh_header,
  input  logic [15:0]                  fresh_len,
  input  logic [15:0]                  fresh_handle,
  input  logic [15:0]                  fresh_hash,
  input  logic [29:0]                  fresh_parse,
  input  logic [3:0]                   fresh_ihl,
  input  logic [15:0]                  fresh_checksum_term,

  // recirculation candidate
  input  logic                         recirc_valid,
  input  logic [INDEX_W-1:0]           recirc_index,
  input  logic [CTX_W-1:0]             recirc_ctx,
  output logic                         recirc_pop,

  // management slot from the register block
  input  logic                         mgmt_request,
  input  logic [1:0]                   mgmt_kind,
  input  logic [2:0]                   mgmt_op,
  input  logic [1:0]                   mgmt_tile,
  input  logic [5:0]                   mgmt_addr,
  input  logic [63:0]                  mgmt_key,
  input  logic [63:0]                  mgmt_value,
  input  logic [255:0]                 mgmt_ucode,
  output logic                         mgmt_grant,

  // in-flight table, and the entry the exit releases at this edge
  input  logic [ENTRIES-1:0]           entry_valid,
  input  logic [ENTRIES-1:0]           entry_tail,
  input  logic [ENTRIES-1:0][15:0]     entry_hash,
  input  logic                         release_valid,
  input  logic [INDEX_W-1:0]           release_index,

  // grant register
  output logic                         grant_valid,
  output logic                         grant_new,
  output logic [1:0]                   grant_kind,
  output logic [INDEX_W-1:0]           grant_index,
  output logic [CTX_W-1:0]             grant_ctx,
  output logic [3:0]                   grant_tile_select,
  output logic [2:0]                   grant_op,
  output logic [5:0]                   grant_addr,

  // the new packet in the grant register, written into its entry at the next edge
  output logic                         alloc_valid,
  output logic [INDEX_W-1:0]           alloc_index,
  output logic [15:0]                  alloc_hash,
  output logic                         alloc_link_valid,
  output logic [INDEX_W-1:0]           alloc_link_index,
  output logic [15:0]                  alloc_len,
  output logic [15:0]                  alloc_handle,
  output logic [5:0]                   alloc_next,
  output logic [1:0]                   alloc_tags,
  output logic                         alloc_ipv4,
  output logic                         alloc_ipv6,
  output logic [3:0]                   alloc_ihl,
  output logic [15:0]                  alloc_checksum_term,

  output logic [2:0]                   status_held
);

  localparam int SKID = 3;

  function automatic logic [INDEX_W-1:0] lowest_index(input logic [ENTRIES-1:0] vector);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (vector[e]) begin
        index = INDEX_W'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [INDEX_W-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | INDEX_W'(e);
      end
    end
    return index;
  endfunction

  // skid: three slots in a ring, skid_first points at the oldest
  logic [SKID-1:0]       skid_valid;
  logic [1:0]            skid_first;
  logic [511:0]          skid_header [SKID];
  logic [15:0]           skid_len [SKID];
  logic [15:0]           skid_handle [SKID];
  logic [15:0]           skid_hash [SKID];
  logic [29:0]           skid_parse [SKID];
  logic [3:0]            skid_ihl [SKID];
  logic [15:0]           skid_checksum_term [SKID];
  logic [ENTRIES-1:0]    skid_flow [SKID];

  // held buffer, with the older held entries of the same flow
  logic [HELD_DEPTH-1:0] held_valid;
  logic [511:0]          held_header [HELD_DEPTH];
  logic [15:0]           held_len [HELD_DEPTH];
  logic [15:0]           held_handle [HELD_DEPTH];
  logic [15:0]           held_hash [HELD_DEPTH];
  logic [29:0]           held_parse [HELD_DEPTH];
  logic [3:0]            held_ihl [HELD_DEPTH];
  logic [15:0]           held_checksum_term [HELD_DEPTH];
  logic [ENTRIES-1:0]    held_flow [HELD_DEPTH];
  logic [HELD_DEPTH-1:0] held_before [HELD_DEPTH];

  // grant register fields that only the allocation uses
  logic                  grant_link_valid;
  logic [INDEX_W-1:0]    grant_link_index;
  logic [15:0]           grant_handle;
  logic [3:0]            grant_ihl;
  logic [15:0]           grant_checksum_term;
  logic [5:0]            grant_start;

  // each holder's flow equals the packet in the grant register's; 0 to 2 are the skid slots,
  // 3 to 6 the held entries
  localparam int HOLDERS = SKID + HELD_DEPTH;

  logic [HOLDERS-1:0] same_as_granted;

  function automatic logic [1:0] ring_next(input logic [1:0] slot);
    return (slot == 2'(SKID - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  logic [1:0] skid_second;
  logic [1:0] skid_third;

  assign skid_second = ring_next(skid_first);
  assign skid_third = ring_next(skid_second);
  assign skid_ready = !(&skid_valid);

  // the packet in the grant register is allocated but not yet in the table
  logic [ENTRIES-1:0] granted_onehot;
  logic [ENTRIES-1:0] release_onehot;
  logic [15:0]        granted_hash;

  always_comb begin
    granted_onehot = '0;
    if (grant_valid && grant_new) begin
      granted_onehot[grant_index] = 1'b1;
    end
    release_onehot = '0;
    if (release_valid) begin
      release_onehot[release_index] = 1'b1;
    end
  end

  assign granted_hash = grant_ctx[R2_LSB +: 16];

  // flow vectors
  logic                  skid_granted_same [SKID];
  logic                  held_granted_same [HELD_DEPTH];
  logic [ENTRIES-1:0]    skid_flow_now [SKID];
  logic [ENTRIES-1:0]    held_flow_now [HELD_DEPTH];
  logic [SKID-1:0]       skid_in_flight;
  logic [HELD_DEPTH-1:0] held_in_flight;
  logic [ENTRIES-1:0]    fresh_flow;

  always_comb begin
    for (int i = 0; i < SKID; i++) begin
      skid_granted_same[i] = same_as_granted[i];
      skid_flow_now[i] = skid_flow[i] | (skid_granted_same[i] ? granted_onehot : '0);
      skid_in_flight[i] = (|skid_flow[i]) || skid_granted_same[i];
    end
    for (int k = 0; k < HELD_DEPTH; k++) begin
      held_granted_same[k] = same_as_granted[SKID+k];
      held_flow_now[k] = held_flow[k] | (held_granted_same[k] ? granted_onehot : '0);
      held_in_flight[k] = (|held_flow[k]) || held_granted_same[k];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      fresh_flow[e] = entry_valid[e] && (entry_hash[e] == fresh_hash);
    end
    if (granted_hash == fresh_hash) begin
      fresh_flow = fresh_flow | granted_onehot;
    end
  end

  // hold decisions
  logic [HELD_DEPTH-1:0] skid_matches_held [SKID];
  logic                  first_valid;
  logic                  second_valid;
  logic                  must_hold_first;
  logic                  must_hold_second;
  logic                  held_full;
  logic                  hold;

  always_comb begin
    for (int i = 0; i < SKID; i++) begin
      for (int k = 0; k < HELD_DEPTH; k++) begin
        skid_matches_held[i][k] = held_valid[k] && (held_hash[k] == skid_hash[i]);
      end
    end
  end

  // the second entry is looked at only when the first moves to the held buffer
  assign first_valid = skid_valid[skid_first];
  assign second_valid = skid_valid[skid_second];
  assign must_hold_first = (|skid_matches_held[skid_first]) || (cfg_map_updates && skid_in_flight[skid_first]);
  assign must_hold_second = (|skid_matches_held[skid_second]) || (skid_hash[skid_first] == skid_hash[skid_second])
                            || (cfg_map_updates && skid_in_flight[skid_second]);
  assign held_full = &held_valid;
  assign hold = first_valid && must_hold_first && !held_full && !cfg_pause;

  // candidates
  logic [ENTRIES-1:0]    taken;
  logic                  table_free;
  logic [INDEX_W-1:0]    free_index;
  logic                  fresh_ready;
  logic [HELD_DEPTH-1:0] held_eligible;
  logic [HELD_DEPTH-1:0] held_pick;
  logic                  held_ready;

  assign taken = entry_valid | granted_onehot;
  assign table_free = !(&taken);
  assign free_index = lowest_index(~taken);
  assign fresh_ready = (first_valid && !must_hold_first) || (hold && second_valid && !must_hold_second);

  always_comb begin
    for (int k = 0; k < HELD_DEPTH; k++) begin
      held_eligible[k] = held_valid[k] && !held_in_flight[k] && !(|held_before[k]);
    end
    held_pick = '0;
    for (int k = HELD_DEPTH - 1; k >= 0; k--) begin
      if (held_eligible[k]) begin
        held_pick = '0;
        held_pick[k] = 1'b1;
      end
    end
  end

  assign held_ready = |held_eligible;

  // priority
  logic                  grant_recirc;
  logic                  grant_held;
  logic                  grant_fresh;
  logic                  grant_packet;
  logic                  take_first;
  logic                  take_second;
  logic [HELD_DEPTH-1:0] take_held;

  assign mgmt_grant = mgmt_request;
  assign grant_recirc = !mgmt_request && recirc_valid;
  assign grant_held = !mgmt_request && !recirc_valid && !cfg_pause && table_free && held_ready;
  assign grant_fresh = !mgmt_request && !recirc_valid && !cfg_pause && table_free && !held_ready && fresh_ready;
  assign grant_packet = grant_held || grant_fresh;
  assign take_first = grant_fresh && !hold;
  assign take_second = grant_fresh && hold;
  assign take_held = grant_held ? held_pick : '0;
  assign recirc_pop = grant_recirc;

  // new packet data: a held entry when one is eligible, else the skid entry that can go
  logic [1:0]            new_slot;
  logic [511:0]          new_header;
  logic [15:0]           new_len;
  logic [15:0]           new_handle;
  logic [15:0]           new_hash;
  logic [29:0]           new_parse;
  logic [3:0]            new_ihl;
  logic [15:0]           new_checksum_term;
  logic                  new_link_valid;
  logic [INDEX_W-1:0]    new_link_index;
  logic [ENTRIES-1:0]    skid_link [SKID];

  assign new_slot = hold ? skid_second : skid_first;

  always_comb begin
    for (int i = 0; i < SKID; i++) begin
      skid_link[i] = skid_flow[i] & entry_tail;
    end

    new_header = skid_header[new_slot];
    new_len = skid_len[new_slot];
    new_handle = skid_handle[new_slot];
    new_hash = skid_hash[new_slot];
    new_parse = skid_parse[new_slot];
    new_ihl = skid_ihl[new_slot];
    new_checksum_term = skid_checksum_term[new_slot];

    // the youngest entry of the flow is the one in the grant register when it matches
    new_link_valid = skid_granted_same[new_slot] || (|skid_link[new_slot]);
    new_link_index = skid_granted_same[new_slot] ? grant_index : encode(skid_link[new_slot]);

    if (held_ready) begin
      new_link_valid = 1'b0;
      for (int k = 0; k < HELD_DEPTH; k++) begin
        if (held_pick[k]) begin
          new_header = held_header[k];
          new_len = held_len[k];
          new_handle = held_handle[k];
          new_hash = held_hash[k];
          new_parse = held_parse[k];
          new_ihl = held_ihl[k];
          new_checksum_term = held_checksum_term[k];
        end
      end
    end
  end

  // grant register
  logic [CTX_W-1:0] next_ctx;

  always_comb begin
    next_ctx = recirc_ctx;
    if (mgmt_request) begin
      next_ctx = '0;
      next_ctx[255:0] = mgmt_ucode;
      next_ctx[R0_LSB +: 64] = mgmt_key;
      next_ctx[R1_LSB +: 64] = mgmt_value;
    end else if (!recirc_valid) begin
      next_ctx[HDR_W-1:0] = new_header;
      next_ctx[R0_LSB +: 64] = '0;
      next_ctx[R1_LSB +: 64] = {48'd0, new_len};
      next_ctx[R2_LSB +: 64] = {48'd0, new_hash};
      next_ctx[R3_LSB +: 64] = {34'd0, new_parse};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_new <= 1'b0;
    end else begin
      grant_valid <= mgmt_request || grant_recirc || grant_packet;
      grant_new <= grant_packet;
    end
  end

  always_ff @(posedge clk) begin
    grant_kind <= mgmt_request ? mgmt_kind : SLOT_PACKET;
    grant_index <= grant_recirc ? recirc_index : free_index;
    grant_ctx <= next_ctx;
    grant_tile_select <= mgmt_request ? (4'b0001 << mgmt_tile) : 4'b0000;
    grant_op <= mgmt_op;
    grant_addr <= mgmt_addr;
    grant_link_valid <= new_link_valid;
    grant_link_index <= new_link_index;
    grant_handle <= new_handle;
    grant_ihl <= new_ihl;
    grant_checksum_term <= new_checksum_term;
    grant_start <= cfg_start_addr;
  end

  // allocation, one edge after the grant
  assign alloc_valid = grant_valid && grant_new;
  assign alloc_index = grant_index;
  assign alloc_hash = grant_ctx[R2_LSB +: 16];
  assign alloc_link_valid = grant_link_valid;
  assign alloc_link_index = grant_link_index;
  assign alloc_len = grant_ctx[R1_LSB +: 16];
  assign alloc_handle = grant_handle;
  assign alloc_next = grant_start;
  assign alloc_tags = grant_ctx[R3_LSB + 28 +: 2];
  assign alloc_ipv4 = grant_ctx[R3_LSB + 24];
  assign alloc_ipv6 = grant_ctx[R3_LSB + 25];
  assign alloc_ihl = grant_ihl;
  assign alloc_checksum_term = grant_checksum_term;

  // skid insertion and removal
  logic       first_leaves;
  logic       insert;
  logic [1:0] insert_slot;

  assign first_leaves = first_valid && (take_first || hold);
  assign insert = fresh_valid && skid_ready;

  always_comb begin
    insert_slot = skid_first;
    if (skid_valid[skid_second]) begin
      insert_slot = skid_third;
    end else if (first_valid) begin
      insert_slot = skid_second;
    end
  end

  // free held slot
  logic [HELD_DEPTH-1:0] held_slot;

  always_comb begin
    held_slot = '0;
    for (int k = HELD_DEPTH - 1; k >= 0; k--) begin
      if (!held_valid[k]) begin
        held_slot = '0;
        held_slot[k] = 1'b1;
      end
    end
  end

  // same-flow flags for the next cycle, from hash compares between the holders and with the
  // fresh descriptor, selected by the source of this grant
  logic [15:0]        holder_hash [HOLDERS];
  logic [HOLDERS-1:0] holder_equal [HOLDERS];
  logic [HOLDERS-1:0] fresh_equal;
  logic [HOLDERS-1:0] source;
  logic [HOLDERS-1:0] same_next;

  always_comb begin
    for (int i = 0; i < SKID; i++) begin
      holder_hash[i] = skid_hash[i];
    end
    for (int k = 0; k < HELD_DEPTH; k++) begin
      holder_hash[SKID+k] = held_hash[k];
    end
    for (int a = 0; a < HOLDERS; a++) begin
      holder_equal[a][a] = 1'b1;
      for (int b = a + 1; b < HOLDERS; b++) begin
        holder_equal[a][b] = holder_hash[a] == holder_hash[b];
        holder_equal[b][a] = holder_equal[a][b];
      end
      fresh_equal[a] = fresh_hash == holder_hash[a];
    end

    source = '0;
    source[3'(skid_first)] = take_first;
    source[3'(skid_second)] = take_second;
    source[SKID +: HELD_DEPTH] = take_held;

    for (int i = 0; i < SKID; i++) begin
      if (insert && (insert_slot == 2'(i))) begin
        same_next[i] = |(source & fresh_equal);
      end else begin
        same_next[i] = |(source & holder_equal[i]);
      end
    end
    for (int k = 0; k < HELD_DEPTH; k++) begin
      if (hold && held_slot[k]) begin
        same_next[SKID+k] = |(source & holder_equal[3'(skid_first)]);
      end else begin
        same_next[SKID+k] = |(source & holder_equal[SKID+k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_as_granted <= '0;
    end else begin
      same_as_granted <= same_next;
    end
  end

  // skid

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_first <= 2'd0;
    end else begin
      for (int i = 0; i < SKID; i++) begin
        if (insert && (insert_slot == 2'(i))) begin
          skid_valid[i] <= 1'b1;
        end else if ((first_leaves && (skid_first == 2'(i))) || (take_second && (skid_second == 2'(i)))) begin
          skid_valid[i] <= 1'b0;
        end
      end
      if (first_leaves && take_second) begin
        skid_first <= skid_third;
      end else if (first_leaves) begin
        skid_first <= skid_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID; i++) begin
      if (insert && (insert_slot == 2'(i))) begin
        skid_header[i] <= fresh_header;
        skid_len[i] <= fresh_len;
        skid_handle[i] <= fresh_handle;
        skid_hash[i] <= fresh_hash;
        skid_parse[i] <= fresh_parse;
        skid_ihl[i] <= fresh_ihl;
        skid_checksum_term[i] <= fresh_checksum_term;
        skid_flow[i] <= fresh_flow & ~release_onehot;
      end else begin
        skid_flow[i] <= skid_flow_now[i] & ~release_onehot;
      end
    end
  end

  // held buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= (held_valid & ~take_held) | (hold ? held_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < HELD_DEPTH; k++) begin
      if (hold && held_slot[k]) begin
        held_header[k] <= skid_header[skid_first];
        held_len[k] <= skid_len[skid_first];
        held_handle[k] <= skid_handle[skid_first];
        held_hash[k] <= skid_hash[skid_first];
        held_parse[k] <= skid_parse[skid_first];
        held_ihl[k] <= skid_ihl[skid_first];
        held_checksum_term[k] <= skid_checksum_term[skid_first];
        held_flow[k] <= skid_flow_now[skid_first] & ~release_onehot;
        held_before[k] <= skid_matches_held[skid_first] & ~take_held;
      end else begin
        held_flow[k] <= held_flow_now[k] & ~release_onehot;
        held_before[k] <= held_before[k] & ~take_held;
      end
    end
  end

  always_comb begin
    status_held = '0;
    for (int k = 0; k < HELD_DEPTH; k++) begin
      status_held = status_held + {2'd0, held_valid[k]};
    end
  end

endmodule
