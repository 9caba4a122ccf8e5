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

    // read requests
    wire [1:0]  ar_gnt;
    wire        ar_in_ready;
    wire        ar_out_valid;
    wire [56:0] ar_out_data;

    hia_rr_arb #(.N(2)) u_ar_arb (
        .clk  (clk),
        .rst  (rst),
        .req  ({tx_ar_valid, pf_ar_valid}),
        .take (ar_in_ready),
        .gnt  (ar_gnt)
    );

    assign pf_ar_ready = ar_in_ready & ar_gnt[0];
    assign tx_ar_ready = ar_in_ready & ar_gnt[1];

    hia_skid #(.WIDTH(57)) u_ar_slice (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (pf_ar_valid | tx_ar_valid),
        .in_ready  (ar_in_ready),
        .in_data   (ar_gnt[1] ? {1'b1, tx_ar_addr, tx_ar_len} : {1'b0, pf_ar_addr, pf_ar_len}),
        .out_valid (ar_out_valid),
        .out_ready (axi_arready),
        .out_data  (ar_out_data)
    );

    assign axi_arvalid = ar_out_valid;
    assign axi_arid = {3'b000, ar_out_data[56]};
    assign axi_araddr = ar_out_data[55:8];
    assign axi_arlen = ar_out_data[7:0];
    assign axi_arsize = 3'd4;
    assign axi_arburst = 2'b01;
    assign axi_arlock = 1'b0;
    assign axi_arcache = 4'b0011;
    assign axi_arprot = 3'b000;
    assign axi_arqos = 4'd0;

    // read data
    reg         r_ready_q;
    reg         r_valid_q;
    reg [3:0]   r_id_q;
    reg [127:0] r_data_q;
    reg [1:0]   r_resp_q;
    reg         r_last_q;

    always @(posedge clk) begin
        r_valid_q <= axi_rvalid & r_ready_q;
        r_id_q <= axi_rid;
        r_data_q <= axi_rdata;
        r_resp_q <= axi_rresp;
        r_last_q <= axi_rlast;
    end

    always @(posedge clk)
        r_ready_q <= ~rst;

    assign axi_rready = r_ready_q;

    assign pf_r_valid = r_valid_q & (r_id_q == 4'd0);
    assign pf_r_data = r_data_q;
    assign pf_r_resp = r_resp_q;
    assign pf_r_last = r_last_q;
    assign tx_r_valid = r_valid_q & (r_id_q == 4'd1);
    assign tx_r_data = r_data_q;
    assign tx_r_resp = r_resp_q;
    assign tx_r_last = r_last_q;

    // write requests
    wire [1:0]  aw_gnt;
    wire        aw_in_ready;
    wire        aw_out_valid;
    wire [56:0] aw_out_data;
    wire        order_full;
    wire        aw_accept = aw_in_ready & ~order_full;

    hia_rr_arb #(.N(2)) u_aw_arb (
        .clk  (clk),
        .rst  (rst),
        .req  ({wb_aw_valid, rx_aw_valid}),
        .take (aw_accept),
        .gnt  (aw_gnt)
    );

    assign rx_aw_ready = aw_accept & aw_gnt[0];
    assign wb_aw_ready = aw_accept & aw_gnt[1];

    hia_skid #(.WIDTH(57)) u_aw_slice (
        .clk       (clk),
        .rst       (rst),
        .in_valid  ((rx_aw_valid | wb_aw_valid) & ~order_full),
        .in_ready  (aw_in_ready),
        .in_data   (aw_gnt[1] ? {1'b1, wb_aw_addr, 8'd0} : {1'b0, rx_aw_addr, rx_aw_len}),
        .out_valid (aw_out_valid),
        .out_ready (axi_awready),
        .out_data  (aw_out_data)
    );

    assign axi_awvalid = aw_out_valid;
    assign axi_awid = {3'b000, aw_out_data[56]};
    assign axi_awaddr = aw_out_data[55:8];
    assign axi_awlen = aw_out_data[7:0];
    assign axi_awsize = 3'd4;
    assign axi_awburst = 2'b01;
    assign axi_awlock = 1'b0;
    assign axi_awcache = 4'b0011;
    assign axi_awprot = 3'b000;
    assign axi_awqos = 4'd0;

    // order of granted bursts
    reg [7:0] order_source_q;
    reg [3:0] order_write_q;
    reg [3:0] order_read_q;

    wire order_push = (rx_aw_valid | wb_aw_valid) & aw_accept;
    wire w_pop;

    // W beats may leave as soon as their burst is granted: AXI forbids waiting for AWREADY before WVALID
    wire w_open = order_write_q != order_read_q;
    wire w_source = order_source_q[order_read_q[2:0]];

    assign order_full = (order_write_q[2:0] == order_read_q[2:0]) && (order_write_q[3] != order_read_q[3]);

    always @(posedge clk)
        if (rst) begin
            order_write_q <= 4'd0;
            order_read_q <= 4'd0;
        end else begin
            if (order_push)
                order_write_q <= order_write_q + 4'd1;
            if (w_pop)
                order_read_q <= order_read_q + 4'd1;
        end

    always @(posedge clk)
        if (order_push)
            order_source_q[order_write_q[2:0]] <= aw_gnt[1];

    wire         w_in_ready;
    wire         w_in_valid = w_open & (w_source ? wb_w_valid : rx_w_valid);
    wire [144:0] w_in_data = w_source ? {wb_w_status, 96'd0, 16'hF000, 1'b1} : {rx_w_data, rx_w_strb, rx_w_last};
    wire         w_out_valid;
    wire [144:0] w_out_data;

    assign rx_w_ready = w_in_ready & w_open & ~w_source;
    assign wb_w_ready = w_in_ready & w_open & w_source;
    assign w_pop = w_in_valid & w_in_ready & (w_source | rx_w_last);

    hia_skid #(.WIDTH(145)) u_w_slice (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (w_in_valid),
        .in_ready  (w_in_ready),
        .in_data   (w_in_data),
        .out_valid (w_out_valid),
        .out_ready (axi_wready),
        .out_data  (w_out_data)
    );

    assign axi_wvalid = w_out_valid;
    assign axi_wdata = w_out_data[144:17];
    assign axi_wstrb = w_out_data[16:1];
    assign axi_wlast = w_out_data[0];

    // write responses
    reg       b_ready_q;
    reg       b_valid_q;
    reg [3:0] b_id_q;
    reg [1:0] b_resp_q;

    always @(posedge clk) begin
        b_valid_q <= axi_bvalid & b_ready_q;
        b_id_q <= axi_bid;
        b_resp_q <= axi_bresp;
    end

    always @(posedge clk)
        b_ready_q <= ~rst;

    assign axi_bready = b_ready_q;

    assign rx_b_valid = b_valid_q & (b_id_q == 4'd0);
    assign rx_b_resp = b_resp_q;
    assign wb_b_valid = b_valid_q & (b_id_q == 4'd1);
    assign wb_b_resp = b_resp_q;

endmodule
