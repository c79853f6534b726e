Top: first full pass
====================

The base top was taken from placement through its clock trees, routing and GDS, with the routed
tile's views and GDS, and signed off with the sign-off command. Two layouts were signed off: the
first as ``make signoff`` built it, and a second after the fixes that the first one's reports called
for.

Clock tree
----------

The first tree was built by the tree builder on a tap below the clock pin, with the H-tree to the
tiles built by script before it. Given only that tap, the builder left the nets behind the clock
gates without a tree (a slew of 361 ps at a register); given the tap and every gated net, it
balanced none of them against the rest, and the port registers ended up to 160 ps from the mean
clock arrival. The builder now builds the register trees of both clocks from their ports, with the
tiles and memories off the clock net, and the H-tree follows (``flow/top/clock_tree.tcl`` and
``clock_tree_post.tcl``). The register tree then had 26 ps of skew.

The H-tree is balanced by adding delay on the early side. The first balance took the tile's
latest register (the view's ``max_clock_tree_path``, 270 ps at SS) for its latency, which left the
top's registers 40 ps behind the tiles' in flat timing, and 21 ps of hold missing at FF between
tile 3 and the exit. The second takes the midpoint of the earliest and latest (226 ps, against
the mean of 225 ps that the tile's sign-off measured), and flat timing then put the top's registers
within 16 ps of the tiles' at SS and 13 ps at FF.

Routing
-------

The south row's M4 context pins lay 8 nm off the top's tracks, and global routing stopped::

    [ERROR DRT-0073] No access point for u_tile3/out_meta[0] (ppe_tile). 1661 pins have none

Both levels now make their M6 tracks from 12 nm, as M4's, and the south row is placed on the
192 nm common pitch, so that both pin layers land on track. Each layout then routed with no
violations.

Constraints
-----------

The first sign-off run also found faults in the constraints and the configuration:

- In shift mode the reset bound of 840 ps met the 3 ns output budget of ``vout_valid`` and
  ``desc_ready``, which no layout can meet (-2.2 ns at every corner in a trial of flat timing).
  The tester holds both resets high while it shifts, and the shift SDC now says so.
- The typical tile view had been written from an older tile, and gave -0.95 ns of hold at TT on
  every path into a tile; ``make top-final`` now rebuilds it with the other two.
- ``csr_addr`` bits 1:0 are unread by design, and the structure check needs that listed.
- The equivalence checks compared tile 0's scan inputs, which the stitching rewires to the top's
  own segments; they are now compared with ``scan_en`` low, where the tile does not read them.

First layout (make signoff)
---------------------------

``make signoff`` on commit 0c11df4 built both levels and gave the tile ``SIGNOFF PASS``. The top's
timing at the slow corner::

    fail setup/func/SS: -0.23242 ns (at least 0), vout_ready to u_vout_fifo.out_data[25]$_DFFE_PP_/D; 458 of 52091 endpoints miss
    fail setup/func/TT: -0.035945 ns (at least 0), vout_ready to u_vout_fifo.read_select[3][2]$_DFF_P_/D; 26 of 52091 endpoints miss
    fail output_setup/func/SS: -0.047073 ns (at least 0), rst_n to vout_valid; 12 of 604 endpoints miss
    fail slew/func/SS: 11 pins over; worst load_slew105410/A 0.3719 ns (at most 0.32), clkbuf_leaf_266_clk/A 0.3641 ns (at most 0.32)

A flat timing trial with the flow's own parasitics grouped the failing paths: ``vout_ready`` into
the output register (-286 ps), the verdict's crossing of the south strip into the output store
(-160 ps), and the extractor's checksum stage 2 (-85 ps in the run before).

Second layout
-------------

The fixes, each tied to those reports:

.. list-table::
   :header-rows: 1

   * - Fault
     - Fix
   * - ``vout_ready`` reaches 561 output bits from the north end of the verdict pins
     - the pin at the middle of their range; in the RTL, ``vout_ready`` selects at the last gate
       of each lane between the next values of a taken and a held output register
   * - checksum stage 2 (four carry-save levels and the end-around add) -85 ps, stage 1 +92 ps
     - stage 1 reduces to four terms instead of eight
   * - tile views derated by 10%, as if they were typical-only memories
     - 5%, as other cells: the tile has a view for each corner and its port arcs run between its
       own registers
   * - logic repair was limited to LVT flops
     - SLVT scan flops where timing needs them (912 of 22,829, 4.0%)
   * - H-tree balanced to the tile's latest register
     - balanced to the midpoint

Flat timing of the second layout with the flow's parasitics, before sign-off:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS at SS (ps)
     - Failing endpoints at SS
     - Hold WNS at FF (ps)
   * - first
     - -209.6
     - 276
     - -0.6
   * - second, without the RTL change at the output register
     - -59.3
     - 171
     - +1.0
   * - second
     - -47.6
     - 192
     - +3.1

What is left at SS is ``vout_ready`` into the output register (165 endpoints) and the output
register to ``vout_header`` (21). The repair rebuilds the lanes' select logic with the rest
(``OR2``, ``AND2``), so ``vout_ready`` still passes four gates and eight buffers.

Sign-off of the two layouts
---------------------------

The first layout's run (``make signoff``, commit 0c11df4) was stopped at the session's end during
DRC. Before that it gave: setup -232 ps at SS (458 endpoints), slew over the limit on 11 pins,
port registers of the output stage up to 128 ps from the mean clock arrival, a static drop of 5.5%
at tile 3 against the top's 2%, and a gate-level simulation of the synthesized netlist that trips
the tile's assertion at ``ppe_tile.sv:565`` in every run. Equivalence, LVS, routing, placement,
grid, crossings, coverage and mutants passed.

The second layout (commit 41b6d0b) was signed off for timing only (``--only
slack,clocks,electrical``), since its full run ran out of memory beside the other runs: setup
-53 ps at SS on 198 endpoints, all ``vout_ready`` into the output register; hold +1.6 ps; clocks
and electrical pass. The tile's full run on the same commit gave ``SIGNOFF PASS``. Not run on the
second layout: DRC, LVS, IR drop, gate-level simulation and the levels check. The own checks on
it: scan shift and four-state checks pass; Vt mix fails on 795 SLVT clock-tree cells; the
floorplan checks pass.

Third layout (make signoff)
---------------------------

``make signoff`` on commit 791e985 rebuilt the top with three changes, each tied to a report of the
runs above:

.. list-table::
   :header-rows: 1

   * - Report
     - Change
   * - gate-level simulation: the tile's assertions fail at the first clock edge in every run that
       starts with the plain register after ``core_reset_n`` at 1
     - each tile takes ``rst_n`` from a reset synchronizer of its own, asserted with the raw reset
   * - Vt mix: 795 of 802 clock-tree cells SLVT
     - the tree builder's buffer list is LVT only
   * - static drop fed over every M9 strap
     - sign-off reads the 616 VDD and 528 VSS points under the planned bumps

The clock tree step also checks the verdict output registers against the mean clock arrival and
delays any leaf more than 20 ps early. None was (648 registers, mean 420.4 ps at the slow corner;
the LVT tree is about 65 ps deeper than the SLVT one). The top's layout took 23 minutes.

The tile's run on the same commit gave ``SIGNOFF PASS`` (27 checks). The top's run:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 775 s
   PASS  coverage     3 of 3 items passed, 945 s
   FAIL  electrical   12 of 13 items passed, 1740 s
   FAIL  lvs          7 of 8 items passed, 2100 s
         fail cells: 56199 cells (at most 48000), buffers and ties aside; 32000 planned
         fail port_buffers: 1 ports meet logic with no buffer or pad between: csr_rst_n
         fail setup/func/SS: -0.047569 ns (at least 0), vout_ready to u_vout_fifo.out_data[360]$_DFFE_PP_/D; 335 of 52081 endpoints miss
         fail hold/func/FF: -0.002454 ns (at least 0), u_exit.out_ctx[168]$_DFF_P_/QN to u_recirc_queue.g_bank[2].u_bank.u_macro/wdata_in[40]; 1 of 52062 endpoints miss

LVS passed, and so did the gate-level simulation of both netlists (24 runs, after 6,470 s); the
one failing item of each is the pending row that still listed it. The crossings check
accepts the four new synchronizers under the raw reset's entry.

``vout_ready`` still misses by 48 ps. At the router's first timing after global routing the worst
path was -115 ps, with 50% of the period left for it beside the port budget. Synthesis already
selects the output register's next value with ``vout_ready`` one gate before each lane's 64-bit
fan-out. The delay is in the wire and buffers that carry it from its pin to 561 output registers
spread along the verdict pins. The cure that we see is in the output stage itself, so that
``vout_ready`` drives a few registers rather than the whole word. ``csr_rst_n`` reaches its two
synchronizer flops without the port buffer that the other inputs have. Its buffer is already
missing after placement, and the cause is not yet found.

Static drop, own check
~~~~~~~~~~~~~~~~~~~~~~

The solver puts a hardened block's whole current at the middle of each of its supply pin shapes.
Each of a tile's 28 VDD straps then carries 5.3 mA into one point, and 3.5 mA of it runs 4 um
along the tile's own 0.288 um M6 pin (about 18 mV). In silicon the tile's grid draws its current
all along the pins, and the tile's own run covers the drop inside it. ``make ir-top`` runs the
same solver from the bump points, with each tile pin cut into pieces of 5.4 um, and once with the
pins whole. On the first layout's files:

.. list-table::
   :header-rows: 1

   * - Tile pins
     - VDD
     - VSS
     - Worst point
   * - whole
     - 6.07%
     - 7.41%
     - the tiles' pin midpoints (42.5 and 51.9 mV)
   * - cut into 5.4 um pieces
     - 2.82%
     - 2.86%
     - the recirculation memories (20 mV); tile pins about 4 mV

Sign-off's own figures on the third layout, fed at the bumps, are 6.29% on VDD and 7.80% on VSS,
at the tiles' pin midpoints. On the third layout (``make ir-top`` on the sign-off run's layout of commit 791e985, 497,403
instances, 550.9 mW) the figures are 2.83% and 2.86% cut, and 6.07% and 7.41% whole, each check
about 8 to 12 minutes a net on one core.

With the tile current spread, the tiles sit at about 0.6%, and the top still misses 2% at the
recirculation memories, whose M4 supply pins the M5 straps feed. Their current is also sunk at
each pin's midpoint, so part of that figure is the same effect. ``make ir-fault`` takes out 33 of
the 34 VDD M8 straps, and the check fails at 28%.

Sign-off's DRC of the top runs in 392 windows. Two hours into the run, at six jobs beside the other
checks, 119 were done, so this run cannot reach the top's DRC verdict in its time. The next run
should give DRC its own run at more jobs, once the rest passes.

Third layout, second make signoff
---------------------------------

``make signoff`` ran again on commit 15b7721, which changed only the script: the top's sign-off at
12 jobs, and the own IR check and its bad input among the own checks. The layouts were not built
again (the stages' inputs were unchanged), so the figures are those of the third layout.

- The tile's sign-off gave ``SIGNOFF PASS`` (27 checks, 1,642 s).
- The top's sign-off was killed by the kernel's out-of-memory handler at 1,358 s, while a second
  sign-off run (the timing of the routed ECO trial below) ran beside it on the same machine. By
  then lock, design, bench, size, structure, coverage, placement, crossings, grid, equiv and macros
  had given their verdicts, the same as below. It was started again alone, with the same command at
  ten jobs (``build/signoff-log/base-signoff_top-rerun.log``), and reached its verdict after
  7,854 s: ``SIGNOFF FAIL``, 23 checks passed. DRC passed on 392 of the die's 1,960 windows, with
  363,042 markers in the 16 rules that stock blocks break too, not judged. Its only failures,
  in DRC, levels and record, are the pending rows that nothing failed under any more; they are
  removed. Open: size (56,199 cells), IR drop (6.29% VDD, 7.80% VSS), slack (setup at SS
  -47.6 ps, 335 endpoints, ``vout_ready``; hold at FF -2.5 ps) and electrical (``csr_rst_n``).
  Gate-level simulation (24 runs), mutants, LVS, routing, clocks and the rest passed. Mutant 25
  survived, and is equivalent (verification plan, Mutants).
- The own checks ran after the first, killed, attempt:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - scan shift
     - pass: 8 chains in the tile, 9 at the top (6,481 to 6,482 flops through the four tiles; 500 in
       the ``csr_clk`` chain), every bit as expected
   * - four-state reset
     - pass at both levels
   * - floorplan
     - the placed levels pass; the routed top's check was stopped after 68 minutes. Its keep-out
       scan asked each routed net for its bounds, which cost about 50 ms a net in this OpenROAD.
       Decoding every net instead (commit 95dea41) takes the check to 3 minutes, and the routed top
       then meets every target (9 complete chains, no wire on M1 to M7 inside the keep-out)
   * - Vt mix
     - pass: SLVT 3.1% of the tile's cells, 16.2% of the top's; clock tree cells and gates all LVT
   * - clock arrival at SS
     - top registers: insertion 379.8 to 454.6 ps (mean 405.7), spread 74.7 ps; memories 91.4 ps;
       tile clock pins 181.8 to 185.9 ps; ``csr_clk`` 11.6 ps. No limit is set by the plan
   * - flat timing on sign-off's parasitics
     - fail: setup at SS -48.9 ps (347 endpoints, ``vout_ready``); across a tile's edge -22.8 ps
       (``u_tile3`` ``r7_meta[23]`` to ``u_inflight.link_valid[47]``), a miss that the top's
       timing with the tile's view does not show; hold at FF -2.4 ps (the recirculation memory
       path). TT and the shift mode pass
   * - IR drop from the bumps
     - not run in the script: the check reads the sign-off power check's instance list, which the
       restarted top run had not yet written. Run after it on the same files: 2.83% VDD, 2.86%
       VSS (6.07% and 7.41% with the tile pins whole); the bad input fails at 28.06%
   * - bad inputs
     - scan shift, four-state reset, floorplan, Vt mix, clock arrival and flat timing each fail on
       theirs, as they must

Third layout with the routed ECO: third and fourth make signoff
----------------------------------------------------------------

Commit 9330d99 adds the routed ECO stage to the top's flow (and drops the pending rows that it
mends). ``make signoff`` rebuilt the top from the route stage on (route ECO and final, 177 s; the
tile and the earlier top stages were unchanged) and ran every sign-off step.

