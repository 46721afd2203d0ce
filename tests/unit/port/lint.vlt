`verilator_config
lint_off -file "*macros/*"
lint_off -rule UNUSEDPARAM -file "*rtl/chp_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/chp_port.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/chp_port.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/chp_port_reqq.sv" -match "*request_data*63:52*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/chp_port_pend.sv" -match "*store_read_data*63:50*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/chp_port_sb.sv" -match "*_txn_in*"
