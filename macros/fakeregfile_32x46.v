module fakeregfile_32x46 (
    input         rclk,
    input         ren_in,
    input  [4:0]  raddr_in,
    output [45:0] rdata_out,
    input         wclk,
    input         wen_in,
    input  [4:0]  waddr_in,
    input  [45:0] wdata_in,
    input  [45:0] wmask_in
);

    reg [45:0] mem [0:31];
    reg [45:0] rdata_q;

    // registered read, held while ren_in is low
    always @(posedge rclk)
        if (ren_in)
            rdata_q <= mem[raddr_in];

    // bit-masked write
    always @(posedge wclk)
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

    assign rdata_out = rdata_q;

endmodule
