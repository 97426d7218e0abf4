{
  "top": "pistachio_dru",
  "files": [
    "rtl/dru_pkg.sv",
    "rtl/dru_axi_regs.sv",
    "rtl/dru_check_lane.sv",
    "rtl/dru_clock_gate.sv",
    "rtl/dru_decode_out.sv",
    "rtl/dru_exec_in.sv",
    "rtl/dru_fetch_in.sv",
    "rtl/dru_ftq.sv",
    "rtl/dru_history.sv",
    "rtl/dru_ram_64x64.sv",
    "rtl/dru_redirect_arb.sv",
    "rtl/dru_redirect_out.sv",
    "rtl/dru_reset_sync.sv",
    "rtl/dru_return_stack.sv",
    "rtl/dru_slot_select.sv",
    "rtl/pistachio_dru.sv"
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
      "tb/dru_ref_model.sv",
      "tb/dru_stimulus.sv",
      "tb/pistachio_dru_tb.sv"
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
      "+test=saturate +seed=10",
      "+test=held_and_valids +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dru_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func_1180mhz.sdc"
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
