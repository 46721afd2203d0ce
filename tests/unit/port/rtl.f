rtl/chp_pkg.sv
rtl/chp_clock_gate.sv
rtl/chp_sram_128x64.sv
rtl/chp_sram_64x64.sv
rtl/chp_port_rx.sv
rtl/chp_port_reqq.sv
rtl/chp_port_pend.sv
rtl/chp_port_sb.sv
rtl/chp_port_ibuf.sv
rtl/chp_port_ebuf.sv
rtl/chp_port_earb.sv
rtl/chp_port_tx.sv
rtl/chp_port.sv
