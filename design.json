{
  "top": "malanga_tof",
  "files": [
    "rtl/tof_clock_gate.sv",
    "rtl/tof_sync.sv",
    "rtl/tof_reset_sync.sv",
    "rtl/tof_core_reset_sync.sv",
    "rtl/tof_sram_2p.sv",
    "rtl/tof_sram_1p.sv",
    "rtl/tof_link_ingress.sv",
    "rtl/tof_merge.sv",
    "rtl/tof_pulse_history.sv",
    "rtl/tof_calibration.sv",
    "rtl/tof_compute.sv",
    "rtl/tof_output_fifo.sv",
    "rtl/tof_counters.sv",
    "rtl/tof_registers.sv",
    "rtl/tof_ring_node.sv",
    "rtl/tof_mbist.sv",
    "rtl/malanga_tof.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "link0_clk", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "link1_clk", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "link2_clk", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "link3_clk", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link0_rst_n", "active": "low", "sync": false},
    {"port": "link1_rst_n", "active": "low", "sync": false},
    {"port": "link2_rst_n", "active": "low", "sync": false},
    {"port": "link3_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "malanga_tof_tb",
    "files": ["model/tof_model_pkg.sv", "tb/sram_bist_watch_pkg.sv", "tb/malanga_tof_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_link",
      "+test=overflow",
      "+test=backpressure",
      "+test=resets",
      "+test=ring_table",
      "+test=bist",
      "+test=frames_masks",
      "+test=latency",
      "+test=scan_reset",
      "+test=ring_reset_edge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tof_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_meps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
