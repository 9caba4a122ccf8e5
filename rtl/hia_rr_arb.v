module hia_rr_arb #(
    parameter N = 4
) (
    input          clk,
    input          rst,
    input  [N-1:0] req,
    input          take,
    output [N-1:0] gnt
);

    // bits above the last taken grant
    reg [N-1:0] mask_q;

    // log-depth prefix or, so wide arbiters need no priority chain
    reg [N-1:0] masked_prefix;
    reg [N-1:0] full_prefix;
    integer step;

    always @(*) begin
        masked_prefix = req & mask_q;
        full_prefix = req;
        for (step = 1; step < N; step = step * 2) begin
            masked_prefix = masked_prefix | (masked_prefix << step);
            full_prefix = full_prefix | (full_prefix << step);
        end
    end

    wire any_masked = masked_prefix[N-1];
    wire any_req = full_prefix[N-1];

    wire [N-1:0] masked_above = masked_prefix << 1;
    wire [N-1:0] full_above = full_prefix << 1;

    assign gnt = any_masked ? (req & mask_q & ~masked_above) : (req & ~full_above);

    always @(posedge clk)
        if (rst)
            mask_q <= {N{1'b1}};
        else if (take && any_req)
            mask_q <= any_masked ? masked_above : full_above;

endmodule
