{
  "top": "txs_bank",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/bank/txs_bank_pkg.sv",
    "rtl/lib/txs_sram_128x64.sv",
    "rtl/lib/txs_clock_gate.sv",
    "rtl/bank/txs_bank.sv",
    "rtl/bank/txs_bank_free_map.sv",
    "rtl/bank/txs_bank_issue.sv",
    "rtl/bank/txs_bank_match.sv",
    "rtl/bank/txs_bank_queue.sv",
    "rtl/bank/txs_bank_record_lane.sv",
    "rtl/bank/txs_bank_sweep.sv",
    "rtl/bank/txs_bank_update.sv",
    "rtl/bank/txs_bank_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txs_tb",
    "instance": "dut.u_bank_0",
    "files": [
      "rtl/lib/txs_sync.sv",
      "rtl/lib/txs_reset_sync.sv",
      "rtl/top/txs_bank_stop.sv",
      "rtl/top/txs_completion.sv",
      "rtl/top/txs_config_engine.sv",
      "rtl/top/txs_config_port.sv",
      "rtl/top/txs_credit_counter.sv",
      "rtl/top/txs_dispatch.sv",
      "rtl/top/txs_ingress.sv",
      "rtl/top/txs_key_hash.sv",
      "rtl/top/txs_lane_issue.sv",
      "rtl/top/txs_lane_sent.sv",
      "rtl/top/txs_prefix_or.sv",
      "rtl/top/txs_record_edge.sv",
      "rtl/top/txs_register_file.sv",
      "rtl/top/txs_rotate_first.sv",
      "rtl/top/txs_top.sv",
      "rtl/top/txs_window.sv",
      "tb/txs_tb_pkg.sv",
      "tb/txs_scoreboard.sv",
      "tb/txs_fabric.sv",
      "tb/txs_config_master.sv",
      "tb/txs_record_monitor.sv",
      "tb/txs_bank_env.sv",
      "tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +bank_test=free_map",
      "+test=conflict",
      "+test=bucket",
      "+test=window",
      "+test=errors",
      "+test=backpressure",
      "+test=resets",
      "+test=config",
      "+test=record_bus +bank_test=release_queue",
      "+test=round_trip",
      "+test=workload",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/bank.rst",
  "model": "model/txs_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txs_bank/setup.tcl",
    "sdc": [
      "constraints/txs_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatches_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of an Addressable Memory Controller"
    ]
  }
}
