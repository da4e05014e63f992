#!/usr/bin/env python3
"""Hand-off abstract against the routed DEF: outline, blockages, open layers and pins."""

import argparse
import re
import sys
from collections import defaultdict


class FormatError(Exception):
    pass


# DEF

def def_numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


def read_def(path):
    """Units, die polygon and pins of a DEF, which is read up to END PINS."""
    units = None
    die = None
    pins = {}
    with open(path) as stream:
        in_pins = False
        statement = ""
        for line in stream:
            stripped = line.strip()
            if not in_pins:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
                if stripped.startswith("DIEAREA"):
                    values = def_numbers(stripped)
                    die = list(zip(values[0::2], values[1::2]))
                if re.match(r"PINS \d+ ;", stripped):
                    in_pins = True
                continue
            if stripped == "END PINS":
                break
            statement += " " + stripped
            if stripped.endswith(";"):
                name, pin = def_pin(statement.strip())
                pins[name] = pin
                statement = ""
    if units is None or die is None:
        raise FormatError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise FormatError(f"{path}: no PINS section")
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return units, die, pins


def def_layer_uses(path, layers, lef_vias):
    """The DEF's pins, wires, vias and fill that touch any of layers, as
    (section, statement name) pairs. A via counts when the technology LEF or
    the DEF's own VIAS section gives it a shape on one of the layers."""
    vias = set(lef_vias)
    needles = tuple(layers)
    sections = ("VIAS", "PINS", "SPECIALNETS", "NETS", "FILLS")
    uses = []
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(\w+) \d+ ;", stripped)
                if match and match.group(1) in sections:
                    section = match.group(1)
                continue
            if stripped == f"END {section}":
                if section == "VIAS":
                    needles = tuple(set(layers) | vias)
                section = None
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
            if not any(needle in stripped for needle in needles):
                continue
            words = set(stripped.replace(";", " ").split())
            if section == "VIAS":
                if words & set(layers):
                    vias.add(name)
            elif words & (set(layers) | vias):
                uses.append((section, name))
    if section is not None:
        raise FormatError(f"{path}: section {section} has no END")
    return uses


