{
  "top": "psc_top",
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
    "rtl/beam/psc_beam.sv",
    "rtl/top/psc_slot_timer.sv",
    "rtl/top/psc_apb_bridge.sv",
    "rtl/top/psc_regs.sv",
    "rtl/top/psc_sram.sv",
    "rtl/top/psc_deskew_buffer.sv",
    "rtl/top/psc_align_ctrl.sv",
    "rtl/top/psc_output_stage.sv",
    "rtl/top/psc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lane_rclk0",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "lane_rclk1",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "lane_rclk2",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "lane_rclk3",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "lane_rclk4",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "lane_rclk5",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "lane_rclk6",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "lane_rclk7",
      "period_ns": 3.1996,
      "target_ns": 3.1996
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psc_top_tb",
    "files": [
      "model/psc_model_pkg.sv",
      "tb/psc_tb_pkg.sv",
      "tb/psc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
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
  "spec": "doc/interface.rst",
  "model": "model/psc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "psc_beam"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psc_top/config.mk",
    "sdc": [
      "constraints/psc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
