#!/usr/bin/env python3
"""Measure the utilization and the SLVT share of rpe against the requirements."""
import argparse
import json
import os
import pathlib
import re
import sys

# area and cell targets of the requirements: 63% starting utilization, and SLVT at most 28% of the cells
START_UTILIZATION = 0.63
SLVT_SHARE_LIMIT = 0.28

SETTINGS = pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
SLVT_SUFFIX = "_ASAP7_75t_SL"
CLOCK_TREE_PREFIXES = ("clkbuf", "clkload", "clknet", "cts")


class InputError(Exception):
    pass


def read_lef(folder):
    """Size and class of every macro in the platform's LEF files."""
    masters = {}
    files = sorted(folder.glob("*.lef"))
    if not files:
        raise InputError("no LEF files in %s" % folder)
    for lef in files:
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                masters[macro] = {"class": None, "area": None}
            elif macro and words[0] == "CLASS" and len(words) >= 2 and masters[macro]["class"] is None:
                masters[macro]["class"] = " ".join(words[1:])
            elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                masters[macro]["area"] = float(words[1]) * float(words[3])
            elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
    return masters


def read_def(path, damage=None):
    """Die area and components of a DEF, each component as its name, master and source."""
    if not path.is_file():
        raise InputError("%s is missing" % path)
    units = None
    die = None
    declared = None
    components = []
    entry = ""
    inside = False
    with open(path) as text:
        for line in text:
            if inside:
                if line.startswith("END COMPONENTS"):
                    inside = False
                    break
                entry += line
                while ";" in entry:
                    item, entry = entry.split(";", 1)
                    words = item.split()
                    if not words:
                        continue
                    if words[0] != "-" or len(words) < 3:
                        raise InputError("%s: component entry '%s' cannot be read" % (path, item.strip()[:80]))
                    source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
                    placed = any(word in ("PLACED", "FIXED", "COVER", "FIRM") for word in words)
                    components.append({"name": words[1].replace("\\", ""), "master": words[2],
                                       "source": source, "placed": placed})
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise InputError("%s: the die is not a rectangle: %s" % (path, line.strip()))
                die = points
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
    if units is None or die is None:
        raise InputError("%s: no UNITS or DIEAREA" % path)
    if declared is None or inside:
        raise InputError("%s: no complete COMPONENTS section" % path)
    if declared != len(components):
        raise InputError("%s: %d components declared, %d read" % (path, declared, len(components)))
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return {"width": width, "height": height, "components": components}


def read_netlist(path, masters):
    """Masters of the cell instances in a flat synthesized netlist."""
    if not path.is_file():
        raise InputError("%s is missing" % path)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    modules = 0
    for line in open(path):
        if line.startswith("module "):
            modules += 1
        found = pattern.match(line)
        if found and found.group(1) in masters:
            instances.append({"name": found.group(2).lstrip("\\"), "master": found.group(1),
                              "source": "NETLIST", "placed": True})
    if modules != 1:
        raise InputError("%s: %d modules, expected one flat module" % (path, modules))
    if not instances:
        raise InputError("%s: no cell instances of known masters" % path)
    return instances


