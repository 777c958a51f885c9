{
  "top": "corr_part",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/corr_booth_mul.sv",
    "rtl/corr_acc_bank.sv",
    "rtl/corr_drain.sv",
    "rtl/corr_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xcor_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/clock_mux.sv",
      "rtl/sram_1p_256x32.sv",
      "rtl/sram_2p_512x32.sv",
      "rtl/xcor_capture.sv",
      "rtl/xcor_ring_node.sv",
      "rtl/xcor_ring_core.sv",
      "rtl/xcor_run_ctrl.sv",
      "rtl/xcor_issue.sv",
      "rtl/xcor_drain.sv",
      "rtl/xcor.sv",
      "tb/xcor_model_pkg.sv",
      "tb/xcor_tb_pkg.sv",
      "tb/xcor_tb_sensor.sv",
      "tb/xcor_tb_ring.sv",
      "tb/xcor_tb_result.sv",
      "tb/xcor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=ring",
      "+test=resets",
      "+test=sweep",
      "+test=errors",
      "+test=abort",
      "+test=arming"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/xcor_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/corr_part/setup.tcl", "sdc": ["constraints/corr_part_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
