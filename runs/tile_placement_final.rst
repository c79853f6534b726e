Tile: placement of the final revision on the base floorplan
===========================================================

The final revision's tile (the base RTL with the atomics patch applied to a copy) was placed with
``make place-tile REV=final``, on the same outline, pins and memory sites as the base tile, and timed
at the slow corner as the base one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Outline (um)
     - 129.600 x 150.120
     - 129.600 x 150.120
   * - Placed cells
     - 27,179
     - 28,297
   * - Flops
     - 7,382
     - 7,515
   * - Utilization
     - 44.1%
     - 44.8%
   * - SLVT cells
     - 6.0%
     - 5.0%
   * - Setup, worst slack (ps)
     - +54.3
     - +11.8
   * - Hold, worst slack (ps)
     - +12.1
     - +11.6

The figures are those after the floorplan's routing fixes (run record "Tile floorplan: routing
trials"), with which both revisions were placed again. The atomics add 5.3% to the synthesized tile,
not the 8% the plan expected, so utilization at the final revision is 44.8% against the
specification's 47%. The outline was sized for 44% at base and
is kept; it is not padded to reach 47%. The stage-6 loop of forwarding select and 64-bit operation
(design review finding 3) is not the worst path. The worst ends at ``u_map.rank6_value_write``
(+11.8 ps): from ``u_map.rank5_bucket`` through the bucket's valid bits and the free-way choice
into the write decision, 19 cells, of which one drives 13 fF of wire for 111 ps. The next endpoints
lie at +47 ps and beyond. An earlier placement of the same netlist had +54 ps, so this margin moves
by some 40 ps from one placement to the next. Clock tree and routing were not run.

Routed final tile: a first sign-off trial
-----------------------------------------

``make final-tile REV=final`` took the placed final tile above through its clock tree, routing
and GDS in about ten minutes; detailed routing ended with no violation. The own revision check
(``make check-revisions-tile``) finds the routed final tile in the base tile's outline (123.714 x
150.120 um), with its 1,687 pins and 9 memories the same as the base tile's, and fails on a copy of
the base tile with one memory moved by a row (``make check-revisions-fault``).

The final tile was then run through the base tile's sign-off configuration (``signoff run
signoff/ppe_tile.toml -D rev=final -j 4``, after commit b6dc7b5): ``SIGNOFF FAIL``, 25 checks passed.

- Pass: timing (setup +43.5 ps at SS, hold +3.8 ps at FF, in both modes), electrical, DRC, LVS,
  routing, placement, grid, IR drop (0.41% on each rail), power, equivalence of the layout's
  netlist with its synthesis, crossings, coverage, bench and mutants.
- rtl fails: 134 of the 7,382 base registers' next states differ from the RTL, and 133 of the
  final netlist's registers have no partner. The configuration names the base RTL, so the check
  compares the final netlist with the base design.
