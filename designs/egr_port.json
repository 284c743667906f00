{
  "top": "egr_port",
  "files": [
    "rtl/egr_pkg.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/desc_intake.sv",
    "rtl/tc_queues.sv",
    "rtl/tx_scheduler.sv",
    "rtl/pb_fetch.sv",
    "rtl/express_fifo.sv",
    "rtl/frag_buffer.sv",
    "rtl/mm_transmit.sv",
    "rtl/mm_verify.sv",
    "rtl/tx_gearbox.sv",
    "rtl/tx_async_fifo.sv",
    "rtl/lane_control.sv",
    "rtl/port_regs.sv",
    "rtl/stat_events.sv",
    "rtl/egr_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "tx_clk", "period_ns": 7.999, "target_ns": 7.999},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "egr_tb",
    "files": ["rtl/desc_dispatch.sv", "rtl/pb_arbiter.sv", "rtl/apb_bridge.sv", "rtl/top_regs.sv", "rtl/stats_engine.sv", "rtl/egr_top.sv", "tb/egr_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=normal",
      "+test=latency",
      "+test=workload",
      "+test=preempt",
      "+test=hold",
      "+test=verify",
      "+test=lane_restart",
      "+test=restart",
      "+test=resets",
      "+test=clocks",
      "+test=refill",
      "+test=classes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/egr_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/egr_port/config.mk", "sdc": ["constraints/egr_port.func.sdc"]},
  "goal": {"figure": "bench_line_busy_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
