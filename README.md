# PPE: receive-side XDP offload pipeline

The PPE runs XDP programs on received packets for one 400GbE port of a SmartNIC, two per chip. A
descriptor (64-byte header window, length and buffer handle) enters on the west edge, its program
runs as microcode in four identical stage tiles, the context goes around the tiles as often as the
program needs, and a verdict (action, queue and rewritten header) leaves on the east edge. The host
loads microcode and reads and writes the per-tile hash maps through a register port. The block is
built in ASAP7 for 1.19 GHz at the slow corner, with four hardened `ppe_tile` partitions and 48
SRAMs.

![Routed top, cells coloured by unit](doc/images/top_units.png)

The routed top of commit ed8f696 (`make signoff`), drawn by `make picture-top`: the top's own cells
coloured by unit around the four tiles in the U fold, with the keep-out and the recirculation
memories in the west column and the output stage in the east column.

## Status

The block ships in two revisions in the same outlines, pins and macro sites: `base`, and `final`,
which adds map atomics to the tiles as a patch (`eco/`). Tile outline 123.714 x 150.120 um, top
outline 559.44 x 349.65 um, both frozen with the RTL.

- **Both revisions are signed off at both levels, with the release bars.** From a clean checkout
  of the release commit e0e68ab (tag `v1.0`, build folder empty), `make signoff REV=final
  RELEASE=1` gave `SIGNOFF PASS ppe_tile-final` (30 checks) and `SIGNOFF PASS ppe-final` (32
  checks), and `make signoff RELEASE=1` gave `SIGNOFF PASS ppe_tile-base` (29 checks) and
  `SIGNOFF PASS ppe-base` (31 checks). Every own check passed in both runs, and the revision
  check in the final one (record "Release 1.0"). The sign-off command's DRC runs on a draw of
  windows: 392 of the top's 1,960 and 42 of the tile's 208. `RELEASE=1` runs the sign-off command with `--release`: every check,
  nothing open, and the figures held to `runs/signoff.csv`, which they matched.
- The base had first been signed off without the release bars from a clean checkout of commit
  1d0781d (tag `v1.0-base`, record "Base closure"); the final top's first full run, on commit
  48706b4, failed on mutants alone, which a better atomics test answered (record "Final revision:
  sign-off in the base outlines").
- The hand-off views of both revisions were built from the release runs' layouts (`make handoff`,
  9 of 9 checks each).

`signoff/pending` lists no open item. Both revisions rebuild from tag `v1.0` with `make signoff` and
`make signoff REV=final`; tag `v1.0-final` names the same commit. Figures come from the runs named
in the table; records are in `runs/`.

| Target | Specification | `base` | `final` |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | tile and top PASS, release bars (a) | tile and top PASS, release bars (d) |
| Tile timing at SS / FF | 0.840 ns, hold met | setup +58.6 ps, hold +5.2 ps (a) | setup +43.5 ps, hold +3.8 ps (d) |
| Top timing at SS / FF | 0.840 ns, hold met | setup +32.8 ps (`vout_ready` to the output register), hold +7.4 ps (a) | setup +44.3 ps, hold +9.2 ps (d) |
| Flat timing across the hierarchy | met | own check: setup +34.9 ps at SS, hold +5.2 ps at FF (a) | own check: setup +43.0 ps at SS, hold +6.0 ps at FF (d) |
| Atomic loop at SS (forwarding select, 64-bit add, rank 7) | one cycle | none | +62.7 ps, its cells 9 to 17 um east of the value memories (d) |
| Static IR drop, top (bumps to tile pins) | at most 2.5% per rail | 1.89% VDD, 1.83% VSS (a) | 1.89% VDD, 1.83% VSS (d) |
| Static IR drop, tile | at most 0.5% per rail | 0.41% (a) | 0.41% (d) |
| Top size, own cells | 52,000 planned (16,000 estimated; bar 78,000) | 56,199 (a) | 56,478 (d) |
| Placed total, all levels | 112,000 / 120,000 estimated; 148,000 / 156,000 planned after the first synthesis (b) | 148,291 cells (a) | 153,614 cells (d) |
| Workload rate | at least 595 Mpps | 595.0 Mpps sustained, one descriptor every two cycles (the workload run reads 595.4 over its window, a) | 595.0 Mpps sustained (the workload run reads 595.4 over its window, d) |
| Descriptor to verdict | at most 44 cycles | 40 cycles (top unit testbench) | same RTL outside the tiles |
| Tile utilization at placement | about 44% / 47% | 46.1% (c) | 47.0% (c) |
| Top outline | near 1.6:1 | 559.44 x 349.65 um, 1.60:1 | same (revision check) |
| Channels between tiles | at most 12 um | 11.50 um (floorplan check, a) | same (revision check) |
| SLVT share | at most 35% | tile 3.1%, top 9.8%; clock trees all LVT (a) | tile 2.2%, top 4.8%; clock trees all LVT (d) |
| Coverage | 90% of lines and branches | pass at both levels (a) | tile 100% of lines and branches, top 99.9% and 99.8% (d) |
| Mutants | 26 of 30, 14 of 20 | top 27 of 30, 18 of 20 (a) | tile 29 of 30, 17 of 20; top 27 of 30, 18 of 20 (d) |
| Scan shift, four-state reset | every chain; no unknown control output | pass at both levels (a) | pass at both levels (d) |
| Outline, pins, macro sites against `base` | equal | reference | equal at both levels: tile outline, 1,687 pins, 9 memories; top outline, 1,220 pins, 16 tiles and memories (d) |

