module hia_tx_fill #(
    parameter RINGS = 16
) (
    input                      clk,
    input                      rst,
    input                      test_en,
    input      [RINGS-1:0]     start,

    input                      r_valid,
    input      [127:0]         r_data,
    input      [1:0]           r_resp,
    input                      r_last,

    output     [2:0]           info_slot,
    input      [3:0]           info_ring,
    input      [3:0]           info_offset,
    input      [3:0]           info_seq,
    input                      info_two,
    input                      info_cin,
    input                      info_flush,
    input                      info_close,
    input      [7:0]           unfilled,

    output reg                 wr_en,
    output reg [6:0]           wr_addr,
    output reg [127:0]         wr_data,

    output                     status_we,
    output     [2:0]           status_slot,
    output                     status_fail,
    output                     status_drop,
    output reg [3:0]           done_ptr,

    output reg [1:0]           fifo_count,
    output                     bubble,
    output reg [RINGS-1:0]     fail,
    output reg [RINGS*4-1:0]   fail_seq
);

    integer i;

    // beats wait here while a flush word takes the write port
    reg [129:0] fifo_0;
    reg [129:0] fifo_1;
    reg [129:0] fifo_2;

    reg        bubble_q;
    reg [3:0]  a_ptr;
    reg        a_first;
    reg        a_second;
    reg [3:0]  a_ring;
    reg [3:0]  a_offset;
    reg [3:0]  a_seq;
    reg        a_two;
    reg        a_cin;
    reg        a_flush;
    reg        a_close;
    reg        a_live;

    wire         fifo_any = fifo_count != 2'd0;
    wire [129:0] arriving = {r_last, r_resp[1], r_data};
    wire         head_valid = fifo_any | r_valid;
    wire [129:0] head = fifo_any ? fifo_0 : arriving;
    wire [127:0] head_data = head[127:0];
    wire         head_err = head[128];
    wire         head_last = head[129];

    // a closing packet has no read data, so it completes as soon as it is the oldest slot
    wire close_now = a_close & a_live & a_first & ~bubble_q;

    wire pop = ~bubble_q & ~close_now & head_valid;
    wire pop_fifo = pop & fifo_any;
    wire push = r_valid & ~(pop & ~fifo_any);
    wire [1:0] push_at = fifo_count - {1'b0, pop_fifo};

    always @(posedge clk)
        if (rst)
            fifo_count <= 2'd0;
        else
            fifo_count <= fifo_count + {1'b0, push} - {1'b0, pop_fifo};

    // the planner's flush budget keeps this from overflowing
    always @(posedge clk)
        if (!rst && push)
            assert (push_at != 2'd3);

    always @(posedge clk) begin
        if (push && push_at == 2'd0)
            fifo_0 <= arriving;
        else if (pop_fifo)
            fifo_0 <= fifo_1;
        if (push && push_at == 2'd1)
            fifo_1 <= arriving;
        else if (pop_fifo)
            fifo_1 <= fifo_2;
        if (push && push_at == 2'd2)
            fifo_2 <= arriving;
    end

    // packet tracking at the head
    wire a_end = pop & head_last & (~a_two | a_second);
    wire a_advance = bubble_q | close_now | (a_end & ~a_flush);
    wire [3:0] a_ptr_next = a_ptr + {3'd0, a_advance};

    assign info_slot = a_ptr_next[2:0];
    assign bubble = bubble_q;

    always @(posedge clk)
        if (rst) begin
            bubble_q <= 1'b0;
            a_ptr <= 4'd0;
            a_first <= 1'b1;
            a_second <= 1'b0;
        end else begin
            a_ptr <= a_ptr_next;
            if (bubble_q) begin
                bubble_q <= 1'b0;
            end else if (pop) begin
                a_first <= a_end;
                if (a_end) begin
                    a_second <= 1'b0;
                    bubble_q <= a_flush;
                end else if (head_last) begin
                    a_second <= 1'b1;
                end
            end
        end

    always @(posedge clk) begin
        a_ring <= info_ring;
        a_offset <= info_offset;
        a_seq <= info_seq;
        a_two <= info_two;
        a_cin <= info_cin;
        a_flush <= info_flush;
        a_close <= info_close;
        a_live <= unfilled[a_ptr_next[2:0]];
    end

    // rotate by whole words of four bytes
    reg [127:0] rotate_words;

    always @(*)
        case (a_offset[3:2])
            2'd0: rotate_words = head_data;
            2'd1: rotate_words = {head_data[31:0], head_data[127:32]};
            2'd2: rotate_words = {head_data[63:0], head_data[127:64]};
            default: rotate_words = {head_data[95:0], head_data[127:96]};
        endcase

    reg         b_valid;
    reg         b_bubble;
    reg [127:0] b_data;
    reg         b_first;
    reg         b_end;
    reg [2:0]   b_slot;
    reg [3:0]   b_ring;
    reg [3:0]   b_offset;
    reg         b_cin;

    always @(posedge clk) begin
        if (rst)
            b_valid <= 1'b0;
        else
            b_valid <= bubble_q | pop;
        b_bubble <= bubble_q;
        b_data <= rotate_words;
        b_first <= a_first;
        b_end <= a_end;
        b_slot <= a_ptr[2:0];
        b_ring <= a_ring;
        b_offset <= a_offset;
        b_cin <= a_cin;
    end

    // rotate by the remaining bytes
    reg [127:0] rotate_bytes;

    always @(*)
        case (b_offset[1:0])
            2'd0: rotate_bytes = b_data;
            2'd1: rotate_bytes = {b_data[7:0], b_data[127:8]};
            2'd2: rotate_bytes = {b_data[15:0], b_data[127:16]};
            default: rotate_bytes = {b_data[23:0], b_data[127:24]};
        endcase

    // bytes below 16 - offset come from the previous beat
    reg [14:0] carry_mask;

    always @(*)
        for (i = 0; i < 15; i = i + 1)
            carry_mask[i] = (b_offset != 4'd0) && ({1'b0, b_offset} + i[4:0] < 5'd16);

    reg         c_valid;
    reg         c_bubble;
    reg [127:0] c_data;
    reg         c_first;
    reg         c_end;
    reg [2:0]   c_slot;
    reg [3:0]   c_ring;
    reg         c_offset_zero;
    reg         c_cin;
    reg [14:0]  c_mask;
    reg         c_live;
    reg [119:0] c_left;

    // per ring leftover of the last beat read
    wire [RINGS*120-1:0] leftover;
    wire                 leftover_we;
    reg  [RINGS-1:0]     b_ring_hot;
    reg  [119:0]         leftover_sel;

    always @(*) begin
        leftover_sel = 120'd0;
        for (i = 0; i < RINGS; i = i + 1) begin
            b_ring_hot[i] = (b_ring == i[3:0]);
            leftover_sel = leftover_sel | (leftover[i*120 +: 120] & {120{b_ring_hot[i]}});
        end
    end

    always @(posedge clk) begin
        if (rst)
            c_valid <= 1'b0;
        else
            c_valid <= b_valid;
        c_bubble <= b_bubble;
        c_data <= rotate_bytes;
        c_first <= b_first;
        c_end <= b_end;
        c_slot <= b_slot;
        c_ring <= b_ring;
        c_offset_zero <= b_offset == 4'd0;
        c_cin <= b_cin;
        c_mask <= carry_mask;
        // the leftover written this cycle is not yet in the bank, so take the carry itself
        c_live <= c_valid & ~c_bubble & c_end & (c_ring == b_ring);
        if (b_valid && !b_bubble && b_first && b_cin)
            c_left <= leftover_sel;
    end

    // merge with the carried bytes and write
    reg  [119:0] carry;
    reg  [3:0]   word;

    wire         prime = c_valid & ~c_bubble & c_first & ~c_cin & ~c_offset_zero;
    wire [119:0] carry_in = (c_first & c_cin & ~c_live) ? c_left : carry;
    wire [3:0]   word_now = (c_first & ~c_bubble) ? 4'd0 : word;
    wire         write = c_valid & ~prime;

    reg [127:0] merged;

    always @(*) begin
        for (i = 0; i < 15; i = i + 1)
            merged[i*8 +: 8] = c_mask[i] ? carry_in[i*8 +: 8] : c_data[i*8 +: 8];
        merged[127:120] = c_data[127:120];
        if (c_bubble)
            merged = {8'd0, carry};
    end

    always @(posedge clk) begin
        if (rst)
            wr_en <= 1'b0;
        else
            wr_en <= write;
        wr_addr <= {c_slot, word_now};
        wr_data <= merged;
    end

    always @(posedge clk) begin
        if (c_valid && !c_bubble)
            carry <= c_data[119:0];
        if (write)
            word <= word_now + 4'd1;
        else if (prime)
            word <= 4'd0;
    end

    assign leftover_we = c_valid & ~c_bubble & c_end;

    genvar g;
    generate
        for (g = 0; g < RINGS; g = g + 1) begin : g_left
            wire        left_clk;
            reg [119:0] value;

            hia_clock_gate u_cg (
                .clk     (clk),
                .en      (leftover_we & (c_ring == g)),
                .test_en (test_en),
                .gclk    (left_clk)
            );

            always @(posedge left_clk)
                value <= c_data[119:0];

            assign leftover[g*120 +: 120] = value;
        end
    endgenerate

    // packet status is settled when the last beat leaves the head
    reg             err_acc;
    reg             fail_ring;
    reg  [3:0]      fail_seq_ring;
    reg [RINGS-1:0] a_ring_hot;

    wire packet_end = bubble_q | close_now | (a_end & ~a_flush);
    wire packet_err = bubble_q ? err_acc : (a_first ? head_err : (err_acc | head_err));

    always @(posedge clk)
        if (pop)
            err_acc <= a_first ? head_err : (err_acc | head_err);

    always @(*) begin
        fail_seq_ring = 4'd0;
        for (i = 0; i < RINGS; i = i + 1) begin
            a_ring_hot[i] = (a_ring == i[3:0]);
            fail_seq_ring = fail_seq_ring | (fail_seq[i*4 +: 4] & {4{a_ring_hot[i]}});
        end
        fail_ring = |(fail & a_ring_hot);
    end

    wire drop = fail_ring & (fail_seq_ring == a_seq);

    assign status_we = packet_end;
    assign status_slot = a_ptr[2:0];
    assign status_fail = ~drop & packet_err & ~close_now;
    assign status_drop = drop & ~close_now;

    always @(posedge clk)
        if (rst)
            done_ptr <= 4'd0;
        else if (packet_end)
            done_ptr <= done_ptr + 4'd1;

    // a later frame of the ring clears the failure
    always @(posedge clk)
        if (rst) begin
            fail <= {RINGS{1'b0}};
            fail_seq <= {RINGS*4{1'b0}};
        end else begin
            for (i = 0; i < RINGS; i = i + 1) begin
                if (start[i]) begin
                    fail[i] <= 1'b0;
                end else if (packet_end && !close_now && !drop && a_ring_hot[i]) begin
                    if (packet_err) begin
                        fail[i] <= 1'b1;
                        fail_seq[i*4 +: 4] <= a_seq;
                    end else if (fail_ring) begin
                        fail[i] <= 1'b0;
                    end
                end
            end
        end

endmodule
