#!/usr/bin/env python3
"""Lock-step comparison of two netlists of rpe under the top-level testbench.

The lead netlist is the testbench's own dut. The shadow netlist is renamed
rpe_shadow and bound into the testbench on the same inputs, its outputs left
open. Every register, clock gate and memory output of the two is compared
1 ps after each edge of the four clocks.
"""
import argparse
import re
import sys
from pathlib import Path

STATE_CELL = re.compile(r"^\s*((?:DFFHQN|SDFH|ICG)x\d+)_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\w+)\s*\(", re.M)
MACRO = re.compile(r"^\s*(fakeram\w*|fakeregfile\w*)\s+(\\\S+|\w+)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)
MACRO_OUT = {"fakeregfile_32x46": "rdata_out"}
LIMIT_NEW = 400
LIMIT_COUNT = 400


def states(text):
    found = {}
    for cell, name in STATE_CELL.findall(text):
        found[name.lstrip("\\")] = cell
    return found


def macros(text):
    return {name.lstrip("\\"): kind for kind, name in MACRO.findall(text)}


def ref(scope, name):
    return f"{scope}.\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lead", required=True, type=Path)
    parser.add_argument("--shadow", required=True, type=Path)
    parser.add_argument("--lead-name", default="final")
    parser.add_argument("--shadow-name", default="synth")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lead = args.lead.read_text()
    shadow = args.shadow.read_text()
    lead_states = states(lead)
    shadow_states = states(shadow)
    common = sorted(set(lead_states) & set(shadow_states))
    only_lead = sorted(set(lead_states) - set(shadow_states))
    only_shadow = sorted(set(shadow_states) - set(lead_states))
    lead_macros = macros(lead)
    common_macros = sorted(set(lead_macros) & set(macros(shadow)))
    ports = PORT.findall(shadow)
    if not common or not ports:
        print("compare.py: no registers or no ports found", file=sys.stderr)
        return 1

    renamed, count = re.subn(r"^module\s+rpe\b", "module rpe_shadow", shadow, count=1, flags=re.M)
    if count != 1:
        print(f"compare.py: no module rpe in {args.shadow}", file=sys.stderr)
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "shadow.v").write_text(renamed)

    names = common + [f"{m}.{MACRO_OUT.get(lead_macros[m], 'rd_out')}" for m in common_macros]
    with open(args.out / "registers.txt", "w") as table:
        for index, name in enumerate(names):
            table.write(f"{index}\t{name}\t{lead_states.get(name, 'macro')}\n")

    out = ["`timescale 1ns/1ps", "module gatesim_compare ("]
    out.append(",\n".join(f"  input wire {size or ''}{name}" for _, size, name in ports))
    out.append(");")
    for kind, size, name in ports:
        if kind == "output":
            out.append(f"  wire {size or ''}shadow_{name};")
    connections = []
    for kind, size, name in ports:
        connections.append(f"    .{name}({'shadow_' + name if kind == 'output' else name})")
    out.append("  rpe_shadow u_shadow (\n" + ",\n".join(connections) + "\n  );")

    # macros start alike
    out.append("  initial begin")
    for macro in common_macros:
        out.append(f"    {ref('u_shadow', macro)}.mem = {ref('rpe_tb.dut', macro)}.mem;")
    out.append("  end")

    out.append(f"""
  int samples = 0;
  int differing = 0;
  int last_count = 0;
  int shown_new = 0;
  int shown_count = 0;
  int ever = 0;
  realtime first_time = -1;
  string first_name = "";
  bit seen [{len(names)}];
  bit port_seen [{len(ports)}];

  function automatic void differ(int index, string name, logic [127:0] lead_value, logic [127:0] shadow_value);
    differing++;
    if (!seen[index]) begin
      seen[index] = 1;
      ever++;
      if (first_time < 0) begin
        first_time = $realtime;
        first_name = name;
      end
      if (shown_new < {LIMIT_NEW}) begin
        $display("COMPARE NEW %0.3f %s {args.lead_name} %0h {args.shadow_name} %0h", $realtime, name, lead_value,
                 shadow_value);
        shown_new++;
      end
    end
  endfunction

  function automatic void port_differ(int index, string name);
    if (!port_seen[index]) begin
      port_seen[index] = 1;
      $display("COMPARE PORT %0.3f %s", $realtime, name);
    end
  endfunction
""")
    out.append("  function automatic void compare_all();")
    out.append("    differing = 0;")
    for index, name in enumerate(common):
        a = f"{ref('rpe_tb.dut', name)}.state"
        b = f"{ref('u_shadow', name)}.state"
        out.append(f"    if ({a} !== {b}) differ({index}, \"{name}\", 128'({a}), 128'({b}));")
    for offset, macro in enumerate(common_macros):
        field = MACRO_OUT.get(lead_macros[macro], "rd_out")
        a = f"{ref('rpe_tb.dut', macro)}.{field}"
        b = f"{ref('u_shadow', macro)}.{field}"
        index = len(common) + offset
        out.append(f"    if ({a} !== {b}) differ({index}, \"{macro}.{field}\", 128'({a}), 128'({b}));")
    for index, (kind, size, name) in enumerate(ports):
        if kind == "output":
            out.append(f"    if ({name} !== shadow_{name}) port_differ({index}, \"{name}\");")
    out.append("  endfunction")

    out.append(f"""
  always @(posedge rx_clk or negedge rx_clk or posedge host_clk or negedge host_clk or posedge reg_clk
           or negedge reg_clk or posedge scan_clk or negedge scan_clk) begin
    #0.001;
    samples++;
    compare_all();
    if (differing != last_count && shown_count < {LIMIT_COUNT}) begin
      $display("COMPARE COUNT %0.3f %0d", $realtime, differing);
      shown_count++;
    end
    last_count = differing;
  end

  final begin
    $display("COMPARE {len(names)} states ({len(common)} registers and clock gates, {len(common_macros)} memory outputs), %0d samples", samples);
    if (first_time < 0) begin
      $display("COMPARE SAME: no state differs");
    end else begin
      $display("COMPARE FIRST %0.3f %s, %0d states differed at some sample", first_time, first_name, ever);
    end
  end
endmodule
""")
    bind = ",\n".join(f"  .{name}({name})" for _, _, name in ports)
    out.append(f"bind rpe_tb gatesim_compare u_compare (\n{bind}\n);")
    (args.out / "compare.sv").write_text("\n".join(out) + "\n")
    print(f"compare.py: {len(common)} registers and clock gates, {len(common_macros)} memories, "
          f"{len(only_lead)} only in {args.lead_name}, {len(only_shadow)} only in {args.shadow_name}")
    for name in only_lead[:20]:
        print(f"compare.py: only in {args.lead_name}: {name}")
    for name in only_shadow[:20]:
        print(f"compare.py: only in {args.shadow_name}: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
