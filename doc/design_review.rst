Design review
=============

The plan was reviewed before design work by reviewers who saw only the requirements and the plan,
and who worked concrete cases through it. A second reading of the plan added six cases (R2-1 to
R2-6). Each row gives the failing case, its severity, the fix taken into the specification, and the
test or run that covers it. Test names are testbench runs (``+test=NAME``) of the top-level
testbench, model checks are the ordering and map-pipeline models of the model-check document, and runs
are the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A map-updating program over 4,096 flows. About 0.9% of descriptors match a flow in flight.
       Granted strictly in order, each stalls every fresh grant for a whole loop, and the rate falls
       to about 540 Mpps against 595.
     - high
     - A held buffer of four descriptors, compared like the in-flight table. Later descriptors of a
       held flow are held too, so each flow keeps its order.
     - ``workload`` (``FIGURE mpps``), ``order`` (held flow passed by other flows)
   * - 2
     - A map operation two slots behind a write reads the old entry and nothing forwards it, so a
       shared counter counts half the packets.
     - high
     - Reads at the edge of a write return old data, and every operation reading within three slots
       of a write takes the entry from the forwarding network.
     - ``maps`` (distances 1 to 4), map-pipeline model, map unit testbench
   * - 3
     - The stage-6 atomic loop (memory output, key compare, way select, forwarding and a 64-bit add)
       needs about 914 ps at the slow corner.
     - medium
     - Key compare and way select finish in stage 5 on the raw read data. Stage 6 holds only the
       forwarding select and the atomic operation.
     - placed timing of the final tile (tile final placement record: the loop is not the worst
       path; clock tree and routing still to come)
   * - 4
     - Two packets of a read-only flow. The older one finds no credit and goes around again, and the
       younger one leaves first.
     - medium
     - Each in-flight entry links to the youngest older entry of its flow, and a finished context
       whose link is set goes around again.
     - ``order`` (``vout_ready`` low mid-flow), ordering model
   * - 5
     - A host map write arrived as two raw memory writes about 24 slots apart, so a packet could see
       half an entry.
     - high
     - Host map accesses are key-based lookup, update and delete, run by the tile's own map
       pipeline as management slots.
     - ``maps`` (host operations racing packets), ordering model
   * - 6
     - A core reset in the middle of a register read let ``csr_ack`` rise with read data 0, and a
       registered ``desc_ready`` took a descriptor in the first reset cycle.
     - high
     - The raw ``rst_n`` clears a core-ready flag on the register-port side at once, which gates
       ``csr_ack`` and the read-data capture. ``desc_ready`` and ``vout_valid`` are gated by the raw
       reset.
     - ``reset_core``, ``reset_min``, register block unit testbench
   * - 7
     - With ``vout_ready`` low, 48 contexts circulate as idle passes and win every slot, so a
       register-port access never completes.
     - medium
     - A register-port access has the head's first priority, and the displaced context waits in the
       queue.
     - ``csr`` (read with ``vout_ready`` low for 10,000 cycles), ``reset_csr``
   * - 8
     - A loop whose exit never fires holds its entry and its flow for good. In the base revision an
       atomic opcode left its destination unwritten.
     - medium
     - A pass limit, an abort on an atomic opcode in the base revision, and an abort-all bit. An
       aborted packet makes no map writes or header stores and ends with the aborted verdict.
     - ``abort``
   * - 9
     - The queue's memories held the 768-bit context but not the in-flight index, so queued contexts
       lost their entries.
     - high
     - A flop FIFO of in-flight indexes beside the queue. Per-packet fields stay in the in-flight
       entry.
     - ``backpressure`` (48 in flight, queue at its deepest)
   * - 10
     - The flop counts of the planned registers exceed the cell estimates of the top.
     - medium
     - Flop estimates derived from the register list. The first synthesis counts each level.
     - tile first synthesis record
   * - 11
     - With a 2 um gap the keep-out covered tile pins, and the channel had too few tracks.
     - medium
     - At least 10 um between keep-out and tiles, and no context pins in the 30 um of each side edge
       nearest the row channel.
     - floorplan check script, top-level global route
   * - R2-1
     - Two inserts of different keys into one empty bucket in consecutive slots both chose way 0,
       because the way was picked on raw read data, and one entry was lost. An insert right behind
       a delete in a full bucket failed.
     - high
     - Hit, free way and valid-bit update are settled in stage 5. Valid bits are flops updated at
       the end of stage 5, and the keys of pending writes at distances 1 to 3 are compared in stage
       4.
     - ``maps``, map-pipeline model, map unit testbench
   * - R2-2
     - A freed in-flight entry reused by a later packet of the same flow left two packets linked to
       each other, both circulating for good.
     - high
     - Freeing an entry clears every link that points to it, including one written in that cycle.
       A new packet links only to the youngest entry of its flow (the tail bit).
     - ``order`` (entry reuse), ordering model
   * - R2-3
     - With the order link ending only when the verdict entered the output FIFO, consecutive packets
       of one flow left at one per loop, about 33 Mpps.
     - high
     - The entry is freed, and the link ends, when the older context takes its credit and leaves the
       last tile for the verdict unit. The path from there keeps order.
     - ``order`` (single-flow rate)
   * - R2-4
     - Idle passes counted toward the pass limit, so back-pressure turned a finished packet into an
       abort.
     - medium
     - Idle passes do not count, and a finished packet keeps its verdict.
     - ``backpressure`` (pass limit 4, ``vout_ready`` low for 200 cycles)
   * - R2-5
     - A verdict rate of one in five cycles with a 35-cycle loop gave every returning credit to the
       same loop positions, so some finished packets circulated for good.
     - medium
     - One credit is reserved for the oldest context refused only for lack of credit. The ordering
       model showed that a reservation kept by the first refused context leaves an older one
       waiting without bound, so the reservation moves to an older refused context, by an age
       rank kept in each in-flight entry.
     - ``backpressure`` (one cycle in five), ordering model, top unit testbench (oldest refused
       first)
   * - R2-6
     - IPv4 options reaching past byte 63 left the checksum unrecomputable.
     - medium
     - The extractor derives the sum of the missing words from the received checksum and keeps it
       in the in-flight entry. The verdict unit adds it back.
     - ``checksum``
