module hia_ring_mgr_hops #(
    parameter RECORDS = 17,
    parameter INDEX   = 5
) (
    input                      clk,
    input                      rst,
    input                      test_en,
    input                      look,
    input                      look_rx,
    input      [10:0]          look_hopid,
    output                     known,
    output                     room,
    input                      make,
    output reg [INDEX-1:0]     record,
    output reg                 fresh,
    output     [RECORDS-1:0]   tx_valid,
    output     [RECORDS*11-1:0] tx_hopid
);

    // records of both directions, transmit then receive, kept until rst
    reg [2*RECORDS-1:0]    valid;
    reg [2*RECORDS*11-1:0] hopid;

    integer i;

    // lookup of the enabling ring's HopID in its direction
    reg [RECORDS-1:0] hit;
    reg [RECORDS-1:0] blank;
    reg [INDEX-1:0]   hit_at;
    reg [INDEX-1:0]   blank_at;

    always @(*) begin
        hit_at = {INDEX{1'b0}};
        blank_at = {INDEX{1'b0}};
        for (i = 0; i < RECORDS; i = i + 1) begin
            if (look_rx) begin
                hit[i] = valid[RECORDS + i] & (hopid[(RECORDS + i)*11 +: 11] == look_hopid);
                blank[i] = ~valid[RECORDS + i];
            end else begin
                hit[i] = valid[i] & (hopid[i*11 +: 11] == look_hopid);
                blank[i] = ~valid[i];
            end
            hit_at = hit_at | ({INDEX{hit[i]}} & i[INDEX-1:0]);
        end
        for (i = RECORDS - 1; i >= 0; i = i - 1)
            if (blank[i])
                blank_at = i[INDEX-1:0];
    end

    assign known = |hit;
    assign room = |blank;

    // the access's record, held until the enable commits
    reg        record_rx;
    reg [10:0] record_hopid;

    always @(posedge clk)
        if (look) begin
            record <= known ? hit_at : blank_at;
            fresh <= ~known;
            record_rx <= look_rx;
            record_hopid <= look_hopid;
        end

    genvar g;
    generate
        for (g = 0; g < 2 * RECORDS; g = g + 1) begin : entry
            wire here = make & fresh & (record_rx == (g >= RECORDS)) & (record == g % RECORDS);
            wire gclk;

            hia_clock_gate u_gate (
                .clk     (clk),
                .en      (rst | here),
                .test_en (test_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                valid[g] <= ~rst;
                hopid[g*11 +: 11] <= record_hopid;
            end
        end
    endgenerate

    assign tx_valid = valid[RECORDS-1:0];
    assign tx_hopid = hopid[RECORDS*11-1:0];

    // an enable only commits where the lookup found the HopID or a blank record
    always @(posedge clk)
        if (!rst && make)
            assert (!fresh || !valid[record_rx * RECORDS + record]);

endmodule
