#!/usr/bin/env python3
"""Check of a hand-off folder against its file list, one PASS or FAIL line a check."""

import hashlib
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

results = []


def report(ok, name, text):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")


def expected_files(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    names += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{design}_{mode}.sdc" for mode in MODES]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_list(folder, designs):
    path = os.path.join(folder, "files.txt")
    if not os.path.isfile(path):
        report(False, "list", f"no {path}")
        return
    listed = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            report(False, "list", f"line {number} is not 'name bytes sha256': {line.strip()}")
            return
        listed[fields[0]] = (int(fields[1]), fields[2])
    wanted = {name for design in designs for name in expected_files(design)}
    present = set(os.listdir(folder)) - {"files.txt"}
    problems = []
    problems += [f"{name} is not listed" for name in sorted(wanted - set(listed))]
    problems += [f"{name} is listed but not a hand-off file" for name in sorted(set(listed) - wanted)]
    problems += [f"{name} lies in the folder but is not listed" for name in sorted(present - set(listed))]
    for name, (size, digest) in sorted(listed.items()):
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            problems.append(f"{name} is listed but missing")
        elif os.path.getsize(file) != size:
            problems.append(f"{name} has {os.path.getsize(file)} bytes, listed {size}")
        elif sha256(file) != digest:
            problems.append(f"{name} differs from its listed SHA-256")
    if problems:
        report(False, "list", "; ".join(problems[:8]))
    else:
        report(True, "list", f"{len(listed)} files, sizes and SHA-256 as listed")


def clock_to_output(path, design):
    """The cell's name and its largest clock-to-output delay (first table entry of each arc)."""
    text = open(path).read()
    cell = re.search(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    if not cell or cell.group(1) != design:
        return None, None
    worst = None
    for block in re.split(r"\n\s*pin\s*\(", text)[1:]:
        if not re.search(r"direction\s*:\s*output", block.split("timing", 1)[0]):
            continue
        for timing in re.split(r"\btiming\s*\(\s*\)", block)[1:]:
            if not re.search(r"timing_type\s*:\s*\"?(rising|falling)_edge", timing):
                continue
            for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", timing, re.S):
                values = re.search(r"values\s*\(\s*\"([^\"]+)\"", table.group(1))
                if values:
                    first = float(values.group(1).split(",")[0])
                    worst = first if worst is None else max(worst, first)
    return cell.group(1), worst


def check_views(folder, design):
    delays = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{design}_{corner}.lib")
        if not os.path.isfile(path):
            report(False, f"views {design}", f"no {design}_{corner}.lib")
            return
        cell, worst = clock_to_output(path, design)
        if cell is None:
            report(False, f"views {design}", f"{design}_{corner}.lib holds no cell {design}")
            return
        if worst is None:
            report(False, f"views {design}", f"{design}_{corner}.lib has no clock-to-output arc")
            return
        delays[corner] = worst
    figures = ", ".join(f"{corner} {delays[corner]:.1f}" for corner in CORNERS)
    if delays["ss"] > delays["tt"] > delays["ff"]:
        report(True, f"views {design}", f"largest clock to output falls from slow to fast ({figures})")
    else:
        report(False, f"views {design}", f"largest clock to output does not fall from slow to fast ({figures})")


def port_bits(path, design):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\\?" + re.escape(design) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        return None
    bits = 0
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", module.group(1), re.M):
        width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
        bits += width * len([name for name in declaration.group(5).split(",") if name.strip()])
    return bits


def check_abstract(folder, design):
    lef_path = os.path.join(folder, f"{design}.lef")
    netlist_path = os.path.join(folder, f"{design}.v")
    if not (os.path.isfile(lef_path) and os.path.isfile(netlist_path)):
        report(False, f"abstract {design}", "abstract or netlist missing")
        return
    lef = open(lef_path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef, re.S | re.M)
    if not macro or macro.group(1) != design:
        report(False, f"abstract {design}", f"no MACRO {design}")
        return
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M)
    signal_pins = [name for name, body in pins if not re.search(r"USE\s+(POWER|GROUND)", body)]
    bits = port_bits(netlist_path, design)
    if not size:
        report(False, f"abstract {design}", "no SIZE")
    elif bits is None:
        report(False, f"abstract {design}", f"no module {design} in the netlist")
    elif len(signal_pins) != bits:
        report(False, f"abstract {design}", f"{len(signal_pins)} signal pins against {bits} port bits in the netlist")
    else:
        report(True, f"abstract {design}", f"{size.group(1)} x {size.group(2)} um, {len(signal_pins)} signal pins as in the netlist")


def check_parasitics(folder, design):
    problems = []
    for corner in CORNERS:
        path = os.path.join(folder, f"{design}_{corner}.spef")
        if not os.path.isfile(path):
            problems.append(f"no {design}_{corner}.spef")
            continue
        with open(path) as spef:
            head = spef.read(4096)
        found = re.search(r"^\*DESIGN\s+\"?([^\"\s]+)\"?", head, re.M)
        if not found or found.group(1) != design:
            problems.append(f"{design}_{corner}.spef is not of {design}")
    if problems:
        report(False, f"parasitics {design}", "; ".join(problems))
    else:
        report(True, f"parasitics {design}", "one for each corner, of this design")


def check_constraints(folder, design):
    problems = []
    for mode in MODES:
        path = os.path.join(folder, f"{design}_{mode}.sdc")
        if not os.path.isfile(path):
            problems.append(f"no {design}_{mode}.sdc")
            continue
        text = open(path).read()
        if not re.search(r"^create_clock", text, re.M):
            problems.append(f"{design}_{mode}.sdc creates no clock")
        if re.search(r"^\s*source\b|at_mean_arrival", text, re.M):
            problems.append(f"{design}_{mode}.sdc does not stand alone")
    if problems:
        report(False, f"constraints {design}", "; ".join(problems))
    else:
        report(True, f"constraints {design}", "each mode's clocks, standing alone")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_check.py DIR DESIGN...")
    folder, designs = sys.argv[1], sys.argv[2:]
    if not os.path.isdir(folder):
        report(False, "list", f"no folder {folder}")
        sys.exit(1)
    check_list(folder, designs)
    for design in designs:
        check_views(folder, design)
        check_abstract(folder, design)
        check_parasitics(folder, design)
        check_constraints(folder, design)
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
