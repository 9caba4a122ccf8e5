module hia_rx_desc #(
    parameter RINGS = 16
) (
    input                   clk,
    input                   rst,
    input                   test_en,
    input  [RINGS-1:0]      run,
    input  [RINGS-1:0]      start,
    input  [RINGS-1:0]      desc_avail,
    output reg              desc_req,
    output reg [3:0]        desc_ring,
    input                   desc_gnt,
    input                   desc_valid,
    input  [127:0]          desc_data,
    input                   commit_valid,
    input  [3:0]            commit_ring,
    input  [47:0]           commit_addr,
    input  [16:0]           commit_count,
    input  [16:0]           commit_length,
    input                   commit_irq,
    input                   commit_keep,
    input  [15:0]           commit_strb,
    output                  commit_ready,
    input  [3:0]            load_ring,
    output [47:0]           load_addr,
    output [16:0]           load_length,
    output [16:0]           load_count,
    output                  load_irq,
    output [15:0]           load_strb,
    output [RINGS-1:0]      has_desc,
    output [RINGS-1:0]      fetching
);

    localparam [RINGS-1:0] ONE = 1;

    reg [RINGS-1:0] has_q;
    reg [RINGS-1:0] fetch_q;

    // descriptor request
    reg  [RINGS-1:0] asking;
    wire [RINGS-1:0] need = run & desc_avail & ~has_q & ~fetch_q & ~asking;
    wire             free = ~desc_req | desc_gnt;
    wire [RINGS-1:0] grant;

    hia_rr_arb #(.N(RINGS)) u_arb (
        .clk  (clk),
        .rst  (rst),
        .req  (need),
        .take (free),
        .gnt  (grant)
    );

    reg [3:0] grant_ring;
    integer r;

    always @(*) begin
        grant_ring = 4'd0;
        for (r = 0; r < RINGS; r = r + 1)
            grant_ring = grant_ring | ({4{grant[r]}} & r[3:0]);
    end

    // a request is withdrawn when its descriptor goes away with a stop
    always @(posedge clk) begin
        if (rst) begin
            desc_req <= 1'b0;
            asking <= {RINGS{1'b0}};
        end else if (free) begin
            desc_req <= |need;
            asking <= grant;
        end else if (!desc_avail[desc_ring] || !run[desc_ring]) begin
            desc_req <= 1'b0;
            asking <= {RINGS{1'b0}};
        end
        if (free)
            desc_ring <= grant_ring;
    end

    // rings granted, in order of their data
    wire       order_empty;
    wire [3:0] arrive_ring;

    hia_rx_fifo #(.WIDTH(4), .DEPTH(4), .PW(2)) u_order (
        .clk        (clk),
        .rst        (rst),
        .push       (desc_req & desc_gnt),
        .push_data  (desc_ring),
        .pop        (desc_valid),
        .head       (arrive_ring),
        .empty      (order_empty),
        .full       (),
        .slot_valid (),
        .slots      ()
    );

    wire [RINGS-1:0] granted = (desc_req & desc_gnt) ? ONE << desc_ring : {RINGS{1'b0}};
    wire [RINGS-1:0] arrived = desc_valid ? ONE << arrive_ring : {RINGS{1'b0}};
    wire [RINGS-1:0] committed = commit_valid ? ONE << commit_ring : {RINGS{1'b0}};

    always @(posedge clk)
        if (rst) begin
            has_q <= {RINGS{1'b0}};
            fetch_q <= {RINGS{1'b0}};
        end else begin
            fetch_q <= (fetch_q & ~arrived) | granted;
            has_q <= ((has_q & ~committed) | (arrived & run) | (committed & {RINGS{commit_keep}})) & ~start;
        end

    // buffer state, written on arrival and on each drain commit
    wire [47:0] fill_addr = desc_valid ? desc_data[47:0] : commit_addr;
    wire [16:0] fill_length = desc_valid ? {desc_data[79:64] == 16'd0, desc_data[79:64]} : commit_length;
    wire [16:0] fill_count = desc_valid ? 17'd0 : commit_count;
    wire        fill_irq = desc_valid ? desc_data[80] : commit_irq;
    wire [15:0] fill_strb = desc_valid ? 16'd0 : commit_strb;

    wire [RINGS*48-1:0] addr_flat;
    wire [RINGS*17-1:0] length_flat;
    wire [RINGS*17-1:0] count_flat;
    wire [RINGS-1:0]    irq_flat;
    wire [RINGS*16-1:0] strb_flat;

    genvar g;
    generate
        for (g = 0; g < RINGS; g = g + 1) begin : ring
            wire        gclk;
            reg  [47:0] addr_q;
            reg  [16:0] length_q;
            reg  [16:0] count_q;
            reg         irq_q;
            reg  [15:0] strb_q;

            hia_clock_gate u_gate (
                .clk     (clk),
                .en      ((arrived[g] & run[g]) | committed[g]),
                .test_en (test_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                addr_q <= fill_addr;
                length_q <= fill_length;
                count_q <= fill_count;
                irq_q <= fill_irq;
                strb_q <= fill_strb;
            end

            assign addr_flat[g*48 +: 48] = addr_q;
            assign length_flat[g*17 +: 17] = length_q;
            assign count_flat[g*17 +: 17] = count_q;
            assign irq_flat[g] = irq_q;
            assign strb_flat[g*16 +: 16] = strb_q;
        end
    endgenerate

    assign load_addr = addr_flat[load_ring*48 +: 48];
    assign load_length = length_flat[load_ring*17 +: 17];
    assign load_count = count_flat[load_ring*17 +: 17];
    assign load_irq = irq_flat[load_ring];
    assign load_strb = strb_flat[load_ring*16 +: 16];

    assign commit_ready = ~desc_valid;
    assign has_desc = has_q;
    assign fetching = fetch_q | asking;

    always @(posedge clk)
        if (!rst) begin
            if (desc_valid)
                assert (!order_empty);
            if (commit_valid)
                assert (!desc_valid && has_q[commit_ring]);
            if (desc_valid)
                assert (!has_q[arrive_ring]);
        end

endmodule
