{
  "top": "hia",
  "files": [
    "rtl/hia.v",
    "rtl/hia_apb_bridge.v",
    "rtl/hia_axi_arb.v",
    "rtl/hia_clock_gate.v",
    "rtl/hia_prefetch.v",
    "rtl/hia_prefetch_issue.v",
    "rtl/hia_reset.v",
    "rtl/hia_ring_mgr.v",
    "rtl/hia_ring_mgr_counter.v",
    "rtl/hia_ring_mgr_credit.v",
    "rtl/hia_ring_mgr_hops.v",
    "rtl/hia_ring_mgr_mux.v",
    "rtl/hia_ring_mgr_regs.v",
    "rtl/hia_ring_mgr_ring.v",
    "rtl/hia_ring_mgr_wb.v",
    "rtl/hia_rr_arb.v",
    "rtl/hia_rx_align.v",
    "rtl/hia_rx_burst.v",
    "rtl/hia_rx_credit.v",
    "rtl/hia_rx_desc.v",
    "rtl/hia_rx_fifo.v",
    "rtl/hia_rx_input.v",
    "rtl/hia_rx_issue.v",
    "rtl/hia_rx_path.v",
    "rtl/hia_rx_sched.v",
    "rtl/hia_rx_stage.v",
    "rtl/hia_skid.v",
    "rtl/hia_sram_128x64.v",
    "rtl/hia_sram_32x46.v",
    "rtl/hia_sync.v",
    "rtl/hia_tx_fill.v",
    "rtl/hia_tx_plan.v",
    "rtl/hia_tx_sched.v",
    "rtl/hia_tx_seg.v",
    "rtl/hia_tx_send.v",
    "rtl/hia_tx_slots.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "hia_tb",
    "files": [
      "tb/hia_ref.sv",
      "tb/hia_tb_axi.sv",
      "tb/hia_tb_switch.sv",
      "tb/hia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_credit",
      "+test=short_frames",
      "+test=offsets",
      "+test=resets",
      "+test=registers",
      "+test=errors",
      "+test=interrupts",
      "+test=credits",
      "+test=starve",
      "+test=disable",
      "+test=prefetch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hia_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hia_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
