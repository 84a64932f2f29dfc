#!/usr/bin/env python3
"""Hold the signal pins of a layout of rpe to the frozen pin file and to their port bands."""
import argparse
import fnmatch
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import SETTINGS, Layout, read_lef_sizes, read_settings  # noqa: E402

FROZEN = pathlib.Path(__file__).resolve().parent.parent / "floorplan" / "pins_release_1_1.def"


def read_pins(path):
    """Signal pins of a DEF as name -> (layer, x1, y1, x2, y2, status) in database units, and the die."""
    text = pathlib.Path(path).read_text()
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    section = re.search(r"^PINS (\d+) ;$(.*?)^END PINS$", text, re.M | re.S)
    if not die or not section:
        raise SystemExit("check_pins: %s has no DIEAREA or PINS section" % path)
    pins = {}
    entries = re.split(r"^\s+- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise SystemExit("check_pins: %s says %s pins and holds %d" % (path, section.group(1), len(entries)))
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(layers) != 1 or len(places) != 1 or places[0][3] != "N":
            raise SystemExit("check_pins: pin %s of %s is not one shape placed upright" % (name, path))
        layer, x1, y1, x2, y2 = layers[0]
        status, x, y, _ = places[0]
        x, y = int(x), int(y)
        pins[name] = (layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2))
    return die.group(1), pins


def bands(layout, settings, sizes):
    """Port bands of the floorplan as (pattern, edge, low, high) in um along the edge."""
    halo = float(settings["halo"])
    margin = 2 * halo
    row_gap = float(settings["row_gap"])
    macros = {name: c for name, c in layout.components.items() if c["master"].startswith("fake")}

    def extent(predicate):
        found = [(c["x"], c["x"] + sizes[c["master"]][0]) for name, c in macros.items() if predicate(name, c)]
        return min(low for low, _ in found), max(high for _, high in found)

    translation = lambda name, c: c["master"] == "fakeram_256x128" and name.startswith("u_xlate.")
    parking = lambda name, c: c["master"] == "fakeram_256x128" and not name.startswith("u_xlate.")
    keys_low = lambda name, c: c["master"] == "fakeram7_128x64" and c["y"] < TOLERANCE_UM
    faults = lambda name, c: c["master"] == "fakeram_256x64"

    key_height = sizes["fakeram7_128x64"][1]
    translation_height = sizes["fakeram_256x128"][1]
    translation_end = extent(translation)[1]
    key_end = extent(keys_low)[1]
    parking_start = extent(parking)[0]
    fault_end = extent(faults)[1]
    gap = (key_end + margin, parking_start - margin)
    return [
        ("s_axis_*", "west", 2 * key_height + row_gap + margin, layout.height - translation_height - margin),
        ("xlt_*", "north", translation_end + margin, fault_end - margin),
        ("cpl_*", "north", translation_end + margin, fault_end - margin),
        ("m_axi_*", "east", 0.0, layout.height),
        ("csr_*", "south") + gap,
        ("test_mode", "south") + gap,
        ("test_se", "south") + gap,
        ("test_trig_*", "south") + gap,
        ("test_s[io]*", "south", 0.0, layout.width),
        ("*_clk", "south", 0.0, layout.width),
        ("*_rst_n", "south", 0.0, layout.width),
    ]


TOLERANCE_UM = 0.002


def place_of(box, layout, units):
    """Edge of a pin shape and its centre along that edge, in um."""
    x1, y1, x2, y2 = (value / units for value in box[1:])
    if x1 < TOLERANCE_UM:
        return "west", (y1 + y2) / 2
    if x2 > layout.width - TOLERANCE_UM:
        return "east", (y1 + y2) / 2
    if y1 < TOLERANCE_UM:
        return "south", (x1 + x2) / 2
    if y2 > layout.height - TOLERANCE_UM:
        return "north", (x1 + x2) / 2
    return "inside", 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--frozen", default=str(FROZEN))
    parser.add_argument("--break", dest="damage", choices=["move", "band"],
                        help="move one pin by one track, or one ingress pin into the key cache wall, to see the checks fail")
    args = parser.parse_args()

    frozen_die, frozen = read_pins(args.frozen)
    die, pins = read_pins(args.def_file)
    layout = Layout(args.def_file)
    if args.damage == "move":
        name = sorted(pins)[0]
        layer, x1, y1, x2, y2 = pins[name]
        step = 48 if layer == "M4" else 0
        pins[name] = (layer, x1 + 48 - step, y1 + step, x2 + 48 - step, y2 + step)
    elif args.damage == "band":
        name = next(name for name in sorted(pins) if name.startswith("s_axis_"))
        layer, x1, y1, x2, y2 = pins[name]
        pins[name] = (layer, x1, 1000, x2, 1000 + y2 - y1)

    failures = 0
    moved = sorted(name for name in set(pins) | set(frozen) if pins.get(name) != frozen.get(name))
    problems = ["die %s, frozen %s" % (die, frozen_die)] if die != frozen_die else []
    problems += ["%s at %s, frozen at %s" % (name, pins.get(name, "nowhere"), frozen.get(name, "nowhere")) for name in moved]
    print("frozen   %s  %d signal pins against %s%s" % ("FAIL" if problems else "pass", len(pins), args.frozen,
                                                      "; %d differ, first %s" % (len(problems), problems[0]) if problems else ""))
    failures += bool(problems)

    settings = read_settings(SETTINGS)
    sizes = read_lef_sizes(pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    rules = bands(layout, settings, sizes)
    outside = []
    for name, box in sorted(pins.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        rule = next((rule for rule in rules if fnmatch.fnmatch(base, rule[0])), None)
        edge, along = place_of(box, layout, layout.units)
        if rule is None or edge != rule[1] or not rule[2] <= along <= rule[3]:
            outside.append("%s on %s at %.3f um" % (name, edge, along))
    print("bands    %s  %d signal pins in their port bands%s" % ("FAIL" if outside else "pass", len(pins) - len(outside),
                                                               "; %d outside, first %s" % (len(outside), outside[0]) if outside else ""))
    failures += bool(outside)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
