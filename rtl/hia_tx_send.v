module hia_tx_send #(
    parameter RINGS = 16
) (
    input                    clk,
    input                    rst,
    input      [RINGS-1:0]   run,

    input      [3:0]         done_ptr,
    input                    status_we,
    input      [2:0]         status_slot,
    input                    status_fail,
    input                    status_drop,
    output     [2:0]         info_slot,
    input      [3:0]         info_ring,
    input      [3:0]         info_seq,
    input      [7:0]         info_index,
    input      [7:0]         info_len,
    input      [3:0]         info_wlast,
    input                    info_last,
    input                    info_irq,
    input      [3:0]         info_pdf,
    input      [10:0]        info_hopid,
    input      [3:0]         info_eof,
    input                    info_close,
    input                    info_fail,
    input                    info_drop,
    output                   free,
    output     [2:0]         free_slot,

    output reg               rd_en,
    output reg [6:0]         rd_addr,
    input      [127:0]       rd_data,

    output reg               credit_restore,
    output reg [3:0]         credit_restore_ring,

    output reg               open_we,
    output reg [3:0]         open_ring,
    output reg               open_value,

    output reg               wb_valid,
    input                    wb_ready,
    output reg [3:0]         wb_ring,
    output reg [31:0]        wb_status,
    output reg               wb_irq,

    output     [3:0]         check_ring,
    output     [3:0]         check_seq,
    input                    check_open,
    input                    plan_open,
    input      [3:0]         plan_ring,
    input      [3:0]         plan_seq,

    output reg               sw_valid,
    input                    sw_ready,
    output reg [127:0]       sw_data,
    output reg               sw_last,

    output reg [RINGS-1:0]   busy
);

    // beats launched and not yet taken by the switch; five cover the four cycles from a launch to the port
    localparam SPACE = 3'd5;

    integer i;

    function [7:0] hec;
        input [23:0] bits;
        integer k;
        reg [7:0] crc;
        begin
            crc = 8'd0;
            for (k = 23; k >= 0; k = k - 1)
                crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ bits[k]}} & 8'h07);
            hec = crc;
        end
    endfunction

    reg [3:0] send_ptr;
    reg       in_packet;
    reg [3:0] word;
    reg [2:0] space;

    // head slot, registered
    reg [3:0]  h_ring;
    reg [3:0]  h_seq;
    reg [7:0]  h_index;
    reg [7:0]  h_len;
    reg [3:0]  h_wlast;
    reg        h_last;
    reg        h_irq;
    reg [3:0]  h_pdf;
    reg [10:0] h_hopid;
    reg [3:0]  h_eof;
    reg        h_close;
    reg        h_fail;
    reg        h_drop;

    reg [2:0] wbq_count;

    wire head_avail = send_ptr != done_ptr;
    wire space_ok = space != 3'd0;
    wire wb_room = wbq_count != 3'd4;
    reg  run_head;

    // a failed packet after the first of its frame goes out as a closing packet instead: the ring's EOF
    // code, one zero byte, and the credit that it already took
    wire convert = h_fail & (h_index != 8'd0);
    wire cut = h_close | convert;
    wire skip_slot = head_avail & ~in_packet & (h_fail & ~convert | h_drop);
    wire need_wb = h_fail & run_head;
    wire header_wb = convert ? need_wb : h_last;
    // an error writeback waits until the frame's earlier packets have left, as a finished frame's does
    wire do_skip = skip_slot & (~need_wb | wb_room & (space == SPACE));
    // a one-word packet completed last cycle still has its word in the write pipeline
    reg       just_done;
    reg [2:0] just_done_slot;
    wire      wait_write = just_done & (just_done_slot == send_ptr[2:0]) & (h_wlast == 4'd0);

    wire [7:0] out_len = cut ? 8'd1 : h_len;
    wire [3:0] out_wlast = cut ? 4'd0 : h_wlast;
    wire [3:0] out_pdf = cut ? h_eof : h_pdf;

    wire do_header = head_avail & ~in_packet & ~(h_fail & ~convert) & ~h_drop & ~wait_write & space_ok &
                     (~header_wb | wb_room);
    wire do_word = in_packet & space_ok;
    wire word_last = word == out_wlast;
    wire advance = do_skip | (do_word & word_last);
    wire launch = do_header | do_word;

    wire [3:0] send_next = send_ptr + {3'd0, advance};

    assign info_slot = send_next[2:0];
    assign free = advance;
    assign free_slot = send_ptr[2:0];

    always @(posedge clk) begin
        run_head <= run[info_ring];
        h_ring <= info_ring;
        h_seq <= info_seq;
        h_index <= info_index;
        h_len <= info_len;
        h_wlast <= info_wlast;
        h_last <= info_last;
        h_irq <= info_irq;
        h_pdf <= info_pdf;
        h_hopid <= info_hopid;
        h_eof <= info_eof;
        h_close <= info_close;
        // status written in this cycle is not yet in the slot table
        if (status_we && status_slot == send_next[2:0]) begin
            h_fail <= status_fail;
            h_drop <= status_drop;
        end else begin
            h_fail <= info_fail;
            h_drop <= info_drop;
        end
    end

    wire pop_out = sw_valid & sw_ready;

    always @(posedge clk)
        if (rst) begin
            send_ptr <= 4'd0;
            in_packet <= 1'b0;
            word <= 4'd0;
            space <= SPACE;
            credit_restore <= 1'b0;
        end else begin
            send_ptr <= send_next;
            space <= space - {2'd0, launch} + {2'd0, pop_out};
            credit_restore <= do_skip;
            if (do_header) begin
                in_packet <= 1'b1;
                word <= 4'd0;
            end else if (do_word) begin
                in_packet <= ~word_last;
                word <= word + 4'd1;
            end
        end

    always @(posedge clk)
        if (do_skip)
            credit_restore_ring <= h_ring;

    // frame state at the receiver, by the code of each header sent
    always @(posedge clk)
        if (rst)
            open_we <= 1'b0;
        else
            open_we <= do_header;

    always @(posedge clk) begin
        open_ring <= h_ring;
        open_value <= ~cut & ~h_last;
    end

    reg packet_frame;
    reg packet_cut;

    always @(posedge clk)
        if (do_header) begin
            packet_frame <= header_wb;
            packet_cut <= cut;
        end

    always @(posedge clk) begin
        if (rst)
            just_done <= 1'b0;
        else
            just_done <= status_we;
        just_done_slot <= status_slot;
    end

    // read pipeline: launch, macro, capture
    wire [23:0] header_bits = {out_pdf, 1'b0, h_hopid, out_len};

    reg        l0_valid;
    reg        l0_header;
    reg        l0_last;
    reg        l0_frame;
    reg        l0_zero;
    reg [3:0]  l0_ring;
    reg [31:0] l0_word;
    reg        l1_valid;
    reg        l1_header;
    reg        l1_last;
    reg        l1_frame;
    reg        l1_zero;
    reg [3:0]  l1_ring;
    reg [31:0] l1_word;
    reg        l2_valid;
    reg        l2_header;
    reg        l2_last;
    reg        l2_frame;
    reg        l2_zero;
    reg [3:0]  l2_ring;
    reg [31:0] l2_word;

    always @(posedge clk) begin
        if (rst) begin
            rd_en <= 1'b0;
            l0_valid <= 1'b0;
            l1_valid <= 1'b0;
            l2_valid <= 1'b0;
        end else begin
            rd_en <= do_word & ~packet_cut;
            l0_valid <= launch;
            l1_valid <= l0_valid;
            l2_valid <= l1_valid;
        end
        rd_addr <= {send_ptr[2:0], word};
        l0_header <= do_header;
        l0_last <= do_word & word_last;
        l0_frame <= packet_frame;
        l0_zero <= packet_cut;
        l0_ring <= h_ring;
        l0_word <= {header_bits, hec(header_bits)};
        l1_header <= l0_header;
        l1_last <= l0_last;
        l1_frame <= l0_frame;
        l1_zero <= l0_zero;
        l1_ring <= l0_ring;
        l1_word <= l0_word;
        l2_header <= l1_header;
        l2_last <= l1_last;
        l2_frame <= l1_frame;
        l2_zero <= l1_zero;
        l2_ring <= l1_ring;
        l2_word <= l1_word;
    end

    wire [127:0] l2_data = l2_header ? {96'd0, l2_word} : (l2_zero ? 128'd0 : rd_data);

    // output queue behind the port register; entry: data, last, frame end, ring
    localparam QW = 134;

    reg [QW-1:0] queue [0:3];
    reg [1:0]    q_head;
    reg [1:0]    q_tail;
    reg [2:0]    q_count;
    reg          out_frame;
    reg [3:0]    out_ring;

    wire [QW-1:0] l2_entry = {l2_ring, l2_frame & l2_last, l2_last, l2_data};
    wire [QW-1:0] q_first = queue[q_head];
    wire          out_free = ~sw_valid | sw_ready;
    wire          q_any = q_count != 3'd0;
    wire          q_pop = out_free & q_any;
    wire          bypass = out_free & ~q_any & l2_valid;
    wire          q_push = l2_valid & ~bypass;

    always @(posedge clk)
        if (rst) begin
            sw_valid <= 1'b0;
            q_head <= 2'd0;
            q_tail <= 2'd0;
            q_count <= 3'd0;
        end else begin
            if (out_free)
                sw_valid <= q_any | l2_valid;
            if (q_pop)
                q_head <= q_head + 2'd1;
            if (q_push)
                q_tail <= q_tail + 2'd1;
            q_count <= q_count + {2'd0, q_push} - {2'd0, q_pop};
        end

    // the tail entry is written on every beat, so sw_ready reaches only the pointers and the port register
    always @(posedge clk) begin
        if (l2_valid)
            queue[q_tail] <= l2_entry;
        if (out_free) begin
            {out_ring, out_frame, sw_last, sw_data} <= q_any ? q_first : l2_entry;
        end
    end

    // writeback queue; an entry waits for its frame's last beat to leave and for the frame's reads to end
    localparam WW = 28;

    reg [WW-1:0] wbq [0:3];
    reg [1:0]    wbq_head;
    reg [1:0]    wbq_tail;
    reg [2:0]    frames_out;
    reg          head_checked;
    reg          head_open;

    wire [8:0]    ok_count_high = {1'b0, h_index} + {8'd0, h_len == 8'd0};
    wire [16:0]   ok_count = {ok_count_high, h_len};
    wire [16:0]   err_count = {1'b0, h_index, 8'd0};
    // an entry pushed with a header waits for that packet to leave, one pushed with a skip does not
    wire          wbq_push = (do_header & header_wb) | (do_skip & need_wb);
    wire [WW-1:0] wbq_entry = do_header ? {1'b1, h_seq, h_irq, convert, convert ? err_count : ok_count, h_ring}
                                        : {1'b0, h_seq, h_irq, 1'b1, err_count, h_ring};
    wire [WW-1:0] wbq_first = wbq[wbq_head];
    wire          wbq_first_err = wbq_first[21];
    wire          wbq_first_after = wbq_first[27];
    wire          frame_left = pop_out & out_frame;
    wire          wbq_ready = (wbq_count != 3'd0) & (~wbq_first_after | frames_out != 3'd0)
                            & head_checked & ~head_open;
    wire          wb_load = wbq_ready & (~wb_valid | wb_ready);

    // reads of a failed frame may still be out when its entry is queued. The check is registered, so it is
    // used only for a head that was already there a cycle before. A frame gains no read once its entry is queued.
    assign check_ring = wbq_first[3:0];
    assign check_seq = wbq_first[26:23];

    wire plan_match = plan_open & (plan_ring == check_ring) & (plan_seq == check_seq);

    always @(posedge clk)
        if (rst) begin
            head_checked <= 1'b0;
            head_open <= 1'b0;
        end else begin
            head_checked <= (wbq_count != 3'd0) & ~wb_load;
            head_open <= check_open | plan_match;
        end

    always @(posedge clk)
        if (rst) begin
            wbq_head <= 2'd0;
            wbq_tail <= 2'd0;
            wbq_count <= 3'd0;
            frames_out <= 3'd0;
            wb_valid <= 1'b0;
        end else begin
            if (wbq_push)
                wbq_tail <= wbq_tail + 2'd1;
            if (wb_load)
                wbq_head <= wbq_head + 2'd1;
            wbq_count <= wbq_count + {2'd0, wbq_push} - {2'd0, wb_load};
            frames_out <= frames_out + {2'd0, frame_left} - {2'd0, wb_load & wbq_first_after};
            if (wb_load)
                wb_valid <= 1'b1;
            else if (wb_ready)
                wb_valid <= 1'b0;
        end

    always @(posedge clk) begin
        if (wbq_push)
            wbq[wbq_tail] <= wbq_entry;
        if (wb_load) begin
            wb_ring <= wbq_first[3:0];
            wb_status <= {1'b1, wbq_first_err, 1'b1, 12'd0, wbq_first[20:4]};
            wb_irq <= wbq_first[22];
        end
    end

    // rings with a packet end or writeback still here
    always @(posedge clk)
        if (rst) begin
            busy <= {RINGS{1'b0}};
        end else begin
            busy <= {RINGS{1'b0}};
            if (l0_valid && l0_last)
                busy[l0_ring] <= 1'b1;
            if (l1_valid && l1_last)
                busy[l1_ring] <= 1'b1;
            if (l2_valid && l2_last)
                busy[l2_ring] <= 1'b1;
            if (sw_valid && sw_last)
                busy[out_ring] <= 1'b1;
            for (i = 0; i < 4; i = i + 1)
                if (i < q_count && queue[q_head + i[1:0]][128])
                    busy[queue[q_head + i[1:0]][133:130]] <= 1'b1;
            for (i = 0; i < 4; i = i + 1)
                if (i < wbq_count)
                    busy[wbq[wbq_head + i[1:0]][3:0]] <= 1'b1;
            if (wb_valid)
                busy[wb_ring] <= 1'b1;
        end

endmodule
