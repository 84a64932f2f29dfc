#!/usr/bin/env python3
"""Read the hand-off views back against the final netlist."""
import argparse
import filecmp
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
COPIES = {"rpe.odb": "6_final.odb", "rpe.def": "6_final.def", "rpe.gds": "6_final.gds", "rpe.v": "6_final.v"}

def netlist_ports(path):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as stream:
        for line in stream:
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def lef_pins(path):
    pins = {}
    uses = {}
    shapes = {}
    macro = None
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != "rpe":
                continue
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = None
                uses[pin] = "SIGNAL"
                shapes[pin] = []
            elif pin and words[0] == "DIRECTION":
                pins[pin] = words[1].lower()
            elif pin and words[0] == "USE":
                uses[pin] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes[pin].append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == ["rpe"]:
                macro = None
    signals = {name: direction for name, direction in pins.items() if uses[name] not in ("POWER", "GROUND")}
    supplies = {name: uses[name] for name in pins if uses[name] in ("POWER", "GROUND")}
    return signals, supplies, shapes


def lef_cover(path, layer):
    rects = []
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                current = words[1]
            elif inside and words[:1] == ["RECT"] and current == layer:
                rects.append(tuple(float(value) for value in words[1:5]))
    return rects


def m7_tracks():
    text = (ROOT / "flow" / "settings.tcl").read_text()
    values = {}
    for name in ("m7_pitch", "m7_period", "m7_reserved"):
        match = re.search(rf"^set {name} (\S+)$", text, flags=re.M)
        if not match:
            raise ValueError(f"flow/settings.tcl sets no {name}")
        values[name] = float(match.group(1))
    return values["m7_pitch"], values["m7_period"], values["m7_reserved"]


def reserved_tracks(rects, pitch, period, reserved):
    """Reserved tracks covered, and kept tracks left open, by the M7 obstruction."""
    right = max(rect[2] for rect in rects)
    half_width = pitch / 4
    def covered(x):
        return any(rect[0] < x + half_width and rect[2] > x - half_width for rect in rects)
    blocked = []
    opened = []
    track = reserved
    while track < right:
        if covered(track):
            blocked.append(track)
        for kept in (track - pitch, track + pitch):
            if 0 < kept < right and not covered(kept):
                opened.append(kept)
        track += period
    return blocked, opened


def def_pins(path):
    pins = {}
    with open(path) as stream:
        inside = False
        name = None
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                return pins
            if words[:1] == ["-"]:
                name = words[1]
            if name and "DIRECTION" in words:
                pins[name] = words[words.index("DIRECTION") + 1].lower()
            if name and "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                pins.pop(name, None)
                name = None
    raise ValueError(f"{path}: no PINS section")


