module hia_tx_seg #(
    parameter RINGS = 16
) (
    input  clk,
    input  rst,
    input  test_en,
    input  [RINGS-1:0] run,
    input  [RINGS-1:0] start,
    input  [RINGS*11-1:0] hopid,
    input  [RINGS*4-1:0] sof_pdf,
    input  [RINGS*4-1:0] eof_pdf,
    input  [RINGS-1:0] credit_avail,
    output credit_take,
    output [3:0] credit_take_ring,
    output credit_restore,
    output [3:0] credit_restore_ring,
    input  [RINGS-1:0] desc_avail,
    output desc_req,
    output [3:0] desc_ring,
    input  desc_gnt,
    input  desc_valid,
    input  [127:0] desc_data,
    output ar_valid,
    input  ar_ready,
    output [47:0] ar_addr,
    output [7:0] ar_len,
    input  r_valid,
    input  [127:0] r_data,
    input  [1:0] r_resp,
    input  r_last,
    output wb_valid,
    input  wb_ready,
    output [3:0] wb_ring,
    output [31:0] wb_status,
    output wb_irq,
    output sw_valid,
    input  sw_ready,
    output [127:0] sw_data,
    output sw_last,
    output [RINGS-1:0] busy
);

    assign credit_take = 0;
    assign credit_take_ring = 0;
    assign credit_restore = 0;
    assign credit_restore_ring = 0;
    assign desc_req = 0;
    assign desc_ring = 0;
    assign ar_valid = 0;
    assign ar_addr = 0;
    assign ar_len = 0;
    assign wb_valid = 0;
    assign wb_ring = 0;
    assign wb_status = 0;
    assign wb_irq = 0;
    assign sw_valid = 0;
    assign sw_data = 0;
    assign sw_last = 0;
    assign busy = 0;

    hia_sram_128x64 u_buf_lo (
        .clk     (clk),
        .rd_en   (1'b0),
        .rd_addr (7'd0),
        .rd_data (),
        .wr_en   (1'b0),
        .wr_addr (7'd0),
        .wr_data (64'd0),
        .wr_mask (64'd0)
    );

    hia_sram_128x64 u_buf_hi (
        .clk     (clk),
        .rd_en   (1'b0),
        .rd_addr (7'd0),
        .rd_data (),
        .wr_en   (1'b0),
        .wr_addr (7'd0),
        .wr_data (64'd0),
        .wr_mask (64'd0)
    );

endmodule
