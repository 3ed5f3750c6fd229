// Code table macro wrapper.
module code_ram (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [10:0] address,
    input  logic [38:0] write_data,
    output logic [38:0] read_data
);

    logic gated_clk;

    // MACRO CLOCK GATE
    // Open only for an access, and held open by the scan enable in shift. The clock tree stage sizes it for the
    // macro's clock pin and places it beside that pin.
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    fakeram7_2048x39 u_macro (
        .clk     (gated_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
