{
  "top": "dfp",
  "files": [
    "rtl/dfp100/dfp_pkg.sv",
    "rtl/dfp_sync.sv",
    "rtl/dfp_reset_sync.sv",
    "rtl/dfp_clock_gate.sv",
    "rtl/dfp_sram_256x32.sv",
    "rtl/dfp_sine_table.sv",
    "rtl/dfp_event_lane.sv",
    "rtl/dfp_bank_queue.sv",
    "rtl/dfp_accum_bank.sv",
    "rtl/dfp_row_ctrl.sv",
    "rtl/dfp_line_buffer.sv",
    "rtl/dfp_window.sv",
    "rtl/dfp_csa_tree.sv",
    "rtl/dfp100/dfp_fusion.sv",
    "rtl/dfp100/dfp_depth.sv",
    "rtl/dfp100/dfp_depth_out.sv",
    "rtl/dfp_apb_bridge.sv",
    "rtl/dfp_regs.sv",
    "rtl/dfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfp_tb",
    "files": [
      "tb/dfp_tb_model.sv",
      "tb/dfp_tb_stimulus.sv",
      "tb/dfp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +pclk_ns=40.37",
      "+test=fullload +pclk_ns=39.71",
      "+test=random +seed=1 +pclk_ns=40.37",
      "+test=random +seed=2 +pclk_ns=40.37 +pclk_phase_ns=23.9",
      "+test=collide +pclk_ns=39.71",
      "+test=forward +pclk_ns=40.37",
      "+test=rowend +pclk_ns=39.71",
      "+test=reset +pclk_ns=39.71 +pclk_phase_ns=11.3",
      "+test=frame +pclk_ns=40.37",
      "+test=overrun +pclk_ns=39.71",
      "+test=saturate +pclk_ns=40.37",
      "+test=regs +pclk_ns=39.71"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dfp_model/__init__.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dfp_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": 255
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
