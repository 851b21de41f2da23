{
  "top": "txs_top",
  "files": ["rtl/txs_pkg.sv", "rtl/bank/txs_bank_pkg.sv", "rtl/lib/*.sv", "rtl/bank/txs_bank*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "txs_tb",
    "files": ["tb/txs_tb_pkg.sv", "tb/txs_scoreboard.sv", "tb/txs_fabric.sv", "tb/txs_config_master.sv", "tb/txs_record_monitor.sv", "tb/txs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=smoke", "+test=conflict", "+test=bucket", "+test=window", "+test=errors", "+test=backpressure",
                 "+test=resets", "+test=config", "+test=record_bus", "+test=round_trip", "+test=workload", "+test=random +seed=7"]
  },
  "spec": "doc/interface.rst",
  "model": "model/txs_model.py",
  "macros": ["fakeregfile_128x64", "txs_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/txs_top/setup.tcl", "sdc": ["constraints/txs_top/func.sdc", "constraints/txs_top/shift.sdc"]},
  "goal": {"figure": "bench_round_trip_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design of an Addressable Memory Controller"]}
}
