#!/usr/bin/env python3
"""Write the die and pins of a final DEF as a DEF of their own: freeze_pins.py FINAL.def RUN OUT.def"""
import hashlib
import re
import sys


def main():
    source, run, out = sys.argv[1:4]
    data = open(source, "rb").read()
    digest = hashlib.sha256(data).hexdigest()
    text = data.decode()
    header = []
    for key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
        found = re.search(r"^%s .*;$" % key, text, re.M)
        if not found:
            sys.exit("freeze_pins: no %s line in %s" % (key, source))
        header.append(found.group(0))
    pins = re.search(r"^PINS \d+ ;$.*?^END PINS$", text, re.M | re.S)
    if not pins:
        sys.exit("freeze_pins: no PINS section in %s" % source)
    count = int(pins.group(0).split()[1])
    entries = len(re.findall(r"^\s+- ", pins.group(0), re.M))
    if entries != count:
        sys.exit("freeze_pins: PINS says %d, %d entries found" % (count, entries))
    with open(out, "w") as stream:
        stream.write("# die and pins of run %s, taken from its final DEF (SHA-256 %s)\n" % (run, digest))
        stream.write("# by scripts/freeze_pins.py; the floorplan places every signal pin from here\n")
        stream.write("\n".join(header[:5]) + "\n\n" + header[5] + "\n\n")
        stream.write(pins.group(0) + "\n\nEND DESIGN\n")
    print("freeze_pins: %d pins of %s written to %s" % (count, run, out))


if __name__ == "__main__":
    main()