def classify(instance, masters):
    master = masters.get(instance["master"])
    if master is None or master["area"] is None or master["class"] is None:
        raise InputError("master %s of %s is not in the LEF" % (instance["master"], instance["name"]))
    kind = master["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE SPACER":
        return "filler"
    if kind == "CORE WELLTAP":
        return "tap"
    if not kind.startswith("CORE"):
        raise InputError("master %s has class %s" % (instance["master"], kind))
    if instance["name"].startswith(CLOCK_TREE_PREFIXES):
        return "clock"
    if instance["source"] == "TIMING":
        return "repair"
    return "logic"


def figures(instances, masters):
    counts = {}
    areas = {}
    slvt = {}
    for instance in instances:
        kind = classify(instance, masters)
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + masters[instance["master"]]["area"]
        if instance["master"].endswith(SLVT_SUFFIX):
            slvt[kind] = slvt.get(kind, 0) + 1
    return counts, areas, slvt


def summary(label, counts, areas, slvt, core, lines):
    standard = ("logic", "repair", "clock", "tap")
    cell_area = sum(areas.get(kind, 0.0) for kind in standard)
    macro_area = areas.get("macro", 0.0)
    utilization = (cell_area + macro_area) / core
    cells = sum(counts.get(kind, 0) for kind in ("logic", "repair", "clock"))
    slvt_cells = sum(slvt.get(kind, 0) for kind in ("logic", "repair", "clock"))
    share = slvt_cells / cells if cells else float("nan")
    without_clock = cells - counts.get("clock", 0)
    share_without_clock = (slvt_cells - slvt.get("clock", 0)) / without_clock if without_clock else float("nan")
    lines.append("%s" % label)
    for kind, name in (("logic", "netlist cells"), ("repair", "repair and hold buffers, tie cells"),
                       ("clock", "clock tree buffers"), ("tap", "tap cells"), ("macro", "macros"),
                       ("filler", "fillers and decaps (not counted)")):
        if counts.get(kind):
            lines.append("  %-38s %8d  %10.1f um2  %6d SLVT" % (name, counts[kind], areas[kind], slvt.get(kind, 0)))
    lines.append("  utilization %.2f%% ((%.1f + %.1f) um2 over %.1f um2)" % (100 * utilization, cell_area, macro_area, core))
    lines.append("  SLVT %d of %d cells, %.2f%% (%.2f%% without the clock tree)"
                 % (slvt_cells, cells, 100 * share, 100 * share_without_clock))
    return utilization, share, cells, slvt_cells


def damage_def(source, target, kind):
    """Write a scratch copy of a DEF that the check must refuse."""
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(source) as text, open(target, "w") as out:
        inside = False
        swapped = 0
        for line in text:
            if kind == "slvt":
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    inside = False
                # every other LVT cell becomes its SLVT twin, about half of the LVT cells
                elif inside and "_ASAP7_75t_L " in line and not line.lstrip().startswith(("- TAP", "- PHY", "- FILLER")):
                    swapped += 1
                    if swapped % 2:
                        line = line.replace("_ASAP7_75t_L ", SLVT_SUFFIX + " ", 1)
            elif kind == "utilization" and line.startswith("DIEAREA"):
                # the outline loses a tenth of its height, as if sized for a smaller netlist
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                points[3] = points[1] + (points[3] - points[1]) * 9 // 10
                line = "DIEAREA ( %d %d ) ( %d %d ) ;\n" % tuple(points)
            out.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=pathlib.Path, default=pathlib.Path("build/synth/rpe.v"))
    parser.add_argument("--floorplan", type=pathlib.Path, default=pathlib.Path("build/flow/1_floorplan.def"))
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="placed or routed DEF")
    parser.add_argument("--signoff-report", type=pathlib.Path, help="report.json of a sign-off run, for comparison")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the figures")
    parser.add_argument("--break", dest="damage", choices=["slvt", "utilization"],
                        help="check a scratch copy of the layout (slvt) or the floorplan (utilization)")
    parser.add_argument("--expect-failure", metavar="TEXT", nargs="+", help="pass only if failures name every TEXT")
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        settings = SETTINGS.read_text()
        found = re.search(r"^set width_step ([\d.]+)", settings, re.M)
        if not found:
            raise InputError("%s gives no width_step" % SETTINGS)
        width_step = float(found.group(1))
        masters = read_lef(pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef")

        # a damaged run keeps its scratch copy and its figures apart from the real ones
        out = args.out / "damaged" if args.damage else args.out
        floorplan_path = args.floorplan
        layout_path = args.layout
        if args.damage == "utilization":
            floorplan_path = out / args.floorplan.name
            damage_def(args.floorplan, floorplan_path, "utilization")
        if args.damage == "slvt":
            layout_path = out / args.layout.name
            damage_def(args.layout, layout_path, "slvt")

        floorplan = read_def(floorplan_path)
        core = floorplan["width"] * floorplan["height"]
        netlist = read_netlist(args.netlist, masters)
        layout = read_def(layout_path)
        final_core = layout["width"] * layout["height"]
    except (InputError, KeyError, OSError, ValueError) as error:
        print("layout figures: %s" % error)
        return 1

    lines.append("Utilization is the LEF area of every standard cell, taps, clock tree and repair buffers")
    lines.append("included and fillers and decaps left out, plus the macros' LEF area, over the core. The")
    lines.append("core is the die rectangle, which the floorplan makes the same. Sign-off's utilisation_pct")
    lines.append("counts cells, taps and macros over the core in the same way. The SLVT share counts logic,")
    lines.append("repair and clock tree cells, and leaves out taps, fillers, decaps and the memories.")
    lines.append("")

    try:
        counts, areas, slvt = figures(netlist, masters)
        start, start_share, _, _ = summary("synthesized netlist %s over the core of %s (%.2f x %.2f um)"
                                           % (args.netlist, floorplan_path, floorplan["width"], floorplan["height"]),
                                           counts, areas, slvt, core, lines)
        counts, areas, slvt = figures(layout["components"], masters)
        final, share, cells, slvt_cells = summary("layout %s (%.2f x %.2f um)" % (layout_path, layout["width"], layout["height"]),
                                                  counts, areas, slvt, final_core, lines)
    except InputError as error:
        print("layout figures: %s" % error)
        return 1
    unplaced = sum(1 for component in layout["components"] if not component["placed"])

    # the outline is a whole number of width steps, so the core can miss the exact area by half a step
    # over its full height
    tolerance = START_UTILIZATION * (width_step / 2) / floorplan["width"]
    lines.append("")
    lines.append("starting utilization %.2f%%, target %.0f%% within %.2f points (half a width step of %.3f um)"
                 % (100 * start, 100 * START_UTILIZATION, 100 * tolerance, width_step))
    if abs(start - START_UTILIZATION) > tolerance:
        failures.append("starting utilization %.2f%% is not %.0f%% within %.2f points"
                        % (100 * start, 100 * START_UTILIZATION, 100 * tolerance))
    if abs(final_core - core) > 1e-6 * core:
        failures.append("the layout's core (%.1f um2) differs from the floorplan's (%.1f um2)" % (final_core, core))
    lines.append("final utilization %.2f%%%s" % (100 * final, ", %d components unplaced" % unplaced if unplaced else ""))
    if args.signoff_report:
        try:
            report = json.loads(args.signoff_report.read_text())
            signoff = report["figures"]["utilisation_pct"]
        except (OSError, ValueError, KeyError) as error:
            print("layout figures: no utilisation_pct in %s (%s)" % (args.signoff_report, error))
            return 1
        lines.append("sign-off's utilisation_pct %.2f%% (%s)" % (signoff, args.signoff_report))
    lines.append("SLVT share %.2f%%, limit %.0f%%" % (100 * share, 100 * SLVT_SHARE_LIMIT))
    if share > SLVT_SHARE_LIMIT:
        failures.append("SLVT share %.2f%% over %.0f%% (%d of %d cells)" % (100 * share, 100 * SLVT_SHARE_LIMIT, slvt_cells, cells))
    if start_share > SLVT_SHARE_LIMIT:
        failures.append("SLVT share of the netlist %.2f%% over %.0f%%" % (100 * start_share, 100 * SLVT_SHARE_LIMIT))

    lines.append("")
    lines.extend(failures or ["utilization and SLVT share within the targets"])
    text = "\n".join(lines) + "\n"
    out.mkdir(parents=True, exist_ok=True)
    (out / "layout_figures.txt").write_text(text)
    with open(out / "layout_figures.tsv", "w") as tsv:
        tsv.write("figure\tvalue\tlimit\n")
        tsv.write("start_utilization_pct\t%.2f\t%.0f +- %.2f\n" % (100 * start, 100 * START_UTILIZATION, 100 * tolerance))
        tsv.write("final_utilization_pct\t%.2f\t-\n" % (100 * final))
        tsv.write("slvt_share_pct\t%.2f\t%.0f\n" % (100 * share, 100 * SLVT_SHARE_LIMIT))
        tsv.write("slvt_cells\t%d\t-\n" % slvt_cells)
        tsv.write("cells\t%d\t-\n" % cells)
    sys.stdout.write(text)
    if args.expect_failure:
        seen = [expected for expected in args.expect_failure if any(expected in failure for failure in failures)]
        for expected in args.expect_failure:
            print("expected failure '%s' %s" % (expected, "seen" if expected in seen else "not seen"))
        return 0 if len(seen) == len(args.expect_failure) else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
