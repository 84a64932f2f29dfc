#!/usr/bin/env python3
"""Fail on router DRC markers, negative slack or untimed ends that signoff/pending does not list."""
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def read_timing(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["scene", "check", "wns_ps", "tns_ps", "failing"]:
        sys.exit(f"route check: {path} has no timing table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"route check: unparsed line in {path}: {line!r}")
        scene, check, wns, tns, failing = fields
        rows.append((scene, check, float(wns), float(tns), int(failing)))
    if not rows:
        sys.exit(f"route check: {path} lists no scene")
    return rows


def count_markers(path):
    text = path.read_text()
    return len(re.findall(r"^\s*violation type", text, re.M | re.I))


def read_untimed(path, unused):
    text = path.read_text()
    found = re.findall(r"(\d+)\s+unconstrained endpoints", text, re.I)
    listed = [line.strip() for line in text.splitlines()
              if line.startswith(" ") and line.strip()]
    if sum(int(number) for number in found) != len(listed):
        sys.exit(f"route check: {path} gives a count that its list does not match")
    return [name for name in listed if name not in unused], len([name for name in listed if name in unused])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, type=pathlib.Path)
    parser.add_argument("--drc", required=True, type=pathlib.Path)
    parser.add_argument("--untimed", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--unused", required=True, type=pathlib.Path,
                        help="input ports that reach no cell, which the timer counts as untimed ends")
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    args = parser.parse_args()

    for path in [args.timing, args.drc, args.unused, *args.untimed]:
        if not path.exists():
            sys.exit(f"route check: {path} is missing")

    pending = pending_keys(args.pending)
    failures = {}

    for scene, check, wns, tns, failing in read_timing(args.timing):
        print(f"{scene:12} {check:6} WNS {wns:8.1f} ps  TNS {tns:10.1f} ps  {failing} failing")
        if failing:
            failures.setdefault(f"route_{check}", []).append(f"{scene} {wns:.1f} ps, {failing} ends")

    markers = count_markers(args.drc)
    print(f"router DRC markers: {markers}")
    if markers:
        failures["route_drc"] = [f"{markers} markers"]

    unused = set(args.unused.read_text().split())
    untimed = 0
    skipped = 0
    for path in args.untimed:
        names, left = read_untimed(path, unused)
        untimed += len(names)
        skipped += left
        for name in names[:10]:
            print(f"  untimed in {path.name}: {name}")
    print(f"unconstrained endpoints: {untimed} ({skipped} more are inputs that reach no cell)")
    if untimed:
        failures["route_untimed"] = [f"{untimed} endpoints"]

    status = 0
    for key, items in sorted(failures.items()):
        listed = key in pending
        print(f"{key}: {'; '.join(items)}{' (pending)' if listed else ''}")
        if not listed:
            status = 1
    for key in pending:
        if key.startswith("route_") and key not in failures:
            print(f"{key}: listed in {args.pending} but nothing fails")
            status = 1
    print("route check:", "PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
