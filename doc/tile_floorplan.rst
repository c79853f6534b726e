Stage tile floorplan
====================

The context enters the tile on its west edge and leaves on its east edge, one rank of registers
per stage. The map memories stand in two columns in the middle of that flow, with the map spine
between them, and the microcode memory sits in the north-west corner, next to the input rank that
reads it. The context crosses both columns over the memories on M6 and through the gaps between
them on M2 and M4. The settings are in ``flow/tile/config.mk`` and the hooks beside it.

.. figure:: images/tile_units.png
   :width: 100%
   :alt: Routed tile with its cells coloured by unit

   The routed ``base`` tile of commit ed8f696 (``make signoff``), drawn by ``make
   picture-tile-units`` (``flow/common/picture.py``). Registers take their unit from their names.
   Every other cell takes the unit of the register or memory it feeds, except the store merge and
   write-back in front of rank 5, which go with the store and ALU registers that feed them, and the
   header load, which goes with load and store. The context ranks fill most of the tile, the ALU
   sits west of the key column, and the map spine runs between the columns, with its entry valid
   flags in the south-west corner.

Outline
-------

The outline was fixed at RTL freeze so that the ``final`` revision, the larger of the two, places at
the specification's 47%. Utilization counts standard cells, taps and memories over the core, at
detailed placement. The final revision, synthesized once on the base floorplan and placed, gave
these areas (``ALU_OPS`` = 1):

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - Standard cells after detailed placement, scan flops, port buffers and the ``scan_en``
       tree included
     - 4,540
   * - Taps and end caps
     - 116
   * - Eight 128x64 register files and the 64x256 memory
     - 3,803
   * - Total
     - 8,459

8,459 / 0.47 = 18,000 um2 of core. The height is set by a column of four register files
(4 x 33.6 um) with three 4 um gaps, 146.4 um, so the core is 147.96 um high (548 rows) and 121.554
um wide (2,251 sites), 17,985 um2, which gives 47.0% at ``final``. With a margin of 1.08 um on every
side (4 rows, 20 sites) the die is 123.714 x 150.120 um. The ``base`` revision places at 46.1% in
the same outline, above the 44% that the plan expected, because the atomics add 5% of tile logic
rather than the 8% that the plan assumed.

The first floorplan was 129.600 x 150.120 um, sized for 44% at ``base``; the final revision placed
there at 44.9%. The 5.9 um came off the region east of the value column, where the output ranks
sit; the memory sites are measured from the west edge and did not move. Both revisions route with
no violations in the fixed outline (run record "Stage tile: first full pass").

The outline, pins and memory sites are shared by both revisions and are frozen; the top takes them
from the tile's LEF.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - Microcode, ``fakeram7_64x256``
     - 5.368 to 38.618
     - 102.240 to 149.040
     - MY
     - east, to the tile's centre
   * - Key ways 0 to 3, ``fakeregfile_128x64``
     - 59.970 to 68.330
     - 115.440, 77.808, 40.224 and 2.592 upwards, 33.6 each
     - MY
     - east, into the spine
   * - Value ways 0 to 3, ``fakeregfile_128x64``
     - 88.558 to 96.918
     - as the key ways
     - R0
     - west, into the spine

The memories are found by their master's name and sorted by instance name, so way 0 is at the
north end. Both columns and the microcode memory are flush with the north edge of the core. The
gaps between the microcode memory and the key column (21.4 um) and between the columns (20.2 um,
the spine) are at least 20 um, so that the rows between the 3 um halos are 14 um wide and still
get taps.

Every memory's y is a multiple of 0.048 um, which puts each M4 pin on an M4 track. The pin edge of
each memory stands midway between two pairs of the grid's upright M5 straps, on the phase of the
M5 tracks at which the track just outside the pins is 0.034 um from them, and an M5 obstruction
runs along each pin edge from 0.074 um inside to 0.3 um outside. Without these, a routing trial
left 685 to 1,352 violations at one column's pin edge, where the router dropped vias onto the pins
and met the memory's own M4 supply bars (run record "Tile floorplan: routing trials").

In the ``base`` revision a partial placement blockage (at most 20% cells) keeps 6 um of the spine
beside value ways 1 and 2 nearly free, for the ``final`` revision's atomic adder and forwarding
select. It ends 0.5 um short of the rows' end caps.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Layer
   * - ``in_valid``, ``in_meta``, ``in_ctx``
     - west
     - from y = 149.12 down to 30 um, in that order, highest bit first, 0.143 um apart
     - M4 and M6 alternately
   * - ``out_valid``, ``out_meta``, ``out_ctx``
     - east
     - each at the height and on the layer of its ``in_`` twin
     - M4 and M6 alternately
   * - ``scan_in[7:0]``, ``scan_en``, ``rst_n``, ``clk``, ``scan_out[0:7]``
     - south
     - ``clk`` at the middle (x = 64.8 um), the others 0.96 um apart
     - M5

A tile's outputs therefore meet the next tile's inputs straight across the channel. No context pin
lies in the 30 um of a side edge nearest the south edge, which faces the row channel and the top's
keep-out. M6 pins keep 0.1 um from the M6 supply straps and south pins from the M5 straps; a pin
moves to the nearest free track.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - 0.018 um rails along the rows
   * - M5
     - 0.12 um, VSS and VDD 0.072 um apart, every 1.35 um, upright
   * - M6
     - 0.16 um, 0.096 um apart, every 5.4 um; these are the tile's supply pins
   * - M4 to M5
     - vias onto the memories' M4 supply bars, wherever an M5 strap crosses them

M5 runs at 1.35 um rather than the platform's 5.4 um because the M2 rails carry the cells' current
to the nearest strap, and the worst drop sits in rows of large buffers in the spine. In an estimate
of the placed tile at the slow corner, with the specification's memory powers (3 and 4 mW) and
sources along the M6 pins, the worst VDD drop was 1.39% with a 2.7 um pitch and 0.92% (VSS 0.69%)
with 1.35 um, against the tile's 1%. The straps take about a quarter of the M5 tracks, which
the upright routing can spare (M5 stayed at 32% use in the routing trial). The M6 straps are narrower than the platform's (0.16 against 0.288 um) to leave M6,
the only layer that crosses the memories, more tracks; every M6 strap is a pin, so their width does
not enter the tile's own drop.

Scan and placement
------------------

After the floorplan every DFFHQN becomes the SDFH of the same drive under the same name, and the
clock gates' test enables move to ``scan_en`` (``flow/tile/scan_swap.tcl``). After a first global
placement the scan flops are cut into eight stripes of equal count from west to east. Chain k runs
north through the west half of stripe k and back south through its east half, from ``scan_in[k]``
to ``scan_out[k]``, so that it starts and ends near the south pins (922 or 923 flops each). The
``scan_en`` net gets a tree of its own, 24 loads a buffer at the leaves and 8 above
(``flow/tile/scan_stitch.tcl``).

The placer aims at a density of 0.42. At 0.55 the registers gathered in the middle of the tile's
height, and the context crossed the value column there: global routing left about 800 tracks of
overflow on M6. At 0.42 it left 62 to 133 in four trials, and those after the pin edge fix routed without
violations.
Signals route on M2 to M6, and the clock from M4 up.
