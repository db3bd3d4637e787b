{
  "top": "attnbwd_tile",
  "files": [
    "rtl/attnbwd_pkg.sv",
    "rtl/common/attnbwd_clock_gate.sv",
    "rtl/common/attnbwd_sync.sv",
    "rtl/common/attnbwd_tree_reg.sv",
    "rtl/arith/attnbwd_compressor_tree.sv",
    "rtl/arith/attnbwd_e4m3_convert.sv",
    "rtl/arith/attnbwd_e4m3_mul.sv",
    "rtl/arith/attnbwd_fp32_add.sv",
    "rtl/arith/attnbwd_fp32_mul.sv",
    "rtl/arith/attnbwd_group_round.sv",
    "rtl/arith/attnbwd_group_sum.sv",
    "rtl/tile/attnbwd_tile.sv",
    "rtl/tile/attnbwd_tile_ds.sv",
    "rtl/tile/attnbwd_tile_stores.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "top": "attnbwd_tile_tb",
    "files": [
      "tb/attnbwd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=tile_lane5",
      "+case=tile_lane0",
      "+case=tile_corners",
      "+case=tile_lane5 +stall_pct=30 +seed=1",
      "+case=tile_lane0 +stall_pct=60 +seed=2",
      "+case=tile_corners +stall_pct=50 +seed=5",
      "+case=tile_lane5 +reset_test +stall_pct=20 +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+case=tile_lane0 +reset_test +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+case=tile_short_rows +idle_like_next +stall_pct=20 +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attnbwd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/attnbwd_tile_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
