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

Both levels of the `base` revision are routed to GDS. The RTL is frozen and the tile outline is
fixed at 123.714 x 150.120 um (record "Stage tile: first full pass"). **The tile is signed off;
the top is not.** Figures come from the runs named in the table (records in `runs/`).

The latest `make signoff` ran on commit ed8f696, alone on the machine and without a break, and
reached a verdict on every check of both levels and every own check (3 h 6 min). Its layout is the
first with the verdict output array, the scan chains stitched after it, and the power grid on the
tiles' centre lines.

- **Tile:** `SIGNOFF PASS`, 27 checks.
- **Top:** `SIGNOFF FAIL`, 26 checks passed. Setup at SS now passes (+46.8 ps) and hold at FF
  (+6.8 ps); DRC passes on 392 windows; the timing audit (sdc, exceptions, clocks, constrained)
  finished within the tripled time-outs. The one failed check, slack, failed only because its
  pending row listed a miss that was gone ("nothing fails under the pending row"); the row is
  removed in commit 97bec7c. Open: size (56,199 cells) and IR drop (2.27% VDD, 2.47% VSS).
- **Own checks:** scan shift, four-state reset, floorplan, Vt mix, clock arrival, flat timing and
  the own IR check pass, and each fails on its bad input.

The top's IR row is now a tool row. Sign-off's drop solver draws each tile supply pin's current at
the one node in the middle of the pin, so that a tile's 149 mA is drawn on its centre line and
crosses the top's M8 to it from bumps up to 25 um away. A tile draws that current along its 124 um
pins. The own IR check cuts each pin into 5.4 um pieces and reads 1.12% VDD and 1.16% VSS, the tile
pins at most 1.9 mV, in the same run; with the pins whole it reads 2.00% and 2.15%, close to
sign-off. The own check stands in for sign-off's IR item.

