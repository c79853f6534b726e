-- Map pipeline of one stage tile, one rule firing per clock edge

const
  FINAL: false;
  BUCKETS: 1;
  KEYS_PER_BUCKET: 3;
  WAYS: 2;
  VALUES: 2;

  -- With one-bit values every atomic is one of identity, toggle, set or clear on the old value,
  -- which fetch-add and compare-exchange already give, so the others are left out unless asked.
  ALL_ATOMICS: false;

  -- 0 design, 1 no forwarding from distance 3, 2 oldest pending write wins,
  -- 3 forwarding ignores the bucket, 4 valid bits set with the write in rank 7,
  -- 5 stage 6 takes no value from rank 7, 6 an overwrite reaches the value memory only by forwarding
  FAULT: 0;

type
  Bucket: scalarset(BUCKETS);
  Way: 0..WAYS-1;
  Value: 0..VALUES-1;

  -- A key is named by its bucket, which the hash gives, and its place among that bucket's keys.
  -- Only the place is stored in the key memory, since the address gives the bucket.
  Key: scalarset(KEYS_PER_BUCKET);
  Distance: 1..3;

  Opcode: enum {
    op_lookup, op_update, op_delete,
    op_fetch_add, op_fetch_and, op_fetch_or, op_fetch_xor, op_exchange, op_compare_exchange
  };

  Status: enum {found, missing, inserted, full};

  -- ranks 5, 6 and 7
  Operation: record
    busy: boolean;
    opcode: Opcode;
    bucket: Bucket;
    key: Key;
    operand: Value;
    comparand: Value;

    -- from stage 4, used in stage 5
    key_match: array [Distance] of boolean;
    bucket_match: array [Distance] of boolean;
    raw_key_match: array [Way] of boolean;
    raw_value: array [Way] of Value;

    -- from stage 5
    status: Status;
    way: Way;
    key_write: boolean;
    value_write: boolean;
    way_raw_value: Value;

    -- A deleted entry's words stay in the memories. The model forgets them as the delete leaves
    -- rank 7, so that a result taken from them is flagged as a read of an unknown word.
    forget: boolean;

    -- from stage 6
    old_value: Value;
    new_value: Value;
  end;

  History: record
    busy: boolean;
    bucket: Bucket;
    way: Way;
    key_write: boolean;
    value_write: boolean;
    value: Value;
  end;

  Memory: record
    valid: array [Bucket] of array [Way] of boolean;
    key: array [Bucket] of array [Way] of Key;
    value: array [Bucket] of array [Way] of Value;
  end;

var
  rank5: Operation;
  rank6: Operation;
  rank7: Operation;
  history1: History;
  history2: History;
  map: Memory;

  -- sequential map, updated in slot order as each operation leaves rank 6
  reference: Memory;

function has_operand(opcode: Opcode): boolean;
begin
  return opcode != op_lookup & opcode != op_delete;
end;

-- bitwise operations on two-bit values
function bitwise(opcode: Opcode; a: Value; b: Value): Value;
var result: 0..3;
var weight: 1..2;
var x: 0..1;
var y: 0..1;
begin
  result := 0;
  for n: 0..1 do
    weight := n + 1;
    x := (a / weight) % 2;
    y := (b / weight) % 2;
    switch opcode
    case op_fetch_and:
      if x = 1 & y = 1 then result := result + weight; end;
    case op_fetch_or:
      if x = 1 | y = 1 then result := result + weight; end;
    else
      if x != y then result := result + weight; end;
    end;
  end;
  return result % VALUES;
end;

function apply(opcode: Opcode; old: Value; operand: Value; comparand: Value): Value;
begin
  switch opcode
  case op_update, op_exchange:
    return operand;
  case op_fetch_add:
    return (old + operand) % VALUES;
  case op_fetch_and, op_fetch_or, op_fetch_xor:
    return bitwise(opcode, old, operand);
  case op_compare_exchange:
    if old = comparand then
      return operand;
    end;
    return old;
  else
    error "no new value for this opcode";
  end;
end;

