#!/usr/bin/env python3
"""Hold a placed layout of rpe to its floorplan and scan targets."""
import argparse
import collections
import fnmatch
import os
import pathlib
import re
import sys

SETTINGS = pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
TOLERANCE = 0.002

PIN_EDGES = [
    ("s_axis_*", "west"),
    ("xlt_*", "north"),
    ("cpl_*", "north"),
    ("m_axi_*", "east"),
    ("csr_*", "south"),
    ("test_*", "south"),
    ("*_clk", "south"),
    ("*_rst_n", "south"),
]


def tcl_match(pattern, name):
    """string match of Tcl, in which a backslash makes the next character plain."""
    expression = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            index += 1
            expression += re.escape(pattern[index])
        elif char == "*":
            expression += ".*"
        elif char == "?":
            expression += "."
        elif char == "[":
            end = pattern.index("]", index)
            expression += pattern[index:end + 1]
            index = end
        else:
            expression += re.escape(char)
        index += 1
    return re.fullmatch(expression, name, re.S) is not None


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if found:
            value = found.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[found.group(1)] = value
    return settings


def read_lef_sizes(platform):
    sizes = {}
    for lef in sorted((platform / "lef").glob("*.lef")):
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.width = int(die.group(3)) / self.units
        self.height = int(die.group(4)) / self.units
        self.components = {}
        self.pins = {}
        self.tracks = []
        self.special = []
        self.nets = {}
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._tracks(text)
        self._special(self._section(text, "SPECIALNETS"))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        start = re.search(r"^%s \d+ ;" % name, text, re.M)
        if not start:
            return ""
        end = text.index("END %s" % name, start.end())
        return text[start.end():end]

    def _components(self, text):
        for entry in text.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              entry, re.S)
            if found:
                name = found.group(1).replace("\\", "")
                self.components[name] = {
                    "master": found.group(2),
                    "x": int(found.group(4)) / self.units,
                    "y": int(found.group(5)) / self.units,
                    "orient": found.group(6),
                }

    def _pins(self, text):
        for entry in text.split(";"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            if found and place:
                self.pins[found.group(1)] = {
                    "net": found.group(2),
                    "x": int(place.group(1)) / self.units,
                    "y": int(place.group(2)) / self.units,
                    "layer": layer.group(1) if layer else "",
                }

    def _tracks(self, text):
        for found in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
            self.tracks.append({
                "axis": found.group(1),
                "start": int(found.group(2)) / self.units,
                "step": int(found.group(4)) / self.units,
                "layer": found.group(5),
            })

    def _special(self, text):
        for found in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+)(?: \S+)? \)"
                                 r"(?: \( (\S+) (\S+)(?: \S+)? \))?( [A-Za-z]\S*)?", text):
            layer, width, x1, y1, x2, y2, via = found.groups()
            self.special.append({
                "layer": layer,
                "width": int(width) / self.units,
                "x1": int(x1) / self.units,
                "x2": (int(x1) if x2 in (None, "*") else int(x2)) / self.units,
                "via": via.strip() if via else "",
            })

    def _nets(self, text):
        for entry in text.split(";"):
            found = re.search(r"-\s+(\S+)", entry)
            if not found:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            self.nets[found.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pins]


