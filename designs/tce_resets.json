{
  "top": "tce",
  "files": [
    "build/tce_resets/src/rtl/tce_pkg.sv",
    "build/tce_resets/src/rtl/tce_sync.sv",
    "build/tce_resets/src/rtl/tce_reset_sync.sv",
    "build/tce_resets/src/rtl/tce_clock_gate.sv",
    "build/tce_resets/src/rtl/tce_sram.sv",
    "build/tce_resets/src/rtl/tce_priority_encoder.sv",
    "build/tce_resets/src/rtl/tce_regfile.sv",
    "build/tce_resets/src/rtl/tce_core_control.sv",
    "build/tce_resets/src/rtl/tce_feeder.sv",
    "build/tce_resets/src/rtl/tce_weight_loader.sv",
    "build/tce_resets/src/rtl/tce_tile.sv",
    "build/tce_resets/src/rtl/tce_bank.sv",
    "build/tce_resets/src/rtl/tce_sequencer.sv",
    "build/tce_resets/src/rtl/tce_result_stream.sv",
    "build/tce_resets/src/rtl/tce_layer_counters.sv",
    "build/tce_resets/src/rtl/tce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
  "macros": [
    "fakeram_256x128",
    "tce_tile"
  ],
  "bench": {
    "top": "tce_tb",
    "files": [
      "build/tce_resets/src/tb/tce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=partial",
      "+test=idle",
      "+test=pressure",
      "+test=shapes",
      "+test=patterns",
      "+test=weights",
      "+test=registers",
      "+test=core_reset,reset_streams",
      "+test=reset_power_up,reset_framing,fabric_reset",
      "+test=handshake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tce_model.py",
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tce.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
