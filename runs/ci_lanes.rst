CI: steps in lanes side by side
===============================

CI ran its ten steps one after another and took 33 minutes against an aim of 20. The steps use few
threads for most of their time (the unit testbenches compile one large file on one thread, and the
mutants of the top's bench end with single runs), so running them in series left most of the
machine idle. The steps now run in three lanes with fixed thread counts, 14 in all: the top's bench
and mutants at 8, the layout lane at 4 (tile flow, tile early run, top flow, top early run, each
reading what the one before built), and the unit testbenches with the tile's bench at 2.

Every run below was ``HOME=$(mktemp -d) .ci/run`` on a fresh clone with an empty build folder. The
machine was shared with other work, so the load averages are part of the figures. The load is the
one-minute average sampled every 2 s over the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Series, commit bf88e46 (threads, s)
     - Lanes, commit 20d5a28 (threads, start s, s)
   * - ``unit_map``
     - 4, 41
     - 2, 0, 87
   * - ``unit_tile``
     - 4, 207
     - 2, 87, 360
   * - ``unit_csr``
     - 4, 45
     - 2, 447, 153
   * - ``unit_top``
     - 4, 111
     - 2, 600, 217
   * - ``bench_top``
     - 8, 812
     - 8, 0, 1,116
   * - ``bench_tile``
     - 4, 57
     - 2, 817, 87
   * - ``flow_tile``
     - 4, 50
     - 4, 0, 104
   * - ``early_tile``
     - 4, 123
     - 4, 104, 181
   * - ``flow_top``
     - 4, 175
     - 4, 285, 383
   * - ``early_top``
     - 4, 376
     - 4, 668, 431
   * - Wall time
     - 1,997 s (33.3 min)
     - 1,117 s (18.6 min)
   * - Load, before / mean / after
     - 1.5 / 12.4 / 14.9
     - 19.4 / 25.7 / 15.4

Both runs passed all ten steps with the same results (four ``UNIT PASS``, 595.4 Mpps on both
benches, the same five surviving mutants, ``EQUIVALENT`` for the tile's placed netlist, the
floorplan check failing its bad input on the keep-out). Each step takes longer in the lanes because
the machine was twice as loaded, but the wall time is set by the top's mutants alone, and the layout
lane ended 17 s before them. On a quiet machine the top's bench and mutants took 812 s, which is
about the shortest CI can be.

An earlier arrangement (commit 1bcd44f) ran the two early runs side by side at the end of the
layout lane, two threads each. The top's early run then took 826 s instead of 431 s and set the
wall time at 1,190 s, so the early runs went back to four threads each. Commit 45179d3, with the
typical-corner view still made by the top's early run, took 1,065 s at a load near 24.

Not checked: the lanes on a machine without other work, and CI stopped from outside while its lanes
run. A signal sent to the CI script alone does not reach the lanes, which are its background jobs.
