{
  "top": "fife_mf",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/reset_sync.v",
    "rtl/sram_window.v",
    "rtl/sram_chain.v",
    "rtl/sram_head.v",
    "rtl/insert.v",
    "rtl/age_matrix.v",
    "rtl/chain_arbiter.v",
    "rtl/walker.v",
    "rtl/candidate_queue.v",
    "rtl/window_xbar.v",
    "rtl/byte_aligner.v",
    "rtl/compare_lane.v",
    "rtl/match_list.v",
    "rtl/match_output.v",
    "rtl/match_backend.v",
    "rtl/fife_mf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fife_mf_tb",
    "files": ["tb/fife_mf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=turnover",
      "+test=drain",
      "+test=rank",
      "+test=config",
      "+test=reset",
      "+test=edges",
      "+test=golden",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fife_mf.py",
  "macros": ["fakeram7_64x256", "fakeram7_2048x39", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/fife_mf_flow.sdc"]},
  "goal": {"figure": "bench_throughput_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
