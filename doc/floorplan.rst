Top-level floorplan
===================

The top is folded into a U so that a context leaving the last tile is next to the head again. Tiles 0
and 1 form the north row in R0 and pass the context east. Tile 1's output turns south through the
turn register in the east column into tile 2. Tiles 2 and 3 form the south row in R180 and pass it
west, so tile 3's exit faces the recirculation memories and the head in the west column. In R180 the
tiles' south edges, with their clock, reset and scan pins, face the row channel, as those of the
north row do.

.. figure:: images/top_units.png
   :width: 100%
   :alt: Routed top with its cells coloured by unit

   The routed top of commit ed8f696 (``make signoff``), drawn by ``make picture-top``
   (``flow/common/picture.py``). Registers take their unit from their names, and every other cell
   the unit of the register or memory it feeds, so part of the logic that reads the in-flight table
   shows in the colours of the exit and the verdict unit north of the keep-out. The grey cells are
   the turn register, the reset synchronizers and the clock and scan enable trees.

Every size below follows from the tile's outline (123.714 x 150.120 um, fixed at RTL freeze). The
script ``flow/top/outline.tcl`` computes the die, the tile sites and the keep-out from the tile's
LEF, so a change of the tile's outline moves the whole top with it.

Outline
-------

The height is the south strip, two tile rows, the row channel and a north strip:

    H = 24 + 2 x 150.120 + 11.5 + 14 = 349.74 um, which snaps to 349.65 um (1,295 rows).

The width is 1.6 times the height, snapped to four placement sites: W = 559.44 um. The keep-out is
centred at W/3 = 186.48 um, and the west column must reach 10 um past its east side, so it is
W/3 + 20 + 10 = 216.48 um wide, rounded up to 216.5 um. The tile array takes two tiles and one
column channel, and the east column gets what is left.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West column
     - 0 to 216.5
     - 0 to 349.65
     - descriptor pins, extractor and head near mid-height, register block and ``csr_*`` pins to
       the north, recirculation memories beside tile 3's exit, verdict unit to the south
   * - Keep-out
     - 166.48 to 206.48
     - 154.825 to 194.825
     - nothing: no cells, no rows, no wires on M1 to M7
   * - North row (tiles 0, 1)
     - 216.5 to 340.214, 351.714 to 475.428
     - 185.62 to 335.74
     - R0
   * - South row (tiles 3, 2)
     - as the north row
     - 24.0 to 174.12
     - R180
   * - South strip
     - 216.5 to 475.4
     - 0 to 24
     - the verdict crossing to the east column, pipelined once
   * - East column
     - 475.4 to 559.44
     - 0 to 349.65
     - turn register, verdict output stage, ``vout_*`` pins

These are the nominal sites. Each tile is then moved by up to 0.2 um so that its pins land on the
top's tracks. The north row is aligned by ``place_macro``. The south row is turned by 180
degrees, and its context pins alternate between M4 (48 nm pitch) and M6 (64 nm pitch). With the
platform's tracks (M4 from 12 nm, M6 from 16 nm) no position of a turned tile puts both layers on
track, and the router found no access to the 8 nm offset M4 pins of the first layout. Both levels
therefore make their M6 tracks from 12 nm, like M4's (``flow/common/tracks.tcl``), and the south
row is placed on a multiple of 192 nm, the common pitch, as well as on its M5 tracks. The floorplan
check measures the channels after this alignment, and both stay under the 12 um limit.

Keep-out
--------

The chip's thermal and process monitor takes 40 x 40 um centred at (W/3, H/2) = (186.48, 174.825)
um. We draw it as a hard placement blockage, as a routing blockage on each of M1 to M7, and we cut
the placement rows around it, so that no supply rail runs through it. The grid's M8 and M9 straps
pass over it. Its east side is 10.02 um from tiles 0 and 3 at their nominal sites. It faces the west end of the row channel,
which is why the tiles keep their context pins out of the 30 um of each side edge nearest that
channel, and why the clock, reset and scan wires reach the row channel through the 10 um gap.

Recirculation memories
----------------------

