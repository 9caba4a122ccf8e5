module hia_rx_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter PW    = 2
) (
    input                    clk,
    input                    rst,
    input                    push,
    input  [WIDTH-1:0]       push_data,
    input                    pop,
    output [WIDTH-1:0]       head,
    output                   empty,
    output                   full,
    output [DEPTH-1:0]       slot_valid,
    output [DEPTH*WIDTH-1:0] slots
);

    localparam integer LAST_SLOT = DEPTH - 1;
    localparam [PW-1:0] LAST = LAST_SLOT[PW-1:0];

    reg [WIDTH-1:0] slot [0:DEPTH-1];
    reg [DEPTH-1:0] valid;
    reg [PW-1:0]    rd_ptr;
    reg [PW-1:0]    wr_ptr;

    wire [PW-1:0] rd_next = (rd_ptr == LAST) ? {PW{1'b0}} : rd_ptr + 1'b1;
    wire [PW-1:0] wr_next = (wr_ptr == LAST) ? {PW{1'b0}} : wr_ptr + 1'b1;

    wire [DEPTH-1:0] one = {{(DEPTH-1){1'b0}}, 1'b1};
    wire [DEPTH-1:0] push_slot = push ? one << wr_ptr : {DEPTH{1'b0}};
    wire [DEPTH-1:0] pop_slot = pop ? one << rd_ptr : {DEPTH{1'b0}};

    always @(posedge clk)
        if (push)
            slot[wr_ptr] <= push_data;

    always @(posedge clk)
        if (rst) begin
            valid <= {DEPTH{1'b0}};
            rd_ptr <= {PW{1'b0}};
            wr_ptr <= {PW{1'b0}};
        end else begin
            valid <= (valid & ~pop_slot) | push_slot;
            if (push)
                wr_ptr <= wr_next;
            if (pop)
                rd_ptr <= rd_next;
        end

    always @(posedge clk)
        if (!rst) begin
            if (push)
                assert (!full || pop);
            if (pop)
                assert (!empty);
        end

    assign head = slot[rd_ptr];
    assign empty = ~valid[rd_ptr];
    assign full = valid[wr_ptr];
    assign slot_valid = valid;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : flat
            assign slots[i*WIDTH +: WIDTH] = slot[i];
        end
    endgenerate

endmodule
