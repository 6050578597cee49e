{
  "top": "pse_tile",
  "files": [
    "rtl/common/pse_clock_gate.sv",
    "rtl/tile/pse_tile.sv",
    "rtl/tile/pse_tile_compress.sv",
    "rtl/tile/pse_tile_dot.sv",
    "rtl/tile/pse_tile_position.sv",
    "rtl/tile/pse_tile_round.sv",
    "rtl/tile/pse_tile_scale.sv",
    "rtl/tile/pse_tile_tables.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pse_tb",
    "files": [
      "rtl/common/pse_sync.sv",
      "rtl/top/pse_reset.sv",
      "rtl/top/pse_cand_in.sv",
      "rtl/top/pse_ready.sv",
      "rtl/top/pse_select.sv",
      "rtl/top/pse_compact.sv",
      "rtl/top/pse_drain.sv",
      "rtl/top/pse_result.sv",
      "rtl/top/pse_ahb_slave.sv",
      "rtl/top/pse_cfg_core.sv",
      "rtl/top/pse_top.sv",
      "model/pse_model.sv",
      "tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile[0]",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/pse_tile_func.sdc"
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
