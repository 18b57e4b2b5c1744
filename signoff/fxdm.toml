include = "signoff/fxdm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fxdm/synth/fxdm.v"
def = "build/fxdm/final/fxdm_final.def"
gds = "build/fxdm/final/fxdm.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxdm_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

[sim]
models = ["sim/asap7_clock_register.sv"]
