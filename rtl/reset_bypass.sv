// Test-mode reset bypass, built from kit cells so that the select blocks the test input.
module reset_bypass (
    input  logic test_mode,
    input  logic test_reset_n,
    input  logic func_reset_n,
    output logic reset_n
);

    logic func_select;
    logic test_term;

    // The test input is gated on its own, so that test_mode at 0 makes the gate's output constant and the pin
    // reaches nothing in the functional mode. Left free, synthesis builds a mux with a consensus term instead.
    INVx1_ASAP7_75t_R u_select (
        .A (test_mode),
        .Y (func_select)
    );

    AND2x2_ASAP7_75t_R u_gate (
        .A (test_mode),
        .B (test_reset_n),
        .Y (test_term)
    );

    AO21x1_ASAP7_75t_R u_mux (
        .A1 (func_select),
        .A2 (func_reset_n),
        .B  (test_term),
        .Y  (reset_n)
    );

endmodule
