// Two code-table banks and context maps, handed between the tree builder and the packer by valid flags.
module code_table (
    input  logic             clk,
    input  logic             core_reset,
    input  logic             scan_en,

    input  logic             map_write,
    input  logic             map_bank,
    input  logic [5:0]       map_context,
    input  logic [3:0]       map_cluster,
    input  logic             map_present,

    input  logic             table_write,
    input  logic             table_bank,
    input  logic [10:0]      table_address,
    input  logic [38:0]      table_data,

    input  logic             set_valid,
    input  logic             set_bank,
    input  logic [4:0]       set_count,

    input  logic             count_start,
    input  logic             count_bank,

    input  logic             read_enable,
    input  logic             read_bank,
    input  logic [10:0]      read_address,
    output logic [38:0]      read_data,

    input  logic             lookup_bank,
    input  logic [5:0]       lookup_context,
    output logic [3:0]       lookup_cluster,
    output logic             lookup_present,

    input  logic             clear_valid,
    input  logic             clear_bank,
    output logic [1:0]       bank_valid,
    output logic [1:0][4:0]  bank_count,
    output logic [1:0][23:0] bank_latency
);

    // VALID FLAGS

    logic [1:0] set_select;
    logic [1:0] clear_select;
    logic [1:0] start_select;

    assign set_select = {set_valid && set_bank, set_valid && !set_bank};
    assign clear_select = {clear_valid && clear_bank, clear_valid && !clear_bank};
    assign start_select = {count_start && count_bank, count_start && !count_bank};

    always_ff @(posedge clk) begin
        if (core_reset)
            bank_valid <= 2'b00;
        else
            bank_valid <= set_select | (bank_valid & ~clear_select);
    end

    // Ownership rules of the single-port banks
    assert property (@(posedge clk) disable iff (core_reset) read_enable |-> bank_valid[read_bank]);
    assert property (@(posedge clk) disable iff (core_reset) table_write |-> !bank_valid[table_bank]);
    assert property (@(posedge clk) disable iff (core_reset) (set_select & (bank_valid | clear_select)) == 2'b00);
    assert property (@(posedge clk) disable iff (core_reset) (set_select & start_select) == 2'b00);

    // CODE BANKS

    logic        bank0_enable;
    logic        bank1_enable;
    logic [10:0] bank0_address;
    logic [10:0] bank1_address;
    logic [38:0] bank0_read_data;
    logic [38:0] bank1_read_data;
    logic        read_bank_held;

    assign bank0_enable = bank_valid[0] ? read_enable && !read_bank : table_write && !table_bank;
    assign bank1_enable = bank_valid[1] ? read_enable && read_bank : table_write && table_bank;
    assign bank0_address = bank_valid[0] ? read_address : table_address;
    assign bank1_address = bank_valid[1] ? read_address : table_address;

    code_ram u_bank0 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bank0_enable),
        .write       (!bank_valid[0]),
        .address     (bank0_address),
        .write_data  (table_data),
        .read_data   (bank0_read_data)
    );

    code_ram u_bank1 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bank1_enable),
        .write       (!bank_valid[1]),
        .address     (bank1_address),
        .write_data  (table_data),
        .read_data   (bank1_read_data)
    );

    always_ff @(posedge clk) begin
        if (read_enable)
            read_bank_held <= read_bank;
    end

    assign read_data = read_bank_held ? bank1_read_data : bank0_read_data;

    // CONTEXT MAPS

    logic [63:0] context_select;
    logic [4:0]  map_entry [2][64];        // present bit and cluster

    always_comb begin
        context_select = '0;
        context_select[map_context] = 1'b1;
    end

    for (genvar b = 0; b < 2; b++) begin : g_map
        for (genvar c = 0; c < 64; c++) begin : g_entry
            logic       entry_clk;
            logic [4:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (core_reset || (map_write && map_bank == 1'(b) && context_select[c])),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry <= {map_present && !core_reset, map_cluster};
            end

            assign map_entry[b][c] = entry;
        end
    end

    assign {lookup_present, lookup_cluster} = map_entry[lookup_bank][lookup_context];

    // COUNT-TO-BUILD COUNTERS

    logic [1:0] counting;

    always_ff @(posedge clk) begin
        if (core_reset)
            counting <= 2'b00;
        else
            counting <= start_select | (counting & ~set_select);
    end

    for (genvar b = 0; b < 2; b++) begin : g_counter
        logic        counter_clk;
        logic        result_clk;
        logic [23:0] cycles;                // since the count start, saturating
        logic [23:0] latency;
        logic [4:0]  count;

        clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (core_reset || start_select[b] || counting[b]),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (start_select[b])
                cycles <= 24'd1;
            else if (cycles != 24'hFFFFFF)
                cycles <= cycles + 24'd1;
        end

        // The result is kept apart from the counter, because the next meta-block of this bank can start
        // counting while the packer still answers status requests of this one.
        clock_gate u_result_gate (
            .clk         (clk),
            .enable      (core_reset || set_select[b]),
            .test_enable (scan_en),
            .gated_clk   (result_clk)
        );

        always_ff @(posedge result_clk) begin
            latency <= cycles;
            count <= set_count;
        end

        assign bank_latency[b] = latency;
        assign bank_count[b] = count;
    end

endmodule
