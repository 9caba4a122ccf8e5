module hia #(
    parameter RINGS = 12
) (
    input          clk,
    input          rst_n,
    input          pclk,
    input          presetn,
    input          test_mode,
    input          scan_en,
    input  [16:0]  scan_in,
    output [16:0]  scan_out,

    output [3:0]   axi_awid,
    output [47:0]  axi_awaddr,
    output [7:0]   axi_awlen,
    output [2:0]   axi_awsize,
    output [1:0]   axi_awburst,
    output         axi_awlock,
    output [3:0]   axi_awcache,
    output [2:0]   axi_awprot,
    output [3:0]   axi_awqos,
    output         axi_awvalid,
    input          axi_awready,
    output [127:0] axi_wdata,
    output [15:0]  axi_wstrb,
    output         axi_wlast,
    output         axi_wvalid,
    input          axi_wready,
    input  [3:0]   axi_bid,
    input  [1:0]   axi_bresp,
    input          axi_bvalid,
    output         axi_bready,
    output [3:0]   axi_arid,
    output [47:0]  axi_araddr,
    output [7:0]   axi_arlen,
    output [2:0]   axi_arsize,
    output [1:0]   axi_arburst,
    output         axi_arlock,
    output [3:0]   axi_arcache,
    output [2:0]   axi_arprot,
    output [3:0]   axi_arqos,
    output         axi_arvalid,
    input          axi_arready,
    input  [3:0]   axi_rid,
    input  [127:0] axi_rdata,
    input  [1:0]   axi_rresp,
    input          axi_rlast,
    input          axi_rvalid,
    output         axi_rready,

    output         sw_tx_valid,
    input          sw_tx_ready,
    output [127:0] sw_tx_data,
    output         sw_tx_last,
    input          sw_tx_crd_valid,
    input  [10:0]  sw_tx_crd_hopid,
    input          sw_rx_valid,
    output         sw_rx_ready,
    input  [127:0] sw_rx_data,
    input          sw_rx_last,
    output         sw_rx_crd_valid,
    output [10:0]  sw_rx_crd_hopid,

    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    input  [3:0]   apb_pstrb,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    output [31:0]  irq
);

    // scan chains are stitched after placement
    assign scan_out = 17'd0;

    // resets
    wire rst;
    wire prst;

    hia_reset u_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .pclk      (pclk),
        .presetn   (presetn),
        .test_mode (test_mode),
        .rst       (rst),
        .prst      (prst)
    );

    // register access
    wire        reg_req_valid;
    wire        reg_req_write;
    wire [11:0] reg_req_addr;
    wire [31:0] reg_req_wdata;
    wire [3:0]  reg_req_strb;
    wire        reg_rsp_valid;
    wire [31:0] reg_rsp_rdata;
    wire        reg_rsp_err;

    hia_apb_bridge u_apb (
        .pclk          (pclk),
        .prst          (prst),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_pstrb     (apb_pstrb),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .clk           (clk),
        .rst           (rst),
        .reg_req_valid (reg_req_valid),
        .reg_req_write (reg_req_write),
        .reg_req_addr  (reg_req_addr),
        .reg_req_wdata (reg_req_wdata),
        .reg_req_strb  (reg_req_strb),
        .reg_rsp_valid (reg_rsp_valid),
        .reg_rsp_rdata (reg_rsp_rdata),
        .reg_rsp_err   (reg_rsp_err)
    );

    // ring state
    wire [RINGS-1:0]    tx_run;
    wire [RINGS-1:0]    rx_run;
    wire [RINGS-1:0]    tx_start;
    wire [RINGS-1:0]    rx_start;
    wire [RINGS-1:0]    rx_grant;
    wire [RINGS*16-1:0] tx_tail;
    wire [RINGS*16-1:0] rx_tail;
    wire [RINGS*4-1:0]  tx_size;
    wire [RINGS*4-1:0]  rx_size;
    wire [RINGS*11-1:0] tx_hopid;
    wire [RINGS*4-1:0]  tx_sof_pdf;
    wire [RINGS*4-1:0]  tx_eof_pdf;
    wire [RINGS*11-1:0] rx_hopid;
    wire [RINGS*4-1:0]  rx_eof_pdf;
    wire [RINGS-1:0]    tx_credit_avail;
    wire                tx_credit_take;
    wire [3:0]          tx_credit_take_ring;
    wire                tx_credit_restore;
    wire [3:0]          tx_credit_restore_ring;
    wire                tx_open_we;
    wire [3:0]          tx_open_ring;
    wire                tx_open_value;
    wire [3:0]          tx_query_ring;
    wire                tx_query_open;
    wire [RINGS-1:0]    tx_busy;
    wire [RINGS-1:0]    rx_busy;
    wire [2*RINGS-1:0]  pf_busy;
    wire                rx_discard;
    wire                rx_overrun;

    // descriptor base lookup
    wire        base_req;
    wire [4:0]  base_sel;
    wire        base_gnt;
    wire        base_valid;
    wire [41:0] base_addr;
    wire        fetch_err_valid;
    wire [4:0]  fetch_err_sel;

    // descriptor hand-over
    wire [RINGS-1:0] tx_desc_avail;
    wire             tx_desc_req;
    wire [3:0]       tx_desc_ring;
    wire             tx_desc_gnt;
    wire             tx_desc_valid;
    wire [127:0]     tx_desc_data;
    wire [RINGS-1:0] rx_desc_avail;
    wire             rx_desc_req;
    wire [3:0]       rx_desc_ring;
    wire             rx_desc_gnt;
    wire             rx_desc_valid;
    wire [127:0]     rx_desc_data;

    // writeback requests
    wire        tx_wb_valid;
    wire        tx_wb_ready;
    wire [3:0]  tx_wb_ring;
    wire [31:0] tx_wb_status;
    wire        tx_wb_irq;
    wire        rx_wb_valid;
    wire        rx_wb_ready;
    wire [3:0]  rx_wb_ring;
    wire [31:0] rx_wb_status;
    wire        rx_wb_irq;

    // internal AXI channels
    wire         pf_ar_valid;
    wire         pf_ar_ready;
    wire [47:0]  pf_ar_addr;
    wire [7:0]   pf_ar_len;
    wire         pf_r_valid;
    wire [127:0] pf_r_data;
    wire [1:0]   pf_r_resp;
    wire         pf_r_last;
    wire         tx_ar_valid;
    wire         tx_ar_ready;
    wire [47:0]  tx_ar_addr;
    wire [7:0]   tx_ar_len;
    wire         tx_r_valid;
    wire [127:0] tx_r_data;
    wire [1:0]   tx_r_resp;
    wire         tx_r_last;
    wire         rx_aw_valid;
    wire         rx_aw_ready;
    wire [47:0]  rx_aw_addr;
    wire [7:0]   rx_aw_len;
    wire         rx_w_valid;
    wire         rx_w_ready;
    wire [127:0] rx_w_data;
    wire [15:0]  rx_w_strb;
    wire         rx_w_last;
    wire         rx_b_valid;
    wire [1:0]   rx_b_resp;
    wire         wb_aw_valid;
    wire         wb_aw_ready;
    wire [47:0]  wb_aw_addr;
    wire         wb_w_valid;
    wire         wb_w_ready;
    wire [31:0]  wb_w_status;
    wire         wb_b_valid;
    wire [1:0]   wb_b_resp;

    hia_ring_mgr #(.RINGS(RINGS)) u_ring_mgr (
        .clk                    (clk),
        .rst                    (rst),
        .test_en                (scan_en),
        .reg_req_valid          (reg_req_valid),
        .reg_req_write          (reg_req_write),
        .reg_req_addr           (reg_req_addr),
        .reg_req_wdata          (reg_req_wdata),
        .reg_req_strb           (reg_req_strb),
        .reg_rsp_valid          (reg_rsp_valid),
        .reg_rsp_rdata          (reg_rsp_rdata),
        .reg_rsp_err            (reg_rsp_err),
        .tx_run                 (tx_run),
        .rx_run                 (rx_run),
        .tx_start               (tx_start),
        .rx_start               (rx_start),
        .rx_grant               (rx_grant),
        .tx_tail                (tx_tail),
        .rx_tail                (rx_tail),
        .tx_size                (tx_size),
        .rx_size                (rx_size),
        .tx_hopid               (tx_hopid),
        .tx_sof_pdf             (tx_sof_pdf),
        .tx_eof_pdf             (tx_eof_pdf),
        .rx_hopid               (rx_hopid),
        .rx_eof_pdf             (rx_eof_pdf),
        .sw_tx_crd_valid        (sw_tx_crd_valid),
        .sw_tx_crd_hopid        (sw_tx_crd_hopid),
        .tx_credit_avail        (tx_credit_avail),
        .tx_credit_take         (tx_credit_take),
        .tx_credit_take_ring    (tx_credit_take_ring),
        .tx_credit_restore      (tx_credit_restore),
        .tx_credit_restore_ring (tx_credit_restore_ring),
        .tx_open_we             (tx_open_we),
        .tx_open_ring           (tx_open_ring),
        .tx_open_value          (tx_open_value),
        .tx_query_ring          (tx_query_ring),
        .tx_query_open          (tx_query_open),
        .base_req               (base_req),
        .base_sel               (base_sel),
        .base_gnt               (base_gnt),
        .base_valid             (base_valid),
        .base_addr              (base_addr),
        .fetch_err_valid        (fetch_err_valid),
        .fetch_err_sel          (fetch_err_sel),
        .tx_wb_valid            (tx_wb_valid),
        .tx_wb_ready            (tx_wb_ready),
        .tx_wb_ring             (tx_wb_ring),
        .tx_wb_status           (tx_wb_status),
        .tx_wb_irq              (tx_wb_irq),
        .rx_wb_valid            (rx_wb_valid),
        .rx_wb_ready            (rx_wb_ready),
        .rx_wb_ring             (rx_wb_ring),
        .rx_wb_status           (rx_wb_status),
        .rx_wb_irq              (rx_wb_irq),
        .wb_aw_valid            (wb_aw_valid),
        .wb_aw_ready            (wb_aw_ready),
        .wb_aw_addr             (wb_aw_addr),
        .wb_w_valid             (wb_w_valid),
        .wb_w_ready             (wb_w_ready),
        .wb_w_status            (wb_w_status),
        .wb_b_valid             (wb_b_valid),
        .wb_b_resp              (wb_b_resp),
        .tx_busy                (tx_busy),
        .rx_busy                (rx_busy),
        .pf_busy                (pf_busy),
        .rx_discard             (rx_discard),
        .rx_overrun             (rx_overrun),
        .irq                    (irq)
    );

    hia_prefetch #(.RINGS(RINGS)) u_prefetch (
        .clk             (clk),
        .rst             (rst),
        .tx_run          (tx_run),
        .rx_run          (rx_run),
        .tx_start        (tx_start),
        .rx_start        (rx_start),
        .tx_tail         (tx_tail),
        .rx_tail         (rx_tail),
        .tx_size         (tx_size),
        .rx_size         (rx_size),
        .base_req        (base_req),
        .base_sel        (base_sel),
        .base_gnt        (base_gnt),
        .base_valid      (base_valid),
        .base_addr       (base_addr),
        .ar_valid        (pf_ar_valid),
        .ar_ready        (pf_ar_ready),
        .ar_addr         (pf_ar_addr),
        .ar_len          (pf_ar_len),
        .r_valid         (pf_r_valid),
        .r_data          (pf_r_data),
        .r_resp          (pf_r_resp),
        .r_last          (pf_r_last),
        .fetch_err_valid (fetch_err_valid),
        .fetch_err_sel   (fetch_err_sel),
        .tx_desc_avail   (tx_desc_avail),
        .tx_desc_req     (tx_desc_req),
        .tx_desc_ring    (tx_desc_ring),
        .tx_desc_gnt     (tx_desc_gnt),
        .tx_desc_valid   (tx_desc_valid),
        .tx_desc_data    (tx_desc_data),
        .rx_desc_avail   (rx_desc_avail),
        .rx_desc_req     (rx_desc_req),
        .rx_desc_ring    (rx_desc_ring),
        .rx_desc_gnt     (rx_desc_gnt),
        .rx_desc_valid   (rx_desc_valid),
        .rx_desc_data    (rx_desc_data),
        .busy            (pf_busy)
    );

    hia_tx_seg #(.RINGS(RINGS)) u_tx_seg (
        .clk                 (clk),
        .rst                 (rst),
        .test_en             (scan_en),
        .run                 (tx_run),
        .start               (tx_start),
        .hopid               (tx_hopid),
        .sof_pdf             (tx_sof_pdf),
        .eof_pdf             (tx_eof_pdf),
        .credit_avail        (tx_credit_avail),
        .credit_take         (tx_credit_take),
        .credit_take_ring    (tx_credit_take_ring),
        .credit_restore      (tx_credit_restore),
        .credit_restore_ring (tx_credit_restore_ring),
        .open_we             (tx_open_we),
        .open_ring           (tx_open_ring),
        .open_value          (tx_open_value),
        .query_ring          (tx_query_ring),
        .query_open          (tx_query_open),
        .desc_avail          (tx_desc_avail),
        .desc_req            (tx_desc_req),
        .desc_ring           (tx_desc_ring),
        .desc_gnt            (tx_desc_gnt),
        .desc_valid          (tx_desc_valid),
        .desc_data           (tx_desc_data),
        .ar_valid            (tx_ar_valid),
        .ar_ready            (tx_ar_ready),
        .ar_addr             (tx_ar_addr),
        .ar_len              (tx_ar_len),
        .r_valid             (tx_r_valid),
        .r_data              (tx_r_data),
        .r_resp              (tx_r_resp),
        .r_last              (tx_r_last),
        .wb_valid            (tx_wb_valid),
        .wb_ready            (tx_wb_ready),
        .wb_ring             (tx_wb_ring),
        .wb_status           (tx_wb_status),
        .wb_irq              (tx_wb_irq),
        .sw_valid            (sw_tx_valid),
        .sw_ready            (sw_tx_ready),
        .sw_data             (sw_tx_data),
        .sw_last             (sw_tx_last),
        .busy                (tx_busy)
    );

    hia_rx_path #(.RINGS(RINGS)) u_rx_path (
        .clk          (clk),
        .rst          (rst),
        .test_en      (scan_en),
        .run          (rx_run),
        .start        (rx_start),
        .grant        (rx_grant),
        .hopid        (rx_hopid),
        .eof_pdf      (rx_eof_pdf),
        .sw_valid     (sw_rx_valid),
        .sw_ready     (sw_rx_ready),
        .sw_data      (sw_rx_data),
        .sw_last      (sw_rx_last),
        .sw_crd_valid (sw_rx_crd_valid),
        .sw_crd_hopid (sw_rx_crd_hopid),
        .desc_avail   (rx_desc_avail),
        .desc_req     (rx_desc_req),
        .desc_ring    (rx_desc_ring),
        .desc_gnt     (rx_desc_gnt),
        .desc_valid   (rx_desc_valid),
        .desc_data    (rx_desc_data),
        .aw_valid     (rx_aw_valid),
        .aw_ready     (rx_aw_ready),
        .aw_addr      (rx_aw_addr),
        .aw_len       (rx_aw_len),
        .w_valid      (rx_w_valid),
        .w_ready      (rx_w_ready),
        .w_data       (rx_w_data),
        .w_strb       (rx_w_strb),
        .w_last       (rx_w_last),
        .b_valid      (rx_b_valid),
        .b_resp       (rx_b_resp),
        .wb_valid     (rx_wb_valid),
        .wb_ready     (rx_wb_ready),
        .wb_ring      (rx_wb_ring),
        .wb_status    (rx_wb_status),
        .wb_irq       (rx_wb_irq),
        .discard      (rx_discard),
        .overrun      (rx_overrun),
        .busy         (rx_busy)
    );

    hia_axi_arb u_axi_arb (
        .clk          (clk),
        .rst          (rst),
        .pf_ar_valid  (pf_ar_valid),
        .pf_ar_ready  (pf_ar_ready),
        .pf_ar_addr   (pf_ar_addr),
        .pf_ar_len    (pf_ar_len),
        .pf_r_valid   (pf_r_valid),
        .pf_r_data    (pf_r_data),
        .pf_r_resp    (pf_r_resp),
        .pf_r_last    (pf_r_last),
        .tx_ar_valid  (tx_ar_valid),
        .tx_ar_ready  (tx_ar_ready),
        .tx_ar_addr   (tx_ar_addr),
        .tx_ar_len    (tx_ar_len),
        .tx_r_valid   (tx_r_valid),
        .tx_r_data    (tx_r_data),
        .tx_r_resp    (tx_r_resp),
        .tx_r_last    (tx_r_last),
        .rx_aw_valid  (rx_aw_valid),
        .rx_aw_ready  (rx_aw_ready),
        .rx_aw_addr   (rx_aw_addr),
        .rx_aw_len    (rx_aw_len),
        .rx_w_valid   (rx_w_valid),
        .rx_w_ready   (rx_w_ready),
        .rx_w_data    (rx_w_data),
        .rx_w_strb    (rx_w_strb),
        .rx_w_last    (rx_w_last),
        .rx_b_valid   (rx_b_valid),
        .rx_b_resp    (rx_b_resp),
        .wb_aw_valid  (wb_aw_valid),
        .wb_aw_ready  (wb_aw_ready),
        .wb_aw_addr   (wb_aw_addr),
        .wb_w_valid   (wb_w_valid),
        .wb_w_ready   (wb_w_ready),
        .wb_w_status  (wb_w_status),
        .wb_b_valid   (wb_b_valid),
        .wb_b_resp    (wb_b_resp),
        .axi_awid     (axi_awid),
        .axi_awaddr   (axi_awaddr),
        .axi_awlen    (axi_awlen),
        .axi_awsize   (axi_awsize),
        .axi_awburst  (axi_awburst),
        .axi_awlock   (axi_awlock),
        .axi_awcache  (axi_awcache),
        .axi_awprot   (axi_awprot),
        .axi_awqos    (axi_awqos),
        .axi_awvalid  (axi_awvalid),
        .axi_awready  (axi_awready),
        .axi_wdata    (axi_wdata),
        .axi_wstrb    (axi_wstrb),
        .axi_wlast    (axi_wlast),
        .axi_wvalid   (axi_wvalid),
        .axi_wready   (axi_wready),
        .axi_bid      (axi_bid),
        .axi_bresp    (axi_bresp),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (axi_bready),
        .axi_arid     (axi_arid),
        .axi_araddr   (axi_araddr),
        .axi_arlen    (axi_arlen),
        .axi_arsize   (axi_arsize),
        .axi_arburst  (axi_arburst),
        .axi_arlock   (axi_arlock),
        .axi_arcache  (axi_arcache),
        .axi_arprot   (axi_arprot),
        .axi_arqos    (axi_arqos),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_rid      (axi_rid),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .axi_rlast    (axi_rlast),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready)
    );

endmodule
