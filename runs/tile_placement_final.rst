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
