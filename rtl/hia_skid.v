module hia_skid #(
    parameter WIDTH = 8
) (
    input              clk,
    input              rst,
    input              in_valid,
    output             in_ready,
    input  [WIDTH-1:0] in_data,
    output             out_valid,
    input              out_ready,
    output [WIDTH-1:0] out_data
);

    reg             out_valid_q;
    reg [WIDTH-1:0] out_data_q;
    reg             skid_valid_q;
    reg [WIDTH-1:0] skid_data_q;

    // in_ready comes straight from a flop, so out_ready only reaches register enables
    wire in_take = in_valid & ~skid_valid_q;
    wire out_free = ~out_valid_q | out_ready;

    always @(posedge clk)
        if (rst) begin
            out_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (out_free) begin
            out_valid_q <= skid_valid_q | in_take;
            skid_valid_q <= 1'b0;
        end else if (in_take) begin
            skid_valid_q <= 1'b1;
        end

    always @(posedge clk) begin
        if (out_free)
            out_data_q <= skid_valid_q ? skid_data_q : in_data;
        if (!skid_valid_q)
            skid_data_q <= in_data;
    end

    assign in_ready = ~skid_valid_q;
    assign out_valid = out_valid_q;
    assign out_data = out_data_q;

endmodule
