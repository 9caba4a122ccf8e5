`timescale 1ns/1ps

module scan_shift_tb;

`include "chains.svh"

    localparam int PATTERN_BITS = 256;

    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if (CHAIN_LENGTH[chain] > longest)
                longest = CHAIN_LENGTH[chain];
        return longest;
    endfunction

    localparam int SHIFTS = longest_chain() + PATTERN_BITS;

    // shift mode, both clocks at 10 ns
    logic clk = 0;
    logic pclk = 0;
    logic [16:0] scan_in = '0;
    wire  [16:0] scan_out;

    always #5 clk = ~clk;

    initial begin
        #2.5;
        forever #5 pclk = ~pclk;
    end

    hia dut (
        .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
        .axi_awid(), .axi_awaddr(), .axi_awlen(), .axi_awsize(), .axi_awburst(), .axi_awlock(),
        .axi_awcache(), .axi_awprot(), .axi_awqos(), .axi_awvalid(), .axi_awready(1'b0),
        .axi_wdata(), .axi_wstrb(), .axi_wlast(), .axi_wvalid(), .axi_wready(1'b0),
        .axi_bid(4'd0), .axi_bresp(2'd0), .axi_bvalid(1'b0), .axi_bready(),
        .axi_arid(), .axi_araddr(), .axi_arlen(), .axi_arsize(), .axi_arburst(), .axi_arlock(),
        .axi_arcache(), .axi_arprot(), .axi_arqos(), .axi_arvalid(), .axi_arready(1'b0),
        .axi_rid(4'd0), .axi_rdata(128'd0), .axi_rresp(2'd0), .axi_rlast(1'b0), .axi_rvalid(1'b0),
        .axi_rready(),
        .sw_tx_valid(), .sw_tx_ready(1'b0), .sw_tx_data(), .sw_tx_last(),
        .sw_tx_crd_valid(1'b0), .sw_tx_crd_hopid(11'd0),
        .sw_rx_valid(1'b0), .sw_rx_ready(), .sw_rx_data(128'd0), .sw_rx_last(1'b0),
        .sw_rx_crd_valid(), .sw_rx_crd_hopid(),
        .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0),
        .apb_pwdata(32'd0), .apb_pstrb(4'd0), .apb_prdata(), .apb_pready(), .apb_pslverr(),
        .irq()
    );

    // patterns
    bit stream [CHAINS][SHIFTS];
    int unsigned seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int unsigned state = seed ^ (32'h9e3779b9 * (chain + 1));
            if (state == 0)
                state = 1;
            for (int shift = 0; shift < SHIFTS; shift++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                if (shift < 64)
                    stream[chain][shift] = (shift + chain) % 2;
                else if (shift < 128)
                    stream[chain][shift] = shift == 64 + 3 * chain;
                else
                    stream[chain][shift] = state[31];
            end
        end
        #1;
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = stream[chain][0];
    end

    // one lane a chain, on its own clock
    int compared [CHAINS];
    int early [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    int done [CHAINS];

    for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
        wire shift_clock = CHAIN_ON_PCLK[chain] ? pclk : clk;
        int shift = 0;

        initial begin
            compared[chain] = 0;
            early[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
            done[chain] = 0;
        end

        // the last cell holds X until exactly CHAIN_LENGTH shifts have passed
        always @(negedge shift_clock) if (shift < SHIFTS) begin
            if (shift < CHAIN_LENGTH[chain] - 1) begin
                if (!$isunknown(scan_out[chain]))
                    early[chain]++;
            end else begin
                compared[chain]++;
                if (scan_out[chain] !== (stream[chain][shift - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain])) begin
                    if (wrong[chain] == 0)
                        first_wrong[chain] = shift;
                    wrong[chain]++;
                end
            end
            if (shift + 1 < SHIFTS)
                scan_in[chain] <= stream[chain][shift + 1];
            else
                done[chain] = 1;
            shift++;
        end
    end

    // verdict
    initial begin
        automatic int failed = 0;
        do @(posedge clk); while (done.sum() != CHAINS);
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic string verdict = "PASS";
            automatic string reason = "";
            if (early[chain] != 0 || wrong[chain] != 0 || compared[chain] < PATTERN_BITS) begin
                verdict = "FAIL";
                failed++;
            end
            if (early[chain] != 0)
                reason = $sformatf("  known on %0d shifts before its length", early[chain]);
            if (wrong[chain] != 0)
                reason = {reason, $sformatf("  %0d bits wrong, first after shift %0d",
                                            wrong[chain], first_wrong[chain] + 1)};
            $display("chain %2d  %4s  length %4d  inverting %3s  %4d bits  %s%s", chain,
                     CHAIN_ON_PCLK[chain] ? "pclk" : "clk", CHAIN_LENGTH[chain],
                     CHAIN_INVERTS[chain] ? "yes" : "no", compared[chain], verdict, reason);
        end
        if (failed != 0)
            $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        else
            $display("SCAN PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
