module hia_rx_issue #(
    parameter QUEUE = 8
) (
    input             clk,
    input             rst,
    input             job_valid,
    output            job_take,
    input      [3:0]  job_ring,
    input      [3:0]  job_word,
    input      [4:0]  job_reads,
    input      [4:0]  job_last_step,
    input             job_lead,
    input      [3:0]  job_shift,
    input      [3:0]  job_offset,
    input      [4:0]  job_last_beat,
    input             job_none,
    input      [4:0]  job_last_emit,
    input      [4:0]  job_burst_end,
    input      [15:0] job_first_strb,
    input      [15:0] job_last_strb,
    input             job_hold,
    input             job_hold_carry,
    input             job_done,
    input             w_pop,
    output reg        read_b0,
    output reg        read_b1,
    output reg [6:0]  read_addr,
    output reg        step_valid,
    output reg [3:0]  step_ring,
    output reg [3:0]  step_shift,
    output reg [3:0]  step_bound,
    output reg        step_flush,
    output reg        step_first,
    output reg        step_emit,
    output reg [15:0] step_strb,
    output reg        step_wlast,
    output reg        step_credit,
    output reg        step_carry_out,
    output reg        step_hold,
    output reg        step_hold_carry,
    output reg        step_retire,
    output reg        step_release,
    output reg        step_finish
);

    // current job
    reg        cur_valid;
    reg [3:0]  cur_ring;
    reg [3:0]  cur_word;
    reg [4:0]  cur_reads;
    reg [4:0]  cur_last_step;
    reg        cur_lead;
    reg [3:0]  cur_shift;
    reg [3:0]  cur_offset;
    reg [4:0]  cur_last_beat;
    reg        cur_none;
    reg [4:0]  cur_last_emit;
    reg [4:0]  cur_burst_end;
    reg [15:0] cur_first_strb;
    reg [15:0] cur_last_strb;
    reg        cur_hold;
    reg        cur_hold_carry;
    reg        cur_done;
    reg [4:0]  step;
    reg [4:0]  beat;

    // room in the write queue, counted when a beat is issued
    localparam [3:0] ROOM = QUEUE;

    reg [3:0] room;

    wire reading = step < cur_reads;
    wire first = step == 5'd0;
    wire produce = ~(cur_lead & first);
    wire emit = produce & ~cur_none & (beat <= cur_last_emit);
    wire last = step == cur_last_step;
    wire go = cur_valid & (room != 4'd0);

    assign job_take = job_valid & (~cur_valid | (go & last));

    always @(posedge clk)
        if (rst)
            cur_valid <= 1'b0;
        else if (job_take)
            cur_valid <= 1'b1;
        else if (go && last)
            cur_valid <= 1'b0;

    always @(posedge clk)
        if (job_take) begin
            cur_ring <= job_ring;
            cur_word <= job_word;
            cur_reads <= job_reads;
            cur_last_step <= job_last_step;
            cur_lead <= job_lead;
            cur_shift <= job_shift;
            cur_offset <= job_offset;
            cur_last_beat <= job_last_beat;
            cur_none <= job_none;
            cur_last_emit <= job_last_emit;
            cur_burst_end <= job_burst_end;
            cur_first_strb <= job_first_strb;
            cur_last_strb <= job_last_strb;
            cur_hold <= job_hold;
            cur_hold_carry <= job_hold_carry;
            cur_done <= job_done;
            step <= 5'd0;
            beat <= 5'd0;
        end else if (go) begin
            step <= step + 5'd1;
            if (produce)
                beat <= beat + 5'd1;
        end

    always @(posedge clk)
        if (rst)
            room <= ROOM;
        else
            room <= room - {3'd0, go & emit} + {3'd0, w_pop};

    // step register, drives the staging read
    always @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
            read_b0 <= 1'b0;
            read_b1 <= 1'b0;
        end else begin
            step_valid <= go;
            read_b0 <= go & reading & ~cur_ring[3];
            read_b1 <= go & reading & cur_ring[3];
        end
        read_addr <= {cur_ring[2:0], cur_word + step[3:0]};
        step_ring <= cur_ring;
        step_shift <= cur_shift;
        step_bound <= first ? cur_offset : cur_shift;
        step_flush <= ~reading;
        step_first <= first;
        step_emit <= emit;
        step_strb <= (beat == 5'd0 ? cur_first_strb : 16'hffff) & (beat == cur_last_beat ? cur_last_strb : 16'hffff);
        step_wlast <= beat == cur_burst_end || beat == cur_last_emit;
        step_credit <= emit & cur_done & (beat == cur_last_emit);
        step_carry_out <= first & cur_lead;
        step_hold <= last & cur_hold;
        step_hold_carry <= cur_hold_carry;
        step_retire <= last;
        step_release <= ~cur_done;
        step_finish <= cur_done & cur_none;
    end

    always @(posedge clk)
        if (!rst)
            assert (room <= ROOM);

endmodule
