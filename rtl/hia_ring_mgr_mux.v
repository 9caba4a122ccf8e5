module hia_ring_mgr_mux #(
    parameter WIDTH = 1
) (
    input                   clk,
    input  [4:0]            sel,
    input  [32*WIDTH-1:0]   data,
    output [WIDTH-1:0]      q
);

    reg [WIDTH-1:0] tx_q;
    reg [WIDTH-1:0] rx_q;
    reg             dir_q;

    // ring within each direction, then direction
    always @(posedge clk) begin
        tx_q  <= data[{1'b0, sel[3:0]}*WIDTH +: WIDTH];
        rx_q  <= data[{1'b1, sel[3:0]}*WIDTH +: WIDTH];
        dir_q <= sel[4];
    end

    assign q = dir_q ? rx_q : tx_q;

endmodule
