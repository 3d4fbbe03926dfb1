{
  "top": "shunde_erm",
  "files": [
    "rtl/erm_pkg.sv",
    "rtl/erm_sync.sv",
    "rtl/erm_reset_sync.sv",
    "rtl/erm_clock_gate.sv",
    "rtl/erm_sram_2p.sv",
    "rtl/erm_ingress.sv",
    "rtl/erm_remapper.sv",
    "rtl/erm_wfile.sv",
    "rtl/erm_bfly_node.sv",
    "rtl/erm_butterfly.sv",
    "rtl/erm_lane.sv",
    "rtl/erm_merge.sv",
    "rtl/erm_ahb.sv",
    "rtl/erm_bridge.sv",
    "rtl/erm_regs.sv",
    "rtl/shunde_erm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shunde_erm_tb",
    "files": [
      "model/erm_model.sv",
      "tb/erm_bench_if.sv",
      "tb/erm_bench.sv",
      "tb/shunde_erm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=forward",
      "+test=edges",
      "+test=collide +seed=2",
      "+test=saturate",
      "+test=registers",
      "+test=core_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=fab_reset +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=reset_min +seed=6",
      "+test=random +seed=7",
      "+test=ordering"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/erm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_event_8ch",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
