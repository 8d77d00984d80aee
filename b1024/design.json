{
  "top": "aracari_lzc",
  "files": [
    "rtl/lzc_pkg.sv",
    "rtl/lzc_clock_gate.sv",
    "rtl/lzc_sync.sv",
    "rtl/lzc_reset_sync.sv",
    "b1024/rtl/lzc_sram_1024x64.sv",
    "rtl/lzc_sram_256x64.sv",
    "rtl/lzc_sram_256x32.sv",
    "b1024/rtl/lzc_lift_port.sv",
    "b1024/rtl/lzc_store.sv",
    "b1024/rtl/lzc_loader.sv",
    "rtl/lzc_lifting.sv",
    "rtl/lzc_dmax.sv",
    "rtl/lzc_coder.sv",
    "rtl/lzc_packer.sv",
    "rtl/lzc_sequencer.sv",
    "rtl/lzc_crossing.sv",
    "b1024/rtl/lzc_control.sv",
    "b1024/rtl/aracari_lzc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "aracari_lzc_tb",
    "files": [
      "tb/aracari_lzc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half_load",
      "+test=sustained",
      "+test=idle",
      "+test=mixed",
      "+test=cut",
      "+test=backpressure +seed=7",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=framing",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lzc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "b1024/constraints/aracari_lzc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Alagoda, VLSI implementation of a massively parallel wavelet based zerotree coder for the intelligent pixel array, Edith Cowan University, 2001"
    ]
  }
}
