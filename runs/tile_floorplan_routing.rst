Tile floorplan: routing trials
==============================

The tile's own flow ends at detailed placement, but a floorplan that cannot be routed is no
floorplan. We therefore took scratch copies of placed tiles through the flow's stock clock tree,
global route and detailed route (4 threads, about a minute each step) and judged the floorplan by the
global route's overflow and the router's violations. The timing of these trials is not judged:
the stock clock tree step does not read the constraints again after the tree, so the port delays
count from the clock's source and it pads ``rst_n`` with hold buffers that a proper run would not
add.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (tracks)
     - Violations
   * - a
     - ``ALU_OPS`` = 2, placement density 0.55, columns 3 um apart
     - 857
     - 1,352, at the value column's pin edge
   * - b
     - density 0.42, columns 4 um apart
     - 195
     - 1,239, at the value column's pin edge
   * - c
     - as b, value column 0.18 um further east
     - 1,118
     - 0
   * - d
     - ``ALU_OPS`` = 1, pin edges moved midway between M5 strap pairs
     - 52
     - 685, at the key column's pin edge
   * - e
     - as d, with an M5 obstruction along each pin edge
     - 62
     - 0
   * - f
     - as e, M5 straps every 1.35 um (the committed floorplan)
     - 72
     - 0

At a density of 0.55 the registers gathered at the middle of the tile's height, and the context
crossed the value column there, on M6 alone: 110 to 160 nets per 10 um against about 106 usable
tracks. At 0.42 the crossings spread out and the overflow fell to a few hundred tracks or less.

The violations were something else. They sat in one column's pin edge and nowhere else, and moved
from column to column as the memories moved by fractions of a micron. A routed net showed the
cause: where a pin's load was not straight along its M4 track, the router put a V4 via on the pin
itself, and the via's M4 met the memory's own supply bar, which starts 0.048 um inside the edge::

    - _08090_ ( u_map.u_key_way3.u_macro rdata_out[3] ) ( _24663_ A )
      NEW M4 ( 67644 3084 ) VIA45
    violation type: Corner Spacing
        srcs: net:_08090_ net:VDD
        bbox = (67.6100, 3.0720) - (67.6210, 3.0720) on Layer M4

Trial c only escaped it by chance. The fix in ``flow/tile/macros.tcl`` is an M5 obstruction from
0.074 um inside each pin edge to 0.3 um outside, so that every pin leaves on its own M4 track
before it climbs, together with pin edges midway between the M5 strap pairs. Trials e and f routed
clean.

Trial f also carries the denser M5 straps (1.35 um), which took the estimated worst drop of the
placed tile from 1.39% to 0.92% of VDD, under the tile's 1%. That estimate rests on the slow-corner
cell powers with the placer's default activity and the specification's memory powers, not on the
workload, so sign-off's drop check decides.

Not run: a clock tree and repair with the constraints read again after the tree, extraction,
sign-off timing and DRC. These belong to the next stages.
