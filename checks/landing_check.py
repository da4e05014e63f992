#!/usr/bin/env python3
"""Spare landings of a routed DEF: one VIA12 with its M2 patch on every free
spare pin, on the right net, staggered clear of the other landings."""

import argparse
import bisect
import re
import sys
from collections import defaultdict

PATCH = (-21, -9, 21, 9)
STAGGER_REACH = 100
STAGGER_TRACKS = 2
TRACK_PITCH = 36
GATE = re.compile(r"^spare_(\d+)_\d+_\d+$")


def read_lef(paths):
    """Macro sizes and the signal pins that have M1 shapes only."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0, 0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": [], "layers": set()}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
                pin["layers"].add(layer)
            elif pin is not None and words[0] == "RECT" and layer == "M1":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    return macros


def placed_rects(rects, size, x, y, orient):
    width, height = size
    out = []
    for x1, y1, x2, y2 in rects:
        if orient in ("FN", "S"):
            x1, x2 = width - x2, width - x1
        if orient in ("FS", "S"):
            y1, y2 = height - y2, height - y1
        out.append((round(x + x1 * 1000), round(y + y1 * 1000), round(x + x2 * 1000), round(y + y2 * 1000)))
    return out


def read_def(path):
    text = open(path).read()
    components = {}
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text[start:end]):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)

    pins = {}
    vias = defaultdict(list)
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    for block in text[start:end].split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        net = head.group(1)
        wiring = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b", block)
        routed = wiring.start() if wiring else -1
        connections = block if routed < 0 else block[:routed]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            pins[(inst, pin)] = net
        if routed < 0:
            continue
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", block[routed:])[1:]:
            tokens = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\(([^)]*)\)|\b(VIA\w+|via\w+)\b",
                                segment)
            last = None
            pending = None
            for px, py, rect, via in tokens:
                if px:
                    last = (last[0] if px == "*" else int(px), last[1] if py == "*" else int(py))
                    pending = None
                elif via:
                    pending = None
                    if via == "VIA12":
                        pending = [net, last, False]
                        vias[last].append(pending)
                elif rect and pending is not None:
                    pending[2] = tuple(int(value) for value in rect.split()) == PATCH
    return components, pins, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    components, pins, vias = read_def(args.def_file)
    via_points = sorted(vias)
    pin_count = defaultdict(int)
    for net in pins.values():
        pin_count[net] += 1

    faults = defaultdict(list)
    landings = defaultdict(list)
    outputs = inputs = 0
    for name, (master, x, y, orient) in sorted(components.items()):
        found = GATE.match(name)
        if not found:
            continue
        cluster = found.group(1)
        if master not in macros:
            faults["unknown cell"].append(f"{name} ({master})")
            continue
        for pin_name, pin in macros[master]["pins"].items():
            if pin["use"] != "SIGNAL" or pin["direction"] not in ("INPUT", "OUTPUT") or pin["layers"] != {"M1"}:
                continue
            net = pins.get((name, pin_name))
            where = f"{name}/{pin_name}"
            if pin["direction"] == "INPUT":
                inputs += 1
                if net is None or not net.startswith(f"spare_{cluster}_tie"):
                    faults["input off its tie net"].append(f"{where} on {net}")
                    continue
            else:
                outputs += 1
                if net != f"{name}_{pin_name}" or pin_count[net] != 1:
                    faults["output not on a net of its own"].append(f"{where} on {net}")
                    continue
            rects = placed_rects(pin["rects"], macros[master]["size"], x, y, orient)
            on_pin = []
            seen = set()
            for rx1, ry1, rx2, ry2 in rects:
                for point in via_points[bisect.bisect_left(via_points, (rx1, ry1)):]:
                    if point[0] > rx2:
                        break
                    if ry1 <= point[1] <= ry2 and point not in seen:
                        seen.add(point)
                        on_pin.extend(vias[point])
            own = [entry for entry in on_pin if entry[0] == net]
            other = [entry for entry in on_pin if entry[0] != net]
            if other:
                faults["VIA12 of another net on the pin"].append(f"{where}: {other[0][0]}")
            if len(own) != 1:
                faults["not exactly one VIA12 of its net"].append(f"{where}: {len(own)}")
                continue
            if not own[0][2]:
                faults["VIA12 without its landing patch"].append(where)
            landings[cluster].append((own[0][1], where))

    close = []
    for cluster, points in landings.items():
        points.sort()
        for i, ((x, y), where) in enumerate(points):
            for (ox, oy), other in points[i + 1:]:
                if ox - x >= STAGGER_REACH:
                    break
                if abs(oy - y) < STAGGER_TRACKS * TRACK_PITCH:
                    close.append(f"{where} and {other}")
    if close:
        faults[f"landings within {STAGGER_REACH} nm less than {STAGGER_TRACKS} tracks apart"] = close

    total = sum(len(points) for points in landings.values())
    print(f"landings of {args.def_file}")
    print(f"clusters {len(landings)}, inputs {inputs}, outputs {outputs}, landed {total}")
    print(f"M2 taken by the patches {total * (PATCH[2] - PATCH[0]) / 1000.0:.1f} um")
    for kind, items in faults.items():
        print(f"{kind}: {len(items)}, such as {'; '.join(items[:3])}")
    if inputs + outputs == 0:
        print("landing check: FAIL, no spare pins found")
        return 1
    print("landing check: PASS" if not faults else f"landing check: FAIL, {len(faults)} kinds of fault")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
