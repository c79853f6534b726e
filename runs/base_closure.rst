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
