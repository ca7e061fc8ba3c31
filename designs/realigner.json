{
  "top": "realigner",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/lane_align.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_deskew.sv",
    "rtl/lane_reorder.sv",
    "rtl/frame_sync.sv",
    "rtl/oh_extract.sv",
    "rtl/member_rx.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/deskew_buffer.sv",
    "rtl/fill_monitor.sv",
    "rtl/dpll.sv",
    "rtl/read_sequencer.sv",
    "rtl/protection_select.sv",
    "rtl/apb_regs.sv",
    "rtl/settings_transfer.sv",
    "rtl/status_snapshot.sv",
    "rtl/realigner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_lane_clk_0",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_1",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_2",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_3",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_4",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_5",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_6",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_7",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_8",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_9",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_10",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_11",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_12",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_13",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_14",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "rx_lane_clk_15",
      "period_ns": 1.144,
      "target_ns": 1.144
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_8",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_9",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_11",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_12",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_13",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_14",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_lane_rst_n_15",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "realigner_tb",
    "files": [
      "tb/flexo_stream_pkg.sv",
      "tb/flexo_lane_source.sv",
      "tb/realigner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=scan +seed=8",
      "+test=outside_band +seed=5",
      "+test=member_faults +seed=7",
      "+test=workload",
      "+test=resets +seed=6",
      "+test=switching +seed=2",
      "+test=later_working +seed=3",
      "+test=later_protect +seed=4",
      "+test=reset_overlap +seed=10",
      "+test=release_at_markers +seed=11",
      "+test=corner_cases +seed=12",
      "+test=rate_control +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/realigner.py",
  "macros": [
    "fakeram7_256x256",
    "member_rx"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/realigner/settings.tcl",
    "sdc": [
      "constraints/realigner.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T G.709.1, Flexible OTN short-reach interfaces"
    ]
  }
}
