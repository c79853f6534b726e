Model checks
============

Two parts of the PPE read shared state in one slot and write it back in a later one, so a wrong
rule there loses packets, reorders a flow or corrupts a map without failing any single-slot test.
The first is the ordering machinery at the top: the head, the in-flight table with its links and
tail bits, the held buffer, the recirculation queue, the exit after tile 3 and the output credits.
The second is the map pipeline of a tile, where an operation reads its bucket three slots before
the writes ahead of it reach the memories. We check both with explicit-state Murphi models in
model/murphi/, run by rumur (Debian package ``rumur``, version 2025.02.02) before the RTL of either
part is trusted.

``make model`` builds every configuration into build/model/ and runs it with four threads. ``make
model-faults`` builds each model again with one planted fault and passes only when the check
reports the expected failure, so each property is seen to fail on a bad design. Neither target
runs in CI. A configuration is the model file with some constants replaced, and
model/murphi/run.sh writes it out as build/model/NAME.m next to its log.

Ordering model
--------------

model/murphi/ppe_order.m describes the top as agents that exchange messages, each step being one
message taken by one agent, in any order. Time is not modelled, so every latency and every
interleaving is covered, including those the real pipeline cannot produce.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modelled as
   * - Descriptor port
     - a descriptor of either flow arrives whenever the input register is empty
   * - Register port
     - one map lookup or update of either flow at a time, raised whenever the port is idle
   * - Head
     - grants a register access, then the queue's head, then a ready held descriptor, then the
       fresh descriptor. A fresh descriptor of a flow in flight or held moves into the held buffer
   * - In-flight table
     - per entry: flow, grant order, tail bit, link, pass count, finished flag, verdict, refused
       flag
   * - Dispatch register
     - the grant writes it, and a later step copies its link into the table and the slot into the
       tiles, so an exit can free the linked entry in between (the same-cycle case)
   * - Tiles
     - a FIFO of slots, in which the map access of a pass happens as the slot leaves
   * - Exit
     - runs the pass (the program may end or go on), then recirculates, takes a credit and leaves,
       or is refused and recirculates
   * - Recirculation queue
     - a FIFO of in-flight indexes
   * - Output FIFO and verdict port
     - a FIFO of verdicts, one credit per place, emptied whenever the port is ready

A program ends after any pass or goes on, and a context that has not ended by the pass limit is
aborted. A map-updating program reads its flow's entry in its first pass and writes it in its last,
which is the read-modify-write that the held buffer protects. A read-only program reads in its
first pass. The descriptor stream never ends, so an unbounded wait shows up as a cycle in the state
graph.

The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - An in-flight entry has one owner
     - every valid entry is held by exactly one slot (dispatch, tiles or queue), a free one by none
   * - No leak, every packet leaves
     - liveness: from every reachable state a state with the table, held buffer and input empty
       can be reached
   * - Updating flows are serialized
     - no two valid entries of one flow while the program updates maps, and no packet reads its
       flow's entry while another is between its read and its write
   * - Host and packets see whole entries
     - no access of a packet or of the register port finds an entry half written
   * - Flow order
     - at the verdict port, no verdict leaves while an older packet of its flow is outstanding
   * - A finished packet keeps its verdict
     - the verdict at the port equals the verdict set when the program ended
   * - No circular wait
     - a link always names a valid, older entry of the same flow
   * - A refused context is served
     - while the oldest context refused for credit waits, younger contexts take at most 3 credits
   * - Register accesses go first
     - no slot is granted while a register access waits
   * - Unexpected messages
     - a grant into a used entry, a slot or dispatch of a free entry, a register slot without a
       request, a map write without its read, a queue or tile overflow are errors

