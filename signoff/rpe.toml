include = "signoff/rpe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rpe.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# the clock gates of each controller's PLL leg see the PLL clock in every mode, shift included,
# although no flop does there
[[timing.clock]]
name = ["rx_clk"]
modes = ["shift"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["host_clk"]
modes = ["shift"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]
