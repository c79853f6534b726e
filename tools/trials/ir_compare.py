"""Trial aid: worst drop of the tiles, the recirculation memories and the other cells in each
voltage file that the own IR check (checks/ir_top.tcl) wrote, for comparing power grids.

Usage: python3 tools/trials/ir_compare.py WORK_DIR...  (each holding VDD.voltage.csv, VSS.voltage.csv)
Cells in the channel between the tile rows (x 210 to 476 um, y 172 to 187 um) are left out: the
grid rebuilt by tools/trials/regrid.tcl loses via stacks there (see that script).
"""
import csv
import os
import sys

SUPPLY = 0.7

for work in sys.argv[1:]:
    for net, reference in (("VDD", SUPPLY), ("VSS", 0.0)):
        path = os.path.join(work, net + ".voltage.csv")
        if not os.path.exists(path):
            continue
        worst = {"tile": (0.0, ""), "memory": (0.0, ""), "cell": (0.0, "")}
        with open(path) as handle:
            for row in csv.DictReader(handle):
                drop = abs(reference - float(row["Voltage"]))
                name = row["Instance"]
                x, y = float(row["X location"]), float(row["Y location"])
                kind = "tile" if name.startswith("u_tile") else "memory" if "u_macro" in name else "cell"
                if kind == "cell" and 210 <= x <= 476 and 172 <= y <= 187:
                    continue
                if drop > worst[kind][0]:
                    worst[kind] = (drop, f"{name} at ({x:.0f}, {y:.0f})")
        print(work, net, "; ".join(f"{kind} {value[0] * 1000:.1f} mV ({value[0] / SUPPLY * 100:.2f}%) {value[1]}"
                                   for kind, value in worst.items()))
