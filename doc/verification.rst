PPE verification
================

The top-level testbench drives the PPE only through its ports and checks every verdict and every
register read against a reference model written from the PPE interface specification. It was
written from that document alone, without the RTL's internals, and it is the bench that the
sign-off command builds and runs on the RTL, the netlists and the mutants.

How the bench works
-------------------

The reference model (``model/ppe_model_pkg.sv``) is a package of classes. ``ppe_parse`` does the
header extraction, with the flow hash and the sum of the IPv4 header words past the window.
``ppe_word`` assembles microcode words from their fields. ``ppe_map`` is one tile's 4-way map, and
``ppe_model`` runs a packet pass by pass on the four maps and forms the verdict with the checksum
rewrite. It also answers register-port map commands. The model knows nothing of timing: a packet
runs whole, or pass by pass in an order that the test gives it.

The bench (``tb/ppe_tb.sv`` with ``tb/ppe_tb_stimulus.svh`` and ``tb/ppe_tb_tests.svh``) is a class,
``ppe_bench``, that reaches the design through a virtual interface. Its methods are not inlined by the
simulator, which keeps the build near 40 s. The module ``ppe_tb`` holds the clocks, the design as
``dut`` and a few processes that call the class at each edge. The resets are copied into the
module's own variables before they reach the design, because the simulator's scheduler does not
settle when a class drives an asynchronous reset through the interface.

Every descriptor gets a unique handle. When the design takes it, the bench records the cycle, files
the handle under its flow hash, and in most tests runs the model on it at once, in arrival order.
When a verdict is taken the bench finds the packet by its handle, checks that no older packet of the
same flow is still waiting, and compares action, queue, length, handle and all 64 header bytes with
the model. Where packets of different flows meet on one map entry, arrival order is not enough, so
those tests keep the verdicts and check them afterwards against the model run in slot order.

A register model shadows every register. Map commands go through it to the model's maps, so the
status and result of each command are compared exactly. Reads taken while packets move are held to
what can have moved meanwhile (``VERDICTS`` and ``ABORTS`` between their values at the request and at
the acknowledgement, ``STATUS`` within its field ranges with ``quiet`` matching the count).

The runs pass ``+test=NAME`` and, for the random runs, ``+seed=N``. The sign-off command adds
``+period_ns=0.840`` for ``clk``. ``csr_clk`` runs at 5.0 ns with a start phase taken from the seed
and plus or minus 2 ps of jitter on each half period, so its edges sweep across ``clk``. The bench
uses a random generator of its own, seeded by ``+seed``, so a run repeats exactly whatever the
simulator's seed. While ``desc_valid`` or ``csr_req`` is low, the other inputs of that interface
carry random values, and a read carries random write data. ``tb/run.sh NAME`` (or ``all``) builds
the bench as the sign-off command does, in ``build/tb``, and runs it. ``BENCH_BUILD`` moves the
build, ``BENCH_JOBS`` sets the threads of the simulator's build (4 unless given), and
``FILE_LIST`` names another list of RTL files, such as that of a patched copy.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Specification rule
   * - ``desc_ready`` and ``vout_valid`` low at every ``clk`` edge in core reset, 1 ps after ``rst_n``
       falls, and never rising in core reset
     - Resets: low from the very edge at which ``rst_n`` falls
   * - ``csr_ack`` low at every ``csr_clk`` edge while either reset is low, 1 ps after either falls,
       and never rising in a reset
     - Resets: ``csr_ack`` low while either reset is low
   * - ``desc_ready`` high within 8 cycles after ``rst_n`` rises
     - Resets
   * - A verdict offered with ``vout_ready`` low stays valid and unchanged until taken
     - Descriptors and verdicts
   * - Every verdict belongs to a descriptor in flight, none twice, and none overtakes an older
       packet of its flow
     - Descriptors and verdicts, Program passes and verdict order
   * - Every field of every verdict equals the model's
     - Descriptors and verdicts, Header extraction, Context and program, Maps
   * - ``csr_ack`` rises only with ``csr_req`` high, falls only after ``csr_req`` falls (or in a
       reset), and within 16 cycles of it. ``csr_rdata`` holds while ``csr_ack`` is high
     - Register port
   * - Every access is acknowledged within 30 ``csr_clk`` cycles of its request, or of the end of a
       core reset
     - Register port: about 60 ``clk`` cycles plus the crossing, whatever the traffic
   * - Every descriptor gets its verdict before the test moves on, and the run ends before its
       watchdog (100 to 400 us of simulated time)
     - Program passes and verdict order: every packet leaves in bounded time
   * - Descriptors taken and not yet returned never exceed 51
     - In-flight and queue bounds of the design specification: at most 35 packets in flight

