{
  "top": "hia",
  "files": [
    "build/hia16/rtl/hia.v",
    "build/hia16/rtl/hia_apb_bridge.v",
    "build/hia16/rtl/hia_axi_arb.v",
    "build/hia16/rtl/hia_clock_gate.v",
    "build/hia16/rtl/hia_prefetch.v",
    "build/hia16/rtl/hia_prefetch_issue.v",
    "build/hia16/rtl/hia_reset.v",
    "build/hia16/rtl/hia_ring_mgr.v",
    "build/hia16/rtl/hia_ring_mgr_counter.v",
    "build/hia16/rtl/hia_ring_mgr_credit.v",
    "build/hia16/rtl/hia_ring_mgr_hops.v",
    "build/hia16/rtl/hia_ring_mgr_mux.v",
    "build/hia16/rtl/hia_ring_mgr_regs.v",
    "build/hia16/rtl/hia_ring_mgr_ring.v",
    "build/hia16/rtl/hia_ring_mgr_wb.v",
    "build/hia16/rtl/hia_rr_arb.v",
    "build/hia16/rtl/hia_rx_align.v",
    "build/hia16/rtl/hia_rx_burst.v",
    "build/hia16/rtl/hia_rx_credit.v",
    "build/hia16/rtl/hia_rx_desc.v",
    "build/hia16/rtl/hia_rx_fifo.v",
    "build/hia16/rtl/hia_rx_input.v",
    "build/hia16/rtl/hia_rx_issue.v",
    "build/hia16/rtl/hia_rx_path.v",
    "build/hia16/rtl/hia_rx_sched.v",
    "build/hia16/rtl/hia_rx_stage.v",
    "build/hia16/rtl/hia_skid.v",
    "build/hia16/rtl/hia_sram_128x64.v",
    "build/hia16/rtl/hia_sram_32x46.v",
    "build/hia16/rtl/hia_sync.v",
    "build/hia16/rtl/hia_tx_fill.v",
    "build/hia16/rtl/hia_tx_plan.v",
    "build/hia16/rtl/hia_tx_sched.v",
    "build/hia16/rtl/hia_tx_seg.v",
    "build/hia16/rtl/hia_tx_send.v",
    "build/hia16/rtl/hia_tx_slots.v"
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