Sizes are the smallest at which requests collide. Three entries are enough for an entry index to
be freed and reused by a younger packet of the same flow while a third packet is in flight, and
two credits leave one reserved and one free.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Design
   * - In-flight entries
     - 3
     - 48
   * - Held buffer
     - 4 (2 in the read-only run, where it is unused)
     - 4
   * - Output credits
     - 2
     - 6
   * - Pass limit
     - 2
     - ``PASS_LIMIT``, reset value 8
   * - Flows
     - 2
     - 65,536 flow hashes
   * - Register accesses outstanding
     - 1
     - 1

The bound of 3 credits is the largest count the design reaches at this size, counted from the time
a context becomes the oldest refused one. A run with the bound at 2 fails, so the bound is tight,
and the runs with the reservation removed or kept by the first refused context exceed it.

The model leaves out the abort-all bit, the drop of a register request that falls before its
grant, microcode loading and ``CONTROL.pause``, the queue bypass and all latencies (the path from
the exit to the head is a FIFO of any delay), and the verdict unit (a verdict enters the output
FIFO as its credit is taken). A flow stands for a flow hash, so two flows that collide in the hash
behave as one flow in the model and in the design alike. Each tile's map is reduced to one access
point per pass, since the order of accesses is the same in every tile.

Map pipeline model
------------------

model/murphi/ppe_map.m describes one tile's map cycle by cycle. Each step is a clock edge that
takes a new operation in stage 4, or an empty slot. The state holds every table of the pipeline:
the valid flops, a key and a value memory per way, the registers of ranks 5, 6 and 7, and the two
write-history registers behind rank 7.

.. list-table::
   :header-rows: 1

   * - Stage
     - What the model does at the edge
   * - 4
     - compares key and bucket with the operations in ranks 5, 6 and 7 and registers the match
       bits, and reads its bucket's keys (as a compare with its own key) and values before this
       edge's write lands
   * - 5
     - for each way, takes the match bit of the youngest insert into that bucket and way among
       ranks 6 and 7 and history 1 (distances 1 to 3), else the raw compare. It picks the hit way
       or the lowest invalid way and updates the valid flops at the end of the stage
   * - 6
     - takes the value of the youngest write to the same bucket and way among rank 7, history 1
       and history 2, else the raw value. It applies the update or atomic operation, and the model
       checks the result against the sequential map here
   * - 7
     - writes key and value memories, and shifts the write into history 1

Memories read the old word when read and written at one edge. A delete clears the valid flop in
stage 5 and writes nothing. The model forgets the words of a deleted entry, so a result that would
take them is reported as a read of an unknown value. The sequential map is kept in the model and
executes each operation alone, in slot order, as the operation leaves rank 6.

The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Results
     - status (found, missing, inserted, full) and old value equal the sequential map's
   * - Contents
     - whenever ranks 5 to 7 are empty, valid bits, keys and values equal the sequential map's
   * - No duplicate keys
     - no two valid ways of a bucket hold one key, counting the inserts still in ranks 6 and 7

.. list-table::
   :header-rows: 1

   * - Run
     - Buckets
     - Keys per bucket
     - Values
     - Operations
   * - ``map_base``
     - 1
     - 3
     - 0 and 1
     - lookup, update, delete
   * - ``map_base_two_buckets``
     - 2
     - 1
     - 0 and 1
     - lookup, update, delete
   * - ``map_final``
     - 1
     - 2
     - 0 and 1
     - lookup, update, delete, fetch-add, compare-exchange

Both layouts have 2 ways. Three keys in one bucket are needed to fill it and reach the bucket-full
result. Two buckets with one key each are the smallest case in which a write to one bucket can be
taken by an operation on the other. With one-bit values every atomic operation is identity,
toggle, set or clear of the old value, and fetch-add (operand 0 or 1) with compare-exchange
(operand different from the comparand) gives all four, so ``map_final`` leaves out fetch-and,
fetch-or, fetch-xor and exchange. Setting ``ALL_ATOMICS`` brings them back, and that run also
passes (3,718,440 states in 546 s), but it is over the five-minute budget and not part of ``make
model``. Two-bit values, which would tell the bitwise operations apart from the others, were not
run. The model also leaves out the register port's management slots (they enter the pipeline like
packets and are checked in the ordering model), the hash itself and the pass-level abort.

