{
  "top": "edenton_mds",
  "files": [
    "rtl/mds_clock_gate.sv",
    "rtl/mds_sync.sv",
    "rtl/mds_reset_sync.sv",
    "rtl/mds_sram_256x64.sv",
    "rtl/mds_sram_256x128.sv",
    "rtl/mds_sram_2048x39.sv",
    "rtl/mds_sram_64x64.sv",
    "rtl/mds_input.sv",
    "rtl/mds_profile_loader.sv",
    "rtl/mds_whitening.sv",
    "rtl/mds_branch_metric.sv",
    "rtl/mds_acs.sv",
    "rtl/mds_survivor.sv",
    "rtl/mds_residual.sv",
    "rtl/mds_statistics.sv",
    "rtl/mds_defect_detector.sv",
    "rtl/mds_datapath.sv",
    "rtl/mds_defect_map.sv",
    "rtl/mds_capture.sv",
    "rtl/mds_apb_slave.sv",
    "rtl/mds_csr.sv",
    "rtl/edenton_mds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.999,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edenton_mds_tb",
    "files": [
      "tb/edenton_mds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=defect_burst",
      "+test=zone_gap",
      "+test=late_zone",
      "+test=profile_commit",
      "+test=backpressure",
      "+test=long_sector",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=sram_meet",
      "+test=regs",
      "+test=stats_follow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mds_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
