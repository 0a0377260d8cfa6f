{
  "top": "curlew_pimc",
  "files": [
    "rtl/pimc_sync2.sv",
    "rtl/pimc_icg.sv",
    "rtl/pimc_clkmux.sv",
    "rtl/pimc_clkgen.sv",
    "rtl/pimc_rstgen.sv",
    "rtl/pimc_sram_256x128.sv",
    "rtl/pimc_sram_256x64.sv",
    "rtl/pimc_rf_64x64.sv",
    "rtl/pimc_thru.sv",
    "rtl/pimc_tx_ingress.sv",
    "rtl/pimc_serial.sv",
    "rtl/pimc_nco.sv",
    "rtl/pimc_expand.sv",
    "rtl/pimc_halfband.sv",
    "rtl/pimc_delay.sv",
    "rtl/pimc_fir.sv",
    "rtl/pimc_rx.sv",
    "rtl/pimc_window.sv",
    "rtl/pimc_adapt.sv",
    "rtl/pimc_cfg_cdc.sv",
    "rtl/pimc_ahb.sv",
    "rtl/curlew_pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "curlew_pimc_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/models/ICGx2_ASAP7_75t_L.v",
      "tb/models/AO22x2_ASAP7_75t_L.v",
      "tb/curlew_pimc_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=datapath",
      "+test=adapt",
      "+test=timeout",
      "+test=stale",
      "+test=ahb",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=align",
      "+test=decode",
      "+test=clip"
    ],
    "seconds": 20
  },
  "spec": "doc/plan.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/curlew_pimc_grade_standard.sdc",
      "constraints/curlew_pimc_func.sdc",
      "constraints/curlew_pimc_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
