module hia_prefetch_issue (
    input         clk,
    input         rst,
    input         push,
    input  [4:0]  push_sel,
    input  [15:0] push_index,
    input  [2:0]  push_beats,
    output [2:0]  level,
    output        base_req,
    output [4:0]  base_sel,
    input         base_gnt,
    input         base_valid,
    input  [41:0] base_addr,
    output        ar_valid,
    input         ar_ready,
    output [47:0] ar_addr,
    output [7:0]  ar_len,
    output        tag_valid,
    output [4:0]  tag_sel,
    output [1:0]  tag_slot,
    input         tag_pop
);

    // fetches waiting for their base and their AR slot
    reg [4:0]  entry_sel   [0:3];
    reg [15:0] entry_low   [0:3];
    reg [2:0]  entry_beats [0:3];
    reg        entry_carry [0:3];
    reg [27:0] entry_high  [0:3];

    reg [2:0] write_q;
    reg [2:0] request_q;
    reg [2:0] based_q;
    reg [2:0] issue_q;
    reg [2:0] level_q;

    // fetches on AXI, in the order of their R data
    reg [4:0] tag_sel_q  [0:15];
    reg [1:0] tag_slot_q [0:15];
    reg [4:0] tag_write_q;
    reg [4:0] tag_read_q;

    reg        base_req_q;
    reg [4:0]  base_sel_q;
    reg        ar_valid_q;
    reg [47:0] ar_addr_q;
    reg [7:0]  ar_len_q;

    wire tags_full = (tag_write_q[3:0] == tag_read_q[3:0]) && (tag_write_q[4] != tag_read_q[4]);

    // base lookup
    wire       granted = base_req_q & base_gnt;
    wire [2:0] request_next = request_q + {2'd0, granted};

    always @(posedge clk)
        if (rst) begin
            request_q <= 3'd0;
            base_req_q <= 1'b0;
        end else begin
            request_q <= request_next;
            base_req_q <= request_next != write_q;
        end

    always @(posedge clk)
        base_sel_q <= entry_sel[request_next[1:0]];

    // bases arrive in grant order, and address bits 19:4 replace the index
    wire [1:0]  based_slot = based_q[1:0];
    wire [16:0] low_sum = {1'b0, base_addr[13:0], 2'b00} + {1'b0, entry_low[based_slot]};

    always @(posedge clk)
        if (rst)
            based_q <= 3'd0;
        else if (base_valid) begin
            assert (based_q != request_q);
            based_q <= based_q + 3'd1;
        end

    // new fetches
    always @(posedge clk)
        if (rst)
            write_q <= 3'd0;
        else if (push)
            write_q <= write_q + 3'd1;

    always @(posedge clk) begin
        if (push) begin
            entry_sel[write_q[1:0]] <= push_sel;
            entry_low[write_q[1:0]] <= push_index;
            entry_beats[write_q[1:0]] <= push_beats;
        end
        if (base_valid) begin
            entry_low[based_slot] <= low_sum[15:0];
            entry_carry[based_slot] <= low_sum[16];
            entry_high[based_slot] <= base_addr[41:14];
        end
    end

    // read address
    wire [1:0] issue_slot = issue_q[1:0];
    wire       ar_load = (issue_q != based_q) && (!ar_valid_q || ar_ready) && !tags_full;

    always @(posedge clk)
        if (rst) begin
            issue_q <= 3'd0;
            ar_valid_q <= 1'b0;
        end else if (ar_load) begin
            issue_q <= issue_q + 3'd1;
            ar_valid_q <= 1'b1;
        end else if (ar_ready) begin
            ar_valid_q <= 1'b0;
        end

    always @(posedge clk)
        if (ar_load) begin
            ar_addr_q <= {entry_high[issue_slot] + {27'd0, entry_carry[issue_slot]}, entry_low[issue_slot], 4'd0};
            ar_len_q <= {5'd0, entry_beats[issue_slot] - 3'd1};
        end

    always @(posedge clk)
        if (rst)
            level_q <= 3'd0;
        else
            level_q <= level_q + {2'd0, push} - {2'd0, ar_load};

    // outstanding tags
    always @(posedge clk)
        if (rst) begin
            tag_write_q <= 5'd0;
            tag_read_q <= 5'd0;
        end else begin
            if (ar_load)
                tag_write_q <= tag_write_q + 5'd1;
            if (tag_pop) begin
                assert (tag_write_q != tag_read_q);
                tag_read_q <= tag_read_q + 5'd1;
            end
        end

    always @(posedge clk)
        if (ar_load) begin
            tag_sel_q[tag_write_q[3:0]] <= entry_sel[issue_slot];
            tag_slot_q[tag_write_q[3:0]] <= entry_low[issue_slot][1:0];
        end

    assign level = level_q;
    assign base_req = base_req_q;
    assign base_sel = base_sel_q;
    assign ar_valid = ar_valid_q;
    assign ar_addr = ar_addr_q;
    assign ar_len = ar_len_q;
    assign tag_valid = tag_write_q != tag_read_q;
    assign tag_sel = tag_sel_q[tag_read_q[3:0]];
    assign tag_slot = tag_slot_q[tag_read_q[3:0]];

endmodule
