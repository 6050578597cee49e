{
  "top": "pse_top",
  "files": [
    "rtl/common/pse_sync.sv",
    "rtl/common/pse_clock_gate.sv",
    "rtl/top/pse_reset.sv",
    "rtl/top/pse_pass_test.sv",
    "rtl/top/pse_cand_in.sv",
    "rtl/top/pse_ready_fit.sv",
    "rtl/top/pse_ready.sv",
    "rtl/top/pse_select.sv",
    "rtl/top/pse_compact.sv",
    "rtl/top/pse_drain.sv",
    "rtl/top/pse_result.sv",
    "rtl/top/pse_ahb_slave.sv",
    "rtl/top/pse_cfg_core.sv",
    "rtl/tile/pse_tile.sv",
    "rtl/tile/pse_tile_compress.sv",
    "rtl/tile/pse_tile_dot.sv",
    "rtl/tile/pse_tile_position.sv",
    "rtl/tile/pse_tile_round.sv",
    "rtl/tile/pse_tile_scale.sv",
    "rtl/tile/pse_tile_tables.sv",
    "rtl/top/pse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pse_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=reset_traffic",
      "+test=reset_handshake",
      "+test=reset_minimum +seed=3",
      "+test=edges",
      "+test=latency",
      "+test=budget_spent",
      "+test=markers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/*.sv",
  "macros": [
    "pse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/pse_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_token_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A GaAs 32-bit Adder"
    ]
  }
}
