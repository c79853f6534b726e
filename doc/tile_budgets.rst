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

Sign-off configuration
----------------------

The tile's sign-off configuration holds the same budgets in its ``[[timing.port]]`` entries, and
sign-off times the tile against them rather than against the SDC's own delays.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, early and late
     - Output delay, early and late
   * - ``in_valid``, ``in_ctx``, ``in_meta``
     - func
     - 0 and 360 ps
     -
   * - ``out_valid``, ``out_ctx``, ``out_meta``
     - func
     -
     - 0 and 515 ps
   * - ``rst_n``
     - func
     - 0 and 250 ps
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 0 and 50% of the period
     - 0 and 50% of the period
   * - every port
     - shift
     - 0 and 3 ns
     - 0 and 3 ns

Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF in both modes. The clock's
uncertainty is 8 ps for hold and 25 ps for setup.

As signed off
-------------

The figures below come from the sign-off of the layout built at commit ed8f696 (``make signoff``;
the top's run was repeated on commit 97bec7c on the same layout, with the same timing). Slack is in
ps, positive where met.

In the tile's own run, with the budgets above:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Worst path
   * - Output setup
     - +142.5
     - +190.9
     - +217.3
     - ``r7_ctx[262]`` to ``out_ctx[262]``
   * - Output hold
     - +75.9
     - +52.3
     - +37.0
     - ``r7_valid`` to ``out_valid``
   * - Setup, every path
     - +58.6
     - +198.6
     - +269.2
     - inside the tile; no input path is worse
   * - Hold, every path
     - +19.7
     - +9.9
     - +5.2
     - ``scan_in[7]`` to ``r7_ctx[3]`` at SS and TT, inside the tile at FF

The output rank therefore takes about 158 ps of its 300 ps share at SS. The mean clock arrival at
the tile's registers is 225 ps at SS, and every one of the 2,192 port registers is within 16.7 ps
of it, against the 42 ps that sign-off allows.

In the top's run, which times the tiles by their views:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Tile to tile across the channel
     - +419.0 (``u_tile2`` to ``u_tile3``, ``in_valid``)
     - +142.4
     - +69.0 (``u_tile0`` to ``u_tile1``, ``in_ctx[235]``)
   * - Top register into a tile
     - +158.9 (turn register to ``u_tile2``, ``in_meta[6]``)
     - +92.3
     - +41.4 (turn register to ``u_tile2``, ``in_ctx[98]``)
   * - Tile 3's exit into the top
     - +46.8 (``out_meta[1]`` to ``u_inflight``)
     - +83.6
     - +36.3 (``out_ctx[218]`` to ``u_exit``)

A path from one tile to the next has its 815 ps and uses about 396 ps of it at SS, so the split
leaves room on both sides. The tightest path across a tile's edge is tile 3's exit into the head's
in-flight count, whose far end is the top's logic and not a tile's input rank. The own flat timing
check of the same run, with both levels' netlists and parasitics, gave +50.1 ps of setup at SS
across a tile's edge.
