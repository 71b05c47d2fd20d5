#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# overview_picture.py  Units, macros and clock trunk of a layout
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

# Units in drawing order, with their colours
UNITS = [
    ("parser",   "Chunk parser",           "#d62728"),
    ("front0",   "Front end 0",            "#ff7f0e"),
    ("front1",   "Front end 1",            "#e6b800"),
    ("engine0",  "Engine and CRC lane 0",  "#1f77b4"),
    ("engine1",  "Engine and CRC lane 1",  "#17becf"),
    ("front",    "Front end",              "#ff7f0e"),
    ("engine",   "Copy engine",            "#1f77b4"),
    ("crc",      "CRC lane",               "#17becf"),
    ("reorder",  "Reorder buffer",         "#9467bd"),
    ("fabric",   "Fabric pipe",            "#2ca02c"),
    ("top",      "Top level",              "#8c564b"),
    ("other",    "Not assigned",           "#c0c0c0"),
]
UNIT_INDEX = {name: index for index, (name, _, _) in enumerate(UNITS)}

PHYSICAL = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|DECAP|WELLTAP)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_PINS = {"SI", "SE"}

BIN_UM = 1.5
MIN_FILL = 0.12
WALK_ROUNDS = 4
WALK_FANOUT = 32


def unit_of(name):
    """Unit of an instance by its hierarchical name, or None if anonymous."""
    if "." not in name:
        return None
    match = re.match(r"g_decoder\[(\d+)\]\.(?:u_decoder\.)?u_(frontend|engine)\.", name)
    if match:
        kind = "front" if match.group(2) == "frontend" else "engine"
        if f"{kind}{match.group(1)}" not in UNIT_INDEX:
            sys.exit(f"overview_picture: no colour for decoder {match.group(1)} ({name})")
        return f"{kind}{match.group(1)}"
    # The decoder tile's own units, at its top
    match = re.match(r"u_(frontend|engine\.u_crc|engine)\.", name)
    if match:
        return {"frontend": "front", "engine.u_crc": "crc", "engine": "engine"}[match.group(1)]
    if name.startswith("u_parser."):
        return "parser"
    if name.startswith("u_reorder."):
        return "reorder"
    if name.startswith("u_fabric_pipe."):
        return "fabric"
    return "top"


