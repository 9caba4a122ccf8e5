module hia_ring_mgr_credit #(
    parameter RINGS   = 16,
    parameter RECORDS = RINGS + 1,
    parameter INDEX   = 5
) (
    input                      clk,
    input                      rst,
    input      [RINGS-1:0]     start,
    input      [INDEX-1:0]     start_record,
    input      [RECORDS-1:0]   rec_valid,
    input      [RECORDS*11-1:0] rec_hopid,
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

    integer i;

    // counts and open frames of the records, and each ring's link to the record of its HopID
    reg [RECORDS*8-1:0]   rec_count;
    reg [RECORDS-1:0]     rec_open;
    reg [RINGS*INDEX-1:0] link_ptr;
    reg [RINGS-1:0]       linked;

    reg [RECORDS-1:0] nonzero;

    always @(*)
        for (i = 0; i < RECORDS; i = i + 1)
            nonzero[i] = |rec_count[i*8 +: 8];

    // record of a ring
    function [INDEX-1:0] ptr_of;
        input [3:0]             ring;
        input [RINGS*INDEX-1:0] ptrs;
        integer n;
        begin
            ptr_of = {INDEX{1'b0}};
            for (n = 0; n < RINGS; n = n + 1)
                ptr_of = ptr_of | (ptrs[n*INDEX +: INDEX] & {INDEX{ring == n[3:0]}});
        end
    endfunction

    // returned credits: port register, record match, count
    reg             crd_valid_q;
    reg [10:0]      crd_hopid_q;
    reg             check_q;
    reg [RECORDS-1:0] match_now;
    reg [RECORDS-1:0] match_q;

    always @(*)
        for (i = 0; i < RECORDS; i = i + 1)
            match_now[i] = crd_valid_q & rec_valid[i] & (rec_hopid[i*11 +: 11] == crd_hopid_q);

    always @(posedge clk)
        if (rst) begin
            crd_valid_q <= 1'b0;
            check_q <= 1'b0;
            match_q <= {RECORDS{1'b0}};
        end else begin
            crd_valid_q <= crd_valid;
            check_q <= crd_valid_q;
            match_q <= match_now;
        end

    always @(posedge clk)
        crd_hopid_q <= crd_hopid;

    reg [RECORDS-1:0] full;
    reg [RECORDS-1:0] accept;

    // uses of the records
    wire [INDEX-1:0] take_rec    = ptr_of(take_ring, link_ptr);
    wire [INDEX-1:0] restore_rec = ptr_of(restore_ring, link_ptr);
    wire [INDEX-1:0] open_rec    = ptr_of(open_ring, link_ptr);

    // a returned credit is refused only where the count has no room after the take and the restore of
    // the same cycle
    reg [RECORDS-1:0] take_hit;
    reg [RECORDS-1:0] restore_hit;
    reg [RECORDS-1:0] room_two;

    always @(*)
        for (i = 0; i < RECORDS; i = i + 1) begin
            full[i] = &rec_count[i*8 +: 8];
            room_two[i] = rec_count[i*8+1 +: 7] != 7'h7F;
            take_hit[i] = take & (take_rec == i[INDEX-1:0]);
            restore_hit[i] = restore & (restore_rec == i[INDEX-1:0]);
            case ({restore_hit[i], take_hit[i]})
                2'b01:   accept[i] = match_q[i];
                2'b10:   accept[i] = match_q[i] & room_two[i];
                default: accept[i] = match_q[i] & ~full[i];
            endcase
        end

    always @(posedge clk)
        if (rst)
            drop <= 1'b0;
        else
            drop <= check_q & ~|accept;

    genvar g;
    generate
        for (g = 0; g < RECORDS; g = g + 1) begin : record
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
                if (rst)
                    rec_open[g] <= 1'b0;
                else if (open_we && open_rec == g)
                    rec_open[g] <= open_value;
        end
    endgenerate

    // an enable links its ring to the record of the HopID
    always @(posedge clk)
        if (rst)
            linked <= {RINGS{1'b0}};
        else
            linked <= linked | start;

    always @(posedge clk)
        for (i = 0; i < RINGS; i = i + 1)
            if (start[i])
                link_ptr[i*INDEX +: INDEX] <= start_record;

    // views for the rings
    always @(posedge clk)
        if (rst) begin
            avail <= {RINGS{1'b0}};
            query_open <= 1'b0;
        end else begin
            for (i = 0; i < RINGS; i = i + 1)
                avail[i] <= linked[i] & nonzero[link_ptr[i*INDEX +: INDEX]];
            query_open <= |(linked & ({{(RINGS-1){1'b0}}, 1'b1} << query_ring)) &
                          rec_open[ptr_of(query_ring, link_ptr)];
        end

    reg [INDEX-1:0] read_ptr;
    reg             read_linked;

    always @(posedge clk) begin
        read_ptr <= ptr_of(read_ring, link_ptr);
        read_linked <= read_tx & |(linked & ({{(RINGS-1){1'b0}}, 1'b1} << read_ring));
    end

    reg [7:0] read_count;

    always @(*) begin
        read_count = 8'd0;
        for (i = 0; i < RECORDS; i = i + 1)
            read_count = read_count | (rec_count[i*8 +: 8] & {8{read_ptr == i[INDEX-1:0]}});
    end

    assign read_credit = read_linked ? read_count : 8'd0;

endmodule
