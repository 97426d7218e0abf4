{
  "top": "pistachio_dru",
  "files": [
    "build/eco/src/rtl/dru_pkg.sv",
    "build/eco/src/rtl/dru_axi_regs.sv",
    "build/eco/src/rtl/dru_check_lane.sv",
    "build/eco/src/rtl/dru_clock_gate.sv",
    "build/eco/src/rtl/dru_decode_out.sv",
    "build/eco/src/rtl/dru_exec_in.sv",
    "build/eco/src/rtl/dru_fetch_in.sv",
    "build/eco/src/rtl/dru_ftq.sv",
    "build/eco/src/rtl/dru_history.sv",
    "build/eco/src/rtl/dru_ram_64x64.sv",
    "build/eco/src/rtl/dru_redirect_arb.sv",
    "build/eco/src/rtl/dru_redirect_out.sv",
    "build/eco/src/rtl/dru_reset_sync.sv",
    "build/eco/src/rtl/dru_return_stack.sv",
    "build/eco/src/rtl/dru_slot_select.sv",
    "build/eco/src/rtl/pistachio_dru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "axi_clk",
      "period_ns": 1.694,
      "target_ns": 1.694
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pistachio_dru_tb",
    "files": [
      "build/eco/src/tb/dru_ref_model.sv",
      "build/eco/src/tb/dru_stimulus.sv",
      "build/eco/src/tb/pistachio_dru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls +seed=3",
      "+test=errors +seed=4",
      "+test=redirects +seed=5",
      "+test=ftq +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=axi +seed=9",
      "+test=saturate +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/dru_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "blocks_per_kcycle_per_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
