# PPE: receive-side XDP offload pipeline

The PPE runs XDP programs on received packets for one 400GbE port of a SmartNIC, two per chip. A
descriptor (64-byte header window, length and buffer handle) enters on the west edge, its program
runs as microcode in four identical stage tiles, the context goes around the tiles as often as the
program needs, and a verdict (action, queue and rewritten header) leaves on the east edge. The host
loads microcode and reads and writes the per-tile hash maps through a register port. The block is
built in ASAP7 for 1.19 GHz at the slow corner, with four hardened `ppe_tile` partitions and 48
SRAMs.

![Routed top](doc/images/top_routed.png)

The routed top (commit 41b6d0b, `make picture-top`): the four tiles in the U fold, the keep-out
west of the tile array with the recirculation memories below it, and the top's M7 wiring in the
west and east columns.

## Status

Both levels of the `base` revision are routed to GDS. The RTL is frozen and the tile outline is
fixed at 123.714 x 150.120 um (record "Stage tile: first full pass"). **The tile is signed off;
the top is not.** Figures come from the runs named in the table (records in `runs/`).

The latest `make signoff` ran on commit 9330d99: the third layout with the routed ECO stage
(input port buffers and hold repair on the extracted wires). The tile's sign-off passed. The top's
gave `SIGNOFF FAIL`, 22 checks passed: electrical and hold now pass, and DRC passed on 392 of the
die's 1,960 windows (363,079 markers in the rules that stock blocks break too are not judged).
Size, IR drop and setup (`vout_ready`) are open. Four checks (sdc, exceptions, clocks,
constrained) ended in an error, because their timing audit ran out of its hour while trials ran
beside it on the machine. The sign-off configuration now gives every tool three times as long,
and the four checks were run again alone on the same layout: all four pass (exceptions, constrained, clocks and sdc, after 4,629 s). A first attempt of
this `make signoff` lost the top's sign-off to the out-of-memory handler, again because of work
run beside it. The own checks ran in the second attempt: scan shift, four-state reset, floorplan,
Vt mix and clock arrival pass at both levels; flat timing fails on setup only (below); the own IR check reads 2.83% and 2.86% at the recirculation memories, and every own check fails on its bad input.

Since then, commit bbe8457 brings the trials of the record "Top: first full pass" into the
top's flow; no sign-off run has read their layout yet:

- The verdict FIFO is placed as an array in the east column, each bit's output register and six
  store entries in the row of its pin, and the crossing register is fixed in the two channels.
  The scan chains are stitched after that, through 10 um columns. They used to be stitched from
  the first placement, and then crossed the strip below the tiles some 700 times.
- On the router's extraction (trial i), setup at SS is met by +15.5 ps, `vout_ready` by +40.5 ps,
  and hold at FF by +7.0 ps, with no routing violation.
- The power grid puts a VDD and VSS M7 pair on each tile column's centre line, where sign-off's
  solver sinks the tiles' current. It also doubles M8 and adds M5 straps over the recirculation
  memories. Rebuilt on the third layout's instances, it reads 2.00% VDD and 2.15% VSS in
  sign-off's model, against 6.07% and 7.41% before. In the own check's model it reads at most
  1.19%.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `make signoff`, commit 9330d99 (also 15b7721, 0c11df4, 41b6d0b, 791e985) |
