#!/usr/bin/env python3
"""Copy a netlist for the equivalence proof: physical-only cells out, and with stitched chains the
scan outputs turned into plain wires."""
import re
import sys

source, target, scan = sys.argv[1], sys.argv[2], sys.argv[3] == "yes"
text = open(source).read()

# taps and fill carry no logic
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)

if scan:
    text, ports = re.subn(r"\n\s*test_so,", "", text, count=1)
    text, outputs = re.subn(r"\boutput\s*(\[\d+:0\])\s*test_so;", r"wire \1 test_so;", text, count=1)
    if ports != 1 or outputs != 1:
        sys.exit("netlist_for_proof: test_so not found as a port")

open(target, "w").write(text)
