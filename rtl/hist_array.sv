// Sixteen histogram banks with their schedule for literals, sweeps, merges, gathers and the clear.
module hist_array #(
    parameter int N_LANES = 8
) (
    input  logic              clk,
    input  logic              core_reset,
    input  logic              scan_en,

    // LITERALS
    input  logic              lit_valid,
    output logic              lit_ready,
    input  logic [5:0]        lit_context,
    input  logic [7:0]        lit_symbol,
    input  logic              count_end,
    output logic              hist_free,
    output logic              hist_idle,

    // SWEEP
    input  logic              sweep_start,
    output logic              sweep_valid,
    output logic [5:0]        sweep_window,
    output logic [1:0]        sweep_slot,

    // LANE OPERANDS
    input  logic                          job_load,
    input  logic [N_LANES-1:0]            job_valid,
    input  logic [N_LANES-1:0]            job_single,
    input  logic [N_LANES-1:0][5:0]       job_a,
    input  logic [N_LANES-1:0][5:0]       job_b,
    output logic [N_LANES-1:0][1:0][15:0] sweep_count,

    // MERGE
    input  logic              merge_start,
    input  logic [5:0]        merge_a,
    input  logic [5:0]        merge_b,
    output logic              merge_done,

    // GATHER
    input  logic              gather_start,
    input  logic [5:0]        gather_context,
    output logic              gather_valid,
    output logic [5:0]        gather_index,
    output logic [63:0]       gather_word,
    output logic              gather_done,

    // CLEAR
    input  logic              clear_start
);

    logic [15:0]       write_busy;
    logic [15:0]       update_pending;
    logic [15:0][63:0] read_word;
    logic [2:1][63:0]  bus_pick;
    logic [2:1][63:0]  bus_word;

    // Sklansky prefix adder. Synthesis shrinks a plain add until it just meets its own wire estimate, which
    // is far too optimistic for the select wires of a lane channel.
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

    // LITERALS
    logic [15:0] literal_bank;
    logic        literal_take;

    always_comb begin
        for (int bank = 0; bank < 16; bank++) begin
            literal_bank[bank] = lit_context[3:0] == 4'(bank);
        end
    end

    assign lit_ready = hist_free & ~|(write_busy & literal_bank);
    assign literal_take = lit_valid & lit_ready;

    // CLEAR
    // The clear runs out of reset, so the banks never hold counts of an earlier meta-block.
    logic       clear_active;
    logic [7:0] clear_address;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            clear_active <= 1'b1;
            clear_address <= '0;
            hist_free <= 1'b0;
        end else begin
            if (clear_start) begin
                clear_active <= 1'b1;
            end else if (clear_address == 8'd255) begin
                clear_active <= 1'b0;
            end

            if (clear_start) begin
                clear_address <= '0;
            end else if (clear_active) begin
                clear_address <= clear_address + 8'd1;
            end

            if (clear_active && clear_address == 8'd255) begin
                hist_free <= 1'b1;
            end else if (count_end) begin
                hist_free <= 1'b0;
            end
        end
    end

    // SWEEP SCHEDULE
    // Step 4w + t reads address {t, w} of every bank, and the read words are each bank's read register.
    logic       sweep_active;
    logic [7:0] sweep_step;
    logic       sweep_read_valid;
    logic [7:0] sweep_read_step;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            sweep_active <= 1'b0;
            sweep_step <= '0;
            sweep_read_valid <= 1'b0;
            sweep_valid <= 1'b0;
        end else begin
            if (sweep_start) begin
                sweep_active <= 1'b1;
            end else if (sweep_step == 8'd255) begin
                sweep_active <= 1'b0;
            end

            if (sweep_start) begin
                sweep_step <= '0;
            end else if (sweep_active) begin
                sweep_step <= sweep_step + 8'd1;
            end

            sweep_read_valid <= sweep_active;
            sweep_valid <= sweep_read_valid;
        end
    end

    always_ff @(posedge clk) begin
        sweep_read_step <= sweep_step;
        sweep_window <= sweep_read_step[7:2];
        sweep_slot <= sweep_read_step[1:0];
    end

    // MERGE SCHEDULE
    // A word of b reaches the merge bus four cycles after its read, which is when a's word is in the sum stage
    // of its own update, two cycles after a's read. a writes three cycles after its read.
    // Banks apart: b reads word k in step 2k and a reads it in step 2k + 2, so a reads in even steps and writes
    // in odd ones. One bank: in each six steps b reads words 2j and 2j + 1 in steps 0 and 3, a reads them in
    // steps 2 and 7 and writes them in steps 5 and 10. A period of three steps a word cannot work, because a
    // write would always land on the next read of a.
    logic        merge_active;
    logic        merge_same;
    logic [15:0] merge_bank_a;
    logic [15:0] merge_bank_b;
    logic [1:0]  merge_row_a;
    logic [1:0]  merge_row_b;
    logic [7:0]  merge_step;
    logic [2:0]  merge_phase;
    logic [5:0]  merge_pair;
    logic        merge_read_a;
    logic        merge_read_b;
    logic [5:0]  merge_word_a;
    logic [5:0]  merge_word_b;
    logic        merge_last_step;

    always_comb begin
        if (merge_same) begin
            merge_read_b = merge_active & ~merge_pair[5] & (merge_phase == 3'd0 || merge_phase == 3'd3);
            merge_read_a = merge_active & ((~merge_pair[5] & (merge_phase == 3'd2)) |
                                           ((merge_pair != 6'd0) & (merge_phase == 3'd1)));
            merge_word_b = {merge_pair[4:0], merge_phase == 3'd3};
            merge_word_a = (merge_phase == 3'd1) ? {merge_pair[4:0] - 5'd1, 1'b1} : {merge_pair[4:0], 1'b0};
            merge_last_step = merge_pair[5] & (merge_phase == 3'd4);
        end else begin
            merge_read_b = merge_active & ~merge_step[0] & ~merge_step[7];
            merge_read_a = merge_active & ~merge_step[0] & (merge_step != 8'd0) & (merge_step <= 8'd128);
            merge_word_b = merge_step[6:1];
            merge_word_a = merge_step[6:1] - 6'd1;
            merge_last_step = merge_step == 8'd131;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            merge_active <= 1'b0;
            merge_done <= 1'b0;
        end else begin
            if (merge_start) begin
                merge_active <= 1'b1;
            end else if (merge_last_step) begin
                merge_active <= 1'b0;
            end

            merge_done <= merge_active & merge_last_step;
        end
    end

    always_ff @(posedge clk) begin
        if (merge_start) begin
            merge_same <= merge_a[3:0] == merge_b[3:0];
            merge_row_a <= merge_a[5:4];
            merge_row_b <= merge_b[5:4];
            for (int bank = 0; bank < 16; bank++) begin
                merge_bank_a[bank] <= merge_a[3:0] == 4'(bank);
                merge_bank_b[bank] <= merge_b[3:0] == 4'(bank);
            end
            merge_step <= '0;
            merge_phase <= '0;
            merge_pair <= '0;
        end else if (merge_active) begin
            merge_step <= merge_step + 8'd1;
            merge_phase <= (merge_phase == 3'd5) ? 3'd0 : merge_phase + 3'd1;
            if (merge_phase == 3'd5) begin
                merge_pair <= merge_pair + 6'd1;
            end
        end
    end

    // GATHER SCHEDULE
    logic        gather_active;
    logic [15:0] gather_bank;
    logic [1:0]  gather_row;
    logic [5:0]  gather_step;
    logic        gather_read;
    logic        gather_read_late;
    logic        gather_capture;
    logic        gather_load;
    logic [5:0]  gather_read_index;
    logic [5:0]  gather_late_index;
    logic [5:0]  gather_capture_index;
    logic [5:0]  gather_load_index;

    assign gather_read = gather_active;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            gather_active <= 1'b0;
            gather_read_late <= 1'b0;
            gather_capture <= 1'b0;
            gather_load <= 1'b0;
            gather_valid <= 1'b0;
        end else begin
            if (gather_start) begin
                gather_active <= 1'b1;
            end else if (gather_step == 6'd63) begin
                gather_active <= 1'b0;
            end

            gather_read_late <= gather_read;
            gather_capture <= gather_read_late;
            gather_load <= gather_capture;
            gather_valid <= gather_load;
        end
    end

    always_ff @(posedge clk) begin
        if (gather_start) begin
            gather_row <= gather_context[5:4];
            for (int bank = 0; bank < 16; bank++) begin
                gather_bank[bank] <= gather_context[3:0] == 4'(bank);
            end
            gather_step <= '0;
        end else if (gather_active) begin
            gather_step <= gather_step + 6'd1;
        end

        gather_read_index <= gather_step;
        gather_late_index <= gather_read_index;
        gather_capture_index <= gather_late_index;
        gather_load_index <= gather_capture_index;
    end

    assign gather_index = gather_load_index;
    assign gather_word = bus_word[2];
    assign gather_done = gather_valid & (gather_index == 6'd63);

    // MERGE AND GATHER BUS
    // Each channel picks the word of its own banks into bus_pick, and both bus_word copies take the OR of the
    // two picks a cycle later. The register between them is where the bus crosses the bank columns.
    logic [15:0] bus_bank;
    logic        merge_read_late;
    logic        merge_capture;
    logic        merge_load;
    logic        bus_capture;
    logic        bus_load;

    assign bus_bank = merge_active ? merge_bank_b : gather_bank;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            merge_read_late <= 1'b0;
            merge_capture <= 1'b0;
            merge_load <= 1'b0;
        end else begin
            merge_read_late <= merge_read_b;
            merge_capture <= merge_read_late;
            merge_load <= merge_capture;
        end
    end

    assign bus_capture = merge_capture | gather_capture;
    assign bus_load = merge_load | gather_load;

    // LANE CHANNELS
    // Banks 0 to 7 face channel 1 and banks 8 to 15 face channel 2. For every lane, each channel takes the
    // operand words of its own banks, adds them and sends the sum one count a cycle. Only 16 bits a lane
    // leave each channel, because M6 is the only layer across the bank columns.
    for (genvar c = 1; c <= 2; c++) begin : g_channel
        logic [7:0][63:0] bank_word;

        assign bank_word = read_word[8 * c - 1 -: 8];

        // BUS STAGES
        logic [63:0] pick_select;
        logic        pick_clk;
        logic        bus_clk;

        always_comb begin
            pick_select = '0;
            for (int k = 0; k < 8; k++) begin
                pick_select |= bank_word[k] & {64{bus_bank[8 * (c - 1) + k]}};
            end
        end

        clock_gate u_pick_gate (
            .clk         (clk),
            .enable      (bus_capture | core_reset),
            .test_enable (scan_en),
            .gated_clk   (pick_clk)
        );

        always_ff @(posedge pick_clk) begin
            bus_pick[c] <= pick_select;
        end

        clock_gate u_bus_gate (
            .clk         (clk),
            .enable      (bus_load | core_reset),
            .test_enable (scan_en),
            .gated_clk   (bus_clk)
        );

        always_ff @(posedge bus_clk) begin
            bus_word[c] <= bus_pick[1] | bus_pick[2];
        end

        for (genvar l = 0; l < N_LANES; l++) begin : g_lane
            logic        lane_valid;
            logic        same_slot;
            logic [1:0]  late_slot;
            logic [1:0]  early_slot;
            logic [5:0]  late_context;
            logic [5:0]  early_context;
            logic [7:0]  late_select;
            logic [7:0]  early_select;
            logic [63:0] late_word;
            logic [63:0] early_word;
            logic [63:0] partner_word;
            logic [63:0] hold_word;
            logic [63:0] send_word;
            logic [1:0]  send_left;         // shifts still due after a capture
            logic        capture_early;
            logic        capture_late;
            logic        hold_clk;
            logic        send_clk;

            // JOB DECODE
            // A single job has only a late operand. Of a pair, the operand in the later slot completes the
            // window, and on equal slots both are taken together.
            assign late_context = (job_single[l] || job_a[l][5:4] > job_b[l][5:4]) ? job_a[l] : job_b[l];
            assign early_context = (job_a[l][5:4] > job_b[l][5:4]) ? job_b[l] : job_a[l];

            always_ff @(posedge clk) begin
                if (core_reset) begin
                    lane_valid <= 1'b0;
                end else if (job_load) begin
                    lane_valid <= job_valid[l];
                end
            end

            always_ff @(posedge clk) begin
                if (job_load) begin
                    same_slot <= job_single[l] | (job_a[l][5:4] == job_b[l][5:4]);
                    late_slot <= late_context[5:4];
                    early_slot <= early_context[5:4];
                    for (int k = 0; k < 8; k++) begin
                        late_select[k] <= late_context[3:0] == 4'(8 * (c - 1) + k);
                        early_select[k] <= ~job_single[l] & (early_context[3:0] == 4'(8 * (c - 1) + k));
                    end
                end
            end

            // OPERAND CAPTURE
            always_comb begin
                late_word = '0;
                early_word = '0;
                for (int k = 0; k < 8; k++) begin
                    late_word |= bank_word[k] & {64{late_select[k]}};
                    early_word |= bank_word[k] & {64{early_select[k]}};
                end
            end

            assign capture_early = lane_valid & sweep_valid & ~same_slot & (sweep_slot == early_slot);
            assign capture_late = lane_valid & sweep_valid & (sweep_slot == late_slot);
            assign partner_word = same_slot ? early_word : hold_word;

            clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (capture_early | core_reset),
                .test_enable (scan_en),
                .gated_clk   (hold_clk)
            );

            always_ff @(posedge hold_clk) begin
                hold_word <= early_word;
            end

            // COUNT OUT
            // The word shifts down a count a cycle, so the lane reads a register straight across the field.
            always_ff @(posedge clk) begin
                if (core_reset) begin
                    send_left <= '0;
                end else if (capture_late) begin
                    send_left <= 2'd3;
                end else if (send_left != 2'd0) begin
                    send_left <= send_left - 2'd1;
                end
            end

            clock_gate u_send_gate (
                .clk         (clk),
                .enable      (capture_late | (send_left != 2'd0) | core_reset),
                .test_enable (scan_en),
                .gated_clk   (send_clk)
            );

            always_ff @(posedge send_clk) begin
                if (capture_late) begin
                    for (int k = 0; k < 4; k++) begin
                        send_word[16 * k +: 16] <= prefix_sum(late_word[16 * k +: 16], partner_word[16 * k +: 16]);
                    end
                end else begin
                    send_word <= send_word >> 16;
                end
            end

            assign sweep_count[l][c - 1] = send_word[15:0];
        end
    end

    // BANK REQUESTS
    logic [7:0] common_address;
    logic [7:0] merge_address_b;

    always_comb begin
        if (clear_active) begin
            common_address = clear_address;
        end else if (sweep_active) begin
            common_address = {sweep_step[1:0], sweep_step[7:2]};
        end else if (gather_active) begin
            common_address = {gather_row, gather_step};
        end else if (merge_active) begin
            common_address = {merge_row_a, merge_word_a};
        end else begin
            common_address = {lit_context[5:4], lit_symbol[7:2]};
        end
    end

    assign merge_address_b = {merge_row_b, merge_word_b};

    for (genvar b = 0; b < 16; b++) begin : g_bank
        logic        update_valid;
        logic        read_valid;
        logic [7:0]  access_address;
        logic        ram_enable;
        logic        ram_write;
        logic [7:0]  ram_address;
        logic [63:0] ram_write_data;
        logic [63:0] ram_read_data;

        // Only this bank's own write can hold its literal, so the take is formed here and not from lit_ready
        assign update_valid = (lit_valid & hist_free & literal_bank[b] & ~write_busy[b])
                            | (merge_read_a & merge_bank_a[b]);
        assign read_valid = sweep_active | (merge_read_b & merge_bank_b[b]) | (gather_read & gather_bank[b]);
        assign access_address = (merge_read_b & merge_bank_b[b]) ? merge_address_b : common_address;

        hist_count u_count (
            .clk            (clk),
            .core_reset     (core_reset),
            .scan_en        (scan_en),
            .access_address (access_address),
            .update_valid   (update_valid),
            .update_merge   (merge_active),
            .update_lane    (lit_symbol[1:0]),
            .read_valid     (read_valid),
            .clear_valid    (clear_active),
            .merge_word     (bus_word[b / 8 + 1]),
            .write_busy     (write_busy[b]),
            .update_pending (update_pending[b]),
            .read_word      (read_word[b]),
            .ram_enable     (ram_enable),
            .ram_write      (ram_write),
            .ram_address    (ram_address),
            .ram_write_data (ram_write_data),
            .ram_read_data  (ram_read_data)
        );

        hist_ram u_ram (
            .clk         (clk),
            .test_enable (scan_en),
            .enable      (ram_enable),
            .write       (ram_write),
            .address     (ram_address),
            .write_data  (ram_write_data),
            .read_data   (ram_read_data)
        );
    end

    // IDLE
    logic busy;

    assign busy = literal_take | (|update_pending) | clear_active | sweep_active | sweep_read_valid | merge_active
                | gather_active | gather_read_late | gather_capture | gather_load | clear_start | sweep_start
                | merge_start | gather_start;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            hist_idle <= 1'b0;
        end else begin
            hist_idle <= ~busy;
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (core_reset)
        (sweep_start || merge_start || gather_start || clear_start) |-> !(sweep_active || merge_active || gather_active || clear_active));

    assert property (@(posedge clk) disable iff (core_reset) lit_valid |-> hist_free);

endmodule
