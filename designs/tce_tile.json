{
  "top": "tce_tile",
  "files": [
    "rtl/tce_pkg.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "reset", "active": "high", "sync": true},
  "macros": [],
  "bench": {
    "top": "tce_tb",
    "files": [
      "rtl/tce_sync.sv",
      "rtl/tce_reset_sync.sv",
      "rtl/tce_sram.sv",
      "rtl/tce_priority_encoder.sv",
      "rtl/tce_regfile.sv",
      "rtl/tce_core_control.sv",
      "rtl/tce_feeder.sv",
      "rtl/tce_weight_loader.sv",
      "rtl/tce_bank.sv",
      "rtl/tce_sequencer.sv",
      "rtl/tce_result_stream.sv",
      "rtl/tce.sv",
      "tb/tce_tb.sv"
    ],
    "instance": "dut.g_tile[0].u_tile",
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=patterns",
      "+test=pressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tce_model.py",
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/tce_tile.func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
