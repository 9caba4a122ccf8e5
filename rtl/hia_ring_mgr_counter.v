module hia_ring_mgr_counter (
    input             clk,
    input             rst,
    input             clear,
    input             add,
    output reg [15:0] count
);

    always @(posedge clk)
        if (rst)
            count <= 16'd0;
        else if (clear)
            count <= {15'd0, add};
        else if (add && count != 16'hFFFF)
            count <= count + 16'd1;

endmodule