The 30-cycle bound is 150 ns. 60 ``clk`` cycles take 50 ns and the two crossings about 10
``csr_clk`` cycles (50 ns), so the bound leaves half as much again for the word "about".

The in-flight check is the only one taken from the design specification rather than the interface.
The bench cannot see the table, so it counts descriptors taken and not yet returned. Of those,
at most 9 can wait ahead of the grant (the input and extractor registers, three in the fresh buffer
and four held) and at most 7 behind the release, one for each output credit. The rest are in the
table, so a count above 35 + 9 + 7 = 51 proves more than 35 in flight. The count is a lower bound
of the table's, so the check can never fire on a design that keeps the bound, but it misses an
excess while the buffers on either side are not full. It reports once per run, and the run's log
gives the highest count seen.

Runs and tests
--------------

Findings are those of the design review table.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Tests and what they check
     - Finding
     - Specification
   * - ``workload``
     - 6,000 minimum frames (64-byte IPv4/UDP) over 4,096 flows, ``desc_valid`` always high and
       ``vout_ready`` high, ``CONTROL.map_updates`` set. A two-pass per-flow counter: pass 1 looks up
       the flow's hash on tile 0, adds 1 and decrements the TTL; pass 2 writes the count back and
       stores it as the IPv4 identification. Flows with hash bits 6:4 clear (512 of them) are counted,
       four to each bucket, so inserts never depend on order. Every verdict is checked, then 20
       counters are read through ``MAP_CMD`` lookups, then ``VERDICTS``, ``ABORTS`` and ``STATUS``.
       Prints ``FIGURE mpps``, the rate between verdicts 1,000 and 5,000 scaled to 1.19 GHz.
     - 1
     - Ordering and throughput
   * - ``maps``
     - The loop from one grant to the next is measured from the latencies of one and three passes (and
       the one-pass latency held to 44 cycles). Script packets then carry key, value and an enable per
       pass for a lookup, update and delete on tile 2, and pairs of packets are placed so that their
       operations meet at distances 1 to 4 slots, and at -1: update then lookup (the entry in each of
       the four ways in turn), insert then lookup, delete then lookup, two inserts of different keys
       into an empty bucket, two updates of one entry, an insert right behind a delete in a full bucket,
       insert then delete, an insert beside a lookup of a neighbour, delete then update, and update and
       delete before a lookup. The model runs the passes in slot order, and every key is looked up
       afterwards and the bucket filled to show how much room is left. On tiles 0, 1 and 3 a second
       script keys the map on the flow hash and takes value and enables from the length: insert then
       lookup, update then lookup and two inserts into one bucket at distances 1 to 4, and delete then
       lookup at distances 1 and 3. In the final revision, 120 fetch-adds on one entry, the first 40 in
       consecutive slots, must each return the sum of those before it. Then 1,200 lookups race five host
       updates and deletes of their two keys: each lookup must see the entries left by some prefix of
       the host commands, never a torn value, the prefix never shrinking. Then 1,000 inserts into one
       bucket race seven host commands: the commands are placed among the packets in every way their
       timing allows, and one placement must explain every packet's flag, every host status and result,
       and the final contents.
     - 2, 5, R2-1
     - Maps
   * - ``order``
     - A held flow passed by 20 others, with a never-ending program and ``PASS_LIMIT`` 40, so that
       ``STATUS`` must read 21 in flight and 2 held, then six of one flow, which fill the held buffer (4
       held, 1 in flight). The same with two-pass counting packets in three rounds, where no other flow
       may wait behind the held one. Packets of one, two and four passes in turn, of two or three flows,
       with ``vout_ready`` low for hundreds of cycles and then high for 1 to 6 (read-only programs,
       ``map_updates`` clear). Entry reuse: A waits for a credit, B of its flow starts a 30-pass
       program, A leaves, C of the flow takes a freed entry; verdicts A, B, C in order, three times with
       6 to 8 fillers. The youngest link: A waits for a credit, B runs long, C of one pass arrives while
       A still waits, and must leave after B, not after A, once with A in a lower entry than B and once,
       likely, in a higher one. One flow of one-pass packets at full rate must exceed 500 Mpps.
     - 1, 4, R2-2, R2-3
     - Program passes and verdict order
   * - ``backpressure``
     - 80 two-pass descriptors with ``vout_ready`` low, then 80 reads of core registers while every
       slot of the loop is taken, then release: all verdicts exact and ``STATUS`` quiet. 500 one-pass
       packets with ``vout_ready`` high one cycle in five: each must leave within 44 + (48 + 6 + 4) x
       40 = 2,364 cycles, that is one loop for each packet that can be ahead of it. Two-pass packets
       under ``PASS_LIMIT`` 4 circulating idle for 400 cycles keep their own verdicts. Oldest first:
       40 two-pass packets of different flows wait with ``vout_ready`` low, then ``vout_ready`` is
       high one cycle in 120, so verdict space frees one slot at a time and the verdicts must leave
       in arrival order. The 26th packet comes four cycles after the 25 before it and the last 14
       come later, so these fill the ring slots in that gap and meet the reservation before the
       older packet does.
     - 7, 9, R2-4, R2-5
     - Program passes and verdict order
   * - ``abort``
     - A never-ending program at ``PASS_LIMIT`` 0, 1, 2, 5 and 8: aborted verdicts, and counters that
       show the writes of every pass up to the limit and none after. An atomic opcode between map
       updates, and an exchange in the second pass after an update in the first: in the base revision
       the packet aborts, the word's header store is suppressed and the maps are unchanged from there
       on. ``abort_all`` set before the grant (no map writes, no stores), set while finished packets
       wait for credit (they keep their verdicts), and set and cleared under traffic (each packet
       normal or aborted, the aborted ones in one run of arrival order). ``ABORTS`` checked after each.
     - 8
     - Program passes and verdict order
   * - ``checksum``
     - IPv4 with IHL 5, 6, 10, 12 and 15, UDP, TCP and ICMP, with 0, 1 and 2 VLAN tags; wrong received
       checksums; IPv6, ARP and other types, and type 0x0800 with a bad version or IHL. Three programs:
       a TTL decrement with identification and address stores, a store of the parse word, flow hash
       and length into the header, and no store. Besides the model, the whole IPv4 header (bytes past
       the window taken from the frame) must sum as before the rewrite, so a right checksum stays
       right and a wrong one stays wrong by the same amount. Headers without a store leave unchanged.
       Then fifteen one-pass programs put every ALU opcode on every tile, with each kind of source
       and some predicates, and store each tile's result into the header at each kind of base (a
       compare's by its flag).
     - R2-6
     - Header extraction, Context and program
   * - ``csr``
     - Reset values of every register and of ten unlisted addresses (one of them an alias of
       ``CONTROL`` under a 12-bit decode), read-back of every RW register with address bits 1:0 set,
       writes to read-only and unlisted addresses ignored. Microcode written and read back on all
       four tiles. Map commands on every tile: lookup and delete of an absent key, insert, overwrite,
       a full bucket, delete, and a ``MAP_CMD`` of operation 0 that must leave the status and result.
       Register reads and map lookups every few hundred cycles while ``vout_ready`` is held low for
       10,000 cycles under traffic.
     - 7
     - Register port
   * - ``reset_core``
     - Packets write one entry into every bucket of every tile's map and read all of them back; after a
       core reset they find none. ``rst_n`` alone for 16 to 36 cycles in mid-traffic, three times
       (verdicts waiting, in flight and being offered are all dropped, maps emptied). ``rst_n`` in each
       of 16 ``csr_clk`` cycles of a read of ``ID``, a write of ``PASS_LIMIT`` and a ``MAP_CMD`` update:
       the access completes, the read returns ``ID``, and an access acknowledged after the reset has
       taken effect after it (for the map command its result is that of an empty map). A verdict pending
       and a descriptor offered at the reset, the descriptor taken after it, and a read in the first
       ``csr_clk`` cycle after it. Microcode is kept through the resets.
     - 6
     - Resets
   * - ``reset_csr``
     - ``csr_rst_n`` alone in mid-traffic, three times: every verdict exact, the port's registers
       back to 0, the core's kept, a read in the first ``csr_clk`` cycle after. ``csr_rst_n`` in each
       of 14 cycles of a ``STATUS`` read, a ``PASS_LIMIT`` write and a ``MAP_CMD`` update: the
       request is dropped, the next access works, and a cut write or command either took effect or
       did not.
     - 7
     - Resets
   * - ``reset_min``
     - 36 rounds from random traffic and register activity of random length: ``rst_n`` for exactly
       16 ``clk`` cycles, ``csr_rst_n`` for exactly 4 ``csr_clk`` cycles, or both overlapping,
       started in each of the first 12 ``csr_clk`` cycles of a ``PASS_LIMIT`` write. Afterwards the
       registers, the counters and every verdict are checked.
     - 6
     - Resets
   * - ``random``, ``+seed=1`` and ``+seed=2``
     - Four phases each, with a random program of one to three passes at random addresses (some
       loop until ``PASS_LIMIT``), random ``PASS_LIMIT`` and ``START_ADDR``, random flows of every
       frame kind, random ``vout_ready`` patterns and register reads under traffic. A program that
       writes maps keys every write on the packet's own flow hash and runs with ``map_updates``
       set, and the flows are chosen so that no bucket overflows, which keeps the outcome free of
       the order between flows. In the base revision some words hold an atomic opcode. After each
       phase every flow's key is looked up on all four tiles.
     - all
     - Context and program

