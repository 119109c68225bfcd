{
  "top": "cdeq_stream",
  "files": [
    "rtl/cdeq_pkg.sv",
    "rtl/cdeq_clock_gate.sv",
    "rtl/cdeq_sram_128x64.sv",
    "rtl/cdeq_input_reg.sv",
    "rtl/cdeq_preadd.sv",
    "rtl/cdeq_subfilter.sv",
    "rtl/cdeq_postadd.sv",
    "rtl/cdeq_output_reg.sv",
    "rtl/cdeq_tap_bank.sv",
    "rtl/cdeq_tap_combiner.sv",
    "rtl/cdeq_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9091, "target_ns": 0.9091}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cdeq_stream_tb",
    "files": ["tb/cdeq_stream_tb.sv"],
    "inc": [],
    "data": ["tests/cases/stream"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=pingpong",
      "+test=reset",
      "+test=saturation",
      "+test=swaps",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdeq_model.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdeq_stream/config.mk",
    "sdc": ["constraints/cdeq_stream.func.sdc"]
  },
  "goal": {"figure": "bench_stream_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
