include = "signoff/chp_port.limits.toml"
design = "designs/chp_port.json"

[files]
synth = "build/chp_port/synth/chp_port.v"
def = "build/chp_port/final/chp_port.def"
gds = "build/chp_port/final/chp_port.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/chp_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chp_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"