Results
-------

All twelve runs pass on the RTL of the base revision, as the sign-off command runs them
(``signoff run signoff/ppe.toml --only design,bench``: design 14 of 14 items, bench 16 of 16). Times
are the simulator's processor seconds of each run in that check, on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - Run
     - Result
     - Time (s)
     - Notes
   * - ``workload``
     - pass
     - 1.3
     - ``FIGURE mpps 595.4``: 4,000 verdicts in 7,995 cycles
   * - ``maps``
     - pass
     - 6.5
     - loop of 33 cycles, one pass in 40 cycles
   * - ``order``
     - pass
     - 2.1
     - one flow of one-pass packets at 1,190 Mpps
   * - ``backpressure``
     - pass
     - 1.0
     - ``STATUS`` reads 33 in flight with every slot of the loop taken
   * - ``abort``
     - pass
     - 1.9
     -
   * - ``checksum``
     - pass
     - 1.2
     -
   * - ``csr``
     - pass
     - 3.0
     -
   * - ``reset_core``
     - pass
     - 1.8
     -
   * - ``reset_csr``
     - pass
     - 1.8
     -
   * - ``reset_min``
     - pass
     - 2.0
     -
   * - ``random``, seed 1
     - pass
     - 2.7
     -
   * - ``random``, seed 2
     - pass
     - 2.8
     -

