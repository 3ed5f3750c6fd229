// Behavioural model of the kit's ICG cell for RTL simulation.
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    logic enable_latch;

    // Transparent while the clock is low
    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
