// The shape of the path from a reset pin to tok_ready or out_valid: a reset synchronizer's flop cleared by the
// pin, the inversion of its output and the AND that masks the handshake.
module reset_path (
    input  wire clk,
    input  wire rst_n,
    input  wire ready,
    output wire ready_out
);

    wire stage_n;
    wire in_reset_n;

    DFFASRHQNx1_ASAP7_75t_R u_sync (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (stage_n)
    );

    INVx1_ASAP7_75t_R u_invert (
        .A (stage_n),
        .Y (in_reset_n)
    );

    AND2x2_ASAP7_75t_R u_mask (
        .A (in_reset_n),
        .B (ready),
        .Y (ready_out)
    );

endmodule
