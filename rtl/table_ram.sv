// Cost and partner table macro wrapper.
module table_ram #(
    parameter bit GATED = 1'b1
) (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [27:0] write_data,
    output logic [27:0] read_data
);

    logic macro_clk;

    // MACRO CLOCK GATE
    // Open only for an access, and held open by the scan enable in shift. The clock tree stage sizes it for the
    // macro's clock pin and places it beside that pin. The partner table's enable settles late in its cycle, so
    // that table is built without the gate.
    if (GATED) begin : g_gate
        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (test_enable),
            .gated_clk   (macro_clk)
        );
    end else begin : g_free
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_test_enable;
        /* verilator lint_on UNUSEDSIGNAL */
        assign unused_test_enable = test_enable;
        assign macro_clk = clk;
    end

    fakeram7_64x28 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
