{
  "top": "txdfe",
  "files": [
    "rtl/txdfe_pkg.sv",
    "rtl/txdfe_clock_gate.sv",
    "rtl/txdfe_index.sv",
    "rtl/txdfe_gain_table.sv",
    "rtl/txdfe_product_pair.sv",
    "rtl/txdfe_carry_save_tree.sv",
    "rtl/txdfe_complex_multiplier.sv",
    "rtl/txdfe_predistorter.sv",
    "rtl/txdfe_level_table.sv",
    "rtl/txdfe_modulator.sv",
    "rtl/txdfe_tile.sv",
    "rtl/txdfe_sync.sv",
    "rtl/txdfe_reset_sync.sv",
    "rtl/txdfe_reset.sv",
    "rtl/txdfe_sync_bus.sv",
    "rtl/txdfe_feeder.sv",
    "rtl/txdfe_ahb_slave.sv",
    "rtl/txdfe_control.sv",
    "rtl/txdfe_config_broadcast.sv",
    "rtl/txdfe_capture_tree.sv",
    "rtl/txdfe_capture_memory.sv",
    "rtl/txdfe_dac_output.sv",
    "rtl/txdfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ahb_hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txdfe_tb",
    "files": [
      "tb/txdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.vec"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=capture",
      "+test=capture_now",
      "+test=capture_chains",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=short_reset",
      "+test=errors",
      "+test=fifo",
      "+test=txen",
      "+test=collide"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txdfe_model.py",
  "macros": [
    "fakeram_256x64",
    "txdfe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txdfe/config.mk",
    "sdc": [
      "constraints/txdfe_func.sdc"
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
