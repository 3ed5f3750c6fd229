// Reset synchronizer, asserted asynchronously and released on the local clock.
module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Scan controls the reset from the pin in test mode
    reset_bypass u_bypass (
        .test_mode    (test_mode),
        .test_reset_n (arst_n),
        .func_reset_n (second_stage),
        .reset_n      (rst_n)
    );

endmodule
