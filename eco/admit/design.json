{
  "top": "pse",
  "files": [
    "build/admit/src/rtl/pse_pkg.sv",
    "build/admit/src/rtl/pse_clock_gate.sv",
    "build/admit/src/rtl/pse_sync.sv",
    "build/admit/src/rtl/pse_reset_sync.sv",
    "build/admit/src/rtl/pse_cand_in.sv",
    "build/admit/src/rtl/pse_cost_form.sv",
    "build/admit/src/rtl/pse_cost_bank.sv",
    "build/admit/src/rtl/pse_sched.sv",
    "build/admit/src/rtl/pse_cost_xbar.sv",
    "build/admit/src/rtl/pse_sym_table.sv",
    "build/admit/src/rtl/pse_merge_lane.sv",
    "build/admit/src/rtl/pse_decision_store.sv",
    "build/admit/src/rtl/pse_mode_buffer.sv",
    "build/admit/src/rtl/pse_traceback.sv",
    "build/admit/src/rtl/pse_dec_out.sv",
    "build/admit/src/rtl/pse_reg_port.sv",
    "build/admit/src/rtl/pse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pse_tb",
    "files": [
      "build/admit/src/tb/pse_tb_reset_check.sv",
      "build/admit/src/tb/pse_tb_stream_check.sv",
      "build/admit/src/tb/pse_tb_reg_check.sv",
      "build/admit/src/tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/admit/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=trees",
      "+test=saturation",
      "+test=masks",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_edges",
      "+test=framing",
      "+test=review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/admit/src/model/pse_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram7_256x256",
      "model": "rtl/models/fakeram7_256x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_superblock_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
