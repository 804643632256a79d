{
  "top": "garret_npd",
  "files": [
    "build/garret_npd_hist256_1ghz/source/rtl/npd_pkg.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/garret_npd.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_cfar.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_clock_gate.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_history.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_hop.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_ingress.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_norm_acc.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_report_fifo.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_report_port.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_reset_sync.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_sorter.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_sram_256x256.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_sram_256x32.sv",
    "build/garret_npd_hist256_1ghz/source/rtl/npd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco_threshold/source/tb/garret_npd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_threshold/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco_threshold/source/tests/cases",
      "+test=dr3,mixed +cases=build/eco_threshold/source/tests/cases",
      "+test=dr4 +cases=build/eco_threshold/source/tests/cases",
      "+test=dr5,full +cases=build/eco_threshold/source/tests/cases",
      "+test=order +cases=build/eco_threshold/source/tests/cases",
      "+test=seed8,lead +cases=build/eco_threshold/source/tests/cases",
      "+test=status +cases=build/eco_threshold/source/tests/cases",
      "+test=config,thresh +cases=build/eco_threshold/source/tests/cases",
      "+test=reset_core,scan_reset +cases=build/eco_threshold/source/tests/cases",
      "+test=reset_noc +cases=build/eco_threshold/source/tests/cases",
      "+test=reset_both +cases=build/eco_threshold/source/tests/cases",
      "+test=backpressure +seed=3 +cases=build/eco_threshold/source/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_threshold/source/model/npd_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/garret_npd_1ghz_func.sdc"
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
