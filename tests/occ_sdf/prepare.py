#!/usr/bin/env python3
"""Copies of the final netlist and of one corner's SDF for the simulator, optionally damaged."""

import argparse
import re
import sys

NETLIST_GATE = re.escape(r"\u_occ_rx.u_pll_gate.u_icg ")
SDF_GATE = re.escape(r"u_occ_rx\.u_pll_gate\.u_icg")
AND_PINS = {"CLK": "A", "ENA": "B", "GCLK": "Y"}


def enable_net(text, controller):
    found = re.search(r"ICGx2_ASAP7_75t_\w+ " + re.escape("\\u_occ_%s.u_pll_gate.u_icg " % controller) + r" \((.*?)\);",
                      text, re.S)
    if not found:
        sys.exit("prepare: no clock gate u_occ_%s.u_pll_gate.u_icg in the netlist" % controller)
    net = dict(re.findall(r"\.(\w+)\(([^)]*)\)", found.group(1)))["ENA"].strip()
    return "dut." + net + (" " if net.startswith("\\") else "")


def netlist_copy(source, target, nets, damage):
    text = open(source).read()

    # the enables of the pll gates, which the bench watches
    with open(nets, "w") as out:
        for controller in ("rx", "host"):
            out.write("`define %s_PLL_ENABLE %s\n" % (controller.upper(), enable_net(text, controller)))

    # the kit has models of the RVT cells only, and the flavours differ in timing alone
    text = re.sub(r"_ASAP7_75t_(?:L|SL) ", "_ASAP7_75t_R ", text)

    # the rx pll gate becomes a plain and cell, with no latch to hold its enable
    if damage == "gate":
        found = re.search(r"ICGx2_ASAP7_75t_R " + NETLIST_GATE + r" \((.*?)\);", text, re.S)
        if not found:
            sys.exit("prepare: no clock gate u_occ_rx.u_pll_gate.u_icg in the netlist")
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", found.group(1)))
        cell = "AND2x2_ASAP7_75t_R \\u_occ_rx.u_pll_gate.u_icg  (.A(%s), .B(%s), .Y(%s));" % (
            pins["CLK"], pins["ENA"], pins["GCLK"])
        text = text[:found.start()] + cell + text[found.end():]
    open(target, "w").write(text)


def gate_cell(text, damage):
    if damage == "gate":
        return "", 1

    # the fall of the gated clock once the enable is low, which ends the last pulse of a burst, follows
    # the clock by 1 ps instead of the gate's own delay
    return re.subn(r"(\(COND \(~ENA & ~SE\)\s*\(IOPATH CLK GCLK \(\) )\([^)]*\)", r"\1(1.0::1.0)", text)


def sdf_copy(source, target, damage):
    cell_type = re.compile(r'\(CELLTYPE "(\w+?)_ASAP7_75t_(?:L|SL)"\)')
    gate_pin = re.compile(r"(" + SDF_GATE + r")/(CLK|ENA|GCLK|SE)\b")
    gate_instance = re.compile(r"\(INSTANCE " + SDF_GATE + r"\)")
    wires = 0
    cells = 0
    block = []
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            line = cell_type.sub(r'(CELLTYPE "\1_ASAP7_75t_R")', line)

            # wires of the and cell, which has no test enable
            if damage == "gate" and gate_pin.search(line):
                wires += 1
                if gate_pin.search(line).group(2) == "SE":
                    continue
                line = gate_pin.sub(lambda pin: pin.group(1) + "/" + AND_PINS[pin.group(2)], line)

            # the cells of the file, held until their instance is known
            if damage != "none" and (line.startswith(" (CELL") or block):
                block.append(line)
                if line.startswith(" )"):
                    text = "".join(block)
                    block = []
                    if gate_instance.search(text):
                        text, count = gate_cell(text, damage)
                        cells += count
                    out.write(text)
                continue
            out.write(line)
    if damage == "gate" and wires != 4:
        sys.exit("prepare: %d wires of the rx pll gate found, not 4" % wires)
    if damage != "none" and cells != 1:
        sys.exit("prepare: the rx pll gate's delays were not changed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True)
    parser.add_argument("--out-nets", required=True)
    parser.add_argument("--damage", choices=["none", "gate", "delay"], default="none")
    args = parser.parse_args()
    netlist_copy(args.netlist, args.out_netlist, args.out_nets, args.damage)
    sdf_copy(args.sdf, args.out_sdf, args.damage)


if __name__ == "__main__":
    main()
