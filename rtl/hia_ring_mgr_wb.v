module hia_ring_mgr_wb (
    input                  clk,
    input                  rst,
    input                  tx_wb_valid,
    output                 tx_wb_ready,
    input      [3:0]       tx_wb_ring,
    input      [31:0]      tx_wb_status,
    input                  tx_wb_irq,
    input                  rx_wb_valid,
    output                 rx_wb_ready,
    input      [3:0]       rx_wb_ring,
    input      [31:0]      rx_wb_status,
    input                  rx_wb_irq,
    input      [31:0]      ring_run,
    input      [32*20-1:0] ring_wb_ptr,
    input      [32*20-1:0] ring_head,
    output                 mem_rd_req,
    output     [4:0]       mem_rd_addr,
    input                  mem_rd_gnt,
    input      [41:0]      mem_rd_base,
    output reg             ptr_we,
    output reg [4:0]       ptr_sel,
    output reg [15:0]      ptr_next,
    output reg             done_valid,
    output reg [4:0]       done_sel,
    output reg             done_ok,
    output reg             done_irq,
    output reg [15:0]      done_head,
    output reg             wb_aw_valid,
    input                  wb_aw_ready,
    output reg [47:0]      wb_aw_addr,
    output                 wb_w_valid,
    input                  wb_w_ready,
    output     [31:0]      wb_w_status,
    input                  wb_b_valid,
    input      [1:0]       wb_b_resp,
    output reg [31:0]      busy
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] CHECK  = 3'd1;
    localparam [2:0] LOOKUP = 3'd2;
    localparam [2:0] WAIT   = 3'd3;
    localparam [2:0] DATA   = 3'd4;
    localparam [2:0] ISSUE  = 3'd5;

    reg [2:0]  state;
    reg [4:0]  sel;
    reg [31:0] status;
    reg        irq;
    reg        prefer_rx;

    // request pick, alternating when both wait
    wire pick_tx = tx_wb_valid & (~rx_wb_valid | ~prefer_rx);
    wire pick_rx = rx_wb_valid & (~tx_wb_valid | prefer_rx);

    assign tx_wb_ready = (state == IDLE) & pick_tx;
    assign rx_wb_ready = (state == IDLE) & pick_rx;

    // pointer and size of the picked ring
    wire [19:0] ptr_now;

    hia_ring_mgr_mux #(.WIDTH(20)) u_ptr_mux (
        .clk  (clk),
        .sel  (sel),
        .data (ring_wb_ptr),
        .q    (ptr_now)
    );

    assign mem_rd_req  = state == LOOKUP;
    assign mem_rd_addr = sel;

    // descriptor address in two steps: base[19:6] + ptr[15:2], then the carry into base[47:20]
    reg [15:0] ptr_cur;
    reg [3:0]  size_cur;
    reg [14:0] addr_low;
    reg [27:0] addr_high;

    wire [14:0] low_sum = {1'b0, mem_rd_base[13:0]} + {1'b0, ptr_cur[15:2]};
    wire [47:0] address = {addr_high + {27'd0, addr_low[14]}, addr_low[13:0], ptr_cur[1:0], 4'd0};

    // B responses of ID 1 return in issue order
    reg [5:0]  tag [0:15];
    reg [15:0] tag_valid;
    reg [3:0]  tag_wr;
    reg [3:0]  tag_rd;

    // W beats follow AW order, so a writeback's W waits behind the receive data bursts granted before it.
    // Its status is queued, so that the engine only waits for the AW slot.
    reg [31:0] w_queue [0:3];
    reg [1:0]  w_write;
    reg [1:0]  w_read;
    reg [2:0]  w_count;

    wire issue = (state == ISSUE) & ~wb_aw_valid & (w_count != 3'd4) & ~tag_valid[tag_wr];
    wire w_take = wb_w_valid & wb_w_ready;

    always @(posedge clk)
        if (rst) begin
            state     <= IDLE;
            prefer_rx <= 1'b0;
            ptr_we    <= 1'b0;
        end else begin
            ptr_we <= 1'b0;
            case (state)
                IDLE:
                    if (pick_tx || pick_rx) begin
                        prefer_rx <= pick_tx;
                        state     <= CHECK;
                    end
                // a ring that stopped before its turn gets no writeback
                CHECK:
                    if (ring_run[sel])
                        state <= LOOKUP;
                    else
                        state <= IDLE;
                LOOKUP:
                    if (mem_rd_gnt)
                        state <= WAIT;
                WAIT:
                    state <= DATA;
                DATA: begin
                    ptr_we <= 1'b1;
                    state  <= ISSUE;
                end
                default:
                    if (issue)
                        state <= IDLE;
            endcase
        end

    always @(posedge clk) begin
        if (state == IDLE) begin
            sel    <= pick_rx ? {1'b1, rx_wb_ring} : {1'b0, tx_wb_ring};
            status <= pick_rx ? rx_wb_status : tx_wb_status;
            irq    <= pick_rx ? rx_wb_irq : tx_wb_irq;
        end
        if (state == WAIT) begin
            ptr_cur  <= ptr_now[15:0];
            size_cur <= ptr_now[19:16];
        end
        if (state == DATA) begin
            addr_low  <= low_sum;
            addr_high <= mem_rd_base[41:14];
            ptr_sel   <= sel;
            ptr_next  <= (ptr_cur + 16'd1) & ring_mask(size_cur);
        end
    end

    // AW held until taken
    always @(posedge clk)
        if (rst)
            wb_aw_valid <= 1'b0;
        else if (issue)
            wb_aw_valid <= 1'b1;
        else if (wb_aw_ready)
            wb_aw_valid <= 1'b0;

    always @(posedge clk)
        if (issue)
            wb_aw_addr <= address;

    // W status queue
    always @(posedge clk)
        if (rst) begin
            w_write <= 2'd0;
            w_read  <= 2'd0;
            w_count <= 3'd0;
        end else begin
            if (issue)
                w_write <= w_write + 2'd1;
            if (w_take)
                w_read <= w_read + 2'd1;
            w_count <= w_count + {2'd0, issue} - {2'd0, w_take};
        end

    always @(posedge clk)
        if (issue)
            w_queue[w_write] <= status;

    assign wb_w_valid  = w_count != 3'd0;
    assign wb_w_status = w_queue[w_read];

    // outstanding tags
    always @(posedge clk)
        if (rst) begin
            tag_valid <= 16'd0;
            tag_wr    <= 4'd0;
            tag_rd    <= 4'd0;
        end else begin
            if (issue) begin
                tag_valid[tag_wr] <= 1'b1;
                tag_wr            <= tag_wr + 4'd1;
            end
            if (wb_b_valid) begin
                tag_valid[tag_rd] <= 1'b0;
                tag_rd            <= tag_rd + 4'd1;
            end
        end

    always @(posedge clk)
        if (issue)
            tag[tag_wr] <= {irq, sel};

    always @(posedge clk)
        if (wb_b_valid)
            assert (tag_valid[tag_rd]);

    // B response: head and size of the ring, bypassed from the two responses ahead of it, whose head
    // writes are not yet seen through the mux
    reg        b1_valid;
    reg [4:0]  b1_sel;
    reg        b1_ok;
    reg        b1_irq;
    reg        b2_valid;
    reg [4:0]  b2_sel;
    reg        b2_ok;
    reg        b2_irq;
    reg        b2_from_done;
    reg        b2_from_late;
    reg [15:0] late_head;

    wire [19:0] head_now;

    hia_ring_mgr_mux #(.WIDTH(20)) u_head_mux (
        .clk  (clk),
        .sel  (b1_sel),
        .data (ring_head),
        .q    (head_now)
    );

    wire [15:0] head_cur = b2_from_done ? done_head : b2_from_late ? late_head : head_now[15:0];

    always @(posedge clk)
        if (rst) begin
            b1_valid   <= 1'b0;
            b2_valid   <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            b1_valid   <= wb_b_valid;
            b2_valid   <= b1_valid;
            done_valid <= b2_valid;
        end

    always @(posedge clk) begin
        b1_sel       <= tag[tag_rd][4:0];
        b1_irq       <= tag[tag_rd][5];
        b1_ok        <= ~wb_b_resp[1];
        b2_sel       <= b1_sel;
        b2_ok        <= b1_ok;
        b2_irq       <= b1_irq;
        b2_from_done <= b2_valid & b2_ok & (b2_sel == b1_sel);
        b2_from_late <= done_valid & done_ok & (done_sel == b1_sel);
        done_sel     <= b2_sel;
        done_ok      <= b2_ok;
        done_irq     <= b2_irq;
        done_head    <= (head_cur + 16'd1) & ring_mask(head_now[19:16]);
        late_head    <= done_head;
    end

    // rings with a writeback anywhere in the engine
    wire [31:0] in_flight;

    genvar k;
    genvar e;
    generate
        for (k = 0; k < 32; k = k + 1) begin : ring_busy
            wire [15:0] queued;

            for (e = 0; e < 16; e = e + 1) begin : entry
                assign queued[e] = tag_valid[e] & (tag[e][4:0] == k);
            end

            assign in_flight[k] = (|queued) | ((state != IDLE) & (sel == k)) | (b1_valid & (b1_sel == k)) |
                                  (b2_valid & (b2_sel == k)) | (done_valid & (done_sel == k));
        end
    endgenerate

    always @(posedge clk)
        if (rst)
            busy <= 32'd0;
        else
            busy <= in_flight;

    function [15:0] ring_mask;
        input [3:0] size;
        case (size)
            4'd0:    ring_mask = 16'h0003;
            4'd1:    ring_mask = 16'h0007;
            4'd2:    ring_mask = 16'h000F;
            4'd3:    ring_mask = 16'h001F;
            4'd4:    ring_mask = 16'h003F;
            4'd5:    ring_mask = 16'h007F;
            4'd6:    ring_mask = 16'h00FF;
            4'd7:    ring_mask = 16'h01FF;
            4'd8:    ring_mask = 16'h03FF;
            4'd9:    ring_mask = 16'h07FF;
            4'd10:   ring_mask = 16'h0FFF;
            4'd11:   ring_mask = 16'h1FFF;
            4'd12:   ring_mask = 16'h3FFF;
            4'd13:   ring_mask = 16'h7FFF;
            default: ring_mask = 16'hFFFF;
        endcase
    endfunction

endmodule
