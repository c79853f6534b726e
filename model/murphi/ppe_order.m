-- Packet order, in-flight entries and map access across recirculation at the top level

const
  ENTRIES: 3;
  HELD_SLOTS: 2;
  CREDITS: 2;
  PASS_LIMIT: 2;

  -- the program attribute that states whether the loaded program updates maps
  MAP_UPDATES: false;

  -- Credits that younger contexts may take while the oldest refused context waits, counted from
  -- the time it became the oldest refused one. Three is the most the design reaches at this size.
  OVERTAKE_LIMIT: 3;

  -- 0 design,
  -- 1 a link written in the cycle its target frees is kept,
  -- 2 a link ends when the older context finishes instead of when it takes its credit,
  -- 3 idle passes count toward the pass limit,
  -- 4 no credit is reserved,
  -- 5 the reservation stays with the first context refused, not the oldest,
  -- 6 a register access waits behind recirculated contexts,
  -- 7 a host map update is two raw word writes,
  -- 8 no held buffer, so an updating flow is granted while it is in flight,
  -- 9 a context that waits in the queue loses its in-flight index
  FAULT: 0;

  -- Off only to show that the drain check sees the circular wait of fault 1 on its own.
  CHECK_LINKS: true;

  PIPE_SLOTS: ENTRIES + 1;
  AHEAD_MAX: ENTRIES + HELD_SLOTS + CREDITS;

type
  Entry: scalarset(ENTRIES);
  Flow: scalarset(2);
  Age: 0..ENTRIES-1;
  Ahead: 0..AHEAD_MAX;

  Verdict: enum {normal, aborted};
  SlotKind: enum {packet, register_access};
  HostState: enum {host_idle, host_waiting, host_granted};
  HostOp: enum {host_lookup, host_update};

  -- ahead: packets of the same flow that arrived earlier and have not left
  Descriptor: record
    flow: Flow;
    ahead: Ahead;
  end;

  -- settled: the verdict as the program ended, kept only to check that it does not change
  InFlight: record
    valid: boolean;
    flow: Flow;
    ahead: Ahead;
    age: Age;
    tail: boolean;
    link: Entry;
    passes: 0..PASS_LIMIT;
    finished: boolean;
    verdict: Verdict;
    settled: Verdict;
    refused: boolean;
  end;

  Slot: record
    kind: SlotKind;
    entry: Entry;
  end;

  -- grant register, written at the grant and copied into the table and tile 0 a cycle later
  Dispatch: record
    busy: boolean;
    kind: SlotKind;
    entry: Entry;
    fresh: boolean;
    link: Entry;
  end;

  Done: record
    flow: Flow;
    kept: boolean;
    ahead: Ahead;
  end;

  Host: record
    state: HostState;
    op: HostOp;
    flow: Flow;
    second_half: boolean;
  end;

var
  map_updates: boolean;

  fresh_present: boolean;
  fresh: Descriptor;
  held: array [0..HELD_SLOTS-1] of Descriptor;
  held_count: 0..HELD_SLOTS;

  table: array [Entry] of InFlight;
  dispatch: Dispatch;
  pipe: array [0..PIPE_SLOTS-1] of Slot;
  pipe_count: 0..PIPE_SLOTS;
  queue: array [0..ENTRIES-1] of Entry;
  queue_count: 0..ENTRIES;

  output: array [0..CREDITS-1] of Done;
  output_count: 0..CREDITS;
  reserved: Entry;

  -- credits taken by younger contexts while the oldest refused context waits
  overtaken: 0..OVERTAKE_LIMIT;

  host: Host;
  host_passed: boolean;

  -- each flow's map entry between the two halves of a write, and the packet between its read
  -- and its write
  torn: array [Flow] of boolean;
  reader: array [Flow] of Entry;

-- counts

function valid_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].valid then n := n + 1; end;
  end;
  return n;
end;

function flow_in_flight(f: Flow): boolean;
begin
  return exists e: Entry do table[e].valid & table[e].flow = f end;
end;

function flow_held(f: Flow): boolean;
begin
  return exists i: 0..HELD_SLOTS-1 do i < held_count & held[i].flow = f end;
end;

function outstanding(f: Flow): Ahead;
var n: Ahead;
begin
  n := 0;
  for i: 0..HELD_SLOTS-1 do
    if i < held_count & held[i].flow = f then n := n + 1; end;
  end;
  for e: Entry do
    if table[e].valid & table[e].flow = f then n := n + 1; end;
  end;
  for i: 0..CREDITS-1 do
    if i < output_count & output[i].flow = f then n := n + 1; end;
  end;
  return n;
end;

