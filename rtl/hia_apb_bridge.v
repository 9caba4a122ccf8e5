module hia_apb_bridge (
    input             pclk,
    input             prst,
    input             apb_psel,
    input             apb_penable,
    input             apb_pwrite,
    input      [11:0] apb_paddr,
    input      [31:0] apb_pwdata,
    input      [3:0]  apb_pstrb,
    output     [31:0] apb_prdata,
    output            apb_pready,
    output            apb_pslverr,
    input             clk,
    input             rst,
    output            reg_req_valid,
    output            reg_req_write,
    output     [11:0] reg_req_addr,
    output     [31:0] reg_req_wdata,
    output     [3:0]  reg_req_strb,
    input             reg_rsp_valid,
    input      [31:0] reg_rsp_rdata,
    input             reg_rsp_err
);

    // pclk side state
    reg        req_toggle;
    reg        pclk_ready;
    reg        linked;
    reg        issued;
    reg        setup_seen;
    reg        hold_write;
    reg [11:0] hold_addr;
    reg [31:0] hold_wdata;
    reg [3:0]  hold_strb;
    reg        pready_q;
    reg        pslverr_q;
    reg [31:0] prdata_q;
    reg        ack_late;

    // clk side state
    reg        ack_toggle;
    reg        clk_ready;
    reg        clk_linked;
    reg        busy;
    reg        req_late;
    reg        req_valid_q;
    reg        req_write_q;
    reg [11:0] req_addr_q;
    reg [31:0] req_wdata_q;
    reg [3:0]  req_strb_q;
    reg [31:0] rsp_rdata_q;
    reg        rsp_err_q;

    wire clk_ready_p;
    wire clk_linked_p;
    wire ack_p;
    wire req_c;
    wire pclk_ready_c;

    // crossings
    hia_sync u_clk_ready_sync (
        .clk (pclk),
        .d   (clk_ready),
        .q   (clk_ready_p)
    );

    hia_sync u_clk_linked_sync (
        .clk (pclk),
        .d   (clk_linked),
        .q   (clk_linked_p)
    );

    hia_sync u_ack_sync (
        .clk (pclk),
        .d   (ack_toggle),
        .q   (ack_p)
    );

    hia_sync u_req_sync (
        .clk (clk),
        .d   (req_toggle),
        .q   (req_c)
    );

    hia_sync u_pclk_ready_sync (
        .clk (clk),
        .d   (pclk_ready),
        .q   (pclk_ready_c)
    );

    // the two sides link up in four phases. pclk_ready rises only once the clk side reports that it has
    // seen pclk_ready low since its own reset (clk_ready) and has absorbed every request toggle (acked),
    // and requests toggle only while both sides are linked. A reset on either side holds its level low
    // until the other side has answered, so even a reset shorter than a cycle of the other clock is seen.

    // the toggles pass one register more than the levels. A reset changes a toggle and a level at one
    // edge, and the two synchronizers may resolve a cycle apart, so the extra register makes the level
    // arrive first. The clk side then never starts on the toggle that presetn clears, and the pclk side
    // never takes the acknowledge loaded during a clk reset for a response.
    always @(posedge pclk)
        ack_late <= ack_p;

    always @(posedge clk)
        req_late <= req_c;

    // pclk side link
    wire link_lost = ~clk_ready_p | ~clk_linked_p;
    wire acked     = ack_late == req_toggle;
    wire access    = apb_psel & apb_penable & ~pready_q;

    // an access phase whose setup phase came before presetn is refused, not performed, because the
    // bridge cannot tell whether it was already sent to the clk side. Setup phases are still recorded
    // while prst is high, because prst outlasts presetn by the synchronizer and an access may begin
    // in the first cycle after presetn rises
    reg prst_q;

    always @(posedge pclk)
        prst_q <= prst;

    always @(posedge pclk)
        if ((prst && (!prst_q || !apb_psel)) || pready_q)
            setup_seen <= 1'b0;
        else if (apb_psel && !apb_penable)
            setup_seen <= 1'b1;

    always @(posedge pclk)
        if (prst) begin
            pclk_ready <= 1'b0;
            linked     <= 1'b0;
        end else if (linked) begin
            if (link_lost) begin
                pclk_ready <= 1'b0;
                linked     <= 1'b0;
            end
        end else if (pclk_ready) begin
            if (!clk_ready_p)
                pclk_ready <= 1'b0;
            else if (clk_linked_p)
                linked <= 1'b1;
        end else if (clk_ready_p && !clk_linked_p && acked) begin
            pclk_ready <= 1'b1;
        end

    // APB access
    always @(posedge pclk)
        if (prst) begin
            issued     <= 1'b0;
            req_toggle <= 1'b0;
            pready_q   <= 1'b0;
            pslverr_q  <= 1'b0;
            prdata_q   <= 32'd0;
        end else begin
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            if (issued) begin
                if (link_lost || !linked) begin
                    issued    <= 1'b0;
                    pready_q  <= 1'b1;
                    pslverr_q <= 1'b1;
                    prdata_q  <= 32'd0;
                end else if (acked) begin
                    issued    <= 1'b0;
                    pready_q  <= 1'b1;
                    pslverr_q <= rsp_err_q;
                    prdata_q  <= rsp_err_q ? 32'd0 : rsp_rdata_q;
                end
            end else if (access && !setup_seen) begin
                pready_q  <= 1'b1;
                pslverr_q <= 1'b1;
                prdata_q  <= 32'd0;
            end else if (access) begin
                if (linked && !link_lost) begin
                    issued     <= 1'b1;
                    req_toggle <= ~req_toggle;
                end else if (!clk_ready_p) begin
                    pready_q  <= 1'b1;
                    pslverr_q <= 1'b1;
                    prdata_q  <= 32'd0;
                end
            end
        end

    // request held until acknowledged
    always @(posedge pclk)
        if (access && !issued) begin
            hold_write <= apb_pwrite;
            hold_addr  <= apb_paddr;
            hold_wdata <= apb_pwdata;
            hold_strb  <= apb_pstrb;
        end

    assign apb_pready  = pready_q;
    assign apb_pslverr = pslverr_q;
    assign apb_prdata  = prdata_q;

    // clk side link
    wire start = clk_linked & pclk_ready_c & ~busy & (req_late != ack_toggle);

    always @(posedge clk)
        if (rst) begin
            clk_ready   <= 1'b0;
            clk_linked  <= 1'b0;
            busy        <= 1'b0;
            req_valid_q <= 1'b0;
            ack_toggle  <= req_late;
        end else begin
            clk_ready   <= clk_ready | ~pclk_ready_c;
            clk_linked  <= clk_ready & pclk_ready_c & (clk_linked | ~busy);
            req_valid_q <= start;
            if (start)
                busy <= 1'b1;
            else if (reg_rsp_valid)
                busy <= 1'b0;
            if (!clk_linked)
                ack_toggle <= req_late;
            else if (reg_rsp_valid)
                ack_toggle <= ~ack_toggle;
        end

    // request and response capture
    always @(posedge clk)
        if (start) begin
            req_write_q <= hold_write;
            req_addr_q  <= hold_addr;
            req_wdata_q <= hold_wdata;
            req_strb_q  <= hold_strb;
        end

    always @(posedge clk)
        if (reg_rsp_valid) begin
            rsp_rdata_q <= reg_rsp_rdata;
            rsp_err_q   <= reg_rsp_err;
        end

    assign reg_req_valid = req_valid_q;
    assign reg_req_write = req_write_q;
    assign reg_req_addr  = req_addr_q;
    assign reg_req_wdata = req_wdata_q;
    assign reg_req_strb  = req_strb_q;

endmodule
