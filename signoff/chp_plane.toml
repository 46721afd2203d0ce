include = "signoff/chp_plane.limits.toml"
design = "designs/chp_plane.json"
patience = 3

[files]
synth = "build/chp_plane/synth/chp_plane.v"
def = "build/chp_plane/final/chp_plane.def"
gds = "build/chp_plane/final/chp_plane.gds"

# drivers and loads beside the locked budgets
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "ahb_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lnk*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "ahb_h*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the interrupt goes to the service controller beside the notch, half a period away
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports are held by scan_en and test_mode in the functional mode
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "chp_port"
lef = "build/chp_port/views/chp_port.lef"
gds = "build/chp_port/final/chp_port.gds"
lib = { slow = "build/chp_port/views/chp_port_slow.lib", fast = "build/chp_port/views/chp_port_fast.lib", typical = "build/chp_port/views/chp_port_typical.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/chp_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chp_plane.shift.sdc"]

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_64x64 = 0.8

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at their synchronizers and released synchronously"