- The first of these runs lost the top's sign-off to the kernel's out-of-memory handler after
  2,041 s: the power grid experiments below (each solver run some 5 GB) and a top trial ran beside
  it. The tile passed, and the own checks after it ran on the same files as below.
- The second (``build/signoff-log/base-signoff_top.log``) ran with the same commit and command. The
  tile's sign-off gave ``SIGNOFF PASS`` (27 checks, 1,439 s). The top's gave ``SIGNOFF FAIL`` after
  6,819 s, 22 checks passed:

  - **sdc, exceptions, clocks and constrained: ERROR.** All four read one timing audit of the
    whole top, which had not finished after the 60 minutes that the command gives a tool. In the
    earlier runs it finished alone; here the trials below ran beside it, and the machine was at
    times over its 15 cores. The project's sign-off configuration now triples the time-outs
    (``patience = 3``), and the four checks were run again alone on the same layout (below).
  - **electrical passes** (13 of 13): ``csr_rst_n`` has its port buffer.
  - **slack is open**: setup at SS -47.7 ps on 335 endpoints, ``vout_ready`` into the output
    register, as before; hold is met, worst +6.7 ps at FF (it was -2.5 ps).
  - **size** (56,199 cells) and **ir** (6.29% VDD, 7.80% VSS at the tiles' centre lines) are
    open as before.
  - DRC passed on 392 windows (363,079 markers in the 16 rules that stock blocks break too, not
    judged). LVS, gate-level simulation (24 runs), routing, power, macros, equivalence, crossings
    and the rest passed. Mutants passed; survivors 6, 16, 29, 104 and 106 are those that the
    verification plan explains, and mutant 25 was set aside by the check's rule for RAM pins and
    redrawn.

- The four checks of the timing audit, run again alone on the same layout with the tripled
  time-outs (``signoff run signoff/ppe.toml --only sdc,exceptions,clocks,constrained -j 4``,
  ``build/signoff-audit-run6.log``): exceptions (3 items), constrained (19), clocks (16) and sdc (23) all pass, after 4,629 s, the audit alone taking about 58 minutes
- The own checks, all in the same ``make signoff`` run:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - scan shift
     - pass at both levels (8 chains in the tile, 9 at the top)
   * - four-state reset
     - pass at both levels
   * - floorplan
     - pass at both levels; the routed top meets every target (outline 1.60:1, channels 11.496 to
       11.502 um, keep-out 10.05 um from the nearest tile with no cell, row or M1 to M7 wire in it,
       9 complete scan chains, pins on their edges)
   * - Vt mix
     - pass: SLVT 3.1% of the tile's cells, 16.0% of the top's; clock tree cells and gates all LVT
   * - clock arrival at SS
     - top registers 379.9 to 454.6 ps (mean 405.8), spread 74.7 ps; memories 421.4 to 512.8 ps;
       tile clock pins 181.8 to 185.9 ps; ``csr_clk`` registers 11.6 ps. No limit is set by the plan
   * - flat timing on sign-off's parasitics
     - fail: setup at SS -52.1 ps (361 endpoints, ``vout_ready``); across a tile's edge -22.2 ps
       (``u_tile3`` ``r7_meta[23]`` to ``u_inflight.link_valid[47]``). Hold is met in both modes at
       every corner (worst +5.2 ps at FF), and TT, FF and the shift mode meet setup
   * - IR drop from the bumps
     - fail: 2.83% VDD, 2.86% VSS, worst at the recirculation memories (6.07% and 7.41% with the tile pins whole); 2,816 s
   * - bad inputs
     - scan shift, four-state reset, floorplan (placed and routed), Vt mix, clock arrival, flat timing and IR drop each fail on theirs, as they must (the IR check at 28.06% with the M8 straps of VDD cut)

Trials on the third layout
--------------------------

Verdict output registers beside their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing at SS on the third layout puts the registers of ``u_vout_fifo.out_data`` in the
channel below the tiles and the one between them, at x 200 to 505 um and up to 350 um from their
pins on the east edge. Both of their port paths then cross the die: ``vout_ready`` arrives through
eight buffers and four gates (-47.6 ps), and the worst path out to a ``vout_header`` pin runs
through seven buffers and has 12.5 ps to spare. A trial (branch ``trial/vout-east-column``) fixed
each of the 561 registers before global placement on a free site in the east column, in the row of
its own pin, and added a buffer on each input port that port buffering had left out:

.. list-table::
   :header-rows: 1

   * - Stage
     - Third layout
     - Trial
   * - placed, SS, ideal clocks: setup TNS
     - -189,872 ps, 1,070 endpoints
     - -8,155 ps, 77 endpoints
   * - after the clock tree and repair: worst path (router's estimate)
     - -119.9 ps, ``vout_ready``
     - -30.3 ps, a reset synchronizer to ``desc_ready``
   * - global route: overflow after the congestion rounds
     - 559 tracks on 553 gcell edges
     - about 48,000 tracks on 32,500 edges, still falling slowly after 20 rounds
   * - hold buffers added at global route
     - 13,175
     - 5,043

The run was stopped at global routing. Its congestion report puts the overflow in the channel
between the tile rows (y 174 to 185 um), from x 200 to 480 um. With the output registers fixed at
the east edge, placement pulled the verdict stage (``u_verdict``, 1,536 flops) and the FIFO's
store (3,366 flops) after them into the east column (median x 488 to 522 um, against 219 to 339 um
in the third layout), so the word from the exit stage in the west column (``u_exit.out_ctx``,
median x 155 um) crossed the die in one go. The router sent it through that 11.5 um channel, whose
west mouth also meets the monitor keep-out; in the third layout the verdict stage and the FIFO lay
along both the channel and the 24 um strip below the tiles, which shared the word between them.
The register fix stays the direction for ``vout_ready``; the next trial has to keep the verdict
stage and the store spread over both channels, for instance with a region for each in the strip
below the tiles and in the east column's lower half.

Routed ECO
~~~~~~~~~~

``flow/top/route_eco.tcl`` (a make stage between the route stage and the final database) starts
from the routed database, buffers each input that still reaches logic directly, and repairs hold at
a 5 ps margin with the routed wires extracted. Unchanged cells are locked while the new and resized
ones are legalized, and only nets on those cells are routed again. On the third layout's routed
database it added the ``csr_rst_n`` buffer, 1,410 hold buffers and 1,156 resized cells, and routed
clean after six rounds of the detailed router; the stage took about two minutes. On the router's
extraction the fast corner's worst hold went from +2.5 to +7.6 ps (sign-off read -2.5 ps on the
path that the router put at +2.5) and the slow corner's setup stayed at -47.7 ps.

The sign-off command was then run on the ECO'd layout (``-D rev=eco``, with the final database,
netlist, DEF and GDS of the trial, ``--only`` placement, parasitics, slack, electrical, routing,
clocks and macros, at three jobs). Placement, parasitics, routing (6 of 6) and macros passed, and
electrical passed every item (its one failure was the pending row for ``csr_rst_n``, which nothing
failed under). Slack: hold met in every mode at every corner, worst +6.7 ps at FF; setup at SS
-47.7 ps, the same 335 ``vout_ready`` endpoints. The clocks check had not ended when the run was
stopped: beside the top's ``make signoff`` run, the two runs had taken the machine's memory, and
the kernel had killed the other one.

