// Output FIFO register file wrapper, written on the core clock and read on the fabric clock.
module fifo_rf (
    input  logic        test_enable,
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [45:0] write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [4:0]  read_address,
    output logic [45:0] read_data
);

    logic gated_write_clk;
    logic gated_read_clk;

    // CLOCK GATES
    // One in each clock domain, open only for an access and held open by the scan enable in shift. The clock
    // tree stage sizes each for its clock pin and places it beside that pin.
    clock_gate u_write_gate (
        .clk         (write_clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_write_clk)
    );

    clock_gate u_read_gate (
        .clk         (read_clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_read_clk)
    );

    fakeregfile_32x46 u_macro (
        .wclk      (gated_write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({46{1'b1}}),
        .rclk      (gated_read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
