{
  "top": "munia_me",
  "files": [
    "rtl/me_pkg.sv",
    "rtl/aligner.sv",
    "rtl/best_tracker.sv",
    "rtl/bit_sync.sv",
    "rtl/block_buffer.sv",
    "rtl/block_receiver.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_queue.sv",
    "rtl/core_regs.sv",
    "rtl/cost_unit.sv",
    "rtl/edge_loader.sv",
    "rtl/edge_store.sv",
    "rtl/job_planner.sv",
    "rtl/munia_me.sv",
    "rtl/read_data_buffer.sv",
    "rtl/read_requester.sv",
    "rtl/ref_loader.sv",
    "rtl/reg_bridge.sv",
    "rtl/reset_sync.sv",
    "rtl/result_formatter.sv",
    "rtl/revision_bit.sv",
    "rtl/row_assembler.sv",
    "rtl/sad_array.sv",
    "rtl/sad_column.sv",
    "rtl/sequencer.sv",
    "rtl/window_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "munia_me_tb",
    "files": [
      "model/me_model.sv",
      "tb/bench_pkg.sv",
      "tb/dispatcher_driver.sv",
      "tb/axi_memory.sv",
      "tb/result_monitor.sv",
      "tb/register_driver.sv",
      "tb/munia_me_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=random +seed=1",
      "+test=random +seed=7",
      "+test=edges",
      "+test=writes",
      "+test=handshake",
      "+test=backpressure",
      "+test=memory",
      "+test=core_reset",
      "+test=config_reset",
      "+test=extremes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/me_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