-- clear fields a rank does not use
procedure trim_rank5(var op: Operation);
begin
  undefine op.status;
  undefine op.way;
  undefine op.key_write;
  undefine op.value_write;
  undefine op.way_raw_value;
  undefine op.forget;
  undefine op.old_value;
  undefine op.new_value;
  if !has_operand(op.opcode) then
    undefine op.operand;
  end;
  if op.opcode != op_compare_exchange then
    undefine op.comparand;
  end;
end;

procedure trim_rank6(var op: Operation);
begin
  undefine op.key_match;
  undefine op.bucket_match;
  undefine op.raw_key_match;
  undefine op.raw_value;
end;

procedure trim_rank7(var op: Operation);
begin
  undefine op.opcode;
  undefine op.operand;
  undefine op.comparand;
  undefine op.status;
  undefine op.old_value;
  undefine op.way_raw_value;
  if !op.value_write then
    undefine op.new_value;
  end;
  if !op.key_write & !op.value_write & !op.forget then
    undefine op.way;
  end;
end;

procedure copy_value(var target: Value; source: Value);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure make_idle(var op: Operation);
begin
  undefine op;
  op.busy := false;
end;

procedure record_idle(var entry: History);
begin
  undefine entry;
  entry.busy := false;
end;

-- A distance-d writer of this bucket and way, as stage 5 sees it.
-- Distance 1 is rank 6, 2 is rank 7 and 3 is write history 1.
function stage5_writer(op: Operation; d: Distance; w: Way): boolean;
begin
  if !op.bucket_match[d] then
    return false;
  end;
  switch d
  case 1:
    return rank6.busy & rank6.key_write & rank6.way = w;
  case 2:
    return rank7.busy & rank7.key_write & rank7.way = w;
  else
    return history1.busy & history1.key_write & history1.way = w;
  end;
end;

procedure reference_step(op: Operation; var status: Status; var old: Value);
var b: Bucket;
var hit: boolean;
var hit_way: Way;
var free: boolean;
var free_way: Way;
begin
  b := op.bucket;
  hit := false;
  free := false;
  undefine old;
  undefine hit_way;
  undefine free_way;
  for w: Way do
    if reference.valid[b][w] & reference.key[b][w] = op.key then
      hit := true;
      hit_way := w;
    end;
  end;
  for w: Way do
    if !free & !reference.valid[b][w] then
      free := true;
      free_way := w;
    end;
  end;

  if hit then
    status := found;
    old := reference.value[b][hit_way];
    switch op.opcode
    case op_lookup:
    case op_delete:
      reference.valid[b][hit_way] := false;
      undefine reference.key[b][hit_way];
      undefine reference.value[b][hit_way];
    else
      reference.value[b][hit_way] := apply(op.opcode, old, op.operand, op.comparand);
    end;
  elsif op.opcode = op_update then
    if free then
      status := inserted;
      reference.valid[b][free_way] := true;
      reference.key[b][free_way] := op.key;
      reference.value[b][free_way] := op.operand;
    else
      status := full;
    end;
  else
    status := missing;
  end;
end;

