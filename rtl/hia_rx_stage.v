module hia_rx_stage #(
    parameter RINGS = 16
) (
    input                   clk,
    input                   rst,
    input                   test_en,
    input  [RINGS-1:0]      run,
    input  [RINGS-1:0]      start,
    input  [RINGS*11-1:0]   hopid,
    input  [RINGS-1:0]      grant,
    input                   head_valid,
    input  [3:0]            head_ring,
    input  [10:0]           head_hopid,
    input  [8:0]            head_length,
    input                   head_eof,
    input                   end_valid,
    input  [3:0]            end_ring,
    input  [RINGS-1:0]      locked,
    input  [RINGS-1:0]      drained,
    input                   commit_valid,
    input  [3:0]            commit_ring,
    input  [7:0]            commit_pos,
    output [RINGS-1:0]      full,
    output [RINGS-1:0]      receiving,
    output [RINGS-1:0]      occupied,
    output [RINGS-1:0]      credit,
    output [RINGS*11-1:0]   stage_hopid,
    output [RINGS*9-1:0]    stage_length,
    output [RINGS-1:0]      stage_eof,
    output [RINGS*8-1:0]    stage_pos
);

    reg [RINGS-1:0] full_q;
    reg [RINGS-1:0] recv_q;
    reg [RINGS-1:0] credit_q;
    reg [7:0]       pos_q [0:RINGS-1];

    genvar g;
    generate
        for (g = 0; g < RINGS; g = g + 1) begin : ring
            wire [3:0] index = g;
            wire head_here = head_valid && head_ring == index;
            wire end_here = end_valid && end_ring == index;
            wire commit_here = commit_valid && commit_ring == index;

            // a staged packet of a stopped ring is dropped unless the drain holds it
            wire drop = full_q[g] & ~run[g] & ~locked[g];

            always @(posedge clk)
                if (rst || start[g]) begin
                    recv_q[g] <= 1'b0;
                    full_q[g] <= 1'b0;
                    pos_q[g] <= 8'd0;
                end else begin
                    if (head_here)
                        recv_q[g] <= 1'b1;
                    else if (end_here)
                        recv_q[g] <= 1'b0;
                    if (end_here && run[g])
                        full_q[g] <= 1'b1;
                    else if (drained[g] || drop)
                        full_q[g] <= 1'b0;
                    if (commit_here)
                        pos_q[g] <= commit_pos;
                    else if (drop)
                        pos_q[g] <= 8'd0;
                end

            always @(posedge clk)
                if (rst)
                    credit_q[g] <= 1'b0;
                else
                    credit_q[g] <= grant[g] | (end_here & ~run[g]) | drained[g] | drop;

            // arrival hopid, length and end of frame
            wire        gclk;
            reg  [10:0] hopid_q;
            reg  [8:0]  length_q;
            reg         eof_q;

            hia_clock_gate u_gate (
                .clk     (clk),
                .en      (head_here | start[g]),
                .test_en (test_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                hopid_q <= start[g] ? hopid[g*11 +: 11] : head_hopid;
                length_q <= head_length;
                eof_q <= head_eof;
            end

            assign stage_hopid[g*11 +: 11] = hopid_q;
            assign stage_length[g*9 +: 9] = length_q;
            assign stage_eof[g] = eof_q;
            assign stage_pos[g*8 +: 8] = pos_q[g];

            always @(posedge clk)
                if (!rst) begin
                    if (head_here)
                        assert (!recv_q[g] && !full_q[g]);
                    if (end_here)
                        assert (recv_q[g]);
                    if (drained[g])
                        assert (full_q[g]);
                end
        end
    endgenerate

    assign full = full_q;
    assign receiving = recv_q;
    assign occupied = full_q | recv_q;
    assign credit = credit_q;

endmodule
