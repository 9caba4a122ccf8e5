module hia_sram_32x46 (
    input         clk,
    input         rd_en,
    input  [4:0]  rd_addr,
    output [45:0] rd_data,
    input         wr_en,
    input  [4:0]  wr_addr,
    input  [45:0] wr_data,
    input  [45:0] wr_mask
);

    wire [45:0] macro_rdata;
    reg  [45:0] rd_data_q;

    fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (macro_rdata),
        .wclk      (clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  (wr_mask)
    );

    // capture beside the macro
    always @(posedge clk)
        rd_data_q <= macro_rdata;

    assign rd_data = rd_data_q;

    // the macro's read of an address being written is undefined
    always @(posedge clk)
        if (rd_en && wr_en)
            assert (rd_addr != wr_addr);

endmodule
