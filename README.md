# PPE: receive-side XDP offload pipeline

The PPE runs XDP programs on received packets for one 400GbE port of a SmartNIC, two per chip. A
descriptor (64-byte header window, length and buffer handle) enters on the west edge, its program
runs as microcode in four identical stage tiles, the context goes around the tiles as often as the
program needs, and a verdict (action, queue and rewritten header) leaves on the east edge. The host
loads microcode and reads and writes the per-tile hash maps through a register port. The block is
built in ASAP7 for 1.19 GHz at the slow corner, with four hardened `ppe_tile` partitions and 48
SRAMs.

![Placed stage tile](doc/images/tile_placed.png)

The stage tile after detailed placement (run `tile_placement_base`): microcode memory at the
north-west, key memories in the left column and value memories in the right one, with the map
logic between them and the room reserved for the final revision's atomic adder.

## Status

The RTL of both levels, the reference model and the top-level testbench are complete and pass. The
tile and the top are synthesized, floorplanned and placed. Clock trees, routing, GDS and the full
sign-off run are not done yet, so **the design is not signed off**. The figures come from the runs
named in the table (records in `runs/`) on the RTL of the commit that last changed this table.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 0.840 ns | tile placed: worst setup slack +54.3 ps, hold +12.1 ps (ideal clocks) | `tile_placement_base` |
| | | top placed: WNS -531 ps, TNS -175 ns before any repair (open) | `top_placement_base` |
| Workload rate | at least 595 Mpps | 595.4 Mpps (`FIGURE mpps`, RTL) | sign-off bench check |
| Descriptor to verdict | at most 44 cycles | 40 cycles | top unit testbench |
| Tile size | 24,000 cells (estimate) | 22,990 cells, 7,382 flops synthesized (`ALU_OPS` = 1) | `tile_first_synthesis` |
| Top size, own cells | 16,000 cells (estimate) | 52,512 cells, 21,223 flops synthesized | `top_placement_base` |
| Tile utilization at base | about 44% | 44.1% in 129.6 x 150.1 um | `tile_placement_base` |
| Tile utilization at final | 47% | 44.8% in the same outline; setup +11.8 ps, hold +11.6 ps | `tile_placement_final` |
| Top outline | near 1.6:1 | 533.5 x 333.5 um (1.60:1) | `top_placement_base` |
| Keep-out | 40 x 40 um at (W/3, H/2), 10 um from the tiles | at (177.8, 166.7) um, 10.08 um clear | floorplan check |
| Channels between tiles | at most 12 um | 11.48 and 11.55 um | floorplan check |
| SLVT share | at most 35% of cells | tile 6.0% | `tile_placement_base` |
| Coverage | 90% of lines and branches | 99.9% lines, 99.8% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 80% | sign-off mutants check |
| Routing, DRC, LVS, IR drop, timing sign-off | clean | not run | |

Open items are listed in `signoff/pending`.

## Using the repository

The test command is `make ci` (also what `.ci/run` calls). It runs the unit testbenches, the
sign-off command's `lock`, `design`, `bench` and `mutants` checks on the top and the tile, the
tile's flow through global placement with the equivalence proof, the early sign-off runs of both
levels, and the floorplan check with its failing test case. It takes about 35 minutes on 15 cores.

| Target | What it does |
| --- | --- |
| `make place-tile` | synthesis, floorplan, scan, placement of the tile (`REV=final` for the final revision) |
| `make top-place top-timing` | the top's synthesis, tile views, floorplan and placement, placed timing |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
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
| `checks/` | the floorplan and scan target check |
| `doc/` | specification, interface, floorplan, budgets, review table, verification plan |
| `runs/` | table of runs and a record of each run that decided something |