The sign-off command counts 28.1 s for the twelve runs, measured while the machine carried a load
of about 10. The oldest-first test adds 5,200 cycles to ``backpressure``, about 0.35 s. Two passes
for each packet allow one descriptor every two cycles at most, 595.0 Mpps at 1.19 GHz, and the
design reaches it. The figure counts the cycles between two verdicts, and a few cycles of jitter at
either end move it by about 0.1, which is why it can read a little above 595.0. With seeds 2 to 7 it
reads 595.4 or 595.5.

Besides the twelve runs, every test passed with seeds 3 to 5 and the random test with seeds 10 to
39. The final revision, built from the base RTL with its patch, passes every test too (``ID`` reads
0x50504501, atomics included, and the random test with seeds 1 to 12). The checks were seen to fail
when the model was altered (two ALU operations per word instead of one, or bit 63 of a key left out of
its bucket).
The ``backpressure`` run with the oldest-first test passes with seeds 1 to 20, and on the final
revision.

Mutants
~~~~~~~

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control logic in a
netlist that it elaborates from the base RTL, and runs the twelve runs on each. The RTL's own
assertions are not in that netlist, so only the bench's checks count. Before the oldest-first test it caught 27
of 30 (90%, the bar is 85%) and 17 of 20 in control logic (85%, the bar is 70%). With it the same
draw gives 27 of 30 (90%) and 18 of 20 (90%).

