Release 1.0: both revisions signed off with the release bars
============================================================

Commit e0e68ab adds ``RELEASE=1`` to ``make signoff``: the sign-off command then runs each level
with ``--release``, which applies the release bars (every check runs, nothing may be open) and
compares the run's figures with ``runs/signoff.csv`` within the record's 2% instead of writing
them. One clean run of a revision is so both its ``make signoff`` and its release run. The bench
and layouts of e0e68ab are those of commit 313f673 (better atomics test) and of the clean runs
before it: the final tile's synthesis is keyed on the patches that touch the RTL, so the bench's
patch does not move the layouts, and every recorded figure came out equal.

Each revision was cloned from e0e68ab into an empty folder with an empty build folder, and ran
there one after the other: the top's sign-off takes 20 to 33 GB of the machine's 47 GB (sampled
every 30 s), so the two tops' sign-offs were kept apart. Each revision's hand-off views were
built in its clone after its run.

make signoff REV=final RELEASE=1
--------------------------------

Started 19:28, ended 22:00 (2 h 32 min); the script ended with "sign-off failures: none".

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - base layouts (tile and top), which the frozen tables and the revision check read
     - routed
     - 1,415 s
   * - final tile layout
     - routed, no violation
     - 111 s
   * - final top layout
     - routed; the feed points equal the committed ones
     - 955 s
   * - final tile sign-off, release bars (beside the top's layout)
     - ``SIGNOFF PASS ppe_tile-final``: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 1,352 s
   * - final top sign-off, release bars
     - ``SIGNOFF PASS ppe-final``: 32 passed; not applicable: antenna, faults
     - 5,241 s
   * - scan shift, four-state reset
     - pass at both levels on the final netlists (top: 9 chains, 6,550 flops in the longest)
     - 29 s
   * - floorplan
     - pass; the final tile at 47.0% utilization at placement (target 47 +- 3)
     - 219 s
   * - Vt mix
     - pass: SLVT 2.2% of the tile's 33,550 cells, 4.8% of the top's 108,953
     - 35 s
   * - clock arrival
     - pass: 22,849 clock pins measured at each corner
     - 331 s
   * - flat timing on sign-off's parasitics
     - pass: setup +43.0 ps at SS, hold +6.0 ps at FF (func); shift mode +345.1 ps / +6.0 ps
     - 95 s
   * - revision check
     - pass: tile outline, 1,687 pins, 9 memory sites; top outline, 1,220 pins, 16 tile and memory
       sites equal to the base's; fails on a moved memory, a moved pin and a widened die
     - 35 s
   * - design sources
     - pass: both final configurations name the final copy
     - 1 s
   * - bad inputs of the own checks
     - each own check fails on its own, as it must
     - 282 s

The final top's sign-off, as printed (notes left out):

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 63 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 82 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  placement    4 of 4 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 305 s
    PASS  crossings    9 of 9 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 402 s
    PASS  grid         7 of 7 items passed, 412 s
    PASS  frozen       3 of 3 items passed, 706 s
    PASS  macros       11 of 11 items passed, 767 s
    PASS  rtl          6 of 6 items passed, 1051 s
    PASS  parasitics   3 of 3 items passed, 1079 s
    PASS  electrical   13 of 13 items passed, 1080 s
    PASS  slack        48 of 48 items passed, 1095 s
    PASS  corners      11 of 11 items passed, 1096 s
    PASS  lvs          7 of 7 items passed, 2049 s
    PASS  mutants      2 of 2 items passed, 2228 s
    PASS  gatesim      24 of 24 items passed, 2239 s
    PASS  power        4 of 4 items passed, 2618 s
    PASS  ir           2 of 2 items passed, 3879 s
    PASS  exceptions   3 of 3 items passed, 3918 s
    PASS  clocks       16 of 16 items passed, 3919 s
    PASS  constrained  19 of 19 items passed, 3920 s
    PASS  sdc          23 of 23 items passed, 3921 s
    PASS  routing      6 of 6 items passed, 5036 s
    PASS  drc          3 of 3 items passed, 5205 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ppe-final: 32 passed; not applicable: antenna, faults

Its figures (``report.json`` of the run): setup +44.3 ps at SS, hold +9.2 ps at FF (+26.6 ps at SS,
+15.6 ps at TT); IR drop 1.89% VDD (13.2 mV, at tile 3) and 1.83% VSS (12.8 mV, at tile 1), at most
2.5%; 576.1 mW; 56,478 cells of its own (78,000 the bar), 108,953 placed, 153,614 at all levels;
coverage 99.9% of lines and 99.8% of branches; frozen pins, pin order and outline with no change;
DRC on 392 of 1,960 windows with no judged marker. The final tile: setup +43.5 ps at SS, hold
+3.8 ps at FF, IR drop 0.41%, 104.17 mW, 24,284 cells, coverage 100% of lines and branches.

Mutants of the final top, drawn over every module: 27 of 30 caught (26 needed) and 18 of 20 in
control logic (14 needed); mutant 25 (tile 1's microcode address bit) was set aside by the sign-off
command's rule for a RAM's pins and the order of words, and redrawn. Survivors:

- 6 and 16, as in the base revision's draw (verification plan).
- 31 and 104 (control): the in-flight table's done flag and next address of one entry, in the
  logic that the netlist keeps for each entry. The same mutants in the base top's draw were traced
  to entry 39, which is never allocated (verification plan, Mutants; specification, In-flight and
  queue bounds), so no test reaches them.
- 106 (control): the register-port request synchronizer's first stage never reset, as in the
  verification plan.
- Mutant 29 (a store base bit in tile 3), a survivor of the run of 48706b4, was proved equivalent
  by the check this time.

Final tile: 29 of 30 and 17 of 20; survivor 1 (the clock of a key memory's write port inverted),
98, 101 and 106 (control).

Hand-off of the final revision
------------------------------

``make handoff REV=final`` in the same clone, after the run, took about five minutes and built 22
files (GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF under each corner's name from one extraction,
since the kit has one set of RC rules, and the SDC of both modes, for the tile and the
top); its check passed 9 of 9: the file list's sizes and SHA-256, each level's abstract against its
netlist (tile 123.714 x 150.12 um with 1,685 signal pins, top 559.44 x 349.65 um with 1,218), the
largest clock to output falling from slow to fast (tile 343.6, 247.6 and 193.2 ps; top 718.6, 504.6
and 400.6 ps), one parasitics file a corner, and each mode's constraints standing alone.

make signoff RELEASE=1 (base revision)
--------------------------------------

Started 21:43, when the final top's sign-off had ended, and ended 23:46 (2 h 2 min), with
"sign-off failures: none".

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - tile layout
     - routed, no violation
     - 107 s
   * - top layout
     - routed; the feed points equal the committed ones
     - 1,286 s
   * - tile sign-off, release bars (beside the top's layout)
     - ``SIGNOFF PASS ppe_tile-base``: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults
     - 1,167 s
   * - top sign-off, release bars
     - ``SIGNOFF PASS ppe-base``: 31 passed; not applicable: frozen, antenna, faults
     - 5,011 s
   * - scan shift, four-state reset
     - pass at both levels
     - 24 s
   * - floorplan
     - pass; the tile at 46.1% utilization at placement (target 44 +- 3)
     - 197 s
   * - Vt mix
     - pass: SLVT 3.1% of the tile's 33,059 cells, 9.8% of the top's 113,008
     - 30 s
   * - clock arrival
     - pass
     - 319 s
   * - flat timing on sign-off's parasitics
     - pass: setup +34.9 ps at SS, hold +5.2 ps at FF (func)
     - 87 s
   * - design sources
     - pass: both base configurations' files match the base copy
     - 1 s
   * - bad inputs of the own checks
     - each own check fails on its own, as it must
     - 280 s

Every figure equals that of the first clean run, of commit 1d0781d (record "Base closure"), and the
record check passed 16 of 16 at the top and 15 of 15 at the tile. Top: setup +32.8 ps at SS, hold
+7.4 ps at FF; IR drop 1.89% VDD and 1.83% VSS; 576.4 mW; 56,199 own cells, 113,008 placed, 148,291
at all levels; coverage 99.9% of lines and 99.8% of branches; mutants 27 of 30 and 18 of 20 with the
survivors of the verification plan (6, 16, 31; 104 and 106 in control logic; 25 set aside and
redrawn). Tile: setup +58.6 ps, hold +5.2 ps, IR drop 0.41%, 104.2 mW, 23,023 cells, coverage 100%,
mutants 27 of 30 and 18 of 20 (survivors 1, 12, 22; 100 and 106 in control logic).

``make handoff REV=base`` in the same clone after the run took 4 minutes: 22 files, 9 of 9 checks
(tile clock to output 348.8, 250.1 and 192.6 ps at SS, TT and FF; top 715.4, 513.6 and 409.8 ps).
