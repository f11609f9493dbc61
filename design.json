{
  "top": "keila_dnp",
  "files": [
    "rtl/dnp_pkg.sv",
    "rtl/dnp_sync.sv",
    "rtl/dnp_reset_sync.sv",
    "rtl/dnp_clock_gate.sv",
    "rtl/dnp_sram_256x64.sv",
    "rtl/dnp_sram_128x64.sv",
    "rtl/dnp_sram_256x32.sv",
    "rtl/dnp_sram_256x128.sv",
    "rtl/dnp_async_fifo.sv",
    "rtl/dnp_config.sv",
    "rtl/dnp_decoder.sv",
    "rtl/dnp_ingress.sv",
    "rtl/dnp_schedule.sv",
    "rtl/dnp_window.sv",
    "rtl/dnp_bilateral_tap.sv",
    "rtl/dnp_bilateral.sv",
    "rtl/dnp_recip_rsqrt.sv",
    "rtl/dnp_normals.sv",
    "rtl/dnp_depth_mean.sv",
    "rtl/dnp_downsample.sv",
    "rtl/dnp_tiles.sv",
    "rtl/dnp_drain.sv",
    "rtl/keila_dnp.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_in",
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
      "port": "rst_in_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "keila_dnp_tb",
    "files": [
      "tb/keila_dnp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=borders",
      "+test=backpressure",
      "+test=gaps",
      "+test=inframe",
      "+test=reset_core",
      "+test=reset_in",
      "+test=reset_both",
      "+test=config_change",
      "+test=reset_min",
      "+test=reset_config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dnp.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/keila_dnp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kilopixel",
    "claimed": 2997
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