Results
-------

The figures are from one ``make model`` run with four threads, on a build machine that other jobs
were loading at the time.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``map_base``
     - 434,492
     - 21 s
     - pass
   * - ``map_base_two_buckets``
     - 92,079
     - 4 s
     - pass
   * - ``map_final``
     - 770,620
     - 46 s
     - pass
   * - ``order_read_only``
     - 5,579,325
     - 193 s
     - pass
   * - ``order_map_updates``
     - 2,073,067
     - 96 s
     - pass

Most of the ordering runs' time goes to the liveness check, which rumur settles after the search.
Cover statements in both models confirm that the interesting cases are reached in the passing
runs: an entry freed while a link to it is being written, the reservation moving to an older
context, a credit taken beside the reserved one, a register access granted ahead of a waiting
context, a full held buffer, a bucket-full update, and values forwarded from each distance. A
cover that is never hit fails the run.

Each planted fault is caught. These runs use one thread, so that the search is breadth first
and each trace is a shortest one.

.. list-table::
   :header-rows: 1

   * - Run
     - Planted fault
     - Reported
     - States
     - Time
   * - ``map_fault_distance3``
     - no forwarding from distance 3
     - two valid ways hold one key
     - 2,969
     - 0 s
   * - ``map_fault_oldest_wins``
     - the oldest pending write is taken instead of the youngest
     - two valid ways hold one key
     - 6,159
     - 1 s
   * - ``map_fault_bucket``
     - forwarding compares the way but not the bucket
     - old value differs
     - 5,810
     - 0 s
   * - ``map_fault_late_valid``
     - valid flop set by the write in rank 7
     - result status differs
     - 1,029
     - 0 s
   * - ``map_fault_no_loop``
     - stage 6 takes nothing from rank 7 (``final``)
     - old value from a word never written
     - 3,205
     - 0 s
   * - ``map_fault_lost_overwrite``
     - an overwrite reaches the value memory only through forwarding
     - drained map differs
     - 9,038
     - 1 s
   * - ``order_fault_link_race``
     - a link written in the cycle its target frees is kept
     - link to a free entry
     - 197
     - 0 s
   * - ``order_fault_link_race_drain``
     - the same, with the link check off (two entries)
     - liveness violated
     - 196,255
     - 10 s
   * - ``order_fault_link_end``
     - a link ends when the older context finishes
     - flow order
     - 3,391
     - 0 s
   * - ``order_fault_idle_passes``
     - idle passes count toward the pass limit
     - finished packet lost its verdict
     - 12,837
     - 0 s
   * - ``order_fault_no_reservation``
     - no credit reserved
     - refused context passed without bound
     - 2,094,148
     - 68 s
   * - ``order_fault_first_refused``
     - reservation kept by the first context refused
     - refused context passed without bound
     - 4,368,527
     - 136 s
   * - ``order_fault_register_priority``
     - register access waits behind recirculated contexts
     - register access passed
     - 134
     - 0 s
   * - ``order_fault_split_host_write``
     - host map update as two raw word writes
     - map access saw half an entry
     - 288
     - 0 s
   * - ``order_fault_no_held_buffer``
     - fresh descriptor of an updating flow granted while the flow is in flight
     - two packets of an updating flow in flight
     - 52
     - 0 s
   * - ``order_fault_lost_index``
     - a context that waits in the queue loses its in-flight index
     - entry without an owner
     - 327
     - 0 s

Findings and decisions
----------------------

The map pipeline as planned passes in all three configurations. Every planted fault breaks it
within five operations, and those traces become the map tests below.

