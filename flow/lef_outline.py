#!/usr/bin/env python3
"""Cut the abstract's blockages down to the die outline.

The abstract writer blocks each layer over the whole bounding box, notch
included, so the parser could not be placed or routed in the notch. Every
blockage rectangle that covers the whole box is replaced by the rectangles of
the die polygon that the DEF gives, and any other blockage is clipped to them.
Coordinates are written on the DEF's grid, so the rectangles meet the DEF's
die edges exactly.

A pin that stops short of the die edge (the match pins at the notch) gets an
access channel through its layer's blockage, from the pin to the edge and a
spacing wider than the pin on either side, so that a parent can reach it.

A layer named with --open-layer loses its blockage altogether. The block draws
nothing on Pad, and the parent's grid comes down through Pad and V9 onto the
M9 supply pins, so Pad is left open over the whole L.
"""

import argparse
import re
import sys


def die_polygon(def_path):
    units = None
    points = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if line.startswith("COMPONENTS"):
                break
    if units is None or points is None:
        sys.exit("lef outline: no UNITS or DIEAREA in " + def_path)
    if len(points) < 4:
        sys.exit("lef outline: DIEAREA is not a polygon")
    return units, points


def rectangles(polygon):
    # Horizontal slabs between the vertex heights, each cut where a vertical
    # edge crosses it, then slabs with equal spans merged upwards
    edges = []
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif y0 != y1:
            sys.exit("lef outline: the die polygon is not rectilinear")
    heights = sorted({y for _, y in polygon})
    slabs = []
    for bottom, top in zip(heights, heights[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        if len(crossings) % 2:
            sys.exit("lef outline: open polygon")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            slabs.append([left, bottom, right, top])
    merged = []
    for slab in slabs:
        for rect in merged:
            if rect[0] == slab[0] and rect[2] == slab[2] and rect[3] == slab[1]:
                rect[3] = slab[3]
                break
        else:
            merged.append(slab)
    return merged


def subtract(rect, hole):
    """The parts of rect outside hole, as rectangles."""
    left, bottom, right, top = rect
    hl, hb, hr, ht = max(hole[0], left), max(hole[1], bottom), min(hole[2], right), min(hole[3], top)
    if hl >= hr or hb >= ht:
        return [rect]
    parts = [(left, bottom, right, hb), (left, ht, right, top), (left, hb, hl, ht), (hr, hb, right, ht)]
    return [part for part in parts if part[0] < part[2] and part[1] < part[3]]


def access_channels(pin_rects, polygon, reach, spacing):
    """Channels from pins that stop short of a die edge to that edge, by layer."""
    edges = []
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        edges.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    channels = {}
    for layer, left, bottom, right, top in pin_rects:
        for ex0, ey0, ex1, ey1 in edges:
            if ey0 == ey1 and ex0 <= left and right <= ex1:
                if any(value == ey0 for value in (bottom, top)):
                    break
                if 0 < ey0 - top <= reach:
                    channels.setdefault(layer, []).append((left - spacing, bottom, right + spacing, ey0))
                    break
                if 0 < bottom - ey0 <= reach:
                    channels.setdefault(layer, []).append((left - spacing, ey0, right + spacing, top))
                    break
            if ex0 == ex1 and ey0 <= bottom and top <= ey1:
                if any(value == ex0 for value in (left, right)):
                    break
                if 0 < ex0 - right <= reach:
                    channels.setdefault(layer, []).append((left, bottom - spacing, ex0, top + spacing))
                    break
                if 0 < left - ex0 <= reach:
                    channels.setdefault(layer, []).append((ex0, bottom - spacing, right, top + spacing))
                    break
    return channels


def clip(rect, piece):
    left, bottom = max(rect[0], piece[0]), max(rect[1], piece[1])
    right, top = min(rect[2], piece[2]), min(rect[3], piece[3])
    return (left, bottom, right, top) if left < right and bottom < top else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--access-reach", type=float, default=0.2,
                        help="largest gap, in um, between a pin and the die edge that gets a channel")
    parser.add_argument("--access-spacing", type=float, required=True,
                        help="blockage kept clear on either side of a channel, in um")
    parser.add_argument("--open-layer", action="append", default=[],
                        help="layer whose blockage is left out, may be given more than once")
    args = parser.parse_args()

    units, polygon = die_polygon(args.def_path)
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    box = (min(xs), min(ys), max(xs), max(ys))
    pieces = rectangles(polygon)
    digits = len(str(units))

    def micron(value):
        text = f"{value / units:.{digits}f}"
        return text.rstrip("0").rstrip(".") if "." in text else text

    def rect_line(indent, rect):
        return f"{indent}RECT {' '.join(micron(value) for value in rect)} ;\n"

    # Pin shapes, for the access channels
    pin_rects = []
    layer = None
    in_pin = False
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                in_pin = True
            elif words[:1] == ["OBS"]:
                in_pin = False
            elif in_pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif in_pin and words[:1] == ["RECT"]:
                pin_rects.append((layer, *(round(float(value) * units) for value in words[1:5])))
    channels = access_channels(pin_rects, polygon, round(args.access_reach * units),
                               round(args.access_spacing * units))

    def cut(rects, layer):
        for hole in channels.get(layer, []):
            rects = [part for rect in rects for part in subtract(rect, hole)]
        return rects

    replaced = 0
    clipped = 0
    opened = set()
    in_obs = False
    layer = None
    lines = []
    with open(args.lef) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped == "OBS":
                in_obs = True
            elif in_obs and stripped == "END":
                in_obs = False
            if in_obs and stripped.split()[:1] == ["LAYER"]:
                layer = stripped.split()[1]
            if in_obs and layer in args.open_layer:
                opened.add(layer)
                continue
            match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if in_obs and match:
                values = tuple(round(float(value) * units) for value in match.group(2, 3, 4, 5))
                if values == box:
                    lines.extend(rect_line(match.group(1), piece) for piece in cut(pieces, layer))
                    replaced += 1
                    continue
                parts = [clip(values, piece) for piece in pieces]
                parts = cut([part for part in parts if part], layer)
                if parts != [values]:
                    lines.extend(rect_line(match.group(1), part) for part in parts)
                    clipped += 1
                    continue
            elif in_obs and stripped.split()[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
                sys.exit(f"lef outline: {stripped.split()[0]} blockages are not handled")
            lines.append(line)

    if replaced == 0:
        sys.exit("lef outline: no blockage covers the whole box, nothing to cut")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"lef outline: {replaced} blockages cut to {len(pieces)} rectangles of the die, {clipped} clipped, "
          f"{sum(len(holes) for holes in channels.values())} pin access channels, "
          f"left open: {' '.join(sorted(opened)) or 'none'}")


if __name__ == "__main__":
    main()
