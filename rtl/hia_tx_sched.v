module hia_tx_sched #(
    parameter RINGS = 16
) (
    input                  clk,
    input                  rst,
    input      [RINGS-1:0] run,
    input      [RINGS-1:0] credit_avail,
    input      [RINGS-1:0] desc_avail,
    input      [RINGS-1:0] held,
    input      [RINGS-1:0] hold,
    input                  take,
    output reg             pick_valid,
    output reg [3:0]       pick_ring
);

    reg [RINGS-1:0] above_q;

    wire [RINGS-1:0] eligible = run & credit_avail & (held | desc_avail) & ~hold;
    wire [RINGS-1:0] upper = eligible & above_q;
    wire             any_upper = |upper;
    wire [RINGS-1:0] request = any_upper ? upper : eligible;

    // lowest request bit as one-hot
    wire [RINGS-1:0] lowest = request & (~request + {{(RINGS-1){1'b0}}, 1'b1});

    reg [3:0] lowest_index;
    integer   i;
    integer   b;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            lowest_index[b] = 1'b0;
            for (i = 0; i < RINGS; i = i + 1)
                if (((i >> b) & 1) == 1)
                    lowest_index[b] = lowest_index[b] | lowest[i];
        end
    end

    // rings above the one taken get priority next
    reg [RINGS-1:0] above_pick;

    always @(*) begin
        for (i = 0; i < RINGS; i = i + 1)
            above_pick[i] = (i > pick_ring);
    end

    always @(posedge clk)
        if (rst) begin
            pick_valid <= 1'b0;
            pick_ring <= 4'd0;
            above_q <= {RINGS{1'b1}};
        end else begin
            // the pick made while one is taken may be that ring again, so it is not offered
            pick_valid <= (|eligible) & ~take;
            pick_ring <= lowest_index;
            if (take)
                above_q <= above_pick;
        end

endmodule
