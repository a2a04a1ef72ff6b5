{
  "top": "psc_top",
  "files": [
    "build/eco/spectrum/src/rtl/common/psc_sync.sv",
    "build/eco/spectrum/src/rtl/common/psc_reset_sync.sv",
    "build/eco/spectrum/src/rtl/common/psc_clock_gate.sv",
    "build/eco/spectrum/src/rtl/common/psc_clock_mux.sv",
    "build/eco/spectrum/src/rtl/beam/psc_lane_port.sv",
    "build/eco/spectrum/src/rtl/beam/psc_elastic_buffer.sv",
    "build/eco/spectrum/src/rtl/beam/psc_parser.sv",
    "build/eco/spectrum/src/rtl/beam/psc_assembler.sv",
    "build/eco/spectrum/src/rtl/beam/psc_scrambler.sv",
    "build/eco/spectrum/src/rtl/beam/psc_complex_multiplier.sv",
    "build/eco/spectrum/src/rtl/beam/psc_precoder.sv",
    "build/eco/spectrum/src/rtl/beam/psc_beam_registers.sv",
    "build/eco/spectrum/src/rtl/beam/psc_beam.sv",
    "build/eco/spectrum/src/rtl/top/psc_slot_timer.sv",
    "build/eco/spectrum/src/rtl/top/psc_apb_bridge.sv",
    "build/eco/spectrum/src/rtl/top/psc_regs.sv",
    "build/eco/spectrum/src/rtl/top/psc_sram.sv",
    "build/eco/spectrum/src/rtl/top/psc_deskew_buffer.sv",
    "build/eco/spectrum/src/rtl/top/psc_align_ctrl.sv",
    "build/eco/spectrum/src/rtl/top/psc_output_stage.sv",
    "build/eco/spectrum/src/rtl/top/psc_top.sv"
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
      "build/eco/spectrum/src/model/psc_model_pkg.sv",
      "build/eco/spectrum/src/tb/psc_tb_pkg.sv",
      "build/eco/spectrum/src/tb/psc_top_tb.sv"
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
  "model": "build/eco/spectrum/src/model/psc_model_pkg.sv",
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
