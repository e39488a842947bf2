{
  "top": "tce",
  "files": [
    "rtl/tce_pkg.sv",
    "rtl/tce_sync.sv",
    "rtl/tce_reset_sync.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_sram.sv",
    "rtl/tce_priority_encoder.sv",
    "rtl/tce_regfile.sv",
    "rtl/tce_core_control.sv",
    "rtl/tce_feeder.sv",
    "rtl/tce_weight_loader.sv",
    "rtl/tce_tile.sv",
    "rtl/tce_bank.sv",
    "rtl/tce_sequencer.sv",
    "rtl/tce_result_stream.sv",
    "rtl/tce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "macros": ["fakeram_256x128", "tce_tile"],
  "bench": {
    "top": "tce_tb",
    "files": ["tb/tce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=handshake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tce_model.py",
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/tce.func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
