#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_levels.py  Flat DEF of the top with its tiles placed
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Orientations that keep the axes, as the sign of x and y
AXES = {"N": (1, 1), "FS": (1, -1), "FN": (-1, 1), "S": (-1, -1)}
ORIENTATION = {value: key for key, value in AXES.items()}

# Net attributes that a tile net hands to the flat net only where the top's
# net has none
NET_KEEP = {"USE", "NONDEFAULTRULE"}


def fail(message):
    sys.exit(f"merge_levels: {message}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_def(path):
    """Header lines, and the statements of each section in file order."""
    header = []
    sections = []
    current = None
    statement = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if current is None:
                words = text.split()
                if words[:2] == ["END", "DESIGN"]:
                    break
                if len(words) >= 2 and words[-1] == ";" and words[0].isupper() and \
                        re.fullmatch(r"\d+", words[1]) and words[0] not in ("VERSION",):
                    current = (words[0], [])
                    sections.append(current)
                    continue
                header.append(text)
                continue
            if text == f"END {current[0]}":
                if statement:
                    fail(f"unfinished statement at the end of {current[0]} in {path}")
                current = None
                continue
            statement.append(text)
            if text.endswith(";"):
                current[1].append(" ".join(statement))
                statement = []
    if current is not None:
        fail(f"section {current[0]} of {path} has no end")
    return header, dict(sections), [name for name, _ in sections]


def header_value(header, keyword):
    for line in header:
        if line.startswith(keyword + " "):
            return line
    return None


def die_of(header, path):
    line = header_value(header, "DIEAREA")
    numbers = [int(value) for value in re.findall(r"-?\d+", line or "")]
    if len(numbers) != 4:
        fail(f"no rectangular DIEAREA in {path}")
    return numbers


def read_lef_sizes(paths):
    """Master sizes and site sizes in microns, and via rectangles."""
    masters = {}
    sites = {}
    vias = {}
    for path in paths:
        kind = None
        name = None
        layer = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" and kind is None:
                    kind, name = "PROPERTIES", "PROPERTYDEFINITIONS"
                elif words[0] in ("MACRO", "SITE") and len(words) > 1 and kind is None:
                    kind, name = words[0], words[1]
                elif words[0] == "VIA" and len(words) > 1 and kind is None:
                    kind, name = "VIA", words[1]
                    vias[name] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = None
                    name = None
                elif kind in ("MACRO", "SITE") and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    (masters if kind == "MACRO" else sites)[name] = size
                elif kind == "VIA" and words[0] == "LAYER":
                    layer = words[1]
                elif kind == "VIA" and words[0] == "RECT":
                    vias[name].append((layer, tuple(float(value) for value in words[1:5])))
    return masters, sites, vias


# ----------------------------------------------------------------------------
# Placement of one tile
# ----------------------------------------------------------------------------

class Placement:
    """Map from the tile's coordinates to the top's, for one instance."""

    def __init__(self, name, x, y, orientation, die):
        if orientation not in AXES:
            fail(f"tile {name} in orientation {orientation}, which keeps no axes")
        self.name = name
        self.prefix = name + "/"
        self.orientation = orientation
        self.sign_x, self.sign_y = AXES[orientation]
        low_x, low_y, high_x, high_y = die
        self.offset_x = x - low_x if self.sign_x > 0 else x + high_x
        self.offset_y = y - low_y if self.sign_y > 0 else y + high_y

    def x(self, value):
        return self.offset_x + self.sign_x * value

    def y(self, value):
        return self.offset_y + self.sign_y * value

    def rect(self, x_low, y_low, x_high, y_high):
        xs = sorted((self.x(x_low), self.x(x_high)))
        ys = sorted((self.y(y_low), self.y(y_high)))
        return xs[0], ys[0], xs[1], ys[1]

    def box(self, x, y, width, height):
        """Lower-left corner of a box of this size at x, y after the map."""
        return min(self.x(x), self.x(x + width)), min(self.y(y), self.y(y + height))

    def turn(self, orientation):
        if orientation not in AXES:
            fail(f"an object in orientation {orientation} inside tile {self.name}")
        sign_x, sign_y = AXES[orientation]
        return ORIENTATION[(sign_x * self.sign_x, sign_y * self.sign_y)]


def number(token):
    if not re.fullmatch(r"-?\d+", token):
        fail(f"'{token}' where a coordinate was expected")
    return int(token)


def map_path(tokens, start, placement, symmetric):
    """Maps one routing clause (from its layer on) and returns its tokens and
    the index after it. A '*' is resolved against the point before it."""
    out = []
    index = start
    last = [None, None]
    after_point = False
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+" and tokens[index + 1] not in ("SHAPE", "MASK", "STYLE"):
            break
        if token == "NEW":
            last = [None, None]
            after_point = False
            out.append(token)
            index += 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"unreadable RECT near '{' '.join(tokens[index:index + 7])}'")
            dx_low, dy_low, dx_high, dy_high = (number(value) for value in tokens[index + 2:index + 6])
            xs = sorted((placement.sign_x * dx_low, placement.sign_x * dx_high))
            ys = sorted((placement.sign_y * dy_low, placement.sign_y * dy_high))
            out += ["RECT", "(", str(xs[0]), str(ys[0]), str(xs[1]), str(ys[1]), ")"]
            after_point = False
            index += 7
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                fail(f"unreadable point '( {' '.join(values)} )'")
            x = last[0] if values[0] == "*" else number(values[0])
            y = last[1] if values[1] == "*" else number(values[1])
            if x is None or y is None:
                fail("a '*' coordinate with no point before it")
            last = [x, y]
            out += ["(", str(placement.x(x)), str(placement.y(y))] + values[2:] + [")"]
            after_point = True
            index = end + 1
            continue
        if token == "MASK":
            out += tokens[index:index + 2]
            index += 2
            continue
        if token in ("VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "+", "SHAPE") or not after_point:
            out.append(token)
            after_point = False
            index += 1
            continue

        # A via after its point, with its orientation and array if any
        orientation = "N"
        index += 1
        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            orientation = tokens[index]
            index += 1
        out.append(symmetric(token, orientation))
        if index < len(tokens) and tokens[index] == "DO":
            columns, rows = number(tokens[index + 1]), number(tokens[index + 3])
            step_x, step_y = number(tokens[index + 5]), number(tokens[index + 6])
            at = len(out) - 1
            while out[at] != "(":
                at -= 1
            if placement.sign_x < 0:
                out[at + 1] = str(int(out[at + 1]) - (columns - 1) * step_x)
            if placement.sign_y < 0:
                out[at + 2] = str(int(out[at + 2]) - (rows - 1) * step_y)
            out += tokens[index:index + 7]
            index += 7
        after_point = False
    return out, index


# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

class Vias:
    """The flat block's via definitions: the top's, and the tile's under
    their own names where the top defines the name otherwise. A via that
    an orientation changes gets a turned copy."""

    def __init__(self, top_vias, tile_vias, lef_vias):
        self.text = {}
        self.order = []
        for statement in top_vias:
            name, body = self.split(statement)
            self.text[name] = body
            self.order.append(name)
        self.tile_name = {}
        for statement in tile_vias:
            name, body = self.split(statement)
            flat = name
            if name in self.text and self.text[name] != body:
                flat = "dcmp_decoder_" + name
            if flat not in self.text:
                self.text[flat] = body
                self.order.append(flat)
            self.tile_name[name] = flat
        self.lef = lef_vias
        self.turned = {}

    @staticmethod
    def split(statement):
        words = statement.split()
        if words[0] != "-":
            fail(f"unreadable via '{statement[:80]}'")
        return words[1], " ".join(words[2:])

    def turn_body(self, name, body, sign_x, sign_y):
        """The definition after the map, or None where the via is unchanged."""
        if "PATTERN" in body.split():
            fail(f"via {name} has a cut pattern, which this merge cannot turn")
        words = body.split()
        if "VIARULE" in words:
            result = list(words)
            for keyword, pairs in (("ORIGIN", 1), ("OFFSET", 2)):
                if keyword in words:
                    at = words.index(keyword)
                    for pair in range(pairs):
                        result[at + 1 + 2 * pair] = str(sign_x * int(words[at + 1 + 2 * pair]))
                        result[at + 2 + 2 * pair] = str(sign_y * int(words[at + 2 + 2 * pair]))
            return None if result == words else " ".join(result)
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if not rects or len(rects) != body.count("RECT"):
            fail(f"via {name} is neither a rule via nor rectangles")
        shapes = set()
        turned = []
        for layer, *values in rects:
            x_low, y_low, x_high, y_high = (int(value) for value in values)
            shapes.add((layer, x_low, y_low, x_high, y_high))
            xs = sorted((sign_x * x_low, sign_x * x_high))
            ys = sorted((sign_y * y_low, sign_y * y_high))
            turned.append((layer, xs[0], ys[0], xs[1], ys[1]))
        if set(turned) == shapes:
            return None
        return " ".join(f"+ RECT {layer} ( {a} {b} ) ( {c} {d} )" for layer, a, b, c, d in turned) + " ;"

    def place(self, name, orientation, placement):
        """Name of the via in the flat block, inside the given tile."""
        flat = self.tile_name.get(name, name)
        sign_x, sign_y = AXES.get(orientation, (None, None))
        if sign_x is None:
            fail(f"via {name} in orientation {orientation}")
        sign_x *= placement.sign_x
        sign_y *= placement.sign_y
        if (sign_x, sign_y) == (1, 1):
            return flat
        key = (flat, sign_x, sign_y)
        if key in self.turned:
            return self.turned[key]
        if flat in self.text:
            body = self.turn_body(flat, self.text[flat], sign_x, sign_y)
        elif flat in self.lef:
            shapes = {(layer,) + tuple(r) for layer, r in self.lef[flat]}
            turned = {(layer, min(sign_x * r[0], sign_x * r[2]), min(sign_y * r[1], sign_y * r[3]),
                       max(sign_x * r[0], sign_x * r[2]), max(sign_y * r[1], sign_y * r[3]))
                      for layer, r in self.lef[flat]}
            if turned != shapes:
                fail(f"via {flat} of the kit is not symmetric, and a tile uses it turned")
            body = None
        else:
            fail(f"via {flat} is defined neither in a DEF nor in a LEF")
        result = flat
        if body is not None:
            result = f"{flat}_{ORIENTATION[(sign_x, sign_y)]}"
            self.text[result] = body
            self.order.append(result)
        self.turned[key] = result
        return result

    def statements(self):
        return [f"- {name} {self.text[name]}" for name in self.order]


# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------

def statement_name(statement):
    words = statement.split(None, 2)
    if words[0] != "-":
        fail(f"unreadable statement '{statement[:80]}'")
    return words[1]


def clauses(tokens, start):
    """Splits a statement's tokens after its connections into '+' clauses."""
    result = []
    index = start
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            fail(f"'{tokens[index]}' where a '+' clause was expected")
        end = index + 1
        while end < len(tokens) and tokens[end] != ";":
            if tokens[end] == "+" and tokens[end + 1] not in ("SHAPE", "MASK", "STYLE"):
                break
            end += 1
        result.append(tokens[index + 1:end])
        index = end
    return result


def connections(tokens):
    """Connections '( component pin )' of a net statement, and the index after."""
    result = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        result.append(tokens[index + 1:end])
        index = end + 1
    return result, index


def map_component(statement, placement, masters, regions_dropped):
    tokens = statement.split()
    name, master = tokens[1], tokens[2]
    out = ["-", placement.prefix + name, master]
    parts = clauses(tokens, 3)
    for part in parts:
        keyword = part[0]
        if keyword in ("PLACED", "FIXED", "COVER"):
            x, y = number(part[2]), number(part[3])
            orientation = part[5]
            if master not in masters:
                fail(f"no LEF size of master {master}")
            width, height = masters[master]
            width, height = round(width * 1000), round(height * 1000)
            if orientation not in AXES:
                fail(f"component {name} in orientation {orientation}")
            new_x, new_y = placement.box(x, y, width, height)
            out += ["+", keyword, "(", str(new_x), str(new_y), ")", placement.turn(orientation)]
        elif keyword == "REGION":
            regions_dropped[0] += 1
        elif keyword in ("HALO", "ROUTEHALO"):
            fail(f"component {name} has a {keyword}, which this merge does not turn")
        else:
            out += ["+"] + part
    return " ".join(out + [";"])


def map_row(statement, placement, sites):
    words = statement.rstrip(" ;").split()
    name, site, x, y, orientation = words[1], words[2], int(words[3]), int(words[4]), words[5]
    columns, rows = int(words[7]), int(words[9])
    step_x, step_y = int(words[11]), int(words[12])
    if site not in sites:
        fail(f"no LEF size of site {site}")
    site_width, site_height = (round(value * 1000) for value in sites[site])
    width = (columns - 1) * step_x + site_width
    height = (rows - 1) * step_y + site_height
    new_x, new_y = placement.box(x, y, width, height)
    if rows != 1 and placement.sign_y < 0:
        fail(f"row {name} of several rows in a mirrored tile")
    return f"ROW {placement.prefix}{name} {site} {new_x} {new_y} {placement.turn(orientation)} " \
           f"DO {columns} BY {rows} STEP {step_x} {step_y} ;"


def pin_shapes(statement):
    """Net and absolute shapes of a DEF pin, as (layer, rect)."""
    tokens = statement.split()
    parts = clauses(tokens, 2)
    net = None
    use = "SIGNAL"
    shapes = []
    pending = []
    for part in parts:
        keyword = part[0]
        if keyword == "NET":
            net = part[1]
        elif keyword == "USE":
            use = part[1]
        elif keyword == "LAYER":
            values = [number(value) for value in part if re.fullmatch(r"-?\d+", value)]
            if len(values) != 4 or "MASK" in part or "SPACING" in part or "DESIGNRULEWIDTH" in part:
                fail(f"unreadable pin shape '{' '.join(part)}'")
            pending.append((part[1], values))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = number(part[2]), number(part[3]), part[5]
            if orientation != "N":
                fail(f"pin {tokens[1]} in orientation {orientation}")
            for layer, (x_low, y_low, x_high, y_high) in pending:
                shapes.append((layer, (x + x_low, y + y_low, x + x_high, y + y_high)))
            pending = []
        elif keyword in ("POLYGON", "VIA"):
            fail(f"pin {tokens[1]} has a {keyword}, which this merge does not read")
    if pending:
        fail(f"pin {tokens[1]} has shapes but no place")
    return net, use, shapes


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--master", default="dcmp_decoder")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, sites, lef_vias = read_lef_sizes(args.lef)
    top_header, top, top_order = read_def(args.top)
    tile_header, tile, tile_order = read_def(args.tile)
    for header, path in ((top_header, args.top), (tile_header, args.tile)):
        if header_value(header, "UNITS") != "UNITS DISTANCE MICRONS 1000 ;":
            fail(f"{path} is not in units of 1000 a micron")
    tile_die = die_of(tile_header, args.tile)
    tile_design = header_value(tile_header, "DESIGN").split()[1]
    if tile_design != args.master:
        fail(f"{args.tile} holds {tile_design}, not {args.master}")
    # Scan chains and pin properties have no shapes, and the top's chains
    # name the tile instances that the flat view replaces
    for section in tile_order + top_order:
        if section not in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                           "SPECIALNETS", "NETS", "FILLS", "REGIONS", "GROUPS", "SCANCHAINS"):
            fail(f"section {section}, which this merge does not read")
    left_out = [f"{section} of the tile" for section in ("PINPROPERTIES", "SCANCHAINS", "BLOCKAGES", "REGIONS",
                                                          "GROUPS") if section in tile_order]
    left_out += ["SCANCHAINS of the top"] if "SCANCHAINS" in top_order else []

    # Tile instances of the top
    placements = []
    top_components = []
    for statement in top.get("COMPONENTS", []):
        tokens = statement.split()
        if tokens[2] != args.master:
            top_components.append(statement)
            continue
        parts = {part[0]: part for part in clauses(tokens, 3)}
        place = parts.get("FIXED") or parts.get("PLACED")
        if place is None:
            fail(f"tile {tokens[1]} is not placed")
        placements.append(Placement(tokens[1], number(place[2]), number(place[3]), place[5], tile_die))
    if not placements:
        fail(f"no instance of {args.master} in {args.top}")
    by_name = {placement.name: placement for placement in placements}

    # Tile pins: net, use and shapes
    tile_pins = {}
    for statement in tile.get("PINS", []):
        tile_pins[statement_name(statement)] = pin_shapes(statement)

    # Tile nets by name, with their connections and clauses
    tile_nets = {}
    pin_net = {}
    for statement in tile.get("NETS", []):
        tokens = statement.split()
        links, after = connections(tokens)
        tile_nets[tokens[1]] = (links, statement)
        for link in links:
            if link[0] == "PIN":
                pin_net[link[1]] = tokens[1]
    for pin, (net, use, shapes) in tile_pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if pin_net.get(pin, net) != net:
            fail(f"tile pin {pin} is on net {net} in PINS and {pin_net.get(pin)} in NETS")
        pin_net[pin] = net

    # Nets of the flat block: a top net joins the tile nets behind the tile
    # pins that it reaches, and nets that meet through a tile become one
    parent = {}

    def find(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[second] = first

    top_nets = []
    for statement in top.get("NETS", []):
        tokens = statement.split()
        links, after = connections(tokens)
        top_nets.append((tokens[1], links, statement))
        find(("top", tokens[1]))
        for link in links:
            if link[0] in by_name:
                if link[1] not in pin_net:
                    fail(f"tile pin {link[1]} of {link[0]} is on no tile net")
                join(("top", tokens[1]), (link[0], pin_net[link[1]]))
    for placement in placements:
        for name in tile_nets:
            find((placement.name, name))

    # Vias and rules
    vias = Vias(top.get("VIAS", []), tile.get("VIAS", []), lef_vias)

    def symmetric_for(placement):
        return lambda name, orientation: vias.place(name, orientation, placement)

    rules = {}
    rule_order = []
    tile_rule = {}
    for statement in top.get("NONDEFAULTRULES", []):
        name = statement_name(statement)
        rules[name] = statement.split(None, 2)[2]
        rule_order.append(name)
    for statement in tile.get("NONDEFAULTRULES", []):
        name = statement_name(statement)
        body = statement.split(None, 2)[2]
        flat = name if rules.get(name, body) == body else "dcmp_decoder_" + name
        if flat not in rules:
            rules[flat] = body
            rule_order.append(flat)
        tile_rule[name] = flat

    # Routing of a tile net inside one placement, with its own rule where
    # the flat net's rule differs
    def tile_routing(placement, name, flat_rule):
        links, statement = tile_nets[name]
        tokens = statement.split()
        after = connections(tokens)[1]
        rule = None
        routing = []
        attributes = {}
        for part in clauses(tokens, after):
            if part[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                mapped, _ = map_path(part, 1, placement, symmetric_for(placement))
                routing.append((part[0], mapped))
            elif part[0] == "NONDEFAULTRULE":
                rule = tile_rule.get(part[1], part[1])
                attributes["NONDEFAULTRULE"] = ["NONDEFAULTRULE", rule]
            elif part[0] in NET_KEEP:
                attributes[part[0]] = part
        if rule != flat_rule:
            taper = ["TAPERRULE", rule] if rule else ["TAPER"]
            for _, mapped in routing:
                index = 0
                while index < len(mapped):
                    if (index == 0 or mapped[index - 1] == "NEW") and \
                            mapped[index + 1] not in ("TAPER", "TAPERRULE"):
                        mapped[index + 1:index + 1] = taper
                    index += 1
        for pin, (net, use, shapes) in tile_pins.items():
            if net != name or use in ("POWER", "GROUND"):
                continue
            for layer, rect in shapes:
                x_low, y_low, x_high, y_high = placement.rect(*rect)
                center_x, center_y = (x_low + x_high) // 2, (y_low + y_high) // 2
                routing.append(("ROUTED", [layer, "(", str(center_x), str(center_y), ")", "RECT", "(",
                                           str(x_low - center_x), str(y_low - center_y), str(x_high - center_x),
                                           str(y_high - center_y), ")"]))
        return links, routing, attributes

    groups = {}
    for key in list(parent):
        groups.setdefault(find(key), []).append(key)

    net_lines = []
    merged_count = 0
    boundary_links = 0
    written = set()
    top_by_name = {name: (links, statement) for name, links, statement in top_nets}

    def flat_net(root):
        nonlocal merged_count, boundary_links
        members = groups[root]
        top_members = [key[1] for key in members if key[0] == "top"]
        tile_members = [key for key in members if key[0] != "top"]
        if top_members:
            name = top_members[0]
        else:
            name = by_name[tile_members[0][0]].prefix + tile_members[0][1]
        if len(members) > 1:
            merged_count += 1
        links_out = []
        routing = []
        attributes = {}
        rule = None
        for member in top_members:
            links, statement = top_by_name[member]
            tokens = statement.split()
            after = connections(tokens)[1]
            for link in links:
                if link[0] in by_name:
                    boundary_links += 1
                    continue
                links_out.append(link)
            for part in clauses(tokens, after):
                if part[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routing.append((part[0], part[1:]))
                elif part[0] == "NONDEFAULTRULE":
                    rule = rule or part[1]
                    attributes.setdefault(part[0], part)
                else:
                    attributes.setdefault(part[0], part)
        for placement_name, tile_name in tile_members:
            placement = by_name[placement_name]
            links, tile_route, tile_attributes = tile_routing(placement, tile_name, rule if top_members else
                                                              tile_rule_of(tile_name))
            for link in links:
                if link[0] == "PIN":
                    continue
                links_out.append([placement.prefix + link[0]] + link[1:])
            routing += tile_route
            for key, value in tile_attributes.items():
                attributes.setdefault(key, value)
        if not top_members and "NONDEFAULTRULE" in attributes:
            rule = attributes["NONDEFAULTRULE"][1]
        out = ["-", name]
        for link in links_out:
            out += ["("] + link + [")"]
        for key, value in attributes.items():
            if key == "NONDEFAULTRULE" and value[1] != rule:
                continue
            out += ["+"] + value
        first = True
        for kind, path in routing:
            if first:
                out += ["+", kind] + path
                first = False
            else:
                out += ["NEW"] + path
        return " ".join(out + [";"])

    def tile_rule_of(name):
        tokens = tile_nets[name][1].split()
        for part in clauses(tokens, connections(tokens)[1]):
            if part[0] == "NONDEFAULTRULE":
                return tile_rule.get(part[1], part[1])
        return None

    for name, links, statement in top_nets:
        root = find(("top", name))
        if root in written:
            continue
        written.add(root)
        if len(groups[root]) == 1:
            net_lines.append(statement)
        else:
            net_lines.append(flat_net(root))
    for placement in placements:
        for name in tile_nets:
            root = find((placement.name, name))
            if root in written:
                continue
            written.add(root)
            net_lines.append(flat_net(root))

    # Special nets: the tile's supplies join the top's nets of the same name
    special_lines = []
    tile_special = {}
    for statement in tile.get("SPECIALNETS", []):
        tokens = statement.split()
        links, after = connections(tokens)
        parts = clauses(tokens, after)
        use = next((part[1] for part in parts if part[0] == "USE"), None)
        if use not in ("POWER", "GROUND"):
            fail(f"tile special net {tokens[1]} is not a supply")
        tile_special[tokens[1]] = parts
    special_shapes = 0
    for statement in top.get("SPECIALNETS", []):
        tokens = statement.split()
        name = tokens[1]
        if name not in tile_special:
            special_lines.append(statement)
            continue
        links, after = connections(tokens)
        body = tokens[:2]
        for link in links:
            if link[0] not in by_name:
                body += ["("] + link + [")"]
        body += tokens[after:-1]
        for placement in placements:
            for part in tile_special[name]:
                if part[0] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    start = 2 if part[0] == "SHIELD" else 1
                    mapped, _ = map_path(part, start, placement, symmetric_for(placement))
                    body += ["+"] + part[:start] + mapped
                    special_shapes += mapped.count("NEW") + 1
                elif part[0] == "RECT":
                    layer = part[1]
                    values = [number(value) for value in part if re.fullmatch(r"-?\d+", value)]
                    x_low, y_low, x_high, y_high = placement.rect(*values)
                    body += ["+", "RECT", layer, "(", str(x_low), str(y_low), ")", "(", str(x_high), str(y_high), ")"]
                    special_shapes += 1
                elif part[0] == "POLYGON":
                    fail(f"tile special net {name} has a polygon, which this merge does not turn")
        special_lines.append(" ".join(body + [";"]))
        del tile_special[name]
    if tile_special:
        fail(f"tile supplies {' '.join(tile_special)} have no net of the top")

    # Components and rows
    regions_dropped = [0]
    components = list(top_components)
    for placement in placements:
        for statement in tile.get("COMPONENTS", []):
            components.append(map_component(statement, placement, masters, regions_dropped))
    rows = [line for line in top_header if line.startswith("ROW ")]
    tile_rows = [line for line in tile_header if line.startswith("ROW ")]
    for placement in placements:
        for line in tile_rows:
            rows.append(map_row(line, placement, sites))

    # Fill
    fills = list(top.get("FILLS", []))
    for placement in placements:
        for statement in tile.get("FILLS", []):
            tokens = statement.split()
            if tokens[1] != "LAYER" or "POLYGON" in tokens:
                fail(f"unreadable fill '{statement[:80]}'")
            out = tokens[:3]
            values = [number(value) for value in tokens[3:] if re.fullmatch(r"-?\d+", value)]
            if "OPC" in tokens or "MASK" in tokens or len(values) % 4:
                fail(f"unreadable fill '{statement[:80]}'")
            for index in range(0, len(values), 4):
                x_low, y_low, x_high, y_high = placement.rect(*values[index:index + 4])
                out += ["RECT", "(", str(x_low), str(y_low), ")", "(", str(x_high), str(y_high), ")"]
            fills.append(" ".join(out + [";"]))

    # Writing, in the order of the DEF sections
    sections = {
        "VIAS": vias.statements(),
        "NONDEFAULTRULES": [f"- {name} {rules[name]}" for name in rule_order],
        "REGIONS": top.get("REGIONS", []),
        "COMPONENTS": components,
        "PINS": top.get("PINS", []),
        "PINPROPERTIES": top.get("PINPROPERTIES", []),
        "BLOCKAGES": top.get("BLOCKAGES", []),
        "FILLS": fills,
        "SPECIALNETS": special_lines,
        "NETS": net_lines,
        "GROUPS": top.get("GROUPS", []),
    }
    with open(args.out, "w") as file:
        for line in top_header:
            if not line.startswith("ROW "):
                if line.startswith("TRACKS") and rows:
                    file.write("\n".join(rows) + "\n")
                    rows = []
                file.write(line + "\n")
        if rows:
            fail("the top has no TRACKS to write the rows before")
        for section in ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                        "FILLS", "SPECIALNETS", "NETS", "GROUPS"):
            statements = sections[section]
            if not statements:
                continue
            file.write(f"{section} {len(statements)} ;\n")
            for statement in statements:
                file.write("    " + statement + "\n")
            file.write(f"END {section}\n")
        file.write("END DESIGN\n")

    # Counts for the check against the levels
    tile_count = len(tile.get("COMPONENTS", []))
    print(f"Flat view of {header_value(top_header, 'DESIGN').split()[1]} with {len(placements)} placements of "
          f"{args.master}: " + ", ".join(f"{p.name} {p.orientation}" for p in placements))
    print(f"Components: {len(top_components)} of the top, {tile_count} a tile, {len(components)} in all")
    print(f"Nets: {len(top_nets)} of the top, {len(tile_nets)} a tile, {len(net_lines)} in all, "
          f"{merged_count} joined across {boundary_links} tile pins")
    turned = sum(1 for (flat, _, _), name in vias.turned.items() if name != flat)
    print(f"Rows: {len(tile_rows)} a tile; vias: {len(vias.order)} defined, {len(vias.turned)} placed turned, "
          f"{turned} of them redefined; tile supply pieces placed: {special_shapes}; "
          f"tile cells whose region was left out: {regions_dropped[0]}")
    print(f"Sections left out: {', '.join(left_out) if left_out else 'none'}")


if __name__ == "__main__":
    main()
