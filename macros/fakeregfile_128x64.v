module fakeregfile_128x64 (
    input         rclk,
    input         ren_in,
    input  [6:0]  raddr_in,
    output [63:0] rdata_out,
    input         wclk,
    input         wen_in,
    input  [6:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in
);

    reg [63:0] mem [0:127];
    reg [63:0] rdata_q;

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
