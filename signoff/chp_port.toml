include = "signoff/chp_port.limits.toml"
design = "designs/chp_port.json"

[files]
synth = "build/chp_port/synth.v"
def = "build/chp_port/final/chp_port.def"
gds = "build/chp_port/final/chp_port.gds"

# partition budgets (doc/budgets.rst): the link layer abuts the link pins,
# and the top keeps 0.70 of the period on the top-facing side
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "lnk*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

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

# scan lockup latches, one at each chain's end
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the scan outputs, added in the layout flow so that the next partition's chain captures a stable bit"

[[allow]]
what = "unread_input"
names = ["fwd_txn[5]", "mrsp_txn[5]", "xout_ctl[12]", "xout_ctl[13]", "xout_ctl[14]", "lnk_rx_dat_ctl[12]", "lnk_rx_dat_ctl[13]", "lnk_rx_dat_ctl[14]", "lnk_rx_req_data[52]", "lnk_rx_req_data[53]", "lnk_rx_req_data[54]", "lnk_rx_req_data[55]", "lnk_rx_req_data[56]", "lnk_rx_req_data[57]", "lnk_rx_req_data[58]", "lnk_rx_req_data[59]", "lnk_rx_req_data[60]", "lnk_rx_req_data[61]", "lnk_rx_req_data[62]", "lnk_rx_req_data[63]", "lnk_rx_rsp_data[10]", "lnk_rx_rsp_data[11]", "lnk_rx_rsp_data[12]", "lnk_rx_rsp_data[13]", "lnk_rx_rsp_data[14]", "lnk_rx_rsp_data[15]", "lnk_rx_rsp_data[16]", "lnk_rx_rsp_data[17]", "lnk_rx_rsp_data[18]", "lnk_rx_rsp_data[19]", "lnk_rx_rsp_data[20]", "lnk_rx_rsp_data[21]", "lnk_rx_rsp_data[22]", "lnk_rx_rsp_data[23]"]
reason = "reserved link fields, the half and beat fields that the fixed beat order makes redundant, and the top bit of numbers that the top never sends at or above TABLE_DEPTH"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"
