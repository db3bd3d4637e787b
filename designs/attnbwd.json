{
  "top": "attnbwd",
  "files": [
    "rtl/attnbwd_pkg.sv",
    "rtl/common/*.sv",
    "rtl/arith/*.sv",
    "rtl/sram/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attnbwd_tb",
    "files": [
      "tb/attnbwd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +ready=random +ready_pct=60 +step_window=16 +seed=11",
      "+test=backpressure +ready=after_valid +ready_pct=80 +step_window=32 +source_idle_pct=10 +seed=12",
      "+test=held_beats,source_alternate,refusal_cost,axi_reset_late,back_to_back_records +seed=23",
      "+test=back_to_back +ready=random +ready_pct=90 +source_idle_pct=20 +seed=19",
      "+test=special +ready=after_valid +step_window=8 +seed=14",
      "+test=reset_compute +reset_sweep=events +seed=15 +verilator+rand+reset+2 +verilator+seed+15",
      "+test=reset_compute +seed=21 +verilator+rand+reset+2 +verilator+seed+21",
      "+test=reset_axi +reset_sweep=config +seed=16 +verilator+rand+reset+2 +verilator+seed+16",
      "+test=reset_both +seed=17 +verilator+rand+reset+2 +verilator+seed+17",
      "+test=reset_both +seed=22 +verilator+rand+reset+2 +verilator+seed+22",
      "+test=axi +seed=18 +verilator+rand+reset+2 +verilator+seed+18"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attnbwd_model.py",
  "macros": [
    "attnbwd_tile",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/attnbwd_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