function owners(e: Entry): 0..PIPE_SLOTS + ENTRIES + 1;
var n: 0..PIPE_SLOTS + ENTRIES + 1;
begin
  n := 0;
  if dispatch.busy & dispatch.kind = packet & dispatch.entry = e then n := n + 1; end;
  for i: 0..PIPE_SLOTS-1 do
    if i < pipe_count & pipe[i].kind = packet & pipe[i].entry = e then n := n + 1; end;
  end;
  for i: 0..ENTRIES-1 do
    if i < queue_count & queue[i] = e then n := n + 1; end;
  end;
  return n;
end;

function older_refused(e: Entry): boolean;
begin
  return exists x: Entry do
    x != e & table[x].valid & table[x].refused & table[x].age < table[e].age
  end;
end;

-- head

function must_hold(f: Flow): boolean;
begin
  return map_updates & FAULT != 8 & (flow_in_flight(f) | flow_held(f));
end;

-- a held descriptor is granted once its flow has left and no older held one of its flow waits
function held_ready(i: 0..HELD_SLOTS-1): boolean;
begin
  return i < held_count & !flow_in_flight(held[i].flow)
         & !(exists j: 0..HELD_SLOTS-1 do j < i & held[j].flow = held[i].flow end);
end;

function any_held_ready(): boolean;
begin
  return exists i: 0..HELD_SLOTS-1 do held_ready(i) end;
end;

procedure note_grant();
begin
  if host.state = host_waiting then
    host_passed := true;
  end;
end;

procedure allocate(e: Entry; d: Descriptor);
var age: Age;
begin
  assert !table[e].valid "grant into an entry in use";
  age := valid_entries();
  undefine dispatch.link;
  for t: Entry do
    if table[t].valid & table[t].flow = d.flow & table[t].tail then
      table[t].tail := false;
      dispatch.link := t;
    end;
  end;

  undefine table[e];
  table[e].valid := true;
  table[e].flow := d.flow;
  table[e].ahead := d.ahead;
  table[e].age := age;
  table[e].tail := true;
  table[e].passes := 0;
  table[e].finished := false;
  table[e].refused := false;

  dispatch.busy := true;
  dispatch.kind := packet;
  dispatch.entry := e;
  dispatch.fresh := true;
end;

procedure pop_held(i: 0..HELD_SLOTS-1);
begin
  for j: 0..HELD_SLOTS-2 do
    if j >= i & j + 1 < held_count then
      held[j] := held[j + 1];
    end;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
end;

-- in-flight table

procedure clear_links_to(e: Entry);
begin
  for x: Entry do
    if table[x].valid & !isundefined(table[x].link) then
      if table[x].link = e then
        undefine table[x].link;
      end;
    end;
  end;
end;

procedure free_entry(e: Entry);
var racing: boolean;
begin
  clear_links_to(e);
  racing := false;
  if dispatch.busy & dispatch.kind = packet then
    if !isundefined(dispatch.link) then
      racing := dispatch.link = e;
    end;
  end;
  cover MAP_UPDATES | racing "read-only: an entry freed in the cycle a link to it was written";
  if racing & FAULT != 1 then
    undefine dispatch.link;
  end;
  if !isundefined(reserved) then
    if reserved = e then
      undefine reserved;
    end;
  end;
  for x: Entry do
    if table[x].valid & table[x].age > table[e].age then
      table[x].age := table[x].age - 1;
    end;
  end;
  undefine table[e];
  table[e].valid := false;
end;

-- maps

procedure read_whole(f: Flow);
begin
  assert !torn[f] "a map access saw half of an entry";
end;

procedure open_update(e: Entry);
var f: Flow;
begin
  f := table[e].flow;
  read_whole(f);
  assert isundefined(reader[f]) "two packets of an updating flow are between read and write";
  reader[f] := e;
end;

procedure close_update(e: Entry);
var f: Flow;
begin
  f := table[e].flow;
  assert !isundefined(reader[f]) "map write without its read";
  assert reader[f] = e "map write of another packet's read";
  undefine reader[f];
end;

-- One pass of microcode. The program ends after this pass or goes on, and an updating program
-- reads its flow's entry in the first pass and writes it in the last.
procedure run_pass(e: Entry; ends: boolean);
var f: Flow;
var last: boolean;
begin
  f := table[e].flow;
  table[e].passes := table[e].passes + 1;
  last := ends | table[e].passes = PASS_LIMIT;

  if map_updates then
    if table[e].passes = 1 then
      open_update(e);
    end;
    if last then
      close_update(e);
    end;
  elsif table[e].passes = 1 then
    read_whole(f);
  end;

  if last then
    table[e].finished := true;
    table[e].verdict := ends ? normal : aborted;
    table[e].settled := table[e].verdict;
    if FAULT = 2 then
      clear_links_to(e);
    end;
  end;
end;