- gatesim fails the bench's ``abort`` test under all four of its initialisations on both netlists
  (at cycle 12,307 a verdict's action reads 3 where the bench expects 0). The configuration's bench
  and RTL files are the base revision's, but the final RTL passes the same run at RTL level
  (``tb/run.sh abort`` on a copy of the project with the patch applied by ``eco/apply.sh final``:
  ``BENCH PASS``). So the final tile's netlists behave differently from its RTL in that run, and
  this is an open fault of the final revision's netlist or of its gate-level model, not yet run
  down. ``make equiv-tile REV=final`` proves the placed final netlist equal to the final RTL with
  registers free and the RTL powering up in whatever state serves (``EQUIVALENT``, 16 s), so the
  difference may lie in the state after reset: a register of the patch that no reset sets, whose
  value the RTL simulation and the gate-level simulation start from differently, is the first
  thing to look for.
- record is an error: runs/signoff.csv has no row for the final tile.

The final revision needs a sign-off configuration of its own (its RTL, its bench, a [frozen]
table and its targets) before these three can be judged. That is not done yet.

Gate-level abort failure: the bench's base surroundings
-------------------------------------------------------

The failure lies in the sign-off configuration, not in the final netlist or the atomics patch. The
tile's design description names the RTL that the bench builds around the tile's netlist (control
registers, dispatch, exit and the rest of the top) from ``rtl/``, so gate-level simulation ran the
final tile inside the base revision's top. The bench reads the identification register after reset
and sets its model's revision from it. Every gate-level log of that trial starts with ``revision
50504500``, so the model expected the base behaviour, in which an atomic opcode aborts the packet.
The abort run sends two packets through a program with a fetch-add on tile 1. The final tile
executes it, and the program goes on to its ``XDP_TX`` verdict (action 3) where the model expects
an abort. The later register errors follow from the map entries that the atomics changed.

The RTL shows the same thing. On a copy made by ``eco/apply.sh final``, with only
``rtl/ppe_csr_core.sv`` put back to the base file, ``tb/run.sh abort`` fails with the gate-level
log's twelve errors, at the same cycles and with the same values::

  test abort, seed 1, clk period 0.840 ns, revision 50504500
  ERROR at 10337.460 ns, cycle 12307: verdict of handle 0045 flow 0711 action 0 queue 000 aborted differs: action 3, expected 0; queue 381, expected 000; header byte 58 07, expected 19; header byte 59 11, expected 1f;
  12 errors

No sign was found of a register that depends on its power-up value. The final RTL passes all twelve bench runs
from three random starts (``+verilator+rand+reset+2``, seeds 1 to 3) and from all ones, and the
four-state reset check and the scan shift pass on the final netlists (table below). The patch is
therefore left as it is.

The fix belongs in the final revision's sign-off configuration, whose design description must take
the tile's RTL and the bench's RTL from the final copy (``build/tile-final/source``, made by ``make
synth-tile REV=final``). A trial configuration, the tile's with only its design description pointed
at that copy, passes gate-level simulation on both netlists. It was run from the working tree and is
not committed, because the final revision's own configuration (with its frozen table and targets)
is still to be written. With the final RTL named, its rtl check passes as well, so of the three
failures of the trial above only the record's missing row is left. Coverage and mutants were not run
on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench's RTL around the tile
     - Result
   * - Sign-off trial above, gatesim
     - base
     - FAIL: abort fails from all four starts on both netlists
   * - ``tb/run.sh abort``, final copy with the base control registers
     - base control registers
     - BENCH FAIL, 12 errors, first at cycle 12,307
   * - ``tb/run.sh abort``, final copy
     - final
     - BENCH PASS
   * - Final RTL, twelve runs from seeds 1 to 3 and all ones
     - final
     - 48 of 48 BENCH PASS
   * - Verilator build of the bench on both final netlists, abort
     - final
     - BENCH PASS from seeds 1 to 3 and all ones, on each netlist
   * - ``signoff run <trial configuration> -D rev=final --only gatesim -j 3``
     - final
     - PASS, 24 of 24 items (96 runs), 1,053 s
   * - The same, ``--only design,bench,rtl``
     - final
     - PASS: design 14 of 14, bench 15 of 15, rtl 6 of 6

Every run in this section was made from commit bf88e46 (the RTL and the patch, unchanged since).

The synthesized netlist was rebuilt with ``make synth-tile REV=final`` from the unchanged patch
(24,303 cells, 7,515 registers) and is identical to the one routed above, so the routed tile stands.
The own checks on the final netlists (``make xcheck-tile scan-shift-tile REV=final
CHECKS_TILE_DIR=...``, and ``CHECKS_TILE_NETLIST`` for the synthesized netlist, which has no scan
chains yet):

.. list-table::
   :header-rows: 1

   * - Check
     - Routed netlist
     - Synthesized netlist
   * - Four-state reset
     - PASS: ``out_valid`` 0 or 1 in all 1,059 samples, slot data known
     - PASS, the same figures
   * - Scan shift
     - PASS: 8 chains of 939 or 940 flops, every bit matches
     - not applicable
   * - Failing cases (``xcheck-tile-fault``, ``scan-shift-tile-fault``)
     - fail as they must
     - not run

Note that the reset check sends idle slots only, so it does not reach the map pipeline's operand
and comparand ranks, which no reset sets in either revision.

A new own check, ``make check-design-sources``, compares every file under ``rtl/`` and ``macros/``
that each sign-off configuration's design and bench name with a fresh copy of the revision made by
``eco/apply.sh``. It passes for the base revision. For the final revision it fails on the tile's
configuration (four tile files, and ``rtl/ppe_csr_core.sv`` among the bench's) and on the top's
(five files), and passes on the trial configuration. It stays failing until the final revision's
configuration names the final copy. ``make check-design-sources-fault`` keeps the base tile's files
against the final copy as its bad input, and ``make signoff`` runs both.