def read_lef(paths):
    """Size, output pins and clock pins of each master."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "outputs": set(), "clocks": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    master["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for master in masters.values():
        if master["size"][0] > 10.0:
            master["clocks"].add("clk")
    return masters


def read_def(path):
    """Die, components and nets; clock nets keep their routed M6 and M7 segments."""
    units = 1000.0
    die = None
    components = {}
    nets = []
    section = None
    net = None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in values[:4]]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) / units,
                                        int(match.group(4)) / units, match.group(5))
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = {"pins": [], "clock": False, "wires": []}
                nets.append(net)
                head = stripped.split("+", 1)
                net["pins"] = [(inst.replace("\\", ""), pin)
                               for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[0])]
                net["clock"] = "USE CLOCK" in stripped
                continue
            if net is None or not net["clock"]:
                continue
            match = re.match(r"\+?\s*(?:ROUTED|NEW) (M6|M7)(?: TAPER)? (.*)", stripped)
            if match:
                points = point.findall(match.group(2))
                if len(points) == 2 and "RECT" not in match.group(2):
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    net["wires"].append((int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    if die is None:
        sys.exit("overview_picture: no DIEAREA in the DEF")
    return die, components, nets


def assign_units(components, nets, masters):
    """Unit of every logic cell: by name, else by a short walk over its signal nets."""
    unit = {}
    for name, (master, _, _, _) in components.items():
        if PHYSICAL.match(name) or PHYSICAL_MASTER.match(master):
            continue
        unit[name] = unit_of(name)

    # Neighbours through signal nets of small fanout, scan pins left out
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net in nets:
        if net["clock"] or len(net["pins"]) > WALK_FANOUT + 1:
            continue
        source = [inst for inst, pin in net["pins"]
                  if inst in components and pin in masters.get(components[inst][0], {}).get("outputs", ())]
        sinks = [inst for inst, pin in net["pins"]
                 if inst in components and pin not in SCAN_PINS and inst not in source]
        for inst in source:
            loads[inst].extend(sinks)
        for inst in sinks:
            drivers[inst].extend(source)

    named = sum(1 for value in unit.values() if value is not None)
    for _ in range(WALK_ROUNDS):
        found = {}
        for name, value in unit.items():
            if value is not None:
                continue
            votes = collections.Counter(unit.get(other) for other in loads[name] + drivers[name])
            votes.pop(None, None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
    walked = sum(1 for value in unit.values() if value is not None) - named
    left = sum(1 for value in unit.values() if value is None)
    print(f"overview_picture: {len(unit)} cells and macros, {named} by name, {walked} by their nets, {left} left grey")
    return {name: (value or "other") for name, value in unit.items()}


def clock_trunk(nets, components, masters):
    """M6 and M7 wires of the clock nets that reach no clock pin directly."""
    wires = []
    for net in nets:
        if not net["clock"]:
            continue
        leaf = any(inst in components and pin in masters.get(components[inst][0], {}).get("clocks", ())
                   for inst, pin in net["pins"])
        if not leaf:
            wires.extend(net["wires"])
    return wires


FLIP_Y = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def place_block(instance, block, masters, components, unit, trunk, frames):
    """Cells, units and trunk of a hardened block, placed where the top has its instance."""
    name, (_, x, y, orient) = instance
    die, block_components, block_nets = block["def"]
    width, height = die[2] - die[0], die[3] - die[1]
    if orient not in ("N", "FS"):
        sys.exit(f"overview_picture: block {name} placed {orient}, only N and FS are drawn")
    for inner, (master, inner_x, inner_y, inner_orient) in block_components.items():
        if inner not in block["unit"]:
            continue
        _, _, inner_width, inner_height = footprint(master, 0.0, 0.0, inner_orient, masters)
        if orient == "N":
            placed = (master, x + inner_x - die[0], y + inner_y - die[1], inner_orient)
        else:
            placed = (master, x + inner_x - die[0], y + height - (inner_y - die[1]) - inner_height,
                      FLIP_Y.get(inner_orient, inner_orient))
        components[f"{name}/{inner}"] = placed
        unit[f"{name}/{inner}"] = block["unit"][inner]
    for x0, y0, x1, y1 in block["trunk"]:
        if orient == "N":
            trunk.append((x + x0 - die[0], y + y0 - die[1], x + x1 - die[0], y + y1 - die[1]))
        else:
            trunk.append((x + x0 - die[0], y + height - (y0 - die[1]), x + x1 - die[0], y + height - (y1 - die[1])))
    frames.append((x, y, x + width, y + height))


def footprint(master, x, y, orient, masters):
    width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def tint(colour, share):
    value = int(colour[1:], 16)
    channels = [(value >> shift) & 255 for shift in (16, 8, 0)]
    mixed = [round(255 - share * (255 - channel)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def mark_generated(path, note):
    """Adds a text chunk after the PNG header, so the file says where it came from."""
    with open(path, "rb") as file:
        data = file.read()
    header_end = 8 + 4 + 4 + 13 + 4
    body = b"Comment\0" + note.encode("ascii")
    chunk = len(body).to_bytes(4, "big") + b"tEXt" + body + zlib.crc32(b"tEXt" + body).to_bytes(4, "big")
    with open(path, "wb") as file:
        file.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--placed", action="store_true", help="a placed DEF, which has no clock trunk yet")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MASTER", "DEF"),
                        help="a hardened block's own DEF, drawn into every instance of it")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die, components, nets = read_def(args.def_path)
    blocks = {}
    for master, path in args.block:
        block_def = read_def(path)
        block_unit = assign_units(block_def[1], block_def[2], masters)
        blocks[master] = {"def": block_def, "unit": block_unit,
                          "trunk": [] if args.placed else clock_trunk(block_def[2], block_def[1], masters)}
    instances = [(name, value) for name, value in components.items() if value[0] in blocks]
    if args.block and not instances:
        sys.exit("overview_picture: no instance of " + ", ".join(blocks) + f" in {args.def_path}")
    for name, _ in instances:
        del components[name]
    unit = assign_units(components, nets, masters)
    trunk = [] if args.placed else clock_trunk(nets, components, masters)
    frames = []
    for instance in instances:
        place_block(instance, blocks[instance[1][0]], masters, components, unit, trunk, frames)
    if not unit or (not trunk and not args.placed):
        sys.exit(f"overview_picture: {len(unit)} cells and {len(trunk)} clock trunk wires in {args.def_path}")

    # Cell area of each unit in bins
    columns = int(numpy.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(numpy.ceil((die[3] - die[1]) / BIN_UM))
    area = numpy.zeros((len(UNITS), rows, columns))
    macros = []
    for name, (master, x, y, orient) in components.items():
        if name not in unit:
            continue
        x0, y0, x1, y1 = footprint(master, x, y, orient, masters)
        if masters.get(master, {"size": (0, 0)})["size"][0] > 10.0:
            macros.append((unit[name], x0, y0, x1, y1))
            continue
        column = min(int((0.5 * (x0 + x1) - die[0]) / BIN_UM), columns - 1)
        row = min(int((0.5 * (y0 + y1) - die[1]) / BIN_UM), rows - 1)
        area[UNIT_INDEX[unit[name]], row, column] += (x1 - x0) * (y1 - y0)
    if not macros:
        sys.exit("overview_picture: no SRAM macro found, is each macro's LEF given?")

    # Layout to draw: one layer per unit, macros, trunk, die and legend
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("overview")
    layer = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(UNITS)}
    macro_layer = {name: layout.layer(index + 1, 1) for index, (name, _, _) in enumerate(UNITS)}
    trunk_layer = layout.layer(50, 0)
    die_layer = layout.layer(51, 0)
    text_layer = layout.layer(52, 0)

    dominant = area.argmax(axis=0)
    filled = area.sum(axis=0) >= MIN_FILL * BIN_UM * BIN_UM
    for index, (name, _, _) in enumerate(UNITS):
        region = db.Region()
        for row, column in zip(*numpy.nonzero(filled & (dominant == index))):
            x0 = die[0] + column * BIN_UM
            y0 = die[1] + row * BIN_UM
            region.insert(db.DBox(x0, y0, x0 + BIN_UM, y0 + BIN_UM).to_itype(layout.dbu))
        top.shapes(layer[name]).insert(region.merged())
    for name, x0, y0, x1, y1 in macros:
        top.shapes(macro_layer[name]).insert(db.DBox(x0, y0, x1, y1))
    for x0, y0, x1, y1 in trunk:
        top.shapes(trunk_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 1.0))
    top.shapes(die_layer).insert(db.DBox(*die))
    frame_layer = layout.layer(53, 0)
    for frame in frames:
        top.shapes(frame_layer).insert(db.DBox(*frame))

    # Legend below the die, three columns of swatches, drawn smaller below a
    # die narrower than the flat block's
    generator = db.TextGenerator.default_generator()
    scale = min(1.0, (die[2] - die[0]) / 450.0)
    text_height = 7.5 * scale
    swatch = 6.0 * scale
    # Only the units that the layout holds
    present = set(unit.values())
    legend = [(name, label) for name, label, _ in UNITS if name in present]
    if trunk:
        legend.append(("trunk", "Clock trunk"))
    if frames:
        legend.append(("frame", "Tile outline"))
    legend.append(("macro", "SRAM, tint of its unit"))
    per_column = (len(legend) + 2) // 3
    column_width = (die[2] - die[0]) / 3
    for index, (name, label) in enumerate(legend):
        x = die[0] + (index // per_column) * column_width
        y = die[1] - (12.0 + (index % per_column) * 11.0) * scale
        box = db.DBox(x, y, x + swatch, y + swatch)
        if name == "trunk":
            top.shapes(trunk_layer).insert(db.DPath([db.DPoint(x, y + swatch / 2), db.DPoint(x + swatch, y + swatch / 2)], 1.5))
        elif name == "frame":
            top.shapes(frame_layer).insert(box)
        elif name == "macro":
            top.shapes(macro_layer["other"]).insert(box)
        else:
            top.shapes(layer[name]).insert(box)
        text = generator.text(label, layout.dbu, text_height / generator.dheight())
        text.move(db.DVector(x + swatch + 2.5 * scale, y - 0.5 * scale).to_itype(layout.dbu))
        top.shapes(text_layer).insert(text)
    legend_bottom = die[1] - (12.0 + (per_column - 1) * 11.0 + 4.0) * scale

    # View and layer styles
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def style(source, fill, frame, width=0, pattern=0, transparent=False):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)

    for index, (name, _, colour) in enumerate(UNITS):
        style(f"{index + 1}/1", tint(colour, 0.28), 0x202020, width=1)
    for index, (name, _, colour) in enumerate(UNITS):
        style(f"{index + 1}/0", int(colour[1:], 16), int(colour[1:], 16))
    style("51/0", 0xffffff, 0x000000, width=1, pattern=1)
    style("50/0", 0x000000, 0x000000)
    style("53/0", 0xffffff, 0x000000, width=2, pattern=1)
    style("52/0", 0x000000, 0x000000)
    view.max_hier()

    margin = 3.0
    target = db.DBox(die[0] - margin, legend_bottom, die[2] + margin, die[3] + margin)
    height = int(round(args.width * target.height() / target.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, target, False)
    stage = "placed" if args.placed else "final"
    mark_generated(args.out, f"Generated by scripts/overview_picture.py from the {stage} DEF; do not edit.")
    print(f"overview_picture: {args.out}, {args.width} x {height} px, {len(macros)} macros, "
          f"{len(trunk)} trunk segments")


if __name__ == "__main__":
    main()
