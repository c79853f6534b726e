Tile: placement of the base revision
====================================

The base tile (``ALU_OPS`` = 1) was taken through synthesis, floorplan, scan flop swap, global
placement with chain stitching by location, timing repair and detailed placement
(``make place-tile check-tile equiv-tile picture-tile``, 4 threads, under a minute from synthesis to
placement), and timed at the slow corner with the scan flops and clock gates in, 5% derates, the
25 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - With the routing fixes
   * - Outline
     - 129.600 x 150.120 um
     - the same (core 18,856 um2)
   * - Utilization (cells, taps and macros over the core)
     - 44.1%
     - 44.1%
   * - Placed cells (no fill, taps or decap)
     - 27,230
     - 27,179, of which 7,382 flops and 198 clock gates
   * - SLVT cells
     - 1,501 (5.5%)
     - 1,638 (6.0%); 1,146 (5.0%) after synthesis
   * - Setup, worst slack
     - +4.1 ps
     - +54.3 ps, no failing endpoint
   * - Hold, worst slack
     - +7.2 ps
     - +12.1 ps
   * - Global placement overflow
     - 0.099
     - 0.099
   * - Scan chains
     - 8, of 922 or 923 flops each
     - the same

The routing fixes (M5 obstructions along the memories' pin edges, pin edges between the M5 strap
pairs, M5 straps every 1.35 um, no DC clock gates in repair) are described in the run record
"Tile floorplan: routing trials". They change no logic, but every placement is drawn anew, and the
two placements differ by 50 ps in the worst slack. The margin in stage 5 is therefore small, and
not the +54 ps that one placement shows.

The worst paths are those of stage 5 of the map pipeline::

    u_map.rank6_value[4]$_DFF_P_/D             required 784.99  arrival 730.70  slack 54.29
    u_map.rank6_value[25]$_DFF_P_/D            required 786.51  arrival 726.45  slack 60.06
    u_map.rank5_bucket_match[0]$_DFF_P_/D      required 786.30  arrival 723.52  slack 62.78

They start at a key memory's read data (240 ps clock to output, with the 10% derate of a
typical-only view), run through the 64-bit compare (XOR, then a tree of OR5 and AND5), the hit and
way choice, and fan out to the 4:1 select of the raw value into rank 6: 19 cells. In the first
placement the same path was 4 ps from failing. The next groups are the valid-bit updates of the
same stage (+62 ps and up) and stage 3's byte enables of the header store (+88 ps).

Every port is well inside its budget (Tile port budgets): the worst input path (``in_valid`` to
rank 1 and its clock gates) has 252 ps to spare of its 455 ps, the worst output (``out_ctx[13]``)
arrives at 174 ps of its 300, and ``rst_n`` has 202 ps to spare.

Checks
------

``make check-tile`` passed in both modes: constraints read without a warning, ``check_setup``
clean, no placement fault, every supply pin on its net and both grids whole, 8 chains holding all
7,382 scan flops, and ``scan_en`` at all 7,580 scan and clock gate enables. ``make equiv-tile``
proved the placed netlist equal to the RTL (the equivalence checker's verdict EQUIVALENT, with
``scan_en`` held at 0).

Each check was shown once to fail on a bad input in a scratch copy, on the database after global
placement, as CI runs it:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Finding
   * - the output delays of ``scan_out`` left out
     - ``There are 8 unconstrained endpoints``
   * - ``in_meta`` misspelt in two input delays
     - ``port 'in_metta[*]' not found``
   * - key way 1 moved onto key way 0
     - ``u_map.u_key_way1.u_macro`` in the placement report
   * - one flop's VDD pin disconnected
     - ``1 supply pins on no supply net``
   * - one AND2 of the netlist made an OR2
     - the equivalence check ended without a proof (exit 2), so the step fails

Not run here: clock tree, routing, parasitics and the sign-off timing. ``make ci-tile`` (synthesis,
floorplan, global placement, the checks in both modes and the equivalence proof) took 47 s from a
clean build folder.

After the routing trials
------------------------

The routing trials (tile floorplan routing record) moved the memories' pin edges midway between the
M5 strap pairs, added an M5 obstruction along each pin edge and halved the M5 strap pitch to
1.35 um. Placed again with those settings:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placed cells
     - 27,230
     - 27,179
   * - SLVT cells
     - 5.5%
     - 6.0%
   * - Setup, worst slack (ps)
     - +4.1
     - +54.3
   * - Hold, worst slack (ps)
     - +7.2
     - +12.1

The worst endpoints are still the stage-5 value select (``u_map.rank6_value[4]``, +54.3 ps).
Placement varies from run to run by more than the change in settings explains, so the gain is not
credited to any one of them.
