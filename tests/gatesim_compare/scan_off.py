#!/usr/bin/env python3
"""Copy of a netlist with the scan enable of every scan flop tied low."""
import re
import sys

INSTANCE = re.compile(r"^(\s*SDFHx\d+_ASAP7_75t_(?:R|L|SL)\s+(?:\\\S+|\w+)\s*\(.*?\);)", re.M | re.S)


def tie(match):
    return re.sub(r"\.SE\s*\([^)]*\)", ".SE(1'b0)", match.group(1))


def main():
    if len(sys.argv) != 3:
        print("usage: scan_off.py NETLIST OUT", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()
    tied, count = INSTANCE.subn(tie, text)
    if count == 0:
        print(f"scan_off.py: no scan flop in {sys.argv[1]}", file=sys.stderr)
        return 1
    open(sys.argv[2], "w").write(tied)
    print(f"scan_off.py: {count} scan flops with SE tied low in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
