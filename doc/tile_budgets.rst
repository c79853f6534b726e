Tile port budgets
=================

Every data port of the stage tile is a register port. An input goes straight to the tile's input
rank and an output comes straight from its output rank, so each path across a tile edge runs from
one register to the next: from the output rank of the tile before it (or from the top's dispatch or
turn register), over at most 12 um of channel, into the input rank of the tile after it. We split
that one period between the two tiles and the channel, and write each tile's share into its
constraints (``constraints/ppe_tile_func.sdc``). The budgets are the project's own, since the
specification's limits for the tile name none.

Context ports
-------------

The ports are ``in_valid``, ``in_ctx``, ``in_meta`` on the west edge and ``out_valid``,
``out_ctx``, ``out_meta`` on the east edge. With the period T = 840 ps and the setup uncertainty
U = 25 ps, a path across the channel has T - U = 815 ps, shared as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - What it covers
   * - Sending tile, S
     - 300 ps
     - clock to output of the output rank, the output buffer, and the wire from the rank to the
       east edge
   * - Channel, C
     - 60 ps
     - 12 um of M4 or M6 between the pins, the clock skew between the registers of two tiles, and
       the derates on both
   * - Receiving tile, R
     - 455 ps
     - the input buffer, the wire from the west edge to the input rank, and its setup time

The delays in the constraints count from the mean clock arrival at the tile's registers
(``at_mean_arrival``), so they hold the same after clock tree synthesis:

- input delay, late: S + C = 360 ps, so the tile has R = 815 - 360 = 455 ps inside;
- output delay, late: C + R = 515 ps, so the tile has S = 815 - 515 = 300 ps inside.

As a check, the two tiles' shares and the channel add up to the period:
S + C + R = 300 + 60 + 455 = 815 ps = T - U. The receiving side gets the larger share because its
input rank is spread over the width of the context logic behind it, while the output rank sits
along the east edge.

The early delays are 0 ps on both sides. Each tile then holds its own hold margin and takes no
credit for the clock to output of its neighbour, so the two sides never count the same time twice.

Every input is driven by ``BUFx4_ASAP7_75t_L``, the buffer that the top puts behind each output,
and every output carries 4 fF: the channel's 12 um of wire (about 2.4 fF) and the next tile's input
buffer, rounded up.

Reset, clock and test
---------------------

``rst_n`` comes from a register of the top in the row channel, at most about 70 um from the tile's
south pins. Its input delay is 250 ps (about 30% of the period), which leaves 565 ps for the tile's
reset fan-out.

In the functional mode ``scan_en`` is held low by case analysis, and ``scan_in`` and ``scan_out``
get half the period each side (420 ps), as at the top.

In the scan shift mode (``constraints/ppe_tile_shift.sdc``) the clock runs at 10 ns, ``scan_en``
is held high, and every port gets 3 ns each side. A scan segment of the tile is then one flop to
the next, so the shift paths are short and only their hold matters.

Margins in the placed tile
--------------------------

The placed tile is timed against these budgets, and met them with every port path inside its share
(tile placement run record). The budgets are not loosened to fit.
