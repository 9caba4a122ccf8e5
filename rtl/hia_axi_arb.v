module hia_axi_arb (
    input  clk,
    input  rst,
    input  pf_ar_valid,
    output pf_ar_ready,
    input  [47:0] pf_ar_addr,
    input  [7:0] pf_ar_len,
    output pf_r_valid,
    output [127:0] pf_r_data,
    output [1:0] pf_r_resp,
    output pf_r_last,
    input  tx_ar_valid,
    output tx_ar_ready,
    input  [47:0] tx_ar_addr,
    input  [7:0] tx_ar_len,
    output tx_r_valid,
    output [127:0] tx_r_data,
    output [1:0] tx_r_resp,
    output tx_r_last,
    input  rx_aw_valid,
    output rx_aw_ready,
    input  [47:0] rx_aw_addr,
    input  [7:0] rx_aw_len,
    input  rx_w_valid,
    output rx_w_ready,
    input  [127:0] rx_w_data,
    input  [15:0] rx_w_strb,
    input  rx_w_last,
    output rx_b_valid,
    output [1:0] rx_b_resp,
    input  wb_aw_valid,
    output wb_aw_ready,
    input  [47:0] wb_aw_addr,
    input  wb_w_valid,
    output wb_w_ready,
    input  [31:0] wb_w_status,
    output wb_b_valid,
    output [1:0] wb_b_resp,
    output [3:0] axi_awid,
    output [47:0] axi_awaddr,
    output [7:0] axi_awlen,
    output [2:0] axi_awsize,
    output [1:0] axi_awburst,
    output axi_awlock,
    output [3:0] axi_awcache,
    output [2:0] axi_awprot,
    output [3:0] axi_awqos,
    output axi_awvalid,
    input  axi_awready,
    output [127:0] axi_wdata,
    output [15:0] axi_wstrb,
    output axi_wlast,
    output axi_wvalid,
    input  axi_wready,
    input  [3:0] axi_bid,
    input  [1:0] axi_bresp,
    input  axi_bvalid,
    output axi_bready,
    output [3:0] axi_arid,
    output [47:0] axi_araddr,
    output [7:0] axi_arlen,
    output [2:0] axi_arsize,
    output [1:0] axi_arburst,
    output axi_arlock,
    output [3:0] axi_arcache,
    output [2:0] axi_arprot,
    output [3:0] axi_arqos,
    output axi_arvalid,
    input  axi_arready,
    input  [3:0] axi_rid,
    input  [127:0] axi_rdata,
    input  [1:0] axi_rresp,
    input  axi_rlast,
    input  axi_rvalid,
    output axi_rready
);

    assign pf_ar_ready = 0;
    assign pf_r_valid = 0;
    assign pf_r_data = 0;
    assign pf_r_resp = 0;
    assign pf_r_last = 0;
    assign tx_ar_ready = 0;
    assign tx_r_valid = 0;
    assign tx_r_data = 0;
    assign tx_r_resp = 0;
    assign tx_r_last = 0;
    assign rx_aw_ready = 0;
    assign rx_w_ready = 0;
    assign rx_b_valid = 0;
    assign rx_b_resp = 0;
    assign wb_aw_ready = 0;
    assign wb_w_ready = 0;
    assign wb_b_valid = 0;
    assign wb_b_resp = 0;
    assign axi_awid = 0;
    assign axi_awaddr = 0;
    assign axi_awlen = 0;
    assign axi_awsize = 0;
    assign axi_awburst = 0;
    assign axi_awlock = 0;
    assign axi_awcache = 0;
    assign axi_awprot = 0;
    assign axi_awqos = 0;
    assign axi_awvalid = 0;
    assign axi_wdata = 0;
    assign axi_wstrb = 0;
    assign axi_wlast = 0;
    assign axi_wvalid = 0;
    assign axi_bready = 0;
    assign axi_arid = 0;
    assign axi_araddr = 0;
    assign axi_arlen = 0;
    assign axi_arsize = 0;
    assign axi_arburst = 0;
    assign axi_arlock = 0;
    assign axi_arcache = 0;
    assign axi_arprot = 0;
    assign axi_arqos = 0;
    assign axi_arvalid = 0;
    assign axi_rready = 0;

endmodule
