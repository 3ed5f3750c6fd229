// Behavioural model of the kit's AND cell for RTL simulation.
module AND2x2_ASAP7_75t_R (
    output Y,
    input  A,
    input  B
);

    assign Y = A & B;

endmodule
