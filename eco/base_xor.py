#!/usr/bin/env python3
"""Compare the base layers and the cell placements of two layouts, DEF or GDS."""

import argparse
import os
import re
import sys

import klayout.db as kdb

# GDS numbers of the layers that a metal-only change may alter (M2 to M9, V1 to V9)
UPPER_GDS_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
BASE_DEF_LAYERS = {"M1", "V0"}


def kit_lefs(platform):
    lef = os.path.join(platform, "lef")
    files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += [os.path.join(lef, f"{macro}.lef") for macro in ("fakeram7_2048x39", "fakeram_256x128", "fakeram7_64x256")]
    return files


def read_layout(path, platform):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    if path.endswith(".def"):
        # The cells come in empty, so a via that lands elsewhere on a pin is a
        # difference in a DEF, while in the GDS it merges with the pin.
        config = kdb.LEFDEFReaderConfiguration()
        config.lef_files = kit_lefs(platform)
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def is_base_layer(info, is_def):
    if is_def:
        return info.name.split(".")[0] in BASE_DEF_LAYERS
    return info.layer not in UPPER_GDS_LAYERS


def base_layers(layout, is_def):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if is_base_layer(info, is_def):
            layers[info.name if is_def else (info.layer, info.datatype)] = index
    return layers


# Cell placements
# A DEF gives them in COMPONENTS, read as text since the layout reader makes
# one cell variant per master and orientation.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def def_placements(path):
    placements = {}
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line.strip() + " "
            if line.rstrip().endswith(";"):
                match = COMPONENT.match(entry)
                if match:
                    name, master, x, y, orient = match.groups()
                    placements[name] = (master, int(x), int(y), orient)
                else:
                    placements[entry.split()[1]] = ("unplaced",)
                entry = ""
    return placements


def gds_placements(layout):
    placements = {}
    top = layout.top_cell()
    for inst in top.each_inst():
        # Routing vias are cells of their own in the GDS, and may change. Their
        # M1 and V0 shapes are compared with the layers below.
        if inst.cell.name.upper().startswith("VIA"):
            continue
        key = f"{inst.cell.name}@{inst.trans}"
        placements[key] = placements.get(key, 0) + 1
    return placements


def compare_placements(base, changed, limit):
    problems = []
    for name in sorted(set(base) | set(changed)):
        if base.get(name) != changed.get(name):
            problems.append(f"cell {name}: {base.get(name, 'absent')} -> {changed.get(name, 'absent')}")
    for line in problems[:limit]:
        print("  " + line)
    return len(problems)


def compare_layers(base, changed, is_def, limit):
    base_map = base_layers(base, is_def)
    changed_map = base_layers(changed, is_def)
    differences = 0
    # Deep regions keep the cell hierarchy, which a flat GDS of every cell
    # layer would not fit in memory without.
    store = kdb.DeepShapeStore()
    for key in sorted(set(base_map) | set(changed_map), key=str):
        regions = []
        for layout, layers in ((base, base_map), (changed, changed_map)):
            region = kdb.Region()
            if key in layers:
                region = kdb.Region(layout.top_cell().begin_shapes_rec(layers[key]), store)
            regions.append(region)
        xor = (regions[0] ^ regions[1]).flatten()
        print(f"layer {key}: {regions[0].count()} and {regions[1].count()} shapes, {xor.count()} differ")
        for polygon in list(xor.each())[:limit]:
            box = polygon.bbox()
            scale = base.dbu
            print(f"  at ({box.left * scale:.3f} {box.bottom * scale:.3f}) - ({box.right * scale:.3f} {box.top * scale:.3f})")
        differences += xor.count()
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--show", type=int, default=10, help="differences printed for each kind")
    args = parser.parse_args()

    is_def = args.base.endswith(".def")
    if is_def != args.changed.endswith(".def"):
        sys.exit("base_xor: both files must be DEF, or both GDS")

    base = read_layout(args.base, args.platform)
    changed = read_layout(args.changed, args.platform)
    if is_def:
        moved = compare_placements(def_placements(args.base), def_placements(args.changed), args.show)
    else:
        moved = compare_placements(gds_placements(base), gds_placements(changed), args.show)
    print(f"placements: {moved} differ")
    differences = compare_layers(base, changed, is_def, args.show)

    if moved or differences:
        print(f"base_xor: FAIL, {moved} placements and {differences} shapes differ")
        sys.exit(1)
    print("base_xor: PASS")


if __name__ == "__main__":
    main()
