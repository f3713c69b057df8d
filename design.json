{
  "top": "overlay_engine",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/bank.v",
    "rtl/pixel_port.v",
    "rtl/roi_sequencer.v",
    "rtl/mirror_feeder.v",
    "rtl/correlation_lane.v",
    "rtl/peak_fitter.v",
    "rtl/overlay_combiner.v",
    "rtl/csr.v",
    "rtl/overlay_engine.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.30, "target_ns": 7.30},
    {"port": "cfg_clk", "period_ns": 14.60, "target_ns": 14.60}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "overlay_engine_tb",
    "files": ["tb/overlay_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +single",
      "+test=dr1",
      "+test=dr3",
      "+test=dr4 +seed=3",
      "+test=framing +seed=4",
      "+test=csr +seed=5",
      "+test=peaks +seed=6",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=backpressure +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/overlay_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_target_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
