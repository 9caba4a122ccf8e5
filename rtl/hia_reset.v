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
    reg clk_run_q;
    reg pclk_sync1;
    reg pclk_sync2;
    reg pclk_run_q;

    // clk domain synchronizer
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            clk_sync1 <= 1'b0;
            clk_sync2 <= 1'b0;
        end else begin
            clk_sync1 <= 1'b1;
            clk_sync2 <= clk_sync1;
        end

    // the released level, low while the reset holds
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            clk_run_q <= 1'b0;
        else
            clk_run_q <= clk_sync2;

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
            pclk_run_q <= 1'b0;
        else
            pclk_run_q <= pclk_sync2;

    // The reset selection: in test mode the reset pins straight through, so that scan controls them,
    // else the synchronized reset. It is built from placed library cells that synthesis and layout keep
    // as written, rst = ~(test_mode & rst_n | ~test_mode & clk_run_q), so that with test_mode at 0 no
    // path leads from rst_n or presetn to the reset pins but through the synchronizer.
    wire test_mode_n;

    (* dont_touch = "true" *)
    INVx2_ASAP7_75t_R u_test_mode_n (
        .A (test_mode),
        .Y (test_mode_n)
    );

    (* dont_touch = "true" *)
    AOI22x1_ASAP7_75t_R u_rst_sel (
        .A1 (test_mode),
        .A2 (rst_n),
        .B1 (test_mode_n),
        .B2 (clk_run_q),
        .Y  (rst)
    );

    (* dont_touch = "true" *)
    AOI22x1_ASAP7_75t_R u_prst_sel (
        .A1 (test_mode),
        .A2 (presetn),
        .B1 (test_mode_n),
        .B2 (pclk_run_q),
        .Y  (prst)
    );

endmodule
