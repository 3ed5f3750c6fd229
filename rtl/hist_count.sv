// Read-modify-write engine beside one histogram bank.
module hist_count (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,

    // REQUESTS
    input  logic [7:0]  access_address,
    input  logic        update_valid,     // read now, write back three cycles later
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

    // Sklansky prefix adder. Synthesis shrinks a plain add until it just meets its own wire estimate, and the
    // merge operand comes from the bus register in the lane channel.
    function automatic logic [15:0] prefix_sum(input logic [15:0] x, input logic [15:0] y);
        logic [15:0] generate_bits;
        logic [15:0] propagate_bits;
        logic [3:0]  below;             // top bit of the group that bit i joins
        generate_bits = x & y;
        propagate_bits = x ^ y;
        for (int level = 0; level < 4; level++) begin
            for (int i = 0; i < 16; i++) begin
                if (i[level]) begin
                    below = 4'(((i >> level) << level) - 1);
                    generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[below]);
                    propagate_bits[i] = propagate_bits[i] & propagate_bits[below];
                end
            end
        end
        return x ^ y ^ {generate_bits[14:0], 1'b0};
    endfunction

    // PIPELINE STATE
    // An update reads in its first cycle, has the word in the read register in its third, and writes the sum
    // from the write register in its fourth.
    logic       read_issued;
    logic [7:0] read_address;
    logic       middle_update;
    logic       middle_merge;
    logic [1:0] middle_lane;
    logic       add_update;
    logic       add_merge;
    logic [1:0] add_lane;
    logic [7:0] add_address;
    logic       write_update;
    logic [7:0] write_address;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_issued <= 1'b0;
            middle_update <= 1'b0;
            add_update <= 1'b0;
            write_update <= 1'b0;
        end else begin
            read_issued <= update_valid | read_valid;
            middle_update <= update_valid;
            add_update <= middle_update;
            write_update <= add_update;
        end
    end

    always_ff @(posedge clk) begin
        read_address <= access_address;
        middle_merge <= update_merge;
        middle_lane <= update_lane;
        add_merge <= middle_merge;
        add_lane <= middle_lane;
        add_address <= read_address;
        write_address <= add_address;
    end

    // SUM
    // An update read in the cycle after another one to the same word missed its write, so its sum starts from
    // the write register instead. One read two cycles after has the word from the write register already.
    logic [63:0] base_word;
    logic [63:0] operand;
    logic [63:0] updated_word;
    logic [63:0] write_word;
    logic        base_from_write;
    logic        write_clk;

    always_ff @(posedge clk) begin
        base_from_write <= add_update & middle_update & (add_address == read_address);
    end

    assign base_word = base_from_write ? write_word : read_word;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (add_merge) begin
                operand[16 * lane +: 16] = merge_word[16 * lane +: 16];
            end else begin
                operand[16 * lane +: 16] = {15'b0, add_lane == 2'(lane)};
            end
            updated_word[16 * lane +: 16] = prefix_sum(base_word[16 * lane +: 16], operand[16 * lane +: 16]);
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (add_update | core_reset),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_word <= updated_word;
    end

    // READ REGISTER
    logic forward_write;
    logic read_clk;

    assign forward_write = write_update & (write_address == read_address);

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_issued | core_reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_word <= forward_write ? write_word : ram_read_data;
    end

    // MACRO PORT
    // The write-back owns the cycle, and the schedule never asks for the bank then.
    assign ram_enable = write_update | update_valid | read_valid | clear_valid;
    assign ram_write = write_update | clear_valid;
    assign ram_address = write_update ? write_address : access_address;
    assign ram_write_data = write_word & {64{write_update}};

    assign write_busy = write_update;
    assign update_pending = middle_update | add_update | write_update;

    // CHECKS
    assert property (@(posedge clk) disable iff (core_reset)
        write_update |-> !(update_valid || read_valid || clear_valid));

    assert property (@(posedge clk) disable iff (core_reset)
        clear_valid |-> !(update_valid || read_valid));

endmodule
