module hia_tx_plan #(
    parameter RINGS = 16
) (
    input                     clk,
    input                     rst,
    input                     test_en,
    input      [RINGS-1:0]    run,
    input      [RINGS-1:0]    start,
    input      [RINGS*11-1:0] hopid,
    input      [RINGS*4-1:0]  sof_pdf,
    input      [RINGS*4-1:0]  eof_pdf,
    input      [RINGS-1:0]    credit_avail,
    input      [RINGS-1:0]    desc_avail,

    input                     pick_valid,
    input      [3:0]          pick_ring,
    output                    take,
    output     [RINGS-1:0]    hold,
    output     [RINGS-1:0]    held,

    output reg                desc_req,
    output     [3:0]          desc_ring,
    input                     desc_gnt,
    input                     desc_valid,
    input      [127:0]        desc_data,

    output reg                credit_take,
    output reg [3:0]          credit_take_ring,
    input                     open_now,

    output reg                ar_valid,
    input                     ar_ready,
    output reg [47:0]         ar_addr,
    output reg [7:0]          ar_len,

    input      [RINGS-1:0]    fail,
    input      [RINGS*4-1:0]  fail_seq,
    input      [1:0]          fifo_count,
    input                     bubble,
    input      [7:0]          slot_valid,
    input                     free,
    input      [2:0]          free_slot,

    output                    alloc,
    output     [2:0]          alloc_slot,
    output     [3:0]          alloc_ring,
    output     [3:0]          alloc_offset,
    output     [3:0]          alloc_seq,
    output                    alloc_two,
    output                    alloc_cin,
    output                    alloc_flush,
    output     [7:0]          alloc_index,
    output     [7:0]          alloc_len,
    output     [3:0]          alloc_wlast,
    output                    alloc_last,
    output                    alloc_irq,
    output     [3:0]          alloc_pdf,
    output     [3:0]          alloc_eof,
    output     [10:0]         alloc_hopid,
    output                    alloc_close,

    output                    frame_open,
    output     [3:0]          query_ring,
    output     [RINGS-1:0]    busy
);

    localparam IDLE   = 4'd0;
    localparam LOAD   = 4'd1;
    localparam CHECK  = 4'd2;
    localparam DREQ   = 4'd3;
    localparam DWAIT  = 4'd4;
    localparam SPAN   = 4'd5;
    localparam SPLIT  = 4'd6;
    localparam COMMIT = 4'd7;
    localparam ISSUE  = 4'd8;

    // state bank word: beat 43:0, offset 47:44, remain 64:48, index 72:65, irq 73
    localparam SW = 74;

    integer i;

    reg [3:0]       state;
    reg [3:0]       ring;
    reg [RINGS-1:0] ring_hot;
    reg [2:0]       alloc_ptr;
    reg [3:0]       pending_flush;
    reg             second;
    reg [RINGS-1:0] released_1;
    reg [RINGS-1:0] released_2;

    // working copy of the ring state
    reg        w_held;
    reg [3:0]  w_seq;
    reg [43:0] w_beat;
    reg [3:0]  w_offset;
    reg [16:0] w_remain;
    reg [7:0]  w_index;
    reg        w_irq;

    // packet plan, one register set per step
    reg        p_close;
    reg        p_last;
    reg [8:0]  p_len;
    reg        p_cin;
    reg [8:0]  p_end;
    reg [43:0] p_beat_next;
    reg [4:0]  q_beats;
    reg [43:0] q_start;
    reg [3:0]  q_wlast;
    reg        q_cin;
    reg        q_flush;
    reg [4:0]  b_first_len;
    reg [4:0]  b_second_len;
    reg [43:0] b_next_beat;
    reg [16:0] b_next_remain;
    reg [7:0]  b_next_index;
    reg [3:0]  b_pdf;
    reg [3:0]  b_eof;
    reg [10:0] b_hopid;

    // state bank write, applied one cycle after the decision
    reg             bw_valid;
    reg [RINGS-1:0] bw_hot;
    reg             bw_held;
    reg [3:0]       bw_seq;
    reg [SW-1:0]    bw_data;

    reg [RINGS-1:0]   held_q;
    reg [RINGS*4-1:0] seq_q;
    reg [RINGS-1:0]   fresh_q;
    wire [RINGS*SW-1:0] bank;

    // per ring state banks
    genvar g;
    generate
        for (g = 0; g < RINGS; g = g + 1) begin : g_bank
            wire       bank_clk;
            reg [SW-1:0] value;

            hia_clock_gate u_cg (
                .clk     (clk),
                .en      (bw_valid & bw_hot[g]),
                .test_en (test_en),
                .gclk    (bank_clk)
            );

            always @(posedge bank_clk)
                value <= bw_data;

            assign bank[g*SW +: SW] = value;
        end
    endgenerate

    // a ring just enabled first closes a frame that its HopID left open
    always @(posedge clk)
        if (rst)
            fresh_q <= {RINGS{1'b0}};
        else
            fresh_q <= (fresh_q & ~(go ? ring_hot : {RINGS{1'b0}})) | start;

    always @(posedge clk)
        if (rst) begin
            held_q <= {RINGS{1'b0}};
            seq_q <= {RINGS*4{1'b0}};
        end else begin
            for (i = 0; i < RINGS; i = i + 1) begin
                if (start[i])
                    held_q[i] <= 1'b0;
                else if (bw_valid && bw_hot[i])
                    held_q[i] <= bw_held;
                if (bw_valid && bw_hot[i])
                    seq_q[i*4 +: 4] <= bw_seq;
            end
        end

    assign held = held_q;

    // selected ring's inputs
    reg [SW-1:0] bank_sel;
    reg          held_sel;
    reg [3:0]    seq_sel;
    reg [3:0]    fail_seq_sel;
    reg [3:0]    sof_sel;
    reg [3:0]    eof_sel;
    reg [10:0]   hopid_sel;

    always @(*) begin
        bank_sel = {SW{1'b0}};
        held_sel = 1'b0;
        seq_sel = 4'd0;
        fail_seq_sel = 4'd0;
        sof_sel = 4'd0;
        eof_sel = 4'd0;
        hopid_sel = 11'd0;
        for (i = 0; i < RINGS; i = i + 1) begin
            bank_sel = bank_sel | (bank[i*SW +: SW] & {SW{ring_hot[i]}});
            held_sel = held_sel | (held_q[i] & ring_hot[i]);
            seq_sel = seq_sel | (seq_q[i*4 +: 4] & {4{ring_hot[i]}});
            fail_seq_sel = fail_seq_sel | (fail_seq[i*4 +: 4] & {4{ring_hot[i]}});
            sof_sel = sof_sel | (sof_pdf[i*4 +: 4] & {4{ring_hot[i]}});
            eof_sel = eof_sel | (eof_pdf[i*4 +: 4] & {4{ring_hot[i]}});
            hopid_sel = hopid_sel | (hopid[i*11 +: 11] & {11{ring_hot[i]}});
        end
    end

    wire run_sel = |(run & ring_hot);
    wire fresh_sel = |(fresh_q & ring_hot);
    wire credit_sel = |(credit_avail & ring_hot);
    wire avail_sel = |(desc_avail & ring_hot);
    wire fail_sel = |(fail & ring_hot);

    // packet length and span
    wire       c_last = (w_remain[16:9] == 8'd0) & ~(w_remain[8] & (|w_remain[7:0]));
    wire [8:0] c_len = c_last ? w_remain[8:0] : 9'd256;
    wire       c_cin = (w_index != 8'd0) & (w_offset != 4'd0);
    wire [8:0] c_end = {5'd0, w_offset} + c_len - 9'd1;
    wire       c_abandon = fail_sel & (fail_seq_sel == w_seq);

    // beats to read; a tail that lies wholly in the carried beat reads that beat again
    wire [4:0]  s_span = p_end[8:4] + 5'd1;
    wire [4:0]  s_raw = s_span - {4'd0, p_cin};
    wire        s_reread = p_cin & (s_raw == 5'd0);
    wire        s_cin = p_cin & ~s_reread;
    wire [4:0]  s_beats = s_reread ? 5'd1 : s_raw;
    wire [43:0] s_start = s_cin ? p_beat_next : w_beat;
    wire [8:0]  s_len_m1 = p_len - 9'd1;
    wire [4:0]  s_words = {1'b0, s_len_m1[7:4]} + 5'd1;
    wire        s_prime = ~s_cin & (w_offset != 4'd0);
    wire        s_flush = (s_beats - {4'd0, s_prime}) != s_words;

    // bursts end at 256-byte boundaries. A packet with a second burst starts in the block of w_beat,
    // so its second burst starts where the next packet does.
    wire [4:0]  t_room = 5'd16 - {1'b0, q_start[3:0]};
    wire [4:0]  t_first = (q_beats > t_room) ? t_room : q_beats;
    wire [4:0]  t_second = p_close ? 5'd0 : q_beats - t_first;

    // the aligner can absorb three flush words ahead of its input
    wire budget_ok = ({2'd0, fifo_count} + pending_flush) < 4'd3;

    // checked a cycle early to keep the commit path short, when any take of this ring is four cycles old
    reg commit_ok;
    reg commit_stop;

    // a failed frame is dropped here too, so that none of its reads follows its error writeback
    always @(posedge clk) begin
        commit_ok <= run_sel & credit_sel & ~c_abandon & (~q_flush | budget_ok);
        commit_stop <= ~(run_sel & credit_sel) | c_abandon;
    end

    // a slot freed in this cycle can be taken at once
    wire slot_free = ~slot_valid[alloc_ptr] | (free & (free_slot == alloc_ptr));
    wire go = (state == COMMIT) & commit_ok & slot_free;
    wire go_read = go & ~p_close;
    wire stop = (state == COMMIT) & commit_stop;

    wire issue_done = (state == ISSUE) & ar_ready & ~(b_second_len != 5'd0 && !second);
    wire release_now = ((state == CHECK) & (~run_sel | ~w_held & ~avail_sel | w_held & c_abandon))
                     | ((state == DREQ) & ~desc_gnt & (~run_sel | ~avail_sel))
                     | stop
                     | (issue_done & p_last);

    assign take = (state == IDLE) & pick_valid;

    always @(posedge clk)
        if (rst) begin
            state <= IDLE;
            ring <= 4'd0;
            ring_hot <= {RINGS{1'b0}};
            desc_req <= 1'b0;
            ar_valid <= 1'b0;
            second <= 1'b0;
            credit_take <= 1'b0;
            alloc_ptr <= 3'd0;
            bw_valid <= 1'b0;
        end else begin
            credit_take <= go;
            bw_valid <= 1'b0;
            case (state)
                IDLE:
                    if (pick_valid) begin
                        ring <= pick_ring;
                        for (i = 0; i < RINGS; i = i + 1)
                            ring_hot[i] <= (pick_ring == i[3:0]);
                        state <= LOAD;
                    end
                LOAD:
                    state <= CHECK;
                CHECK:
                    if (!run_sel) begin
                        bw_valid <= w_held;
                        state <= IDLE;
                    end else if (!w_held) begin
                        desc_req <= avail_sel;
                        state <= avail_sel ? DREQ : IDLE;
                    end else if (c_abandon) begin
                        bw_valid <= 1'b1;
                        state <= IDLE;
                    end else begin
                        state <= SPAN;
                    end
                DREQ:
                    if (desc_gnt) begin
                        desc_req <= 1'b0;
                        state <= DWAIT;
                    end else if (!run_sel || !avail_sel) begin
                        desc_req <= 1'b0;
                        state <= IDLE;
                    end
                DWAIT:
                    if (desc_valid)
                        state <= CHECK;
                SPAN:
                    state <= SPLIT;
                SPLIT:
                    state <= COMMIT;
                COMMIT:
                    if (go) begin
                        bw_valid <= ~p_close;
                        ar_valid <= ~p_close;
                        alloc_ptr <= alloc_ptr + 3'd1;
                        state <= p_close ? CHECK : ISSUE;
                    end else if (stop) begin
                        bw_valid <= 1'b1;
                        state <= IDLE;
                    end
                ISSUE:
                    if (ar_ready) begin
                        if (b_second_len != 5'd0 && !second) begin
                            second <= 1'b1;
                        end else begin
                            ar_valid <= 1'b0;
                            second <= 1'b0;
                            state <= p_last ? IDLE : CHECK;
                        end
                    end
                default:
                    state <= IDLE;
            endcase
        end

    // working copy
    always @(posedge clk)
        if (rst) begin
            w_held <= 1'b0;
            w_seq <= 4'd0;
        end else if (state == LOAD) begin
            w_held <= held_sel;
            w_seq <= seq_sel;
        end else if (state == DWAIT && desc_valid) begin
            w_held <= 1'b1;
            w_seq <= w_seq + 4'd1;
        end else if (state == CHECK && run_sel && w_held && c_abandon) begin
            w_held <= 1'b0;
        end else if (go_read) begin
            w_held <= ~p_last;
        end

    always @(posedge clk)
        if (state == LOAD) begin
            w_beat <= bank_sel[43:0];
            w_offset <= bank_sel[47:44];
            w_remain <= bank_sel[64:48];
            w_index <= bank_sel[72:65];
            w_irq <= bank_sel[73];
        end else if (state == DWAIT && desc_valid) begin
            w_beat <= desc_data[47:4];
            w_offset <= desc_data[3:0];
            w_remain <= {desc_data[79:64] == 16'd0, desc_data[79:64]};
            w_index <= 8'd0;
            w_irq <= desc_data[80];
        end else if (go_read) begin
            w_beat <= b_next_beat;
            w_remain <= b_next_remain;
            w_index <= b_next_index;
        end

    // plan steps
    always @(posedge clk) begin
        if (state == CHECK) begin
            p_close <= fresh_sel & open_now;
            p_last <= c_last;
            p_len <= c_len;
            p_cin <= c_cin;
            p_end <= c_end;
            p_beat_next <= w_beat + 44'd1;
        end
        if (state == SPAN) begin
            q_beats <= s_beats;
            q_start <= s_start;
            q_wlast <= s_len_m1[7:4];
            q_cin <= s_cin;
            q_flush <= s_flush & ~p_close;
        end
        if (state == SPLIT) begin
            b_first_len <= t_first;
            b_second_len <= t_second;
            b_next_beat <= {w_beat[43:4] + 40'd1, w_beat[3:0]};
            b_next_remain <= w_remain - 17'd256;
            b_next_index <= w_index + 8'd1;
            b_pdf <= (p_last | p_close) ? eof_sel : sof_sel;
            b_eof <= eof_sel;
            b_hopid <= hopid_sel;
        end
    end

    // bank write
    always @(posedge clk) begin
        bw_hot <= ring_hot;
        bw_seq <= w_seq;
        if (go_read) begin
            bw_held <= ~p_last;
            bw_data <= {w_irq, b_next_index, b_next_remain, w_offset, b_next_beat};
        end else begin
            bw_held <= w_held & ~(state == CHECK && c_abandon);
            bw_data <= {w_irq, w_index, w_remain, w_offset, w_beat};
        end
    end

    // read requests
    always @(posedge clk)
        if (go_read) begin
            ar_addr <= {q_start, 4'd0};
            ar_len <= {3'd0, b_first_len - 5'd1};
        end else if (state == ISSUE && ar_ready && !second) begin
            ar_addr <= {b_next_beat[43:4], 8'd0};
            ar_len <= {3'd0, b_second_len - 5'd1};
        end

    always @(posedge clk)
        if (go)
            credit_take_ring <= ring;

    always @(posedge clk)
        if (rst)
            pending_flush <= 4'd0;
        else
            pending_flush <= pending_flush + {3'd0, go & q_flush} - {3'd0, bubble};

    // a ring stays out of the pick while it is here and two cycles after, until its bank write lands
    always @(posedge clk)
        if (rst) begin
            released_1 <= {RINGS{1'b0}};
            released_2 <= {RINGS{1'b0}};
        end else begin
            released_1 <= release_now ? ring_hot : {RINGS{1'b0}};
            released_2 <= released_1;
        end

    assign hold = ((state != IDLE) ? ring_hot : {RINGS{1'b0}}) | released_1 | released_2;
    assign frame_open = w_held & (state != IDLE) & (state != LOAD);
    assign busy = (state != IDLE) ? ring_hot : {RINGS{1'b0}};

    assign desc_ring = ring;

    assign alloc = go;
    assign alloc_slot = alloc_ptr;
    assign alloc_ring = ring;
    assign alloc_offset = w_offset;
    assign alloc_seq = w_seq;
    assign alloc_two = b_second_len != 5'd0;
    assign alloc_cin = q_cin & ~p_close;
    assign alloc_flush = q_flush;
    assign alloc_index = w_index;
    assign alloc_len = p_close ? 8'd1 : p_len[7:0];
    assign alloc_wlast = p_close ? 4'd0 : q_wlast;
    assign alloc_last = p_last & ~p_close;
    assign alloc_irq = w_irq;
    assign alloc_pdf = b_pdf;
    assign alloc_eof = b_eof;
    assign alloc_hopid = b_hopid;
    assign alloc_close = p_close;
    assign query_ring = ring;

endmodule
