"""Draw the final layout's floorplan: macros by unit, port bands, guides, spare cells and the placed cells."""
import argparse
import pathlib
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

# layer, fill colour, frame colour, dither pattern, label
GROUPS = {
    "cells": (1, 0xb8b8b8, 0xb8b8b8, 1, None),
    "translation cache": (2, 0x2b6cb0, 0x1a4480, 0, "translation cache"),
    "key cache": (3, 0x2f855a, 0x1c5c3c, 0, "key cache"),
    "parking buffer": (4, 0xc05621, 0x8a3b14, 0, "parking buffer"),
    "fault queue": (5, 0xb7791f, 0x7c5210, 0, "fault queue"),
    "crossing FIFO": (6, 0x9b2c2c, 0x641a1a, 0, "crossing FIFO"),
    "port band": (10, 0x805ad5, 0x553c9a, 5, None),
    "guide": (11, 0x319795, 0x1d6b69, 9, None),
    "controller": (12, 0xd53f8c, 0x97266d, 5, None),
    "spare": (13, 0xe53e3e, 0x9b1c1c, 0, None),
    "spare in use": (14, 0xfaf089, 0x000000, 0, None),
    "outline": (20, 0x000000, 0x000000, 1, None),
    "label": (30, 0x000000, 0x000000, 1, None),
}

UNITS = [
    (r"^u_xlate\.", "translation cache"),
    (r"^u_key_check\.", "key cache"),
    (r"^u_miss\.g_bank", "parking buffer"),
    (r"^u_miss\.u_queue", "fault queue"),
    (r"^u_cdc_fifo\.", "crossing FIFO"),
]

BANDS = {"ingress": "ingress", "agent": "agent", "host": "AXI master", "register": "register port"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    scale = 1000.0
    die = None
    regions = {}
    components = []
    section = None
    region_line = re.compile(r"^\s*-\s+(\S+)\s+(.*);")
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [(int(x), int(y)) for x, y in point.findall(line)]
                die = (corners[0], corners[-1])
            elif line.startswith("REGIONS"):
                section = "regions"
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END "):
                section = None
            elif section == "regions":
                match = region_line.match(line)
                if match:
                    corners = [(int(x), int(y)) for x, y in point.findall(match.group(2))]
                    regions[match.group(1)] = [(corners[i], corners[i + 1]) for i in range(0, len(corners), 2)]
            elif section == "components":
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return scale, die, regions, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--used", help="a file naming the spare cells that a change uses, one a line")
    arguments = parser.parse_args()
    used = set()
    if arguments.used:
        used = set(pathlib.Path(arguments.used).read_text().split())
        if not used:
            raise SystemExit(f"{arguments.used} names no spare cell")

    sizes = lef_sizes(arguments.lef)
    scale, die, regions, components = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("rpe")
    layers = {name: layout.layer(entry[0], 0) for name, entry in GROUPS.items()}

    (x0, y0), (x1, y1) = die
    top.shapes(layers["outline"]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                  db.Point(x0, y1), db.Point(x0, y0)], int(scale * 0.6)))

    # placed cells and macros
    drawn = {name: 0 for name in GROUPS}
    unsized = set()
    spares = {}
    used_boxes = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            unsized.add(master)
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        group = "cells"
        for pattern, unit in UNITS:
            if re.match(pattern, name) and master.startswith("fake"):
                group = unit
        box = db.Box(x, y, x + int(round(width * scale)), y + int(round(height * scale)))
        top.shapes(layers[group]).insert(box)
        drawn[group] += 1
        spare = re.match(r"^spare_(\d+_\d+|revision)_", name)
        if spare:
            spares[spare.group(1)] = spares.get(spare.group(1), db.Box()) + box
        if name in used:
            used_boxes.append(box)
    if len(used_boxes) != len(used):
        raise SystemExit(f"{len(used)} spare cells named, {len(used_boxes)} placed")
    if unsized:
        raise SystemExit(f"no LEF size for {len(unsized)} masters, first {sorted(unsized)[0]}")
    if any(drawn[unit] == 0 for _, unit in UNITS):
        raise SystemExit(f"a unit has no macro: {drawn}")

    # port bands, delay line guides and the clock controllers' regions
    for name, boxes in regions.items():
        if name in BANDS:
            group = "port band"
        elif name.startswith("guide_"):
            group = "guide"
        else:
            group = "controller"
        for (bx0, by0), (bx1, by1) in boxes:
            top.shapes(layers[group]).insert(db.Box(bx0, by0, bx1, by1))

    # spare groups, each marked by a square of 3 um about its centre, since a group is one row high
    half = int(scale * 1.5)
    for box in spares.values():
        centre = box.center()
        top.shapes(layers["spare"]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # spare cells in use, each a square of 4 um about the cell with a dark frame
    half = int(scale * 2)
    for box in used_boxes:
        centre = box.center()
        top.shapes(layers["spare in use"]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # labels beside each unit's macros and each band
    text_size = int(scale * 6)
    labels = []
    for _, unit in UNITS:
        box = db.Region(top.shapes(layers[unit])).bbox()
        if box.width() < box.height() / 4:
            labels.append((GROUPS[unit][4], db.Point(box.left - int(scale * 2), box.center().y), db.HAlign.HAlignRight))
        else:
            labels.append((GROUPS[unit][4], box.center(), db.HAlign.HAlignCenter))
    for name, label in BANDS.items():
        if name not in regions:
            raise SystemExit(f"no region {name} in {arguments.def_file}")
        bx0 = min(box[0][0] for box in regions[name])
        by0 = min(box[0][1] for box in regions[name])
        bx1 = max(box[1][0] for box in regions[name])
        by1 = max(box[1][1] for box in regions[name])
        if bx1 >= x1:
            labels.append((label, db.Point(bx0 - int(scale * 2), (by0 + by1) // 2), db.HAlign.HAlignRight))
        else:
            labels.append((label, db.Point((bx0 + bx1) // 2, (by0 + by1) // 2), db.HAlign.HAlignCenter))
    for label, position, align in labels:
        text = db.Text(label, db.Trans(position), text_size, 0)
        text.halign = align
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(text)

    with tempfile.TemporaryDirectory() as folder:
        gds = pathlib.Path(folder) / "floorplan.gds"
        layout.write(str(gds))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-text-size", "6")
        view.set_config("text-font", "0")
        view.load_layout(str(gds), True)
        view.max_hier()
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            for name, (number, fill, frame, dither, _) in GROUPS.items():
                if node.source_layer == number:
                    node.fill_color = fill
                    node.frame_color = frame
                    node.dither_pattern = dither
                    node.width = 1
                    node.name = name
            iterator.next()
        view.zoom_box(db.DBox(-4, -4, (x1 - x0) / scale + 4, (y1 - y0) / scale + 4))
        height = int(arguments.width * ((y1 - y0) / scale + 8) / ((x1 - x0) / scale + 8))
        view.save_image(arguments.out, arguments.width, height)
    print(f"{arguments.out}: {sum(drawn.values())} cells and macros, {len(regions)} regions, {len(spares)} spare groups"
          + (f", {len(used_boxes)} spare cells in use" if used else ""))


if __name__ == "__main__":
    main()