The ordering rules pass with one change. The specification's Ordering and flow control section
records the first context refused for credit and keeps the reservation for it until it leaves. The
model shows that this does not bound the wait. A younger context that was refused first keeps the
reservation while the oldest one is refused, and after it leaves, other younger contexts that reach
the exit first take the free credits. At this size the oldest refused context was passed by 4
younger contexts with the bound at 3, and by 21 with the bound at 20 (trace below). With the
reservation moving to a refused context older than its holder, as the design review's case R2-5
states it, the oldest refused context is passed at most 3 times. We take the oldest rule. It needs
the exact grant order at the exit. A wrapping grant stamp cannot give it, since a context may stay
in flight while any number of others come and go. The model keeps, in each entry, the number of
older valid entries (6 bits for 48 entries), set at the grant to the number of valid entries and
decremented when an older entry frees. The exit compares this age of the refused context with the
holder's. An entry granted in the cycle that another frees must take the count after the free. The
specification's text is to be changed to match.

Writing the models needed these decisions, which the RTL must follow:

#. The head finds the link and moves the tail bit at the grant, and the table receives the link
   one cycle later. An exit that frees an entry compares its index with the link in the dispatch
   register as well as with the table's links, and clears both (review case R2-2).
#. The link ends, and the entry is freed, when the older context takes its credit at the exit. It
   does not end when the older context finishes. Ending it at the finish lets a younger packet of
   the flow leave first.
#. A context is marked refused only when it is refused for lack of credit, never while it waits
   for its link, and only a refused context can hold the reservation.
#. A held descriptor is ready when no valid entry has its flow hash and no older held descriptor
   has it either. It is compared with the table every cycle. A held buffer that stores the index
   of the matching entry instead would need the same-cycle clearing that links need.
#. Once a program has ended, the pass count stops and the verdict is kept. Only a pass that runs
   microcode can reach the pass limit. An aborted update closes its map read without a write.
#. In the map pipeline only an insert writes the key memory. An overwrite and an atomic operation
   write only the value, and a delete writes nothing. Stage 5 therefore forwards keys from inserts
   only, and must take the youngest of the three.
#. Forwarding in stages 5 and 6 compares the bucket as well as the way.
#. An update that hits and a delete both return the old value, which ``MAP_RESULT`` reports, so
   stage 6 selects the value for every operation that hits.

Counterexample traces
---------------------

The traces come from single-thread runs (breadth first, so each is a shortest one) of the fault
configurations, with the model's rule names.

Map, distance 3 removed (``map_fault_distance3``)::

   update K1 = 0        inserts into way 0, valid flop set
   empty slot
   empty slot
   update K1 = 0        raw key of way 0 not yet written, no forwarding from distance 3
   empty slot           second insert into way 1: ways 0 and 1 both hold K1

Map, valid flop set in rank 7 (``map_fault_late_valid``)::

   update K1 = 0        insert chooses way 0
   lookup K1            valid flop still clear one slot later: missing, sequential map: found

Map, stage 6 ignores rank 7 (``map_fault_no_loop``)::

   update K1 = 0        insert
   lookup K1            takes the raw word, which the insert has not written yet

Map, overwrite never written (``map_fault_lost_overwrite``)::

   update K1 = 0        insert
   update K1 = 1        overwrite, forwarded to younger operations only
   empty slot x 3       memory still holds 0, sequential map holds 1

Map, forwarding without bucket compare (``map_fault_bucket``)::

   update K1 = 0        bucket 1, way 0
   update K0 = 1        bucket 0, way 0
   lookup K1            takes 1 from the write to bucket 0 at distance 1

Ordering, link kept after its target frees (``order_fault_link_race``)::

   descriptor A (flow F) granted into entry 2, dispatched
   descriptor B (flow F) granted into entry 0, link to entry 2 found
   exit: A ends, takes a credit, entry 2 freed
   dispatch of B writes the link to entry 2, which is free

With the link check off, the next packet of flow F takes entry 2, links to B, and B's link now
names it. B and that packet each wait for the other for good, which the liveness check reports.

