# Routed top or tile with its cells coloured by unit, drawn from DEF and LEF with KLayout

import collections
import os
import re

import klayout.db as db
import klayout.lay as lay
import klayout.lib  # noqa: F401, registers the Basic library and its TEXT cell

# units
# The netlist is flat. Registers, memories and a few buffers keep their hierarchical names, and a
# unit's own cells are found by these name patterns (backslashes removed). Every other cell takes
# the unit of the nearest register or memory that it feeds, or failing that of the nearest register
# that feeds it (see assign_units), so a table's read multiplexers take the colour of the unit that
# reads them. Each unit is (label, colour, patterns).
TOP_UNITS = [
    ("Extractor", 0x1f77b4, [r"^u_extract\."]),
    # the dispatch register is the head's grant register into tile 0
    ("Head and held buffer", 0xff7f0e, [r"^u_head\.", r"^u_dispatch\."]),
    ("In-flight table", 0x2ca02c, [r"^u_inflight\."]),
    ("Recirculation queue", 0x9467bd, [r"^u_recirc_queue\."]),
    ("Exit", 0xd62728, [r"^u_exit\."]),
    # the verdict unit ends in the first crossing register, and crossing_* is the second
    ("Verdict and rewrite", 0x8c564b, [r"^u_verdict\.", r"^crossing_"]),
    ("Output stage", 0xe377c2, [r"^u_vout_fifo\."]),
    ("Register block", 0x17becf, [r"^u_csr\."]),
    # the turn register, reset synchronizers and the clock tree; the scan enable tree is traced to
    # no unit and drawn with them
    ("Turn register, buffer trees", 0x7f7f7f,
     [r"^turn_", r"^u_reset_sync\.", r"^g_tile_reset", r"^clkbuf", r"^clock_", r"_clock_buffer$"]),
]

TILE_UNITS = [
    ("Ranks", 0x1f77b4, [r"^r[1-7]_(ctx|meta|valid)\b", r"^r3_next_"]),
    ("ALU", 0xd62728, [r"^r3_alu_", r"^r3_operand_", r"^r3_shift_amount", r"^r4_alu_result",
                       r"^r4_operand_select", r"^r4_register_"]),
    ("Load and store", 0x2ca02c, [r"^r3_store_", r"^r4_store_"]),
    # the map request and the result fields that travel with it to rank 7
    ("Map spine", 0xff7f0e, [r"^u_map\.", r"^r3_map_", r"^r4_map_", r"^r4_key_select",
                             r"^r[4-6]_result_"]),
    ("Clock, scan enable, port buffers", 0x7f7f7f,
     [r"^clkbuf", r"_clock_buffer$", r"^scan_en_tree", r"^input\d", r"^output\d"]),
]

# memories: (label, fill, name pattern, the unit whose logic they feed)
TOP_MEMORIES = [("Recirculation memories", 0x5b3c88, r"^u_recirc_queue\..*u_macro$", "Recirculation queue")]
TILE_MEMORIES = [
    ("Key memories", 0x2f4f4f, r"^u_map\.u_key_way\d\.u_macro$", "Map spine"),
    ("Value memories", 0x6b4226, r"^u_map\.u_value_way\d\.u_macro$", "Map spine"),
    ("Microcode memory", 0x3b3b98, r"^u_microcode\.u_macro$", "Ranks"),
]

# Pins that no unit is traced through: clocks and scan enables.
SKIPPED_PINS = {"CLK", "clk", "SE"}

# Filler, decap and tap cells are left out.
PHYSICAL_MASTER = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# signal routing, drawn faintly under the cells
WIRE_LAYERS = {"top": ["M2", "M3", "M4", "M5", "M6", "M7"], "tile": ["M2", "M3", "M4", "M5", "M6"]}


