module INVx2_ASAP7_75t_R (
    input  A,
    output Y
);

    assign Y = ~A;

endmodule
