module hia_rx_burst #(
    parameter RINGS = 16
) (
    input                  clk,
    input                  rst,
    input                  test_en,
    input      [RINGS-1:0] run,
    input      [RINGS-1:0] start,
    input                  job_push,
    input      [3:0]       job_ring,
    input      [43:0]      job_beat,
    input      [3:0]       job_first_len,
    input                  job_split,
    input      [3:0]       job_second_len,
    input                  job_wb,
    output                 job_space,
    input                  wb_push,
    input      [3:0]       wb_push_ring,
    input      [16:0]      wb_push_count,
    input                  wb_push_eof,
    input                  wb_push_irq,
    output                 wb_space,
    output                 aw_valid,
    input                  aw_ready,
    output     [47:0]      aw_addr,
    output     [7:0]       aw_len,
    input                  b_valid,
    input      [1:0]       b_resp,
    output reg             wb_valid,
    input                  wb_ready,
    output reg [3:0]       wb_ring,
    output reg [31:0]      wb_status,
    output reg             wb_irq,
    output     [RINGS-1:0] busy
);

    localparam TAGS = 16;
    localparam WBS = 8;
    localparam [RINGS-1:0] ONE = 1;

    wire offer_first;
    wire offer_second;
    wire move;
    wire tag_full;

    // bursts waiting for their address
    wire         job_empty;
    wire         job_full;
    wire [57:0]  job_head;
    wire [1:0]   job_slot_valid;
    wire [115:0] job_slots;

    hia_rx_fifo #(.WIDTH(58), .DEPTH(2), .PW(1)) u_jobs (
        .clk        (clk),
        .rst        (rst),
        .push       (job_push),
        .push_data  ({job_ring, job_beat, job_first_len, job_split, job_second_len, job_wb}),
        .pop        (move & offer_first),
        .head       (job_head),
        .empty      (job_empty),
        .full       (job_full),
        .slot_valid (job_slot_valid),
        .slots      (job_slots)
    );

    wire [3:0]  head_ring = job_head[57:54];
    wire [43:0] head_beat = job_head[53:10];
    wire [3:0]  head_first_len = job_head[9:6];
    wire        head_split = job_head[5];
    wire [3:0]  head_second_len = job_head[4:1];
    wire        head_wb = job_head[0];

    // second burst of a job starts on the next 256-byte page, counted up a cycle ahead
    reg        second_q;
    reg        page_ready;
    reg [39:0] page_q;
    reg [3:0]  second_len_q;
    reg [3:0]  second_ring_q;
    reg        second_wb_q;

    assign offer_second = second_q & page_ready & ~tag_full;
    assign offer_first = ~second_q & ~job_empty & ~tag_full;

    always @(posedge clk)
        if (rst) begin
            second_q <= 1'b0;
            page_ready <= 1'b0;
        end else if (move && offer_first) begin
            second_q <= head_split;
            page_ready <= 1'b0;
        end else begin
            if (move && offer_second)
                second_q <= 1'b0;
            page_ready <= second_q;
        end

    always @(posedge clk)
        if (move && offer_first) begin
            page_q <= head_beat[43:4];
            second_len_q <= head_second_len;
            second_ring_q <= head_ring;
            second_wb_q <= head_wb;
        end else if (second_q && !page_ready) begin
            page_q <= page_q + 40'd1;
        end

    // address channel slice, so the ready only reaches register enables
    wire        slice_ready;
    wire [51:0] slice_out;

    assign move = (offer_first | offer_second) & slice_ready;

    hia_skid #(.WIDTH(52)) u_aw_slice (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (offer_first | offer_second),
        .in_ready  (slice_ready),
        .in_data   (offer_second ? {page_q, 8'd0, second_len_q} : {head_beat, 4'd0, head_first_len}),
        .out_valid (aw_valid),
        .out_ready (aw_ready),
        .out_data  (slice_out)
    );

    assign aw_addr = slice_out[51:4];
    assign aw_len = {4'd0, slice_out[3:0]};

    // burst tags until the write response
    wire [4:0]        tag_head;
    wire              tag_empty;
    wire [TAGS-1:0]   tag_slot_valid;
    wire [TAGS*5-1:0] tag_slots;

    hia_rx_fifo #(.WIDTH(5), .DEPTH(TAGS), .PW(4)) u_tags (
        .clk        (clk),
        .rst        (rst),
        .push       (move),
        .push_data  (offer_second ? {second_ring_q, second_wb_q} : {head_ring, head_wb & ~head_split}),
        .pop        (b_valid),
        .head       (tag_head),
        .empty      (tag_empty),
        .full       (tag_full),
        .slot_valid (tag_slot_valid),
        .slots      (tag_slots)
    );

    // write response, one cycle after it arrives
    reg       b_seen;
    reg [3:0] b_ring;
    reg       b_last;
    reg       b_error;

    always @(posedge clk) begin
        if (rst)
            b_seen <= 1'b0;
        else
            b_seen <= b_valid;
        b_ring <= tag_head[4:1];
        b_last <= tag_head[0];
        b_error <= b_resp[1];
    end

    // write errors of each ring's current buffer
    reg [RINGS-1:0] error_q;

    wire [RINGS-1:0] b_here = b_seen ? ONE << b_ring : {RINGS{1'b0}};

    always @(posedge clk)
        if (rst)
            error_q <= {RINGS{1'b0}};
        else
            error_q <= ((error_q & ~(b_here & {RINGS{b_last}})) | (b_here & {RINGS{b_error & ~b_last}})) & ~start;

    // writeback queue, released in order by the last burst of each buffer
    reg [3:0]  wb_ring_q [0:WBS-1];
    reg [16:0] wb_count_q [0:WBS-1];
    reg        wb_eof_q [0:WBS-1];
    reg        wb_irq_q [0:WBS-1];
    reg        wb_error_q [0:WBS-1];
    reg [3:0]  wb_wr;
    reg [3:0]  wb_rel;
    reg [3:0]  wb_rd;

    wire       wb_release = b_seen & b_last;
    wire       wb_ready_head = wb_rd != wb_rel;
    wire       wb_take = wb_ready_head & (~wb_valid | wb_ready);
    wire [2:0] rd_slot = wb_rd[2:0];

    genvar e;
    generate
        for (e = 0; e < WBS; e = e + 1) begin : entry
            wire gclk;

            hia_clock_gate u_gate (
                .clk     (clk),
                .en      (wb_push && wb_wr[2:0] == e),
                .test_en (test_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                wb_ring_q[e] <= wb_push_ring;
                wb_count_q[e] <= wb_push_count;
                wb_eof_q[e] <= wb_push_eof;
                wb_irq_q[e] <= wb_push_irq;
            end
        end
    endgenerate

    always @(posedge clk)
        if (wb_release)
            wb_error_q[wb_rel[2:0]] <= error_q[b_ring] | b_error;

    // writebacks of a stopped ring are dropped
    always @(posedge clk) begin
        if (rst) begin
            wb_wr <= 4'd0;
            wb_rel <= 4'd0;
            wb_rd <= 4'd0;
            wb_valid <= 1'b0;
        end else begin
            if (wb_push)
                wb_wr <= wb_wr + 4'd1;
            if (wb_release)
                wb_rel <= wb_rel + 4'd1;
            if (wb_take) begin
                wb_rd <= wb_rd + 4'd1;
                wb_valid <= run[wb_ring_q[rd_slot]];
            end else if (wb_ready) begin
                wb_valid <= 1'b0;
            end
        end
        if (wb_take) begin
            wb_ring <= wb_ring_q[rd_slot];
            wb_status <= {1'b1, wb_error_q[rd_slot], wb_eof_q[rd_slot], 12'd0, wb_count_q[rd_slot]};
            wb_irq <= wb_irq_q[rd_slot];
        end
    end

    wire [3:0] wb_used = wb_wr - wb_rd;

    assign job_space = ~job_full;
    assign wb_space = wb_used != 4'd8;

    // rings with anything in flight here
    reg [RINGS-1:0] in_flight;
    integer i;

    always @(*) begin
        in_flight = {RINGS{1'b0}};
        for (i = 0; i < 2; i = i + 1)
            if (job_slot_valid[i])
                in_flight = in_flight | (ONE << job_slots[i*58 + 54 +: 4]);
        for (i = 0; i < TAGS; i = i + 1)
            if (tag_slot_valid[i])
                in_flight = in_flight | (ONE << tag_slots[i*5 + 1 +: 4]);
        for (i = 0; i < WBS; i = i + 1)
            if ({1'b0, i[2:0] - wb_rd[2:0]} < wb_used)
                in_flight = in_flight | (ONE << wb_ring_q[i]);
        if (second_q)
            in_flight = in_flight | (ONE << second_ring_q);
        if (b_seen)
            in_flight = in_flight | (ONE << b_ring);
        if (wb_valid)
            in_flight = in_flight | (ONE << wb_ring);
    end

    assign busy = in_flight;

    always @(posedge clk)
        if (!rst) begin
            if (b_valid)
                assert (!tag_empty);
            if (wb_release)
                assert (wb_rel != wb_wr);
            if (wb_push)
                assert (wb_used != 4'd8);
        end

endmodule
