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
    {"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xcor_tb",
    "instance": "dut.u_part0",
    "files": [
      "build/xcor_eco1/src/rtl/sync_bit.sv",
      "build/xcor_eco1/src/rtl/clock_mux.sv",
      "build/xcor_eco1/src/rtl/sram_1p_256x32.sv",
      "build/xcor_eco1/src/rtl/sram_2p_512x32.sv",
      "build/xcor_eco1/src/rtl/xcor_capture.sv",
      "build/xcor_eco1/src/rtl/xcor_ring_node.sv",
      "build/xcor_eco1/src/rtl/xcor_ring_core.sv",
      "build/xcor_eco1/src/rtl/xcor_run_ctrl.sv",
      "build/xcor_eco1/src/rtl/xcor_issue.sv",
      "build/xcor_eco1/src/rtl/xcor_drain.sv",
      "build/xcor_eco1/src/rtl/xcor.sv",
      "build/xcor_eco1/src/tb/xcor_model_pkg.sv",
      "build/xcor_eco1/src/tb/xcor_tb_pkg.sv",
      "build/xcor_eco1/src/tb/xcor_tb_sensor.sv",
      "build/xcor_eco1/src/tb/xcor_tb_ring.sv",
      "build/xcor_eco1/src/tb/xcor_tb_result.sv",
      "build/xcor_eco1/src/tb/xcor_tb.sv"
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
      "+test=arming",
      "+test=runs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/xcor_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/corr_part/setup.tcl", "sdc": ["constraints/corr_part_133_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
