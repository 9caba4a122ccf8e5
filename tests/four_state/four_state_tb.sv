`timescale 1ns/1ps

module four_state_tb;

    localparam int IDLE_CYCLES = 400;
    localparam int CLK_CONTROLS = 9;
    localparam int PCLK_CONTROLS = 2;

    // clocks and resets
    logic clk = 0;
    logic pclk = 0;
    logic rst_n = 0;
    logic presetn = 0;

    always begin
        #0.471 clk = 1;
        #0.472 clk = 0;
    end

    initial begin
        #1.237;
        forever #2.5 pclk = ~pclk;
    end

    // apb driver side
    logic        apb_psel = 0;
    logic        apb_penable = 0;
    logic [11:0] apb_paddr = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    wire axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready;
    wire sw_tx_valid, sw_rx_ready, sw_rx_crd_valid;
    wire [31:0] irq;

    hia dut (
        .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(17'd0), .scan_out(),
        .axi_awid(), .axi_awaddr(), .axi_awlen(), .axi_awsize(), .axi_awburst(), .axi_awlock(),
        .axi_awcache(), .axi_awprot(), .axi_awqos(), .axi_awvalid(axi_awvalid), .axi_awready(1'b1),
        .axi_wdata(), .axi_wstrb(), .axi_wlast(), .axi_wvalid(axi_wvalid), .axi_wready(1'b1),
        .axi_bid(4'd0), .axi_bresp(2'd0), .axi_bvalid(1'b0), .axi_bready(axi_bready),
        .axi_arid(), .axi_araddr(), .axi_arlen(), .axi_arsize(), .axi_arburst(), .axi_arlock(),
        .axi_arcache(), .axi_arprot(), .axi_arqos(), .axi_arvalid(axi_arvalid), .axi_arready(1'b1),
        .axi_rid(4'd0), .axi_rdata(128'd0), .axi_rresp(2'd0), .axi_rlast(1'b0), .axi_rvalid(1'b0),
        .axi_rready(axi_rready),
        .sw_tx_valid(sw_tx_valid), .sw_tx_ready(1'b1), .sw_tx_data(), .sw_tx_last(),
        .sw_tx_crd_valid(1'b0), .sw_tx_crd_hopid(11'd0),
        .sw_rx_valid(1'b0), .sw_rx_ready(sw_rx_ready), .sw_rx_data(128'd0), .sw_rx_last(1'b0),
        .sw_rx_crd_valid(sw_rx_crd_valid), .sw_rx_crd_hopid(),
        .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(1'b0), .apb_paddr(apb_paddr),
        .apb_pwdata(32'd0), .apb_pstrb(4'd0), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .irq(irq)
    );

    // control outputs
    string control_name [CLK_CONTROLS + PCLK_CONTROLS] = '{
        "axi_awvalid", "axi_wvalid", "axi_arvalid", "axi_bready", "axi_rready",
        "sw_tx_valid", "sw_rx_ready", "sw_rx_crd_valid", "irq", "apb_pready", "apb_pslverr"};
    wire [CLK_CONTROLS-1:0] clk_control_unknown = {
        $isunknown(irq), $isunknown(sw_rx_crd_valid), $isunknown(sw_rx_ready), $isunknown(sw_tx_valid),
        $isunknown(axi_rready), $isunknown(axi_bready), $isunknown(axi_arvalid), $isunknown(axi_wvalid),
        $isunknown(axi_awvalid)};
    wire [PCLK_CONTROLS-1:0] pclk_control_unknown = {$isunknown(apb_pslverr), $isunknown(apb_pready)};

    int unknown_cycles [CLK_CONTROLS + PCLK_CONTROLS];
    int first_unknown [CLK_CONTROLS + PCLK_CONTROLS];
    int clk_cycle = 0;
    int pclk_cycle = 0;
    int clk_checked = 0;
    int pclk_checked = 0;
    bit checking = 0;

    initial
        for (int index = 0; index < CLK_CONTROLS + PCLK_CONTROLS; index++) begin
            unknown_cycles[index] = 0;
            first_unknown[index] = -1;
        end

    // both resets are asserted from time zero, so their synchronous part
    // has acted on every register after the second edge of each clock
    always @(negedge clk) begin
        clk_cycle++;
        if (checking && clk_cycle > 2) begin
            clk_checked++;
            for (int index = 0; index < CLK_CONTROLS; index++)
                if (clk_control_unknown[index]) begin
                    if (unknown_cycles[index] == 0)
                        first_unknown[index] = clk_cycle;
                    unknown_cycles[index]++;
                end
        end
    end

    always @(negedge pclk) begin
        pclk_cycle++;
        if (checking && pclk_cycle > 2) begin
            pclk_checked++;
            for (int index = 0; index < PCLK_CONTROLS; index++)
                if (pclk_control_unknown[index]) begin
                    if (unknown_cycles[CLK_CONTROLS + index] == 0)
                        first_unknown[CLK_CONTROLS + index] = pclk_cycle;
                    unknown_cycles[CLK_CONTROLS + index]++;
                end
        end
    end

    // reads
    int read_failures = 0;

    // the level's ring count, which CONFIG and the last receive ring's reset vector follow
    int rings = 12;
    initial void'($value$plusargs("rings=%d", rings));

    task automatic apb_read(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected);
        automatic int waits = 0;
        @(posedge pclk);
        apb_psel <= 1;
        apb_paddr <= address;
        @(posedge pclk);
        apb_penable <= 1;
        do begin
            @(negedge pclk);
            waits++;
        end while (apb_pready !== 1'b1 && waits < 200);
        if (apb_pready !== 1'b1) begin
            $display("read %03h: no PREADY after %0d pclk cycles  FAIL", address, waits);
            read_failures++;
        end else if ($isunknown({apb_prdata, apb_pslverr}) || apb_pslverr ||
                     (apb_prdata & mask) !== expected) begin
            $display("read %03h: %08h, PSLVERR %b, expected %08h under mask %08h  FAIL", address,
                     apb_prdata, apb_pslverr, expected, mask);
            read_failures++;
        end else begin
            $display("read %03h: %08h  PASS", address, apb_prdata);
        end
        @(posedge pclk);
        apb_psel <= 0;
        apb_penable <= 0;
    endtask

    initial begin
        automatic int failed = 0;
        checking = 1;

        fork
            begin
                repeat (8) @(posedge clk);
                #0.2 rst_n = 1;
            end
            begin
                repeat (3) @(posedge pclk);
                #1.1 presetn = 1;
            end
        join
        repeat (IDLE_CYCLES) @(posedge clk);

        // ID, CONFIG, STATUS of transmit ring 0, CTRL of the last receive ring, IRQ_WIRES
        apb_read(12'h400, 32'hffffffff, 32'h48494101);
        apb_read(12'h404, 32'h0000001f, rings);
        apb_read(12'h018, 32'h00000002, 32'h00000002);
        apb_read(12'h208 + 12'(32 * (rings - 1)), 32'h00001f00, (16 + rings - 1) << 8);
        apb_read(12'h414, 32'hffffffff, 32'h00000000);
        repeat (20) @(posedge clk);

        // verdict
        for (int index = 0; index < CLK_CONTROLS + PCLK_CONTROLS; index++) begin
            if (unknown_cycles[index] == 0) begin
                $display("%s  known  PASS", control_name[index]);
            end else begin
                $display("%s  unknown on %0d cycles from %s cycle %0d  FAIL", control_name[index],
                         unknown_cycles[index], index < CLK_CONTROLS ? "clk" : "pclk", first_unknown[index]);
                failed++;
            end
        end
        if (failed != 0 || read_failures != 0)
            $error("FOUR-STATE FAIL: %0d outputs unknown, %0d reads wrong", failed, read_failures);
        else
            $display("FOUR-STATE PASS: %0d clk and %0d pclk cycles checked", clk_checked, pclk_checked);
        $finish;
    end

    initial begin
        #5000;
        $fatal(1, "FOUR-STATE FAIL: time-out");
    end

endmodule
