// Hash map of a stage tile: 128 buckets of four ways, with a key and a value memory for each way
//
// Stage 4 hashes the key to a bucket, starts the read of all eight memories and compares key and
// bucket with the three operations ahead. Stage 5 picks the hit or free way on the raw words and
// updates the valid flops, and stage 6 takes the value of the youngest pending write to the same
// entry. Rank 7 writes the memories, and two history ranks hold each write for the younger
// operations that read the bucket before it landed, so results follow slot order at any distance.

module ppe_tile_map
  import ppe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic [3:0]  request_op,
  input  logic [63:0] request_key,
  input  logic [63:0] request_operand,
  /* verilator lint_off UNUSEDSIGNAL */
  // compare-exchange only, which the base revision does not have
  input  logic [63:0] request_comparand,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        result_valid,
  output logic        result_found,
  output logic        result_ok,
  output logic [1:0]  result_status,
  output logic [63:0] result_old_value
);

  // stage 4
  logic [BUCKET_W-1:0]           request_bucket;
  logic [2:0]                    request_key_match;
  logic [2:0]                    request_bucket_match;

  // rank 5
  logic                          rank5_valid;
  logic [3:0]                    rank5_op;
  logic [63:0]                   rank5_key;
  logic [63:0]                   rank5_operand;
  logic [BUCKET_W-1:0]           rank5_bucket;
  logic [2:0]                    rank5_key_match;
  logic [2:0]                    rank5_bucket_match;

  // stage 5
  logic [MAP_WAYS-1:0][63:0]     raw_key;
  logic [MAP_WAYS-1:0][63:0]     raw_value;
  logic [MAP_WAYS-1:0]           entry_valid [MAP_BUCKETS];
  logic [MAP_WAYS-1:0]           bucket_valid;
  logic [MAP_WAYS-1:0]           next_valid;
  logic                          found;
  logic                          full;
  logic [MAP_WAYS-1:0]           way;
  logic                          key_write;
  logic                          value_write;
  logic [2:0]                    forward;
  logic [63:0]                   current_value;

  // rank 6
  logic                          rank6_valid;
  logic [3:0]                    rank6_op;
  logic [63:0]                   rank6_key;
  logic [63:0]                   rank6_operand;
  logic [BUCKET_W-1:0]           rank6_bucket;
  logic                          rank6_found;
  logic                          rank6_full;
  logic [MAP_WAYS-1:0]           rank6_way;
  logic                          rank6_key_write;
  logic                          rank6_value_write;
  logic [2:0]                    rank6_forward;
  logic [63:0]                   rank6_value;

  // stage 6
  logic [63:0]                   old_value;
  logic [63:0]                   new_value;

  // rank 7 and write history
  logic [63:0]                   rank7_key;
  logic [BUCKET_W-1:0]           rank7_bucket;
  logic [MAP_WAYS-1:0]           rank7_way;
  logic                          rank7_key_write;
  logic                          rank7_value_write;
  logic [63:0]                   rank7_value;
  logic [MAP_WAYS-1:0]           history1_way;
  logic                          history1_key_write;
  logic                          history1_value_write;
  logic [63:0]                   history1_value;
  logic [63:0]                   history2_value;

  // bucket hash
  always_comb begin
    request_bucket = {{(BUCKET_W-1){1'b0}}, request_key[63]};
    for (int g = 0; g < 9; g++) begin
      request_bucket = request_bucket ^ request_key[g*BUCKET_W +: BUCKET_W];
    end
  end

  // compare with the operations at distance 1, 2 and 3
  assign request_key_match[0] = (request_key == rank5_key);
  assign request_key_match[1] = (request_key == rank6_key);
  assign request_key_match[2] = (request_key == rank7_key);
  assign request_bucket_match[0] = (request_bucket == rank5_bucket);
  assign request_bucket_match[1] = (request_bucket == rank6_bucket);
  assign request_bucket_match[2] = (request_bucket == rank7_bucket);

  // rank 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank5_valid <= 1'b0;
    end else begin
      rank5_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    rank5_op <= request_op;
    rank5_key <= request_key;
    rank5_operand <= request_operand;
    rank5_bucket <= request_bucket;
    rank5_key_match <= request_key_match;
    rank5_bucket_match <= request_bucket_match;
  end

  // key and value memories, read in stage 4 and written from rank 7
  ppe_sram_2p_128x64 u_key_way0 (
    .clk        (clk),
    .read_en    (request_valid),
    .read_addr  (request_bucket),
    .read_data  (raw_key[0]),
    .write_en   (rank7_key_write & rank7_way[0]),
    .write_addr (rank7_bucket),
    .write_data (rank7_key)
  );

  ppe_sram_2p_128x64 u_key_way1 (
    .clk        (clk),
    .read_en    (request_valid),
    .read_addr  (request_bucket),
    .read_data  (raw_key[1]),
    .write_en   (rank7_key_write & rank7_way[1]),
    .write_addr (rank7_bucket),
    .write_data (rank7_key)
  );

  ppe_sram_2p_128x64 u_key_way2 (
    .clk        (clk),
    .read_en    (request_valid),
    .read_addr  (request_bucket),
    .read_data  (raw_key[2]),
    .write_en   (rank7_key_write & rank7_way[2]),
    .write_addr (rank7_bucket),
    .write_data (rank7_key)
  );

  ppe_sram_2p_128x64 u_key_way3 (
    .clk        (clk),
    .read_en    (request_valid),
    .read_addr  (request_bucket),
    .read_data  (raw_key[3]),
    .write_en   (rank7_key_write & rank7_way[3]),
    .write_addr (rank7_bucket),
    .write_data (rank7_key)
  );

  ppe_sram_2p_128x64 u_value_way0 (
    .clk        (clk),
    .read_en    (request_valid),
    .read_addr  (request_bucket),
    .read_data  (raw_value[0]),
    .write_en   (rank7_value_write & rank7_way[0]),
    .write_addr (rank7_bucket),
    .write_data (rank7_value)
  );

  ppe_sram_2p_128x64 u_value_way1 (
    .clk        (clk),
    .read_en    (request_valid),
    .read_addr  (request_bucket),
    .read_data  (raw_value[1]),
    .write_en   (rank7_value_write & rank7_way[1]),
    .write_addr (rank7_bucket),
    .write_data (rank7_value)
  );

  ppe_sram_2p_128x64 u_value_way2 (
    .clk        (clk),
    .read_en    (request_valid),
    .read_addr  (request_bucket),
    .read_data  (raw_value[2]),
    .write_en   (rank7_value_write & rank7_way[2]),
    .write_addr (rank7_bucket),
    .write_data (rank7_value)
  );

  ppe_sram_2p_128x64 u_value_way3 (
    .clk        (clk),
    .read_en    (request_valid),
    .read_addr  (request_bucket),
    .read_data  (raw_value[3]),
    .write_en   (rank7_value_write & rank7_way[3]),
    .write_addr (rank7_bucket),
    .write_data (rank7_value)
  );

  // valid bits, current for every operation in stage 5
  assign bucket_valid = entry_valid[rank5_bucket];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < MAP_BUCKETS; b++) begin
        entry_valid[b] <= '0;
      end
    end else if (rank5_valid) begin
      entry_valid[rank5_bucket] <= next_valid;
    end
  end

  // way choice, with the writes at distance 1, 2 and 3 in ranks 6, 7 and history 1
  ppe_map_way_select u_way_select (
    .op                  (rank5_op),
    .key                 (rank5_key),
    .bucket_valid        (bucket_valid),
    .raw_key             (raw_key),
    .raw_value           (raw_value),
    .key_match           (rank5_key_match),
    .bucket_match        (rank5_bucket_match),
    .pending_key_write   ({history1_key_write, rank7_key_write, rank6_key_write}),
    .pending_value_write ({history1_value_write, rank7_value_write, rank6_value_write}),
    .pending_way         ({history1_way, rank7_way, rank6_way}),
    .found               (found),
    .full                (full),
    .way                 (way),
    .key_write           (key_write),
    .value_write         (value_write),
    .next_valid          (next_valid),
    .forward             (forward),
    .value               (current_value)
  );

  // a key sits in at most one way of its bucket
  assert property (@(posedge clk) disable iff (!rst_n) rank5_valid |-> $onehot0(way & bucket_valid));

  // rank 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank6_valid <= 1'b0;
      rank6_key_write <= 1'b0;
      rank6_value_write <= 1'b0;
    end else begin
      rank6_valid <= rank5_valid;
      rank6_key_write <= rank5_valid & key_write;
      rank6_value_write <= rank5_valid & value_write;
    end
  end

  always_ff @(posedge clk) begin
    rank6_op <= rank5_op;
    rank6_key <= rank5_key;
    rank6_operand <= rank5_operand;
    rank6_bucket <= rank5_bucket;
    rank6_found <= found;
    rank6_full <= full;
    rank6_way <= way;
    rank6_forward <= forward;
    rank6_value <= current_value;
  end

  // value before the operation and value to write
  ppe_map_value u_value (
    .forward        (rank6_forward),
    .rank7_value    (rank7_value),
    .history1_value (history1_value),
    .history2_value (history2_value),
    .raw_value      (rank6_value),
    .operand        (rank6_operand),
    .old_value      (old_value),
    .new_value      (new_value)
  );

  // result
  assign result_valid = rank6_valid;
  assign result_found = rank6_found;
  assign result_ok = rank6_found | ((rank6_op == MAP_UPDATE) & ~rank6_full);
  assign result_old_value = old_value;

  always_comb begin
    if (result_ok) begin
      result_status = MAP_OK;
    end else if (rank6_full) begin
      result_status = MAP_FULL;
    end else begin
      result_status = MAP_NOT_FOUND;
    end
  end

  // rank 7 and write history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank7_key_write <= 1'b0;
      rank7_value_write <= 1'b0;
      history1_key_write <= 1'b0;
      history1_value_write <= 1'b0;
    end else begin
      rank7_key_write <= rank6_key_write;
      rank7_value_write <= rank6_value_write;
      history1_key_write <= rank7_key_write;
      history1_value_write <= rank7_value_write;
    end
  end

  always_ff @(posedge clk) begin
    rank7_key <= rank6_key;
    rank7_bucket <= rank6_bucket;
    rank7_way <= rank6_way;
    rank7_value <= new_value;
    history1_way <= rank7_way;
    history1_value <= rank7_value;
    history2_value <= history1_value;
  end

endmodule
