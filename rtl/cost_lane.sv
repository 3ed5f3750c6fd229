// Cost lane, computing one own cost or one merge cost per histogram sweep.
module cost_lane (
    input  logic              clk,
    input  logic              core_reset,
    input  logic              scan_en,

    // JOB
    input  logic              job_load,
    input  logic              job_valid,
    input  logic              job_single,
    input  logic [5:0]        job_a,
    input  logic [5:0]        job_b,
    input  logic [28:0]       job_cost_sum,

    // SWEEP
    input  logic              sweep_start,
    input  logic              sweep_valid,
    input  logic [5:0]        sweep_window,
    input  logic [1:0]        sweep_slot,
    input  logic [15:0][63:0] sweep_data,

    // RESULT
    output logic              result_valid,
    output logic [27:0]       result_cost
);

    localparam logic [21:0] COST_CEILING = 22'h3FFFFE;

    logic        job_loaded;
    logic        running;

    // OPERAND ORDER
    // The operand in the later slot completes a window, so the one in the earlier slot is held until then.
    // A single job has no early operand and its sum is the a word alone.
    logic        a_first;
    logic        same_slot;
    logic [5:0]  late_context;
    logic [5:0]  early_context;
    logic [15:0] late_select;
    logic [15:0] early_select;

    assign a_first = job_a[5:4] <= job_b[5:4];
    assign same_slot = job_single | (job_a[5:4] == job_b[5:4]);
    assign late_context = (job_single | ~a_first) ? job_a : job_b;
    assign early_context = a_first ? job_a : job_b;

    always_comb begin
        for (int bank = 0; bank < 16; bank++) begin
            late_select[bank] = late_context[3:0] == 4'(bank);
            early_select[bank] = ~job_single & (early_context[3:0] == 4'(bank));
        end
    end

    // OPERAND CAPTURE
    logic [63:0] late_word;
    logic [63:0] early_word;
    logic [63:0] hold_word;
    logic [63:0] partner_word;
    logic [63:0] pair_sum;
    logic [63:0] symbol_word;
    logic        capture_early;
    logic        capture_late;
    logic        last_capture;
    logic        hold_clk;
    logic        symbol_clk;

    always_comb begin
        late_word = '0;
        early_word = '0;
        for (int bank = 0; bank < 16; bank++) begin
            late_word |= sweep_data[bank] & {64{late_select[bank]}};
            early_word |= sweep_data[bank] & {64{early_select[bank]}};
        end
    end

    assign capture_early = running & sweep_valid & ~same_slot & (sweep_slot == early_context[5:4]);
    assign capture_late = running & sweep_valid & (sweep_slot == late_context[5:4]);
    assign last_capture = capture_late & (sweep_window == 6'd63);

    assign partner_word = same_slot ? early_word : hold_word;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            pair_sum[16 * lane +: 16] = late_word[16 * lane +: 16] + partner_word[16 * lane +: 16];
        end
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (capture_early | core_reset),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_word <= early_word;
    end

    clock_gate u_symbol_gate (
        .clk         (clk),
        .enable      (capture_late | core_reset),
        .test_enable (scan_en),
        .gated_clk   (symbol_clk)
    );

    always_ff @(posedge symbol_clk) begin
        symbol_word <= pair_sum;
    end

    // SYMBOL SEQUENCE
    logic       symbol_valid;
    logic [1:0] symbol_index;
    logic       final_window;
    logic       total_step;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            symbol_valid <= 1'b0;
            symbol_index <= '0;
            final_window <= 1'b0;
            total_step <= 1'b0;
        end else begin
            total_step <= symbol_valid & (symbol_index == 2'd3) & final_window;

            if (capture_late) begin
                symbol_valid <= 1'b1;
                symbol_index <= '0;
            end else if (symbol_valid) begin
                symbol_valid <= symbol_index != 2'd3;
                symbol_index <= symbol_index + 2'd1;
            end

            if (sweep_start) begin
                final_window <= 1'b0;
            end else if (last_capture) begin
                final_window <= 1'b1;
            end
        end
    end

    // LOGARITHM STAGE
    logic [15:0] stage_value;
    logic [15:0] stage_log;
    logic [15:0] total_count;

    assign stage_value = total_step ? total_count : symbol_word[16 * symbol_index +: 16];

    log2_unit u_log (
        .value     (stage_value),
        .log_value (stage_log)
    );

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            total_count <= '0;
        end else if (symbol_valid) begin
            total_count <= total_count + stage_value;
        end
    end

    // MULTIPLY STAGE
    logic        multiply_symbol;
    logic        multiply_total;
    logic [15:0] multiply_value;
    logic [15:0] multiply_log;
    logic [23:0] product_high;
    logic [17:0] product_low;
    logic        multiply_clk;

    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (symbol_valid | total_step | core_reset),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    always_ff @(posedge multiply_clk) begin
        multiply_value <= stage_value;
        multiply_log <= stage_log;
    end

    assign product_high = multiply_value * multiply_log[15:8];
    assign product_low = 18'(({8'b0, multiply_value} * {16'b0, multiply_log[7:0]}) >> 6);

    // ACCUMULATE STAGE
    // The high partial product is zero below bit 8 once aligned, so the floor of the scaled product is the sum
    // of the two parts shifted separately and the low six bits are dropped.
    logic        accumulate_symbol;
    logic        accumulate_total;
    logic [23:0] partial_high;
    logic [17:0] partial_low;
    logic [25:0] symbol_sum;
    logic [25:0] cost_difference;
    logic        accumulate_clk;

    clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (multiply_symbol | multiply_total | core_reset),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        partial_high <= product_high;
        partial_low <= product_low;
    end

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            symbol_sum <= '0;
        end else if (accumulate_symbol) begin
            symbol_sum <= symbol_sum + {partial_high, 2'b00} + 26'(partial_low);
        end

        if (accumulate_total) begin
            cost_difference <= {partial_high, 2'b00} + 26'(partial_low) - symbol_sum;
        end
    end

    // FINAL STAGE
    logic        final_valid;
    logic [29:0] merge_raw;
    logic [21:0] merge_cost;

    assign merge_raw = {4'b0, cost_difference} - {1'b0, job_cost_sum};

    always_comb begin
        if (merge_raw[29]) begin
            merge_cost = '0;
        end else if (merge_raw[28:0] > 29'(COST_CEILING)) begin
            merge_cost = COST_CEILING;
        end else begin
            merge_cost = merge_raw[21:0];
        end
    end

    always_ff @(posedge clk) begin
        if (final_valid) begin
            result_cost <= job_single ? {2'b00, cost_difference} : {6'b0, merge_cost};
        end
    end

    // PIPELINE CONTROL
    always_ff @(posedge clk) begin
        if (core_reset) begin
            job_loaded <= 1'b0;
            running <= 1'b0;
            multiply_symbol <= 1'b0;
            multiply_total <= 1'b0;
            accumulate_symbol <= 1'b0;
            accumulate_total <= 1'b0;
            final_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (job_load) begin
                job_loaded <= job_valid;
            end else if (sweep_start) begin
                job_loaded <= 1'b0;
            end

            if (sweep_start) begin
                running <= job_loaded;
            end else if (final_valid) begin
                running <= 1'b0;
            end

            multiply_symbol <= symbol_valid;
            multiply_total <= total_step;
            accumulate_symbol <= multiply_symbol;
            accumulate_total <= multiply_total;
            final_valid <= accumulate_total;
            result_valid <= final_valid;
        end
    end

    // CHECKS
    // The last operand word was read two cycles before its capture, and the result is due within 12 cycles
    // of that read. The pipeline gives it 11 cycles after the read.
    assert property (@(posedge clk) disable iff (core_reset) $past(last_capture, 9) |-> result_valid);

    assert property (@(posedge clk) disable iff (core_reset) job_load |-> !running);

endmodule