-- exit

procedure recirculate(e: Entry);
begin
  assert queue_count < ENTRIES "recirculation queue overflow";
  if FAULT = 9 & queue_count > 0 then
    return;
  end;
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

function may_take_credit(e: Entry): boolean;
var free: 0..CREDITS;
begin
  free := CREDITS - output_count;
  if FAULT = 4 | isundefined(reserved) then
    return free >= 1;
  end;
  if reserved = e then
    return free >= 1;
  end;
  return free >= 2;
end;

procedure refuse(e: Entry);
begin
  if !table[e].refused & !older_refused(e) then
    overtaken := 0;
  end;
  table[e].refused := true;
  if FAULT != 4 then
    if isundefined(reserved) then
      reserved := e;
    elsif FAULT != 5 & table[e].age < table[reserved].age then
      reserved := e;
      cover true "the reservation moved to an older context";
    end;
  end;
end;

procedure leave(e: Entry);
begin
  cover !isundefined(reserved) & reserved != e "a credit was taken beside the reserved one";
  if older_refused(e) then
    assert overtaken < OVERTAKE_LIMIT "a refused context is passed without bound";
    overtaken := overtaken + 1;
  elsif table[e].refused then
    overtaken := 0;
  end;

  output[output_count].flow := table[e].flow;
  output[output_count].kept := table[e].verdict = table[e].settled;
  output[output_count].ahead := table[e].ahead;
  output_count := output_count + 1;
  free_entry(e);
end;

procedure host_access();
begin
  if host.op = host_lookup then
    read_whole(host.flow);
    host.state := host_idle;
  elsif FAULT = 7 & !host.second_half then
    torn[host.flow] := true;
    host.second_half := true;
    host.state := host_waiting;
  else
    torn[host.flow] := false;
    host.state := host_idle;
  end;
  if host.state = host_idle then
    undefine host.op;
    undefine host.flow;
    undefine host.second_half;
  end;
end;

procedure exit_slot(s: Slot; ends: boolean);
var e: Entry;
begin
  if s.kind = register_access then
    assert host.state = host_granted "register access slot without a request";
    host_access();
    return;
  end;

  e := s.entry;
  assert table[e].valid "context of a free entry at the exit";
  if !table[e].finished then
    run_pass(e, ends);
  elsif FAULT = 3 then
    if table[e].passes < PASS_LIMIT then
      table[e].passes := table[e].passes + 1;
    end;
    if table[e].passes = PASS_LIMIT then
      table[e].verdict := aborted;
    end;
  end;

  cover MAP_UPDATES | (table[e].finished & !isundefined(table[e].link))
    "read-only: a finished context went round again behind its flow";
  if !table[e].finished | !isundefined(table[e].link) then
    recirculate(e);
  elsif may_take_credit(e) then
    leave(e);
  else
    refuse(e);
    recirculate(e);
  end;
end;

-- states

procedure reset();
begin
  fresh_present := false;
  undefine fresh;
  undefine held;
  held_count := 0;
  for e: Entry do
    undefine table[e];
    table[e].valid := false;
  end;
  undefine dispatch;
  dispatch.busy := false;
  undefine pipe;
  pipe_count := 0;
  undefine queue;
  queue_count := 0;
  undefine output;
  output_count := 0;
  undefine reserved;
  overtaken := 0;
  undefine host;
  host.state := host_idle;
  host_passed := false;
  for f: Flow do
    torn[f] := false;
    undefine reader[f];
  end;
end;

startstate "reset"
begin
  reset();
  map_updates := MAP_UPDATES;
end;

-- sources

ruleset f: Flow do
  rule "descriptor arrives"
    !fresh_present
  ==>
  begin
    fresh_present := true;
    fresh.flow := f;
    fresh.ahead := outstanding(f);
  end;
end;

ruleset f: Flow; op: HostOp do
  rule "register map access requested"
    host.state = host_idle
  ==>
  begin
    host.state := host_waiting;
    host.op := op;
    host.flow := f;
    host.second_half := false;
  end;
end;

-- head

rule "grant register access"
  !dispatch.busy & host.state = host_waiting & (FAULT != 6 | queue_count = 0)
==>
begin
  cover queue_count > 0 "a register access was granted ahead of a waiting context";
  host.state := host_granted;
  dispatch.busy := true;
  dispatch.kind := register_access;
  undefine dispatch.entry;
  undefine dispatch.fresh;
  undefine dispatch.link;
end;

rule "grant recirculated context"
  !dispatch.busy & queue_count > 0 & (host.state != host_waiting | FAULT = 6)
==>
begin
  note_grant();
  dispatch.busy := true;
  dispatch.kind := packet;
  dispatch.entry := queue[0];
  dispatch.fresh := false;
  undefine dispatch.link;
  for i: 0..ENTRIES-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

