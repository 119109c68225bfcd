{
  "top": "rishi_cdeq",
  "files": [
    "rtl/cdeq_pkg.sv",
    "rtl/cdeq_clock_gate.sv",
    "rtl/cdeq_sync.sv",
    "rtl/cdeq_reset_sync.sv",
    "rtl/cdeq_clock_ctrl.sv",
    "rtl/cdeq_shift_clock.sv",
    "rtl/cdeq_sram_128x64.sv",
    "rtl/cdeq_sram_256x128.sv",
    "rtl/cdeq_input_reg.sv",
    "rtl/cdeq_preadd.sv",
    "rtl/cdeq_subfilter.sv",
    "rtl/cdeq_postadd.sv",
    "rtl/cdeq_output_reg.sv",
    "rtl/cdeq_tap_bank.sv",
    "rtl/cdeq_tap_combiner.sv",
    "rtl/cdeq_stream.sv",
    "rtl/cdeq_ahb_regs.sv",
    "rtl/cdeq_domain_bridge.sv",
    "rtl/cdeq_tap_library.sv",
    "rtl/cdeq_loader.sv",
    "rtl/cdeq_port_regs.sv",
    "rtl/rishi_cdeq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sample", "period_ns": 0.9091, "target_ns": 0.9091},
    {"port": "clk_fabric", "period_ns": 2.5,    "target_ns": 2.5},
    {"port": "test_clk",   "period_ns": 1.0,    "target_ns": 1.0}
  ],
  "reset": {"port": "rst_sample_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rishi_cdeq_tb",
    "files": ["tb/rishi_cdeq_tb.sv"],
    "inc": [],
    "data": ["tests/cases/block"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swaps",
      "+test=sweep",
      "+test=ahb",
      "+test=library",
      "+test=resets",
      "+test=saturation",
      "+test=testmode",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdeq_model.py",
  "macros": ["fakeram_256x128", "fakeram7_128x64", "cdeq_stream"],
  "platform": "asap7",
  "flow": {
    "config": "flow/rishi_cdeq/config.mk",
    "sdc": ["constraints/rishi_cdeq.func.sdc"]
  },
  "goal": {"figure": "bench_block_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
