{
  "top": "hia",
  "files": [
    "rtl/hia.v",
    "rtl/hia_apb_bridge.v",
    "rtl/hia_axi_arb.v",
    "rtl/hia_clock_gate.v",
    "rtl/hia_prefetch.v",
    "rtl/hia_reset.v",
    "rtl/hia_ring_mgr.v",
    "rtl/hia_rx_path.v",
    "rtl/hia_sram_128x64.v",
    "rtl/hia_sram_32x46.v",
    "rtl/hia_sync.v",
    "rtl/hia_tx_seg.v"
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
      "tb/hia_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload"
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
