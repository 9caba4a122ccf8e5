module hia_prefetch #(
    parameter RINGS = 16
) (
    input  clk,
    input  rst,
    input  [RINGS-1:0] tx_run,
    input  [RINGS-1:0] rx_run,
    input  [RINGS-1:0] tx_start,
    input  [RINGS-1:0] rx_start,
    input  [RINGS*16-1:0] tx_tail,
    input  [RINGS*16-1:0] rx_tail,
    input  [RINGS*4-1:0] tx_size,
    input  [RINGS*4-1:0] rx_size,
    output base_req,
    output [4:0] base_sel,
    input  base_gnt,
    input  base_valid,
    input  [41:0] base_addr,
    output ar_valid,
    input  ar_ready,
    output [47:0] ar_addr,
    output [7:0] ar_len,
    input  r_valid,
    input  [127:0] r_data,
    input  [1:0] r_resp,
    input  r_last,
    output fetch_err_valid,
    output [4:0] fetch_err_sel,
    output [RINGS-1:0] tx_desc_avail,
    input  tx_desc_req,
    input  [3:0] tx_desc_ring,
    output tx_desc_gnt,
    output tx_desc_valid,
    output [127:0] tx_desc_data,
    output [RINGS-1:0] rx_desc_avail,
    input  rx_desc_req,
    input  [3:0] rx_desc_ring,
    output rx_desc_gnt,
    output rx_desc_valid,
    output [127:0] rx_desc_data,
    output [2*RINGS-1:0] busy
);

    assign base_req = 0;
    assign base_sel = 0;
    assign ar_valid = 0;
    assign ar_addr = 0;
    assign ar_len = 0;
    assign fetch_err_valid = 0;
    assign fetch_err_sel = 0;
    assign tx_desc_avail = 0;
    assign tx_desc_gnt = 0;
    assign tx_desc_valid = 0;
    assign tx_desc_data = 0;
    assign rx_desc_avail = 0;
    assign rx_desc_gnt = 0;
    assign rx_desc_valid = 0;
    assign rx_desc_data = 0;
    assign busy = 0;

    hia_sram_128x64 u_desc_lo (
        .clk     (clk),
        .rd_en   (1'b0),
        .rd_addr (7'd0),
        .rd_data (),
        .wr_en   (1'b0),
        .wr_addr (7'd0),
        .wr_data (64'd0),
        .wr_mask (64'd0)
    );

    hia_sram_128x64 u_desc_hi (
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
