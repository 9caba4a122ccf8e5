module hia_tx_slots #(
    parameter RINGS = 16
) (
    input                    clk,
    input                    rst,
    input                    test_en,

    input                    alloc,
    input      [2:0]         alloc_slot,
    input      [3:0]         alloc_ring,
    input      [3:0]         alloc_offset,
    input      [3:0]         alloc_seq,
    input                    alloc_two,
    input                    alloc_cin,
    input                    alloc_flush,
    input      [7:0]         alloc_index,
    input      [7:0]         alloc_len,
    input      [3:0]         alloc_wlast,
    input                    alloc_last,
    input                    alloc_irq,
    input      [3:0]         alloc_pdf,
    input      [3:0]         alloc_eof,
    input      [10:0]        alloc_hopid,
    input                    alloc_close,

    input                    status_we,
    input      [2:0]         status_slot,
    input                    status_fail,
    input                    status_drop,

    input                    free,
    input      [2:0]         free_slot,

    input      [2:0]         fill_slot,
    output     [3:0]         fill_ring,
    output     [3:0]         fill_offset,
    output     [3:0]         fill_seq,
    output                   fill_two,
    output                   fill_cin,
    output                   fill_flush,
    output                   fill_close,

    input      [2:0]         send_slot,
    output     [3:0]         send_ring,
    output     [3:0]         send_seq,
    output     [7:0]         send_index,
    output     [7:0]         send_len,
    output     [3:0]         send_wlast,
    output                   send_last,
    output                   send_irq,
    output     [3:0]         send_pdf,
    output     [10:0]        send_hopid,
    output     [3:0]         send_eof,
    output                   send_close,
    output                   send_fail,
    output                   send_drop,

    input      [3:0]         check_ring,
    input      [3:0]         check_seq,
    output                   check_open,

    output reg [7:0]         valid,
    output reg [7:0]         reading,
    output reg [RINGS-1:0]   busy
);

    // fill word: ring 3:0, offset 7:4, seq 11:8, two 12, cin 13, flush 14, close 15
    // send word: index 7:0, len 15:8, wlast 19:16, last 20, irq 21, pdf 25:22, hopid 36:26, eof 40:37
    localparam FW = 16;
    localparam SW = 41;
    localparam IW = FW + SW;

    integer i;

    wire [IW-1:0] alloc_word = {alloc_eof, alloc_hopid, alloc_pdf, alloc_irq, alloc_last, alloc_wlast, alloc_len,
                                alloc_index, alloc_close, alloc_flush, alloc_cin, alloc_two, alloc_seq,
                                alloc_offset, alloc_ring};

    wire [8*FW-1:0] fill_info;
    wire [8*SW-1:0] send_info;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slot
            wire         slot_clk;
            reg [IW-1:0] value;

            hia_clock_gate u_cg (
                .clk     (clk),
                .en      (alloc & (alloc_slot == g)),
                .test_en (test_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk)
                value <= alloc_word;

            assign fill_info[g*FW +: FW] = value[FW-1:0];
            assign send_info[g*SW +: SW] = value[IW-1:FW];
        end
    endgenerate

    reg [7:0] fail_q;
    reg [7:0] drop_q;

    always @(posedge clk)
        if (rst) begin
            valid <= 8'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1)
                if (alloc && alloc_slot == i[2:0])
                    valid[i] <= 1'b1;
                else if (free && free_slot == i[2:0])
                    valid[i] <= 1'b0;
        end

    // slots whose read data has not all arrived

    always @(posedge clk)
        if (rst) begin
            reading <= 8'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1)
                if (alloc && alloc_slot == i[2:0])
                    reading[i] <= 1'b1;
                else if (status_we && status_slot == i[2:0])
                    reading[i] <= 1'b0;
        end

    reg [7:0] check_match;

    always @(*)
        for (i = 0; i < 8; i = i + 1)
            check_match[i] = reading[i] && fill_info[i*FW +: 4] == check_ring
                                        && fill_info[i*FW+8 +: 4] == check_seq;

    assign check_open = |check_match;

    always @(posedge clk)
        if (status_we) begin
            fail_q[status_slot] <= status_fail;
            drop_q[status_slot] <= status_drop;
        end

    wire [FW-1:0] fill_word = fill_info[fill_slot*FW +: FW];
    wire [SW-1:0] send_word = send_info[send_slot*SW +: SW];

    assign fill_ring = fill_word[3:0];
    assign fill_offset = fill_word[7:4];
    assign fill_seq = fill_word[11:8];
    assign fill_two = fill_word[12];
    assign fill_cin = fill_word[13];
    assign fill_flush = fill_word[14];
    assign fill_close = fill_word[15];

    assign send_ring = fill_info[send_slot*FW +: 4];
    assign send_seq = fill_info[send_slot*FW+8 +: 4];
    assign send_index = send_word[7:0];
    assign send_len = send_word[15:8];
    assign send_wlast = send_word[19:16];
    assign send_last = send_word[20];
    assign send_irq = send_word[21];
    assign send_pdf = send_word[25:22];
    assign send_hopid = send_word[36:26];
    assign send_eof = send_word[40:37];
    assign send_close = fill_info[send_slot*FW+15];
    assign send_fail = fail_q[send_slot];
    assign send_drop = drop_q[send_slot];

    // rings with a slot in use
    always @(posedge clk)
        if (rst) begin
            busy <= {RINGS{1'b0}};
        end else begin
            busy <= {RINGS{1'b0}};
            for (i = 0; i < 8; i = i + 1)
                if (valid[i])
                    busy[fill_info[i*FW +: 4]] <= 1'b1;
        end

endmodule
