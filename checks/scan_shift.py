#!/usr/bin/env python3
"""Scan shift check of a gate-level netlist: expected chains and pattern, then the verdict on the simulation."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
CHAINS = {"tile": 8, "top": 9}
TILE_CHAINS = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")

# Every bit compared at scan_out must come from the pattern, and every pattern bit must come out,
# so the run is the pattern plus the longest chain. The pattern is longer than the longest chain.
PATTERN_MARGIN = 128
# A delay counts as found only over at least this many compared bits.
MIN_WINDOW = 64


class Netlist:
    """The top module of a flat structural netlist as written by the router."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        self._read(Path(path).read_text())

    def _read(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        if len(re.findall(r"\bmodule\b", text)) != 1:
            raise ValueError(f"{self.path}: one module expected")
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise ValueError(f"{self.path}: no module")
        self.name = module.group(1)
        body = module.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self._port(words[0], words[1])
            elif words[0] in ("wire", "tri", "supply0", "supply1"):
                continue
            elif words[0] == "assign":
                raise ValueError(f"{self.path}: assign statements are not handled: {statement[:80]}")
            else:
                self._instance(statement)
        for net in self.inputs:
            self.driver[net] = ("port", net)

    def _port(self, direction, text):
        match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)$", text.strip())
        if not match:
            raise ValueError(f"{self.path}: port declaration {text!r}")
        name = match.group(3)
        if match.group(1) is None:
            bits = [name]
        else:
            high, low = int(match.group(1)), int(match.group(2))
            step = 1 if high >= low else -1
            bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
        (self.inputs if direction == "input" else self.outputs).update(bits)

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: statement {statement[:80]!r}")
        cell, name, body = match.groups()
        if name.startswith("\\"):
            name = name[1:]
        self.cells[name] = cell
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            expression = expression.strip()
            if expression.startswith("{"):
                items = [item.strip() for item in expression.strip("{}").split(",")]
                width = len(items)
                for position, item in enumerate(items):
                    pins[f"{pin}[{width - 1 - position}]"] = item
            elif expression:
                pins[pin] = expression
        self.pins[name] = pins
        for pin, net in pins.items():
            if self._is_output(cell, pin):
                self.driver[net] = (name, pin)

    @staticmethod
    def _is_output(cell, pin):
        base = pin.split("[")[0]
        if cell.endswith(("_L", "_SL", "_R")) and "_ASAP7_75t_" in cell:
            return base in OUTPUT_PINS
        return base.startswith(("out_", "scan_out", "rdata"))

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def trace(self, net):
        """Back from a net through buffers and inverters to its source; gives the source and the inversions."""
        inversions = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None, inversions
            instance, pin = source
            if instance == "port":
                return ("port", net), inversions
            cell = self.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pins[instance].get("A")
                if net is None:
                    return None, inversions
                continue
            return (instance, pin), inversions
        return None, inversions


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
        chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return chains


def describe(source):
    if source is None:
        return "nothing (undriven)"
    instance, pin = source
    return f"port {pin}" if instance == "port" else f"{instance}/{pin}"


class Links:
    """The links of one chain, each a sink traced back to its source and held against the expected source."""

    def __init__(self):
        self.count = 0
        self.inversions = 0
        self.wrong = []

    def link(self, netlist, sink_net, sink_text, expected):
        self.count += 1
        if sink_net is None:
            self.wrong.append(f"{sink_text} is not connected")
            return
        source, inversions = netlist.trace(sink_net)
        self.inversions += inversions
        if source != expected:
            self.wrong.append(f"{sink_text} comes from {describe(source)}, not from {describe(expected)}")

    def flops(self, netlist, flops, first):
        previous = first
        for flop in flops:
            if flop not in netlist.cells:
                self.wrong.append(f"{flop} of the chain list is not in {netlist.path}")
                previous = None
                continue
            if not SCAN_FLOP.match(netlist.cells[flop]):
                self.wrong.append(f"{flop} is a {netlist.cells[flop]}, not a scan flop")
            self.link(netlist, netlist.net(flop, "SI"), f"{flop}/SI", previous)
            previous = (flop, "QN")
        return previous


def tile_links(tile, flops, chain):
    links = Links()
    last = links.flops(tile, flops, ("port", f"scan_in[{chain}]"))
    links.link(tile, f"scan_out[{chain}]", f"port scan_out[{chain}]", last)
    return links


