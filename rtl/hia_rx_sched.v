module hia_rx_sched #(
    parameter RINGS = 16
) (
    input                   clk,
    input                   rst,
    input  [RINGS-1:0]      run,
    input  [RINGS-1:0]      full,
    input  [RINGS-1:0]      has_desc,
    input  [RINGS-1:0]      unlock,
    output [RINGS-1:0]      locked,
    output reg [3:0]        load_ring,
    input  [47:0]           load_addr,
    input  [16:0]           load_length,
    input  [16:0]           load_count,
    input                   load_irq,
    input  [15:0]           load_strb,
    input  [RINGS*9-1:0]    stage_length,
    input  [RINGS-1:0]      stage_eof,
    input  [RINGS*8-1:0]    stage_pos,
    input                   commit_ready,
    input                   aw_space,
    input                   wb_space,
    output                  commit_valid,
    output [3:0]            commit_ring,
    output [47:0]           commit_addr,
    output [16:0]           commit_count,
    output [16:0]           commit_length,
    output                  commit_irq,
    output                  commit_keep,
    output [15:0]           commit_strb,
    output [7:0]            commit_pos,
    output                  aw_push,
    output [43:0]           aw_beat,
    output [3:0]            aw_first_len,
    output                  aw_split,
    output [3:0]            aw_second_len,
    output                  wb_push,
    output                  wb_eof,
    output reg              job_valid,
    input                   job_take,
    output reg [3:0]        job_ring,
    output reg [3:0]        job_word,
    output reg [4:0]        job_reads,
    output reg [4:0]        job_last_step,
    output reg              job_lead,
    output reg [3:0]        job_shift,
    output reg [3:0]        job_offset,
    output reg [4:0]        job_last_beat,
    output reg              job_none,
    output reg [4:0]        job_last_emit,
    output reg [4:0]        job_burst_end,
    output reg [15:0]       job_first_strb,
    output reg [15:0]       job_last_strb,
    output reg              job_hold,
    output reg              job_hold_carry,
    output reg              job_done
);

    function [15:0] lanes_below;
        input [3:0] bound;
        lanes_below = ~(16'hffff << bound);
    endfunction

    reg [RINGS-1:0] lock_q;
    reg [RINGS-1:0] ready_q;
    reg             preparing;
    reg [5:0]       phase;

    // pick
    // the present run is checked as well, so a ring is never picked in the
    // cycle its stop drops the staged packet
    wire [RINGS-1:0] grant;
    wire [RINGS-1:0] candidate = ready_q & run;
    wire             pick = ~preparing & ~job_valid & |candidate;

    hia_rr_arb #(.N(RINGS)) u_arb (
        .clk  (clk),
        .rst  (rst),
        .req  (candidate),
        .take (pick),
        .gnt  (grant)
    );

    reg [3:0] grant_ring;
    integer r;

    always @(*) begin
        grant_ring = 4'd0;
        for (r = 0; r < RINGS; r = r + 1)
            grant_ring = grant_ring | ({4{grant[r]}} & r[3:0]);
    end

    wire commit_go;

    always @(posedge clk)
        if (rst) begin
            lock_q <= {RINGS{1'b0}};
            ready_q <= {RINGS{1'b0}};
            preparing <= 1'b0;
            phase <= 6'd0;
        end else begin
            lock_q <= (lock_q | (grant & {RINGS{pick}})) & ~unlock;
            ready_q <= run & full & has_desc & ~lock_q;
            if (pick)
                preparing <= 1'b1;
            else if (commit_go)
                preparing <= 1'b0;
            phase <= {phase[4] | (phase[5] & ~commit_go), phase[3:0], pick};
        end

    always @(posedge clk)
        if (pick)
            load_ring <= grant_ring;

    // load the ring's buffer and staging state
    reg [3:0]  ring_q;
    reg [47:0] addr_q;
    reg [16:0] length_q;
    reg [16:0] count_q;
    reg        irq_q;
    reg [15:0] strb_q;
    reg [8:0]  plen_q;
    reg        eof_q;
    reg [7:0]  pos_q;

    always @(posedge clk)
        if (phase[0]) begin
            ring_q <= load_ring;
            addr_q <= load_addr;
            length_q <= load_length;
            count_q <= load_count;
            irq_q <= load_irq;
            strb_q <= load_strb;
            plen_q <= stage_length[load_ring*9 +: 9];
            eof_q <= stage_eof[load_ring];
            pos_q <= stage_pos[load_ring*8 +: 8];
        end

    // room left in the buffer and in the packet
    reg [16:0] remain_q;
    reg [8:0]  npkt_q;

    always @(posedge clk)
        if (phase[1]) begin
            remain_q <= length_q - count_q;
            npkt_q <= plen_q - {1'b0, pos_q};
        end

    // bytes of this job
    wire       remain_small = remain_q[16:9] == 8'd0;
    wire       cut = remain_small && remain_q[8:0] < npkt_q;
    reg  [8:0] n_q;
    reg        buffer_end_q;
    reg        done_q;

    always @(posedge clk)
        if (phase[2]) begin
            n_q <= cut ? remain_q[8:0] : npkt_q;
            buffer_end_q <= remain_small && remain_q[8:0] <= npkt_q;
            done_q <= ~cut;
        end

    // end positions and the aligner shift
    wire [3:0] offset = addr_q[3:0];
    wire [3:0] start_lane = pos_q[3:0];
    reg  [8:0] end_sum_q;
    reg  [8:0] read_sum_q;
    reg        lead_q;
    reg  [3:0] shift_q;
    reg        frame_end_q;
    reg  [9:0] low_sum_q;
    reg  [16:0] count_next_q;
    reg  [7:0] pos_next_q;
    reg  [38:0] addr_up_q;

    always @(posedge clk)
        if (phase[3]) begin
            end_sum_q <= {5'd0, offset} + n_q;
            read_sum_q <= {5'd0, start_lane} + n_q;
            lead_q <= offset < start_lane;
            shift_q <= offset - start_lane;
            frame_end_q <= done_q & eof_q;
            low_sum_q <= {1'b0, addr_q[8:0]} + {1'b0, n_q};
            count_next_q <= count_q + {8'd0, n_q};
            pos_next_q <= done_q ? 8'd0 : pos_q + n_q[7:0];
            addr_up_q <= addr_q[47:9] + 39'd1;
        end

    // beat counts and strobes
    wire [3:0] end_lane = end_sum_q[3:0];
    wire       ends_mid = end_lane != 4'd0;
    wire       finish = buffer_end_q | frame_end_q;
    wire       hold = ~finish & ends_mid;
    wire [4:0] whole = end_sum_q[8:4];
    reg  [4:0] beats_q;
    reg  [4:0] beats_lead_q;
    reg  [4:0] reads_q;
    reg  [4:0] emits_q;
    reg        none_q;
    reg        hold_q;
    reg        finish_q;
    reg  [15:0] first_strb_q;
    reg  [15:0] last_strb_q;
    reg  [15:0] strb_next_q;
    reg  [47:0] addr_next_q;

    always @(posedge clk)
        if (phase[4]) begin
            beats_q <= whole + {4'd0, ends_mid};
            beats_lead_q <= whole + {3'd0, ends_mid & lead_q, ends_mid ^ lead_q};
            reads_q <= read_sum_q[8:4] + {4'd0, read_sum_q[3:0] != 4'd0};
            emits_q <= whole + {4'd0, ends_mid & ~hold};
            none_q <= whole == 5'd0 && !(ends_mid && !hold);
            hold_q <= hold;
            finish_q <= finish;
            first_strb_q <= strb_q | ~lanes_below(offset);
            last_strb_q <= ends_mid ? lanes_below(end_lane) : 16'hffff;
            if (!hold)
                strb_next_q <= 16'd0;
            else if (whole == 5'd0)
                strb_next_q <= strb_q | (~lanes_below(offset) & lanes_below(end_lane));
            else
                strb_next_q <= lanes_below(end_lane);
            addr_next_q <= {low_sum_q[9] ? addr_up_q : addr_q[47:9], low_sum_q[8:0]};
        end

    // steps, bursts and commit
    // a job whose last bytes stay in the ring's partial beat has no step for
    // that beat, it is taken from the carry of the last read
    wire       extra = beats_lead_q != reads_q;
    wire [4:0] last_step = (extra && hold_q) ? reads_q - 5'd1 : beats_lead_q - 5'd1;
    wire [4:0] emit_last = emits_q - 5'd1;
    wire [3:0] room_last = ~addr_q[7:4];
    wire       split = emit_last > {1'b0, room_last};
    wire [4:0] burst_end = split ? {1'b0, room_last} : emit_last;
    wire [3:0] second_last = emit_last[3:0] - room_last - 4'd1;

    assign commit_go = phase[5] & commit_ready & (none_q | aw_space) & (~finish_q | wb_space);

    always @(posedge clk)
        if (rst)
            job_valid <= 1'b0;
        else if (commit_go)
            job_valid <= 1'b1;
        else if (job_take)
            job_valid <= 1'b0;

    always @(posedge clk)
        if (commit_go) begin
            job_ring <= ring_q;
            job_word <= pos_q[7:4];
            job_reads <= reads_q;
            job_last_step <= last_step;
            job_lead <= lead_q;
            job_shift <= shift_q;
            job_offset <= offset;
            job_last_beat <= beats_q - 5'd1;
            job_none <= none_q;
            job_last_emit <= emit_last;
            job_burst_end <= burst_end;
            job_first_strb <= first_strb_q;
            job_last_strb <= last_strb_q;
            job_hold <= hold_q;
            job_hold_carry <= extra;
            job_done <= done_q;
        end

    assign commit_valid = commit_go;
    assign commit_ring = ring_q;
    assign commit_addr = addr_next_q;
    assign commit_count = count_next_q;
    assign commit_length = length_q;
    assign commit_irq = irq_q;
    assign commit_keep = ~finish_q;
    assign commit_strb = strb_next_q;
    assign commit_pos = pos_next_q;

    assign aw_push = commit_go & ~none_q;
    assign aw_beat = addr_q[47:4];
    assign aw_first_len = burst_end[3:0];
    assign aw_split = split;
    assign aw_second_len = second_last;

    assign wb_push = commit_go & finish_q;
    assign wb_eof = frame_end_q;

    assign locked = lock_q;

    always @(posedge clk)
        if (!rst) begin
            assert (!(|(unlock & ~lock_q)));
            if (phase[2])
                assert (remain_q != 17'd0 && npkt_q != 9'd0 && npkt_q <= 9'd256);
            if (phase[5])
                assert (reads_q != 5'd0 && beats_q <= 5'd17 && (beats_lead_q == reads_q || beats_lead_q == reads_q + 5'd1));
        end

endmodule
