Final revision: sign-off in the base outlines
=============================================

The final revision adds map atomics (fetch-add, fetch-and, fetch-or, fetch-xor, exchange and
compare-exchange) to the tiles and the register block, as a patch that make applies to a copy of
the RTL (``eco/final_atomics.patch``); the bench's atomics test and the model's opcode fix are a
second patch (``eco/final_bench.patch``). Both levels are built by the same flow scripts as the
base, and the revision's own sign-off configurations (``ppe_tile-final``, ``ppe-final``) name the
patched copy of the RTL, bench and model, include the same locked limits, and freeze pins, pin
order and outline against the base revision's routed DEF.

What changed since the first trial
----------------------------------

- The gate-level ``abort`` failure of the first trial came from its configuration: the bench built
  the base revision's register block around the final tile, so its model expected atomics to abort
  (record "Tile: placement of the final revision on the base floorplan"). The final configurations
  name the final copy for every file, and ``make check-design-sources`` holds both revisions'
  configurations to their copies.
- The first final top (dev build) placed its pins anew, and 1,176 of the top's 1,220 pins moved.
  The pin placer places by cell placement, so the final top now takes every signal pin from the
  base top's placed DEF (``flow/top/pins.tcl``, ``TOP_PIN_DEF``). With that, the revision check
  finds all 1,220 pins and the 16 tile and memory sites of the base top.

The one-cycle atomic loop
-------------------------

``make atomic-loop-tile REV=final`` times the loop from rank 7's value through the forwarding
select and the 64-bit operation back into rank 7, at the slow corner on the routed tile with the
tile's constraints (derates, 25 ps uncertainty) and the router's parasitics. On the tile of the
clean ``make signoff REV=final`` below:

::

    Startpoint: u_map.rank7_value[0]$_DFF_P_
    Endpoint: u_map.rank7_value[30]$_DFF_P_
     240.3 ps  clock at rank 7's register
     341.0     its output, then the forwarding select and the carry chain (FAx1 cells)
     956.4     data arrival time
    1019.0     data required time (840 ps period, 25 ps uncertainty, 22.9 ps setup)
      62.7     slack (MET)

The 19 cells of that path sit in x 105.7 to 113.6 um, y 82.1 to 112.6 um of the tile, 9 to 17 um
east of the value memories' column (x 88.6 to 96.9 um), beside ``u_value_way1`` (y 77.8 to
111.4 um). The tile's worst setup path is elsewhere (+43.5 ps, from the microcode memory to rank 3).

make signoff REV=final from a clean checkout
--------------------------------------------

Commit 48706b4 was cloned into an empty folder with an empty build folder, and ``make signoff
REV=final`` ran there. It builds the base revision's layouts first, which the frozen tables and the
revision check read.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - base layouts (tile and top)
     - routed
     - 1,751 s
   * - final tile layout
     - routed, no violation
     - 109 s
   * - final top layout
     - routed; the feed points equal the committed ones
     - 1,123 s
   * - final tile sign-off
     - ``SIGNOFF PASS ppe_tile-final``, 29 checks
     - 1,439 s

The final tile's figures: setup +43.5 ps at SS, hold +3.8 ps at FF (``u_map.rank7_bucket`` into a
key memory's write address), IR drop 0.41%, 104.17 mW, 24,284 cells, frozen pins, pin order and
outline unchanged, coverage 100% of 340 lines and 127 branches, mutants 29 of 30 and 17 of 20 (3
more proved equivalent), gate-level simulation of all twelve runs (the atomics run among them) on
both netlists from four starting states.

The top's sign-off in that run was cut short: the machine's disk filled 33 minutes in (other builds
beside it), the activity simulation that feeds the power and IR checks could not compile, and the
step was stopped and counted as failed. The rest of ``make signoff REV=final`` went on and passed,
and the script ended with "sign-off failures: signoff_top":

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - scan shift, four-state reset
     - pass at both levels on the final netlists
   * - floorplan
     - pass; the final tile at 47.0% utilization at placement (target 47 +- 3)
   * - Vt mix
     - pass: SLVT 2.2% of the tile's 33,550 cells and 4.8% of the top's 108,953
   * - clock arrival
     - pass
   * - flat timing on sign-off's parasitics
     - pass: setup +43.0 ps at SS, hold +6.0 ps at FF
   * - revision check
     - pass: tile outline, 1,687 pins and 9 memory sites; top outline, 1,220 pins and 16 tile and
       memory sites equal to the base's; fails on a moved memory, a moved pin and a widened die
   * - design sources
     - pass: both final configurations name the final copy
   * - bad inputs
     - each own check fails on its own, as it must

With space freed, the top's sign-off was run again alone on the same build (``signoff run
signoff/ppe_final.toml -j 12 --record`` in the clean clone). It gave ``SIGNOFF FAIL ppe-final``: 30 checks passed, mutants failed. Passed: lock, rebuilt feed
points, design, size (56,478 cells of 78,000), bench, structure, placement, coverage, crossings,
equivalence, grid, frozen (pins, pin order, outline), macros, rtl, parasitics, electrical, slack
(setup +44.3 ps at SS, hold +9.2 ps at FF), corners, power (576.1 mW), gate-level simulation (24
runs), IR drop (1.89% VDD, 1.83% VSS), the timing audit, LVS, routing, DRC (258 rules), levels and
the die-area goals. All levels hold 153,614 cells.

Its mutants check drew 30 mutants over every module of the top, tiles included, and caught 25
(26 needed). Besides the base's survivors 6 and 16, three sat in tiles: 20 (compare-exchange's
comparison stuck true in tile 3), 21 (a comparand bit stuck low in tile 1) and 29 (a store base
decode in tile 3). The atomics run had exercised compare-exchange in some tiles only. Commit 313f673
adds a part to that run that runs compare-exchange on every tile's map with comparands one bit off,
equal and different in every bit; ``signoff run signoff/ppe_final.toml --only mutants`` then caught
20 and 21, 27 of 30 and 18 of 20. Mutant 29 changes no output: it differs only for the ``len`` base,
whose byte enables are zero, and the base top's draw proved the same mutant equivalent. The whole
top sign-off has not been run again on the better test, so ``ppe-final`` is not signed off.
