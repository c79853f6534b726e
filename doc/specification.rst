PPE design specification
========================

The packet processing engine (PPE) is the receive-side XDP offload pipeline of one 400GbE port.
Two copies sit on each SmartNIC chip. A descriptor enters on the west edge, its XDP program runs as
microcode in four identical stage tiles, the context goes around the tiles as often as the program
needs, and a verdict leaves on the east edge. The block is built in ASAP7 and runs at 1.19 GHz at
the slow corner (SS, 0.63 V, 100 C). What the ports and registers do is given in the
PPE interface specification; this document explains how the block does it, and derives its sizes and
margins.

Names
-----

.. list-table::
   :header-rows: 1

   * - What
     - Name
   * - Top level
     - ``ppe``
   * - Stage tile, a hardened partition placed four times (``u_tile0`` to ``u_tile3``)
     - ``ppe_tile``
   * - Core clock, 0.840 ns
     - ``clk``
   * - Register port clock, 5.0 ns, asynchronous to ``clk``
     - ``csr_clk``
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
   * - Revisions
     - ``base``, and ``final`` with the map atomics
   * - Sizing parameter
     - ``ALU_OPS`` in ``ppe_pkg``, ALU operations per microcode word (1 to 3)

Data path
---------

A context is 768 bits: the 64-byte header window and four 64-bit registers. Every cycle the head
grants one slot to a register-port command, a recirculating context, a held descriptor, a fresh
descriptor, or nothing. The pipeline never stalls. Every stage advances each cycle, and an empty
slot travels with its valid bit low. A 64-bit meta word travels beside the context with the slot
kind, the in-flight index, the microcode address, the flags and the parse offsets.

