module hia_ring_mgr #(
    parameter RINGS = 16
) (
    input  clk,
    input  rst,
    input  test_en,
    input  reg_req_valid,
    input  reg_req_write,
    input  [11:0] reg_req_addr,
    input  [31:0] reg_req_wdata,
    input  [3:0] reg_req_strb,
    output reg_rsp_valid,
    output [31:0] reg_rsp_rdata,
    output reg_rsp_err,
    output [RINGS-1:0] tx_run,
    output [RINGS-1:0] rx_run,
    output [RINGS-1:0] tx_start,
    output [RINGS-1:0] rx_start,
    output reg [RINGS-1:0] rx_grant,
    output [RINGS*16-1:0] tx_tail,
    output [RINGS*16-1:0] rx_tail,
    output [RINGS*4-1:0] tx_size,
    output [RINGS*4-1:0] rx_size,
    output [RINGS*11-1:0] tx_hopid,
    output [RINGS*4-1:0] tx_sof_pdf,
    output [RINGS*4-1:0] tx_eof_pdf,
    output [RINGS*11-1:0] rx_hopid,
    output [RINGS*4-1:0] rx_eof_pdf,
    input  sw_tx_crd_valid,
    input  [10:0] sw_tx_crd_hopid,
    output [RINGS-1:0] tx_credit_avail,
    input  tx_credit_take,
    input  [3:0] tx_credit_take_ring,
    input  tx_credit_restore,
    input  [3:0] tx_credit_restore_ring,
    input  tx_open_we,
    input  [3:0] tx_open_ring,
    input  tx_open_value,
    input  [3:0] tx_query_ring,
    output tx_query_open,
    input  base_req,
    input  [4:0] base_sel,
    output base_gnt,
    output base_valid,
    output [41:0] base_addr,
    input  fetch_err_valid,
    input  [4:0] fetch_err_sel,
    input  tx_wb_valid,
    output tx_wb_ready,
    input  [3:0] tx_wb_ring,
    input  [31:0] tx_wb_status,
    input  tx_wb_irq,
    input  rx_wb_valid,
    output rx_wb_ready,
    input  [3:0] rx_wb_ring,
    input  [31:0] rx_wb_status,
    input  rx_wb_irq,
    output wb_aw_valid,
    input  wb_aw_ready,
    output [47:0] wb_aw_addr,
    output wb_w_valid,
    input  wb_w_ready,
    output [31:0] wb_w_status,
    input  wb_b_valid,
    input  [1:0] wb_b_resp,
    input  [RINGS-1:0] tx_busy,
    input  [RINGS-1:0] rx_busy,
    input  [2*RINGS-1:0] pf_busy,
    input  rx_discard,
    input  rx_overrun,
    output [31:0] irq
);

    // per-ring vectors have 32 entries indexed by {dir, ring}, and the entries of rings from RINGS up
    // are tied to zero
    wire [32*54-1:0] cfg_all;
    wire [32*16-1:0] head_all;
    wire [32*16-1:0] wb_ptr_all;
    wire [31:0]      pending_all;
    wire [31:0]      error_all;
    wire [31:0]      idle_all;
    wire [31:0]      start_all;
    wire [31:0]      run_all;
    wire [31:0]      busy_all;
    wire [31:0]      irq_en_all;

    // register file
    wire        cfg_we;
    wire        start_we;
    wire        pending_clear;
    wire [4:0]  cfg_sel;
    wire [53:0] cfg_bus;
    wire        discard_clear;
    wire        overrun_clear;
    wire        credit_drop_clear;
    wire        reg_rd_en;
    wire [4:0]  reg_rd_addr;
    wire        reg_wr_en;
    wire [4:0]  reg_wr_addr;
    wire [45:0] reg_wr_data;
    wire [45:0] reg_wr_mask;
    wire [45:0] mem_rd_data;
    wire [15:0] discard_count;
    wire [15:0] overrun_count;
    wire [15:0] credit_drop_count;
    wire [32*73-1:0] state_all;
    wire [4:0]       state_sel;
    wire [7:0]       credit_read;
    wire [31:0]      enable_all;
    wire [32*11-1:0] hopid_all;

    wire                hop_look;
    wire                hop_look_rx;
    wire [10:0]         hop_look_id;
    wire                hop_known;
    wire                hop_room;
    // a record for each ring's HopID and one more in each direction, so that a ring can still move to a
    // new HopID once every ring has held one
    localparam RECORDS = RINGS + 1;
    localparam INDEX   = RECORDS > 16 ? 5 : 4;

    wire [INDEX-1:0]      hop_record;
    wire                  hop_fresh;
    wire [RECORDS-1:0]    tx_rec_valid;
    wire [RECORDS*11-1:0] tx_rec_hopid;

    hia_ring_mgr_regs #(.RINGS(RINGS)) u_regs (
        .clk                  (clk),
        .rst                  (rst),
        .reg_req_valid        (reg_req_valid),
        .reg_req_write        (reg_req_write),
        .reg_req_addr         (reg_req_addr),
        .reg_req_wdata        (reg_req_wdata),
        .reg_req_strb         (reg_req_strb),
        .reg_rsp_valid        (reg_rsp_valid),
        .reg_rsp_rdata        (reg_rsp_rdata),
        .reg_rsp_err          (reg_rsp_err),
        .ring_state           (state_all),
        .ring_sel             (state_sel),
        .ring_credit          (credit_read),
        .ring_enable          (enable_all),
        .ring_hopid           (hopid_all),
        .hop_look             (hop_look),
        .hop_look_rx          (hop_look_rx),
        .hop_look_id          (hop_look_id),
        .hop_known            (hop_known),
        .hop_room             (hop_room),
        .rx_discard_count     (discard_count),
        .rx_overrun_count     (overrun_count),
        .tx_credit_drop_count (credit_drop_count),
        .irq_wires            (irq),
        .mem_rd_en            (reg_rd_en),
        .mem_rd_addr          (reg_rd_addr),
        .mem_rd_data          (mem_rd_data),
        .mem_wr_en            (reg_wr_en),
        .mem_wr_addr          (reg_wr_addr),
        .mem_wr_data          (reg_wr_data),
        .mem_wr_mask          (reg_wr_mask),
        .cfg_we               (cfg_we),
        .start_we             (start_we),
        .pending_clear        (pending_clear),
        .cfg_sel              (cfg_sel),
        .cfg_bus              (cfg_bus),
        .discard_clear        (discard_clear),
        .overrun_clear        (overrun_clear),
        .credit_drop_clear    (credit_drop_clear)
    );

    // writeback engine
    wire        wb_rd_req;
    wire [4:0]  wb_rd_addr;
    wire        wb_rd_gnt;
    wire        ptr_we;
    wire [4:0]  ptr_sel;
    wire [15:0] ptr_next;
    wire        done_valid;
    wire [4:0]  done_sel;
    wire        done_ok;
    wire        done_irq;
    wire [15:0] done_head;
    wire [31:0] wb_busy;
    wire [32*20-1:0] wb_ptr_src;
    wire [32*20-1:0] head_src;

    hia_ring_mgr_wb u_wb (
        .clk          (clk),
        .rst          (rst),
        .tx_wb_valid  (tx_wb_valid),
        .tx_wb_ready  (tx_wb_ready),
        .tx_wb_ring   (tx_wb_ring),
        .tx_wb_status (tx_wb_status),
        .tx_wb_irq    (tx_wb_irq),
        .rx_wb_valid  (rx_wb_valid),
        .rx_wb_ready  (rx_wb_ready),
        .rx_wb_ring   (rx_wb_ring),
        .rx_wb_status (rx_wb_status),
        .rx_wb_irq    (rx_wb_irq),
        .ring_run     (run_all),
        .ring_wb_ptr  (wb_ptr_src),
        .ring_head    (head_src),
        .mem_rd_req   (wb_rd_req),
        .mem_rd_addr  (wb_rd_addr),
        .mem_rd_gnt   (wb_rd_gnt),
        .mem_rd_base  (mem_rd_data[45:4]),
        .ptr_we       (ptr_we),
        .ptr_sel      (ptr_sel),
        .ptr_next     (ptr_next),
        .done_valid   (done_valid),
        .done_sel     (done_sel),
        .done_ok      (done_ok),
        .done_irq     (done_irq),
        .done_head    (done_head),
        .wb_aw_valid  (wb_aw_valid),
        .wb_aw_ready  (wb_aw_ready),
        .wb_aw_addr   (wb_aw_addr),
        .wb_w_valid   (wb_w_valid),
        .wb_w_ready   (wb_w_ready),
        .wb_w_status  (wb_w_status),
        .wb_b_valid   (wb_b_valid),
        .wb_b_resp    (wb_b_resp),
        .busy         (wb_busy)
    );

    // base memory: an APB write takes the whole cycle, then APB reads, then the prefetcher and the
    // writeback engine in turn
    reg pf_turn;
    reg base_pending;
    reg base_valid_q;

    wire mem_free  = ~reg_wr_en & ~reg_rd_en;
    wire pf_gnt    = mem_free & base_req & (~wb_rd_req | pf_turn);
    wire wb_gnt    = mem_free & wb_rd_req & (~base_req | ~pf_turn);
    wire mem_rd_en = reg_rd_en | pf_gnt | wb_gnt;

    wire [4:0] mem_rd_addr = reg_rd_en ? reg_rd_addr : pf_gnt ? base_sel : wb_rd_addr;

    always @(posedge clk)
        if (rst) begin
            pf_turn      <= 1'b0;
            base_pending <= 1'b0;
            base_valid_q <= 1'b0;
        end else begin
            if (pf_gnt)
                pf_turn <= 1'b0;
            else if (wb_gnt)
                pf_turn <= 1'b1;
            base_pending <= pf_gnt;
            base_valid_q <= base_pending;
        end

    assign base_gnt   = pf_gnt;
    assign base_valid = base_valid_q;
    assign base_addr  = mem_rd_data[45:4];
    assign wb_rd_gnt  = wb_gnt;

    hia_sram_32x46 u_base_mem (
        .clk     (clk),
        .rd_en   (mem_rd_en),
        .rd_addr (mem_rd_addr),
        .rd_data (mem_rd_data),
        .wr_en   (reg_wr_en),
        .wr_addr (reg_wr_addr),
        .wr_data (reg_wr_data),
        .wr_mask (reg_wr_mask)
    );

    // moderation prescaler
    reg [5:0] prescale;
    reg       tick;

    always @(posedge clk)
        if (rst) begin
            prescale <= 6'd0;
            tick     <= 1'b0;
        end else begin
            prescale <= prescale + 6'd1;
            tick     <= &prescale;
        end

    // HopID records of both directions
    hia_ring_mgr_hops #(.RECORDS(RECORDS), .INDEX(INDEX)) u_hops (
        .clk        (clk),
        .rst        (rst),
        .test_en    (test_en),
        .look       (hop_look),
        .look_rx    (hop_look_rx),
        .look_hopid (hop_look_id),
        .known      (hop_known),
        .room       (hop_room),
        .make       (start_we),
        .record     (hop_record),
        .fresh      (hop_fresh),
        .tx_valid   (tx_rec_valid),
        .tx_hopid   (tx_rec_hopid)
    );

    // a receive enable that made its HopID's record grants one credit
    always @(posedge clk)
        if (rst)
            rx_grant <= {RINGS{1'b0}};
        else
            rx_grant <= rx_start & {RINGS{hop_fresh}};

    // transmit credit records
    wire             credit_drop;
    wire [RINGS-1:0] tx_start_we;

    hia_ring_mgr_credit #(.RINGS(RINGS), .RECORDS(RECORDS), .INDEX(INDEX)) u_credit (
        .clk          (clk),
        .rst          (rst),
        .start        (tx_start_we),
        .start_record (hop_record),
        .rec_valid    (tx_rec_valid),
        .rec_hopid    (tx_rec_hopid),
        .crd_valid    (sw_tx_crd_valid),
        .crd_hopid    (sw_tx_crd_hopid),
        .take         (tx_credit_take),
        .take_ring    (tx_credit_take_ring),
        .restore      (tx_credit_restore),
        .restore_ring (tx_credit_restore_ring),
        .open_we      (tx_open_we),
        .open_ring    (tx_open_ring),
        .open_value   (tx_open_value),
        .query_ring   (tx_query_ring),
        .query_open   (tx_query_open),
        .read_tx      (~state_sel[4]),
        .read_ring    (state_sel[3:0]),
        .read_credit  (credit_read),
        .avail        (tx_credit_avail),
        .drop         (credit_drop)
    );

    // global counters
    reg discard_event;
    reg overrun_event;

    always @(posedge clk)
        if (rst) begin
            discard_event <= 1'b0;
            overrun_event <= 1'b0;
        end else begin
            discard_event <= rx_discard;
            overrun_event <= rx_overrun;
        end

    hia_ring_mgr_counter u_discard_count (
        .clk   (clk),
        .rst   (rst),
        .clear (discard_clear),
        .add   (discard_event),
        .count (discard_count)
    );

    hia_ring_mgr_counter u_overrun_count (
        .clk   (clk),
        .rst   (rst),
        .clear (overrun_clear),
        .add   (overrun_event),
        .count (overrun_count)
    );

    hia_ring_mgr_counter u_credit_drop_count (
        .clk   (clk),
        .rst   (rst),
        .clear (credit_drop_clear),
        .add   (credit_drop),
        .count (credit_drop_count)
    );

    // per-ring state
    wire [31:0] cfg_hit   = 32'd1 << cfg_sel;
    wire [31:0] ptr_hit   = 32'd1 << ptr_sel;
    wire [31:0] done_hit  = 32'd1 << done_sel;
    wire [31:0] fetch_hit = 32'd1 << fetch_err_sel;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : ring
            if (i % 16 < RINGS) begin : slot
                hia_ring_mgr_ring #(
                    .VECTOR_RESET (i)
                ) u_ring (
                    .clk            (clk),
                    .rst            (rst),
                    .test_en        (test_en),
                    .cfg_we         (cfg_we & cfg_hit[i]),
                    .cfg_bus        (cfg_bus),
                    .start_we       (start_we & cfg_hit[i]),
                    .pending_clear  (pending_clear & cfg_hit[i]),
                    .wb_ptr_we      (ptr_we & ptr_hit[i]),
                    .wb_ptr_next    (ptr_next),
                    .done_valid     (done_valid & done_hit[i]),
                    .done_ok        (done_ok),
                    .done_irq       (done_irq),
                    .done_head      (done_head),
                    .fetch_err      (fetch_err_valid & fetch_hit[i]),
                    .tick           (tick),
                    .busy           (busy_all[i]),
                    .cfg            (cfg_all[i*54 +: 54]),
                    .head           (head_all[i*16 +: 16]),
                    .wb_ptr         (wb_ptr_all[i*16 +: 16]),
                    .pending        (pending_all[i]),
                    .error          (error_all[i]),
                    .idle           (idle_all[i]),
                    .start          (start_all[i]),
                    .run            (run_all[i])
                );

                if (i < 16) begin : tx_busy_sum
                    assign busy_all[i] = tx_busy[i] | pf_busy[i] | wb_busy[i];
                end else begin : rx_busy_sum
                    assign busy_all[i] = rx_busy[i - 16] | pf_busy[RINGS + i - 16] | wb_busy[i];
                end
            end else begin : absent
                assign cfg_all[i*54 +: 54]  = 54'd0;
                assign head_all[i*16 +: 16] = 16'd0;
                assign wb_ptr_all[i*16 +: 16] = 16'd0;
                assign pending_all[i]       = 1'b0;
                assign error_all[i]         = 1'b0;
                assign idle_all[i]          = 1'b1;
                assign start_all[i]         = 1'b0;
                assign run_all[i]           = 1'b0;
                assign busy_all[i]          = 1'b0;
            end

            // views for the requesters
            wire [53:0] cfg = cfg_all[i*54 +: 54];

            assign state_all[i*73 +: 73] = {error_all[i], idle_all[i], pending_all[i], head_all[i*16 +: 16], cfg};
            assign enable_all[i]         = cfg[0];
            assign irq_en_all[i]         = cfg[1];
            assign hopid_all[i*11 +: 11] = cfg[17:7];
            assign wb_ptr_src[i*20 +: 20] = {cfg[37:34], wb_ptr_all[i*16 +: 16]};
            assign head_src[i*20 +: 20]   = {cfg[37:34], head_all[i*16 +: 16]};
        end
    endgenerate

    // interrupt wires
    wire [31:0] active = pending_all & irq_en_all;
    reg  [31:0] irq_q;
    wire [31:0] irq_next;

    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : wire_or
            localparam [4:0] VECTOR = w;
            wire [31:0] hit;
            for (i = 0; i < 32; i = i + 1) begin : ring_hit
                assign hit[i] = active[i] & (cfg_all[i*54 + 2 +: 5] == VECTOR);
            end
            assign irq_next[w] = |hit;
        end
    endgenerate

    always @(posedge clk)
        if (rst)
            irq_q <= 32'd0;
        else
            irq_q <= irq_next;

    assign irq = irq_q;

    // ports to the units
    genvar r;
    generate
        for (r = 0; r < RINGS; r = r + 1) begin : ports
            assign tx_run[r]            = run_all[r];
            assign rx_run[r]            = run_all[16 + r];
            assign tx_start[r]          = start_all[r];
            assign rx_start[r]          = start_all[16 + r];
            assign tx_tail[r*16 +: 16]  = cfg_all[r*54 + 38 +: 16];
            assign rx_tail[r*16 +: 16]  = cfg_all[(16 + r)*54 + 38 +: 16];
            assign tx_size[r*4 +: 4]    = cfg_all[r*54 + 34 +: 4];
            assign rx_size[r*4 +: 4]    = cfg_all[(16 + r)*54 + 34 +: 4];
            assign tx_hopid[r*11 +: 11] = cfg_all[r*54 + 7 +: 11];
            assign tx_sof_pdf[r*4 +: 4] = cfg_all[r*54 + 18 +: 4];
            assign tx_eof_pdf[r*4 +: 4] = cfg_all[r*54 + 22 +: 4];
            assign tx_start_we[r]       = start_we & cfg_hit[r];
            assign rx_hopid[r*11 +: 11] = cfg_all[(16 + r)*54 + 7 +: 11];
            assign rx_eof_pdf[r*4 +: 4] = cfg_all[(16 + r)*54 + 22 +: 4];
        end
    endgenerate

endmodule
