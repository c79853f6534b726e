Top-level floorplan
===================

The top is folded into a U so that a context leaving the last tile is next to the head again. Tiles 0
and 1 form the north row in R0 and pass the context east. Tile 1's output turns south through the
turn register in the east column into tile 2. Tiles 2 and 3 form the south row in R180 and pass it
west, so tile 3's exit faces the recirculation memories and the head in the west column. In R180 the
tiles' south edges, with their clock, reset and scan pins, face the row channel, as those of the
north row do.

Every size below follows from the tile's outline (126.036 x 142.020 um, fixed by the tile's
floorplan). The script ``flow/top/outline.tcl`` computes the die, the tile sites and the keep-out
from the tile's LEF, so a change of the tile's outline moves the whole top with it.

Outline
-------

The height is the south strip, two tile rows, the row channel and a north strip:

    H = 24 + 2 x 142.020 + 11.5 + 14 = 333.54 um, which snaps to 333.45 um (1,235 rows).

The width is 1.6 times the height, snapped to four placement sites: W = 533.52 um. The keep-out is
centred at W/3 = 177.84 um, and the west column must reach 10 um past its east side, so it is
W/3 + 20 + 10 = 207.84 um wide, rounded up to 207.9 um. The tile array takes two tiles and one
column channel, and the east column gets what is left.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West column
     - 0 to 207.9
     - 0 to 333.45
     - descriptor pins, extractor and head near mid-height, register block and ``csr_*`` pins to
       the north, recirculation memories beside tile 3's exit, verdict unit to the south
   * - Keep-out
     - 157.84 to 197.84
     - 146.725 to 186.725
     - nothing: no cells, no rows, no wires on M1 to M7
   * - North row (tiles 0, 1)
     - 207.936 to 333.972, 345.456 to 471.492
     - 177.600 to 319.620
     - R0
   * - South row (tiles 3, 2)
     - 207.924 to 333.960, 345.444 to 471.480
     - 24.028 to 166.048
     - R180
   * - South strip
     - 207.9 to 471.5
     - 0 to 24
     - the verdict crossing to the east column, pipelined once
   * - East column
     - 471.5 to 533.52
     - 0 to 333.45
     - turn register, verdict output stage, ``vout_*`` pins

Each tile is moved by up to 0.1 um from its nominal site so that its pins land on the top's
tracks, which is why the two rows start 12 nm apart in x. The north row is aligned by
``place_macro``. In R180 the M4 and M6 pins of a tile cannot both land on track, because the offsets
of the two layers' tracks (12 nm on a 48 nm pitch, 16 nm on a 64 nm pitch) do not mirror alike, so
the south row is placed on its M5 and M6 tracks and its M4 pins lie 8 nm off the top's M4 tracks.
The column channel is then 11.484 um and the row channel 11.552 um wide, both under the 12 um
limit, which leaves room for the clock, reset and scan wires and the channel's supply straps.

Keep-out
--------

The chip's thermal and process monitor takes 40 x 40 um centred at (W/3, H/2) = (177.84, 166.725)
um. We draw it as a hard placement blockage, as a routing blockage on each of M1 to M7, and we cut
the placement rows around it, so that no supply rail runs through it. The grid's M8 and M9 straps
pass over it. Its east side is 10.08 um from tiles 0 and 3. It faces the west end of the row channel,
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
     - x from 30 to 147.9, over the register block
     - M5
   * - ``clk``
     - north
     - x = 339.71, over the column channel
     - M5
   * - ``rst_n``
     - north
     - x = W/2 = 266.76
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

Clock entry
-----------

``clk`` enters at the north edge above the column channel and runs down that channel to its
crossing with the row channel. There the tree branches to the four tiles' clock pins, which lie at
the middle of the tiles' south edges, each about 70 um from the crossing. Further branches go to the
west and east columns. The turn register and the verdict output stage in the east
column are therefore about as far from the root as the head in the west column.

Power grid
----------

The top routes signals on M1 to M7, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Joins
   * - M1, M2
     - rails along the rows
     - cells
   * - M5
     - 0.12 um every 5.4 um, upright
     - rails, and the memories' M4 supply pins
   * - M6
     - 0.288 um every 5.4 um
     - M5 and M7
   * - M7
     - 0.544 um every 10.8 um, upright, over the tiles too
     - the tiles' M6 supply straps, cut pitch 0.078 um
   * - M8
     - 1.6 um every 10 um, VDD and VSS alternating
     - M7 and M9
   * - M9
     - 1.6 um every 10 um, upright, VDD and VSS alternating
     - the bumps, cut pitch 0.114 um to M8

The wider cut pitches on V6 and V8 keep the via spacing rules. The platform gives M8 and M9 no
resistance, so the flow sets the extraction rules' values (0.0084 and 0.0089 ohm per square) before
any drop analysis.

The supply comes from the chip's bumps, taken as a 50 um grid for each rail with the two rails offset
by half a pitch: VDD at (25 + 50i, 25 + 50j) and VSS at (50 + 50i, 50 + 50j) um from the block's
origin. Each bump is modelled as points on the M9 straps of its net under a 16 um pad, four points
along each strap, which gives 77 VDD bumps and 60 VSS bumps of 8 points each. ``make
top-power-sources`` writes these points from the placed database to
``build/top/power_sources.toml``, in the form of the sign-off configuration's ``power.sources``.
The static drop budget of the top is 2% of the supply (bumps to tile pins).

The west column is much larger than its logic needs, because the keep-out fixes its width. Its
spare area is meant for decap cells. None are placed yet: they must go in before detailed routing,
since decap added after it can break the spacing to the wires.

Scan
----

Every flop of the top but the ten reset and handshake synchronizer flops is swapped for its scan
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
