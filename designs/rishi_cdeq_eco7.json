{
  "top": "rishi_cdeq",
  "files": [
    "build/rishi_cdeq_eco7/src/rtl/cdeq_pkg.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_clock_gate.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_sync.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_reset_sync.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_clock_ctrl.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_shift_clock.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_sram_128x64.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_sram_256x128.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_input_reg.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_preadd.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_subfilter.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_postadd.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_output_reg.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_tap_bank.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_tap_combiner.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_stream.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_ahb_regs.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_domain_bridge.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_tap_library.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_loader.sv",
    "build/rishi_cdeq_eco7/src/rtl/cdeq_port_regs.sv",
    "build/rishi_cdeq_eco7/src/rtl/rishi_cdeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "test_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rishi_cdeq_tb",
    "files": [
      "build/rishi_cdeq_eco7/src/tb/rishi_cdeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rishi_cdeq_eco7/src/tests/cases/block"
    ],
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
      "+test=reset_edges",
      "+test=skip_sweep",
      "+test=skip_writes",
      "+test=skip_refill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rishi_cdeq_eco7/src/model/cdeq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "cdeq_stream"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rishi_cdeq_eco7/config.mk",
    "sdc": [
      "constraints/rishi_cdeq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