procedure clock(next: Operation);
var b: Bucket;
var key_equal: array [Way] of boolean;
var hit: boolean;
var hit_way: Way;
var free: boolean;
var free_way: Way;
var selected: boolean;
var expected_status: Status;
var expected_old: Value;
var write: History;
var new5: Operation;
var new6: Operation;
var new7: Operation;
begin
  -- stage 5: hit, free way and valid bits of the operation in rank 5
  new6 := rank5;
  if rank5.busy then
    b := rank5.bucket;
    for w: Way do
      key_equal[w] := rank5.raw_key_match[w];
      if FAULT = 2 then
        for d: Distance do
          if stage5_writer(rank5, d, w) then
            key_equal[w] := rank5.key_match[d];
          end;
        end;
      else
        for d := 3 to 1 by -1 do
          if stage5_writer(rank5, d, w) & !(FAULT = 1 & d = 3) then
            key_equal[w] := rank5.key_match[d];
            cover d = 3 & rank5.key_match[d] "key of an insert at distance 3 matched";
          end;
        end;
      end;
    end;

    hit := false;
    free := false;
    undefine hit_way;
    undefine free_way;
    for w: Way do
      if !hit & map.valid[b][w] & key_equal[w] then
        hit := true;
        hit_way := w;
      end;
      if !free & !map.valid[b][w] then
        free := true;
        free_way := w;
      end;
    end;

    new6.key_write := false;
    new6.value_write := false;
    new6.forget := false;
    if hit then
      new6.status := found;
      new6.way := hit_way;
      copy_value(new6.way_raw_value, rank5.raw_value[hit_way]);
      if rank5.opcode = op_delete then
        map.valid[b][hit_way] := false;
        new6.forget := true;
        cover rank6.busy & rank6.status = inserted & rank6.bucket = b "delete right behind an insert";
      elsif rank5.opcode != op_lookup & (rank5.opcode = op_update | FINAL) then
        new6.value_write := true;
      end;
    elsif rank5.opcode = op_update then
      if free then
        new6.status := inserted;
        new6.way := free_way;
        new6.key_write := true;
        new6.value_write := true;
        if FAULT != 4 then
          map.valid[b][free_way] := true;
        end;
      else
        new6.status := full;
      end;
    else
      new6.status := missing;
    end;
    cover KEYS_PER_BUCKET <= WAYS | new6.status = full "update found the bucket full";
    trim_rank6(new6);
  end;

  -- stage 6: forwarding select and the value to write
  new7 := rank6;
  if rank6.busy then
    if rank6.status = found then
      b := rank6.bucket;
      copy_value(new7.old_value, rank6.way_raw_value);
      selected := false;
      if FAULT != 1 & history2.busy & history2.value_write & history2.way = rank6.way
         & (history2.bucket = b | FAULT = 3) then
        new7.old_value := history2.value;
        selected := true;
        cover true "value forwarded from distance 3";
      end;
      if history1.busy & history1.value_write & history1.way = rank6.way
         & (history1.bucket = b | FAULT = 3) & !(FAULT = 2 & selected) then
        new7.old_value := history1.value;
        selected := true;
        cover true "value forwarded from distance 2";
      end;
      if FAULT != 5 & rank7.busy & rank7.value_write & rank7.way = rank6.way
         & (rank7.bucket = b | FAULT = 3) & !(FAULT = 2 & selected) then
        new7.old_value := rank7.new_value;
        cover true "value forwarded from distance 1";
        cover !FINAL | rank6.opcode = op_fetch_add "in final, a fetch-add took the value of the one ahead";
      end;
    end;
    if rank6.value_write then
      if rank6.status = inserted then
        new7.new_value := rank6.operand;
      else
        new7.new_value := apply(rank6.opcode, new7.old_value, rank6.operand, rank6.comparand);
      end;
    end;

    -- The result is final here, so it is checked against the sequential map in slot order.
    reference_step(rank6, expected_status, expected_old);
    assert rank6.status = expected_status "result status differs from the sequential map";
    if expected_status = found then
      assert !isundefined(new7.old_value) "old value taken from a word never written";
      assert new7.old_value = expected_old "old value differs from the sequential map";
    end;
    trim_rank7(new7);
  end;

  -- stage 4: compare with ranks 5 to 7 and read the bucket, before this edge's write lands
  new5 := next;
  if next.busy then
    b := next.bucket;
    new5.bucket_match[1] := rank5.busy & rank5.bucket = b;
    new5.bucket_match[2] := rank6.busy & rank6.bucket = b;
    new5.bucket_match[3] := rank7.busy & rank7.bucket = b;
    new5.key_match[1] := new5.bucket_match[1] & rank5.key = next.key;
    new5.key_match[2] := new5.bucket_match[2] & rank6.key = next.key;
    new5.key_match[3] := new5.bucket_match[3] & rank7.key = next.key;
    for w: Way do
      new5.raw_key_match[w] := !isundefined(map.key[b][w]) & map.key[b][w] = next.key;
      copy_value(new5.raw_value[w], map.value[b][w]);
    end;
    trim_rank5(new5);
  end;

  -- rank 7: write the memories
  record_idle(write);
  if rank7.busy then
    b := rank7.bucket;
    if rank7.key_write then
      map.key[b][rank7.way] := rank7.key;
      if FAULT = 4 then
        map.valid[b][rank7.way] := true;
      end;
    end;
    if rank7.value_write & !(FAULT = 6 & !rank7.key_write) then
      map.value[b][rank7.way] := rank7.new_value;
    end;

    if rank7.forget then
      undefine map.key[b][rank7.way];
      undefine map.value[b][rank7.way];
    end;
    if rank7.key_write | rank7.value_write then
      write.busy := true;
      write.bucket := b;
      write.way := rank7.way;
      write.key_write := rank7.key_write;
      write.value_write := rank7.value_write;
      write.value := rank7.new_value;
      if !rank7.value_write then
        undefine write.value;
      end;
    end;

  end;

  -- edge
  history2 := history1;
  history1 := write;
  rank7 := new7;
  rank6 := new6;
  rank5 := new5;
  if !rank7.busy then make_idle(rank7); end;
  if !rank6.busy then make_idle(rank6); end;
  if !rank5.busy then make_idle(rank5); end;
