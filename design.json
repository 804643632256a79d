{
  "top": "garret_npd",
  "files": [
    "rtl/npd_pkg.sv",
    "rtl/garret_npd.sv",
    "rtl/npd_cfar.sv",
    "rtl/npd_clock_gate.sv",
    "rtl/npd_history.sv",
    "rtl/npd_hop.sv",
    "rtl/npd_ingress.sv",
    "rtl/npd_norm_acc.sv",
    "rtl/npd_report_fifo.sv",
    "rtl/npd_report_port.sv",
    "rtl/npd_reset_sync.sv",
    "rtl/npd_sorter.sv",
    "rtl/npd_sram_256x128.sv",
    "rtl/npd_sram_256x32.sv",
    "rtl/npd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_noc",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "garret_npd_tb",
    "files": [
      "tb/garret_npd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr3,mixed",
      "+test=dr4",
      "+test=dr5,full",
      "+test=order",
      "+test=seed8,lead",
      "+test=status",
      "+test=config",
      "+test=reset_core,scan_reset",
      "+test=reset_noc",
      "+test=reset_both",
      "+test=backpressure +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/npd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/garret_npd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tones_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 36.211, section 10.1.6.1",
      "3GPP TS 36.211, section 7.2"
    ]
  }
}
