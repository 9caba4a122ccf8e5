module hia_rx_path #(
    parameter RINGS = 16
) (
    input  clk,
    input  rst,
    input  test_en,
    input  [RINGS-1:0] run,
    input  [RINGS-1:0] start,
    input  [RINGS-1:0] grant,
    input  [RINGS*11-1:0] hopid,
    input  [RINGS*4-1:0] eof_pdf,
    input  sw_valid,
    output sw_ready,
    input  [127:0] sw_data,
    input  sw_last,
    output sw_crd_valid,
    output [10:0] sw_crd_hopid,
    input  [RINGS-1:0] desc_avail,
    output desc_req,
    output [3:0] desc_ring,
    input  desc_gnt,
    input  desc_valid,
    input  [127:0] desc_data,
    output aw_valid,
    input  aw_ready,
    output [47:0] aw_addr,
    output [7:0] aw_len,
    output w_valid,
    input  w_ready,
    output [127:0] w_data,
    output [15:0] w_strb,
    output w_last,
    input  b_valid,
    input  [1:0] b_resp,
    output wb_valid,
    input  wb_ready,
    output [3:0] wb_ring,
    output [31:0] wb_status,
    output wb_irq,
    output discard,
    output overrun,
    output [RINGS-1:0] busy
);

    localparam QUEUE = 8;
    localparam [RINGS-1:0] ONE = 1;

    // receive and staging write
    wire [RINGS-1:0] occupied;
    wire             stage_wr_en;
    wire             stage_wr_bank;
    wire [6:0]       stage_wr_addr;
    wire [127:0]     stage_wr_data;
    wire             head_valid;
    wire [3:0]       head_ring;
    wire [10:0]      head_hopid;
    wire [8:0]       head_length;
    wire             head_eof;
    wire             end_valid;
    wire [3:0]       end_ring;
    wire [10:0]      discard_hopid;

    hia_rx_input #(.RINGS(RINGS)) u_input (
        .clk           (clk),
        .rst           (rst),
        .run           (run),
        .hopid         (hopid),
        .eof_pdf       (eof_pdf),
        .occupied      (occupied),
        .sw_valid      (sw_valid),
        .sw_ready      (sw_ready),
        .sw_data       (sw_data),
        .sw_last       (sw_last),
        .stage_wr_en   (stage_wr_en),
        .stage_wr_bank (stage_wr_bank),
        .stage_wr_addr (stage_wr_addr),
        .stage_wr_data (stage_wr_data),
        .head_valid    (head_valid),
        .head_ring     (head_ring),
        .head_hopid    (head_hopid),
        .head_length   (head_length),
        .head_eof      (head_eof),
        .end_valid     (end_valid),
        .end_ring      (end_ring),
        .discard       (discard),
        .discard_hopid (discard_hopid),
        .overrun       (overrun)
    );

    // staged packets
    wire [RINGS-1:0]    full;
    wire [RINGS-1:0]    receiving;
    wire [RINGS-1:0]    credit;
    wire [RINGS*11-1:0] stage_hopid;
    wire [RINGS*9-1:0]  stage_length;
    wire [RINGS-1:0]    stage_eof;
    wire [RINGS*8-1:0]  stage_pos;
    wire [RINGS-1:0]    locked;
    wire [RINGS-1:0]    drained;
    wire                commit_valid;
    wire [3:0]          commit_ring;
    wire [7:0]          commit_pos;

    hia_rx_stage #(.RINGS(RINGS)) u_stage (
        .clk          (clk),
        .rst          (rst),
        .test_en      (test_en),
        .run          (run),
        .start        (start),
        .hopid        (hopid),
        .grant        (grant),
        .head_valid   (head_valid),
        .head_ring    (head_ring),
        .head_hopid   (head_hopid),
        .head_length  (head_length),
        .head_eof     (head_eof),
        .end_valid    (end_valid),
        .end_ring     (end_ring),
        .locked       (locked),
        .drained      (drained),
        .commit_valid (commit_valid),
        .commit_ring  (commit_ring),
        .commit_pos   (commit_pos),
        .full         (full),
        .receiving    (receiving),
        .occupied     (occupied),
        .credit       (credit),
        .stage_hopid  (stage_hopid),
        .stage_length (stage_length),
        .stage_eof    (stage_eof),
        .stage_pos    (stage_pos)
    );

    // credit return
    wire [RINGS-1:0] credit_pending;

    hia_rx_credit #(.RINGS(RINGS)) u_credit (
        .clk           (clk),
        .rst           (rst),
        .credit        (credit),
        .stage_hopid   (stage_hopid),
        .discard       (discard),
        .discard_hopid (discard_hopid),
        .sw_crd_valid  (sw_crd_valid),
        .sw_crd_hopid  (sw_crd_hopid),
        .pending       (credit_pending)
    );

    // descriptors and buffer state
    wire [RINGS-1:0] has_desc;
    wire [RINGS-1:0] fetching;
    wire [3:0]       load_ring;
    wire [47:0]      load_addr;
    wire [16:0]      load_length;
    wire [16:0]      load_count;
    wire             load_irq;
    wire [15:0]      load_strb;
    wire             commit_ready;
    wire [47:0]      commit_addr;
    wire [16:0]      commit_count;
    wire [16:0]      commit_length;
    wire             commit_irq;
    wire             commit_keep;
    wire [15:0]      commit_strb;

    hia_rx_desc #(.RINGS(RINGS)) u_desc (
        .clk           (clk),
        .rst           (rst),
        .test_en       (test_en),
        .run           (run),
        .start         (start),
        .desc_avail    (desc_avail),
        .desc_req      (desc_req),
        .desc_ring     (desc_ring),
        .desc_gnt      (desc_gnt),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .commit_valid  (commit_valid),
        .commit_ring   (commit_ring),
        .commit_addr   (commit_addr),
        .commit_count  (commit_count),
        .commit_length (commit_length),
        .commit_irq    (commit_irq),
        .commit_keep   (commit_keep),
        .commit_strb   (commit_strb),
        .commit_ready  (commit_ready),
        .load_ring     (load_ring),
        .load_addr     (load_addr),
        .load_length   (load_length),
        .load_count    (load_count),
        .load_irq      (load_irq),
        .load_strb     (load_strb),
        .has_desc      (has_desc),
        .fetching      (fetching)
    );

    // drain scheduling
    wire [RINGS-1:0] unlock;
    wire [RINGS-1:0] retire_unlock;
    wire [RINGS-1:0] retire_drained;
    wire [RINGS-1:0] pop_drained;
    wire             aw_space;
    wire             wb_space;
    wire             aw_push;
    wire [43:0]      aw_beat;
    wire [3:0]       aw_first_len;
    wire             aw_split;
    wire [3:0]       aw_second_len;
    wire             wb_push;
    wire             wb_eof;
    wire             job_valid;
    wire             job_take;
    wire [3:0]       job_ring;
    wire [3:0]       job_word;
    wire [4:0]       job_reads;
    wire [4:0]       job_last_step;
    wire             job_lead;
    wire [3:0]       job_shift;
    wire [3:0]       job_offset;
    wire [4:0]       job_last_beat;
    wire             job_none;
    wire [4:0]       job_last_emit;
    wire [4:0]       job_burst_end;
    wire [15:0]      job_first_strb;
    wire [15:0]      job_last_strb;
    wire             job_hold;
    wire             job_hold_carry;
    wire             job_done;

    assign drained = retire_drained | pop_drained;
    assign unlock = retire_unlock | drained;

    hia_rx_sched #(.RINGS(RINGS)) u_sched (
        .clk            (clk),
        .rst            (rst),
        .run            (run),
        .full           (full),
        .has_desc       (has_desc),
        .unlock         (unlock),
        .locked         (locked),
        .load_ring      (load_ring),
        .load_addr      (load_addr),
        .load_length    (load_length),
        .load_count     (load_count),
        .load_irq       (load_irq),
        .load_strb      (load_strb),
        .stage_length   (stage_length),
        .stage_eof      (stage_eof),
        .stage_pos      (stage_pos),
        .commit_ready   (commit_ready),
        .aw_space       (aw_space),
        .wb_space       (wb_space),
        .commit_valid   (commit_valid),
        .commit_ring    (commit_ring),
        .commit_addr    (commit_addr),
        .commit_count   (commit_count),
        .commit_length  (commit_length),
        .commit_irq     (commit_irq),
        .commit_keep    (commit_keep),
        .commit_strb    (commit_strb),
        .commit_pos     (commit_pos),
        .aw_push        (aw_push),
        .aw_beat        (aw_beat),
        .aw_first_len   (aw_first_len),
        .aw_split       (aw_split),
        .aw_second_len  (aw_second_len),
        .wb_push        (wb_push),
        .wb_eof         (wb_eof),
        .job_valid      (job_valid),
        .job_take       (job_take),
        .job_ring       (job_ring),
        .job_word       (job_word),
        .job_reads      (job_reads),
        .job_last_step  (job_last_step),
        .job_lead       (job_lead),
        .job_shift      (job_shift),
        .job_offset     (job_offset),
        .job_last_beat  (job_last_beat),
        .job_none       (job_none),
        .job_last_emit  (job_last_emit),
        .job_burst_end  (job_burst_end),
        .job_first_strb (job_first_strb),
        .job_last_strb  (job_last_strb),
        .job_hold       (job_hold),
        .job_hold_carry (job_hold_carry),
        .job_done       (job_done)
    );

    // staging read steps
    wire        w_pop;
    wire        read_b0;
    wire        read_b1;
    wire [6:0]  read_addr;
    wire        step_valid;
    wire [3:0]  step_ring;
    wire [3:0]  step_shift;
    wire [3:0]  step_bound;
    wire        step_flush;
    wire        step_first;
    wire        step_emit;
    wire [15:0] step_strb;
    wire        step_wlast;
    wire        step_credit;
    wire        step_carry_out;
    wire        step_hold;
    wire        step_hold_carry;
    wire        step_retire;
    wire        step_release;
    wire        step_finish;

    hia_rx_issue #(.QUEUE(QUEUE)) u_issue (
        .clk             (clk),
        .rst             (rst),
        .job_valid       (job_valid),
        .job_take        (job_take),
        .job_ring        (job_ring),
        .job_word        (job_word),
        .job_reads       (job_reads),
        .job_last_step   (job_last_step),
        .job_lead        (job_lead),
        .job_shift       (job_shift),
        .job_offset      (job_offset),
        .job_last_beat   (job_last_beat),
        .job_none        (job_none),
        .job_last_emit   (job_last_emit),
        .job_burst_end   (job_burst_end),
        .job_first_strb  (job_first_strb),
        .job_last_strb   (job_last_strb),
        .job_hold        (job_hold),
        .job_hold_carry  (job_hold_carry),
        .job_done        (job_done),
        .w_pop           (w_pop),
        .read_b0         (read_b0),
        .read_b1         (read_b1),
        .read_addr       (read_addr),
        .step_valid      (step_valid),
        .step_ring       (step_ring),
        .step_shift      (step_shift),
        .step_bound      (step_bound),
        .step_flush      (step_flush),
        .step_first      (step_first),
        .step_emit       (step_emit),
        .step_strb       (step_strb),
        .step_wlast      (step_wlast),
        .step_credit     (step_credit),
        .step_carry_out  (step_carry_out),
        .step_hold       (step_hold),
        .step_hold_carry (step_hold_carry),
        .step_retire     (step_retire),
        .step_release    (step_release),
        .step_finish     (step_finish)
    );

    // staging memories, bank = ring[3], word = {ring[2:0], beat}
    wire [63:0] b0_lo;
    wire [63:0] b0_hi;
    wire [63:0] b1_lo;
    wire [63:0] b1_hi;
    wire        write_b0 = stage_wr_en & ~stage_wr_bank;
    wire        write_b1 = stage_wr_en & stage_wr_bank;

    hia_sram_128x64 u_stage_b0_lo (
        .clk     (clk),
        .rd_en   (read_b0),
        .rd_addr (read_addr),
        .rd_data (b0_lo),
        .wr_en   (write_b0),
        .wr_addr (stage_wr_addr),
        .wr_data (stage_wr_data[63:0]),
        .wr_mask ({64{1'b1}})
    );

    hia_sram_128x64 u_stage_b0_hi (
        .clk     (clk),
        .rd_en   (read_b0),
        .rd_addr (read_addr),
        .rd_data (b0_hi),
        .wr_en   (write_b0),
        .wr_addr (stage_wr_addr),
        .wr_data (stage_wr_data[127:64]),
        .wr_mask ({64{1'b1}})
    );

    hia_sram_128x64 u_stage_b1_lo (
        .clk     (clk),
        .rd_en   (read_b1),
        .rd_addr (read_addr),
        .rd_data (b1_lo),
        .wr_en   (write_b1),
        .wr_addr (stage_wr_addr),
        .wr_data (stage_wr_data[63:0]),
        .wr_mask ({64{1'b1}})
    );

    hia_sram_128x64 u_stage_b1_hi (
        .clk     (clk),
        .rd_en   (read_b1),
        .rd_addr (read_addr),
        .rd_data (b1_hi),
        .wr_en   (write_b1),
        .wr_addr (stage_wr_addr),
        .wr_data (stage_wr_data[127:64]),
        .wr_mask ({64{1'b1}})
    );

    // a ring's staging is never written while the drain reads it
    always @(posedge clk)
        if (!rst && stage_wr_en && (read_b0 || read_b1))
            assert ({stage_wr_bank, stage_wr_addr[6:4]} != {read_b1, read_addr[6:4]});

    // aligner
    wire         w_push;
    wire [127:0] w_push_data;
    wire [15:0]  w_push_strb;
    wire         w_push_last;
    wire         w_push_credit;
    wire [3:0]   w_push_ring;

    hia_rx_align #(.RINGS(RINGS)) u_align (
        .clk             (clk),
        .rst             (rst),
        .test_en         (test_en),
        .step_valid      (step_valid),
        .step_ring       (step_ring),
        .step_shift      (step_shift),
        .step_bound      (step_bound),
        .step_flush      (step_flush),
        .step_first      (step_first),
        .step_emit       (step_emit),
        .step_strb       (step_strb),
        .step_wlast      (step_wlast),
        .step_credit     (step_credit),
        .step_carry_out  (step_carry_out),
        .step_hold       (step_hold),
        .step_hold_carry (step_hold_carry),
        .step_retire     (step_retire),
        .step_release    (step_release),
        .step_finish     (step_finish),
        .b0_lo           (b0_lo),
        .b0_hi           (b0_hi),
        .b1_lo           (b1_lo),
        .b1_hi           (b1_hi),
        .w_push          (w_push),
        .w_data          (w_push_data),
        .w_strb          (w_push_strb),
        .w_last          (w_push_last),
        .w_credit        (w_push_credit),
        .w_ring          (w_push_ring),
        .unlock          (retire_unlock),
        .drained         (retire_drained)
    );

    // write data queue
    wire         w_empty;
    wire [149:0] w_head;

    hia_rx_fifo #(.WIDTH(150), .DEPTH(QUEUE), .PW(3)) u_wq (
        .clk        (clk),
        .rst        (rst),
        .push       (w_push),
        .push_data  ({w_push_credit, w_push_ring, w_push_last, w_push_strb, w_push_data}),
        .pop        (w_pop),
        .head       (w_head),
        .empty      (w_empty),
        .full       (),
        .slot_valid (),
        .slots      ()
    );

    assign w_valid = ~w_empty;
    assign w_data = w_head[127:0];
    assign w_strb = w_head[143:128];
    assign w_last = w_head[144];
    assign w_pop = w_valid & w_ready;

    // a packet's credit goes back once its last beat is on W, or once its last
    // bytes sit in the ring's partial beat, which waits for the next packet
    assign pop_drained = (w_pop && w_head[149]) ? ONE << w_head[148:145] : {RINGS{1'b0}};

    // address channel, write responses and writebacks
    wire [RINGS-1:0] burst_busy;

    hia_rx_burst #(.RINGS(RINGS)) u_burst (
        .clk            (clk),
        .rst            (rst),
        .test_en        (test_en),
        .run            (run),
        .start          (start),
        .job_push       (aw_push),
        .job_ring       (commit_ring),
        .job_beat       (aw_beat),
        .job_first_len  (aw_first_len),
        .job_split      (aw_split),
        .job_second_len (aw_second_len),
        .job_wb         (wb_push),
        .job_space      (aw_space),
        .wb_push        (wb_push),
        .wb_push_ring   (commit_ring),
        .wb_push_count  (commit_count),
        .wb_push_eof    (wb_eof),
        .wb_push_irq    (commit_irq),
        .wb_space       (wb_space),
        .aw_valid       (aw_valid),
        .aw_ready       (aw_ready),
        .aw_addr        (aw_addr),
        .aw_len         (aw_len),
        .b_valid        (b_valid),
        .b_resp         (b_resp),
        .wb_valid       (wb_valid),
        .wb_ready       (wb_ready),
        .wb_ring        (wb_ring),
        .wb_status      (wb_status),
        .wb_irq         (wb_irq),
        .busy           (burst_busy)
    );

    // ring activity
    reg [RINGS-1:0] busy_q;

    always @(posedge clk)
        if (rst)
            busy_q <= {RINGS{1'b0}};
        else
            busy_q <= receiving | full | locked | fetching | credit | credit_pending | burst_busy;

    assign busy = busy_q;

endmodule
