// Cost lane, computing one own cost or one merge cost per histogram sweep.
module cost_lane (
    input  logic              clk,
    input  logic              core_reset,
    input  logic              scan_en,

    // JOB
    input  logic              job_load,
    input  logic              job_valid,
    input  logic              job_single,
    // The lane channels select the operands by bank, so only the slot bits are read here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [5:0]        job_a,
    input  logic [5:0]        job_b,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [28:0]       job_cost_sum,

    // SWEEP
    input  logic              sweep_start,
    input  logic              sweep_valid,
    input  logic [5:0]        sweep_window,
    input  logic [1:0]        sweep_slot,
    input  logic [1:0][15:0]  sweep_count,      // one from each lane channel

    // RESULT
    output logic              result_valid,
    output logic [27:0]       result_cost
);

    localparam logic [21:0] COST_CEILING = 22'h3FFFFE;

    // Sklansky prefix adder with a carry in. Synthesis shrinks a plain add until it just meets its own wire
    // estimate, which is too optimistic for the counts from the lane channels and for the accumulators.
    function automatic logic [31:0] prefix_add(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
        logic [31:0] generate_bits;
        logic [31:0] propagate_bits;
        logic [4:0]  below;             // top bit of the group that bit i joins
        generate_bits = x & y;
        propagate_bits = x ^ y;
        generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
        for (int level = 0; level < 5; level++) begin
            for (int i = 0; i < 32; i++) begin
                if (i[level]) begin
                    below = 5'(((i >> level) << level) - 1);
                    generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[below]);
                    propagate_bits[i] = propagate_bits[i] & propagate_bits[below];
                end
            end
        end
        return x ^ y ^ {generate_bits[30:0], carry_in};
    endfunction

    // Three operands to two, ahead of one carry-propagating add
    function automatic logic [63:0] carry_save(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
        return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
    endfunction

    logic        job_loaded;
    logic        running;

    // WINDOW TIMING
    // The channels send a window's counts in the four cycles after the operand in the later slot is read out.
    logic [1:0] late_slot;
    logic       capture_late;
    logic       last_capture;

    always_comb begin
        if (job_single || job_a[5:4] > job_b[5:4]) begin
            late_slot = job_a[5:4];
        end else begin
            late_slot = job_b[5:4];
        end
    end

    assign capture_late = running & sweep_valid & (sweep_slot == late_slot);
    assign last_capture = capture_late & (sweep_window == 6'd63);

    // COUNT ARRIVAL
    // One channel sends zero when both operands sit on its far side, so the sum is the pair's count.
    logic        count_valid;
    logic [1:0]  count_index;
    logic        final_window;
    logic        total_next;
    logic [15:0] symbol_count;
    logic        count_clk;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            count_valid <= 1'b0;
            count_index <= '0;
            final_window <= 1'b0;
            total_next <= 1'b0;
        end else begin
            total_next <= count_valid & (count_index == 2'd3) & final_window;

            if (capture_late) begin
                count_valid <= 1'b1;
                count_index <= '0;
            end else if (count_valid) begin
                count_valid <= count_index != 2'd3;
                count_index <= count_index + 2'd1;
            end

            if (sweep_start) begin
                final_window <= 1'b0;
            end else if (last_capture) begin
                final_window <= 1'b1;
            end
        end
    end

    // After the last count the register takes the total, so the logarithm reads one register in every step.
    logic [15:0] total_count;
    logic [15:0] running_total;

    assign running_total = 16'(prefix_add(32'(total_count), 32'(symbol_count), 1'b0));

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_valid | total_next | core_reset),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (total_next) begin
            symbol_count <= running_total;
        end else begin
            symbol_count <= 16'(prefix_add(32'(sweep_count[0]), 32'(sweep_count[1]), 1'b0));
        end
    end

    // SYMBOL SEQUENCE
    logic       symbol_valid;
    logic       total_step;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            symbol_valid <= 1'b0;
            total_step <= 1'b0;
        end else begin
            symbol_valid <= count_valid;
            total_step <= total_next;
        end
    end

    // LOGARITHM STAGE
    logic [15:0] stage_log;

    log2_unit u_log (
        .value     (symbol_count),
        .log_value (stage_log)
    );

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            total_count <= '0;
        end else if (symbol_valid) begin
            total_count <= running_total;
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
        multiply_value <= symbol_count;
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

    // The new sum takes the two partial products and the old sum, and the difference takes them with the sum
    // inverted and a carry in.
    logic [63:0] sum_terms;
    logic [63:0] difference_terms;

    assign sum_terms = carry_save(32'({partial_high, 2'b00}), 32'(partial_low), 32'(symbol_sum));
    assign difference_terms = carry_save(32'({partial_high, 2'b00}), 32'(partial_low), ~32'(symbol_sum));

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            symbol_sum <= '0;
        end else if (accumulate_symbol) begin
            symbol_sum <= 26'(prefix_add(sum_terms[63:32], sum_terms[31:0], 1'b0));
        end

        if (accumulate_total) begin
            cost_difference <= 26'(prefix_add(difference_terms[63:32], difference_terms[31:0], 1'b1));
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
    // The last operand word is read two cycles before its capture, and the result is due within 12 cycles of
    // that read. The pipeline takes exactly 12. A reset clears the pipeline while the history that $past reads
    // stays, so the check holds only where core_reset was low in each of the ten cycles since the capture.
    assert property (@(posedge clk) disable iff (core_reset)
        $past(last_capture, 10)
        && !($past(core_reset, 1) || $past(core_reset, 2) || $past(core_reset, 3) || $past(core_reset, 4)
             || $past(core_reset, 5) || $past(core_reset, 6) || $past(core_reset, 7) || $past(core_reset, 8)
             || $past(core_reset, 9) || $past(core_reset, 10))
        |-> result_valid);

    assert property (@(posedge clk) disable iff (core_reset) job_load |-> !running);

endmodule