(a) `make signoff RELEASE=1` from a clean checkout of commit e0e68ab; the same figures as the first
clean run, of commit 1d0781d. (b) The specification's Size corrects the top's planned size from its
first synthesis (52,512 cells, 21,223 flops, all of them planned registers and their logic); the
tiles are on their estimate. (c) Record "Tile: placement of the final revision on the base
floorplan". (d) `make signoff REV=final RELEASE=1` from a clean checkout of commit e0e68ab.

Known weaknesses of the own checks:

- The floorplan check's keep-out scan reads the routed nets' wire paths and leaves their patch
  rectangles out (a moved patch passed it; a moved segment fails it).
- Flat timing reads the tiles flat, so a path across a tile's edge can read differently from the
  top's sign-off, which times the tile by its view. On commit 9330d99 it showed -22.2 ps across
  tile 3's edge that sign-off did not.
- The top's tile views come from the router's extraction, whose clock to output is 4 to 12 ps
  slower at SS than views from sign-off's extraction (`make handoff`). The top's hold against the
  tiles therefore rests on flat timing, which reads sign-off's parasitics.

## Using the repository

The test command is `make ci` (also what `.ci/run` calls). It runs the four unit testbenches, the
sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks on the top and its
`lock`, `design` and `bench` checks on the tile, the `design` and `bench` checks of the final
revision's tile on its patched copy, the tile's flow through global placement with its
stage checks and the equivalence proof, the early sign-off runs of both levels, and the floorplan
check of both placed levels with its failing test case. In a clone without the locked copies beside
it, `lock` has nothing to compare and reports N/A.

The steps run in three lanes side by side, 14 threads in all. The top's bench and mutants take 8.
The layout lane takes 4 and runs the tile's flow, the tile's early run, the top's flow with the
floorplan checks and the top's early run, one after another, because each reads what the one
before built. The unit testbenches and the tile's bench follow each other at 2 threads. Every step
runs whatever happens to the others, keeps its log in `build/ci/`, and sign-off runs each have their
own output folder. CI ends with a table of the steps and the count of failures, and fails if any
step failed.

On a clean clone of commit 20d5a28, CI took 18.6 minutes (1,117 s, 10 passed, 0 failed) while other
work kept the machine's load average near 26 on its 15 cores. The top's mutants set that time, and the
layout lane ended 17 s before them. The same steps one after another took 33.3 minutes on commit
bf88e46 at a load near 12 (record "CI: steps in lanes side by side"). `make ci-fault` runs CI on a
scratch copy in which one step fails, and passes only if CI names that step, shows its log and
counts it.

| Target | What it does |
| --- | --- |
| `make place-tile` | synthesis, floorplan, scan, placement of the tile (`REV=final` for the final revision) |
| `make top-place top-timing` | the top's synthesis, tile views, floorplan and placement, placed timing |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make final-tile top-final` | both levels to GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, then the own checks (scan shift, four-state reset, floorplan, Vt mix, clock arrival, flat timing, design sources) and their failing cases; `REV=final` builds the base layouts first and adds the revision check; `RELEASE=1` runs the sign-off command with its release bars (nothing open, figures compared with `runs/signoff.csv`, which that run does not write) |
| `make check-revisions check-revisions-fault` | holds both final levels to the base's outline, pins and macro sites, and fails on a moved memory, a moved pin and a widened die |
| `make final-source` | the final revision's copy of the RTL, bench and model, with the patches of `eco/` applied |
| `make atomic-loop-tile REV=final` | the one-cycle atomic loop's slack at SS on the routed final tile |
| `make handoff REV=base` or `REV=final` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels, with a file list and its check |
| `make check-bench-faults` | the final bench on five planted faults in the atomics, each of which must fail it |
| `make check-design-sources check-design-sources-fault` | holds the RTL and bench files of both sign-off configurations to the revision's patched copy, and fails on the base tile's files against the final copy |
| `make equiv-tile` | proves the placed tile's netlist equal to the RTL |
| `make picture-top picture-tile-units` | the routed top and tile with their cells coloured by unit (`doc/images/`) |
| `make ci` | every CI step, in three lanes side by side; `make ci-fault` checks its count of failures |
| `make model` | the ordering and map-pipeline model checks (outside CI); `make model-faults` plants a fault in each |
| `tb/run.sh all` | the top-level testbench's twelve runs |
| `make bench-bound-fault` | the testbench on a copy of the RTL with a deliberate bug that breaks the in-flight bound of 35, which must fail on the bench's in-flight check alone |

Tools needed: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed
off), the OpenROAD flow scripts with the ASAP7 platform, Verilator, OpenROAD and KLayout's Python
module for pictures, and the team's synthesis, place-and-route and equivalence tools, which
`tools/README.rst` names with their versions and the steps they run. `make model` needs rumur.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `ppe.f` and `ppe_tile.f` list the files |
| `macros/` | behavioural models of the three memory macros |
| `model/` | reference model of the specification, and the ordering model checks |
| `tb/` | top-level testbench, and unit testbenches in `tb/unit/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, pin, power grid, scan and placement scripts of each level |
| `tools/` | everything that names the team's tools |
| `eco/` | the final revision's RTL and bench patches and the script that applies them |
| `signoff/` | sign-off configurations, locked limits, open items |
| `checks/` | the project's own checks, with bad inputs in `tests/cases/` |
| `doc/` | specification, interface, floorplan, budgets, review table, verification plan |
| `runs/` | table of runs and a record of each run that decided something |
