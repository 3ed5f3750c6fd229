// Behavioural model of the kit's inverter for RTL simulation.
module INVx1_ASAP7_75t_R (
    output Y,
    input  A
);

    assign Y = ~A;

endmodule