Each survivor was applied by hand to a copy of the RTL and run with the bench, with the assertions
switched off as in the netlist, and survived all twelve runs. The netlist keeps one copy of the
in-flight table's logic for each entry, so four of them act on a single entry.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Result
   * - 6
     - In-flight table: the tail bit of entry 37 stays set when a new packet links to it
     - Equivalent, entry 37 is never used (below)
   * - 16
     - Dispatch: a recirculated packet's meta word takes bits 21:16 (tile select and bits 1:0 of the
       command operation) from the grant register instead of 0
     - Equivalent. The grant register's tile select is 0 for every slot that is not a register-port
       command, and the tiles read the operation only in map and microcode command slots. The
       recirculation queue does not keep the meta word
   * - 31
     - In-flight table: the exit's write-back never sets the done flag of entry 39
     - Equivalent, entry 39 is never used
   * - 91 (control)
     - In-flight table: the age rank of entry 25 is never lowered when an older entry frees
     - Killed by the oldest-first test in ``backpressure``. The 26th packet takes entry 25 and keeps
       a rank of 25, so it cannot take the reservation from one of the younger packets, and that one
       leaves first. ``tb/run.sh`` also stops it, on the in-flight table's assertion that the
       released rank equals the entry's
   * - 104 (control)
     - In-flight table: entry 39 takes its next address from the exit's write-back instead of
       ``START_ADDR`` when it is allocated
     - Equivalent, entry 39 is never used
   * - 106 (control)
     - Register port: the first stage of the request synchronizer in the ``clk`` domain has no reset
     - Remains. The flop goes on sampling the request during a core reset, so a request pending
       through the reset reaches the core one ``clk`` edge after the release instead of two. The
       access is the same and still follows the reset. Only its acknowledgement can come one
       ``csr_clk`` cycle earlier, and a map command's slot one ``clk`` cycle earlier. The
       specification bounds the acknowledgement from above only and lets a map command fall anywhere
       in slot order, so no check written from it can tell the two apart
   * - 29
     - Tile 3: bit 1 of the store base read as 0 where the base is compared with L3
     - Proved equivalent by the check itself, because base ``len`` stores nothing
   * - 25
     - Tile 1: bit 12 of ``r1_meta`` inverted at the microcode memory's address pin
     - Equivalent. The microcode memory has one port, and its address is ``r1_meta``'s address
       field for writes, read-backs and packet fetches alike (``rtl/ppe_tile.sv``), so the words
       are stored in another order and read back unchanged. Reported as a survivor in the top's
       sign-off run of commit 15b7721; the runs of commits 791e985 and 9330d99 noted a mutant 25 as
       set aside by the check's rule for RAM pins and the order of words, and redrawn. The run of
       commit 9330d99 reported the same survivors as above otherwise (6, 16, 29, 104, 106). The
       ``make signoff`` of commit ed8f696 set mutant 25 aside in the same way and reported
       survivors 6, 16, 31, 104 and 106

Entries 35 to 47 of the in-flight table are never allocated, as the design specification derives
(In-flight and queue bounds) and the measurement below confirms. No test can reach the logic of
those entries, so mutants 6, 31 and 104 change nothing at the ports.

In-flight and queue bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs were made at commit 1772a4e with ``BENCH_JOBS=2`` (the simulator's build on two
threads). ``BENCH_JOBS=2 tb/run.sh all`` passes all twelve runs with the in-flight check in place.
The highest count of descriptors taken and not returned, against the check's limit of 51, was 47
in ``csr``, 45 in ``backpressure`` and the three reset runs, 42 in ``workload``, 41 in ``maps`` and
``random`` with seed 2, 40 in ``order``, ``abort`` and ``checksum``, and 34 in ``random`` with seed 1.

``BENCH_JOBS=2 make bench-bound-fault`` builds the bench on a copy of the RTL with
``tests/cases/inflight_bound_broken.patch``, a deliberate bug by which the head grants new packets
ahead of the recirculating candidate, and runs ``workload``. It passes because the bench fails on
the in-flight check alone (about 65 s):

.. code-block:: text

   PASS bench-bound-fault: the check failed as it must:
   FAIL in-flight bound: 52 descriptors taken and not returned, so at least 36 in flight, over 35

With the same bug all twelve runs were made too. Six fail (``workload``, ``backpressure``,
``csr`` and the three reset runs), each with the in-flight check as its only error, and the other
six pass.