The twelve 64x64 register files stand in three columns of four just south of the keep-out. The east
column of memories ends 20 um west of tile 3's exit, with room for the queue's write registers and
the head's candidate register. The kit puts every signal pin of the memory on its west edge, so
each is placed in MY, with its pins facing east towards tile 3 and the head. The columns are 10 um
apart for the pins of the column behind.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Place (um)
     - Layer
   * - Descriptors (``desc_*``)
     - west
     - y from H/2 - 60 to H/2 + 60
     - M4
   * - Verdicts (``vout_*``)
     - east
     - y from 40 to H/2 + 40
     - M4
   * - Register port (``csr_*``)
     - north
     - x from 30 to 156.5, over the register block
     - M5
   * - ``clk``
     - north
     - x = 345.96, over the column channel
     - M5
   * - ``rst_n``
     - north
     - x = W/2 = 279.72
     - M5
   * - ``desc_ready``, ``vout_valid``
     - west, east
     - y = H/2 + 60 and H/2 + 40, the north ends of their interfaces
     - M4
   * - ``scan_en``, ``scan_in``
     - south
     - x from 137.9 to 187.9, where the top's own scan segments start
     - M5
   * - ``scan_out``
     - south
     - x from 261 to 281, under tile 3's scan pins
     - M5

The pin placer spreads each interface within its range. The raw ``rst_n`` gates ``desc_ready`` and
``vout_valid`` within one period less their port budgets, which leaves 460 ps and 420 ps for
paths that cross half the die. ``rst_n`` therefore enters at the middle of the north edge, and
those two outputs take the north ends of their interfaces' ranges, about 400 um from it. Moving
them further north shortens the reset's path but lengthens the one from each output's own
register, and the worse of the two was then 70 ps later after a trial timing repair.

Clock tree
----------

``clk`` enters at the north edge above the column channel. The tree builder first builds the
register trees of ``clk`` and ``csr_clk`` from their ports, with the clock gates balanced against
the ungated branches, while the tiles and the memories are off the clock net
(``flow/top/clock_tree.tcl``). The tiles then get a designed H-tree (``flow/top/clock_tree_post.tcl``):
a BUFx16f head just below the pin, one midway down the column channel and one at the crossing of
the two channels, and a BUFx12 branch buffer for each tile column, midway between that column's
two tile clock pins, which all face the row channel. Each memory gets a buffer of its own beside
its clock pins, fed from the same net as the nearest ungated leaf buffer, so that it is clocked
with the registers around it.

The tiles' registers sit behind their own trees, about 284 ps at the slow corner by the tiles'
timing views. The script compares the mean latency of the top's registers with the tile pins'
latency plus that figure, and adds delay buffers on the early side until the two are within
15 ps: on the trunk before the crossing where the registers are later, ahead of the register
trees' roots where the tiles are. In the first full pass the tiles were later, and five buffers
went ahead of the register trees. Flat timing then put the mean arrival of the top's registers
within about 11 ps of the tiles' registers.

Power grid
----------

