module hia_rx_input #(
    parameter RINGS = 16
) (
    input                     clk,
    input                     rst,
    input      [RINGS-1:0]    run,
    input      [RINGS*11-1:0] hopid,
    input      [RINGS*4-1:0]  eof_pdf,
    input      [RINGS-1:0]    occupied,
    input                     sw_valid,
    output                    sw_ready,
    input      [127:0]        sw_data,
    input                     sw_last,
    output reg                stage_wr_en,
    output reg                stage_wr_bank,
    output reg [6:0]          stage_wr_addr,
    output reg [127:0]        stage_wr_data,
    output reg                head_valid,
    output reg [3:0]          head_ring,
    output reg [10:0]         head_hopid,
    output reg [8:0]          head_length,
    output reg                head_eof,
    output reg                end_valid,
    output reg [3:0]          end_ring,
    output reg                discard,
    output reg [10:0]         discard_hopid,
    output reg                overrun
);

    // input slice
    // every packet is accepted (staged or discarded) and the staging write
    // never waits, so ready only follows reset and no skid entry is needed
    reg         ready_q;
    reg         in_valid;
    reg [127:0] in_data;
    reg         in_last;

    always @(posedge clk) begin
        ready_q <= ~rst;
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= sw_valid & ready_q;
        if (sw_valid && ready_q) begin
            in_data <= sw_data;
            in_last <= sw_last;
        end
    end

    assign sw_ready = ready_q;

    // packet framing
    reg expect_head;

    wire head_beat = in_valid & expect_head;
    wire body_beat = in_valid & ~expect_head;

    always @(posedge clk)
        if (rst)
            expect_head <= 1'b1;
        else if (head_beat)
            expect_head <= 1'b0;
        else if (body_beat && in_last)
            expect_head <= 1'b1;

    // hopid match
    wire [10:0] in_hopid = in_data[26:16];
    wire [3:0]  in_pdf = in_data[31:28];

    reg [RINGS-1:0] match;
    reg [RINGS-1:0] eof_hit;
    reg [3:0]       match_ring;
    integer r;

    always @(*) begin
        match_ring = 4'd0;
        for (r = 0; r < RINGS; r = r + 1) begin
            match[r] = run[r] && (hopid[r*11 +: 11] == in_hopid);
            eof_hit[r] = eof_pdf[r*4 +: 4] == in_pdf;
            match_ring = match_ring | ({4{match[r]}} & r[3:0]);
        end
    end

    wire matched = |match;
    wire taken = |(match & occupied);
    wire accept = matched & ~taken;

    // packet state
    reg       keep;
    reg [3:0] ring;
    reg [4:0] beat;

    always @(posedge clk)
        if (rst) begin
            keep <= 1'b0;
            beat <= 5'd0;
        end else if (head_beat) begin
            keep <= accept;
            beat <= 5'd0;
        end else if (body_beat && !beat[4]) begin
            beat <= beat + 5'd1;
        end

    always @(posedge clk)
        if (head_beat)
            ring <= match_ring;

    // header events
    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            discard <= 1'b0;
            overrun <= 1'b0;
        end else begin
            head_valid <= head_beat & accept;
            discard <= head_beat & ~matched;
            overrun <= head_beat & matched & taken;
        end
        head_ring <= match_ring;
        head_hopid <= in_hopid;
        head_length <= {in_data[15:8] == 8'd0, in_data[15:8]};
        head_eof <= |(match & eof_hit);
        discard_hopid <= in_hopid;
    end

    // staging write
    always @(posedge clk) begin
        if (rst) begin
            stage_wr_en <= 1'b0;
            end_valid <= 1'b0;
        end else begin
            stage_wr_en <= body_beat & keep & ~beat[4];
            end_valid <= body_beat & keep & in_last;
        end
        stage_wr_bank <= ring[3];
        stage_wr_addr <= {ring[2:0], beat[3:0]};
        stage_wr_data <= in_data;
        end_ring <= ring;
    end

endmodule
