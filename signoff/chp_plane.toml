include = "signoff/chp_plane.limits.toml"
design = "designs/chp_plane.json"
patience = 3

# -D layout=DIR judges a copy of the build folder
[vars]
layout = "build"

[files]
synth = "$layout/chp_plane/synth.v"
def = "$layout/chp_plane/final/chp_plane.def"
gds = "$layout/chp_plane/final/chp_plane.gds"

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
lef = "$layout/chp_port/views/chp_port.lef"
gds = "$layout/chp_port/final/chp_port.gds"
lib = { slow = "$layout/chp_port/views/chp_port_slow.lib", fast = "$layout/chp_port/views/chp_port_fast.lib", typical = "$layout/chp_port/views/chp_port_typical.lib" }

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"

# scan lockup latches, one at each of the top's chain ends
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the top's scan outputs, added in the layout flow so that the tester captures a stable bit"

# registers are word-aligned and every transfer is taken alike, sequential or not
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the register file decodes word addresses only, and AHB-Lite SEQ and NONSEQ transfers are served the same way"

# AHB-Lite slave to register file: a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.hs_req", "u_csr.hs_ack"]
reason = "request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hs_write", "u_ahb_slave.hs_addr", "u_ahb_slave.hs_wdata", "u_csr.hs_rdata", "u_csr.hs_error"]
reason = "held stable while the request or acknowledge that qualifies them is up, and taken only once it has been synchronized"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at their synchronizers and released synchronously"

# the partition's views carry no power, so each instance adds the figure of its own sign-off
# run (021, its workload at 850 MHz)
[power]
macro_mw.chp_port = 18.59
