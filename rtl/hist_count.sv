// Read-modify-write engine beside one histogram bank.
module hist_count (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,

    // REQUESTS
    input  logic [7:0]  access_address,
    input  logic        update_valid,     // read now, write back two cycles later
    input  logic        update_merge,     // add merge_word instead of one count
    input  logic [1:0]  update_lane,
    input  logic        read_valid,
    input  logic        clear_valid,
    input  logic [63:0] merge_word,

    output logic        write_busy,       // bank writes this cycle
    output logic        update_pending,
    output logic [63:0] read_word,

    // MACRO
    output logic        ram_enable,
    output logic        ram_write,
    output logic [7:0]  ram_address,
    output logic [63:0] ram_write_data,
    input  logic [63:0] ram_read_data
);

    // PIPELINE STATE
    logic       read_issued;
    logic [7:0] read_address;
    logic       middle_update;
    logic       middle_merge;
    logic [1:0] middle_lane;
    logic       write_update;
    logic       write_merge;
    logic [1:0] write_lane;
    logic [7:0] write_address;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_issued <= 1'b0;
            middle_update <= 1'b0;
            write_update <= 1'b0;
        end else begin
            read_issued <= update_valid | read_valid;
            middle_update <= update_valid;
            write_update <= middle_update;
        end
    end

    always_ff @(posedge clk) begin
        read_address <= access_address;
        middle_merge <= update_merge;
        middle_lane <= update_lane;
        write_merge <= middle_merge;
        write_lane <= middle_lane;
        write_address <= read_address;
    end

    // WRITE-BACK DATA
    logic [63:0] operand;
    logic [63:0] updated_word;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (write_merge) begin
                operand[16 * lane +: 16] = merge_word[16 * lane +: 16];
            end else begin
                operand[16 * lane +: 16] = {15'b0, write_lane == 2'(lane)};
            end
            updated_word[16 * lane +: 16] = read_word[16 * lane +: 16] + operand[16 * lane +: 16];
        end
    end

    // READ REGISTER
    // A word read in the cycle before its own write-back would miss that write, so it takes the new value.
    logic        forward;
    logic        read_clk;

    assign forward = write_update & (write_address == read_address);

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_issued | core_reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_word <= forward ? updated_word : ram_read_data;
    end

    // MACRO PORT
    // The write-back owns the cycle, and the schedule never asks for the bank then.
    assign ram_enable = write_update | update_valid | read_valid | clear_valid;
    assign ram_write = write_update | clear_valid;
    assign ram_address = write_update ? write_address : access_address;
    assign ram_write_data = updated_word & {64{write_update}};

    assign write_busy = write_update;
    assign update_pending = middle_update | write_update;

    // CHECKS
    assert property (@(posedge clk) disable iff (core_reset)
        write_update |-> !(update_valid || read_valid || clear_valid));

    assert property (@(posedge clk) disable iff (core_reset)
        clear_valid |-> !(update_valid || read_valid));

endmodule
