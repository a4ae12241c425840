{
  "top": "ondangwa_wis",
  "files": [
    "build/eco/src/rtl/wis_clock_gate.sv",
    "build/eco/src/rtl/wis_clock_monitor.sv",
    "build/eco/src/rtl/wis_clock_mux.sv",
    "build/eco/src/rtl/wis_config_xfer.sv",
    "build/eco/src/rtl/wis_count_xfer.sv",
    "build/eco/src/rtl/wis_pcs_block_lock.sv",
    "build/eco/src/rtl/wis_pcs_block_type.sv",
    "build/eco/src/rtl/wis_pcs_descrambler.sv",
    "build/eco/src/rtl/wis_pcs_gearbox_rx.sv",
    "build/eco/src/rtl/wis_pcs_output_stage.sv",
    "build/eco/src/rtl/wis_pcs_pacer.sv",
    "build/eco/src/rtl/wis_pcs_packer.sv",
    "build/eco/src/rtl/wis_pcs_scrambler.sv",
    "build/eco/src/rtl/wis_pcs_staging.sv",
    "build/eco/src/rtl/wis_regs.sv",
    "build/eco/src/rtl/wis_reset_sync.sv",
    "build/eco/src/rtl/wis_rx_b2_check.sv",
    "build/eco/src/rtl/wis_rx_engine.sv",
    "build/eco/src/rtl/wis_rx_fifo.sv",
    "build/eco/src/rtl/wis_rx_framer.sv",
    "build/eco/src/rtl/wis_rx_pointer.sv",
    "build/eco/src/rtl/wis_rx_term.sv",
    "build/eco/src/rtl/wis_sram_2clk.sv",
    "build/eco/src/rtl/wis_sync.sv",
    "build/eco/src/rtl/wis_tx_b2_ring.sv",
    "build/eco/src/rtl/wis_tx_build.sv",
    "build/eco/src/rtl/wis_tx_engine.sv",
    "build/eco/src/rtl/wis_tx_fifo.sv",
    "build/eco/src/rtl/ondangwa_wis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.6074,
      "target_ns": 1.6074
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.6074,
      "target_ns": 1.6074
    },
    {
      "port": "tx_clk",
      "period_ns": 1.6075,
      "target_ns": 1.6075
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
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
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ondangwa_wis_tb",
    "files": [
      "build/eco/src/tb/ondangwa_wis_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rx_alarms",
      "+test=frame_loss",
      "+test=tx_overflow",
      "+test=link_fault",
      "+test=rx_backpressure",
      "+test=rx_clock_loss",
      "+test=registers",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ondangwa_wis_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