The table and queue figures come from ``tb/run.sh all`` on copies of the RTL with two monitors
added, which were not kept: one in the in-flight table recording its count and the highest entry
allocated, and one in the recirculation queue recording the contexts in its memory and prefetch
register, with the candidate register, and in cycles with the candidate register empty.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Quantity
     - Bound
     - Highest
     - Where
   * - Packets in flight
     - 35
     - 35
     - ``csr`` (entry 34). ``random`` seed 2 reaches 34, the others 33 or less
   * - Queue memory and prefetch register, candidate register empty
     - 2
     - 2
     - ``csr`` and ``random`` seed 2. The others 0
   * - Queue memory and prefetch register
     - 3
     - 3
     - ``csr``. ``random`` seed 2 reaches 2
   * - Queue memory, prefetch and candidate registers
     - 4
     - 4
     - ``csr``. ``random`` seed 2 reaches 3

With the deliberate bug the table reaches all 48 entries in the six failing runs and the queue
holds up to 17 contexts with its candidate register (``csr``), while the six passing runs stay at
30 or fewer in flight. So the check missed no run in which the bound was broken.

Final revision
--------------

The final revision's bench and model are the base ones with the patch ``eco/final_bench.patch``,
which ``eco/apply.sh final`` applies after the RTL patch. ``make final-source`` writes the final RTL,
macros, bench and model into ``build/final-source``, and the final tile's and top's design
descriptions name that copy. The base bench and model are unchanged, so the base runs above still
judge the base RTL.

The patch makes these changes:

* The model aborts a packet on map opcodes 14 and 15 in the final revision as well, as the interface
  specification requires. It used to let them pass there. No base test met this, because the random
  test draws opcodes 8 to 15 only in the base revision.
* A new test, ``atomics``, described below.
* ``reset_core`` fills every bucket of every tile after a core reset. Five keys of each bucket are
  inserted on all four tiles and then looked up, so the first four must be there and the fifth must
  have found its bucket full. A second core reset must then empty the full maps.
* ``+test`` takes several test names with commas between them. They run one after another in one
  simulation, with the sum of their watchdog budgets.
* Random waits keep 0.5% of their span clear of either clock edge, and the gating checks at a clock
  edge leave a reset that falls in that very time step to the check 1 ps after the fall. A random wait
  of 0.8402 ns had put ``rst_n``'s fall on a ``clk`` edge at the simulator's 1 ps resolution, and
  ``reset_core`` then failed in the sign-off command's coverage build while the plain build passed.
  The base bench has the same race, which its own runs do not happen to hit.

The sign-off command allows twelve runs, so ``reset_csr`` and ``reset_min`` share one run
(``+test=reset_csr,reset_min``) and ``atomics`` takes the twelfth. We chose these two because both
reset the register port and check the registers and verdicts after it, which is logic outside the
tile, and because together they take no longer than apart (58 us of simulated time). Every base test
still runs in the final set.

The atomics test
~~~~~~~~~~~~~~~~

