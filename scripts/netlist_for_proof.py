#!/usr/bin/env python3
"""Copy a netlist for the equivalence proof: physical-only cells out, with stitched chains the scan
outputs turned into plain wires, and with "bare" each register named by its RTL name alone, without
the suffix of the flop kind that synthesis inferred."""
import re
import sys

source, target, scan = sys.argv[1], sys.argv[2], sys.argv[3] == "yes"
bare = sys.argv[4:] == ["bare"]
text = open(source).read()

# taps and fill carry no logic
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)

if scan:
    text, ports = re.subn(r"\n\s*test_so,", "", text, count=1)
    text, outputs = re.subn(r"\boutput\s*(\[\d+:0\])\s*test_so;", r"wire \1 test_so;", text, count=1)
    if ports != 1 or outputs != 1:
        sys.exit("netlist_for_proof: test_so not found as a port")

if bare:
    text, registers = re.subn(r"(\\\S+?)\$_S?DFFE?_[PN01]+_(?=\s)", r"\1", text)
    if registers == 0:
        sys.exit("netlist_for_proof: no register with a flop kind in its name")
    names = re.findall(r"^\s*\w+\s+(\\\S+)\s+\(", text, flags=re.M)
    if len(names) != len(set(names)):
        sys.exit("netlist_for_proof: two registers share an RTL name")

open(target, "w").write(text)
