module hia_reset (
    input  clk,
    input  rst_n,
    input  pclk,
    input  presetn,
    input  test_mode,
    output rst,
    output prst
);

    reg clk_sync1;
    reg clk_sync2;
    reg clk_rst_q;
    reg pclk_sync1;
    reg pclk_sync2;
    reg pclk_rst_q;

    // clk domain synchronizer
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            clk_sync1 <= 1'b0;
            clk_sync2 <= 1'b0;
        end else begin
            clk_sync1 <= 1'b1;
            clk_sync2 <= clk_sync1;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            clk_rst_q <= 1'b1;
        else
            clk_rst_q <= ~clk_sync2;

    // pclk domain synchronizer
    always @(posedge pclk or negedge presetn)
        if (!presetn) begin
            pclk_sync1 <= 1'b0;
            pclk_sync2 <= 1'b0;
        end else begin
            pclk_sync1 <= 1'b1;
            pclk_sync2 <= pclk_sync1;
        end

    always @(posedge pclk or negedge presetn)
        if (!presetn)
            pclk_rst_q <= 1'b1;
        else
            pclk_rst_q <= ~pclk_sync2;

    // scan shift takes the reset pins straight through
    assign rst  = test_mode ? ~rst_n : clk_rst_q;
    assign prst = test_mode ? ~presetn : pclk_rst_q;

endmodule
