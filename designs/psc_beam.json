{
  "top": "psc_beam",
  "files": [
    "rtl/common/psc_sync.sv",
    "rtl/common/psc_reset_sync.sv",
    "rtl/common/psc_clock_gate.sv",
    "rtl/common/psc_clock_mux.sv",
    "rtl/beam/psc_lane_port.sv",
    "rtl/beam/psc_elastic_buffer.sv",
    "rtl/beam/psc_parser.sv",
    "rtl/beam/psc_assembler.sv",
    "rtl/beam/psc_scrambler.sv",
    "rtl/beam/psc_complex_multiplier.sv",
    "rtl/beam/psc_precoder.sv",
    "rtl/beam/psc_beam_registers.sv",
    "rtl/beam/psc_beam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane_rclk",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psc_top_tb",
    "files": [
      "rtl/top/psc_slot_timer.sv",
      "rtl/top/psc_apb_bridge.sv",
      "rtl/top/psc_regs.sv",
      "rtl/top/psc_sram.sv",
      "rtl/top/psc_deskew_buffer.sv",
      "rtl/top/psc_align_ctrl.sv",
      "rtl/top/psc_output_stage.sv",
      "rtl/top/psc_top.sv",
      "rtl/sim/fakeram_256x64.sv",
      "model/psc_model_pkg.sv",
      "tb/psc_tb_pkg.sv",
      "tb/psc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_beam0",
    "plusargs": [
      "+test=workload",
      "+test=acceptance",
      "+test=skid",
      "+test=lanefault",
      "+test=resets_lane",
      "+test=resets_core",
      "+test=skew",
      "+test=coef",
      "+test=sync",
      "+test=registers",
      "+test=superframe",
      "+test=spectrum"
    ],
    "timescale": "1ps/1fs"
  },
  "spec": "doc/plan.rst",
  "model": "model/psc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/psc_beam/config.mk",
    "sdc": [
      "constraints/psc_beam.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
