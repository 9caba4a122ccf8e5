module hia_ring_mgr_credit #(
    parameter RINGS = 16
) (
    input                      clk,
    input                      rst,
    input      [RINGS-1:0]     start,
    input      [RINGS*11-1:0]  ring_hopid,
    input      [RINGS-1:0]     ring_hold,
    input                      crd_valid,
    input      [10:0]          crd_hopid,
    input                      take,
    input      [3:0]           take_ring,
    input                      restore,
    input      [3:0]           restore_ring,
    input                      open_we,
    input      [3:0]           open_ring,
    input                      open_value,
    input      [3:0]           query_ring,
    output reg                 query_open,
    input                      read_tx,
    input      [3:0]           read_ring,
    output     [7:0]           read_credit,
    output reg [RINGS-1:0]     avail,
    output reg                 drop
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] WALK   = 3'd1;
    localparam [2:0] CHOOSE = 3'd2;
    localparam [2:0] MAKE   = 3'd3;
    localparam [2:0] LINK   = 3'd4;

    localparam integer LAST = RINGS - 1;

    integer i;

    // records, one per ring, and each ring's link to one
    reg [RINGS-1:0]    rec_valid;
    reg [RINGS*11-1:0] rec_hopid;
    reg [RINGS*8-1:0]  rec_count;
    reg [RINGS-1:0]    rec_open;
    reg [RINGS*4-1:0]  link_ptr;
    reg [RINGS-1:0]    linked;

    reg [RINGS-1:0] nonzero;

    always @(*)
        for (i = 0; i < RINGS; i = i + 1)
            nonzero[i] = |rec_count[i*8 +: 8];

    // record of a ring
    function [3:0] ptr_of;
        input [3:0]           ring;
        input [RINGS*4-1:0]   ptrs;
        integer n;
        begin
            ptr_of = 4'd0;
            for (n = 0; n < RINGS; n = n + 1)
                ptr_of = ptr_of | (ptrs[n*4 +: 4] & {4{ring == n[3:0]}});
        end
    endfunction

    // walk state
    reg [2:0]       state;
    reg [RINGS-1:0] waiting;
    reg [3:0]       walk_ring;
    reg [10:0]      walk_hopid;
    reg [3:0]       k;
    reg [3:0]       prev;
    reg             prev_ok;
    reg             prev_unused;
    reg             found_blank;
    reg [3:0]       blank_at;
    reg             found_free;
    reg [3:0]       free_at;
    reg             found_unused;
    reg [3:0]       unused_at;
    reg             making;
    reg [7:0]       early_count;

    // the record under the walk
    reg             k_valid;
    reg [10:0]      k_hopid;
    reg             k_nonzero;
    reg             k_open;
    reg [RINGS-1:0] k_linked;

    always @(*) begin
        k_valid = 1'b0;
        k_hopid = 11'd0;
        k_nonzero = 1'b0;
        k_open = 1'b0;
        for (i = 0; i < RINGS; i = i + 1) begin
            k_valid = k_valid | (rec_valid[i] & (k == i[3:0]));
            k_hopid = k_hopid | (rec_hopid[i*11 +: 11] & {11{k == i[3:0]}});
            k_nonzero = k_nonzero | (nonzero[i] & (k == i[3:0]));
            k_open = k_open | (rec_open[i] & (k == i[3:0]));
            k_linked[i] = linked[i] & (link_ptr[i*4 +: 4] == k);
        end
    end

    wire k_used = |(k_linked & ring_hold);
    wire k_hit  = k_valid & (k_hopid == walk_hopid);
    wire k_free = ~k_valid | (~k_nonzero & ~k_open & ~k_used);

    // lowest waiting ring
    reg [3:0] next_ring;

    always @(*) begin
        next_ring = 4'd0;
        for (i = RINGS - 1; i >= 0; i = i - 1)
            if (waiting[i])
                next_ring = i[3:0];
    end

    reg [10:0] next_hopid;

    always @(*) begin
        next_hopid = 11'd0;
        for (i = 0; i < RINGS; i = i + 1)
            next_hopid = next_hopid | (ring_hopid[i*11 +: 11] & {11{next_ring == i[3:0]}});
    end

    // returned credits: port register, record match, count
    reg             crd_valid_q;
    reg [10:0]      crd_hopid_q;
    reg             check_q;
    reg [RINGS-1:0] match_now;
    reg [RINGS-1:0] match_q;
    reg             early_q;

    always @(*)
        for (i = 0; i < RINGS; i = i + 1)
            match_now[i] = crd_valid_q & rec_valid[i] & (rec_hopid[i*11 +: 11] == crd_hopid_q);

    always @(posedge clk)
        if (rst) begin
            crd_valid_q <= 1'b0;
            check_q <= 1'b0;
            match_q <= {RINGS{1'b0}};
            early_q <= 1'b0;
        end else begin
            crd_valid_q <= crd_valid;
            check_q <= crd_valid_q;
            match_q <= match_now;
            early_q <= crd_valid_q & (state == WALK || state == CHOOSE || state == MAKE) &
                       (crd_hopid_q == walk_hopid);
        end

    always @(posedge clk)
        crd_hopid_q <= crd_hopid;

    // a credit for the HopID of a record not yet made is kept aside and becomes its first count
    reg [RINGS-1:0] full;
    reg [RINGS-1:0] accept;

    // uses of the records
    wire [3:0] take_rec    = ptr_of(take_ring, link_ptr);
    wire [3:0] restore_rec = ptr_of(restore_ring, link_ptr);
    wire [3:0] open_rec    = ptr_of(open_ring, link_ptr);

    // a returned credit is refused only where the count has no room after the take and the restore of
    // the same cycle
    reg [RINGS-1:0] take_hit;
    reg [RINGS-1:0] restore_hit;
    reg [RINGS-1:0] room_two;

    always @(*)
        for (i = 0; i < RINGS; i = i + 1) begin
            full[i] = &rec_count[i*8 +: 8];
            room_two[i] = rec_count[i*8+1 +: 7] != 7'h7F;
            take_hit[i] = take & (take_rec == i[3:0]);
            restore_hit[i] = restore & (restore_rec == i[3:0]);
            case ({restore_hit[i], take_hit[i]})
                2'b01:   accept[i] = match_q[i];
                2'b10:   accept[i] = match_q[i] & room_two[i];
                default: accept[i] = match_q[i] & ~full[i];
            endcase
        end

    wire       early_add  = early_q & ~|match_q & ~&early_count;
    wire [7:0] early_next = early_count + {7'd0, early_add};

    always @(posedge clk)
        if (rst)
            drop <= 1'b0;
        else
            drop <= check_q & ~|accept & ~early_add;

    wire load = (state == LINK) & making;

    genvar g;
    generate
        for (g = 0; g < RINGS; g = g + 1) begin : record
            wire [7:0] count  = rec_count[g*8 +: 8];
            wire       take_here    = take_hit[g];
            wire       restore_here = restore_hit[g];

            // every result is formed from the count alone, so the late take and restore pulses only
            // pick one of them
            wire [7:0] up_one = full[g] ? count : count + 8'd1;
            wire [7:0] up_two = (count[7:1] == 7'h7F) ? 8'hFF : count + 8'd2;
            wire [7:0] down   = nonzero[g] ? count - 8'd1 : count;

            always @(posedge clk)
                if (rst)
                    rec_count[g*8 +: 8] <= 8'd0;
                else if (load && k == g)
                    rec_count[g*8 +: 8] <= early_next;
                else
                    case ({accept[g], restore_here, take_here})
                        3'b001:  rec_count[g*8 +: 8] <= down;
                        3'b010:  rec_count[g*8 +: 8] <= up_one;
                        3'b100:  rec_count[g*8 +: 8] <= up_one;
                        3'b110:  rec_count[g*8 +: 8] <= up_two;
                        3'b111:  rec_count[g*8 +: 8] <= up_one;
                        default: rec_count[g*8 +: 8] <= count;
                    endcase

            always @(posedge clk)
                if (rst) begin
                    rec_valid[g] <= 1'b0;
                    rec_open[g] <= 1'b0;
                end else if (state == MAKE && k == g) begin
                    rec_valid[g] <= 1'b1;
                    rec_open[g] <= 1'b0;
                end else if (open_we && open_rec == g) begin
                    rec_open[g] <= open_value;
                end

            always @(posedge clk)
                if (state == MAKE && k == g)
                    rec_hopid[g*11 +: 11] <= walk_hopid;
        end
    endgenerate

    // enable: find the record of the ring's HopID, else a free one, else the ring's own last one, else
    // one that no ring holds
    always @(posedge clk)
        if (rst) begin
            state <= IDLE;
            waiting <= {RINGS{1'b0}};
            linked <= {RINGS{1'b0}};
            early_count <= 8'd0;
        end else begin
            waiting <= (waiting & ~((state == IDLE) ? ({{(RINGS-1){1'b0}}, 1'b1} << next_ring) : {RINGS{1'b0}}))
                     | start;
            if (state != IDLE)
                early_count <= early_next;
            case (state)
                IDLE:
                    if (|waiting) begin
                        walk_ring <= next_ring;
                        walk_hopid <= next_hopid;
                        prev <= ptr_of(next_ring, link_ptr);
                        prev_ok <= |(linked & waiting & ({{(RINGS-1){1'b0}}, 1'b1} << next_ring));
                        for (i = 0; i < RINGS; i = i + 1)
                            if (next_ring == i[3:0])
                                linked[i] <= 1'b0;
                        k <= 4'd0;
                        found_blank <= 1'b0;
                        found_free <= 1'b0;
                        found_unused <= 1'b0;
                        prev_unused <= 1'b0;
                        early_count <= 8'd0;
                        state <= WALK;
                    end
                WALK: begin
                    if (!k_valid && !found_blank) begin
                        found_blank <= 1'b1;
                        blank_at <= k;
                    end
                    if (k_free && !found_free) begin
                        found_free <= 1'b1;
                        free_at <= k;
                    end
                    if (!k_used && !found_unused) begin
                        found_unused <= 1'b1;
                        unused_at <= k;
                    end
                    if (k == prev)
                        prev_unused <= ~k_used;
                    if (k_hit) begin
                        making <= 1'b0;
                        state <= LINK;
                    end else if (k == LAST[3:0]) begin
                        state <= CHOOSE;
                    end else begin
                        k <= k + 4'd1;
                    end
                end
                // a record that never held a HopID first; an idle one of another HopID may still have
                // credits on their way back, so it is taken only when every record holds a HopID
                CHOOSE: begin
                    making <= 1'b1;
                    if (found_blank)
                        k <= blank_at;
                    else if (found_free)
                        k <= free_at;
                    else if (prev_ok && prev_unused)
                        k <= prev;
                    else
                        k <= unused_at;
                    state <= MAKE;
                end
                MAKE: begin
                    for (i = 0; i < RINGS; i = i + 1)
                        if (k_linked[i])
                            linked[i] <= 1'b0;
                    state <= LINK;
                end
                default: begin
                    for (i = 0; i < RINGS; i = i + 1)
                        if (walk_ring == i[3:0])
                            linked[i] <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end

    always @(posedge clk)
        for (i = 0; i < RINGS; i = i + 1)
            if (state == LINK && walk_ring == i[3:0])
                link_ptr[i*4 +: 4] <= k;

    // views for the rings
    always @(posedge clk)
        if (rst) begin
            avail <= {RINGS{1'b0}};
            query_open <= 1'b0;
        end else begin
            for (i = 0; i < RINGS; i = i + 1)
                avail[i] <= linked[i] & ~waiting[i] & nonzero[link_ptr[i*4 +: 4]];
            query_open <= |(linked & ({{(RINGS-1){1'b0}}, 1'b1} << query_ring)) &
                          rec_open[ptr_of(query_ring, link_ptr)];
        end

    reg [3:0] read_ptr;
    reg       read_linked;

    always @(posedge clk) begin
        read_ptr <= ptr_of(read_ring, link_ptr);
        read_linked <= read_tx & |(linked & ({{(RINGS-1){1'b0}}, 1'b1} << read_ring));
    end

    reg [7:0] read_count;

    always @(*) begin
        read_count = 8'd0;
        for (i = 0; i < RINGS; i = i + 1)
            read_count = read_count | (rec_count[i*8 +: 8] & {8{read_ptr == i[3:0]}});
    end

    assign read_credit = read_linked ? read_count : 8'd0;

endmodule
