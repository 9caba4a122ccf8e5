module hia_rx_path #(
    parameter RINGS = 16
) (
    input  clk,
    input  rst,
    input  test_en,
    input  [RINGS-1:0] run,
    input  [RINGS-1:0] start,
    input  [RINGS*11-1:0] hopid,
    input  [RINGS*4-1:0] eof_pdf,
    input  sw_valid,
    output sw_ready,
    input  [127:0] sw_data,
    input  sw_last,
    output sw_crd_valid,
    output [10:0] sw_crd_hopid,
    input  [RINGS-1:0] desc_avail,
    output desc_req,
    output [3:0] desc_ring,
    input  desc_gnt,
    input  desc_valid,
    input  [127:0] desc_data,
    output aw_valid,
    input  aw_ready,
    output [47:0] aw_addr,
    output [7:0] aw_len,
    output w_valid,
    input  w_ready,
    output [127:0] w_data,
    output [15:0] w_strb,
    output w_last,
    input  b_valid,
    input  [1:0] b_resp,
    output wb_valid,
    input  wb_ready,
    output [3:0] wb_ring,
    output [31:0] wb_status,
    output wb_irq,
    output discard,
    output overrun,
    output [RINGS-1:0] busy
);

    assign sw_ready = 0;
    assign sw_crd_valid = 0;
    assign sw_crd_hopid = 0;
    assign desc_req = 0;
    assign desc_ring = 0;
    assign aw_valid = 0;
    assign aw_addr = 0;
    assign aw_len = 0;
    assign w_valid = 0;
    assign w_data = 0;
    assign w_strb = 0;
    assign w_last = 0;
    assign wb_valid = 0;
    assign wb_ring = 0;
    assign wb_status = 0;
    assign wb_irq = 0;
    assign discard = 0;
    assign overrun = 0;
    assign busy = 0;

    hia_sram_128x64 u_stage_b0_lo (
        .clk     (clk),
        .rd_en   (1'b0),
        .rd_addr (7'd0),
        .rd_data (),
        .wr_en   (1'b0),
        .wr_addr (7'd0),
        .wr_data (64'd0),
        .wr_mask (64'd0)
    );

    hia_sram_128x64 u_stage_b0_hi (
        .clk     (clk),
        .rd_en   (1'b0),
        .rd_addr (7'd0),
        .rd_data (),
        .wr_en   (1'b0),
        .wr_addr (7'd0),
        .wr_data (64'd0),
        .wr_mask (64'd0)
    );

    hia_sram_128x64 u_stage_b1_lo (
        .clk     (clk),
        .rd_en   (1'b0),
        .rd_addr (7'd0),
        .rd_data (),
        .wr_en   (1'b0),
        .wr_addr (7'd0),
        .wr_data (64'd0),
        .wr_mask (64'd0)
    );

    hia_sram_128x64 u_stage_b1_hi (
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
