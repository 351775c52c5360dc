{
  "top": "sfsched",
  "files": [
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/config_ring.sv",
    "rtl/config_shadow.sv",
    "rtl/field_loader.sv",
    "rtl/bank_port.sv",
    "rtl/decay_lookup.sv",
    "rtl/predictor_lane.sv",
    "rtl/argmin_unit.sv",
    "rtl/kernel_updater.sv",
    "rtl/field_sequencer.sv",
    "rtl/order_output.sv",
    "rtl/sfsched.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.944, "target_ns": 6.944},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sfsched_tb",
    "files": ["tb/sfsched_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ties",
      "+test=accumulate",
      "+test=commit",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=decay",
      "+test=reset_edges",
      "+test=random +seed=1",
      "+test=test_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sfsched_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pick_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
