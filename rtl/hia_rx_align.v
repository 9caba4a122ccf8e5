module hia_rx_align #(
    parameter RINGS = 16
) (
    input                  clk,
    input                  rst,
    input                  test_en,
    input                  step_valid,
    input      [3:0]       step_ring,
    input      [3:0]       step_shift,
    input      [3:0]       step_bound,
    input                  step_flush,
    input                  step_first,
    input                  step_emit,
    input      [15:0]      step_strb,
    input                  step_wlast,
    input                  step_credit,
    input                  step_carry_out,
    input                  step_hold,
    input                  step_hold_carry,
    input                  step_retire,
    input                  step_release,
    input                  step_finish,
    input      [63:0]      b0_lo,
    input      [63:0]      b0_hi,
    input      [63:0]      b1_lo,
    input      [63:0]      b1_hi,
    output                 w_push,
    output     [127:0]     w_data,
    output     [15:0]      w_strb,
    output                 w_last,
    output                 w_credit,
    output     [3:0]       w_ring,
    output reg [RINGS-1:0] unlock,
    output reg [RINGS-1:0] drained
);

    function [15:0] lanes_below;
        input [3:0] bound;
        lanes_below = ~(16'hffff << bound);
    endfunction

    localparam CW = 35;

    // step control follows the staging read
    wire [CW-1:0] ctl0 = {step_ring, step_bound, step_flush, step_first, step_emit, step_strb,
                          step_wlast, step_credit, step_carry_out, step_hold, step_hold_carry, step_retire,
                          step_release, step_finish};
    reg  [CW-1:0] ctl1;
    reg  [CW-1:0] ctl2;
    reg  [CW-1:0] ctl3;
    reg  [CW-1:0] ctl4;
    reg  [4:1]    valid;
    reg  [3:0]    shift1;
    reg  [3:0]    shift2;
    reg  [1:0]    shift3;

    always @(posedge clk) begin
        if (rst)
            valid <= 4'd0;
        else
            valid <= {valid[3:1], step_valid};
        shift1 <= step_shift;
        shift2 <= shift1;
        shift3 <= shift2[1:0];
        ctl1 <= ctl0;
        ctl2 <= ctl1;
        ctl3 <= ctl2;
        ctl4 <= ctl3;
    end

    // first rotation, by whole words
    wire         bank2 = ctl2[34];
    wire [127:0] word = bank2 ? {b1_hi, b1_lo} : {b0_hi, b0_lo};
    reg  [127:0] rot1;

    always @(posedge clk)
        case (shift2[3:2])
            2'd0: rot1 <= word;
            2'd1: rot1 <= {word[95:0], word[127:96]};
            2'd2: rot1 <= {word[63:0], word[127:64]};
            default: rot1 <= {word[31:0], word[127:32]};
        endcase

    // second rotation, by bytes
    reg  [127:0] rot2;

    always @(posedge clk)
        case (shift3)
            2'd0: rot2 <= rot1;
            2'd1: rot2 <= {rot1[119:0], rot1[127:120]};
            2'd2: rot2 <= {rot1[111:0], rot1[127:112]};
            default: rot2 <= {rot1[103:0], rot1[127:104]};
        endcase

    // merge with the carried bytes
    wire [3:0]  ring4 = ctl4[34:31];
    wire [3:0]  bound4 = ctl4[30:27];
    wire        flush4 = ctl4[26];
    wire        first4 = ctl4[25];
    wire        emit4 = ctl4[24];
    wire [15:0] strb4 = ctl4[23:8];
    wire        wlast4 = ctl4[7];
    wire        credit4 = ctl4[6];
    wire        carry_out4 = ctl4[5];
    wire        hold4 = ctl4[4];
    wire        hold_carry4 = ctl4[3];
    wire        retire4 = ctl4[2];
    wire        release4 = ctl4[1];
    wire        finish4 = ctl4[0];

    // the ring's partial beat is picked a stage early, which is safe because a
    // ring's next job starts well after its last partial write
    wire [RINGS*128-1:0] partial_flat;
    wire [3:0]           ring3 = ctl3[34:31];
    reg  [127:0]         partial_pick;
    reg  [127:0]         carry_q;

    always @(posedge clk)
        partial_pick <= partial_flat[ring3*128 +: 128];

    wire [127:0] carry = first4 ? partial_pick : carry_q;
    wire [15:0]  take_carry = flush4 ? 16'hffff : lanes_below(bound4);
    reg  [127:0] merged;
    integer i;

    always @(*)
        for (i = 0; i < 16; i = i + 1)
            merged[i*8 +: 8] = take_carry[i] ? carry[i*8 +: 8] : rot2[i*8 +: 8];

    wire [127:0] carry_next = carry_out4 ? merged : rot2;
    wire [127:0] hold_data = hold_carry4 ? carry_next : merged;

    always @(posedge clk)
        if (valid[4])
            carry_q <= carry_next;

    // partial beats, one register per ring
    genvar g;
    generate
        for (g = 0; g < RINGS; g = g + 1) begin : ring
            wire [3:0]   index = g;
            wire         gclk;
            reg  [127:0] partial_q;

            hia_clock_gate u_gate (
                .clk     (clk),
                .en      (valid[4] && hold4 && ring4 == index),
                .test_en (test_en),
                .gclk    (gclk)
            );

            always @(posedge gclk)
                partial_q <= hold_data;

            assign partial_flat[g*128 +: 128] = partial_q;
        end
    endgenerate

    // write queue entry
    assign w_push = valid[4] & emit4;
    assign w_data = merged;
    assign w_strb = strb4;
    assign w_last = wlast4;
    assign w_credit = credit4;
    assign w_ring = ring4;

    // end of job
    localparam [RINGS-1:0] ONE = 1;

    always @(posedge clk)
        if (rst) begin
            unlock <= {RINGS{1'b0}};
            drained <= {RINGS{1'b0}};
        end else begin
            unlock <= (valid[4] && retire4 && release4) ? ONE << ring4 : {RINGS{1'b0}};
            drained <= (valid[4] && retire4 && finish4) ? ONE << ring4 : {RINGS{1'b0}};
        end

endmodule
