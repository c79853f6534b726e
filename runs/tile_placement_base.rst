Tile: placement of the base revision
====================================

The base tile (``ALU_OPS`` = 1) was taken through synthesis, floorplan, scan flop swap, global
placement with chain stitching by location, timing repair and detailed placement
(``make place-tile check-tile picture-tile``, 4 threads), and timed at the slow corner with the
scan flops and clock gates in, 5% derates, the 25 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 129.600 x 150.120 um (core 18,856 um2)
   * - Utilization (cells, taps and macros over the core)
     - 44.1%
   * - Placed cells (no fill, taps or decap)
     - 27,230, of which 7,382 flops and 198 clock gates
   * - SLVT cells
     - 1,501 (5.5%)
   * - Setup, worst slack
     - +4.1 ps (no failing endpoint)
   * - Hold, worst slack
     - +7.2 ps
   * - Scan chains
     - 8, of 922 or 923 flops each

The worst paths end at the value selected in stage 5 of the map pipeline::

    u_map.rank6_value[41]$_DFF_P_/D   required 775.99  arrival 771.92  slack 4.07
    u_map.rank6_value[43]$_DFF_P_/D   required 776.21  arrival 771.46  slack 4.75
    u_map.rank6_value[11]$_DFF_P_/D   required 777.61  arrival 759.99  slack 17.62

They run from the key memories' outputs through the 64-bit compares and the way choice into the
4:1 select of the raw value, as the design specification expects for stage 5. The next group, at
about +60 ps, are the valid-bit updates of the same stage. The margin is thin. The clock tree and
routing will tell whether stage 5 needs part of its work moved.

The global placement ended with an overflow of 0.099 and the flow's design area of 8,317 um2 (44%).
Not run here: clock tree, routing, parasitics and the sign-off timing.
