module hia_reset (
    input  clk,
    input  rst_n,
    input  pclk,
    input  presetn,
    input  test_mode,
    output rst,
    output prst
);

    assign rst = 0;
    assign prst = 0;

endmodule
