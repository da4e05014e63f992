#!/usr/bin/env python3
"""Cut the abstract's blockages down to the die outline.

The abstract writer blocks each layer over the whole bounding box, notch
included, so the parser could not be placed or routed in the notch. Every
blockage rectangle that covers the whole box is replaced by the rectangles of
the die polygon that the DEF gives. Any other blockage is kept as written.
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
    return [(x / units, y / units) for x, y in points]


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    polygon = die_polygon(args.def_path)
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    box = (min(xs), min(ys), max(xs), max(ys))
    pieces = rectangles(polygon)

    replaced = 0
    in_obs = False
    lines = []
    with open(args.lef) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped == "OBS":
                in_obs = True
            elif in_obs and stripped == "END":
                in_obs = False
            match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if in_obs and match:
                values = tuple(float(value) for value in match.group(2, 3, 4, 5))
                if all(abs(a - b) < 1e-3 for a, b in zip(values, box)):
                    for left, bottom, right, top in pieces:
                        lines.append(f"{match.group(1)}RECT {left:g} {bottom:g} {right:g} {top:g} ;\n")
                    replaced += 1
                    continue
            lines.append(line)

    if replaced == 0:
        sys.exit("lef outline: no blockage covers the whole box, nothing to cut")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"lef outline: {replaced} blockages cut to {len(pieces)} rectangles of the die")


if __name__ == "__main__":
    main()