end;

procedure issue(opcode: Opcode; bucket: Bucket; key: Key; operand: Value; comparand: Value);
var op: Operation;
begin
  undefine op;
  op.busy := true;
  op.opcode := opcode;
  op.bucket := bucket;
  op.key := key;
  op.operand := operand;
  op.comparand := comparand;
  clock(op);
end;

startstate "reset"
begin
  make_idle(rank5);
  make_idle(rank6);
  make_idle(rank7);
  record_idle(history1);
  record_idle(history2);
  undefine map;
  undefine reference;
  for b: Bucket do
    for w: Way do
      map.valid[b][w] := false;
      reference.valid[b][w] := false;
    end;
  end;
end;

rule "empty slot"
  true
==>
var op: Operation;
begin
  make_idle(op);
  clock(op);
end;

ruleset b: Bucket; k: Key do
  rule "lookup"
    true
  ==>
  begin
    issue(op_lookup, b, k, 0, 0);
  end;

  rule "delete"
    true
  ==>
  begin
    issue(op_delete, b, k, 0, 0);
  end;

  ruleset v: Value do
    rule "update"
      true
    ==>
    begin
      issue(op_update, b, k, v, 0);
    end;

    ruleset opcode: Opcode do
      rule "atomic"
        FINAL & opcode != op_lookup & opcode != op_update & opcode != op_delete
        & opcode != op_compare_exchange & (ALL_ATOMICS | opcode = op_fetch_add)
      ==>
      begin
        issue(opcode, b, k, v, 0);
      end;
    end;

    ruleset c: Value do
      rule "compare-exchange"
        FINAL & (ALL_ATOMICS | v != c)
      ==>
      begin
        issue(op_compare_exchange, b, k, v, c);
      end;
    end;
  end;
end;

-- key of a way once the writes in ranks 6 and 7 land
function holds_key(b: Bucket; w: Way; key: Key): boolean;
begin
  if rank6.busy & rank6.key_write & rank6.bucket = b & rank6.way = w then
    return rank6.key = key;
  end;
  if rank7.busy & rank7.key_write & rank7.bucket = b & rank7.way = w then
    return rank7.key = key;
  end;
  return !isundefined(map.key[b][w]) & map.key[b][w] = key;
end;

invariant "no two valid ways of a bucket hold one key"
  forall b: Bucket do
    forall w: Way do
      forall u: Way do
        forall k: Key do
          (w < u & map.valid[b][w] & map.valid[b][u]) -> !(holds_key(b, w, k) & holds_key(b, u, k))
        end
      end
    end
  end;

invariant "drained map equals the sequential map"
  (!rank5.busy & !rank6.busy & !rank7.busy)
  -> forall b: Bucket do
       forall w: Way do
         map.valid[b][w] = reference.valid[b][w]
         & (reference.valid[b][w]
            -> (map.key[b][w] = reference.key[b][w] & map.value[b][w] = reference.value[b][w]))
       end
     end;
