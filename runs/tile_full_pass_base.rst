Stage tile: first full pass
===========================

The base tile was taken from synthesis to GDS with ``make final-tile`` and signed off with the
sign-off command, as ``make signoff`` runs it. The first attempts are kept here because each one
changed the flow.

Clock tree and repair
---------------------

The first tree put the memories on the root net, so the tree builder gave them a tree of their
own. We take their clock pins off the root before the tree and hang each memory on the register
tree afterwards. The first way of doing that connected each memory to the nearest ungated leaf
net, up to 65 um away, and sign-off then failed the clock slew at the typical corner::

    fail slew/func/TT: 148.87 ps (at most 60), u_map.rank5_operand[62]$_DFF_P_/CLK; 131 of 7382 pins over

Each memory now gets a buffer of its own beside its clock pins, fed from the input net of the
nearest ungated leaf buffer, and the worst clock slew at a register is 29.9 ps.

Hold repair first inserted about 7,000 buffers. Two settings brought that down. The hold margin
went from 15 to 6 ps, which is what flat timing is expected to lose against a block alone. The
layout flow's own SDC (``constraints/ppe_tile_flow.sdc``) leaves ``scan_en`` free so that the
shift paths get hold repair, and it now times the scan enable over 11 core periods, since it only
changes under the 10 ns shift clock; before, the flow treated it as a 420 ps input to every scan
multiplexer and clock gate.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers (tree + global route)
     - Timing repair buffers in the final count
   * - margin 15 ps, memories on the root
     - 6,062 + 1,001
     - 9,396
   * - margin 6 ps
     - 6,001 + 1,035
     - 9,511
   * - scan enable over the shift period, memory buffers
     - 4,686 + 730
     - 7,687

Netlist reader
--------------

The first sign-off run stopped in its netlist reader::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created

The ``scan_en`` tree's buffers and nets shared names, and so did the memory clock buffers of the
next run. Both now name their nets apart.

Outline at RTL freeze
---------------------

The final revision placed at 44.9% in the first outline (129.600 x 150.120 um). The outline was
narrowed to 123.714 um so that the final revision places at 47.0% (base 46.1%), and both
revisions were routed in it before it was taken: no router violations, and positive setup
slack after global-route repair (base +36 ps, final +26 ps, as the flow estimates them).

Sign-off
--------

``signoff run signoff/ppe_tile.toml -D rev=base -j 8 --record`` on commit 0c11df4 gave::

    SIGNOFF PASS ppe_tile-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (functional)
     - +58.6 / +190.9 / +217.3 ps
   * - Hold slack, SS / TT / FF
     - +19.7 / +9.9 / +5.2 ps
   * - Clock latency at SS, skew, worst clock slew
     - 225 ps, 41 ps, 29.9 ps
   * - Placed cells, cell area
     - 33,059, 4,936 um2
   * - Utilization after routing (cells, taps, memories)
     - 49.2%
   * - Router violations, DRC violations
     - 0, 0 (43,367 markers in the rules that stock blocks break too)
   * - Static IR drop
     - 0.41% (2.9 mV), fed over the tile's M6 supply pins
   * - Power in the workload run
     - 104.2 mW, of which 83.6 mW is the memories' stated power
   * - Wire length
     - 367 mm

The memories have typical views only, so paths that touch them, and the power and drop that rest
on their stated figures, are estimates.
