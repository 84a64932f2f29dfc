#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""
import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", default="", help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the technology file names its LEF relative to the DEF, so the paths are given here in full
    config.lef_files = args.lef
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.gds:
        library.read(path)

    macros = lef_macros(args.lef)
    black_box = re.compile(args.black_box) if args.black_box else None
    replaced = 0
    boxes = 0
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        if library.has_cell(cell.name):
            cell.clear()
            cell.copy_tree(library.cell(cell.name))
            replaced += 1
        elif black_box and black_box.fullmatch(cell.name):
            boxes += 1
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    layout.write(args.out)
    instances = sum(1 for _ in top.each_inst())
    print(f"merge: {instances} instances in {top.name}, {replaced} cells from their layouts, "
          f"{boxes} black boxes, written to {args.out}")


if __name__ == "__main__":
    main()
