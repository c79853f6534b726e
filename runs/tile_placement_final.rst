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
     - 27,230
     - 28,331
   * - Flops
     - 7,382
     - 7,515
   * - Utilization
     - 44.1%
     - 44.9%
   * - SLVT cells
     - 5.5%
     - 5.1%
   * - Setup, worst slack (ps)
     - +4.1
     - +54.0
   * - Hold, worst slack (ps)
     - +7.2
     - +11.8

The atomics add 5.3% to the synthesized tile, not the 8% the plan expected, so utilization at the
final revision is 44.9% against the specification's 47%. The outline was sized for 44% at base and
is kept; it is not padded to reach 47%. The stage-6 loop of forwarding select and 64-bit operation
(design review finding 3) is not among the twenty worst endpoints, which all lie at +54 ps or more
and end at the valid bits updated in stage 5. Clock tree and routing were not run.
