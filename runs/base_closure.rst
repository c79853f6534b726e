Base closure: the split limits and a grid for sign-off's drop
=============================================================

Three locked limits changed after the fourth layout's ``make signoff`` (commit ed8f696): the top's
planned size became 52,000 cells (its size bar 78,000), the 3% static drop of each rail was split
as 2.5% for the top and 0.5% inside a tile, and both levels gained a goal on their die area at the
outlines frozen with the RTL. Under the new split the base top read 2.27% VDD and 2.47% VSS, which
passes but leaves 0.03 points on VSS, and the final revision's tiles draw a little more.

Where the drop comes from
-------------------------

Sign-off's drop solver draws the current of each of a tile's 27 M6 supply pins a net at the pin's
middle, which is the vertical centre line of the tile's column (x = 278.4 and 413.6 um). Its
segment currents on the fourth layout (``ir/VSS.current.csv``) showed three parts of the path from
the bumps to those points:

- the M8 straps across the tile, the only layer that carries current in x, from VSS bump columns
  21.6 um east and 28.4 um west of the west column's centre line (about 16 mV of the 17.3 mV);
- the M7 run from an M8 strap to a pin's V6 array, up to 2.6 um of 0.544 um M7 where the 5.2 um M8
  pitch drifted across the tiles' 5.4 um pins (the worst VDD pins at the tile centres sat 2.1 to
  2.9 um from their straps);
- the V6 array itself, 14 cuts at 8.2 ohm, about 2.9 mV.

The bump grids are an assumption of the block, not of the chip, as long as each rail keeps a 50 um
grid and the two grids are half a pitch apart. The fourth layout had them offset along x and y, so
VDD and VSS columns alternated every 25 um and one rail always stood far from a centre line.

Trials
------

Each grid was rebuilt on the fourth layout's routed database with the signal wires taken out (a
trial script, not kept in the repository) and read by the drop solver with sign-off's resistances
(0.401 ohm per square on M7 to M9), the powers of that layout's sign-off power list, and the tile
pins whole, as sign-off draws them. The reading on j0 was 2.12% and 2.37%, where sign-off read
2.27% and 2.47% on the grid as laid out, so the trials read about 0.1 point low.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD
     - VSS
   * - j0
     - the fourth layout's grid and bumps
     - 2.12% (u_tile2)
     - 2.37% (u_tile3)
   * - A
     - both rails' bumps in shared columns at x = 21 + 50i um, 7.4 um outside each centre line
     - 2.12% (u_tile2)
     - 1.67% (u_tile3)
   * - B
     - A, and M9 2.0 um every 6.761 um for each net, a VSS and a VDD strap straddling each centre line
     - 2.00% (u_tile3)
     - 1.61% (u_tile1)
   * - D
     - A, and M8 1.7 um every 5.4 um, the VDD straps over both tile rows' VDD pins
     - 1.99% (u_tile1)
     - 1.80% (u_tile0)
   * - C
     - A, B and D together
     - 1.85% (u_tile0)
     - 1.78% (u_tile1)

A moved the VSS columns to the centre lines and took VSS from 2.37% to 1.67%. VDD did not move,
because its worst pins were those 2.1 to 2.9 um from an M8 strap, which D cured. D costs VSS: the
two nets' pins lie 0.256 um apart and the two tile rows' pins at different phases of the 5.4 um
pitch, so one pair of straps covers only one net's pins, and the VSS straps stand 1.09 um from
theirs. A further pair of M7 straps beside each centre line (trial E) was dropped by the grid
generator without a message and was not pursued. Grid C went into the flow (commit 1d0781d). The
committed feed points were written again from it, and a rebuilt item holds them equal to those of
the layout under sign-off.

make signoff from a clean checkout
----------------------------------

Commit 1d0781d was cloned into an empty folder with an empty build folder, and ``make signoff`` ran
there (``build/signoff-log/base-*.log`` of that clone). Other work shared the machine: a load
average of 17 to 27 on its 15 cores for most of the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - tile layout, synthesis to GDS
     - routed, no violation
     - 119 s
   * - top layout, synthesis to GDS and feed points
     - routed; the routed ECO read setup +21.8 ps at SS and hold +7.4 ps at FF on the router's
       extraction; the feed points equal the committed ones
     - 2,247 s
   * - tile sign-off (beside the top's layout)
     - ``SIGNOFF PASS ppe_tile-base``, 28 checks
     - 1,834 s
   * - top sign-off
     - ``SIGNOFF PASS ppe-base``, 30 checks
     - 7,095 s

The top's figures against the fourth layout's (commit ed8f696):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth layout
     - This run
   * - IR drop, VDD
     - 2.27% (u_tile2)
     - 1.89% (13.2 mV, u_tile3 at the centre line)
   * - IR drop, VSS
     - 2.47% (u_tile3)
     - 1.83% (12.8 mV, u_tile1 at the centre line)
   * - Setup at SS
     - +46.8 ps
     - +32.8 ps (``vout_ready`` to ``u_vout_fifo.out_data[61]``)
   * - Hold at FF
     - +6.8 ps
     - +7.4 ps (``u_extract.in_header``, a scan shift path)
   * - Power
     - 577.5 mW
     - 576.4 mW
   * - Own cells (size bar 78,000)
     - 56,199
     - 56,199
   * - All levels' cells
     - 148,291
     - 148,291

Sign-off read 0.04 and 0.05 points above trial C, within the 0.1 point that the trials read low.
Every other check passed: DRC on 258 rules, LVS, gate-level simulation (24 runs), mutants (27 of
30 and 18 of 20, the survivors 6, 16, 31, 104 and 106 as before), coverage, crossings,
equivalence, the timing audit (sdc, exceptions, clocks, constrained, within the tripled
time-outs), the die-area goals and the rebuilt feed points.

The own checks followed in the same run, and ``make signoff`` ended with "sign-off failures: none"
after 10,551 s:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - scan shift
     - pass at both levels; every chain traced and shifted, bits matching
   * - four-state reset
     - pass at both levels; no control output unknown from the first edge of the reset
   * - floorplan
     - pass: outline 1.60:1, channels 11.496 to 11.502 um, keep-out 10.05 um from the nearest tile
       with no cell, row or M1 to M7 wire in it
   * - Vt mix
     - pass: SLVT 3.1% of the tile's 33,059 cells and 9.8% of the top's 113,008; clock gates and
       tree cells all LVT
   * - clock arrival
     - pass (no limit in the plan)
   * - flat timing on sign-off's parasitics
     - pass: setup +34.9 ps at SS; hold +20.0 ps at SS, +11.5 ps at TT, +5.2 ps at FF
   * - bad inputs
     - the in-flight bound, scan shift, four-state reset, floorplan (placed and routed), Vt mix,
       clock arrival and flat timing checks each fail on theirs, as they must

The own IR check is gone from the flow with its bad input, since sign-off's IR item now judges the
top's share and passes.
