{
  "top": "rsc_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/pixel_input.sv",
    "rtl/config_decoder.sv",
    "rtl/frame_control.sv",
    "rtl/gyro_fifo.sv",
    "rtl/gyro_integrator.sv",
    "rtl/pose_file.sv",
    "rtl/reciprocal.sv",
    "rtl/pose_projection.sv",
    "rtl/row_time_solver.sv",
    "rtl/column_mapper.sv",
    "rtl/bank_reader.sv",
    "rtl/bilinear_resampler.sv",
    "rtl/line_buffer.sv",
    "rtl/pixel_output.sv",
    "rtl/rsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "gyro_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "gyro_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rsc_tb",
    "files": ["tb/rsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=random_handshake +seed=1",
      "+test=config_change",
      "+test=clamp_edges",
      "+test=bad_config",
      "+test=gyro_ahead_stop",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_gyro +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_both +seed=2 +verilator+rand+reset+2",
      "+test=memory_test",
      "+test=full_frame",
      "+test=counter_wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsc_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