def prepare(arguments):
    level = arguments.level
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chain_count = CHAINS[level]
    expected = {"level": level, "chains": []}
    problems = []

    tile = Netlist(arguments.tile_netlist)
    if tile.name != "ppe_tile":
        problems.append(f"{arguments.tile_netlist} holds module {tile.name}, not ppe_tile")
    tile_chains = read_chains(arguments.tile_chains)
    if level == "top":
        top = Netlist(arguments.top_netlist)
        if top.name != "ppe":
            problems.append(f"{arguments.top_netlist} holds module {top.name}, not ppe")
        top_chains = read_chains(arguments.top_chains)
        for name in TILES:
            if top.cells.get(name) != "ppe_tile":
                problems.append(f"{arguments.top_netlist} has no ppe_tile instance {name}")

    extra = sorted(set(tile_chains) - set(range(TILE_CHAINS)))
    if extra:
        problems.append(f"{arguments.tile_chains} lists chains {extra} beyond the tile's {TILE_CHAINS}")
    if level == "top":
        extra = sorted(set(top_chains) - set(range(chain_count)))
        if extra:
            problems.append(f"{arguments.top_chains} lists chains {extra} beyond the top's {chain_count}")

    for chain in range(chain_count):
        entry = {"chain": chain, "problems": []}
        if chain < TILE_CHAINS:
            tile_flops = tile_chains.get(chain, [])
            if not tile_flops:
                entry["problems"].append(f"chain {chain} is missing from {arguments.tile_chains}")
            inside = tile_links(tile, tile_flops, chain)
        if level == "tile":
            entry["length"] = len(tile_flops)
            entry["inversions"] = inside.inversions
            entry["links"] = inside.count
            entry["wrong"] = inside.wrong
        else:
            top_flops = top_chains.get(chain, [])
            if chain == 8 and not top_flops:
                entry["problems"].append(f"chain 8 is missing from {arguments.top_chains}")
            links = Links()
            last = links.flops(top, top_flops, ("port", f"scan_in[{chain}]"))
            if chain < TILE_CHAINS:
                for name in TILES:
                    pin = f"scan_in[{chain}]"
                    links.link(top, top.net(name, pin), f"{name}/{pin}", last)
                    last = (name, f"scan_out[{chain}]")
            links.link(top, f"scan_out[{chain}]", f"port scan_out[{chain}]", last)
            entry["length"] = len(top_flops)
            entry["inversions"] = links.inversions
            entry["links"] = links.count
            entry["wrong"] = list(links.wrong)
            entry["top_flops"] = len(top_flops)
            if chain < TILE_CHAINS:
                entry["length"] += len(TILES) * len(tile_flops)
                entry["inversions"] += len(TILES) * inside.inversions
                entry["links"] += len(TILES) * inside.count
                entry["wrong"] += [f"in ppe_tile: {text}" for text in inside.wrong]
                entry["tile_flops"] = len(tile_flops)
        # Every scan flop has only an inverting output, so the chain inverts once a flop, and once for
        # every inverter on its links.
        entry["inverted"] = (entry["length"] + entry["inversions"]) % 2 == 1
        expected["chains"].append(entry)

    longest = max((entry["length"] for entry in expected["chains"]), default=0)
    pattern_length = longest + PATTERN_MARGIN
    cycles = pattern_length + longest
    generator = random.Random(arguments.seed)
    columns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
    with open(work / "pattern.mem", "w") as pattern:
        for cycle in range(cycles):
            pattern.write("".join(str(columns[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")

    expected.update(cycles=cycles, pattern_length=pattern_length, problems=problems, seed=arguments.seed,
                    tile_netlist=arguments.tile_netlist, tile_chains=arguments.tile_chains)
    if level == "top":
        expected.update(top_netlist=arguments.top_netlist, top_chains=arguments.top_chains)
    (work / "expected.json").write_text(json.dumps(expected, indent=1))
    print(cycles)


def evaluate(arguments):
    work = Path(arguments.work)
    lines = []
    failures = 0

    def report(ok, name, text):
        nonlocal failures
        failures += 0 if ok else 1
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {text}")

    expected = json.loads((work / "expected.json").read_text())
    level = expected["level"]
    chain_count = CHAINS[level]
    cycles = expected["cycles"]
    header = [f"scan shift, {level}: {chain_count} chains, {cycles} shift cycles, pattern of {expected['pattern_length']} bits"]
    header.append(f"netlist {expected.get('top_netlist', expected['tile_netlist'])}")
    if level == "top":
        header.append(f"tile netlist {expected['tile_netlist']}")

    for problem in expected["problems"]:
        report(False, "setup", problem)
    if arguments.sim_status != 0:
        report(False, "simulation", f"the simulator exited with {arguments.sim_status} (log {arguments.log})")

    pattern = [line.strip() for line in (work / "pattern.mem").read_text().splitlines() if line.strip()]
    samples_path = work / "samples.txt"
    samples = []
    if samples_path.exists():
        samples = [line.strip() for line in samples_path.read_text().splitlines() if line.strip()]
    if len(samples) != cycles:
        report(False, "simulation", f"{len(samples)} of {cycles} shift cycles were recorded")
    bad_width = [line for line in samples if len(line) != chain_count]
    if bad_width:
        report(False, "simulation", f"{len(bad_width)} samples are not {chain_count} bits wide, such as {bad_width[0]!r}")
        samples = []

    for entry in expected["chains"]:
        chain = entry["chain"]
        column = chain_count - 1 - chain
        length = entry["length"]
        parts = f"{length} flops"
        if "tile_flops" in entry:
            parts += f" ({entry['top_flops']} in the top, {entry['tile_flops']} in each tile)"
        name = f"chain {chain}"

        for problem in entry["problems"]:
            report(False, f"{name} list", problem)
        if entry["wrong"]:
            report(False, f"{name} trace", f"{len(entry['wrong'])} of {entry['links']} links do not follow the chain list; "
                   f"first: {entry['wrong'][0]}")
        else:
            report(True, f"{name} trace", f"{entry['links']} links follow the chain list, {entry['inversions']} inverters on them")
        if not samples or length == 0:
            report(False, f"{name} shift", "nothing to compare")
            continue

        sent = [int(line[column]) for line in pattern]
        seen = [line[column] for line in samples]
        polarity = "inverted" if entry["inverted"] else "true"

        # unknown values where pattern bits should appear
        window = seen[length - 1:]
        unknown = sum(1 for value in window if value not in "01")
        if unknown:
            first = next(index for index, value in enumerate(window) if value not in "01") + length - 1
            report(False, f"{name} unknown", f"{unknown} of {len(window)} samples after {length} cycles are X or Z, "
                   f"the first at cycle {first}")

        # the delay at which scan_out repeats scan_in
        known = [value if value in "01" else None for value in seen]
        matches = []
        for delay in range(1, cycles - MIN_WINDOW + 2):
            compared = known[delay - 1:]
            source = sent[:len(compared)]
            for invert in (0, 1):
                if all(value is not None and int(value) == (bit ^ invert) for value, bit in zip(compared, source)):
                    matches.append((delay, invert))
        if not matches:
            report(False, f"{name} shift", f"scan_out follows scan_in at no delay of 1 to {cycles - MIN_WINDOW + 1} cycles "
                   f"({parts} expected)")
            continue
        if len(matches) > 1:
            report(False, f"{name} shift", f"scan_out follows scan_in at several delays: {matches[:4]}")
            continue
        delay, invert = matches[0]
        measured = "inverted" if invert else "true"
        if delay != length:
            report(False, f"{name} length", f"measured {delay} flops, {length} expected from the chain list")
        elif measured != polarity:
            report(False, f"{name} polarity", f"measured {measured}, {polarity} expected")
        elif not unknown:
            report(True, f"{name} shift", f"{parts}, measured {delay}, {measured} as expected, "
                   f"{len(window)} of {len(window)} bits match")

    lines.append(f"{'FAIL' if failures else 'PASS'} scan shift {level}: {len(expected['chains'])} chains, {failures} failures")
    text = "\n".join(header + lines) + "\n"
    Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--level", choices=sorted(CHAINS), required=True)
    step.add_argument("--tile-netlist", required=True)
    step.add_argument("--tile-chains", required=True)
    step.add_argument("--top-netlist")
    step.add_argument("--top-chains")
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--work", required=True)
    step = commands.add_parser("evaluate")
    step.add_argument("--work", required=True)
    step.add_argument("--sim-status", type=int, required=True)
    step.add_argument("--log", default="")
    step.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        if arguments.level == "top" and not (arguments.top_netlist and arguments.top_chains):
            parser.error("the top needs --top-netlist and --top-chains")
        prepare(arguments)
        return 0
    return evaluate(arguments)


if __name__ == "__main__":
    sys.exit(main())