def edge_of(layout, pin):
    if abs(pin["x"]) < 0.1:
        return "west"
    if abs(pin["x"] - layout.width) < 0.1:
        return "east"
    if abs(pin["y"]) < 0.1:
        return "south"
    if abs(pin["y"] - layout.height) < 0.1:
        return "north"
    return "inside"


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Checker:
    def __init__(self, layout, settings, sizes, utilization):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.utilization = utilization
        self.failures = 0
        self.macros = {name: c for name, c in layout.components.items()
                       if c["master"].startswith("fake")}
        self.cells = {name: c for name, c in layout.components.items() if name not in self.macros}

    def result(self, name, passed, detail):
        print("%-12s %s  %s" % (name, "pass" if passed else "FAIL", detail))
        if not passed:
            self.failures += 1

    def outline(self):
        layout = self.layout
        core = layout.width * layout.height
        area = sum(self.sizes[c["master"]][0] * self.sizes[c["master"]][1]
                   for c in layout.components.values() if c["master"] in self.sizes)
        used = area / core
        width, height = (float(value) for value in self.settings["die_size"].split())
        self.result("outline", abs(layout.width - width) < 1e-3 and abs(layout.height - height) < 1e-3,
                    "core %.2f x %.2f um (frozen at %.2f x %.2f um)" % (layout.width, layout.height, width, height))
        least = self.utilization
        most = self.utilization + 0.12
        self.result("utilization", least - 0.01 <= used <= most,
                    "%.1f%% of the core for cells, taps and macros (starting %.0f%%, at most %.0f%% placed)"
                    % (100 * used, 100 * least, 100 * most))

    def keepouts(self):
        halo = float(self.settings["halo"])
        boxes = [box(c, self.sizes) for c in self.macros.values()]
        keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes]
        inside = []
        for name, cell in self.cells.items():
            if cell["master"] not in self.sizes:
                continue
            cell_box = box(cell, self.sizes)
            if any(overlaps(cell_box, keepout) for keepout in keepouts):
                inside.append(name)
        self.result("keepouts", not inside,
                    "%d cells within %.1f um of a macro%s" % (len(inside), halo, (", such as " + inside[0]) if inside else ""))

    def macro_walls(self):
        layout = self.layout
        channel = float(self.settings["pin_channel"])
        row_gap = float(self.settings["row_gap"])
        problems = []
        boxes = {name: box(c, self.sizes) for name, c in self.macros.items()}
        for name, component in self.macros.items():
            left, bottom, right, top = boxes[name]
            if left < -TOLERANCE or bottom < -TOLERANCE or right > layout.width + TOLERANCE or top > layout.height + TOLERANCE:
                problems.append("%s outside the core" % name)
            if component["master"].startswith("fakeregfile"):
                if component["orient"] != "N":
                    problems.append("%s pins do not face west" % name)
                continue
            if component["orient"] not in ("N", "FN"):
                problems.append("%s is %s, not R0 or MY" % (name, component["orient"]))
                continue
            # the pins lie on the west edge when upright and on the east edge when mirrored; the
            # channel in front of them must be free and face the pins of the pair's other macro
            facing = (left - channel, bottom, left, top) if component["orient"] == "N" else (right, bottom, right + channel, top)
            partner = [other for other, other_box in boxes.items() if other != name
                       and abs(other_box[1] - bottom) < TOLERANCE
                       and (abs(other_box[2] - facing[0]) < 0.1 if component["orient"] == "N" else abs(other_box[0] - facing[2]) < 0.1)]
            if any(overlaps(facing, other_box) for other, other_box in boxes.items() if other != name):
                problems.append("%s has a macro in its pin channel" % name)
            if not partner or self.macros[partner[0]]["orient"] == component["orient"]:
                problems.append("%s has no mirrored partner across a %.0f um channel" % (name, channel))
            # a second row stands the settings' row gap above a macro on the south wall
            flush = bottom < TOLERANCE or abs(top - layout.height) < TOLERANCE or any(
                abs(other_box[3] + row_gap - bottom) < TOLERANCE and other_box[1] < TOLERANCE
                and other_box[0] < right and left < other_box[2] for other_box in boxes.values())
            if not flush:
                problems.append("%s stands off the north and south walls" % name)
        north = [b for b in boxes.values() if abs(b[3] - layout.height) < TOLERANCE and b[3] - b[1] > 80]
        south = [b for b in boxes.values() if b[1] < TOLERANCE and b[3] - b[1] > 80]
        for high in north:
            for low in south:
                if high[0] < low[2] - TOLERANCE and low[0] < high[2] - TOLERANCE:
                    problems.append("84 um macros on both walls between x %.1f and %.1f" % (max(high[0], low[0]), min(high[2], low[2])))
        self.result("macros", not problems,
                    "%d macros in mirrored pairs on the walls%s" % (len(self.macros), ("; " + problems[0]) if problems else ""))

    def pin_edges(self):
        wrong = []
        for name, pin in self.layout.pins.items():
            if name in ("VDD", "VSS"):
                continue
            base = re.sub(r"\[\d+\]$", "", name)
            wanted = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatch(base, pattern)), None)
            edge = edge_of(self.layout, pin)
            if wanted is None or edge != wanted:
                wrong.append("%s on %s" % (name, edge))
        self.result("pins", not wrong,
                    "%d pins on their edges%s" % (len(self.layout.pins) - len(wrong), ("; " + wrong[0]) if wrong else ""))

    def routing_layers(self):
        low, high = self.settings["signal_layers"].split("-")
        top = self.settings["top_layer"]
        self.result("layers", high == top == "M7" and int(low[1:]) >= 1,
                    "signal routing %s-%s, top layer %s" % (low, high, top))

    def reserved_tracks(self):
        period = float(self.settings["m7_period"])
        kept = [float(value) for value in self.settings["m7_kept"].split()]
        reserved = float(self.settings["m7_reserved"])

        def on_kept(x):
            phase = x % period
            return any(abs(phase - offset) < TOLERANCE or abs(phase - offset - period) < TOLERANCE for offset in kept)

        problems = []
        patterns = [t for t in self.layout.tracks if t["layer"] == "M7" and t["axis"] == "X"]
        for track in patterns:
            if abs(track["step"] - period) > TOLERANCE or not on_kept(track["start"]):
                problems.append("M7 tracks from x %.3f every %.3f um" % (track["start"], track["step"]))
        if len(patterns) != len(kept):
            problems.append("%d M7 track patterns" % len(patterns))
        wires = [s for s in self.layout.special if s["layer"] == "M7"]
        for wire in wires:
            if wire["via"]:
                if not on_kept(wire["x1"]):
                    problems.append("via %s at x %.3f" % (wire["via"], wire["x1"]))
            elif wire["width"] > period / 3 + TOLERANCE or abs(wire["x1"] - wire["x2"]) > TOLERANCE or not on_kept(wire["x1"]):
                problems.append("M7 supply wire at x %.3f" % wire["x1"])
        self.result("m7", not problems,
                    "%d M7 track patterns and %d M7 supply shapes clear of the tracks at %.3f + %.3f k%s"
                    % (len(patterns), len(wires), reserved, period, ("; " + problems[0]) if problems else ""))

    def chains(self):
        layout = self.layout
        limit = int(self.settings["chain_limit"])
        stage_pattern = self.settings["synchronizer_stage"]
        roots = self.settings["clock_roots"].split()
        excluded = self.settings["scan_exclude"].split()
        pins_of = collections.defaultdict(dict)
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                pins_of[inst][pin] = net
        readers = collections.defaultdict(list)
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                readers[net].append((inst, pin))

        domain_of = {}
        for domain, root in zip(roots[0::2], roots[1::2]):
            start = pins_of.get(root, {}).get("Y")
            queue = collections.deque([start] if start else [])
            seen = set()
            while queue:
                net = queue.popleft()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in readers[net]:
                    master = layout.components.get(inst, {}).get("master", "")
                    if re.match(r"^(DFFH|SDFH)", master) and pin == "CLK":
                        domain_of[inst] = domain
                    elif re.match(r"^(BUF|INV|ICG|CKINV)", master):
                        output = pins_of[inst].get("GCLK" if master.startswith("ICG") else "Y")
                        if output:
                            queue.append(output)

        def downstream(net):
            """Loads of a net, also behind the buffers and inverters that repair put on it."""
            loads = []
            queue = collections.deque([net])
            seen = set()
            while queue:
                current = queue.popleft()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in readers.get(current, []):
                    master = layout.components.get(inst, {}).get("master", "")
                    if re.match(r"^(BUF|INV|CKINV|HB)", master) and pin == "A":
                        queue.append(pins_of[inst].get("Y"))
                    else:
                        loads.append((inst, pin))
            return loads

        def reaches_stage(net, depth):
            """True where NET reaches the D pin of a synchronizer stage, also through inverters and buffers."""
            for inst, pin in readers.get(net, []):
                if pin == "D" and tcl_match(stage_pattern, inst):
                    return True
                master = layout.components.get(inst, {}).get("master", "")
                if depth > 0 and pin == "A" and re.match(r"^(INV|BUF)", master):
                    output = pins_of[inst].get("Y")
                    if output and reaches_stage(output, depth - 1):
                        return True
            return False

        def feeds_stage(inst):
            """A synchronizer stage whose output feeds another stage: no chain may end on it."""
            if not tcl_match(stage_pattern, inst):
                return False
            return any(pins_of[inst].get(pin) and reaches_stage(pins_of[inst][pin], 2) for pin in ("QN", "Q"))

        scan = {name for name, c in layout.components.items() if c["master"].startswith("SDFH")}
        problems = []
        counts = collections.Counter()
        on_chain = set()
        index = 0
        while "test_si[%d]" % index in layout.pins:
            net = layout.pins["test_si[%d]" % index]["net"]
            chain = []
            while True:
                reached = downstream(net)
                loads = [(inst, pin) for inst, pin in reached if pin == "SI"]
                if not loads:
                    break
                if len(loads) > 1:
                    problems.append("net %s feeds %d scan inputs" % (net, len(loads)))
                inst = loads[0][0]
                if inst in on_chain or inst in chain:
                    problems.append("%s is on a chain twice" % inst)
                    break
                chain.append(inst)
                net = pins_of[inst].get("QN")
                if not net:
                    break
            if not chain:
                problems.append("chain %d is empty" % index)
            else:
                if ("PIN", "test_so[%d]" % index) not in reached:
                    problems.append("chain %d does not end at test_so[%d]" % (index, index))
                domains = {domain_of.get(inst, "none") for inst in chain}
                if len(domains) != 1 or "none" in domains:
                    problems.append("chain %d crosses domains %s" % (index, ", ".join(sorted(domains))))
                if len(chain) > limit:
                    problems.append("chain %d holds %d flops" % (index, len(chain)))
                if feeds_stage(chain[-1]):
                    problems.append("chain %d ends on %s, a synchronizer stage that feeds another" % (index, chain[-1]))
                counts[sorted(domains)[0]] += 1
            on_chain.update(chain)
            index += 1
        # spare flops stay off the chains until a metal change uses them
        missing = {inst for inst in scan - on_chain if not inst.startswith("spare_")}
        if missing:
            problems.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
        for name, component in layout.components.items():
            if any(tcl_match(pattern, name) for pattern in excluded) and component["master"].startswith("SDFH"):
                problems.append("controller flop %s was swapped" % name)
        flops = collections.Counter(domain_of.get(inst, "none") for inst in scan)
        summary = ", ".join("%s %d flops in %d chains" % (domain, flops[domain], counts[domain])
                            for domain in roots[0::2])
        self.result("chains", not problems and index > 0, "%s%s" % (summary, ("; " + problems[0]) if problems else ""))


