// In-flight table
//
// One entry per packet between its grant and its departure to the verdict unit. An entry is
// written from the grant register one edge after the grant, linked to the youngest entry of its
// flow, and tile 3's exit writes the per-pass fields back. When an entry is released every link
// that points to it is cleared, and the link being written is dropped if its target was released
// at this edge or the one before, so a reused index never inherits an old link. Each entry also
// keeps its age rank, the number of older valid entries, for the exit's credit reservation.

module ppe_inflight
  import ppe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // allocation at the grant
  input  logic                     alloc_valid,
  input  logic [INDEX_W-1:0]       alloc_index,
  input  logic [15:0]              alloc_hash,
  input  logic                     alloc_link_valid,
  input  logic [INDEX_W-1:0]       alloc_link_index,
  input  logic [15:0]              alloc_len,
  input  logic [15:0]              alloc_handle,
  input  logic [5:0]               alloc_next,
  input  logic [1:0]               alloc_tags,
  input  logic                     alloc_ipv4,
  input  logic                     alloc_ipv6,
  input  logic [3:0]               alloc_ihl,
  input  logic [15:0]              alloc_checksum_term,

  // per-pass write-back and release at the exit
  input  logic                     update_valid,
  input  logic [INDEX_W-1:0]       update_index,
  input  logic [7:0]               update_pass,
  input  logic                     update_next_set,
  input  logic [5:0]               update_next,
  input  logic                     update_done,
  input  logic                     update_aborted,
  input  logic                     update_flag,
  input  logic                     release_valid,
  input  logic [INDEX_W-1:0]       release_index,
  input  logic [5:0]               release_rank,
  input  logic                     released_valid,
  input  logic [INDEX_W-1:0]       released_index,

  // flow view for the head
  output logic [ENTRIES-1:0]       entry_valid,
  output logic [ENTRIES-1:0]       entry_tail,
  output logic [ENTRIES-1:0][15:0] entry_hash,

  // read at dispatch
  input  logic [INDEX_W-1:0]       dispatch_index,
  output logic                     dispatch_done,
  output logic                     dispatch_aborted,
  output logic                     dispatch_flag,
  output logic [5:0]               dispatch_next,
  output logic [15:0]              dispatch_len,
  output logic [1:0]               dispatch_tags,
  output logic                     dispatch_ipv4,
  output logic                     dispatch_ipv6,
  output logic [3:0]               dispatch_ihl,

  // read one cycle after a packet enters tile 3
  input  logic [INDEX_W-1:0]       ahead_index,
  output logic                     ahead_link_valid,
  output logic [INDEX_W-1:0]       ahead_link_index,
  output logic [7:0]               ahead_pass,
  output logic                     ahead_aborted,
  output logic [5:0]               ahead_rank,

  // read for the packet in the exit register
  input  logic [INDEX_W-1:0]       exit_index,
  output logic [15:0]              exit_handle,
  output logic                     exit_ipv4,
  output logic [15:0]              exit_checksum_term,

  output logic [5:0]               inflight_count
);

  logic                     link_valid [ENTRIES];
  logic [INDEX_W-1:0]       link_index [ENTRIES];
  logic [15:0]              len [ENTRIES];
  logic [15:0]              handle [ENTRIES];
  logic [5:0]               next [ENTRIES];
  logic [7:0]               pass [ENTRIES];
  logic                     done [ENTRIES];
  logic                     aborted [ENTRIES];
  logic                     flag [ENTRIES];
  logic [1:0]               tags [ENTRIES];
  logic                     ipv4 [ENTRIES];
  logic                     ipv6 [ENTRIES];
  logic [3:0]               ihl [ENTRIES];
  logic [15:0]              checksum_term [ENTRIES];
  logic [5:0]               rank [ENTRIES];

  logic alloc_link_kept;

  assign alloc_link_kept = alloc_link_valid
                           && !(release_valid && (alloc_link_index == release_index))
                           && !(released_valid && (alloc_link_index == released_index));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid && (alloc_index == INDEX_W'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (release_valid && (release_index == INDEX_W'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid && (alloc_index == INDEX_W'(e))) begin
        entry_hash[e] <= alloc_hash;
        entry_tail[e] <= 1'b1;
        link_valid[e] <= alloc_link_kept;
        link_index[e] <= alloc_link_index;
        len[e] <= alloc_len;
        handle[e] <= alloc_handle;
        next[e] <= alloc_next;
        pass[e] <= '0;
        done[e] <= 1'b0;
        aborted[e] <= 1'b0;
        flag[e] <= 1'b0;
        tags[e] <= alloc_tags;
        ipv4[e] <= alloc_ipv4;
        ipv6[e] <= alloc_ipv6;
        ihl[e] <= alloc_ihl;
        checksum_term[e] <= alloc_checksum_term;
      end else begin
        if (alloc_valid && alloc_link_valid && (alloc_link_index == INDEX_W'(e))) begin
          entry_tail[e] <= 1'b0;
        end
        if (release_valid && (link_index[e] == release_index)) begin
          link_valid[e] <= 1'b0;
        end
        if (update_valid && (update_index == INDEX_W'(e))) begin
          pass[e] <= update_pass;
          done[e] <= update_done;
          aborted[e] <= update_aborted;
          flag[e] <= update_flag;
          if (update_next_set) begin
            next[e] <= update_next;
          end
        end
      end
    end
  end

  // age rank. A new entry counts the valid entries after this edge's release. The exit supplies
  // the rank of the entry it releases from its own pipeline, so no table read sits on that path.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid && (alloc_index == INDEX_W'(e))) begin
        rank[e] <= inflight_count - {5'd0, release_valid};
      end else if (release_valid && (rank[e] > release_rank)) begin
        rank[e] <= rank[e] - 6'd1;
      end
    end
  end

  // allocation only takes a free entry, and only the exit writes a valid one
  always_ff @(posedge clk) begin
    if (rst_n && alloc_valid) begin
      assert (!entry_valid[alloc_index]);
    end
    if (rst_n && update_valid) begin
      assert (entry_valid[update_index]);
    end
    if (rst_n && release_valid) begin
      assert (release_rank == rank[release_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_count <= '0;
    end else begin
      inflight_count <= inflight_count + {5'd0, alloc_valid} - {5'd0, release_valid};
    end
  end

  assign dispatch_done = done[dispatch_index];
  assign dispatch_aborted = aborted[dispatch_index];
  assign dispatch_flag = flag[dispatch_index];
  assign dispatch_next = next[dispatch_index];
  assign dispatch_len = len[dispatch_index];
  assign dispatch_tags = tags[dispatch_index];
  assign dispatch_ipv4 = ipv4[dispatch_index];
  assign dispatch_ipv6 = ipv6[dispatch_index];
  assign dispatch_ihl = ihl[dispatch_index];

  assign ahead_link_valid = link_valid[ahead_index];
  assign ahead_link_index = link_index[ahead_index];
  assign ahead_pass = pass[ahead_index];
  assign ahead_aborted = aborted[ahead_index];
  assign ahead_rank = rank[ahead_index];

  assign exit_handle = handle[exit_index];
  assign exit_ipv4 = ipv4[exit_index];
  assign exit_checksum_term = checksum_term[exit_index];

endmodule
