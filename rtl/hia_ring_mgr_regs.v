module hia_ring_mgr_regs #(
    parameter RINGS = 16
) (
    input                  clk,
    input                  rst,
    input                  reg_req_valid,
    input                  reg_req_write,
    input      [11:0]      reg_req_addr,
    input      [31:0]      reg_req_wdata,
    input      [3:0]       reg_req_strb,
    output reg             reg_rsp_valid,
    output reg [31:0]      reg_rsp_rdata,
    output reg             reg_rsp_err,
    input      [32*73-1:0] ring_state,
    output     [4:0]       ring_sel,
    input      [7:0]       ring_credit,
    input      [31:0]      ring_enable,
    input      [32*11-1:0] ring_hopid,
    output                 hop_look,
    output                 hop_look_rx,
    output     [10:0]      hop_look_id,
    input                  hop_known,
    input                  hop_room,
    input      [15:0]      rx_discard_count,
    input      [15:0]      rx_overrun_count,
    input      [15:0]      tx_credit_drop_count,
    input      [31:0]      irq_wires,
    output                 mem_rd_en,
    output     [4:0]       mem_rd_addr,
    input      [45:0]      mem_rd_data,
    output reg             mem_wr_en,
    output reg [4:0]       mem_wr_addr,
    output reg [45:0]      mem_wr_data,
    output reg [45:0]      mem_wr_mask,
    output reg             cfg_we,
    output reg             start_we,
    output reg             pending_clear,
    output reg [4:0]       cfg_sel,
    output     [53:0]      cfg_bus,
    output reg             discard_clear,
    output reg             overrun_clear,
    output reg             credit_drop_clear
);

    localparam [31:0] ID_VALUE   = 32'h48494101;
    localparam [4:0]  RING_COUNT = RINGS;

    localparam [2:0] BASE_LO = 3'd0;
    localparam [2:0] BASE_HI = 3'd1;
    localparam [2:0] CTRL    = 3'd2;
    localparam [2:0] HOP     = 3'd3;
    localparam [2:0] TAIL    = 3'd4;
    localparam [2:0] HEAD    = 3'd5;
    localparam [2:0] STATUS  = 3'd6;
    localparam [2:0] MOD     = 3'd7;

    localparam [2:0] ID          = 3'd0;
    localparam [2:0] CONFIG      = 3'd1;
    localparam [2:0] RX_DISCARD  = 3'd2;
    localparam [2:0] RX_OVERRUN  = 3'd3;
    localparam [2:0] TX_CRD_DROP = 3'd4;
    localparam [2:0] IRQ_WIRES   = 3'd5;

    // request capture, then one step a cycle
    reg        write;
    reg [11:2] addr;
    reg [31:0] wdata;
    reg [3:0]  strb;
    reg [3:0]  step;

    always @(posedge clk)
        if (reg_req_valid) begin
            write <= reg_req_write;
            addr  <= reg_req_addr[11:2];
            wdata <= reg_req_wdata;
            strb  <= reg_req_strb;
        end

    always @(posedge clk)
        if (rst)
            step <= 4'd0;
        else
            step <= {step[2:0], reg_req_valid};

    always @(posedge clk)
        if (reg_req_valid && !rst)
            assert (step == 4'd0);

    // address decode
    wire       ring_area   = addr[11:10] == 2'b00;
    wire       global_area = addr[11:10] == 2'b01 && addr[9:5] == 5'd0;
    wire       ring_exists = {1'b0, addr[8:5]} < RING_COUNT;
    wire [4:0] sel         = addr[9:5];
    wire [2:0] offset      = addr[4:2];

    // step 0: ring mux first level, memory read for BASE_LO and BASE_HI
    wire [72:0] ring_now;

    hia_ring_mgr_mux #(.WIDTH(73)) u_state_mux (
        .clk  (clk),
        .sel  (sel),
        .data (ring_state),
        .q    (ring_now)
    );

    // decoded from the request itself so that the memory pins see a register
    reg base_read;

    always @(posedge clk)
        if (rst)
            base_read <= 1'b0;
        else
            base_read <= reg_req_valid & ~reg_req_write & (reg_req_addr[11:10] == 2'b00) &
                         ({1'b0, reg_req_addr[8:5]} < RING_COUNT) & (reg_req_addr[4:3] == 2'b00);

    assign ring_sel    = sel;
    assign mem_rd_en   = base_read;
    assign mem_rd_addr = sel;

    // step 1: ring fields
    reg [80:0] cur;

    always @(posedge clk)
        if (step[1])
            cur <= {ring_credit, ring_now};

    wire        cur_enable  = cur[0];
    wire        cur_irq_en  = cur[1];
    wire [4:0]  cur_vector  = cur[6:2];
    wire [10:0] cur_hopid   = cur[17:7];
    wire [3:0]  cur_sof     = cur[21:18];
    wire [3:0]  cur_eof     = cur[25:22];
    wire [7:0]  cur_timeout = cur[33:26];
    wire [3:0]  cur_size    = cur[37:34];
    wire [15:0] cur_tail    = cur[53:38];
    wire [15:0] cur_head    = cur[69:54];
    wire        cur_pending = cur[70];
    wire        cur_idle    = cur[71];
    wire        cur_error   = cur[72];
    wire [7:0]  cur_credit  = cur[80:73];

    // step 2: checks, read word and new configuration
    wire [31:0] ctrl_word = {19'd0, cur_vector, 6'd0, cur_irq_en, cur_enable};
    wire [31:0] hop_word  = {8'd0, cur_eof, cur_sof, 5'd0, cur_hopid};
    wire [31:0] tail_word = {16'd0, cur_tail};
    wire [31:0] mod_word  = {24'd0, cur_timeout};

    // written fields, merged by byte strobe
    wire        enable_new  = strb[0] ? wdata[0] : cur_enable;
    wire        irq_en_new  = strb[0] ? wdata[1] : cur_irq_en;
    wire [4:0]  vector_new  = strb[1] ? wdata[12:8] : cur_vector;
    wire [10:0] hopid_new   = {strb[1] ? wdata[10:8] : cur_hopid[10:8], strb[0] ? wdata[7:0] : cur_hopid[7:0]};
    wire [3:0]  sof_new     = strb[2] ? wdata[19:16] : cur_sof;
    wire [3:0]  eof_new     = strb[2] ? wdata[23:20] : cur_eof;
    wire [15:0] tail_new    = {strb[1] ? wdata[15:8] : cur_tail[15:8], strb[0] ? wdata[7:0] : cur_tail[7:0]};
    wire [7:0]  timeout_new = strb[0] ? wdata[7:0] : cur_timeout;
    wire [3:0]  size_new    = strb[2] ? wdata[19:16] : cur_size;

    wire enabling     = ~cur_enable & enable_new;
    wire tail_too_big = |(tail_new & ~ring_mask(cur_size));

    reg [31:0] ring_word;
    reg [31:0] global_word;

    always @(*)
        case (offset)
            BASE_LO: ring_word = {mem_rd_data[29:4], 6'd0};
            BASE_HI: ring_word = {12'd0, mem_rd_data[3:0], mem_rd_data[45:30]};
            CTRL:    ring_word = ctrl_word;
            HOP:     ring_word = hop_word;
            TAIL:    ring_word = tail_word;
            HEAD:    ring_word = {16'd0, cur_head};
            STATUS:  ring_word = {16'd0, cur_credit, 5'd0, cur_error, cur_idle, cur_pending};
            default: ring_word = mod_word;
        endcase

    always @(*)
        case (offset)
            ID:          global_word = ID_VALUE;
            CONFIG:      global_word = {27'd0, RING_COUNT};
            RX_DISCARD:  global_word = {16'd0, rx_discard_count};
            RX_OVERRUN:  global_word = {16'd0, rx_overrun_count};
            TX_CRD_DROP: global_word = {16'd0, tx_credit_drop_count};
            IRQ_WIRES:   global_word = irq_wires;
            default:     global_word = 32'd0;
        endcase

    // refusals other than the HopID clash and full records, which need one more step
    reg refused;

    always @(*) begin
        refused = 1'b0;
        if (ring_area) begin
            if (!ring_exists)
                refused = 1'b1;
            else if (write)
                case (offset)
                    BASE_LO: refused = cur_enable;
                    BASE_HI: refused = cur_enable | (strb[2] & wdata[19:16] == 4'hF);
                    CTRL:    refused = enabling & ~cur_idle;
                    HOP:     refused = cur_enable;
                    TAIL:    refused = ~cur_enable | tail_too_big;
                    HEAD:    refused = 1'b1;
                    default: refused = 1'b0;
                endcase
        end else if (global_area) begin
            if (offset > IRQ_WIRES)
                refused = 1'b1;
            else if (write && (offset == ID || offset == CONFIG || offset == IRQ_WIRES))
                refused = 1'b1;
        end else begin
            refused = 1'b1;
        end
    end

    reg [53:0] cfg_new;

    always @(*) begin
        cfg_new = cur[53:0];
        case (offset)
            BASE_HI: cfg_new[37:34] = size_new;
            CTRL: begin
                cfg_new[0]   = enable_new;
                cfg_new[1]   = irq_en_new;
                cfg_new[6:2] = vector_new;
                if (enabling)
                    cfg_new[53:38] = 16'd0;
            end
            HOP: begin
                cfg_new[17:7]  = hopid_new;
                cfg_new[21:18] = sof_new;
                cfg_new[25:22] = eof_new;
            end
            TAIL:    cfg_new[53:38] = tail_new;
            MOD:     cfg_new[33:26] = timeout_new;
            default: cfg_new = cur[53:0];
        endcase
    end

    wire ring_write = ring_area & ring_exists & write;

    // another enabled ring of this direction with this HopID
    wire [31:0] clash_now;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : clash
            assign clash_now[i] = ring_enable[i] & (ring_hopid[i*11 +: 11] == cur_hopid) &
                                  (sel[4] == (i >= 16)) & (sel != i);
        end
    endgenerate

    // the HopID records of the ring's direction
    assign hop_look    = step[2];
    assign hop_look_rx = sel[4];
    assign hop_look_id = cur_hopid;

    reg [31:0] clash_q;
    reg        full_q;
    reg        refused_q;
    reg        check_clash_q;
    reg [31:0] word_q;
    reg [53:0] cfg_new_q;
    reg        cfg_write_q;
    reg        start_q;
    reg        clear_q;
    reg        mem_write_q;
    reg [45:0] mem_data_q;
    reg [45:0] mem_mask_q;
    reg        counter_clear_q;

    always @(posedge clk)
        if (step[2]) begin
            clash_q         <= clash_now;
            full_q          <= ~hop_known & ~hop_room;
            refused_q       <= refused;
            check_clash_q   <= ring_write & (offset == CTRL) & enabling;
            word_q          <= ring_area ? ring_word : global_word;
            cfg_new_q       <= cfg_new;
            cfg_write_q     <= ring_write & (offset == BASE_HI || offset == CTRL || offset == HOP ||
                                             offset == TAIL || offset == MOD);
            start_q         <= ring_write & (offset == CTRL) & enabling;
            clear_q         <= ring_write & (offset == STATUS) & strb[0] & wdata[0];
            mem_write_q     <= ring_write & (offset == BASE_LO || offset == BASE_HI);
            counter_clear_q <= global_area & write;
            if (offset == BASE_LO) begin
                mem_data_q <= {16'd0, wdata[31:6], 4'd0};
                mem_mask_q <= {16'd0, {8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {2{strb[0]}}, 4'd0};
            end else begin
                mem_data_q <= {wdata[15:0], 26'd0, wdata[19:16]};
                mem_mask_q <= {{8{strb[1]}}, {8{strb[0]}}, 26'd0, {4{strb[2]}}};
            end
        end

    // step 3: verdict, then response and writes together
    wire failed = refused_q | (check_clash_q & (|clash_q | full_q));
    wire commit = step[3] & ~failed;

    reg [53:0] cfg_bus_q;

    always @(posedge clk)
        if (rst) begin
            reg_rsp_valid     <= 1'b0;
            cfg_we            <= 1'b0;
            start_we          <= 1'b0;
            pending_clear     <= 1'b0;
            mem_wr_en         <= 1'b0;
            discard_clear     <= 1'b0;
            overrun_clear     <= 1'b0;
            credit_drop_clear <= 1'b0;
        end else begin
            reg_rsp_valid     <= step[3];
            cfg_we            <= commit & cfg_write_q;
            start_we          <= commit & start_q;
            pending_clear     <= commit & clear_q;
            mem_wr_en         <= commit & mem_write_q;
            discard_clear     <= commit & counter_clear_q & (offset == RX_DISCARD);
            overrun_clear     <= commit & counter_clear_q & (offset == RX_OVERRUN);
            credit_drop_clear <= commit & counter_clear_q & (offset == TX_CRD_DROP);
        end

    always @(posedge clk)
        if (step[3]) begin
            reg_rsp_err   <= failed;
            reg_rsp_rdata <= (failed || write) ? 32'd0 : word_q;
            cfg_sel       <= sel;
            cfg_bus_q     <= cfg_new_q;
            mem_wr_addr   <= sel;
            mem_wr_data   <= mem_data_q;
            mem_wr_mask   <= mem_mask_q;
        end

    // forced to the reset values of the banks while rst is high
    assign cfg_bus = cfg_bus_q & {54{~rst}};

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
