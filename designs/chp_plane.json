{
  "top": "chp_plane",
  "files": [
    "rtl/chp_pkg.sv",
    "rtl/chp_clock_gate.sv",
    "rtl/chp_sync2.sv",
    "rtl/chp_reset_sync.sv",
    "rtl/chp_sram_128x64.sv",
    "rtl/chp_sram_64x64.sv",
    "rtl/chp_port_rx.sv",
    "rtl/chp_port_reqq.sv",
    "rtl/chp_port_pend.sv",
    "rtl/chp_port_sb.sv",
    "rtl/chp_port_ibuf.sv",
    "rtl/chp_port_ebuf.sv",
    "rtl/chp_port_earb.sv",
    "rtl/chp_port_tx.sv",
    "rtl/chp_port.sv",
    "rtl/chp_req_arb.sv",
    "rtl/chp_serializer.sv",
    "rtl/chp_bcast.sv",
    "rtl/chp_merge.sv",
    "rtl/chp_xbar_sched.sv",
    "rtl/chp_xbar.sv",
    "rtl/chp_ahb_slave.sv",
    "rtl/chp_csr.sv",
    "rtl/chp_plane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ahb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chp_tb",
    "files": [
      "tb/chp_ref_pkg.sv",
      "tb/chp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=moesi",
      "+test=errors",
      "+test=full",
      "+test=writeback",
      "+test=core_reset",
      "+test=ahb",
      "+test=slow_socket",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/chp_ref_pkg.sv",
  "macros": [
    "chp_port",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chp_plane/setup.tcl",
    "sdc": [
      "constraints/chp_plane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Coherency Hub Design for Multi-Node Victoria Falls Server Systems",
      "Victoria Falls: Scaling Highly-Threaded Processor Cores"
    ]
  }
}
