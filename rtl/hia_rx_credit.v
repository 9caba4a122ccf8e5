module hia_rx_credit #(
    parameter RINGS = 16
) (
    input                     clk,
    input                     rst,
    input      [RINGS-1:0]    credit,
    input      [RINGS*11-1:0] stage_hopid,
    input                     discard,
    input      [10:0]         discard_hopid,
    output reg                sw_crd_valid,
    output reg [10:0]         sw_crd_hopid,
    output     [RINGS-1:0]    pending
);

    reg [RINGS-1:0] pend_q;

    // ring pick
    wire [RINGS-1:0] grant;
    wire             pick = |pend_q & ~discard;

    hia_rr_arb #(.N(RINGS)) u_arb (
        .clk  (clk),
        .rst  (rst),
        .req  (pend_q),
        .take (pick),
        .gnt  (grant)
    );

    reg [3:0] grant_ring;
    integer r;

    always @(*) begin
        grant_ring = 4'd0;
        for (r = 0; r < RINGS; r = r + 1)
            grant_ring = grant_ring | ({4{grant[r]}} & r[3:0]);
    end

    always @(posedge clk)
        if (rst)
            pend_q <= {RINGS{1'b0}};
        else
            pend_q <= (pend_q & ~(grant & {RINGS{pick}})) | credit;

    // unmatched packets go first, they come at most every other cycle
    reg        pick_valid;
    reg        pick_discard;
    reg [3:0]  pick_ring;
    reg [10:0] pick_hopid;

    always @(posedge clk) begin
        if (rst)
            pick_valid <= 1'b0;
        else
            pick_valid <= discard | pick;
        pick_discard <= discard;
        pick_ring <= grant_ring;
        pick_hopid <= discard_hopid;
    end

    // output register
    always @(posedge clk) begin
        if (rst)
            sw_crd_valid <= 1'b0;
        else
            sw_crd_valid <= pick_valid;
        sw_crd_hopid <= pick_discard ? pick_hopid : stage_hopid[pick_ring*11 +: 11];
    end

    assign pending = pend_q | ({RINGS{pick_valid & ~pick_discard}} & ({{(RINGS-1){1'b0}}, 1'b1} << pick_ring));

    always @(posedge clk)
        if (!rst)
            assert (!(|(pend_q & credit & ~(grant & {RINGS{pick}}))));

endmodule