Each tile has seven ranks of registers. Stage k is the logic between rank k and rank k+1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input register, microcode memory read (or a command's write)
   * - 2
     - decode, header load, operand select
   * - 3
     - ``ALU_OPS`` ALU operations in parallel
   * - 4
     - register write-back, header store, map key select, hash to bucket, map read address
   * - 5
     - map read of four ways, key compare, way choice and valid-bit update
   * - 6
     - forwarding select of the entry's value (and the atomic operation in ``final``), result into
       the destination register
   * - 7
     - output register, map write

The tile select field in the meta word is shifted right by one in every tile, so a command meant
for tile k acts where its bit 0 is set, and the four tiles stay identical.

Map pipeline
~~~~~~~~~~~~

Each tile's map has 128 buckets of four ways. Each way has a key memory and a value memory
(``fakeregfile_128x64``), so eight memories hold 512 keys and 512 values. Valid bits are 512 flops.
The memories read synchronously, and a read and a write of one word at the same edge return the old
word. The read address is sampled at the edge into rank 5 and a write is presented from rank 7, so
an operation in stage 5 has stale data for the three operations ahead of it (in ranks 6 and 7, and
the one that wrote at the edge of its own read). These are covered as follows:

- In stage 4 the key and bucket of the new operation are compared with those of the operations in
  ranks 5, 6 and 7, and the match bits are registered.
- In stage 5 each way's key is taken from the youngest pending write of that bucket and way, else
  from the memory. The valid bits are flops updated at the end of stage 5, so the next operation
  sees an insert or delete one cycle later. This settles hit, free way and the valid update for
  back-to-back operations (review cases 2 and R2-1).
- In stage 6 the value is taken from the youngest of rank 7 and two write-history registers
  behind it that wrote the same bucket and way, else from the memory.

So every operation sees every earlier one, and back-to-back operations on one entry issue every
cycle. In ``final`` the 64-bit atomic operation follows the forwarding select in stage 6, and its
result enters rank 7, which feeds the next operation's select: a one-cycle loop beside the value
memories. The key compare and way choice stay in stage 5 so that the loop holds only the select and
the operation, about 485 ps at the slow corner against 778 ps available.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Header extractor
     - parses Ethernet, up to two VLAN tags, IPv4 or IPv6, TCP or UDP; gives the layer offsets, a
       16-bit flow hash and the IPv4 checksum term of the words beyond the window
   * - Head
     - one-cycle grant with a 48-way flow-hash compare, a held buffer of four descriptors and a
       three-deep fresh buffer
   * - In-flight table
     - 48 entries of flow hash, tail bit, link, and the per-packet fields
   * - Recirculation queue
     - 64 contexts in twelve ``fakeregfile_64x64``, FIFO order, bypassed when empty, with a flop
       FIFO of in-flight indexes
   * - Exit
     - after tile 3: ends or recirculates each context, hands out output credits
   * - Verdict and rewrite
     - action, queue and IPv4 checksum rewrite
   * - Verdict output stage
     - output register and a six-entry store at the east edge, returning seven credits to the exit
   * - Register block
     - ``csr_clk`` side with the staging registers, the handshake crossing, and the core registers

Ordering and flow control
-------------------------

Every fresh packet takes an in-flight entry at its grant. The entry links to the youngest older
entry of the same flow hash (the one holding the tail bit) and takes the tail bit. A context that
finishes while its link is set, or while no output credit is free, goes around again as an idle
pass. The entry is freed when the context takes a credit and leaves tile 3 for the verdict unit.
At that moment every link that points to the entry is cleared, including one being written in the
same cycle, so a reused index never links two packets to each other (review case R2-2), and a
younger packet of the flow may leave on the very next slot (R2-3). The path from the exit to the
port keeps order.

While the program updates maps (``CONTROL.map_updates``), a fresh descriptor whose flow hash
matches an entry in flight, or a held descriptor, moves into the held buffer, and the descriptor
behind it is considered in the same cycle. Held descriptors are granted when their match frees,
before younger fresh ones. Only a full held buffer stops fresh grants.

The queue holds 64 contexts and at most 48 packets are in flight, so the queue never overflows and
tile 3 never waits for it. A full table stops fresh grants but never recirculation, so the pipeline
always drains. The head's priority is a register-port command, then a recirculated context, then a
held descriptor, then a fresh one.

Idle passes do not count toward the pass limit, and a finished packet keeps its verdict (R2-4).
Each in-flight entry keeps its age rank, the number of older entries in flight, set at its grant
and lowered when an older entry frees. A finished context refused only for lack of credit takes
the output-credit reservation when none is held, or when it is older than the holder. While a
reservation is held, other contexts take a credit only if two or more are free, so the oldest
refused context leaves within one loop of the next free credit (R2-5). The ordering model showed
that keeping the reservation with the first context refused does not bound the wait of an older
one.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Segment
     - Cycles
   * - Descriptor input register and header extractor
     - 3
   * - Grant
     - 1
   * - Dispatch register to tile 0
     - 1
   * - Four tiles, 7 each
     - 28
   * - Turn register between tile 1 and tile 2
     - 1
   * - Verdict and rewrite
     - 3
   * - Crossing to the east edge and output register
     - 3
   * - Descriptor to verdict, one pass, no contention
     - 40 (limit 44)

From tile 3's output register a context reaches the head's recirculation candidate register in at
most 4 cycles. The loop from a grant to the same context's next grant is 33 cycles through the
queue's bypass and 35 through its memory, so at full rate with two passes each about 33 packets are
in flight, below the bound derived in the next section.

One slot a cycle is 1.19 G slots/s. A 64-byte frame on 400GbE takes 84 bytes of line time (with
preamble and inter-frame gap), which is 595 Mpps. With every packet recirculated once, that needs
exactly one slot per cycle, so the head must grant in every cycle that has work waiting. The
testbench's workload run measures this as ``FIGURE mpps``.

In-flight and queue bounds
--------------------------

The in-flight table has 48 entries and the recirculation queue 64 contexts, but the head's priority
keeps both far from full. A packet holds its entry from its grant until it leaves tile 3, and all
that time its context sits in a register of the loop or in the queue. From the grant register to
the exit register the loop has 32 registers.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
   * - Grant register
     - 1
   * - Dispatch register
     - 1
   * - Tiles 0 to 3, seven ranks each
     - 28
   * - Turn register
     - 1
   * - Exit register
     - 1

A context that goes around again passes from the exit register straight into the candidate register
when the queue is empty. Otherwise it is written into the queue's memory, read into the prefetch
register, and moved on into the candidate register when that frees. It is granted again 33 cycles
after its last grant through the bypass, and 35 cycles or more through the memory.

The head grants a new packet, fresh or held, only in a cycle with no register-port command and an
empty candidate register, because a recirculating context comes first. In such a cycle the queue's
memory and prefetch register hold at most two contexts. The candidate register can be empty while
contexts wait only if the prefetch register was empty in the cycle before with the memory not
empty. That happens only in the cycle after a context was written into an empty memory, since in
every other cycle the read keeps the prefetch register filled. So the memory held one context,
which has now moved into the prefetch register, and at most one more has arrived behind it.

At a grant, then, the packets in flight fill at most the 32 registers and those two places in the
queue, so at most 34 entries are taken. The new packet takes the lowest free entry, entry 34 at
the highest, and no more than 35 packets are ever in flight. Entries 35 to 47 are never allocated.
The bound holds for every program and number of passes, because it counts places in the loop.

Between grants the queue can hold more. The candidate register waits only for a register-port
command, and there is never more than one command slot in the loop, because the register block
waits for a command's result before it takes the next access. A command granted while a context
waits adds one context to the queue. Its slot reaches the exit register 32 cycles later and
queues nothing, which takes that context off again. Counting from the last cycle with an empty
candidate register, the memory and the prefetch register therefore hold at most three contexts,
and four with the candidate register.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
   * - Packets in flight
     - 35 (entries 0 to 34)
   * - Queue memory and prefetch register, when the candidate register is empty
     - 2
   * - Queue memory and prefetch register
     - 3
   * - Queue memory, prefetch and candidate registers
     - 4

The testbench reaches each of these figures (PPE verification, In-flight and queue bounds).

The table and the queue are built in full all the same. The requirements ask for 48 entries and 64
contexts, and the PPE interface specification (Program passes and verdict order) allows 48 packets
in flight. With 64 contexts the queue cannot overflow whatever the head does, so its safety does
not rest on the arbitration. The bounds above do. A head that let new packets in ahead of
recirculating ones would fill all 48 entries and queue 17 contexts, as the deliberate test bug of
the in-flight check shows (PPE verification, In-flight and queue bounds). Every register added to
the loop raises the in-flight bound by one, so an eighth rank in each tile to meet timing would
raise it to 39, and the 13 spare entries leave room for such a change.

The in-flight bound can be seen at the ports, and the testbench checks it there. The queue bounds
cannot. The ports show neither grants nor passes, and ``STATUS`` counts only the packets in flight
and the descriptors held, so the queue's depth changes nothing that a testbench sees as long as the
in-flight bound holds. They rest on the derivation above and on the measurement in the
verification document. The queue's own assertion checks only that it never holds more than 48.

Clocks, resets and test
-----------------------

``clk`` and ``csr_clk`` are asynchronous. Each reset is asserted asynchronously and released through
a two-flop synchronizer of its own domain. These synchronizer flops are the only flops without scan.
All other flops reset synchronously, because the kit's scan flops have no asynchronous reset. The
core reset reaches each tile through a synchronizer of its own beside the core's, so a tile enters
reset with the raw ``rst_n`` and leaves it within a cycle of the core; inside the tile it is used
synchronously.

The register port crosses with a four-phase handshake. The request and acknowledge pass through
two-flop synchronizers, and the address, data and command payload are held stable while the request
is high. The raw ``rst_n`` clears a core-ready flag on the ``csr_clk`` side at once, which is
released through a ``csr_clk`` synchronizer and gates ``csr_ack`` and the capture of read data.
``desc_ready`` and ``vout_valid`` are gated by the raw core reset, so no transfer is taken in the
cycle that a reset starts.

Full scan uses the kit's SDFH flops, whose chains invert. Each tile has 8 chains. At the top, chain
k (0 to 7) runs through the top's own ``clk`` segment k and then through chain k of tiles 0 to 3,
and chain 8 holds the ``csr_clk`` flops. Clock gates are the kit's ICG cells with their test enable
on ``scan_en``. The clock tree and the clock gates use LVT. Logic and flops use LVT, and SLVT only
where timing needs it, at most 35% of the cells of each level; at the top, timing repair may take
SLVT scan flops, which the tile does not need.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Macro
     - Count
     - Use
     - Power for IR
   * - Tile
     - ``fakeregfile_128x64`` (two-port)
     - 8 per tile
     - map keys and values, one of each per way
     - 3 mW
   * - Tile
     - ``fakeram7_64x256`` (single-port)
     - 1 per tile
     - microcode
     - 4 mW
   * - Top
     - ``fakeregfile_64x64`` (two-port)
     - 12
     - recirculation queue, 64 bits of the context each
     - 2 mW

Each is instantiated behind a wrapper (``ppe_sram_*``) with the project's own behavioural model in
macros/, since the kit's models have the wrong ports or are empty. Their Liberty views are typical
only, so every figure that rests on them is an estimate.

Floorplan, power and layers
---------------------------

The top is folded into a U so that recirculation is short. Tiles 0 and 1 form the north row in R0,
tile 1's output turns south through the turn register in the east column, and tiles 2 and 3 form
the south row in R180, so tile 3 ends beside the head. The west column holds the extractor, head,
register block, recirculation memories and verdict unit, and a 40 x 40 um keep-out for the chip's
thermal and process monitor at a third of the die's width. The derivation of the outlines, channels,
pins and grid is in the floorplan document, and the tile's port budgets in the tile port budget
document.

Tiles route on M1 to M6 and bring their supply out as M6 straps. The top routes signals on M1 to
M7, and M8 and M9 carry only power. The 3% static drop of each rail is shared as 2.5% for the top
(bumps to tile pins) and 0.5% inside a tile, since the two add. The first plan gave 2% and 1%. The
split moved after the first full pass, where the tile read 0.41% at both revisions and the top
2.47%.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, estimate
     - Cells, planned after the first synthesis
     - Flops, estimate
   * - Tile, ``base``
     - 24,000
     - 24,000
     - about 7,000
   * - Tile, ``final``
     - 26,000
     - 26,000
     - about 7,000
   * - Top, own cells
     - 16,000
     - 52,000
     - about 11,000 (21,000 planned)
   * - Placed, all levels
     - 112,000 (``base``), 120,000 (``final``)
     - 148,000 (``base``), 156,000 (``final``)
     -

The flop figures follow from the planned registers: seven ranks of 833 bits and 512 valid bits in
a tile, and at the top the input, extractor, candidate, dispatch, turn, verdict and crossing ranks,
the held buffer, the in-flight table and the verdict output stage. Cells are counted at the first
synthesis, and ``ALU_OPS`` is then set within 1 to 3 to come nearest the tile's estimate. With
``ALU_OPS`` at 1 the tile synthesizes to 22,990 cells and 7,382 flops, 4% under its estimate (2 would
give 25,512, 6% over), so one ALU operation per word is built.

The top comes out far above its estimate: 52,512 cells and 21,223 flops at its first synthesis.
The flops are the plan's own registers. The head holds a three-deep buffer of fresh descriptors and
the four-entry held buffer (about 4,300 flops together, the third fresh entry being what keeps the
head granting every cycle), the in-flight table holds about 100 bits in each of its 48 entries
(about 4,850 flops), the verdict output stage holds an output register and six stored 560-bit entries (about 3,900), and the
input, extractor, dispatch, turn, candidate, exit, verdict and crossing ranks are 560 to 833 bits
each. The planned size of the top's own logic is therefore corrected to about 52,000 cells and
21,000 flops, and the placed total to about 148,000 cells at the base revision (156,000 at the
final revision). The sign-off size bar of the top follows the corrected figure. Nothing is padded
and no function is cut.

Revisions
---------

``base`` is signed off first, from frozen RTL. ``final`` adds the atomics as a patch that make
applies to a copy of the RTL. Its flow runs the same floorplan scripts as the ``base``, which fix
the outlines, the tile pins and the macro sites, and the final top takes every signal pin from the
``base`` top's placed DEF, since the top's pin placer places by cell placement. A script compares
outlines, pins and macro sites across both revisions' DEF at both levels.
