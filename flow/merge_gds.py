"""Stream the final DEF to GDS with the kit's cell layouts."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="fakeram*", help="cells that may have no layout (glob)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by the full list given here. Otherwise the vias drop out with
    # only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # Cell abstracts from the LEF are emptied and filled from the kit's GDS.
    # The DEF's own vias stay as they are.
    placed = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            placed[cell.name] = cell

    filled = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = placed.get(source.name)
            if target is not None and source.name not in filled:
                target.copy_tree(source)
                filled.add(source.name)
        print(f"read {path}: {len(filled)} cells filled so far")

    missing = sorted(name for name in placed if name not in filled)
    allowed = [name for name in missing if fnmatch.fnmatchcase(name, args.allow_empty)]
    refused = [name for name in missing if name not in allowed]
    for name in allowed:
        print(f"no layout for {name}: kept as an empty cell")
    if refused:
        print("cells without a layout: " + " ".join(refused), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: {len(filled)} cell layouts, {len(allowed)} empty cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