Ordering, link ends at the finish (``order_fault_link_end``)::

   A, B, C of flow F granted in that order, B linked to A, C linked to B
   exit: A goes on to a second pass
   exit: B ends, links to B are dropped
   exit: C ends, its link is gone, it takes a credit and leaves
   verdict port: C leaves while A and B are outstanding

Ordering, idle passes counted (``order_fault_idle_passes``)::

   A, B of flow F granted, B linked to A
   exit: A goes on (pass 1)
   exit: B ends in pass 1, waits for A
   exit: A reaches the pass limit and is aborted, leaves
   exit: B's idle pass makes its count 2, the pass limit, and B is aborted

Ordering, reservation kept by the first refused context (``order_fault_first_refused``), summarized
from a 42-step trace::

   A (flow F, the oldest) and B (flow G) in flight, two verdicts fill the output FIFO
   exit: B ends, is refused and takes the reservation
   exit: A reaches the pass limit, is refused, and B keeps the reservation
   one credit returns: B takes it and leaves                     A passed 1
   C (flow G) ends, the reservation is free, C takes a credit      A passed 2
   exit: A is refused again and now takes the reservation
   two credits return: D and E (flow G) each take the free one    A passed 3 and 4

With the oldest rule A takes the reservation from B at its first refusal, B then needs two free
credits, and A leaves at its next exit.

Directed tests
--------------

Each trace becomes a directed test of the top-level testbench. In the scenarios below, a slot is a
grant cycle of the head. When nothing recirculates, no register access waits and nothing is held,
descriptors taken at consecutive ``clk`` edges are granted in consecutive slots, and a descriptor
taken d edges after another is granted d slots after it. Their map operations in a tile are then d
slots apart. Map results are read back through ``MAP_CMD`` of tile 0 after the traffic has drained
(``STATUS.quiet`` reads 1).

``maps``: insert and update of one key at distances 1 to 4
   Load a one-pass program whose tile 0 word loads 8 bytes at offset 0 into R2 and updates the map
   with key R2 and value R1 (the packet length), and set ``R0`` to 2 for a normal verdict. With the
   map empty, take descriptor A (key K, length 100) at edge t and descriptor B (key K, length 200)
   at edge t + d, for d = 1, 2, 3 and 4 in separate runs. Then look up K (found, 200), delete K
   (found, 200) and look up K again. The second lookup must report not found. A key left in a
   second way shows up there as found with 100. This covers the distance-3 and late-valid traces.

``maps``: two inserts into one bucket
   Same program. Pick keys K1, K2, K3, K4 and K5 in one bucket (the bucket is the XOR of the key's
   nine 7-bit groups and bit 63). Take descriptors with K1 and K2 at consecutive edges, then K3,
   K4 and K5 at consecutive edges. K1 to K4 must all be found with their lengths, and K5 must not
   be found, because its update met a full bucket. Repeat with one and two idle edges between the
   descriptors.

``maps``: overwrite reaches the memory
   Same program. Take A (key K, length 100) and B (key K, length 200) at consecutive edges and let
   the traffic drain. Looking up K must give 200. An overwrite that is only forwarded leaves 100
   in the memory.

``maps`` (final): fetch-add chains at distances 1 to 4
   Insert K = 0 and K' = 100 through the register port, with K and K' in different buckets. Load a
   one-pass program whose tile 0 word loads the key from offset 0 into R2, sets R3 to 1 and does a
   fetch-add on key R2 with operand R3 into R1, so that ``vout_queue`` shows the old value. Take 8
   descriptors of key K at edges t, t+1, t+2, t+4, t+7, t+11, t+12 and t+13, which puts the
   fetch-adds at distances 1, 2, 3 and 4. The verdicts must show 0 to 7 in order, and K must read
   8 afterwards. Then take K' at edge u and K at edge u + 1 (both in way 0 of their buckets). K must
   show 8 and K' 100. A wrong bucket compare gives K the value 101.