| Tile timing at SS / FF | 0.840 ns, hold met | setup +58.6 ps, hold +5.2 ps (FF) | `tile_full_pass_base` |
| Top timing at SS | 0.840 ns | setup -47.7 ps, 335 endpoints, `vout_ready` into the output register (open); +15.5 ps on the router's extraction with the verdict output array | `make signoff`, commit 9330d99; trial i |
| Top hold at FF | met | +6.7 ps | `make signoff`, commit 9330d99 |
| Top port buffers | every digital port | pass (electrical, 13 items) | `make signoff`, commit 9330d99 |
| Top crossings, equivalence, LVS, gate-level simulation, mutants, routing, power | pass | pass | `make signoff`, commit 9330d99 |
| Top sdc, exceptions, clocks, constrained | pass | pass (the four run again alone after the audit ran out of time in make signoff) | `make signoff`, commit 9330d99; the four run again alone |
| Top DRC | pass | pass, 392 windows | `make signoff`, commit 9330d99 |
| Flat timing across the hierarchy | met | SS setup -52.1 ps, 361 endpoints (`vout_ready`), -22.2 ps across tile 3's edge (open); hold met, +5.2 ps at FF | own check, `make signoff`, commit 9330d99 |
| Top IR drop | 2% per rail | sign-off 6.29% VDD / 7.80% VSS at the tiles' centre lines; own check with the tile current spread along its pins 2.83% / 2.86%, at the recirculation memories (open). The new grid, rebuilt on the same instances: 2.00% / 2.15% and at most 1.19% | `make signoff`, commit 9330d99; grid trials |
| Tile IR drop | 1% | 0.41% | `tile_full_pass_base` |
| Workload rate | at least 595 Mpps | 595.4 Mpps | sign-off bench check |
| Descriptor to verdict | at most 44 cycles | 40 cycles | top unit testbench |
| Tile utilization, final / base | 47% / about 44% | 47.0% / 46.1% at placement | `tile_full_pass_base` |
| Top outline | near 1.6:1 | 559.44 x 349.65 um (1.60:1) | floorplan check |
| Channels between tiles | at most 12 um | 11.50 um | floorplan check, routed top, `make signoff`, commit 9330d99 |
| SLVT share | at most 35% | tile 3.1%, top 16.0%; clock trees all LVT | Vt check, `make signoff`, commit 9330d99 |
| Top clock arrival at SS | no limit set | registers 379.9 to 454.6 ps, spread 74.7 ps; tile clock pins within 4.1 ps | own check, `make signoff`, commit 9330d99 |
| Top size, own cells | 16,000 (estimate) | 56,199 (open, see the specification's Size) | top sign-off size check, commit 9330d99 |
| Coverage | 90% of lines and branches | pass at both levels | sign-off coverage check, commit 9330d99 |
| Scan shift, four-state reset | every chain, no unknown control output | pass at both levels (9 top chains through the four tiles) | own checks, `make signoff`, commit 9330d99 |
| Decap | in the top's spare area | the fill uses the kit's decap cells in every gap (about 316,000 in the first layout) | layout |

Open items, with their figures, are listed in `signoff/pending`. The top's IR drop is judged by
an own check beside the sign-off's, because the sign-off solver sinks a tile's current at the
middle of each supply pin; the record "Top: first full pass" shows both. Known weaknesses of the
own checks: the floorplan check's keep-out scan reads the routed nets' wire paths and leaves their
patch rectangles out (a moved patch passed it; a moved segment fails it); flat timing reads the
tiles flat, and shows a miss across tile 3's edge that the top's sign-off, which times the tile by
its view, does not.

## Using the repository

The test command is `make ci` (also what `.ci/run` calls). It runs the unit testbenches, the
sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks on the top and the tile, the
tile's flow through global placement with the equivalence proof, the early sign-off runs of both
levels, and the floorplan check with its failing test case. It took 35 minutes on a clean clone of commit 643cdbd (10 passed, 0 failed).

| Target | What it does |
| --- | --- |
| `make place-tile` | synthesis, floorplan, scan, placement of the tile (`REV=final` for the final revision) |
| `make top-place top-timing` | the top's synthesis, tile views, floorplan and placement, placed timing |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make final-tile top-final` | both levels to GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, then the own checks (scan shift, four-state reset, floorplan, Vt mix, clock arrival, flat timing, IR drop) and their failing cases |
| `make ir-top ir-fault` | the own static drop check of the top from the bumps, with the tile current spread along its pins, and its failing case |
| `make equiv-tile` | proves the placed tile's netlist equal to the RTL |
| `make model` | the ordering and map-pipeline model checks (outside CI); `make model-faults` plants a fault in each |
| `tb/run.sh all` | the top-level testbench's twelve runs |

Tools needed: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed
off), the OpenROAD flow scripts with the ASAP7 platform, Verilator, OpenROAD for pictures, and the
team's synthesis, place-and-route and equivalence tools, which `tools/README.rst` names with their
versions and the steps they run. `make model` needs rumur.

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