# LEF: sizes, classes and pin directions of the masters
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "block": False, "outputs": set(), "skipped": set()}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "USE" and pin is not None and words[1] in ("CLOCK", "POWER", "GROUND"):
                    macro["skipped"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = None
    return masters


# DEF: die, components, the placement blockages, and for each net its pins and routed segments
def read_def(path, wire_layers):
    die = None
    units = 1000.0
    components = {}
    blockages = []
    nets = []
    wires = collections.defaultdict(list)
    section = None
    statement = ""
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = numbers[:4]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith(("COMPONENTS", "BLOCKAGES", "NETS")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
                if placed:
                    components[words[1].replace("\\", "")] = (words[2], int(placed.group(1)),
                                                              int(placed.group(2)), placed.group(3))
            elif section == "BLOCKAGES":
                if "PLACEMENT" in stripped and "PARTIAL" not in stripped:
                    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                    blockages.append([int(value) for corner in corners[:2] for value in corner])
            elif section == "NETS":
                if stripped.startswith("- "):
                    pins = []
                    nets.append(pins)
                    routing = False
                    stripped = stripped[2:].split(None, 1)[1] if " " in stripped[2:] else ""
                if "USE CLOCK" in stripped:
                    pins.append(None)
                if not routing:
                    head, plus, _ = stripped.partition("+")
                    for instance, pin in connection.findall(head):
                        if instance != "PIN":
                            pins.append((instance.replace("\\", ""), pin))
                    routing = bool(plus)
                    if not routing:
                        continue
                words = stripped.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").split()
                if len(words) > 1 and words[0] == "NEW" and words[1] in wire_layers and "RECT" not in words:
                    corners = point.findall(stripped)
                    if len(corners) == 2:
                        (x1, y1), (x2, y2) = corners
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        wires[words[1]].append((int(x1), int(y1), int(x2), int(y2)))
    return die, units, components, blockages, nets, wires


def footprint(component, masters):
    master, x, y, orientation = component
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


# unit of every logic cell
def assign_units(components, masters, nets, units, memories):
    patterns = [(label, re.compile("|".join(rules))) for label, _, rules in units]
    memory_units = [(re.compile(pattern), feeds) for _, _, pattern, feeds in memories]
    unit = {}
    seeds = []
    for name, component in components.items():
        if PHYSICAL_MASTER.match(component[0]):
            continue
        for pattern, feeds in memory_units:
            if pattern.match(name):
                unit[name] = feeds
                seeds.append(name)
                break
        else:
            if masters[component[0]]["block"]:
                continue
            for label, pattern in patterns:
                if pattern.search(name):
                    unit[name] = label
                    seeds.append(name)
                    break
            else:
                unit[name] = None

    # drivers and loads of each net
    drives = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for pins in nets:
        if None in pins:
            continue
        driver = None
        loads = []
        for instance, pin in pins:
            master = masters.get(components.get(instance, ("",))[0])
            if master is None:
                continue
            if pin in master["outputs"]:
                driver = instance
            elif pin not in master["skipped"] and pin not in SKIPPED_PINS:
                loads.append(instance)
        if driver is None:
            continue
        for load in loads:
            drives[driver].append(load)
            inputs[load].append(driver)

    # Each cell takes the unit of the nearest register or memory it feeds, and a cell that feeds
    # none (a port buffer, say) that of the nearest one feeding it.
    queue = collections.deque(seeds)
    while queue:
        name = queue.popleft()
        for driver in inputs[name]:
            if driver in unit and unit[driver] is None:
                unit[driver] = unit[name]
                queue.append(driver)
    queue = collections.deque(name for name, label in unit.items() if label is not None)
    while queue:
        name = queue.popleft()
        for load in drives[name]:
            if load in unit and unit[load] is None:
                unit[load] = unit[name]
                queue.append(load)
    return unit, set(seeds), drives


# The tile's ALU and load and store have no registers of their own beyond rank 3 and 4 fields, so
# two corrections follow. Logic traced to a rank's context register but fed from a store, ALU or
# map register is the store merge, register write-back or map result merge in front of that rank,
# and takes the unit of those registers. Logic traced to the ALU's operand registers but fed from
# rank 2's header window (ctx bits below 512) is the header load.
def tile_corrections(unit, seeds, drives):
    ranks = {name for name, label in unit.items() if label == "Ranks" and name not in seeds}
    for source in ("Load and store", "ALU", "Map spine"):
        queue = collections.deque(name for name in seeds if unit[name] == source)
        while queue:
            name = queue.popleft()
            for load in drives[name]:
                if load in ranks:
                    ranks.discard(load)
                    unit[load] = source
                    queue.append(load)

    window = re.compile(r"^r2_ctx\[(\d+)\]")
    operand_logic = {name for name, label in unit.items() if label == "ALU" and name not in seeds}
    queue = collections.deque(name for name in seeds
                              if window.match(name) and int(window.match(name).group(1)) < 512)
    while queue:
        name = queue.popleft()
        for load in drives[name]:
            if load in operand_logic:
                operand_logic.discard(load)
                unit[load] = "Load and store"
                queue.append(load)


# text as polygons, so that it scales with the picture
def add_text(layout, top, layer, text, x, y, height, rotate=False, centre=True):
    glyphs = layout.create_cell("TEXT", "Basic", {"text": text, "mag": height / 0.8, "layer": layer})
    box = glyphs.dbbox()
    if rotate:
        transform = db.DCplxTrans(1, 90, False, x + (box.height() / 2 if centre else 0),
                                  y - (box.width() / 2 if centre else 0))
    else:
        transform = db.DCplxTrans(1, 0, False, x - (box.width() / 2 if centre else 0),
                                  y - (box.height() / 2 if centre else 0))
    top.insert(db.DCellInstArray(glyphs.cell_index(), transform))


def main():
    level = os.environ["PICTURE_LEVEL"]
    masters = read_lefs(os.environ["PICTURE_LEFS"].split())
    die, units_per_micron, components, blockages, nets, wires = read_def(os.environ["PICTURE_DEF"],
                                                                          WIRE_LAYERS[level])
    units = TOP_UNITS if level == "top" else TILE_UNITS
    memories = TOP_MEMORIES if level == "top" else TILE_MEMORIES
    unit, seeds, drives = assign_units(components, masters, nets, units, memories)
    if level == "tile":
        tile_corrections(unit, seeds, drives)

    counts = collections.Counter(label for label in unit.values())
    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{count:8d}  {label}")
    fallback = units[-1][0]
    if counts[None]:
        print(f"{counts[None]} cells were traced to no unit and are drawn as {fallback}:",
              " ".join(sorted(name for name, label in unit.items() if label is None)[:10]))

    # layers, drawn in this order
    layout = db.Layout()
    layout.dbu = 1.0 / units_per_micron
    dbu = layout.dbu
    top = layout.create_cell(level)
    layers = []

    def layer(fill, frame=None, pattern=0, width=0):
        index = len(layers) + 1
        layers.append((index, fill, frame if frame is not None else fill, pattern, width))
        layout.layer(index, 0)
        return db.LayerInfo(index, 0)

    def shapes(info):
        return top.shapes(layout.layer(info))

    wire_layer = layer(0xe4e4e4)
    cell_layers = {label: layer(colour) for label, colour, _ in units}
    die_layer = layer(0xffffff, 0x000000, 1, 2)
    memory_layers = [layer(fill, 0x000000, 0, 1) for _, fill, _, _ in memories]
    block_layer = layer(0xe8ecf0, 0x404040, 0, 2)
    keepout_layer = layer(0xc00000, 0xc00000, 5, 2)
    text_layer = layer(0x000000)
    memory_text_layer = layer(0xffffff)

    # Sizes of text and legend are in hundredths of the die height. The legend goes under a wide
    # die and east of a tall one.
    die_box = db.Box(*die)
    die_area = die_box.to_dtype(dbu)
    scale = die_area.height() / 100
    entries = [(label, cell_layers[label]) for label, _, _ in units]
    entries += [(label, memory_layers[index]) for index, (label, _, _, _) in enumerate(memories)]
    blocks = [name for name, component in components.items()
              if masters[component[0]]["block"] and not any(re.match(m[2], name) for m in memories)]
    entries += [("Tile", block_layer)] if blocks else []
    entries += [("Keep-out", keepout_layer)] if blockages else []
    text_height = 2.2 * scale
    line = 3.8 * scale
    column = 3.6 * scale + max(len(label) for label, _ in entries) * 0.75 * text_height + 2 * scale
    if die_area.width() > 1.2 * die_area.height():
        columns = max(1, int((die_area.width() + 2 * scale) // column))
        rows = -(-len(entries) // columns)
        column = die_area.width() / columns
        origin = (die_area.left, die_area.bottom - 2 * scale - line / 2)
        area = db.DBox(die_area.left, die_area.bottom - 2 * scale - rows * line, die_area.right, die_area.top)
    else:
        rows = len(entries)
        origin = (die_area.right + 3 * scale, die_area.top - line / 2)
        area = db.DBox(die_area.left, die_area.bottom, die_area.right + 3 * scale + column, die_area.top)
    area = area.enlarged(scale, scale)
    width = int(os.environ.get("PICTURE_WIDTH", "1600"))
    height = round(width * area.height() / area.width())
    for index, (label, entry_layer) in enumerate(entries):
        x = origin[0] + (index // rows) * column
        y = origin[1] - (index % rows) * line
        shapes(entry_layer).insert(db.DBox(x, y - 1.2 * scale, x + 2.4 * scale, y + 1.2 * scale).to_itype(dbu))
        add_text(layout, top, text_layer, label.upper(), x + 3.4 * scale, y, text_height, centre=False)

    # Cells are grown by half a pixel on each side so that thin rows of sparse logic still show
    # their colour after the picture is scaled down.
    grow = round(0.5 * area.width() / width / dbu)
    wire_shapes = shapes(wire_layer)
    for segments in wires.values():
        for x1, y1, x2, y2 in segments:
            wire_shapes.insert(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(10, 10))

    memory_boxes = collections.defaultdict(list)
    block_boxes = []
    for name, component in components.items():
        master = component[0]
        if PHYSICAL_MASTER.match(master):
            continue
        x, y, cell_width, cell_height = footprint(component, masters)
        box = db.Box(x, y, x + round(cell_width / dbu), y + round(cell_height / dbu))
        for index, (_, _, pattern, _) in enumerate(memories):
            if re.match(pattern, name):
                memory_boxes[index].append((name, box))
                break
        else:
            if masters[master]["block"]:
                block_boxes.append((name, box))
            else:
                shapes(cell_layers[unit.get(name) or fallback]).insert(box.enlarged(grow, grow))

    shapes(die_layer).insert(die_box)
    for x1, y1, x2, y2 in blockages:
        shapes(keepout_layer).insert(db.Box(x1, y1, x2, y2))
    for index, boxes in memory_boxes.items():
        for _, box in boxes:
            shapes(memory_layers[index]).insert(box)
    for _, box in block_boxes:
        shapes(block_layer).insert(box)

    # labels
    for name, box in sorted(block_boxes):
        centre = box.center()
        tile = re.match(r"u_tile(\d+)$", name)
        add_text(layout, top, text_layer, f"TILE {tile.group(1)}" if tile else name.upper(),
                 centre.x * dbu, centre.y * dbu, 5 * scale)
    for x1, y1, x2, y2 in blockages:
        add_text(layout, top, text_layer, "KEEP-OUT", (x1 + x2) / 2 * dbu, (y1 + y2) / 2 * dbu, 1.7 * scale)
    for index, boxes in memory_boxes.items():
        label = memories[index][0]
        if level == "top":
            # one label along the middle column of the recirculation memories
            columns = collections.defaultdict(list)
            for _, box in boxes:
                columns[box.left].append(box)
            middle = sorted(columns)[len(columns) // 2]
            region = db.Box()
            for box in columns[middle]:
                region += box
            add_text(layout, top, memory_text_layer, label.upper(), region.center().x * dbu,
                     region.center().y * dbu, 1.6 * scale, rotate=True)
            continue
        for name, box in boxes:
            way = re.search(r"way(\d)", name)
            word = label.split()[0].upper()
            if way:
                add_text(layout, top, memory_text_layer, f"{word} {way.group(1)}", box.center().x * dbu,
                         box.center().y * dbu, 3 * scale, rotate=True)
            else:
                add_text(layout, top, memory_text_layer, word, box.center().x * dbu, box.center().y * dbu,
                         3 * scale)

    # drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, pattern, line_width in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 2, 0, area, False)
    print(f"wrote {os.environ['PICTURE_PNG']} ({width} x {height})")


if __name__ == "__main__":
    main()