ruleset e: Entry do
  rule "grant held descriptor"
    !dispatch.busy & host.state != host_waiting & queue_count = 0 & !table[e].valid
    & any_held_ready()
  ==>
  var chosen: 0..HELD_SLOTS;
  begin
    chosen := HELD_SLOTS;
    for i := HELD_SLOTS - 1 to 0 by -1 do
      if held_ready(i) then chosen := i; end;
    end;
    allocate(e, held[chosen]);
    pop_held(chosen);
  end;

  rule "grant fresh descriptor"
    !dispatch.busy & host.state != host_waiting & queue_count = 0 & !table[e].valid
    & fresh_present & !must_hold(fresh.flow) & !any_held_ready()
  ==>
  begin
    allocate(e, fresh);
    fresh_present := false;
    undefine fresh;
  end;
end;

rule "hold fresh descriptor"
  fresh_present & must_hold(fresh.flow) & held_count < HELD_SLOTS
==>
begin
  held[held_count] := fresh;
  held_count := held_count + 1;
  fresh_present := false;
  undefine fresh;
end;

-- The link found at the grant reaches the table a cycle later. An exit that frees the linked entry
-- in between clears the copy in the dispatch register as well (free_entry).
rule "dispatch"
  dispatch.busy
==>
begin
  assert pipe_count < PIPE_SLOTS "tile pipeline overflow";
  if dispatch.kind = packet then
    assert table[dispatch.entry].valid "dispatch of a free entry";
    if dispatch.fresh & !isundefined(dispatch.link) then
      table[dispatch.entry].link := dispatch.link;
    end;
  end;
  pipe[pipe_count].kind := dispatch.kind;
  if dispatch.kind = packet then
    pipe[pipe_count].entry := dispatch.entry;
  else
    undefine pipe[pipe_count].entry;
  end;
  pipe_count := pipe_count + 1;
  undefine dispatch;
  dispatch.busy := false;
end;

-- tiles and exit

ruleset ends: boolean do
  rule "exit"
    pipe_count > 0
    & (ends -> (pipe[0].kind = packet & !table[pipe[0].entry].finished))
  ==>
  var s: Slot;
  begin
    s := pipe[0];
    for i: 0..PIPE_SLOTS-2 do
      if i + 1 < pipe_count then
        pipe[i] := pipe[i + 1];
      end;
    end;
    pipe_count := pipe_count - 1;
    undefine pipe[pipe_count];
    exit_slot(s, ends);
  end;
end;

-- verdict port

rule "verdict taken"
  output_count > 0
==>
var v: Done;
begin
  v := output[0];
  for i: 0..CREDITS-2 do
    if i + 1 < output_count then
      output[i] := output[i + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine output[output_count];

  assert v.ahead = 0 "verdicts of one flow left out of arrival order";
  assert v.kept "a finished packet lost its verdict";

  if fresh_present & fresh.flow = v.flow then
    fresh.ahead := fresh.ahead - 1;
  end;
  for i: 0..HELD_SLOTS-1 do
    if i < held_count & held[i].flow = v.flow then
      held[i].ahead := held[i].ahead - 1;
    end;
  end;
  for e: Entry do
    if table[e].valid & table[e].flow = v.flow then
      table[e].ahead := table[e].ahead - 1;
    end;
  end;
  for i: 0..CREDITS-1 do
    if i < output_count & output[i].flow = v.flow then
      output[i].ahead := output[i].ahead - 1;
    end;
  end;
end;

-- properties

invariant "an in-flight entry has exactly one context"
  forall e: Entry do
    owners(e) = (table[e].valid ? 1 : 0)
  end;

invariant "a link points to an older entry of the same flow"
  !CHECK_LINKS
  | forall e: Entry do
      (table[e].valid & !isundefined(table[e].link))
      -> (table[table[e].link].valid
          & table[table[e].link].flow = table[e].flow
          & table[table[e].link].age < table[e].age)
    end;

invariant "an updating flow has one packet in flight"
  map_updates
  -> forall e: Entry do
       forall x: Entry do
         (e != x & table[e].valid & table[x].valid) -> table[e].flow != table[x].flow
       end
     end;

invariant "a register access is granted before any other slot"
  !host_passed;

cover "map updates: the held buffer is full and a fresh descriptor must wait"
  !MAP_UPDATES | (held_count = HELD_SLOTS & fresh_present & must_hold(fresh.flow));

cover "map updates: a held descriptor is ready while a fresh one waits"
  !MAP_UPDATES | (any_held_ready() & fresh_present);

liveness "every packet leaves and the table drains"
  !fresh_present & held_count = 0 & valid_entries() = 0 & output_count = 0;