``maps`` (base): lookup behind an update
   Load a two-pass program whose first pass updates key R2 with R1 and whose second pass looks up
   key R2 into R1 in tile 0. Measure the loop L with one packet (its second pass follows its grant
   by L slots, which is fixed while nothing competes). Take A (key K, length 100), then B (key K,
   length 200) L − d edges after A, for d = 1 to 4. A's ``vout_queue`` must show 200, the value
   that B wrote d slots before A's lookup.

``order``: link written in the cycle its target frees
   Read-only program of one pass, ``CONTROL.map_updates`` clear, empty table. Take A of flow F at
   edge a and B of flow F at edge b, then C of flow F at edge b + 1. B's grant must fall in the
   cycle in which A takes its credit and leaves tile 3, which is five cycles before A's verdict is
   offered at ``vout``. By the latency table that is near b = a + 30, so sweep b − a from 25 to 35.
   With the table's lowest-free allocation C then takes A's entry. If the table allocates otherwise, sweep also the
   number of other-flow packets granted before A, from 0 to 47. In every run the verdicts leave as
   A, B, C, and ``STATUS.quiet`` reads 1 within 100 cycles of C's verdict.

``order``: younger packet of a flow ends first
   Read-only program whose pass count comes from a header byte (two passes when it is 1, else one).
   Take A (flow F, two passes), then B and C (flow F, one pass) at consecutive edges, and hold
   ``vout_ready`` low from before A's verdict could leave until 100 cycles after C was taken. The
   verdicts must leave as A, B, C. Repeat with ``vout_ready`` high throughout.

``backpressure``: idle passes and the pass limit
   ``PASS_LIMIT`` = 2, the read-only program above. Take A (flow F, two passes) and then B (flow F,
   one pass). B ends in its first pass and goes round again while A runs its second pass. Repeat
   with ``vout_ready`` held low for 200 cycles from A's descriptor. Both verdicts must carry their
   program's action and neither may count in ``ABORTS``.

``backpressure``: the oldest refused packet is served
   Read-only program of one pass, 48 flows. Keep descriptors offered every cycle and drive
   ``vout_ready`` high one cycle in five. Record for each verdict the number of verdicts of
   packets taken after it that left before it. With the oldest-first reservation the count stays
   bounded over a run of 100,000 cycles, and no descriptor waits more than 400 cycles for its
   verdict (48 verdicts at one in five cycles plus two loops). A first-refused reservation lets
   the count grow with the length of the run.

``order``: held flow with a per-flow counter
   ``CONTROL.map_updates`` set. A two-pass program keeps a counter per flow in tile 0. The first
   pass looks up the flow hash (R2) into R1, the second adds 1 to R1 and updates the entry, and
   ``vout_queue`` shows R1. Take F, F, G, F, G, F at consecutive edges. The verdicts of F must show
   1, 2, 3 and 4 and those of G 1 and 2, each flow in order, and G's first verdict must leave
   before F's second. Afterwards the counters read 4 and 2. Without the held buffer two packets of
   F read the same count.

``csr``: register access under back-pressure
   Hold ``vout_ready`` low with 48 packets in flight, all circulating as idle passes, and read
   ``STATUS`` through the register port. The read must complete within 60 ``clk`` cycles plus the
   crossing and show 48 in flight.

``maps``: host update racing packet lookups
   Insert K = 0x0AAA through the register port. Run a one-pass program that looks up key K every
   cycle, with the result in ``vout_queue`` and the found flag in ``vout_action``, and meanwhile
   update K alternately to 0x0BBB and 0x0AAA through the register port 20 times, then delete it and
   insert it again 20 times. Every verdict must show either not found (only while K is deleted) or
   found with 0xAAA or 0xBBB, and ``MAP_RESULT`` of each command must be the value that the
   previous command left.

``backpressure``: queue at its deepest
   48 packets in flight with ``vout_ready`` low until the recirculation queue holds its most
   contexts, then high. Every verdict must be exact and ``STATUS`` must return to 0 in flight with
   ``quiet`` set.