def def_pin(statement):
    parts = [part.strip() for part in statement.rstrip(";").split("+")]
    if not parts[0].startswith("- "):
        raise FormatError(f"pin statement not understood: {statement[:80]}")
    name = parts[0][2:].strip()
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": set()}
    port = []
    for part in parts[1:]:
        words = part.split()
        keyword = words[0]
        if keyword in ("NET", "SPECIAL", "SPECIAL;"):
            continue
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            port = []
        elif keyword == "LAYER":
            x1, y1, x2, y2 = def_numbers(" ".join(words[2:]))
            port.append((words[1], x1, y1, x2, y2))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y = def_numbers(" ".join(words[1:4]))
            orientation = words[-1]
            if orientation != "N":
                raise FormatError(f"pin {name}: orientation {orientation} is not handled")
            for layer, x1, y1, x2, y2 in port:
                pin["shapes"].add((layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
            port = []
        else:
            raise FormatError(f"pin {name}: {keyword} is not handled")
    if port:
        raise FormatError(f"pin {name}: shapes without a placement")
    return name, pin


# LEF

def lef_tokens(path):
    tokens = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            tokens.extend(line.replace(";", " ; ").split())
    return tokens


def lef_vias_on(path, layers):
    """Names of the technology LEF's fixed vias that have a shape on any of layers."""
    with open(path) as stream:
        text = stream.read()
    names = set()
    for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if set(re.findall(r"\bLAYER\s+(\S+)\s*;", match.group(2))) & set(layers):
            names.add(match.group(1))
    return names


def to_dbu(value, units):
    scaled = float(value) * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise FormatError(f"LEF value {value} is off the {1 / units} um grid")
    return round(scaled)


def read_macro(path, name, units):
    tokens = lef_tokens(path)
    try:
        index = next(i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == name)
    except StopIteration:
        raise FormatError(f"{path}: no MACRO {name}")
    macro = {"origin": (0, 0), "size": None, "pins": {}, "obs": defaultdict(list)}
    index += 2
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword == "ORIGIN":
            macro["origin"] = (to_dbu(tokens[index + 1], units), to_dbu(tokens[index + 2], units))
            index += 4
        elif keyword == "SIZE":
            macro["size"] = (to_dbu(tokens[index + 1], units), to_dbu(tokens[index + 3], units))
            index += 5
        elif keyword == "PIN":
            index = lef_pin(tokens, index, macro, units)
        elif keyword == "OBS":
            index = lef_shapes(tokens, index + 1, macro["obs"], units, "OBS")
            index += 1
        else:
            while tokens[index] != ";":
                index += 1
            index += 1
    return macro


def lef_pin(tokens, index, macro, units):
    name = tokens[index + 1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    index += 2
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 3
        elif keyword == "USE":
            pin["use"] = tokens[index + 1]
            index += 3
        elif keyword == "PORT":
            shapes = defaultdict(list)
            index = lef_shapes(tokens, index + 1, shapes, units, f"pin {name}") + 1
            for layer, rects in shapes.items():
                for rect in rects:
                    pin["shapes"].add((layer, *rect))
        else:
            while tokens[index] != ";":
                index += 1
            index += 1
    macro["pins"][name] = pin
    return index + 2


def lef_shapes(tokens, index, shapes, units, where):
    """LAYER, RECT and POLYGON statements up to the END of a PORT or OBS."""
    layer = None
    while tokens[index] != "END":
        keyword = tokens[index]
        end = tokens.index(";", index)
        if keyword == "LAYER":
            layer = tokens[index + 1]
            shapes.setdefault(layer, [])
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise FormatError(f"{where}: {keyword} before any LAYER")
            values = [to_dbu(value, units) for value in tokens[index + 1:end] if value != "MASK"]
            if keyword == "RECT":
                x1, y1, x2, y2 = values
                shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                shapes[layer].extend(polygon_rectangles(list(zip(values[0::2], values[1::2]))))
        else:
            raise FormatError(f"{where}: {keyword} is not handled")
        index = end + 1
    return index


# Geometry

def polygon_rectangles(polygon):
    """A rectilinear polygon as horizontal slabs."""
    edges = []
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif y0 != y1:
            raise FormatError("polygon is not rectilinear")
    heights = sorted({y for _, y in polygon})
    rects = []
    for bottom, top in zip(heights, heights[1:]):
        crossings = sorted(x for x, low, high in edges if low <= bottom and top <= high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, bottom, right, top))
    return rects


def coverage_faults(rects, outline):
    """Grid cells between all edges where the rectangles and the outline differ."""
    xs = sorted({value for rect in rects + outline for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects + outline for value in (rect[1], rect[3])})

    def covered(shapes, x, y):
        return any(left <= x < right and bottom <= y < top for left, bottom, right, top in shapes)

    faults = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            inside = covered(outline, x0, y0)
            blocked = covered(rects, x0, y0)
            if inside != blocked:
                faults.append(("open" if inside else "outside", x0, y0, x1, y1))
    return faults


# Pins by edge

def edge_of(rect, die_edges, reach=0):
    """The die edge that a pin shape touches, or stops short of by at most reach."""
    layer, x1, y1, x2, y2 = rect
    for name, (ex1, ey1, ex2, ey2) in die_edges.items():
        if ex1 == ex2 and ey1 <= y1 and y2 <= ey2 and (0 <= ex1 - x2 <= reach or 0 <= x1 - ex1 <= reach):
            return name
        if ey1 == ey2 and ex1 <= x1 and x2 <= ex2 and (0 <= ey1 - y2 <= reach or 0 <= y1 - ey1 <= reach):
            return name
    return None


def access_channels(pins, die_edges, reach, spacing):
    """By layer, the channels that the abstract must leave open from each pin
    that stops short of a die edge to that edge."""
    channels = defaultdict(list)
    for pin in pins.values():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            for ex1, ey1, ex2, ey2 in die_edges.values():
                if ey1 == ey2 and ex1 <= x1 and x2 <= ex2 and 0 < ey1 - y2 <= reach:
                    channels[layer].append((x1 - spacing, y1, x2 + spacing, ey1))
                elif ey1 == ey2 and ex1 <= x1 and x2 <= ex2 and 0 < y1 - ey1 <= reach:
                    channels[layer].append((x1 - spacing, ey1, x2 + spacing, y2))
                elif ex1 == ex2 and ey1 <= y1 and y2 <= ey2 and 0 < ex1 - x2 <= reach:
                    channels[layer].append((x1, y1 - spacing, ex1, y2 + spacing))
                elif ex1 == ex2 and ey1 <= y1 and y2 <= ey2 and 0 < x1 - ex1 <= reach:
                    channels[layer].append((ex1, y1 - spacing, x2, y2 + spacing))
    return channels


def subtract(rect, hole):
    left, bottom, right, top = rect
    hl, hb, hr, ht = max(hole[0], left), max(hole[1], bottom), min(hole[2], right), min(hole[3], top)
    if hl >= hr or hb >= ht:
        return [rect]
    parts = [(left, bottom, right, hb), (left, ht, right, top), (left, hb, hl, ht), (hr, hb, right, ht)]
    return [part for part in parts if part[0] < part[2] and part[1] < part[3]]


def die_edge_names(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    edges = {}
    for index, (x0, y0) in enumerate(die):
        x1, y1 = die[(index + 1) % len(die)]
        if x0 == x1:
            name = "west" if x0 == left else "east" if x0 == right else "notch west"
        else:
            name = "south" if y0 == bottom else "north" if y0 == top else "notch south"
        edges[name] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    return edges


def bus_ranges(names):
    buses = defaultdict(list)
    singles = []
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    parts = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        if bits == list(range(bits[0], bits[-1] + 1)):
            parts.append(f"{bus}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{bus}[{bits[0]}]")
        else:
            parts.append(f"{bus}[{','.join(map(str, bits))}]")
    return parts + sorted(singles)


def pin_table(units, die, pins, reach):
    """Signal ports grouped by bus, with their edge, layer, span and shape."""
    edges = die_edge_names(die)
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        places = {(edge_of(shape, edges, reach), shape[0]) for shape in pin["shapes"]}
        if len(places) != 1 or None in next(iter(places)):
            raise FormatError(f"pin {name} is not on one die edge")
        edge, layer = next(iter(places))
        bus = re.sub(r"\[\d+\]$", "", name)
        groups[(edge, layer, bus)].append((name, pin))
    rows = []
    for (edge, layer, bus), members in groups.items():
        along = 0 if edge in ("south", "north", "notch south") else 1
        shapes = [shape for _, pin in members for shape in pin["shapes"]]
        positions = [(shape[1 + along] + shape[3 + along]) / 2 / units for shape in shapes]
        size = {(shape[3 + along] - shape[1 + along], shape[4 - along] - shape[2 - along]) for shape in shapes}
        rows.append((edge, layer, bus_ranges([name for name, _ in members])[0], len(members),
                     min(positions), max(positions),
                     ", ".join(f"{width / units:g} x {depth / units:g}" for width, depth in sorted(size))))
    rows.sort(key=lambda row: (row[0], row[4]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", help="the block's abstract")
    parser.add_argument("--tech", help="technology LEF, whose routing layers must all be blocked")
    parser.add_argument("--macro", default="fife_mf")
    parser.add_argument("--pin-table", action="store_true", help="print the signal pins by edge and layer")
    parser.add_argument("--access-reach", type=float, default=0.2,
                        help="largest gap, in um, between a pin and its die edge")
    parser.add_argument("--access-spacing", type=float, default=0.0,
                        help="blockage kept clear on either side of a pin's access channel, in um")
    parser.add_argument("--open-layer", action="append", default=[],
                        help="routing layer that the abstract must leave open and the DEF must not draw on")
    args = parser.parse_args()

    try:
        units, die, def_pins = read_def(args.def_path)
        if args.pin_table:
            for row in pin_table(units, die, def_pins, round(args.access_reach * units)):
                print("{}\t{}\t{}\t{}\t{:.3f}\t{:.3f}\t{}".format(*row))
            return
        if not args.lef or not args.tech:
            parser.error("--lef and --tech are needed for the check")
        macro = read_macro(args.lef, args.macro, units)
        routing_layers = []
        tokens = lef_tokens(args.tech)
        for index in range(len(tokens) - 3):
            if tokens[index] == "LAYER" and tokens[index + 2] == "TYPE" and tokens[index + 3] == "ROUTING":
                routing_layers.append(tokens[index + 1])
        open_uses = []
        if args.open_layer:
            open_uses = def_layer_uses(args.def_path, args.open_layer, lef_vias_on(args.tech, args.open_layer))
    except (FormatError, OSError, ValueError, IndexError) as error:
        print(f"abstract check: FAIL, {error}")
        sys.exit(1)

    faults = []

    # Outline
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    if (min(xs), min(ys)) != (0, 0) or macro["origin"] != (0, 0):
        faults.append(f"die corner {min(xs), min(ys)} and ORIGIN {macro['origin']} must both be 0 0")
    box = (max(xs) - min(xs), max(ys) - min(ys))
    if macro["size"] != box:
        faults.append(f"SIZE {macro['size']} differs from the die box {box}")
    outline = polygon_rectangles(die)

    # Blockages
    if not routing_layers:
        faults.append("no routing layer in the technology LEF")
    for layer in routing_layers:
        if layer not in macro["obs"] and layer not in args.open_layer:
            faults.append(f"no blockage on routing layer {layer}")
    channels = access_channels(def_pins, die_edge_names(die), round(args.access_reach * units),
                               round(args.access_spacing * units))
    for layer, rects in sorted(macro["obs"].items()):
        if layer in args.open_layer:
            continue
        expected = outline
        for hole in channels.get(layer, []):
            expected = [part for rect in expected for part in subtract(rect, hole)]
        for kind, x0, y0, x1, y1 in coverage_faults(rects, expected)[:5]:
            where = f"({x0 / units:g} {y0 / units:g}) to ({x1 / units:g} {y1 / units:g})"
            if kind == "open":
                faults.append(f"{layer}: die area {where} not blocked")
            else:
                faults.append(f"{layer}: blockage {where} outside the die outline")

    # Open layers
    # The parent's grid comes down through these onto the block's supply pins,
    # so the abstract must not block them and the block must draw nothing there.
    for layer in args.open_layer:
        if layer not in routing_layers:
            faults.append(f"open layer {layer} is not a routing layer of the technology LEF")
        if layer in macro["obs"]:
            faults.append(f"{layer}: blocked by {len(macro['obs'][layer])} rectangles, but must be left open")
    if open_uses:
        shown = ", ".join(f"{section} {name}" for section, name in open_uses[:3])
        faults.append(f"the DEF draws on {' '.join(args.open_layer)} in {len(open_uses)} lines, first in {shown}")

    # Pins
    for name in sorted(set(def_pins) - set(macro["pins"])):
        faults.append(f"pin {name} is in the DEF but not in the abstract")
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        faults.append(f"pin {name} is in the abstract but not in the DEF")
    for name in sorted(set(def_pins) & set(macro["pins"])):
        want, have = def_pins[name], macro["pins"][name]
        for key in ("direction", "use"):
            if want[key] != have[key]:
                faults.append(f"pin {name}: {key} {have[key]} in the abstract, {want[key]} in the DEF")
        if want["shapes"] != have["shapes"]:
            faults.append(f"pin {name}: shapes differ, abstract {sorted(have['shapes'])[:2]}, "
                          f"DEF {sorted(want['shapes'])[:2]}")
        for layer, *rect in have["shapes"]:
            if any(kind == "outside" for kind, *_ in coverage_faults([tuple(rect)], outline)):
                faults.append(f"pin {name}: shape on {layer} leaves the die outline")

    blocked = len(macro["obs"])
    print(f"abstract check: {len(macro['pins'])} pins, {blocked} blocked layers, "
          f"open layers {' '.join(args.open_layer) or 'none'}, "
          f"die polygon of {len(die)} vertices as {len(outline)} rectangles")
    for fault in faults[:40]:
        print(f"abstract check: {fault}")
    if faults:
        print(f"abstract check: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("abstract check: PASS")


if __name__ == "__main__":
    main()