Apart from its last part, which visits every tile, the test runs four programs of four passes on
tile 2's map, with the flow hash as key, bytes 16 to 23 of the frame as operand and bytes 24 to 31
as comparand. Pass p runs its map opcode when bit 12+p of the length is set, records the map flag in
bit p of R1 (the verdict's queue) and stores the destination register, the old value, at byte 32+8p.
The passes run update, delete and two atomics, or update and three atomics, so that every atomic
meets inserts and deletes. Two of the programs write the comparand in the map tile's own ALU step
and two of them two tiles earlier. From the latencies of one and four passes the test measures the
loop (33 cycles), and it plans every map operation into a slot of its own. A descriptor that is not
taken in its planned cycle fails the test, and the model runs the passes in slot order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - What it checks
   * - Every cycle, one operation
     - Each of the six atomics in 30 consecutive slots on one entry, after an insert two slots ahead
       and before a read-back that changes nothing. Every old value and flag is in a verdict, and the
       final value is read through ``MAP_CMD``. Fetch-add operands include all ones, so that carries
       cross every bit. Compare-exchange gets the entry's value as comparand half the time, else a
       word one bit off or unrelated.
   * - Every cycle, mixed
     - Each program twice, 30 consecutive slots on three keys of one bucket (one of them absent at
       first) with a random pass in each, so updates, deletes and atomics of different kinds follow
       each other on one entry.
   * - Beside inserts and deletes
     - For each atomic and each distance of 1 to 4 slots, one bucket: an insert then the atomic on
       that key, into each of the four ways in turn, the atomic then a delete, the atomic on an absent
       key then its insert, a delete then the atomic, an atomic on a neighbour beside an insert or
       delete, and an insert into the full bucket. Read-backs follow.
   * - Register port among atomics
     - Eight commands (updates, deletes and a lookup) on the entry of 160 one-pass fetch-adds or
       exchanges, one in every slot, which return the value before them. The command must fit one
       place among the packets, after those taken more than 12 cycles before its request and before
       those taken once ``csr_ack`` rose, such that every packet's verdict, the command's
       ``MAP_STATUS`` and ``MAP_RESULT`` and the entries afterwards all follow that order.
   * - Reserved opcodes
     - Opcode 14 with predicate never, opcode 15 with its predicate false and true: the packet aborts,
       the word's store and later map operations are dropped, an insert before it stays. Opcodes 4 to
       7 change neither flag nor destination.
   * - Compare-exchange on every tile
     - A three-pass program per tile: tiles 0 and 1 load operand and comparand, the tile under test
       runs compare-exchange, and the old value is stored at byte 32. Four entries are inserted
       through ``MAP_CMD`` with values v, ~v, w and ~w. The first two take 64 comparands each, one
       bit off their value, which all fail and so may run in any order. Then every entry succeeds
       once with its own value and fails once against its complement, so every comparand bit is
       matched both as 0 and as 1 on every tile. The entries are read back after each burst.

At the end the test requires that each atomic ran in the slot right behind another operation on its
entry and that compare-exchange both succeeded and failed on an entry it found. In the run of commit
d17d532 below, the six atomics (fetch-add, and, or, xor, exchange, compare-exchange) found their entries 101,
95, 98, 112, 86 and 115 times, and ran right behind another operation on the same entry 39, 40, 35, 41,
34 and 43 times. Compare-exchange succeeded 56 times and failed 59 times. The eight commands fell after
15 to 58 of their 160 packets.

Results of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ppe_tile_final.toml --only design,bench,coverage,mutants -j 4 --out
build/so-final-bench`` on commit d17d532, after ``make final-source``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, all twelve runs (``FIGURE mpps 595.4``), 26.2 s of simulation in all with the machine
       at a load of about 20 (22.9 s in the run of commit 9cac6ac)
   * - coverage
     - pass, lines 100% (340 of 340), branches 100% (127 of 127) of the final tile's RTL
   * - mutants
     - pass, 29 of 30 over all modules (96.7%, the bar is 85%) and 17 of 20 in control logic
       (85%, the bar is 70%), 3 more in control logic proved equivalent by the check and redrawn

The first run of the same command, on commit 8ee1ac7 before the pair and fill tests above, had
passed with 27 of 30 and 17 of 20. Its survivors 12 and 23 were then answered with tests:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Result
   * - 12
     - Map: one bucket's reset leaves way 2 valid
     - Killed by the fill after a core reset in ``reset_core``. The bucket then takes three new keys,
       so the fourth lookup fails. Seen by hand on bucket 37
   * - 23
     - Map: an insert into way 2 three slots ahead does not stand in for the stale key word
     - Killed by the pairs in ``atomics``, whose atomic three slots behind an insert into way 2 then
       finds nothing. Seen by hand
   * - 1
     - Map: way 0's key memory is written on the falling edge
     - Remains, equivalent. The word changes half a cycle early, so only a read at the next rising
       edge of the same bucket sees it, and that read belongs to the operation three slots behind the
       insert, whose compare for that way takes the key match registered in stage 4 instead of the
       word
   * - 98 (control)
     - Tile: the stage-4 comparand select loads in every cycle, not only for a valid slot
     - Remains, equivalent. An empty slot's select reaches the map only with its request low, so no
       value is written. The check proved the same mutant on the register select (96) equivalent
   * - 101 (control)
     - Map: an update that finds a full bucket still counts as an insert
     - Remains, equivalent. A full bucket has no free way, so that insert writes no key, no value
       and no valid bit, and stands in for no later compare
   * - 106 (control)
     - Tile: the microcode memory reads in every cycle
     - Remains, equivalent. Stage 2 decodes the word only for a packet or a microcode read, which
       read it anyway; other slots ignore it

The runs of commits 9cac6ac and d17d532 left the same four. The check could not finish its proof on
them in the tile's netlist.

The top's mutant check draws over every instance of the top, the four tiles included, and on the
sign-off run of commit 48706b4 it caught 25 of 30 and 18 of 20 in control logic. Beside 6, 16, 104
and 106 of the base top (Mutants above), it left 20 (tile 3's compare-exchange always writes), 21
(bit 41 of tile 1's comparand lost) and 29. Compare-exchange had run on tile 2's map alone, so the
part on every tile was added to the atomics test. ``signoff run signoff/ppe_final.toml --only
mutants -j 3 --out build/so-mut`` on commit 313f673, after ``make final-source``, passed with 27 of
30 (90%) and 18 of 20 (90%) in control logic, mutants 20 and 21 caught by ``atomics`` and mutant 25
set aside and redrawn as before. Mutant 29 is the base top's and stays. A base ``len`` store has no
byte enables, so the store offset that the mutant changes reaches no output, but the check's proof
does not finish on the final top. The design and bench checks of both final configurations passed on
the same commit, the twelve runs of the top taking 24.0 s of simulation in all (``atomics`` 2.5 s,
against 1.6 s before).

The whole final top's sign-off with the release bars, in ``make signoff REV=final RELEASE=1`` from a
clean checkout of commit e0e68ab (record "Release 1.0"), drew the same way and passed with 27 of 30
and 18 of 20: survivors 6, 16 and 31, and 104 and 106 in control logic, as in the base top's draw;
mutant 29 was proved equivalent by the check in that run, and mutant 25 set aside and redrawn. The
final tile's run gave 29 of 30 and 17 of 20 with the survivors 1, 98, 101 and 106 above.

The atomics run was seen to fail on five planted faults (``make check-bench-faults``, which applies
each ``tests/cases/atomics_*.patch`` to a copy of ``build/final-source``, commit d17d532):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - First error
   * - Distance-1 forwarding takes history 1 instead of rank 7
     - the old value at byte 48 reads 0, expected the value written one slot before
   * - Fetch-add without the carry from bit 31 into bit 32
     - one byte of a returned old value is one too low
   * - Compare-exchange compares bits 31:0 only
     - the old value that the next compare-exchange returns, after one whose comparand was one bit
       off in the high word wrongly wrote
   * - Opcode 15 does not abort
     - the packet leaves with its queue and stores instead of aborted
   * - The model's compare-exchange always writes (the bench, not the RTL, is wrong)
     - old values of later operations differ from the model's

Limits
------

These cases are not checked, or checked less than the rest:

* The in-flight table never holds more than 35 packets and the recirculation queue never more than
  four contexts, so a full table of 48 and a deep queue are not reached. The backpressure test fills
  the loop with ``vout_ready`` low (``STATUS`` reads 33) and checks only that every verdict is exact
  afterwards.
* The in-flight check sees an excess only while the buffers ahead of the grant and behind the release
  are full, and the queue bounds cannot be checked at the ports at all (design specification,
  In-flight and queue bounds). The queue's figures come from the monitored copy above, not from a
  check that runs every time.
* The final revision's sign-off above covers design, bench, coverage and mutants of the tile, and
  design, bench and mutants of the top (``signoff/ppe_final.toml``). Its gate-level runs were not run
  here.
* The atomics test keys its map operations on 16-bit flow hashes. Atomics on 64-bit keys run only in
  the ``maps`` run's fetch-adds.
* A register-port command among atomics is held behind the packets taken more than 12 cycles before
  the bench raised its request, which is looser than the rise of ``csr_req`` that the specification
  names. The fetch-adds and exchanges around it still fix its place to one packet.
* Gate-level runs were not made here. They are the sign-off command's, from the synthesized and the
  final netlists.
* Changing ``START_ADDR``, ``PASS_LIMIT`` or ``abort_all`` between a descriptor's acceptance and its
  grant, and microcode written while packets are in flight, are left out, since which packets see the
  change depends on timing that the specification leaves open. The ``abort_all`` test under traffic
  accepts either verdict per packet but requires one run of aborted packets.
* Programs where two tiles of one pass set ``next``, and a ``next`` word with the end bit but not the
  set bit, are not generated.
* Received IPv4 checksums of 0xFFFF are not generated. The specification lets such a word leave as
  0x0000, so a check there would have to accept either word.
* The order between flows is free and not checked. The slot order that the map tests assume (fresh
  descriptors granted in arrival order, a recirculating context back one loop after its grant) holds
  in an idle pipeline and is measured, not specified.
* Scan is held off (``scan_en`` low, ``scan_in`` 0) and ``scan_out`` is not looked at.
