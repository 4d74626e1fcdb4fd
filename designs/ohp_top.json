{
  "top": "ohp_top",
  "files": [
    "rtl/ohp_pkg.sv",
    "rtl/ohp_sync.sv",
    "rtl/ohp_reset_sync.sv",
    "rtl/ohp_flag_async.sv",
    "rtl/ohp_event_sync.sv",
    "rtl/ohp_slice_classify.sv",
    "rtl/ohp_frame_lock.sv",
    "rtl/ohp_crc16.sv",
    "rtl/ohp_calendar.sv",
    "rtl/ohp_mgt_extract.sv",
    "rtl/ohp_cdc_fifo.sv",
    "rtl/ohp_slice.sv",
    "rtl/ohp_rotator.sv",
    "rtl/ohp_phy_lock.sv",
    "rtl/ohp_group_number.sv",
    "rtl/ohp_event_counter.sv",
    "rtl/ohp_port_regs.sv",
    "rtl/ohp_port.sv",
    "rtl/ohp_icg.sv",
    "rtl/ohp_clock_mux.sv",
    "rtl/ohp_test_clock_mux.sv",
    "rtl/ohp_sram.sv",
    "rtl/ohp_mgt_writer.sv",
    "rtl/ohp_mgt_readout.sv",
    "rtl/ohp_mgt.sv",
    "rtl/ohp_output_stage.sv",
    "rtl/ohp_ring_ctrl.sv",
    "rtl/ohp_ring_core.sv",
    "rtl/ohp_top_regs.sv",
    "rtl/ohp_group_align.sv",
    "rtl/ohp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_p0_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p1_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p2_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p3_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p0_l0_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p0_l1_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p0_l2_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p0_l3_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p1_l0_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p1_l1_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p1_l2_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p1_l3_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p2_l0_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p2_l1_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p2_l2_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p2_l3_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p3_l0_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p3_l1_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p3_l2_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "rx_p3_l3_clk",
      "period_ns": 0.63993,
      "target_ns": 0.63993
    },
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "ring_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_p0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_p1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_p2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_p3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ohp_tb",
    "files": [
      "tb/ohp_model_pkg.sv",
      "tb/ohp_stream_pkg.sv",
      "tb/ohp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=rotation",
      "+test=ppm",
      "+test=mode_change",
      "+test=crc_lock",
      "+test=group",
      "+test=management",
      "+test=ring",
      "+test=port_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=scan_capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ohp_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "ohp_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ohp_top/config.mk",
    "sdc": [
      "constraints/ohp_top_func_400g.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