The top's sign-off, run again alone on the same layout with the updated open items (commit
97bec7c), gave `SIGNOFF OPEN`: 28 checks passed, open only size and IR drop (record "Top: first full
pass").

The final revision (map atomics) has a first routed tile, in the base tile's outline, pins and memory
sites by the own revision check. Run through the base tile's sign-off configuration it passes timing
(+43.5 ps setup at SS, +3.8 ps hold at FF), DRC, LVS and IR drop. It fails rtl, which that
configuration runs against the base RTL, and gate-level simulation of the `abort` run, whose bench
builds the base revision's control registers around the final tile and so expects atomics to abort.
With the final revision's files around it, both of its netlists pass. Its own sign-off
configuration is not written yet, and `make check-design-sources REV=final` fails until it is
(record "Tile: placement of the final revision on the base floorplan").

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `make signoff`, commit ed8f696 (also 9330d99, 15b7721, 0c11df4, 41b6d0b, 791e985) |
| Tile timing at SS / FF | 0.840 ns, hold met | setup +58.6 ps, hold +5.2 ps (FF) | `make signoff`, commit ed8f696; `tile_full_pass_base` |
| Top timing at SS | 0.840 ns | setup +46.8 ps (`u_tile3/out_meta[1]` to `u_inflight.inflight_count[4]`); `vout_ready` paths +142 ps at TT, met at SS | `make signoff`, commit ed8f696 |
| Top hold at FF | met | +6.8 ps | `make signoff`, commit ed8f696 |
| Top port buffers | every digital port | pass (electrical, 13 items) | `make signoff`, commit ed8f696 |
| Top crossings, equivalence, LVS, gate-level simulation, mutants, routing, power | pass | pass | `make signoff`, commit ed8f696 |
| Top sdc, exceptions, clocks, constrained | pass | pass (the four ended 3,776 s into the run, within the tripled time-outs) | `make signoff`, commit ed8f696 |
| Top DRC | pass | pass, 392 windows | `make signoff`, commit ed8f696 |
| Flat timing across the hierarchy | met | pass: SS setup +39.9 ps, hold met at every corner (+5.2 ps at FF); across a tile's edge +50.1 ps setup at SS | own check, `make signoff`, commit ed8f696 |
| Top IR drop | 2% per rail | own check, tile current drawn along its pins: 1.12% VDD / 1.16% VSS, at the recirculation memories (pass; stands in for sign-off). Sign-off, each tile pin's current drawn at its middle: 2.27% / 2.47% at the tiles' centre lines (open, tool row) | `make signoff`, commit ed8f696 |
| Tile IR drop | 1% | 0.41% | `make signoff`, commit ed8f696 |
| Workload rate | at least 595 Mpps | 595.4 Mpps | sign-off bench check |
| Descriptor to verdict | at most 44 cycles | 40 cycles | top unit testbench |
| Tile utilization, final / base | 47% / about 44% | 47.0% / 46.1% at placement | `tile_full_pass_base` |
| Top outline | near 1.6:1 | 559.44 x 349.65 um (1.60:1) | floorplan check |
| Channels between tiles | at most 12 um | 11.50 um | floorplan check, routed top, `make signoff`, commit ed8f696 |
| SLVT share | at most 35% | tile 3.1%, top 7.7%; clock trees all LVT | Vt check, `make signoff`, commit ed8f696 |
| Top clock arrival at SS | no limit set | registers 431.9 to 482.3 ps, spread 50.4 ps; memories 498.2 to 551.9 ps; tile clock pins 230.4 to 233.1 ps | own check, `make signoff`, commit ed8f696 |
| Top size, own cells | 16,000 (estimate; sign-off's limit plans 32,000 and allows 1.5 times that) | 56,199 (open, see the specification's Size) | top sign-off size check, commit ed8f696 |
| Coverage | 90% of lines and branches | pass at both levels | sign-off coverage check, commit ed8f696 |
| Scan shift, four-state reset | every chain, no unknown control output | pass at both levels (9 top chains through the four tiles) | own checks, `make signoff`, commit ed8f696 |
| Decap | in the top's spare area | the fill uses the kit's decap cells in every gap (about 316,000 in the first layout) | layout |

Open items, with their figures, are listed in `signoff/pending`. The top's IR drop is judged by
an own check beside the sign-off's, because the sign-off solver draws a tile's current at the
middle of each supply pin (a `tool:` row); the record "Top: first full pass" shows both. Known
weaknesses of the own checks:

- The floorplan check's keep-out scan reads the routed nets' wire paths and leaves their patch
  rectangles out (a moved patch passed it; a moved segment fails it).
- Flat timing reads the tiles flat, so a path across a tile's edge can read differently from the
  top's sign-off, which times the tile by its view. On commit 9330d99 it showed -22.2 ps across
  tile 3's edge that sign-off did not.
- The own IR check takes M8 and M9 at 0.338 and 0.356 ohm per square (the platform's extraction
  rules), where sign-off takes 0.401. With sign-off's figures, on a copy of the same grid rebuilt
  by `tools/trials/regrid.tcl`, it read 1.19% VDD and 1.25% VSS (record "Top: first full pass",
  trial j0).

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
| `make signoff` | both levels to GDS, the sign-off command on each, then the own checks (scan shift, four-state reset, floorplan, Vt mix, clock arrival, flat timing, IR drop) and their failing cases |
| `make ir-top ir-fault` | the own static drop check of the top from the bumps, with the tile current spread along its pins, and its failing case |
| `make check-revisions-tile check-revisions-fault` | holds the final revision's routed tile to the base tile's outline, pins and memory sites, and fails on a moved memory; `make signoff REV=final` runs both |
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
| `eco/` | the final revision's RTL patch and the script that applies it |
| `signoff/` | sign-off configurations, locked limits, open items |
| `checks/` | the project's own checks, with bad inputs in `tests/cases/` |
| `doc/` | specification, interface, floorplan, budgets, review table, verification plan |
| `runs/` | table of runs and a record of each run that decided something |
