module hia_rx_grant #(
    parameter RINGS = 16
) (
    input                   clk,
    input                   rst,
    input                   test_en,
    input  [RINGS-1:0]      start,
    input  [RINGS*11-1:0]   hopid,
    output [RINGS-1:0]      grant,
    output [RINGS-1:0]      busy
);

    // hopids granted a credit, one record per ring place. the hopid of an
    // enabled ring always sits in that ring's own place, so that an enable with
    // every place in use overwrites only the enabling ring's record.
    reg [10:0]      record_hop [0:RINGS-1];
    reg [RINGS-1:0] record_valid;

    // enabling ring and its hopid
    reg             load_q;
    reg [RINGS-1:0] ring_q;
    reg [10:0]      hop_q;
    reg [10:0]      start_hop;
    integer r;

    always @(*) begin
        start_hop = 11'd0;
        for (r = 0; r < RINGS; r = r + 1)
            start_hop = start_hop | ({11{start[r]}} & hopid[r*11 +: 11]);
    end

    always @(posedge clk) begin
        if (rst)
            load_q <= 1'b0;
        else
            load_q <= |start;
        if (|start) begin
            ring_q <= start;
            hop_q <= start_hop;
        end
    end

    // lookup, first free place and the ring's own record
    reg             look_q;
    reg [RINGS-1:0] match;
    reg [RINGS-1:0] free_below;
    reg [11:0]      own;
    integer step;

    always @(*) begin
        for (r = 0; r < RINGS; r = r + 1)
            match[r] = record_valid[r] && record_hop[r] == hop_q;
        free_below = ~record_valid;
        for (step = 1; step < RINGS; step = step * 2)
            free_below = free_below | (free_below << step);
        free_below = free_below << 1;
        own = 12'd0;
        for (r = 0; r < RINGS; r = r + 1)
            own = own | ({12{ring_q[r]}} & {record_valid[r], record_hop[r]});
    end

    // the ring's old record moves to the place that held the hopid or to a free
    // place, then the ring's place takes the hopid, both over one shared bus
    wire             found = |match;
    wire [RINGS-1:0] free = ~record_valid & ~free_below;
    reg  [RINGS-1:0] target_q;
    reg              found_q;
    reg              move_q;
    reg              write_q;

    always @(posedge clk) begin
        if (rst) begin
            look_q <= 1'b0;
            move_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            look_q <= load_q;
            move_q <= look_q;
            write_q <= move_q;
        end
        if (look_q) begin
            target_q <= found ? match : (|free ? free : ring_q);
            found_q <= found;
        end
    end

    wire [RINGS-1:0] move = {RINGS{move_q}} & target_q & ~ring_q;
    wire [11:0]      bus = write_q ? {1'b1, hop_q} : own;

    genvar g;
    generate
        for (g = 0; g < RINGS; g = g + 1) begin : place
            wire gclk;

            hia_clock_gate u_gate (
                .clk     (clk),
                .en      (rst | move[g] | (write_q & ring_q[g])),
                .test_en (test_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                if (rst)
                    record_valid[g] <= 1'b0;
                else
                    record_valid[g] <= bus[11];
                record_hop[g] <= bus[10:0];
            end
        end
    endgenerate

    assign grant = ring_q & {RINGS{write_q & ~found_q}};
    assign busy = ring_q & {RINGS{load_q | look_q | move_q | write_q}};

    // enables come from apb writes, many cycles apart
    always @(posedge clk)
        if (!rst) begin
            if (|start)
                assert (!load_q && !look_q && !move_q && !write_q && (start & (start - 1'b1)) == {RINGS{1'b0}});
            if (look_q)
                assert ((match & (match - 1'b1)) == {RINGS{1'b0}});
        end

endmodule
