#!/usr/bin/env python3
"""Cell models for the netlist comparison.

Combinational cells are taken from the kit's RVT models without their specify
blocks and renamed to the flavours that the netlists use. The flops and the
clock gate are written here, so that their state starts from a value drawn
from the instance name (see start.sv) and can be read as STATE by the
comparison.
"""
import argparse
import re
import sys
from pathlib import Path

KIT_FILES = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s+\S", re.M)

FLOP = """module {name} (QN, D, CLK);
  output QN;
  input D, CLK;
  reg state;
  initial state = gatesim_start::draw($sformatf("%m"));
  always @(posedge CLK) state <= ~D;
  assign QN = state;
endmodule
"""

SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;
  initial state = gatesim_start::draw($sformatf("%m"));
  always @(posedge CLK) state <= SE ? ~SI : ~D;
  assign QN = state;
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg state;
  initial state = gatesim_start::draw($sformatf("%m"));
  always @(CLK or ENA or SE) if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
"""


def kit_modules(kit):
    modules = {}
    for file in KIT_FILES:
        text = (kit / file).read_text()
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", text, flags=re.S | re.M):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S)
            modules[match.group(1)] = body
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("netlists", nargs="+", type=Path)
    args = parser.parse_args()

    used = set()
    for netlist in args.netlists:
        used.update(CELL.findall(netlist.read_text()))
    modules = kit_modules(args.kit)

    lines = ["`timescale 1ns/1ps"]
    missing = []
    for base, flavour in sorted(used):
        name = f"{base}_ASAP7_75t_{flavour}"
        if base.startswith("DFFHQN"):
            lines.append(FLOP.format(name=name))
        elif base.startswith("SDFH"):
            lines.append(SCAN_FLOP.format(name=name))
        elif base.startswith("ICG"):
            lines.append(CLOCK_GATE.format(name=name))
        elif base in modules:
            lines.append(modules[base].replace(f"{base}_ASAP7_75t_R", name, 1))
        else:
            missing.append(name)
    if missing:
        print("cells.py: no model for " + " ".join(missing), file=sys.stderr)
        return 1
    args.out.write_text("\n".join(lines) + "\n")
    print(f"cells.py: {len(used)} cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