Verdict output array and scan stitching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second series of trials (branch ``trial/vout-array``) fixed the verdict FIFO as an array in the
east column: for each bit of the 561-bit verdict word, its output register and its six store
entries in the row of the bit's vout pin, the output register nearest the edge
(``flow/top/vout_array.tcl``, before global placement). Each placement was judged by a global
routing of the placed database alone (a trial script, not kept in the repository: 30 congestion
rounds, no repair); on the third layout's placement that probe leaves 2,003 tracks of overflow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Also fixed
     - Probe overflow (tracks)
   * - a
     - crossing register in the strip below the tiles, x 330 to 468 um
     - 77,617 (stopped at round 8); the full flow's global route: 64,075
   * - b
     - crossing register at the west end of both channels, split by pin height
     - 226,868
   * - c
     - verdict output register at the west end, crossing register in the middle of both channels
     - 314,079
   * - d
     - as c, scan chains through 10 um columns
     - 219,444
   * - e
     - as d, scan chains stitched after the fixing
     - 1,708
   * - f
     - crossing register in the middle of both channels, the verdict stage free
     - 1,942
   * - g
     - nothing else
     - 3,965

Tracing the nets that crossed one point of the strip below the tiles in trial c (x 395 um) through
their buffers found 1,298 nets, of which about 700 were scan connections between the store, the
crossing register and the verdict stage. The scan chains are stitched by location after the first
global placement, which ran before the array was fixed: the chains followed the flops' first
positions and then crossed the die each time a fixed flop was met. Stitching after the fixing
(trial e) removed nearly all of that overflow. The scan stitch now also walks 10 um columns in one
serpentine, instead of eight stripes of equal flop count that grew wide where flops are few.