def liberty_view(path):
    """Library name, nominal conditions and the pins of cell rpe, buses taken bit by bit."""
    opening = re.compile(r'^\s*(\w+)\s*\(\s*"?([^"\)]*)"?\s*\)\s*\{')
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    voltage = re.compile(r'^\s*voltage_map\s*\(\s*"?VDD"?\s*,\s*([^\)]+)\)')
    view = {"library": None, "cells": [], "pins": {}, "nominal": {}}
    types = {}
    buses = {}
    stack = []
    with open(path) as stream:
        for line in stream:
            match = opening.match(line)
            if match:
                group, name = match.groups()
                stack.append((group, name))
                if group == "library" and len(stack) == 1:
                    view["library"] = name
                elif group == "cell" and len(stack) == 2:
                    view["cells"].append(name)
                elif group == "type":
                    types[name] = {}
                elif group == "bus" and stack[1:2] == [("cell", "rpe")]:
                    buses[name] = {"type": None, "direction": None, "bits": {}}
                elif group == "pin" and stack[1:2] == [("cell", "rpe")] and len(stack) == 3:
                    view["pins"][name] = None
                if "}" in line[match.end():]:
                    stack.pop()
                continue
            if line.strip().startswith("}"):
                if stack:
                    stack.pop()
                continue
            match = voltage.match(line)
            if match and len(stack) == 1:
                view["nominal"]["VDD"] = float(match.group(1))
                continue
            match = attribute.match(line)
            if not match or not stack:
                continue
            key, value = match.group(1), match.group(2).strip()
            group, name = stack[-1]
            if len(stack) == 1 and key in ("nom_voltage", "nom_temperature", "nom_process"):
                view["nominal"][key] = float(value)
            elif group == "type" and key in ("bit_from", "bit_to"):
                types[name][key] = int(value)
            elif group == "bus" and name in buses and key in ("bus_type", "direction"):
                buses[name]["type" if key == "bus_type" else "direction"] = value
            elif group == "pin" and key == "direction" and stack[1:2] == [("cell", "rpe")]:
                if len(stack) == 3:
                    view["pins"][name] = value
                elif len(stack) == 4 and stack[2][0] == "bus":
                    buses[stack[2][1]]["bits"][name] = value
    for name, bus in buses.items():
        bits = dict(bus["bits"])
        if not bits:
            kind = types.get(bus["type"], {})
            if "bit_from" not in kind or "bit_to" not in kind:
                raise ValueError(f"{path}: bus {name} has no pins and no type {bus['type']}")
            low, high = sorted((kind["bit_from"], kind["bit_to"]))
            bits = {f"{name}[{bit}]": bus["direction"] for bit in range(low, high + 1)}
        for bit, direction in bits.items():
            view["pins"][bit] = direction or bus["direction"]
    return view


def kit_nominal(kit, corner):
    files = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_SEQ_LVT_{corner}_*.lib*"))
    if not files:
        raise ValueError(f"no LVT sequential library of corner {corner} in {kit}")
    opener = gzip.open if files[0].suffix == ".gz" else open
    with opener(files[0], "rt") as stream:
        header = stream.read(20000)
    nominal = {}
    for key in ("nom_voltage", "nom_temperature", "nom_process"):
        match = re.search(rf"\b{key}\s*:\s*([^;]+);", header)
        if match:
            nominal[key] = float(match.group(1))
    match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([^\)]+)\)", header)
    if match:
        nominal["VDD"] = float(match.group(1))
    return nominal


def compare(label, expected, found):
    failures = []
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    if missing:
        failures.append(f"{label}: missing {len(missing)} ports of the netlist, first {missing[0]}")
    if extra:
        failures.append(f"{label}: {len(extra)} pins the netlist lacks, first {extra[0]}")
    if turned:
        failures.append(f"{label}: direction of {len(turned)} pins differs from the netlist, first {turned[0]} "
                        f"({found[turned[0]]} against {expected[turned[0]]})")
    return failures


