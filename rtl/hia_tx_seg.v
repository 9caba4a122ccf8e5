module hia_tx_seg #(
    parameter RINGS = 16
) (
    input  clk,
    input  rst,
    input  test_en,
    input  [RINGS-1:0] run,
    input  [RINGS-1:0] start,
    input  [RINGS*11-1:0] hopid,
    input  [RINGS*4-1:0] sof_pdf,
    input  [RINGS*4-1:0] eof_pdf,
    input  [RINGS-1:0] credit_avail,
    output credit_take,
    output [3:0] credit_take_ring,
    output credit_restore,
    output [3:0] credit_restore_ring,
    output open_we,
    output [3:0] open_ring,
    output open_value,
    output [3:0] query_ring,
    input  query_open,
    input  [RINGS-1:0] desc_avail,
    output desc_req,
    output [3:0] desc_ring,
    input  desc_gnt,
    input  desc_valid,
    input  [127:0] desc_data,
    output ar_valid,
    input  ar_ready,
    output [47:0] ar_addr,
    output [7:0] ar_len,
    input  r_valid,
    input  [127:0] r_data,
    input  [1:0] r_resp,
    input  r_last,
    output wb_valid,
    input  wb_ready,
    output [3:0] wb_ring,
    output [31:0] wb_status,
    output wb_irq,
    output sw_valid,
    input  sw_ready,
    output [127:0] sw_data,
    output sw_last,
    output [RINGS-1:0] busy
);

    // scheduler
    wire             pick_valid;
    wire [3:0]       pick_ring;
    wire             take;
    wire [RINGS-1:0] hold;
    wire [RINGS-1:0] held;

    hia_tx_sched #(.RINGS(RINGS)) u_sched (
        .clk          (clk),
        .rst          (rst),
        .run          (run),
        .credit_avail (credit_avail),
        .desc_avail   (desc_avail),
        .held         (held),
        .hold         (hold),
        .take         (take),
        .pick_valid   (pick_valid),
        .pick_ring    (pick_ring)
    );

    // planner
    wire [RINGS-1:0]   fail;
    wire [RINGS*4-1:0] fail_seq;
    wire [1:0]         fifo_count;
    wire               bubble;
    wire [7:0]         slot_valid;
    wire               alloc;
    wire [2:0]         alloc_slot;
    wire [3:0]         alloc_ring;
    wire [3:0]         alloc_offset;
    wire [3:0]         alloc_seq;
    wire               alloc_two;
    wire               alloc_cin;
    wire               alloc_flush;
    wire [7:0]         alloc_index;
    wire [7:0]         alloc_len;
    wire [3:0]         alloc_wlast;
    wire               alloc_last;
    wire               alloc_irq;
    wire [3:0]         alloc_pdf;
    wire [3:0]         alloc_eof;
    wire [10:0]        alloc_hopid;
    wire               alloc_close;
    wire               plan_open;
    wire [RINGS-1:0]   plan_busy;

    hia_tx_plan #(.RINGS(RINGS)) u_plan (
        .clk              (clk),
        .rst              (rst),
        .test_en          (test_en),
        .run              (run),
        .start            (start),
        .hopid            (hopid),
        .sof_pdf          (sof_pdf),
        .eof_pdf          (eof_pdf),
        .credit_avail     (credit_avail),
        .desc_avail       (desc_avail),
        .pick_valid       (pick_valid),
        .pick_ring        (pick_ring),
        .take             (take),
        .hold             (hold),
        .held             (held),
        .desc_req         (desc_req),
        .desc_ring        (desc_ring),
        .desc_gnt         (desc_gnt),
        .desc_valid       (desc_valid),
        .desc_data        (desc_data),
        .credit_take      (credit_take),
        .credit_take_ring (credit_take_ring),
        .open_now         (query_open),
        .ar_valid         (ar_valid),
        .ar_ready         (ar_ready),
        .ar_addr          (ar_addr),
        .ar_len           (ar_len),
        .fail             (fail),
        .fail_seq         (fail_seq),
        .fifo_count       (fifo_count),
        .bubble           (bubble),
        .slot_valid       (slot_valid),
        .free             (free),
        .free_slot        (free_slot),
        .alloc            (alloc),
        .alloc_slot       (alloc_slot),
        .alloc_ring       (alloc_ring),
        .alloc_offset     (alloc_offset),
        .alloc_seq        (alloc_seq),
        .alloc_two        (alloc_two),
        .alloc_cin        (alloc_cin),
        .alloc_flush      (alloc_flush),
        .alloc_index      (alloc_index),
        .alloc_len        (alloc_len),
        .alloc_wlast      (alloc_wlast),
        .alloc_last       (alloc_last),
        .alloc_irq        (alloc_irq),
        .alloc_pdf        (alloc_pdf),
        .alloc_eof        (alloc_eof),
        .alloc_hopid      (alloc_hopid),
        .alloc_close      (alloc_close),
        .frame_open       (plan_open),
        .query_ring       (query_ring),
        .busy             (plan_busy)
    );

    // slot table
    wire             status_we;
    wire [2:0]       status_slot;
    wire             status_fail;
    wire             status_drop;
    wire             free;
    wire [2:0]       free_slot;
    wire [2:0]       fill_slot;
    wire [3:0]       fill_ring;
    wire [3:0]       fill_offset;
    wire [3:0]       fill_seq;
    wire             fill_two;
    wire             fill_cin;
    wire             fill_flush;
    wire             fill_close;
    wire [7:0]       slot_reading;
    wire [2:0]       send_slot;
    wire [3:0]       send_ring;
    wire [3:0]       send_seq;
    wire [7:0]       send_index;
    wire [7:0]       send_len;
    wire [3:0]       send_wlast;
    wire             send_last;
    wire             send_irq;
    wire [3:0]       send_pdf;
    wire [10:0]      send_hopid;
    wire [3:0]       send_eof;
    wire             send_close;
    wire             send_fail;
    wire             send_drop;
    wire [3:0]       check_ring;
    wire [3:0]       check_seq;
    wire             check_open;
    wire [RINGS-1:0] slot_busy;

    hia_tx_slots #(.RINGS(RINGS)) u_slots (
        .clk          (clk),
        .rst          (rst),
        .test_en      (test_en),
        .alloc        (alloc),
        .alloc_slot   (alloc_slot),
        .alloc_ring   (alloc_ring),
        .alloc_offset (alloc_offset),
        .alloc_seq    (alloc_seq),
        .alloc_two    (alloc_two),
        .alloc_cin    (alloc_cin),
        .alloc_flush  (alloc_flush),
        .alloc_index  (alloc_index),
        .alloc_len    (alloc_len),
        .alloc_wlast  (alloc_wlast),
        .alloc_last   (alloc_last),
        .alloc_irq    (alloc_irq),
        .alloc_pdf    (alloc_pdf),
        .alloc_eof    (alloc_eof),
        .alloc_hopid  (alloc_hopid),
        .alloc_close  (alloc_close),
        .status_we    (status_we),
        .status_slot  (status_slot),
        .status_fail  (status_fail),
        .status_drop  (status_drop),
        .free         (free),
        .free_slot    (free_slot),
        .fill_slot    (fill_slot),
        .fill_ring    (fill_ring),
        .fill_offset  (fill_offset),
        .fill_seq     (fill_seq),
        .fill_two     (fill_two),
        .fill_cin     (fill_cin),
        .fill_flush   (fill_flush),
        .fill_close   (fill_close),
        .send_slot    (send_slot),
        .send_ring    (send_ring),
        .send_seq     (send_seq),
        .send_index   (send_index),
        .send_len     (send_len),
        .send_wlast   (send_wlast),
        .send_last    (send_last),
        .send_irq     (send_irq),
        .send_pdf     (send_pdf),
        .send_hopid   (send_hopid),
        .send_eof     (send_eof),
        .send_close   (send_close),
        .send_fail    (send_fail),
        .send_drop    (send_drop),
        .check_ring   (check_ring),
        .check_seq    (check_seq),
        .check_open   (check_open),
        .valid        (slot_valid),
        .reading      (slot_reading),
        .busy         (slot_busy)
    );

    // fill side
    wire         buf_wr_en;
    wire [6:0]   buf_wr_addr;
    wire [127:0] buf_wr_data;
    wire [3:0]   done_ptr;

    hia_tx_fill #(.RINGS(RINGS)) u_fill (
        .clk         (clk),
        .rst         (rst),
        .test_en     (test_en),
        .start       (start),
        .r_valid     (r_valid),
        .r_data      (r_data),
        .r_resp      (r_resp),
        .r_last      (r_last),
        .info_slot   (fill_slot),
        .info_ring   (fill_ring),
        .info_offset (fill_offset),
        .info_seq    (fill_seq),
        .info_two    (fill_two),
        .info_cin    (fill_cin),
        .info_flush  (fill_flush),
        .info_close  (fill_close),
        .unfilled    (slot_reading),
        .wr_en       (buf_wr_en),
        .wr_addr     (buf_wr_addr),
        .wr_data     (buf_wr_data),
        .status_we   (status_we),
        .status_slot (status_slot),
        .status_fail (status_fail),
        .status_drop (status_drop),
        .done_ptr    (done_ptr),
        .fifo_count  (fifo_count),
        .bubble      (bubble),
        .fail        (fail),
        .fail_seq    (fail_seq)
    );

    // packet buffer, eight slots of sixteen words
    wire         buf_rd_en;
    wire [6:0]   buf_rd_addr;
    wire [127:0] buf_rd_data;

    hia_sram_128x64 u_buf_lo (
        .clk     (clk),
        .rd_en   (buf_rd_en),
        .rd_addr (buf_rd_addr),
        .rd_data (buf_rd_data[63:0]),
        .wr_en   (buf_wr_en),
        .wr_addr (buf_wr_addr),
        .wr_data (buf_wr_data[63:0]),
        .wr_mask ({64{1'b1}})
    );

    hia_sram_128x64 u_buf_hi (
        .clk     (clk),
        .rd_en   (buf_rd_en),
        .rd_addr (buf_rd_addr),
        .rd_data (buf_rd_data[127:64]),
        .wr_en   (buf_wr_en),
        .wr_addr (buf_wr_addr),
        .wr_data (buf_wr_data[127:64]),
        .wr_mask ({64{1'b1}})
    );

    // send side
    wire [RINGS-1:0] send_busy;

    hia_tx_send #(.RINGS(RINGS)) u_send (
        .clk                 (clk),
        .rst                 (rst),
        .run                 (run),
        .done_ptr            (done_ptr),
        .status_we           (status_we),
        .status_slot         (status_slot),
        .status_fail         (status_fail),
        .status_drop         (status_drop),
        .info_slot           (send_slot),
        .info_ring           (send_ring),
        .info_seq            (send_seq),
        .info_index          (send_index),
        .info_len            (send_len),
        .info_wlast          (send_wlast),
        .info_last           (send_last),
        .info_irq            (send_irq),
        .info_pdf            (send_pdf),
        .info_hopid          (send_hopid),
        .info_eof            (send_eof),
        .info_close          (send_close),
        .info_fail           (send_fail),
        .info_drop           (send_drop),
        .free                (free),
        .free_slot           (free_slot),
        .rd_en               (buf_rd_en),
        .rd_addr             (buf_rd_addr),
        .rd_data             (buf_rd_data),
        .credit_restore      (credit_restore),
        .credit_restore_ring (credit_restore_ring),
        .open_we             (open_we),
        .open_ring           (open_ring),
        .open_value          (open_value),
        .wb_valid            (wb_valid),
        .wb_ready            (wb_ready),
        .wb_ring             (wb_ring),
        .wb_status           (wb_status),
        .wb_irq              (wb_irq),
        .check_ring          (check_ring),
        .check_seq           (check_seq),
        .check_open          (check_open),
        .plan_open           (plan_open),
        .plan_ring           (alloc_ring),
        .plan_seq            (alloc_seq),
        .sw_valid            (sw_valid),
        .sw_ready            (sw_ready),
        .sw_data             (sw_data),
        .sw_last             (sw_last),
        .busy                (send_busy)
    );

    reg [RINGS-1:0] busy_q;

    always @(posedge clk)
        if (rst)
            busy_q <= {RINGS{1'b0}};
        else
            busy_q <= plan_busy | slot_busy | send_busy;

    assign busy = busy_q;

endmodule
