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
