#!/usr/bin/env python3
"""Fan-in of one register of a netlist: the registers, ports and constants that reach
its pins through logic, and the buffers and gates on its clock path."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
STATE = re.compile(r"^(DFFHQN|SDFH|ICG)x")


def outputs_of(cells):
    table = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", cells, re.M | re.S):
        declared = re.findall(r"^\s*output\s+(?:reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w,\s]+);", match.group(3), re.M)
        table[match.group(1)] = {name.strip() for group in declared for name in group.split(",")}
    return table


def nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, type=Path, help="cell models with output declarations")
    parser.add_argument("--depth", type=int, default=12, help="logic levels to walk back")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("register", nargs="+")
    args = parser.parse_args()

    outputs = outputs_of(args.cells.read_text())
    outputs.update({"fakeram7_128x64": {"rd_out"}, "fakeram_256x128": {"rd_out"}, "fakeram_256x64": {"rd_out"},
                    "fakeregfile_32x46": {"rdata_out"}})
    body = args.netlist.read_text()
    cells = {}
    driver = {}
    for kind, name, pins in INSTANCE.findall(body):
        if kind in ("module", "assign"):
            continue
        name = name.lstrip("\\")
        table = {pin: nets(net) for pin, net in PIN.findall(pins)}
        cells[name] = (kind, table)
        for pin, connected in table.items():
            if pin in outputs.get(kind, ()):
                for net in connected:
                    driver[net] = (name, pin)
    for target, source in ASSIGN.findall(body):
        driver[target.strip()] = ("assign " + source.strip(), "")

    for register in args.register:
        if register not in cells:
            print(f"{register}: not in {args.netlist}")
            continue
        kind, pins = cells[register]
        print(f"{register} ({kind})")
        for pin, connected in sorted(pins.items()):
            if pin in outputs.get(kind, ()):
                print(f"  {pin} -> {' '.join(connected)}")
                continue
            for net in connected:
                chain = []
                starts = set()
                frontier = [(net, 0)]
                visited = set()
                while frontier:
                    current, level = frontier.pop()
                    if current in visited:
                        continue
                    visited.add(current)
                    if current.startswith(("1'b", "1'h")):
                        starts.add(f"constant {current}")
                        continue
                    source = driver.get(current)
                    if source is None:
                        starts.add(f"port {current}")
                        continue
                    cell, out_pin = source
                    if cell.startswith("assign "):
                        frontier.append((cell[7:], level + 1))
                        continue
                    cell_kind, cell_pins = cells[cell]
                    if STATE.match(cell_kind) and not cell_kind.startswith("ICG") or cell_kind.startswith("fake"):
                        starts.add(f"register {cell} ({cell_kind}.{out_pin})")
                        continue
                    if pin == "CLK":
                        chain.append(f"{cell} ({cell_kind})")
                    if level >= args.depth:
                        starts.add(f"deeper than {args.depth} levels at {cell}")
                        continue
                    for in_pin, in_nets in cell_pins.items():
                        if in_pin not in outputs.get(cell_kind, ()):
                            for in_net in in_nets:
                                frontier.append((in_net, level + 1))
                print(f"  {pin} <- {net}: {len(starts)} start points")
                if pin == "CLK":
                    print(f"    clock path, {len(chain)} cells: " + ", ".join(chain))
                for start in sorted(starts)[:40]:
                    print(f"    {start}")
                if len(starts) > 40:
                    print(f"    ... {len(starts) - 40} more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
