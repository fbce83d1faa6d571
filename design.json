{
  "top": "issue_engine",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/ctx_manager.sv",
    "rtl/slot_table.sv",
    "rtl/desc_store.sv",
    "rtl/scoreboard.sv",
    "rtl/action_queue.sv",
    "rtl/action_store.sv",
    "rtl/prog_loader.sv",
    "rtl/ahb_slave.sv",
    "rtl/issue_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 3.33,
      "target_ns": 3.33
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_issue_engine",
    "files": [
      "models/fakeram_256x128.v",
      "models/fakeram7_64x256.v",
      "models/ICGx2_ASAP7_75t_R.v",
      "tb/ahb_master.sv",
      "tb/distributor_model.sv",
      "tb/crossbar_model.sv",
      "tb/datapath_model.sv",
      "tb/ref_model.sv",
      "tb/tb_issue_engine.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=program",
      "+test=stray",
      "+test=frame",
      "+test=same_bank",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=xcheck"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
