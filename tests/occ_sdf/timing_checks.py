#!/usr/bin/env python3
"""Sorts the timing check violations of the controllers' cells in one run of the SDF bench."""

import argparse
import collections
import re
import sys

UNITS = {"fs": 1e-3, "100fs": 0.1, "ps": 1.0, "10ps": 10.0, "100ps": 100.0, "ns": 1000.0}

# the synchronizers' first stages sample test_se and the triggers at any phase of their clock
SYNCHRONIZER = re.compile(r"\.u_occ_(rx|host)\.u_(shift|trig)_sync\.stage\[0\]")
# a clock gate's enable follows test_mode or test_se straight after a leg switch
GATE = re.compile(r"\.u_occ_(rx|host)\.(u_pll_gate|u_scan_gate|u_flop_mux\.u_gate0|u_flop_mux\.u_gate1)\.u_icg$")
CONTROLLER = re.compile(r"\.u_occ_(rx|host)\.")

# a gate's enable reaches it within this time of a leg switch at the slow corner
SWITCH_WINDOW = 2500.0
START = 20000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    log = open(args.log).read()
    unit = re.search(r"^\[tchk\] timing checks \(report-only, unit (\w+)\)", log, re.M)
    if not unit or unit.group(1) not in UNITS:
        print("TCHK FAIL: no timing check summary in %s" % args.log)
        return 2
    scale = UNITS[unit.group(1)]
    switches = [float(time) for time in re.findall(r"^SWITCH (\S+) ", log, re.M)]
    if not switches:
        print("TCHK FAIL: no leg switch in %s" % args.log)
        return 2

    counts = collections.Counter()
    faults = []
    with open(args.report) as report:
        header = report.readline().rstrip("\n").split("\t")
        for line in report:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            time = float(row["t"]) * scale
            instance = row["instance"]
            if time < START or not CONTROLLER.search(instance):
                continue
            if SYNCHRONIZER.search(instance):
                kind = "synchronizer"
            elif GATE.search(instance) and any(0.0 <= time - switch <= SWITCH_WINDOW for switch in switches):
                kind = "leg switch"
            else:
                kind = "fault"
                faults.append(row)
            counts[(kind, instance.split(".dut.")[-1], row["check"])] += 1

    for (kind, instance, check), count in sorted(counts.items()):
        print("TCHK %s %s %s: %d" % (kind, instance, check, count))
    for row in faults[:10]:
        print("TCHK fault at %.1f ps: %s %s, limit %s, short by %s" % (
            float(row["t"]) * scale, row["instance"].split(".dut.")[-1], row["check"], row["limit"], row["short_by"]))
    if faults:
        print("TCHK FAIL: %d violations in the controllers outside the synchronizers and leg switches" % len(faults))
        return 1
    print("TCHK PASS: %d violations in the controllers, all in first synchronizer stages or clock gate enables "
          "at leg switches" % sum(counts.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
