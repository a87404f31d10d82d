{
  "top": "piombino",
  "files": [
    "rtl/piombino_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/delay_chain.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_tri.sv",
    "rtl/pad_inout.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/async_fifo.sv",
    "rtl/packet_fifo.sv",
    "rtl/iso_reset_seq.sv",
    "rtl/link_reset_seq.sv",
    "rtl/clock_reset.sv",
    "rtl/pad_ring.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/async_queues.sv",
    "rtl/context_store.sv",
    "rtl/cycle_timer.sv",
    "rtl/irx_channel_match.sv",
    "rtl/irx_presentation.sv",
    "rtl/irx_release.sv",
    "rtl/iso_rx.sv",
    "rtl/itx_bank_writer.sv",
    "rtl/itx_packet_builder.sv",
    "rtl/iso_tx.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/lps_control.sv",
    "rtl/memory_bist.sv",
    "rtl/phy_interface.sv",
    "rtl/register_file.sv",
    "rtl/rx_router.sv",
    "rtl/spi_slave.sv",
    "rtl/piombino.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "phy_sysclk",
      "period_ns": 20.345,
      "target_ns": 20.345
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "piombino_tb",
    "files": [
      "model/piombino_model.sv",
      "tb/bench_pkg.sv",
      "tb/phy_model.sv",
      "tb/spi_host.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/piombino_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=async",
      "+test=phy_timing",
      "+test=receive",
      "+test=resets",
      "+test=soft_resets",
      "+test=power",
      "+test=bist",
      "+test=master",
      "+test=contexts",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/piombino_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iso_share_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE 1394-1995",
      "IEEE 1394a-2000",
      "IEC 61883-1"
    ]
  }
}
