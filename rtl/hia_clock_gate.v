module hia_clock_gate (
    input  clk,
    input  en,
    input  test_en,
    output gclk
);

    ICGx2_ASAP7_75t_SL u_icg (
        .CLK  (clk),
        .ENA  (en),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule
