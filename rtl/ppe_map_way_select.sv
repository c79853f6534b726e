// Stage 5 of the map unit: hit way, free way and the bucket's next valid bits
//
// A way hits when it is valid and holds the key. When one of the three operations ahead has just
// inserted into a way of this bucket, the memory word read for that way is stale, so the key match
// that stage 4 registered for that operation stands in for the compare. The hit way's raw value is
// passed on only when no pending write to the same entry will be forwarded in stage 6.

module ppe_map_way_select
  import ppe_pkg::*;
(
  input  logic [3:0]                      op,
  input  logic [63:0]                     key,
  input  logic [MAP_WAYS-1:0]             bucket_valid,
  input  logic [MAP_WAYS-1:0][63:0]       raw_key,
  input  logic [MAP_WAYS-1:0][63:0]       raw_value,
  input  logic [2:0]                      key_match,           // index 0 is distance 1
  input  logic [2:0]                      bucket_match,
  input  logic [2:0]                      pending_key_write,
  input  logic [2:0]                      pending_value_write,
  input  logic [2:0][MAP_WAYS-1:0]        pending_way,
  output logic                            found,
  output logic                            full,
  output logic [MAP_WAYS-1:0]             way,
  output logic                            key_write,
  output logic                            value_write,
  output logic [MAP_WAYS-1:0]             next_valid,
  output logic [2:0]                      forward,
  output logic [63:0]                     value
);

  logic                      update;
  logic                      delete;
  logic                      insert;
  logic [2:0][MAP_WAYS-1:0]  key_written;
  logic [2:0][MAP_WAYS-1:0]  value_written;
  logic [MAP_WAYS-1:0]       key_override;
  logic [MAP_WAYS-1:0]       override_match;
  logic [MAP_WAYS-1:0]       key_equal;
  logic [MAP_WAYS-1:0]       hit;
  logic [MAP_WAYS-1:0]       free;
  logic [2:0][MAP_WAYS-1:0]  value_pending;
  logic [MAP_WAYS-1:0]       value_current;

  assign update = (op == MAP_UPDATE);
  assign delete = (op == MAP_DELETE);

  // pending writes into this bucket, by way
  always_comb begin
    for (int d = 0; d < 3; d++) begin
      key_written[d] = (bucket_match[d] && pending_key_write[d]) ? pending_way[d] : '0;
      value_written[d] = (bucket_match[d] && pending_value_write[d]) ? pending_way[d] : '0;
    end
  end

  // youngest pending key write per way
  assign key_override = key_written[0] | key_written[1] | key_written[2];

  always_comb begin
    for (int w = 0; w < MAP_WAYS; w++) begin
      if (key_written[0][w]) begin
        override_match[w] = key_match[0];
      end else if (key_written[1][w]) begin
        override_match[w] = key_match[1];
      end else begin
        override_match[w] = key_match[2];
      end
    end
  end

  // key compare on the raw words
  always_comb begin
    for (int w = 0; w < MAP_WAYS; w++) begin
      key_equal[w] = key_override[w] ? override_match[w] : (raw_key[w] == key);
    end
  end

  assign hit = bucket_valid & key_equal;
  assign found = |hit;

  // lowest invalid way
  assign free = ~bucket_valid & (bucket_valid + 1'b1);

  // way choice
  assign full = update & ~found & (&bucket_valid);
  assign insert = update & ~found & ~(&bucket_valid);
  assign way = found ? hit : free;
  assign key_write = insert;
  assign value_write = update & ~full;
  assign next_valid = (bucket_valid | (insert ? free : '0)) & ~(delete ? hit : '0);

  // youngest pending value write per way
  assign value_pending[0] = value_written[0];
  assign value_pending[1] = value_written[1] & ~value_written[0];
  assign value_pending[2] = value_written[2] & ~value_written[1] & ~value_written[0];

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      forward[d] = |(hit & value_pending[d]);
    end
  end

  // hit way's raw value, zero when forwarded or absent
  assign value_current = hit & ~(value_pending[0] | value_pending[1] | value_pending[2]);

  always_comb begin
    value = '0;
    for (int w = 0; w < MAP_WAYS; w++) begin
      value = value | ({64{value_current[w]}} & raw_value[w]);
    end
  end

endmodule
