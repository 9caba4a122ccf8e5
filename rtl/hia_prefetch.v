module hia_prefetch #(
    parameter RINGS = 16
) (
    input  clk,
    input  rst,
    input  [RINGS-1:0] tx_run,
    input  [RINGS-1:0] rx_run,
    input  [RINGS-1:0] tx_start,
    input  [RINGS-1:0] rx_start,
    input  [RINGS*16-1:0] tx_tail,
    input  [RINGS*16-1:0] rx_tail,
    input  [RINGS*4-1:0] tx_size,
    input  [RINGS*4-1:0] rx_size,
    output base_req,
    output [4:0] base_sel,
    input  base_gnt,
    input  base_valid,
    input  [41:0] base_addr,
    output ar_valid,
    input  ar_ready,
    output [47:0] ar_addr,
    output [7:0] ar_len,
    input  r_valid,
    input  [127:0] r_data,
    input  [1:0] r_resp,
    input  r_last,
    output fetch_err_valid,
    output [4:0] fetch_err_sel,
    output [RINGS-1:0] tx_desc_avail,
    input  tx_desc_req,
    input  [3:0] tx_desc_ring,
    output tx_desc_gnt,
    output tx_desc_valid,
    output [127:0] tx_desc_data,
    output [RINGS-1:0] rx_desc_avail,
    input  rx_desc_req,
    input  [3:0] rx_desc_ring,
    output rx_desc_gnt,
    output rx_desc_valid,
    output [127:0] rx_desc_data,
    output [2*RINGS-1:0] busy
);

    // pair p is transmit ring p below RINGS and receive ring p - RINGS above
    localparam PAIRS = 2 * RINGS;

    wire [PAIRS-1:0]    run = {rx_run, tx_run};
    wire [PAIRS-1:0]    start = {rx_start, tx_start};
    wire [PAIRS*16-1:0] tail = {rx_tail, tx_tail};
    wire [PAIRS*4-1:0]  size = {rx_size, tx_size};

    wire [PAIRS*16-1:0] issued;
    wire [PAIRS*2-1:0]  head;
    wire [PAIRS*3-1:0]  count;
    wire [PAIRS*3-1:0]  span;
    wire [PAIRS-1:0]    inflight;
    wire [PAIRS-1:0]    eligible;
    wire [PAIRS-1:0]    avail;
    wire [PAIRS*5-1:0]  pair_sel;
    wire [PAIRS-1:0]    failure;

    reg [PAIRS-1:0] pick_q;

    reg        update_valid_q;
    reg [4:0]  update_sel_q;
    reg [15:0] update_index_q;
    reg [2:0]  update_beats_q;
    reg [3:0]  update_size_q;

    reg        done_valid_q;
    reg [4:0]  done_sel_q;
    reg        done_failed_q;
    reg [2:0]  done_beats_q;

    wire tx_grant;
    wire rx_grant;

    // next issued index, shared by all pairs
    wire [15:0] update_next = (update_index_q + {13'd0, update_beats_q}) & ~(16'hFFFC << update_size_q);

    // ring state
    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : pair
            localparam integer SEL_VALUE = (p < RINGS) ? p : p + 16 - RINGS;
            localparam [4:0] SEL = SEL_VALUE[4:0];

            reg [15:0] issued_q;
            reg [1:0]  head_q;
            reg [2:0]  count_q;
            reg [2:0]  span_q;
            reg        drop_q;
            reg        inflight_q;
            reg        halt_q;
            reg        eligible_q;
            reg        avail_q;

            wire [15:0] ring_tail = tail[p*16 +: 16];
            wire        tail_in_group = ring_tail[15:2] == issued_q[15:2];

            wire pop_here = (p < RINGS) ? (tx_grant && tx_desc_ring == SEL[3:0]) : (rx_grant && rx_desc_ring == SEL[3:0]);
            wire create = pick_q[p] & run[p] & ~start[p];
            wire update = update_valid_q && update_sel_q == SEL;
            wire finish = done_valid_q && done_sel_q == SEL;
            wire current = ~drop_q & run[p];
            wire fill = finish & current & ~done_failed_q;
            wire fail = finish & current & done_failed_q & ~start[p];

            // posted descriptors from issued up to the group end
            // indices stay below the ring size, so a tail outside the group lies past its end
            always @(posedge clk)
                if (rst || start[p] || ring_tail == issued_q)
                    span_q <= 3'd0;
                else if (tail_in_group && ring_tail[1:0] > issued_q[1:0])
                    span_q <= {1'b0, ring_tail[1:0] - issued_q[1:0]};
                else
                    span_q <= 3'd4 - {1'b0, issued_q[1:0]};

            always @(posedge clk)
                if (rst)
                    eligible_q <= 1'b0;
                else
                    eligible_q <= run[p] & ~start[p] & ~halt_q & ~inflight_q & ~pick_q[p] & (span_q != 3'd0) & (count_q != 3'd4);

            always @(posedge clk)
                if (rst) begin
                    issued_q <= 16'd0;
                    head_q <= 2'd0;
                    count_q <= 3'd0;
                    halt_q <= 1'b0;
                end else if (start[p]) begin
                    issued_q <= 16'd0;
                    head_q <= 2'd0;
                    count_q <= 3'd0;
                    halt_q <= 1'b0;
                end else begin
                    if (update)
                        issued_q <= update_next;
                    if (pop_here) begin
                        assert (count_q != 3'd0);
                        head_q <= head_q + 2'd1;
                    end
                    count_q <= count_q + (fill ? done_beats_q : 3'd0) - {2'd0, pop_here};
                    if (fail)
                        halt_q <= 1'b1;
                end

            // a fetch still in flight at a restart finishes first and is dropped, so the pair waits for it
            always @(posedge clk)
                if (rst) begin
                    inflight_q <= 1'b0;
                    drop_q <= 1'b0;
                end else if (create) begin
                    inflight_q <= 1'b1;
                end else if (finish) begin
                    inflight_q <= 1'b0;
                    drop_q <= 1'b0;
                end else if (start[p] && inflight_q) begin
                    drop_q <= 1'b1;
                end

            always @(posedge clk)
                if (rst)
                    avail_q <= 1'b0;
                else
                    avail_q <= run[p] & ~start[p] & ~halt_q & ~fail & (fill | (count_q > 3'd1) | (count_q == 3'd1 && !pop_here));

            assign issued[p*16 +: 16] = issued_q;
            assign head[p*2 +: 2] = head_q;
            assign count[p*3 +: 3] = count_q;
            assign span[p*3 +: 3] = span_q;
            assign inflight[p] = inflight_q;
            assign eligible[p] = eligible_q;
            assign avail[p] = avail_q;
            assign pair_sel[p*5 +: 5] = SEL;
            assign failure[p] = fail;
        end
    endgenerate

    // fetch pick
    wire [PAIRS-1:0] pick_gnt;
    wire [2:0]       issue_level;

    // at most two waiting fetches leaves room for the pick in hand and this one
    wire room = issue_level < 3'd3;

    hia_rr_arb #(.N(PAIRS)) u_pick_arb (
        .clk  (clk),
        .rst  (rst),
        .req  (eligible & run & ~start & ~pick_q),
        .take (room),
        .gnt  (pick_gnt)
    );

    always @(posedge clk)
        if (rst || !room)
            pick_q <= {PAIRS{1'b0}};
        else
            pick_q <= pick_gnt;

    // picked pair's fetch
    reg [15:0] pick_index;
    reg [2:0]  pick_span;
    reg [2:0]  pick_count;
    reg [3:0]  pick_size;
    reg [4:0]  pick_sel;
    integer i;

    always @(*) begin
        pick_index = 16'd0;
        pick_span = 3'd0;
        pick_count = 3'd0;
        pick_size = 4'd0;
        pick_sel = 5'd0;
        for (i = 0; i < PAIRS; i = i + 1) begin
            pick_index = pick_index | (issued[i*16 +: 16] & {16{pick_q[i]}});
            pick_span = pick_span | (span[i*3 +: 3] & {3{pick_q[i]}});
            pick_count = pick_count | (count[i*3 +: 3] & {3{pick_q[i]}});
            pick_size = pick_size | (size[i*4 +: 4] & {4{pick_q[i]}});
            pick_sel = pick_sel | (pair_sel[i*5 +: 5] & {5{pick_q[i]}});
        end
    end

    // burst ends at the earliest of the tail, the group end and the last free slot
    wire [2:0] free_left = 3'd4 - pick_count;
    wire [2:0] pick_beats = (pick_span < free_left) ? pick_span : free_left;
    wire       pick_create = |(pick_q & run & ~start);

    always @(posedge clk)
        if (rst)
            update_valid_q <= 1'b0;
        else
            update_valid_q <= pick_create;

    always @(posedge clk) begin
        update_sel_q <= pick_sel;
        update_index_q <= pick_index;
        update_beats_q <= pick_beats;
        update_size_q <= pick_size;
    end

    // base lookup and read requests
    wire       tag_valid;
    wire [4:0] tag_sel;
    wire [1:0] tag_slot;

    hia_prefetch_issue u_issue (
        .clk        (clk),
        .rst        (rst),
        .push       (pick_create),
        .push_sel   (pick_sel),
        .push_index (pick_index),
        .push_beats (pick_beats),
        .level      (issue_level),
        .base_req   (base_req),
        .base_sel   (base_sel),
        .base_gnt   (base_gnt),
        .base_valid (base_valid),
        .base_addr  (base_addr),
        .ar_valid   (ar_valid),
        .ar_ready   (ar_ready),
        .ar_addr    (ar_addr),
        .ar_len     (ar_len),
        .tag_valid  (tag_valid),
        .tag_sel    (tag_sel),
        .tag_slot   (tag_slot),
        .tag_pop    (r_valid & r_last)
    );

    // read data into the queue
    reg         write_q;
    reg [6:0]   write_addr_q;
    reg [127:0] write_data_q;
    reg [1:0]   beat_q;
    reg         failed_q;

    wire beat_failed = r_resp == 2'b10 || r_resp == 2'b11;

    always @(posedge clk)
        if (rst) begin
            write_q <= 1'b0;
            done_valid_q <= 1'b0;
            beat_q <= 2'd0;
            failed_q <= 1'b0;
        end else begin
            write_q <= r_valid;
            done_valid_q <= r_valid & r_last;
            if (r_valid) begin
                assert (tag_valid);
                beat_q <= r_last ? 2'd0 : beat_q + 2'd1;
                failed_q <= ~r_last & (failed_q | beat_failed);
            end
        end

    always @(posedge clk) begin
        write_addr_q <= {tag_sel, tag_slot + beat_q};
        write_data_q <= r_data;
        done_sel_q <= tag_sel;
        done_failed_q <= failed_q | beat_failed;
        done_beats_q <= {1'b0, beat_q} + 3'd1;
    end

    // fetch errors
    reg       error_valid_q;
    reg [4:0] error_sel_q;

    always @(posedge clk)
        if (rst)
            error_valid_q <= 1'b0;
        else
            error_valid_q <= |failure;

    always @(posedge clk)
        error_sel_q <= done_sel_q;

    assign fetch_err_valid = error_valid_q;
    assign fetch_err_sel = error_sel_q;

    // consumer lookups by {dir, ring}
    wire [31:0] avail_by_sel;
    wire [31:0] start_by_sel;
    wire [63:0] head_by_sel;

    genvar s;
    generate
        for (s = 0; s < 32; s = s + 1) begin : by_sel
            if (s % 16 < RINGS) begin : used
                assign avail_by_sel[s] = avail[(s / 16) * RINGS + s % 16];
                assign start_by_sel[s] = start[(s / 16) * RINGS + s % 16];
                assign head_by_sel[s*2 +: 2] = head[((s / 16) * RINGS + s % 16)*2 +: 2];
            end else begin : unused
                assign avail_by_sel[s] = 1'b0;
                assign start_by_sel[s] = 1'b0;
                assign head_by_sel[s*2 +: 2] = 2'd0;
            end
        end
    endgenerate

    // descriptor hand-over, alternating when both consumers ask
    wire [4:0] tx_sel = {1'b0, tx_desc_ring};
    wire [4:0] rx_sel = {1'b1, rx_desc_ring};
    wire       tx_ok = tx_desc_req & avail_by_sel[tx_sel] & ~start_by_sel[tx_sel];
    wire       rx_ok = rx_desc_req & avail_by_sel[rx_sel] & ~start_by_sel[rx_sel];
    reg        prefer_rx_q;

    assign tx_grant = tx_ok & ~(rx_ok & prefer_rx_q);
    assign rx_grant = rx_ok & ~tx_grant;
    assign tx_desc_gnt = tx_grant;
    assign rx_desc_gnt = rx_grant;

    always @(posedge clk)
        if (rst)
            prefer_rx_q <= 1'b0;
        else if (tx_grant)
            prefer_rx_q <= 1'b1;
        else if (rx_grant)
            prefer_rx_q <= 1'b0;

    reg       read_q;
    reg       read_rx_q;
    reg [6:0] read_addr_q;
    reg       wait_q;
    reg       wait_rx_q;
    reg       tx_valid_q;
    reg       rx_valid_q;

    always @(posedge clk)
        if (rst) begin
            read_q <= 1'b0;
            wait_q <= 1'b0;
            tx_valid_q <= 1'b0;
            rx_valid_q <= 1'b0;
        end else begin
            read_q <= tx_grant | rx_grant;
            wait_q <= read_q;
            tx_valid_q <= wait_q & ~wait_rx_q;
            rx_valid_q <= wait_q & wait_rx_q;
        end

    always @(posedge clk) begin
        read_rx_q <= rx_grant;
        read_addr_q <= rx_grant ? {rx_sel, head_by_sel[rx_sel*2 +: 2]} : {tx_sel, head_by_sel[tx_sel*2 +: 2]};
        wait_rx_q <= read_rx_q;
    end

    // descriptor queue memories
    wire [63:0] desc_lo;
    wire [63:0] desc_hi;

    hia_sram_128x64 u_desc_lo (
        .clk     (clk),
        .rd_en   (read_q),
        .rd_addr (read_addr_q),
        .rd_data (desc_lo),
        .wr_en   (write_q),
        .wr_addr (write_addr_q),
        .wr_data (write_data_q[63:0]),
        .wr_mask ({64{1'b1}})
    );

    hia_sram_128x64 u_desc_hi (
        .clk     (clk),
        .rd_en   (read_q),
        .rd_addr (read_addr_q),
        .rd_data (desc_hi),
        .wr_en   (write_q),
        .wr_addr (write_addr_q),
        .wr_data (write_data_q[127:64]),
        .wr_mask ({64{1'b1}})
    );

    assign tx_desc_avail = avail[RINGS-1:0];
    assign rx_desc_avail = avail[PAIRS-1:RINGS];
    assign tx_desc_valid = tx_valid_q;
    assign rx_desc_valid = rx_valid_q;
    assign tx_desc_data = {desc_hi, desc_lo};
    assign rx_desc_data = {desc_hi, desc_lo};
    assign busy = inflight | pick_q;

endmodule
