// Token port front end: skid buffer, decode, pass tracking and the queues to the banks and the packer.
module tok_ingress (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,

    // TOKEN PORT
    input  logic        tok_valid,
    output logic        tok_ready,
    input  logic [55:0] tok_data,

    // HISTOGRAM BANKS
    output logic        lit_valid,
    input  logic        lit_ready,
    output logic [5:0]  lit_context,
    output logic [7:0]  lit_symbol,
    input  logic        hist_free,

    // COUNTING PASS
    output logic        count_start,
    output logic        count_bank,
    output logic        count_end,
    output logic [4:0]  end_limit,
    output logic [21:0] end_threshold,
    output logic [63:0] end_present,

    // PACKER QUEUE
    output logic        pack_valid,
    input  logic        pack_ready,
    output logic [2:0]  pack_kind,
    output logic        pack_first,
    output logic [5:0]  pack_context,
    output logic [7:0]  pack_symbol,
    output logic [5:0]  pack_length,
    output logic [45:0] pack_bits,
    output logic [5:0]  pack_errors
);

    localparam logic [2:0] TOKEN_LITERAL = 3'd0;
    localparam logic [2:0] TOKEN_FIELD = 3'd1;
    localparam logic [2:0] TOKEN_CONFIG = 3'd2;
    localparam logic [2:0] TOKEN_STATUS = 3'd3;
    localparam logic [2:0] TOKEN_END = 3'd4;

    localparam logic [2:0] PACK_LITERAL = 3'd0;
    localparam logic [2:0] PACK_FIELD = 3'd1;
    localparam logic [2:0] PACK_STATUS = 3'd2;
    localparam logic [2:0] PACK_END = 3'd3;
    localparam logic [2:0] PACK_MARK = 3'd4;

    // Positions in pack_errors, status bit minus 24
    localparam int ERROR_RESERVED = 0;
    localparam int ERROR_CONFIG = 1;
    localparam int ERROR_ORDER = 2;
    localparam int ERROR_LENGTH = 4;
    localparam int ERROR_OVERFLOW = 5;

    logic consume;

    // SKID BUFFER
    // Two entries behind a registered ready. The data registers load whenever their entry is free, so
    // tok_valid reaches only the valid bits and the pointer.
    logic [1:0]  entry_valid;
    logic [55:0] entry_data_0;
    logic [55:0] entry_data_1;
    logic        write_pointer;
    logic        read_pointer;
    logic        ready_q;
    logic        opened;
    logic        accept;
    logic [1:0]  entry_valid_next;
    logic [1:0]  entry_load;
    logic        entry_clk_0;
    logic        entry_clk_1;

    assign tok_ready = ready_q & ~core_reset;
    assign accept = tok_valid & tok_ready;

    assign entry_load[0] = ~write_pointer & ~entry_valid[0];
    assign entry_load[1] = write_pointer & ~entry_valid[1];

    clock_gate u_entry_gate_0 (
        .clk         (clk),
        .enable      (entry_load[0] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk_0)
    );

    clock_gate u_entry_gate_1 (
        .clk         (clk),
        .enable      (entry_load[1] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk_1)
    );

    always_ff @(posedge entry_clk_0) begin
        entry_data_0 <= tok_data;
    end

    always_ff @(posedge entry_clk_1) begin
        entry_data_1 <= tok_data;
    end

    assign entry_valid_next[0] = (entry_valid[0] & ~(consume & ~read_pointer)) | (accept & ~write_pointer);
    assign entry_valid_next[1] = (entry_valid[1] & ~(consume & read_pointer)) | (accept & write_pointer);

    // Ready stays low after reset until the first clear of the banks has finished.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            entry_valid <= '0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            ready_q <= 1'b0;
            opened <= 1'b0;
        end else begin
            entry_valid <= entry_valid_next;
            write_pointer <= write_pointer ^ accept;
            read_pointer <= read_pointer ^ consume;
            ready_q <= (opened | hist_free) & ~&entry_valid_next;
            opened <= opened | hist_free;
        end
    end

    // DECODE
    logic [55:0] head;
    logic        head_valid;
    logic        head_coding;
    logic [2:0]  head_kind;
    logic [4:0]  head_limit;
    logic        head_is_literal;
    logic        head_is_field;
    logic        head_is_config;
    logic        head_is_status;
    logic        head_is_end;
    logic        head_is_reserved;
    logic        bad_config;
    logic        long_field;

    assign head = read_pointer ? entry_data_1 : entry_data_0;
    assign head_valid = entry_valid[read_pointer];
    assign head_coding = head[55];
    assign head_kind = head[54:52];
    assign head_limit = head[26:22];

    assign head_is_literal = head_kind == TOKEN_LITERAL;
    assign head_is_field = head_kind == TOKEN_FIELD;
    assign head_is_config = head_kind == TOKEN_CONFIG;
    assign head_is_status = head_kind == TOKEN_STATUS;
    assign head_is_end = head_kind == TOKEN_END;
    assign head_is_reserved = head_kind > TOKEN_END;

    assign bad_config = (head_limit == 5'd0) | (head_limit > 5'd16);
    assign long_field = head[51:46] > 6'd46;

    // PASS STATE
    logic        count_active;        // a counting pass has begun
    logic        count_wait;          // banks not yet seen busy after the last count_end
    logic [15:0] literal_count;
    logic [1:0]  counted;             // counted meta-blocks not yet coded
    logic        code_active;         // a coding pass has begun
    logic        code_drop;           // and it is dropped
    logic        code_first;          // no entry of the coding pass sent yet
    logic [5:0]  errors_sent;
    logic [4:0]  pending_limit;
    logic [21:0] pending_threshold;
    logic [63:0] present;
    logic        count_parity;

    // TOKEN ACTIONS
    // Each error bit is sticky downstream, so only the first mark for each bit is sent.
    logic       count_open;
    logic       lit_slot_free;
    logic       pack_slot_free;
    logic       over_limit;
    logic       code_starting;
    logic       code_dropping;
    logic       want_literal;
    logic       want_pack;
    logic [2:0] entry_kind;
    logic [5:0] entry_errors;
    logic       entry_first;
    logic       wait_literal_drain;
    logic       take_config;
    logic       count_token_end;
    logic       code_token_end;

    assign count_open = hist_free & ~count_wait;
    assign lit_slot_free = ~lit_valid | lit_ready;
    assign pack_slot_free = ~pack_valid | pack_ready;
    assign over_limit = literal_count == 16'hFFFF;
    assign code_starting = ~code_active;
    assign code_dropping = code_drop | (code_starting & (counted == 2'd0));

    always_comb begin
        want_literal = 1'b0;
        want_pack = 1'b0;
        entry_kind = PACK_MARK;
        entry_errors = '0;
        entry_first = 1'b0;
        wait_literal_drain = 1'b0;
        take_config = 1'b0;

        if (!head_coding) begin
            if (head_is_literal) begin
                if (over_limit) begin
                    want_pack = ~errors_sent[ERROR_OVERFLOW];
                    entry_errors[ERROR_OVERFLOW] = 1'b1;
                end else begin
                    want_literal = 1'b1;
                end
            end else if (head_is_config) begin
                if (bad_config) begin
                    want_pack = ~errors_sent[ERROR_CONFIG];
                    entry_errors[ERROR_CONFIG] = 1'b1;
                end else begin
                    take_config = 1'b1;
                end
            end else if (head_is_end) begin
                wait_literal_drain = 1'b1;
            end else if (head_is_reserved) begin
                want_pack = ~errors_sent[ERROR_RESERVED];
                entry_errors[ERROR_RESERVED] = 1'b1;
            end
        end else if (code_dropping) begin
            // A dropped pass marks bit 26 on its first token, and a reserved kind still marks bit 24.
            if (code_starting) begin
                want_pack = ~errors_sent[ERROR_ORDER];
                entry_errors[ERROR_ORDER] = 1'b1;
            end
            if (head_is_reserved) begin
                want_pack = want_pack | ~errors_sent[ERROR_RESERVED];
                entry_errors[ERROR_RESERVED] = 1'b1;
            end
        end else begin
            entry_first = code_starting | code_first;
            if (head_is_literal) begin
                want_pack = 1'b1;
                entry_kind = PACK_LITERAL;
            end else if (head_is_field) begin
                if (long_field) begin
                    want_pack = ~errors_sent[ERROR_LENGTH];
                    entry_errors[ERROR_LENGTH] = 1'b1;
                end else begin
                    want_pack = 1'b1;
                    entry_kind = PACK_FIELD;
                end
            end else if (head_is_config) begin
                // A configuration in a coding pass is ignored completely, whatever its limit.
            end else if (head_is_status) begin
                want_pack = 1'b1;
                entry_kind = PACK_STATUS;
            end else if (head_is_end) begin
                want_pack = 1'b1;
                entry_kind = PACK_END;
            end else begin
                want_pack = ~errors_sent[ERROR_RESERVED];
                entry_errors[ERROR_RESERVED] = 1'b1;
            end
        end
    end

    assign consume = head_valid
                   & (head_coding | count_open)
                   & (~want_literal | lit_slot_free)
                   & (~want_pack | pack_slot_free)
                   & (~wait_literal_drain | lit_slot_free);

    assign count_token_end = consume & ~head_coding & head_is_end;
    assign code_token_end = consume & head_coding & head_is_end & ~code_dropping;

    // PASS TRACKING
    always_ff @(posedge clk) begin
        if (core_reset) begin
            count_active <= 1'b0;
            count_wait <= 1'b0;
            literal_count <= '0;
            counted <= '0;
            code_active <= 1'b0;
            code_drop <= 1'b0;
            code_first <= 1'b0;
            errors_sent <= '0;
            pending_limit <= 5'd16;
            pending_threshold <= '0;
            count_parity <= 1'b0;
            count_start <= 1'b0;
            count_end <= 1'b0;
        end else begin
            count_start <= consume & ~head_coding & ~count_active;
            count_end <= count_token_end;

            if (consume && !head_coding) begin
                count_active <= ~head_is_end;
            end

            if (count_token_end) begin
                count_wait <= 1'b1;
            end else if (!hist_free) begin
                count_wait <= 1'b0;
            end

            if (count_token_end) begin
                literal_count <= '0;
            end else if (consume && want_literal) begin
                literal_count <= literal_count + 16'd1;
            end

            counted <= counted + 2'(count_token_end) - 2'(code_token_end);

            if (count_end) begin
                count_parity <= ~count_parity;
            end

            if (consume && head_coding) begin
                code_active <= ~head_is_end;
                code_drop <= code_dropping & ~head_is_end;
                code_first <= entry_first & ~want_pack & ~head_is_end;
            end

            if (consume && want_pack) begin
                errors_sent <= errors_sent | entry_errors;
            end

            if (consume && take_config) begin
                pending_limit <= head_limit;
                pending_threshold <= head[21:0];
            end
        end
    end

    // PRESENT CONTEXTS
    // Counting is held off until the banks drop hist_free, so the vector is stable while count_end is high.
    always_ff @(posedge clk) begin
        if (core_reset || count_end) begin
            present <= '0;
        end else if (consume && want_literal) begin
            present[head[13:8]] <= 1'b1;
        end
    end

    assign count_bank = count_parity;
    assign end_limit = pending_limit;
    assign end_threshold = pending_threshold;
    assign end_present = present;

    // LITERAL QUEUE
    always_ff @(posedge clk) begin
        if (core_reset) begin
            lit_valid <= 1'b0;
        end else if (consume && want_literal) begin
            lit_valid <= 1'b1;
        end else if (lit_ready) begin
            lit_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (consume && want_literal) begin
            lit_context <= head[13:8];
            lit_symbol <= head[7:0];
        end
    end

    // PACKER QUEUE
    // One payload register serves every kind, because the literal fields lie inside the field bits.
    logic [51:0] pack_payload;
    logic        pack_clk;
    logic        pack_load;

    assign pack_load = consume & want_pack;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            pack_valid <= 1'b0;
        end else if (pack_load) begin
            pack_valid <= 1'b1;
        end else if (pack_ready) begin
            pack_valid <= 1'b0;
        end
    end

    clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (pack_load | core_reset),
        .test_enable (scan_en),
        .gated_clk   (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
        pack_kind <= entry_kind;
        pack_first <= entry_first;
        pack_errors <= entry_errors;
        pack_payload <= head[51:0];
    end

    assign pack_context = pack_payload[13:8];
    assign pack_symbol = pack_payload[7:0];
    assign pack_length = pack_payload[51:46];
    assign pack_bits = pack_payload[45:0];

    // CHECKS
    assert property (@(posedge clk) disable iff (core_reset) count_token_end |-> counted != 2'd3);

endmodule
