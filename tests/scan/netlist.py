import re

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign[ \t]+(.+?)\s*=\s*(.+?)\s*;[ \t]*$", re.M)
PORT = re.compile(r"^[ \t]*(input|output|inout)[ \t]+(?:\[(\d+):(\d+)\][ \t]+)?(\S+?)\s*;", re.M)

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class NetlistError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def base(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def is_buffer(master):
    return re.match(r"(BUF|HB)", base(master)) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", base(master)) is not None


def is_scan_flop(master):
    return base(master).startswith("SDFH")


class Instance:
    def __init__(self, master, name, pins, pins_span):
        self.master = master
        self.name = name
        self.pins = pins
        self.pins_span = pins_span


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        if not re.search(r"^module\s+rpe\b", self.text, re.M):
            raise NetlistError(f"{path}: no module rpe")
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}

        for match in PORT.finditer(self.text):
            direction, high, low, name = match.groups()
            self.ports[name] = (direction, int(high) if high else None, int(low) if low else None)

        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), match.group(2)
            if master in KEYWORDS:
                continue
            pins = {}
            for pin in PIN.finditer(match.group(3)):
                pins[pin.group(1)] = plain(pin.group(2))
            instance = Instance(master, plain(name), pins, match.span(3))
            if instance.name in self.instances:
                raise NetlistError(f"instance {instance.name} appears twice")
            self.instances[instance.name] = instance
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

        # an assign passes its right side to the left side like a buffer
        self.assigns = {}
        for match in ASSIGN.finditer(self.text):
            target, source = plain(match.group(1)), plain(match.group(2))
            self.assigns[target] = source
            self.loads.setdefault(source, []).append((None, target))

        if not self.instances:
            raise NetlistError(f"{path}: no instances")

    def output_net(self, instance, pin):
        net = instance.pins.get(pin)
        if net is None or net == "":
            raise NetlistError(f"{instance.name}: pin {pin} not connected")
        return net

    # loads reached through buffers, inverters and assigns, with their inversion
    def reach(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            # a cell that drives an output port by name ends the way there
            port = self.ports.get(re.sub(r"\[\d+\]$", "", current))
            if current != net and port is not None and port[0] == "output":
                found.append((None, current, inverted))
                continue
            for instance, pin in self.loads.get(current, []):
                if instance is None and re.sub(r"\[\d+\]$", "", pin) in self.ports:
                    found.append((None, pin, inverted))
                elif instance is None:
                    pending.append((pin, inverted))
                elif is_buffer(instance.master) and pin == "A":
                    pending.append((self.output_net(instance, "Y"), inverted))
                elif is_inverter(instance.master) and pin == "A":
                    pending.append((self.output_net(instance, "Y"), inverted ^ 1))
                else:
                    found.append((instance, pin, inverted))
        return found

    # the clock root of a flop, back through buffers, inverters and clock gates
    def clock_root(self, instance, roots):
        net = instance.pins.get("CLK")
        for _ in range(64):
            net = self.assigns.get(net, net)
            if net is None or net not in self.drivers:
                return None
            driver, _pin = self.drivers[net]
            if driver.name in roots:
                return roots[driver.name]
            kind = base(driver.master)
            if is_buffer(driver.master) or is_inverter(driver.master):
                net = driver.pins.get("A")
            elif kind.startswith("ICG"):
                net = driver.pins.get("CLK")
            else:
                return None
        return None

    # netlist text with pins moved to other nets, edits given as (instance, pin, net)
    def edited(self, edits):
        text = self.text
        for instance, pin, net in sorted(edits, key=lambda edit: -edit[0].pins_span[0]):
            start, end = instance.pins_span
            body = text[start:end]
            pattern = re.compile(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % re.escape(pin))
            if len(pattern.findall(body)) != 1:
                raise NetlistError(f"{instance.name}: pin {pin} not found once")
            body = pattern.sub(lambda match: match.group(1) + escape(net) + match.group(2), body)
            text = text[:start] + body + text[end:]
        return text


def escape(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) or re.fullmatch(r"\d+'[bh][0-9a-fA-Fxz]+", net):
        return net
    return "\\" + net + " "
