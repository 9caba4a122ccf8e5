module hia_ring_mgr_ring #(
    parameter [4:0] VECTOR_RESET = 5'd0
) (
    input             clk,
    input             rst,
    input             test_en,
    input             cfg_we,
    input      [53:0] cfg_bus,
    input             start_we,
    input             pending_clear,
    input             wb_ptr_we,
    input      [15:0] wb_ptr_next,
    input             done_valid,
    input             done_ok,
    input             done_irq,
    input      [15:0] done_head,
    input             fetch_err,
    input             tick,
    input             busy,
    output reg [53:0] cfg,
    output reg [15:0] head,
    output reg [15:0] wb_ptr,
    output reg        pending,
    output reg        error,
    output reg        idle,
    output reg        start,
    output            run
);

    wire       enable  = cfg[0];
    wire [7:0] timeout = cfg[33:26];

    // configuration bank
    wire bank_clk;

    hia_clock_gate u_bank_gate (
        .clk     (clk),
        .en      (rst | cfg_we),
        .test_en (test_en),
        .gclk    (bank_clk)
    );

    // the bank is written whole from the shared bus, which is forced to zero while rst is high, so only
    // the vector needs a reset value of its own
    always @(posedge bank_clk) begin
        cfg[53:7] <= cfg_bus[53:7];
        cfg[6:2]  <= rst ? VECTOR_RESET : cfg_bus[6:2];
        cfg[1:0]  <= cfg_bus[1:0];
    end

    always @(posedge clk)
        start <= ~rst & start_we;

    assign run = enable & ~error;

    // writeback pointer and head
    reg head_hold;

    always @(posedge clk)
        if (rst || start_we)
            wb_ptr <= 16'd0;
        else if (wb_ptr_we)
            wb_ptr <= wb_ptr_next;

    always @(posedge clk)
        if (rst || start_we)
            head <= 16'd0;
        else if (done_valid && done_ok && !head_hold)
            head <= done_head;

    // errors stop the ring, and a failed writeback also holds HEAD
    wire done_failed = done_valid & ~done_ok;

    always @(posedge clk)
        if (rst || start_we) begin
            error     <= 1'b0;
            head_hold <= 1'b0;
        end else begin
            if ((fetch_err && enable) || done_failed)
                error <= 1'b1;
            if (done_failed)
                head_hold <= 1'b1;
        end

    // interrupt pending and moderation timer
    reg       timer_run;
    reg [7:0] timer;
    reg       timer_fire;

    wire pending_set = (fetch_err & enable) | (done_valid & (~done_ok | done_irq)) | timer_fire;

    always @(posedge clk)
        if (rst || start_we) begin
            pending    <= 1'b0;
            timer_run  <= 1'b0;
            timer      <= 8'd0;
            timer_fire <= 1'b0;
        end else begin
            pending    <= (pending & ~pending_clear) | pending_set;
            timer_fire <= timer_run & ~pending_set & (timer >= timeout);
            if (pending || pending_set || timeout == 8'd0) begin
                timer_run <= 1'b0;
                timer     <= 8'd0;
            end else if (done_valid && !timer_run) begin
                timer_run <= 1'b1;
                timer     <= 8'd0;
            end else if (timer_run && tick) begin
                timer <= timer + 8'd1;
            end
        end

    // idle once disabled and quiet for a few cycles, so that busy flags of the units that follow run
    // by a register or two are seen before IDLE rises
    reg       busy_q;
    reg [1:0] settle;

    always @(posedge clk)
        if (rst) begin
            busy_q <= 1'b0;
            settle <= 2'd0;
            idle   <= 1'b1;
        end else begin
            busy_q <= busy;
            if (enable || busy_q)
                settle <= 2'd3;
            else if (settle != 2'd0)
                settle <= settle - 2'd1;
            idle <= ~enable & ~busy_q & (settle == 2'd0);
        end

endmodule
