import fnmatch
import json
import sys
from collections import defaultdict


def load(path):
    return json.load(open(path))["modules"]["rpe"]


before, after = load(sys.argv[1]), load(sys.argv[2])

intended = []
for line in open(sys.argv[3]):
    if line.strip() and not line.startswith("#"):
        pattern, reason = line.rstrip("\n").split("\t", 1)
        intended.append((pattern, reason))

# a name for every net bit, preferring names given in the RTL
names = {}
for name, net in before["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and (bit not in names or names[bit][0].startswith("$") and not name.startswith("$")):
            names[bit] = (name, index, len(net["bits"]))

flops = 0
unread = defaultdict(list)
for cell_name, cell in before["cells"].items():
    kind = cell["type"]
    if "DFF" in kind or "LATCH" in kind:
        flops += 1
        if cell_name not in after["cells"]:
            name, index, width = names.get(cell["connections"]["Q"][0], (cell_name, 0, 1))
            unread[name].append(index if width > 1 else None)
    elif kind.startswith("$memwr") and cell_name not in after["cells"]:
        unread["memory " + cell["parameters"]["MEMID"]].append(None)

kept = sum(1 for cell in after["cells"].values() if "DFF" in cell["type"] or "LATCH" in cell["type"])
print(f"{flops} flop bits before the sweep, {kept} after")

faults = []
for name in sorted(unread):
    bits = sorted(bit for bit in unread[name] if bit is not None)
    label = name + (f"[{','.join(map(str, bits))}]" if bits else "")
    reason = next((reason for pattern, reason in intended if fnmatch.fnmatchcase(name, pattern)), None)
    if reason:
        print(f"unread, intended: {label} ({reason})")
    else:
        print(f"unread: {label}")
        faults.append(label)

if faults:
    print(f"CHECK FAIL {len(faults)} registers drive nothing: {', '.join(faults)}")
    sys.exit(1)
print("CHECK PASS")