Trial e went through the whole flow (4 threads): after the clock tree the worst path was a
shift-mode path from tile 3 to ``scan_out[0]`` (-17.2 ps by the router's estimate) and no
``vout_ready`` path was among the worst; global routing left 1,468 tracks of overflow after repair,
with the worst setup slack +16.7 ps on its estimate; detailed routing ended with no violation in
8 minutes. On the router's extraction of the final database, setup at the slow corner was
-183.9 ps (TNS -567.5 ps), from the verdict's checksum registers to ``u_verdict.out_header``: the
checksum word can land in 25 positions of the header, so its result reaches bits in both
channels' blocks, 170 um apart, and hold buffers on those long wires added some 150 ps each. Hold
at the fast corner was +6.2 ps. Trial f therefore leaves the verdict stage free and fixes only the
crossing register.

Trial f's placement then went through the whole flow twice, each with a new power grid (below):

- **Trial h**, with 1.6 um M7 straps, M8 at a 5 um pitch and 3.2 um M9: setup +16.2 ps at SS
  and hold +9.1 ps at FF on the router's extraction of the final database, but 137 M8 spacing
  violations between the VDD and VSS straps, which the router could not mend: 1.6 um M8 wires need
  1.0 um between them (the technology LEF's spacing table), and the technology's width table
  allows M7 no wider than 0.544 um.
- **Trial i** (commit 920c767 of the branch), with the grid that keeps every width legal: after the
  clock tree the worst path was a shift-mode path from tile 3 to ``scan_out[5]`` (-24.8 ps on the
  router's estimate); global routing left 851 tracks of overflow after repair; detailed routing
  ended with no violation (117 s), and the route ECO stage routed clean. On the router's extraction
  of the final database (``load_design`` of the flow's final database with both corners' SPEF):
  setup at SS +15.5 ps with no failing endpoint, ``vout_ready`` into the output register +40.5 ps,
  the output register to a ``vout_header`` pin +76.2 ps; hold at FF +7.0 ps after the route ECO.

These figures are the router's, not sign-off's; no sign-off run has read trial i's layout.

Power grid for the drop at the tiles' centre lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drop solver sinks each tile's current (104.2 mW, 149 mA) at the middle of each of its
27 M6 supply pins a net, which is the tile's vertical centre line. The M6 pins are 0.16 um wide
(2.4 ohm per um), and with 0.544 um M7 straps at a 10.8 um pitch the nearest VDD strap stood
2.6 um from the centre line of the west tile column: sign-off read 6.29% VDD and 7.80% VSS there.
The own check reproduces this reading with the tile pins whole (6.07% and 7.41%).

Grid variants were built on the third layout's final database (a trial script, not kept: the
old grid and the signal wires taken out, the grid script run again) and read by the own IR check
with its inputs from that layout's sign-off (powers of the 498,903 instances, tiles at
104.156 mW), tile pins whole (sign-off's model) and cut into 5.4 um pieces. Figures are the worst
tile and memory pins:

.. list-table::
   :header-rows: 1

   * - Grid
     - Tiles, pins whole: VDD / VSS
     - Memories and their clock buffers: VDD / VSS
   * - third layout's
     - 6.07% / 7.41%
     - 2.82% / 2.86%
   * - M7 pair straddling each column's centre line, 1.0 um straps at 10.401 um
     - 2.11% / 3.37%
     - 2.27% / 2.34%
   * - as above, with 0.312 um M5 straps at 1.44 um over the memories
     - 2.11% / 3.37%
     - 1.64% / 1.58%
   * - as above, M8 at a 5 um pitch
     - 1.47% / 2.16%
     - 1.34% / 1.15%
   * - as above, M7 straps 1.6 um
     - 1.35% / 2.02%
     - 1.24% / 1.08%
   * - as above, M7 straps 0.544 um
     - 1.64% / 2.68%
     - 1.48% / 1.28%
   * - M7 0.544 um, M9 3.2 um wide on the same centre lines
     - 1.42% / 2.41%
     - 1.27% / 1.08%
   * - M7 1.6 um, M8 at 5 um, M9 3.2 um, memory straps
     - 1.14% / 1.77%
     - 1.09% / 0.98%

VSS is the harder rail at the north-west tile, likely because its nearest bump lies 24 um from that
tile's centre and VDD's 15 um.
The M7 pitch and offset come from the tile columns' centre lines (``flow/top/pdn.tcl``). On the
third layout, sign-off read 4 to 5% more than the own check with the pins whole.

Two limits of the technology then bound the choice: M7 may be at most 0.544 um wide (its width
table), and 1.6 um M8 wires need 1.0 um between them, which trial h's grid broke. The grid of
trial i keeps M7 at 0.544 um and halves its pitch instead (5.201 um, a VDD and VSS pair straddling
each tile column's centre line), M8 at 1.6 um on a 5.2 um pitch, M9 as before and the memory
straps. Rebuilt on the third layout's instances, it reads 2.00% VDD and 2.15% VSS at the tiles
with the pins whole, 1.12% and 1.19% at the memories, and with the tile pins cut (the own check's
model) at most 1.13% VDD and 1.19% VSS. The own check would pass on it; sign-off's model would
still read just over 2% at the tiles, more so with its 4 to 5% above the own check's reading. Larger gains at the centre lines need more V6 cuts there than
one 0.544 um strap takes (the cut pitch is at its minimum), for instance a few extra straps over
each tile column's centre only.

Fourth layout, with the verdict output array: fifth make signoff
-----------------------------------------------------------------

Commit ed8f696 (the flow of the merge bbe8457: verdict output array, crossing register fixed in
the channels, scan chains stitched after them, power grid on the tiles' centre lines). ``make
signoff`` ran alone on the machine, without a break, and reached a verdict on every check of both
levels and on every own check, in 11,169 s (``build/signoff-log/base-*.log``).

- **Layout.** The tile was unchanged. The top was rebuilt from placement in 1,402 s. Global
  routing left a total congestion figure of 846 (``5_1_grt``), detailed routing ended with no
  violation, and the routed ECO read setup +15.5 ps at SS and hold +7.0 ps at FF on the router's
  extraction, as trial i did.
- **Tile:** ``SIGNOFF PASS``, 27 checks, 1,389 s (beside the top's layout).
- **Top:** ``SIGNOFF FAIL`` after 5,478 s, 26 checks passed.

  - **slack** passes all 48 timing items. Setup at SS +46.8 ps (``u_tile3/out_meta[1]`` to
    ``u_inflight.inflight_count[4]``); ``vout_ready`` paths +142 ps at TT and +192 ps at FF;
    hold +6.8 ps at FF (``u_extract.in_header``, a scan shift path), +23.0 ps at SS. The check
    fails on its 49th item only: "nothing fails under the pending row ppe:slack: remove the row".
    The row is gone in commit 97bec7c.
  - **size** open as before (56,199 cells).
  - **ir** open: 2.27% VDD at ``u_tile2`` (413.607, 99.419) and 2.47% VSS at ``u_tile3``
    (278.391, 99.675), the middles of the tile columns (6.29% and 7.80% on the third layout).
    The memories read at most 1.63% VDD and 1.81% VSS.
  - The timing audit finished within the tripled time-outs: exceptions, constrained, clocks and
    sdc pass, 3,776 s into the run. DRC passes on 392 windows (713,618 markers in the 16 rules that
    stock blocks break too, not judged). LVS, gate-level simulation (24 runs), routing, power,
    electrical, crossings, equivalence and the rest pass. Mutants pass; the survivors are 6, 16,
    31, 104 and 106, each explained in the verification plan, and mutant 25 was set aside by the
    check's rule for RAM pins and redrawn.

The own checks, in the same run:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - scan shift
     - pass at both levels (8 chains in the tile, 9 at the top)
   * - four-state reset
     - pass at both levels
   * - floorplan
     - pass at both levels; the routed top meets every target (outline 1.60:1, channels 11.496 to
       11.502 um, keep-out 10.05 um from the nearest tile with no cell, row or M1 to M7 wire in it)
   * - Vt mix
     - pass: SLVT 3.1% of the tile's 33,059 cells, 7.7% of the top's 113,999; clock tree cells and
       gates all LVT
   * - clock arrival at SS
     - top registers 431.9 to 482.3 ps (mean 453.0), spread 50.4 ps; memories 498.2 to 551.9 ps;
       tile clock pins 230.4 to 233.1 ps; ``csr_clk`` registers spread 8.6 ps. No limit is set by
       the plan
   * - flat timing on sign-off's parasitics
     - pass: setup at SS +39.9 ps, hold met in both modes at every corner (worst +5.2 ps at FF);
       across a tile's edge +50.1 ps setup at SS (``u_tile3`` ``r7_meta[1]`` to
       ``u_inflight.inflight_count[4]``), where the third layout read -22.2 ps
   * - IR drop from the bumps
     - pass: 1.12% VDD, 1.16% VSS, worst at the recirculation memories; tile pins at most 1.9 mV.
       With the tile pins whole, as sign-off draws them: 2.00% VDD and 2.15% VSS at the tiles'
       centre lines; 2,518 s
   * - bad inputs
     - scan shift, four-state reset, floorplan (placed and routed), Vt mix, clock arrival, flat
       timing and IR drop each fail on theirs, as they must

The drop at the tiles in sign-off's model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's segment currents for VSS (``ir/VSS.current.csv`` of the run above) show where the
drop at tile 3 comes from. Of the 155 mA that enters tile 3's pins from the top's M7, 116 mA passes
through the 27 V6 arrays on the column's centre line, 3.8 to 5.0 mA each; the rest spreads along the
pins to the other arrays. Each array has 14 cuts at 8.2 ohm, so 0.59 ohm, or 2.9 mV at 5 mA. From
there the current reaches the bumps over M8, the only layer that runs across the tile, 1.6 um wide
on a 5.2 um pitch for each net (1.3 ohm per square for one net at sign-off's 0.401 ohm), from VSS
bumps 21.6 um east and 28.4 um west of the west column's centre line. A line load of about 1 mA/um
between two feeds at those distances gives some 16 mV on such a sheet, which is the size of the drop
that sign-off reads (17.3 mV).

A tile draws its current along its pins, through its own grid under them. With the pins cut into
5.4 um pieces (the own check's model), the same grid reads at most 1.9 mV at the tile pins. Sign-off
draws each pin's current at the one node in its middle, and the drop it reads at the tiles is the
lateral path to that node. The top's IR row in ``signoff/pending`` is therefore a ``tool:`` row,
and the own IR check stands in for it.

Trial j: M8 and M9 at the widest the deck allows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deck limits M8 and M9 to 2.0 um (M8.W.5, M9.W.5) and wants 1.0 um between wires with an edge of
1 um or more (M8.S.8, M9.S.8), so M8 can hold at most a third of its width for each net. Two grids
were rebuilt on the fourth layout's final database (by the trial script above) and read by a copy
of the own IR check with sign-off's 0.401 ohm per square on M7 to M9, the powers of sign-off's power
check, and the tile pins whole (sign-off's model) and cut (trials j0 and j1, after the ``make
signoff`` above; the trial scripts are not kept in the repository):

.. list-table::
   :header-rows: 1

   * - Grid
     - Tiles, pins whole: VDD / VSS
     - Pins cut, worst pin: VDD / VSS
   * - j0: the fourth layout's (M8 1.6 um on 5.2 um, M9 1.6 um on 10 um)
     - 2.12% / 2.37%
     - 1.19% / 1.25% (memories)
   * - j1: M8 2.0 um on 6.0 um; M9 2.0 um on 6.25 um, three straps of each rail under each pad
     - 2.26% / 2.02%
     - 1.12% / 1.04% (memories)

Sign-off read 2.27% and 2.47% on j0's grid as laid out, so the rebuilt copy reads a little low. j1
helps VSS and the memories but not VDD at the east column; its 6.0 um M8 pitch likely leaves the
M8 straps of VDD further from the pins' V6 arrays on the centre line, so that more of each pin's
current runs along M7. Neither grid brings both rails under 2% in sign-off's model, and j1 was not
taken into the flow. The figures above come from a first run of the same steps by hand; the
script, run again for j1 after that, wrote a grid file identical to that run's (same SHA-256) and
read the same figures.

The top's sign-off alone with the open items updated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 97bec7c removes the rows that nothing fails under any more and makes the IR row a ``tool:``
row. The top's sign-off was run again on the same layout (``signoff run signoff/ppe.toml -D
rev=base -j 12``, after the ``make signoff`` above, with trial j and the final tile's layout and
sign-off beside it for part of the time): ``SIGNOFF OPEN ppe-base``, 28 checks passed, open: size
and ir, after some 2 h 10 min. Slack passes all 48 items with the same figures (setup +46.8 ps at
SS, hold +6.8 ps at FF), and the record check finds the figures of runs/signoff.csv again.
