{
  "top": "txdfe",
  "files": [
    "build/eco/sync_align/src/rtl/txdfe_pkg.sv",
    "build/eco/sync_align/src/rtl/txdfe_clock_gate.sv",
    "build/eco/sync_align/src/rtl/txdfe_index.sv",
    "build/eco/sync_align/src/rtl/txdfe_gain_table.sv",
    "build/eco/sync_align/src/rtl/txdfe_product_pair.sv",
    "build/eco/sync_align/src/rtl/txdfe_carry_save_tree.sv",
    "build/eco/sync_align/src/rtl/txdfe_complex_multiplier.sv",
    "build/eco/sync_align/src/rtl/txdfe_predistorter.sv",
    "build/eco/sync_align/src/rtl/txdfe_level_table.sv",
    "build/eco/sync_align/src/rtl/txdfe_modulator.sv",
    "build/eco/sync_align/src/rtl/txdfe_tile.sv",
    "build/eco/sync_align/src/rtl/txdfe_sync.sv",
    "build/eco/sync_align/src/rtl/txdfe_reset_sync.sv",
    "build/eco/sync_align/src/rtl/txdfe_reset.sv",
    "build/eco/sync_align/src/rtl/txdfe_sync_bus.sv",
    "build/eco/sync_align/src/rtl/txdfe_feeder.sv",
    "build/eco/sync_align/src/rtl/txdfe_ahb_slave.sv",
    "build/eco/sync_align/src/rtl/txdfe_control.sv",
    "build/eco/sync_align/src/rtl/txdfe_config_broadcast.sv",
    "build/eco/sync_align/src/rtl/txdfe_capture_tree.sv",
    "build/eco/sync_align/src/rtl/txdfe_capture_memory.sv",
    "build/eco/sync_align/src/rtl/txdfe_dac_output.sv",
    "build/eco/sync_align/src/rtl/txdfe.sv"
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
      "build/eco/sync_align/src/tb/txdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/sync_align/src/tests/cases/*.vec"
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
      "+test=errors,short_reset",
      "+test=fifo",
      "+test=txen",
      "+test=collide",
      "+test=sync"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/sync_align/src/model/txdfe_model.py",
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
