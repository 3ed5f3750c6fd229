// Behavioural model of the kit's AND-OR cell for RTL simulation.
module AO21x1_ASAP7_75t_R (
    output Y,
    input  A1,
    input  A2,
    input  B
);

    assign Y = (A1 & A2) | B;

endmodule
