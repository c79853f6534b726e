// Unit testbench of the tile's map unit against a sequential reference map

module ppe_tile_map_tb;
  import ppe_pkg::*;

  typedef struct {
    logic        valid;
    logic [3:0]  op;
    logic [63:0] key;
    logic [63:0] operand;
    logic [63:0] comparand;
  } operation_t;

  typedef struct {
    logic        valid;
    longint      slot;
    logic [3:0]  op;
    logic [63:0] key;
    logic        found;
    logic        ok;
    logic [1:0]  status;
    logic [63:0] old_value;
  } expected_t;

  logic        clk;
  logic        rst_n;
  logic        request_valid;
  logic [3:0]  request_op;
  logic [63:0] request_key;
  logic [63:0] request_operand;
  logic [63:0] request_comparand;
  logic        result_valid;
  logic        result_found;
  logic        result_ok;
  logic [1:0]  result_status;
  logic [63:0] result_old_value;

  ppe_tile_map dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_valid     (request_valid),
    .request_op        (request_op),
    .request_key       (request_key),
    .request_operand   (request_operand),
    .request_comparand (request_comparand),
    .result_valid      (result_valid),
    .result_found      (result_found),
    .result_ok         (result_ok),
    .result_status     (result_status),
    .result_old_value  (result_old_value)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // reference map, executed in slot order
  logic [63:0] reference_value [logic [63:0]];
  int          bucket_count [MAP_BUCKETS];

  bit          final_revision;
  int          errors;
  int          checked;
  longint      slot;
  expected_t   expected_pipe [2];
  logic [3:0]  operations [$];

  // coverage of the hazards the unit must resolve
  operation_t  recent [4];
  int          same_entry [5];
  int          same_bucket [5];
  int          atomic_chain [5];
  int          status_seen [4];

  function automatic logic [BUCKET_W-1:0] bucket_of(input logic [63:0] key);
    logic [BUCKET_W-1:0] bucket;
    bucket = {{(BUCKET_W-1){1'b0}}, key[63]};
    for (int g = 0; g < 9; g++) begin
      bucket = bucket ^ key[g*BUCKET_W +: BUCKET_W];
    end
    return bucket;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // a fresh random key that hashes to the bucket
  function automatic logic [63:0] key_in_bucket(input int bucket);
    logic [63:0] key;
    do begin
      key = random_word();
      key[BUCKET_W-1:0] = key[BUCKET_W-1:0] ^ bucket_of(key) ^ BUCKET_W'(bucket % MAP_BUCKETS);
    end while (reference_value.exists(key));
    return key;
  endfunction

  function automatic bit is_atomic(input logic [3:0] op);
    return op >= MAP_FETCH_ADD && op <= MAP_CMP_EXCHANGE;
  endfunction

  function automatic operation_t make(input logic [3:0] op, input logic [63:0] key);
    operation_t operation;
    operation.valid = 1'b1;
    operation.op = op;
    operation.key = key;
    operation.operand = random_word();
    operation.comparand = random_word();
    if (($urandom % 2) == 0 && reference_value.exists(key)) begin
      operation.comparand = reference_value[key];
    end
    if (($urandom % 4) == 0) begin
      operation.operand = 64'($urandom % 4);
    end
    return operation;
  endfunction

  function automatic operation_t idle();
    operation_t operation;
    operation.valid = 1'b0;
    operation.op = MAP_NONE;
    operation.key = random_word();
    operation.operand = random_word();
    operation.comparand = random_word();
    return operation;
  endfunction

  function automatic logic [3:0] random_op();
    return operations[$urandom % operations.size()];
  endfunction

  function automatic expected_t reference(input operation_t operation);
    expected_t expected;
    logic [BUCKET_W-1:0] bucket;
    logic [63:0] previous;
    logic [63:0] updated;
    expected.valid = operation.valid;
    expected.slot = slot;
    expected.op = operation.op;
    expected.key = operation.key;
    expected.found = 1'b0;
    expected.ok = 1'b0;
    expected.status = MAP_NOT_FOUND;
    expected.old_value = '0;
    if (!operation.valid) begin
      return expected;
    end
    bucket = bucket_of(operation.key);
    expected.found = reference_value.exists(operation.key);
    previous = expected.found ? reference_value[operation.key] : 64'd0;
    expected.old_value = previous;
    expected.ok = expected.found;
    expected.status = expected.found ? MAP_OK : MAP_NOT_FOUND;
    updated = previous;
    case (operation.op)
      MAP_FETCH_ADD: updated = previous + operation.operand;
      MAP_FETCH_AND: updated = previous & operation.operand;
      MAP_FETCH_OR: updated = previous | operation.operand;
      MAP_FETCH_XOR: updated = previous ^ operation.operand;
      MAP_EXCHANGE: updated = operation.operand;
      MAP_CMP_EXCHANGE: updated = (previous == operation.comparand) ? operation.operand : previous;
      default: updated = previous;
    endcase
    if (operation.op == MAP_UPDATE) begin
      if (expected.found) begin
        reference_value[operation.key] = operation.operand;
      end else if (bucket_count[bucket] < MAP_WAYS) begin
        reference_value[operation.key] = operation.operand;
        bucket_count[bucket]++;
        expected.ok = 1'b1;
        expected.status = MAP_OK;
      end else begin
        expected.status = MAP_FULL;
      end
    end else if (operation.op == MAP_DELETE) begin
      if (expected.found) begin
        reference_value.delete(operation.key);
        bucket_count[bucket]--;
      end
    end else if (is_atomic(operation.op) && expected.found) begin
      reference_value[operation.key] = updated;
    end
    return expected;
  endfunction

  task automatic check(input expected_t expected);
    if (!expected.valid) begin
      if (result_valid !== 1'b0) begin
        errors++;
        $display("ERROR cycle of slot %0d: result_valid without a request", slot - 2);
      end
      return;
    end
    checked++;
    status_seen[expected.status]++;
    if (result_valid !== 1'b1
        || result_found !== expected.found
        || result_ok !== expected.ok
        || result_status !== expected.status
        || result_old_value !== expected.old_value) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR slot %0d op %0d key %h bucket %0d: got valid %b found %b ok %b status %0d old %h, expected found %b ok %b status %0d old %h",
                 expected.slot, expected.op, expected.key, bucket_of(expected.key), result_valid,
                 result_found, result_ok, result_status, result_old_value, expected.found,
                 expected.ok, expected.status, expected.old_value);
      end
    end
  endtask

  function automatic void cover_hazards(input operation_t operation);
    if (operation.valid) begin
      for (int d = 1; d <= 4; d++) begin
        if (recent[d-1].valid && recent[d-1].key == operation.key) begin
          same_entry[d]++;
          if (is_atomic(recent[d-1].op) && is_atomic(operation.op)) begin
            atomic_chain[d]++;
          end
        end else if (recent[d-1].valid && bucket_of(recent[d-1].key) == bucket_of(operation.key)) begin
          same_bucket[d]++;
        end
      end
    end
    for (int d = 3; d > 0; d--) begin
      recent[d] = recent[d-1];
    end
    recent[0] = operation;
  endfunction

  // one slot, which checks the result of the slot two back and then drives this one
  task automatic step(input operation_t operation);
    @(negedge clk);
    check(expected_pipe[1]);
    expected_pipe[1] = expected_pipe[0];
    expected_pipe[0] = reference(operation);
    cover_hazards(operation);
    request_valid = operation.valid;
    request_op = operation.op;
    request_key = operation.key;
    request_operand = operation.operand;
    request_comparand = operation.comparand;
    slot++;
  endtask

  task automatic run(input logic [3:0] op, input logic [63:0] key);
    step(make(op, key));
  endtask

  task automatic drain();
    repeat (4) begin
      step(idle());
    end
  endtask

  // the reference of a directed case must be the one the case is named for
  task automatic expect_case(input string name, input bit condition);
    if (!condition) begin
      errors++;
      $display("ERROR directed case %s did not set up as intended", name);
    end
  endtask

  // idle or an operation on another bucket
  task automatic filler(input int bucket);
    int other;
    if (($urandom % 2) == 0) begin
      step(idle());
    end else begin
      other = (bucket + 1 + int'($urandom % (MAP_BUCKETS - 1))) % MAP_BUCKETS;
      run(random_op(), key_in_bucket(other));
    end
  endtask

  // asserted between slots, so the operations in flight are dropped
  task automatic reset_map(input int cycles);
    rst_n = 1'b0;
    request_valid = 1'b0;
    expected_pipe[0].valid = 1'b0;
    expected_pipe[1].valid = 1'b0;
    repeat (cycles) begin
      step(idle());
    end
    rst_n = 1'b1;
    reference_value.delete();
    for (int b = 0; b < MAP_BUCKETS; b++) begin
      bucket_count[b] = 0;
    end
  endtask

  // empty the bucket, then insert the given number of new keys
  task automatic prepare_bucket(input int bucket, input int occupancy, output logic [63:0] keys [$]);
    logic [63:0] victims [$];
    foreach (reference_value[key]) begin
      if (bucket_of(key) == bucket[BUCKET_W-1:0]) begin
        victims.push_back(key);
      end
    end
    foreach (victims[i]) begin
      run(MAP_DELETE, victims[i]);
    end
    keys.delete();
    repeat (occupancy) begin
      keys.push_back(key_in_bucket(bucket));
      run(MAP_UPDATE, keys[$]);
    end
  endtask

  task automatic lookup_all(input logic [63:0] keys [$]);
    foreach (keys[i]) begin
      run(MAP_LOOKUP, keys[i]);
    end
  endtask

  // two operations on one entry at the distance, with the entry present or absent
  task automatic entry_pair(input int distance, input logic [3:0] first, input logic [3:0] second, input bit present);
    int bucket;
    logic [63:0] others [$];
    logic [63:0] key;
    bucket = int'($urandom % MAP_BUCKETS);
    prepare_bucket(bucket, int'($urandom % (present ? 4 : 5)), others);
    key = key_in_bucket(bucket);
    if (present) begin
      run(MAP_UPDATE, key);
    end
    repeat ($urandom % 5) begin
      filler(bucket);
    end
    run(first, key);
    repeat (distance - 1) begin
      filler(bucket);
    end
    run(second, key);
    run(MAP_LOOKUP, key);
    lookup_all(others);
  endtask

  // operations on two keys of one bucket at the distance
  task automatic bucket_pair(input int distance, input logic [3:0] first, input logic [3:0] second, input int occupancy);
    int bucket;
    logic [63:0] keys [$];
    logic [63:0] first_key;
    logic [63:0] second_key;
    bucket = int'($urandom % MAP_BUCKETS);
    prepare_bucket(bucket, occupancy, keys);
    first_key = (occupancy > 0 && ($urandom % 2) == 0) ? keys[$urandom % keys.size()] : key_in_bucket(bucket);
    second_key = (occupancy > 0 && ($urandom % 2) == 0) ? keys[$urandom % keys.size()] : key_in_bucket(bucket);
    while (second_key == first_key) begin
      second_key = key_in_bucket(bucket);
    end
    run(first, first_key);
    repeat (distance - 1) begin
      filler(bucket);
    end
    run(second, second_key);
    run(MAP_LOOKUP, first_key);
    run(MAP_LOOKUP, second_key);
    lookup_all(keys);
  endtask

  task automatic named_cases();
    logic [63:0] keys [$];
    logic [63:0] extra;
    int bucket;
    int ways;

    // two inserts of different keys into an empty bucket, back to back
    bucket = int'($urandom % MAP_BUCKETS);
    prepare_bucket(bucket, 0, keys);
    drain();
    keys.push_back(key_in_bucket(bucket));
    run(MAP_UPDATE, keys[0]);
    keys.push_back(key_in_bucket(bucket));
    run(MAP_UPDATE, keys[1]);
    expect_case("two inserts", expected_pipe[0].status == MAP_OK && !expected_pipe[0].found);
    lookup_all(keys);
    drain();
    ways = $countones(dut.entry_valid[bucket]);
    expect_case("two inserts in two ways", ways == 2);

    // insert just behind a delete in a full bucket
    bucket = int'($urandom % MAP_BUCKETS);
    prepare_bucket(bucket, 4, keys);
    run(MAP_DELETE, keys[1]);
    extra = key_in_bucket(bucket);
    run(MAP_UPDATE, extra);
    expect_case("insert behind delete", expected_pipe[0].status == MAP_OK && !expected_pipe[0].found);
    run(MAP_LOOKUP, extra);
    run(MAP_LOOKUP, keys[1]);
    lookup_all(keys);

    // update then lookup of the same key in the next slot
    for (int present = 0; present < 2; present++) begin
      bucket = int'($urandom % MAP_BUCKETS);
      prepare_bucket(bucket, present, keys);
      extra = (present == 1) ? keys[0] : key_in_bucket(bucket);
      run(MAP_UPDATE, extra);
      run(MAP_LOOKUP, extra);
      expect_case("update then lookup", expected_pipe[0].found && expected_pipe[0].old_value == reference_value[extra]);
    end

    // full bucket, at each distance from the fourth insert
    for (int distance = 1; distance <= 4; distance++) begin
      bucket = int'($urandom % MAP_BUCKETS);
      prepare_bucket(bucket, 3, keys);
      keys.push_back(key_in_bucket(bucket));
      run(MAP_UPDATE, keys[3]);
      repeat (distance - 1) begin
        filler(bucket);
      end
      extra = key_in_bucket(bucket);
      run(MAP_UPDATE, extra);
      expect_case("full bucket", expected_pipe[0].status == MAP_FULL);
      run(MAP_UPDATE, keys[2]);
      expect_case("update in a full bucket", expected_pipe[0].status == MAP_OK && expected_pipe[0].found);
      run(MAP_LOOKUP, extra);
      lookup_all(keys);
    end

    // reset with operations in flight empties the map
    bucket = int'($urandom % MAP_BUCKETS);
    prepare_bucket(bucket, 2, keys);
    run(MAP_UPDATE, key_in_bucket(bucket));
    run(MAP_DELETE, keys[0]);
    reset_map(3);
    lookup_all(keys);
    run(MAP_UPDATE, keys[0]);
    run(MAP_LOOKUP, keys[0]);
    drain();
  endtask

  // random traffic on a small pool of keys in a few buckets
  task automatic random_run(input int buckets, input int keys_per_bucket, input int slots);
    logic [63:0] pool [$];
    int first_bucket;
    first_bucket = int'($urandom % MAP_BUCKETS);
    for (int b = 0; b < buckets; b++) begin
      for (int k = 0; k < keys_per_bucket; k++) begin
        pool.push_back(key_in_bucket((first_bucket + b) % MAP_BUCKETS));
      end
    end
    repeat (slots) begin
      if (($urandom % 8) == 0) begin
        step(idle());
      end else begin
        run(random_op(), pool[$urandom % pool.size()]);
      end
    end
  endtask

  initial begin
    int seed;
    bit covered;
    final_revision = $test$plusargs("final");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    operations = '{MAP_LOOKUP, MAP_UPDATE, MAP_DELETE};
    if (final_revision) begin
      operations.push_back(MAP_FETCH_ADD);
      operations.push_back(MAP_FETCH_AND);
      operations.push_back(MAP_FETCH_OR);
      operations.push_back(MAP_FETCH_XOR);
      operations.push_back(MAP_EXCHANGE);
      operations.push_back(MAP_CMP_EXCHANGE);
    end
    errors = 0;
    checked = 0;
    slot = 0;
    request_valid = 1'b0;
    request_op = MAP_NONE;
    request_key = '0;
    request_operand = '0;
    request_comparand = '0;
    for (int d = 0; d < 4; d++) begin
      recent[d] = idle();
    end
    reset_map(4);

    named_cases();

    for (int distance = 1; distance <= 4; distance++) begin
      foreach (operations[i]) begin
        foreach (operations[j]) begin
          entry_pair(distance, operations[i], operations[j], 1'b0);
          entry_pair(distance, operations[i], operations[j], 1'b1);
          for (int occupancy = 0; occupancy <= MAP_WAYS; occupancy++) begin
            bucket_pair(distance, operations[i], operations[j], occupancy);
          end
        end
      end
    end

    random_run(1, 7, 20000);
    random_run(3, 6, 100000);
    random_run(16, 5, 50000);
    drain();

    // every hazard distance must have been exercised
    covered = status_seen[MAP_FULL] > 0 && status_seen[MAP_NOT_FOUND] > 0;
    for (int d = 1; d <= 4; d++) begin
      covered = covered && same_entry[d] > 100 && same_bucket[d] > 100;
      if (final_revision) begin
        covered = covered && atomic_chain[d] > 100;
      end
    end
    $display("revision %0s: %0d results checked, status ok %0d not found %0d full %0d",
             final_revision ? "final" : "base", checked, status_seen[MAP_OK],
             status_seen[MAP_NOT_FOUND], status_seen[MAP_FULL]);
    $display("same entry at distance 1..4: %0d %0d %0d %0d; same bucket: %0d %0d %0d %0d; atomic chains: %0d %0d %0d %0d",
             same_entry[1], same_entry[2], same_entry[3], same_entry[4],
             same_bucket[1], same_bucket[2], same_bucket[3], same_bucket[4],
             atomic_chain[1], atomic_chain[2], atomic_chain[3], atomic_chain[4]);
    if (!covered) begin
      errors++;
      $display("ERROR coverage of hazard distances is incomplete");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1, "map unit test failed");
    end
  end

endmodule
