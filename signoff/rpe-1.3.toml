include = ["signoff/rpe.limits.toml", "signoff/rpe.common.toml"]
design = "$build/eco/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco/synth/rpe.v"
def = "$build/eco/flow/6_final.def"
gds = "$build/eco/flow/6_final.gds"

# runs of release 1.3
# sign-off takes twelve runs of the design's testbench at most, so these count for coverage and
# mutants only, and are left out at a release
[[extra_bench]]
top = "rpe_tb"
files = ["$build/eco/source/tb/rpe_tb_pkg.sv", "$build/eco/source/tb/rpe_tb_stream.sv",
  "$build/eco/source/tb/rpe_tb_host.sv", "$build/eco/source/tb/rpe_tb_agent.sv",
  "$build/eco/source/tb/rpe_tb_cpl.sv", "$build/eco/source/tb/rpe_tb_csr.sv",
  "$build/eco/source/tb/rpe_tb_rules.sv", "$build/eco/source/tb/rpe_tb.sv",
  "$build/eco/source/tb/rpe_tb_meet.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=zero_length +cases=$build/eco/source/tests/cases",
  "+test=zero_reset +cases=$build/eco/source/tests/cases",
  "+test=zero_status +cases=$build/eco/source/tests/cases"]

# a change in metal only on the routed database of release 1.2
[frozen]
start = "$build/flow/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
except = [
  # new nets
  "eco_*",
  # outputs of the length flops and the valid flop at D1
  "_003775_", "_003776_", "_003777_", "_003778_", "_003779_", "_003780_", "_003781_",
  "_003782_", "_003783_", "_003784_", "_003785_", "_003786_", "_003787_", "_002190_",
  # next values of the key check's status and of the first page's hit
  "_063835_", "_063838_", "_063839_", "net14067", "net14070",
  # revision ties, old and spare
  "_040972_", "_040973_", "spare_revision_0_net", "spare_revision_1_net",
  # tie nets of the spare groups used
  "spare_11_05_tie_net", "spare_11_06_tie_net", "spare_12_05_tie_net", "spare_12_07_tie_net",
  "spare_13_05_tie_net", "spare_13_06_tie_net", "spare_14_06_tie_net", "spare_15_07_tie_net",
  # neighbours that the router moved by a via or a jog on M1 to M4 to reach the new pins
  "_000468_", "_001805_", "_010401_", "clknet_leaf_189__026848_"]
reason = "the nets that the layout change cuts or joins, and the four neighbours that the router moved to reach them, as its log lists them (run record r15)"

# no cell of release 1.2 added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