def run_session(log, environment):
    merged = dict(os.environ)
    merged.update(environment)
    with open(log, "w") as stream:
        result = subprocess.run([str(ROOT / "tools" / "layout.sh"), "flow/views_check.tcl"], cwd=ROOT, env=merged,
                                stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode, pathlib.Path(log).read_text(errors="replace")


def damage(views, out):
    broken = out / "broken_views"
    shutil.rmtree(broken, ignore_errors=True)
    broken.mkdir(parents=True)
    for path in views.iterdir():
        if path.suffix in (".odb", ".def", ".gds", ".spef"):
            (broken / path.name).symlink_to(path)
        else:
            shutil.copy(path, broken / path.name)

    text = (broken / "rpe.lef").read_text()
    text = text.replace("DIRECTION OUTPUT ;", "DIRECTION INPUT ;", 1)
    pins = re.findall(r"^  PIN (\S+)$", text, flags=re.M)
    victim = [name for name in pins if name not in SUPPLIES][-1]
    text = re.sub(rf"^  PIN {re.escape(victim)}\n.*?^  END {re.escape(victim)}\n", "", text, count=1,
                  flags=re.M | re.S)
    text = re.sub(r"^(    LAYER M7 ;\n)", r"\1     RECT 100.000 0 110.000 50.000 ;\n", text, count=1, flags=re.M)
    (broken / "rpe.lef").write_text(text)

    path = broken / "rpe_SS.lib"
    path.write_text(path.read_text().replace('pin("csr_we")', 'pin("csr_wen")', 1))
    path = broken / "rpe_FF.lib"
    path.write_text(re.sub(r"nom_voltage : [^;]+;", "nom_voltage : 0.70;", path.read_text(), count=1))

    path = broken / "rpe_func.sdc"
    path.write_text(path.read_text() + "source /opt/signoff/sdc.tcl\n")
    path = broken / "rpe_capture.sdc"
    path.write_text(path.read_text() + "set_false_path -to [get_ports m_axi_wdata_spare]\n")
    print(f"views damaged in {broken}")
    return broken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--flow", required=True, help="folder of the final layout and the view logs")
    parser.add_argument("--out", required=True, help="folder of the check's own logs")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "3")))
    parser.add_argument("--break", dest="damage", action="store_true",
                        help="check copies of the views damaged in one way each")
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views).resolve()
    flow = pathlib.Path(arguments.flow).resolve()
    out = pathlib.Path(arguments.out).resolve()
    kit = pathlib.Path(arguments.kit)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # every view present, and the copies equal to the final layout
    spefs = sorted(views.glob("rpe_rc*.spef"))
    names = (list(COPIES) + ["rpe.lef", "rpe_pins.csv", "rpe_pins.rst", "rpe_endpoints.txt", "rpe_endpoints.tsv"]
             + [f"rpe_{corner}.lib" for corner in CORNERS] + [f"rpe_{mode}.sdc" for mode in MODES])
    absent = [name for name in names if not (views / name).is_file()]
    if not spefs:
        absent.append("rpe_rc*.spef")
    if absent:
        print(f"VIEWS FAIL: {len(absent)} views missing in {views}: {', '.join(absent)}")
        return 2
    for name, source in COPIES.items():
        if not filecmp.cmp(views / name, flow / source, shallow=False):
            failures.append(f"copy: {name} differs from {source}")
    if arguments.damage:
        views = damage(views, out)
        out = out / "broken"
        out.mkdir(exist_ok=True)

    ports = netlist_ports(views / "rpe.v")
    if not ports:
        print(f"VIEWS FAIL: no port in {views / 'rpe.v'}")
        return 2
    print(f"netlist: {len(ports)} ports")

    # abstract, database and pin order
    signals, supplies, shapes = lef_pins(views / "rpe.lef")
    failures += compare("LEF", ports, signals)
    if supplies != SUPPLIES:
        failures.append(f"LEF: supply pins {supplies}, expected {SUPPLIES}")
    print(f"LEF: {len(signals)} signal pins, supplies {', '.join(sorted(supplies))}")
    cover = lef_cover(views / "rpe.lef", "M7")
    if not cover:
        failures.append("LEF: no M7 obstruction")
    else:
        blocked, opened = reserved_tracks(cover, *m7_tracks())
        if blocked:
            failures.append(f"LEF: M7 obstruction covers {len(blocked)} reserved tracks, first at x {blocked[0]:.3f}")
        if opened:
            failures.append(f"LEF: M7 obstruction leaves {len(opened)} of the block's tracks open, first at x "
                            f"{opened[0]:.3f}")
        print(f"LEF: M7 obstruction in {len(cover)} strips, reserved tracks open")
    failures += compare("DEF", ports, def_pins(views / "rpe.def"))
    order = {}
    for number, line in enumerate((views / "rpe_pins.csv").read_text().splitlines()[1:], start=2):
        fields = line.split(",")
        if len(fields) != 8:
            failures.append(f"pin order: line {number} has {len(fields)} fields")
            continue
        if fields[1] in order:
            failures.append(f"pin order: {fields[1]} listed twice")
        order[fields[1]] = fields[2]
        shape = shapes.get(fields[1], [])
        if len(shape) != 1 or shape[0][0] != fields[4] or \
                abs(shape[0][1] - float(fields[5])) > 0.001 or abs(shape[0][2] - float(fields[6])) > 0.001:
            failures.append(f"pin order: {fields[1]} on {fields[4]} at {fields[5]}, {fields[6]} is not the LEF's pin")
    failures += compare("pin order", ports, order)

    # timing models, one corner each
    for corner in CORNERS:
        label = f"Liberty {corner}"
        try:
            view = liberty_view(views / f"rpe_{corner}.lib")
            nominal = kit_nominal(kit, corner)
        except (OSError, ValueError) as error:
            failures.append(f"{label}: {error}")
            continue
        if view["library"] != f"rpe_{corner}" or view["cells"] != ["rpe"]:
            failures.append(f"{label}: library {view['library']} with cells {view['cells']}")
        failures += compare(label, ports, view["pins"])
        for key, value in sorted(nominal.items()):
            if view["nominal"].get(key) != value:
                failures.append(f"{label}: {key} {view['nominal'].get(key)}, the corner's cells have {value}")
        log = flow / f"view_{corner}.log"
        if not log.is_file():
            failures.append(f"{label}: session log {log} missing")
        else:
            read = re.findall(r"^read \S*/(asap7sc7p5t_\S+\.lib\S*)", log.read_text(), flags=re.M)
            others = [name for name in read if f"_{corner}_" not in name]
            if not read or others:
                failures.append(f"{label}: the session read {len(read)} cell libraries, {len(others)} of another "
                                f"corner{', first ' + others[0] if others else ''}")
        print(f"{label}: {len(view['pins'])} pins, {view['nominal'].get('nom_voltage')} V, "
              f"{view['nominal'].get('nom_temperature')} C")

    # constraints, alone and read by the timer at each corner
    clocks = sorted(re.findall(r"create_clock -name (\S+)", (ROOT / "constraints" / "clocks.sdc").read_text()))
    sessions = 0
    for mode in MODES:
        sdc = views / f"rpe_{mode}.sdc"
        sourced = re.findall(r"^\s*(?:source|read_sdc|include)\s+(\S+)", sdc.read_text(), flags=re.M)
        if sourced:
            failures.append(f"SDC {mode}: sources {len(sourced)} files, first {sourced[0]}")
        for corner in CORNERS:
            label = f"SDC {mode} at {corner}"
            spef = spefs[sessions % len(spefs)]
            sessions += 1
            environment = {"VIEW_CORNER": corner, "VIEW_NETLIST": str(views / "rpe.v"), "VIEW_SDC": str(sdc),
                           "VIEW_SPEF": str(spef), "FLOW_DIR": str(out), "THREADS": str(arguments.threads)}
            status, text = run_session(out / f"sdc_{mode}_{corner}.log", environment)
            warnings = re.findall(r"^\[(?:WARNING|ERROR) [^\]]+\].*$|^Error: .*$", text, flags=re.M)
            if status != 0 or warnings:
                failures.append(f"{label}: {len(warnings)} warnings or errors, exit {status}"
                                f"{', first ' + warnings[0] if warnings else ''}")
            match = re.search(r"^views check: clocks (.*)$", text, flags=re.M)
            if not match or sorted(match.group(1).split()) != clocks:
                failures.append(f"{label}: clocks {match.group(1) if match else 'not reported'}, "
                                f"expected {' '.join(clocks)}")
            match = re.search(r"^views check: (\d+) drivers with loads and no parasitics, (\d+) in part", text,
                              flags=re.M)
            if not match or match.group(1) != "0" or match.group(2) != "0":
                failures.append(f"{label}: {spef.name} leaves drivers without parasitics "
                                f"({match.group(0) if match else 'no annotation count'})")
            slack = re.search(r"^views check: (setup .*)$", text, flags=re.M)
            print(f"{label}: {len(warnings)} warnings, {slack.group(1) if slack else 'no slack'}")

    # endpoint report
    verdict = (views / "rpe_endpoints.txt").read_text()
    if "ENDPOINTS PASS" not in verdict:
        failures.append("endpoints: the report holds no pass")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"VIEWS FAIL: {len(failures)} failures")
        return 1
    print(f"VIEWS PASS: {len(names) + len(spefs)} views read back against {len(ports)} netlist ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