def damage(layout, kind, settings):
    """Break the layout as read in the way that KIND names."""
    kinds = ["pins", "keepout", "macros", "tracks", "chains"] if kind == "all" else [kind]
    if "pins" in kinds:
        name = next(name for name in layout.pins if name.startswith("s_axis_"))
        layout.pins[name]["y"] = layout.height
        layout.pins[name]["x"] = layout.width / 2
    if "keepout" in kinds:
        macro = next(c for c in layout.components.values() if c["master"].startswith("fakeram"))
        cell = next(c for c in layout.components.values() if c["master"].startswith("TAPCELL"))
        cell["x"], cell["y"] = macro["x"] - 0.3, macro["y"] + 1.08
    if "macros" in kinds:
        macro = next(c for c in layout.components.values() if c["master"] == "fakeram_256x128" and c["orient"] == "FN")
        macro["orient"] = "N"
    if "tracks" in kinds:
        layout.tracks.append({"axis": "X", "start": float(settings["m7_reserved"]),
                              "step": float(settings["m7_period"]), "layer": "M7"})
    if "chains" in kinds:
        # the flop at the end of the first chain takes the name of a synchronizer's first stage, and
        # its output reaches the D pin of a second stage
        net = layout.pins["test_so[0]"]["net"]
        while True:
            inst, pin = next((inst, pin) for inst, pin in layout.nets[net] if pin in ("Y", "QN"))
            if pin == "QN":
                break
            net = next(other for other, pins in layout.nets.items() if (inst, "A") in pins)
        renamed = "u_damaged_sync.stage[0]$_DFF_P_"
        layout.components[renamed] = layout.components.pop(inst)
        for pins in layout.nets.values():
            pins[:] = [(renamed if name == inst else name, pin) for name, pin in pins]
        layout.components["u_damaged_sync.stage[1]$_DFF_P_"] = dict(layout.components[renamed], master="DFFHQNx1_ASAP7_75t_SL")
        layout.nets[net].append(("u_damaged_sync.stage[1]$_DFF_P_", "D"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--utilization", type=float, default=0.63,
                        help="the starting utilization that the outline was frozen at")
    parser.add_argument("--break", dest="damage", choices=["pins", "keepout", "macros", "tracks", "chains", "all"],
                        help="damage the layout as read in this way, to see the checks fail")
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    sizes = read_lef_sizes(pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
    layout = Layout(args.def_file)
    if args.damage:
        damage(layout, args.damage, settings)
    checker = Checker(layout, settings, sizes, args.utilization)
    checker.outline()
    checker.keepouts()
    checker.macro_walls()
    checker.pin_edges()
    checker.routing_layers()
    checker.reserved_tracks()
    checker.chains()
    print("%d of 8 checks failed" % checker.failures if checker.failures else "all 8 checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
