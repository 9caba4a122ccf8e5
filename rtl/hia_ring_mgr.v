module hia_ring_mgr #(
    parameter RINGS = 16
) (
    input  clk,
    input  rst,
    input  test_en,
    input  reg_req_valid,
    input  reg_req_write,
    input  [11:0] reg_req_addr,
    input  [31:0] reg_req_wdata,
    input  [3:0] reg_req_strb,
    output reg_rsp_valid,
    output [31:0] reg_rsp_rdata,
    output reg_rsp_err,
    output [RINGS-1:0] tx_run,
    output [RINGS-1:0] rx_run,
    output [RINGS-1:0] tx_start,
    output [RINGS-1:0] rx_start,
    output [RINGS*16-1:0] tx_tail,
    output [RINGS*16-1:0] rx_tail,
    output [RINGS*4-1:0] tx_size,
    output [RINGS*4-1:0] rx_size,
    output [RINGS*11-1:0] tx_hopid,
    output [RINGS*4-1:0] tx_sof_pdf,
    output [RINGS*4-1:0] tx_eof_pdf,
    output [RINGS*11-1:0] rx_hopid,
    output [RINGS*4-1:0] rx_eof_pdf,
    input  sw_tx_crd_valid,
    input  [10:0] sw_tx_crd_hopid,
    output [RINGS-1:0] tx_credit_avail,
    input  tx_credit_take,
    input  [3:0] tx_credit_take_ring,
    input  tx_credit_restore,
    input  [3:0] tx_credit_restore_ring,
    input  base_req,
    input  [4:0] base_sel,
    output base_gnt,
    output base_valid,
    output [41:0] base_addr,
    input  fetch_err_valid,
    input  [4:0] fetch_err_sel,
    input  tx_wb_valid,
    output tx_wb_ready,
    input  [3:0] tx_wb_ring,
    input  [31:0] tx_wb_status,
    input  tx_wb_irq,
    input  rx_wb_valid,
    output rx_wb_ready,
    input  [3:0] rx_wb_ring,
    input  [31:0] rx_wb_status,
    input  rx_wb_irq,
    output wb_aw_valid,
    input  wb_aw_ready,
    output [47:0] wb_aw_addr,
    output wb_w_valid,
    input  wb_w_ready,
    output [31:0] wb_w_status,
    input  wb_b_valid,
    input  [1:0] wb_b_resp,
    input  [RINGS-1:0] tx_busy,
    input  [RINGS-1:0] rx_busy,
    input  [2*RINGS-1:0] pf_busy,
    input  rx_discard,
    input  rx_overrun,
    output [31:0] irq
);

    assign reg_rsp_valid = 0;
    assign reg_rsp_rdata = 0;
    assign reg_rsp_err = 0;
    assign tx_run = 0;
    assign rx_run = 0;
    assign tx_start = 0;
    assign rx_start = 0;
    assign tx_tail = 0;
    assign rx_tail = 0;
    assign tx_size = 0;
    assign rx_size = 0;
    assign tx_hopid = 0;
    assign tx_sof_pdf = 0;
    assign tx_eof_pdf = 0;
    assign rx_hopid = 0;
    assign rx_eof_pdf = 0;
    assign tx_credit_avail = 0;
    assign base_gnt = 0;
    assign base_valid = 0;
    assign base_addr = 0;
    assign tx_wb_ready = 0;
    assign rx_wb_ready = 0;
    assign wb_aw_valid = 0;
    assign wb_aw_addr = 0;
    assign wb_w_valid = 0;
    assign wb_w_status = 0;
    assign irq = 0;

    hia_sram_32x46 u_base_mem (
        .clk     (clk),
        .rd_en   (1'b0),
        .rd_addr (5'd0),
        .rd_data (),
        .wr_en   (1'b0),
        .wr_addr (5'd0),
        .wr_data (46'd0),
        .wr_mask (46'd0)
    );

endmodule