The top routes signals on M1 to M7, and M8 and M9 carry only power. The grid is laid out for the
way sign-off's drop solver loads a tile: it draws the current of each of a tile's 27 M6 supply pins
a net at the pin's middle, so a tile's 149 mA is drawn along the vertical centre line of its tile
column (x = 278.4 and 413.6 um). Each layer's straps are placed against those lines and against the
tiles' pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Joins
   * - M1, M2
     - rails along the rows
     - cells
   * - M5
     - 0.12 um every 5.4 um, upright; 0.312 um every 1.44 um over the recirculation memories
     - rails, and the memories' M4 supply pins
   * - M6
     - 0.288 um every 5.4 um
     - M5 and M7
   * - M7
     - 0.544 um (the widest in the layer's width table), a VSS and a VDD strap every 5.201 um, one
       pair straddling each tile column's centre line 0.1 um apart
     - the tiles' M6 supply pins, cut pitch 0.078 um
   * - M8
     - 1.7 um every 5.4 um for each net, the tiles' pin pitch, with the VDD straps over both tile
       rows' VDD pins
     - M7 and M9
   * - M9
     - 2.0 um (the widest the deck allows) every 6.761 um for each net, upright, a VSS and a VDD
       strap straddling each tile column's centre line
     - the bumps, cut pitch 0.114 um to M8

The wider cut pitches on V6 and V8 keep the via spacing rules. Long M8 and M9 wires need 1.0 um
between them, which bounds each net's share of M8 to about a third. The tiles' VDD and VSS pins lie
0.256 um apart, and the two tile rows' pins sit at different phases of the 5.4 um pitch, so one
pair of M8 straps cannot cover all four: the VSS straps stand 1.09 um from their pins, and the M7
straps carry that distance. The platform gives M8 and M9 no resistance, so the flow sets the
extraction rules' values (0.0084 and 0.0089 ohm per square) before any drop analysis.

The supply comes from the chip's bumps, taken as a 50 um grid for each rail, the two rails offset
by half a pitch along y: VDD at (21 + 50i, 25 + 50j) and VSS at (21 + 50i, 50 + 50j) um from the
block's origin. Both rails therefore share bump columns, and the columns at x = 271 and 421 um stand
7.4 um outside the two tile columns' centre lines. A tile's current crosses M8 from the bump columns
to its centre line, so this distance sets most of the drop at the tiles: with the two grids offset
along x as well, the VSS columns stood 21.6 and 28.4 um from the west column's centre line, and
sign-off read 2.47% there. Each bump is modelled as points on the M9 straps of its net under a 16 um
pad, four points along each strap, which gives 77 VDD bumps (728 points) and 66 VSS bumps (648
points). ``make top-power-sources`` writes these points from the placed database, and the sign-off
configuration lists them in ``signoff/ppe_power.toml``, which sign-off's rebuilt item holds equal to
the points of the layout under sign-off.

The static drop of each rail is limited to 3%, shared as 2.5% for the top (bumps to tile pins) and
0.5% inside a tile. The grid was chosen by rebuilding it on the fourth layout's routed database and
reading it with the drop solver, sign-off's resistances and the tile pins drawn as sign-off draws
them (record "Top: first full pass"):

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - VDD
     - VSS
   * - fourth layout (M8 1.6 um on 5.2 um, M9 1.6 um on 10 um, bump grids offset in x and y)
     - 2.12%
     - 2.37%
   * - bumps in shared columns
     - 2.12%
     - 1.67%
   * - and M9 2.0 um straddling the centre lines
     - 2.00%
     - 1.61%
   * - and M8 1.7 um on the tiles' pin pitch (the grid of the flow)
     - 1.85%
     - 1.78%

The west column is much larger than its logic needs, because the keep-out fixes its width. Its
spare area, like every gap in the rows, is filled with the kit's decap cells (DECAPx1 to DECAPx10),
which the platform lists ahead of its plain fillers. The first layout held about 316,000 of them,
most of them DECAPx10.

Scan
----

Every flop of the top but the eighteen reset and handshake synchronizer flops is swapped for its scan
twin after the floorplan (``flow/top/scan_swap.tcl``), and the chains are stitched by location after
a first global placement (``flow/top/scan_stitch.tcl``). Chain k (0 to 7) runs from ``scan_in[k]``
through the top's own ``clk`` segment k into chain k of tile 0, and the RTL carries it through
tiles 1 to 3 to ``scan_out[k]``. Chain 8 holds the ``csr_clk`` flops.

Checks
------

``checks/floorplan_check.tcl`` holds a placed level and its flow settings to these targets, and
exits non-zero on any miss. ``make check-floorplan`` runs it on the placed top and tile, and ``make
check-floorplan-fault`` runs it on ``tests/cases/floorplan_keepout_moved.def``, the placed top with
its keep-out moved 8 um east, where it must fail on the keep-out.

.. list-table::
   :header-rows: 1

   * - Level
     - Target
   * - Top
     - outline 1.5:1 to 1.7:1; tiles in the U fold in R0, R0, R180, R180; channels of 12 um at most;
       a 40 x 40 um keep-out at (W/3, H/2) within 0.1 um, blocked for placement and on M1 to M7,
       at least 10 um from every tile, with no cell, row or M1 to M7 shape inside; pins on their
       interface's edge, ``clk`` over the column channel; twelve 64x64 memories with pins facing
       east, within 60 um west of tile 3's exit; 9 scan chains, 0 to 7 through all four tiles;
       signals up to M7 in the settings and the design
   * - Tile
     - utilization 44% +- 3 (``base``) or 47% +- 3 (``final``), counting cells, taps and
       memories over the core; context pins on the west and east edges and at least 30 um above
       the south edge; clock, reset and scan on the south edge, ``clk`` at its middle; the map
       memories in two columns with pins facing each other, the microcode memory's pins facing the
       centre; 8 scan chains; signals and supply up to M6
