// Packer that codes the header and one token a cycle into 64-bit output words.
module bit_pack (
    input  logic             clk,
    input  logic             core_reset,
    input  logic             scan_en,

    // TOKEN QUEUE
    input  logic             pack_valid,
    output logic             pack_ready,
    input  logic [2:0]       pack_kind,
    input  logic             pack_first,
    input  logic [5:0]       pack_context,
    input  logic [7:0]       pack_symbol,
    input  logic [5:0]       pack_length,
    input  logic [45:0]      pack_bits,
    input  logic [5:0]       pack_errors,

    // CODE TABLES
    output logic             read_enable,
    output logic             read_bank,
    output logic [10:0]      read_address,
    input  logic [38:0]      read_data,
    output logic             lookup_bank,
    output logic [5:0]       lookup_context,
    input  logic [3:0]       lookup_cluster,
    input  logic             lookup_present,
    input  logic [1:0][4:0]  bank_count,
    input  logic [1:0][23:0] bank_latency,
    input  logic [1:0]       bank_valid,
    output logic             clear_valid,
    output logic             clear_bank,

    // OUTPUT FIFO
    output logic             fifo_valid,
    input  logic             fifo_ready,     // room for every word in flight
    output logic [63:0]      fifo_data,
    output logic [2:0]       fifo_bytes,
    output logic             fifo_last,
    output logic             fifo_status
);

    // Entry kinds from the token queue (4 is a mark, which only sets status bits) and the header slots
    localparam logic [2:0] KIND_LITERAL  = 3'd0;
    localparam logic [2:0] KIND_PRECODED = 3'd1;
    localparam logic [2:0] KIND_STATUS   = 3'd2;
    localparam logic [2:0] KIND_END      = 3'd3;
    localparam logic [2:0] KIND_COUNT    = 3'd5;
    localparam logic [2:0] KIND_MAP      = 3'd6;
    localparam logic [2:0] KIND_TABLE    = 3'd7;

    localparam logic [2:0] STATE_TOKENS = 3'd0;
    localparam logic [2:0] STATE_WAIT   = 3'd1;
    localparam logic [2:0] STATE_COUNT  = 3'd2;
    localparam logic [2:0] STATE_MAP    = 3'd3;
    localparam logic [2:0] STATE_TABLE  = 3'd4;
    localparam logic [2:0] STATE_FIRST  = 3'd5;

    // HEADER SLOTS AND TOKEN ACCEPTANCE

    logic [2:0]  state;
    logic        front_bank;
    logic [4:0]  header_count;
    logic [10:0] header_index;
    logic        header_slot;
    logic        accept;
    logic        issue;
    logic [2:0]  issue_kind;
    logic        last_map;
    logic        last_table;

    assign pack_ready = fifo_ready & ((state == STATE_TOKENS & !pack_first) | state == STATE_FIRST);
    assign accept = pack_valid & pack_ready;
    assign header_slot = fifo_ready & (state == STATE_COUNT | state == STATE_MAP | state == STATE_TABLE);
    assign issue = accept | header_slot;
    assign last_map = header_index[5:0] == 6'd63;
    assign last_table = header_index[10:7] == 4'(header_count - 5'd1) & header_index[6:0] == 7'd127;

    always_comb begin
        case (state)
            STATE_COUNT: issue_kind = KIND_COUNT;
            STATE_MAP:   issue_kind = KIND_MAP;
            STATE_TABLE: issue_kind = KIND_TABLE;
            default:     issue_kind = pack_kind;
        endcase
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            state <= STATE_TOKENS;
            front_bank <= 1'b0;
            header_index <= '0;
        end else begin
            case (state)
                STATE_TOKENS: begin
                    if (pack_valid & pack_first)
                        state <= STATE_WAIT;
                end
                STATE_WAIT: begin
                    if (bank_valid[front_bank])
                        state <= STATE_COUNT;
                end
                STATE_COUNT: begin
                    header_index <= '0;
                    if (fifo_ready)
                        state <= header_count == 5'd0 ? STATE_FIRST : STATE_MAP;
                end
                STATE_MAP: begin
                    if (fifo_ready) begin
                        header_index <= last_map ? 11'd0 : header_index + 11'd1;
                        if (last_map)
                            state <= STATE_TABLE;
                    end
                end
                STATE_TABLE: begin
                    if (fifo_ready) begin
                        header_index <= header_index + 11'd1;
                        if (last_table)
                            state <= STATE_FIRST;
                    end
                end
                STATE_FIRST: begin
                    if (accept)
                        state <= STATE_TOKENS;
                end
                default: state <= STATE_TOKENS;
            endcase
            if (accept & pack_kind == KIND_END)
                front_bank <= ~front_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_WAIT)
            header_count <= bank_count[front_bank];
    end

    // LOOKUP STAGE

    logic        lookup_valid;
    logic [2:0]  lookup_kind;
    logic [10:0] lookup_index;        // symbol, or table address of a header word
    logic [5:0]  lookup_length;
    logic [45:0] lookup_bits;
    logic [5:0]  lookup_errors;
    logic        lookup_clock;

    clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (issue | core_reset),
        .test_enable (scan_en),
        .gated_clk   (lookup_clock)
    );

    always_ff @(posedge clk) begin
        if (core_reset)
            lookup_valid <= 1'b0;
        else
            lookup_valid <= issue;
    end

    always_ff @(posedge lookup_clock) begin
        lookup_kind <= issue_kind;
        lookup_bank <= front_bank;
        lookup_context <= accept ? pack_context : header_index[5:0];
        lookup_index <= accept ? {3'b000, pack_symbol} : header_index;
        lookup_length <= pack_length;
        lookup_bits <= pack_bits;
        lookup_errors <= accept ? pack_errors : 6'd0;
    end

    // TABLE READ STAGE

    logic        fetch_valid;
    logic [2:0]  fetch_kind;
    logic        fetch_bank;
    logic [10:0] fetch_index;
    logic [3:0]  fetch_cluster;
    logic        fetch_present;
    logic [5:0]  fetch_length;
    logic [45:0] fetch_bits;
    logic [5:0]  fetch_errors;
    logic        fetch_clock;

    clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (lookup_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (fetch_clock)
    );

    always_ff @(posedge clk) begin
        if (core_reset)
            fetch_valid <= 1'b0;
        else
            fetch_valid <= lookup_valid;
    end

    always_ff @(posedge fetch_clock) begin
        fetch_kind <= lookup_kind;
        fetch_bank <= lookup_bank;
        fetch_index <= lookup_index;
        fetch_cluster <= lookup_cluster;
        fetch_present <= lookup_present;
        fetch_length <= lookup_length;
        fetch_bits <= lookup_bits;
        fetch_errors <= lookup_errors;
    end

    assign read_enable = fetch_valid & ((fetch_kind == KIND_LITERAL & fetch_present) | fetch_kind == KIND_TABLE);
    assign read_bank = fetch_bank;
    assign read_address = fetch_kind == KIND_TABLE ? fetch_index : {fetch_cluster, fetch_index[7:1]};

    // Reading a bank that is not valid would take a half-built code table
    read_valid_bank : assert property (@(posedge clk) disable iff (core_reset) read_enable |-> bank_valid[read_bank]);

    // READ DATA STAGE

    logic        data_valid;
    logic [2:0]  data_kind;
    logic        data_bank;
    logic        data_odd;
    logic        data_read;
    logic [3:0]  data_cluster;
    logic        data_present;
    logic [5:0]  data_length;
    logic [45:0] data_bits;
    logic [5:0]  data_errors;
    logic        data_clock;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (fetch_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    always_ff @(posedge clk) begin
        if (core_reset)
            data_valid <= 1'b0;
        else
            data_valid <= fetch_valid;
    end

    always_ff @(posedge data_clock) begin
        data_kind <= fetch_kind;
        data_bank <= fetch_bank;
        data_odd <= fetch_index[0];
        data_read <= read_enable;
        data_cluster <= fetch_cluster;
        data_present <= fetch_present;
        data_length <= fetch_length;
        data_bits <= fetch_bits;
        data_errors <= fetch_errors;
    end

    // The end has passed its last table read, so the bank can take the next build
    assign clear_valid = data_valid & data_kind == KIND_END;
    assign clear_bank = data_bank;

    // FIELD STAGE

    logic        field_valid;
    logic [2:0]  field_kind;
    logic        field_bank;
    logic        field_odd;
    logic [3:0]  field_cluster;
    logic        field_present;
    logic [5:0]  field_length;
    logic [45:0] field_bits;
    logic [5:0]  field_errors;
    logic [38:0] field_word;
    logic        field_clock;
    logic        word_clock;

    clock_gate u_field_gate (
        .clk         (clk),
        .enable      (data_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (field_clock)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      ((data_valid & data_read) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
    );

    always_ff @(posedge clk) begin
        if (core_reset)
            field_valid <= 1'b0;
        else
            field_valid <= data_valid;
    end

    always_ff @(posedge field_clock) begin
        field_kind <= data_kind;
        field_bank <= data_bank;
        field_odd <= data_odd;
        field_cluster <= data_cluster;
        field_present <= data_present;
        field_length <= data_length;
        field_bits <= data_bits;
        field_errors <= data_errors;
    end

    always_ff @(posedge word_clock) begin
        field_word <= read_data;
    end

    logic [18:0] symbol_entry;
    logic        symbol_coded;
    logic [45:0] append_raw;
    logic [5:0]  append_length;
    logic [45:0] append_bits;
    logic [5:0]  append_errors;

    assign symbol_entry = field_odd ? field_word[37:19] : field_word[18:0];
    assign symbol_coded = field_present & symbol_entry[18:15] != 4'd0;

    always_comb begin
        append_raw = field_bits;
        append_length = 6'd0;
        append_errors = field_errors;
        case (field_kind)
            KIND_LITERAL: begin
                append_raw = {31'd0, symbol_entry[14:0]};
                if (symbol_coded)
                    append_length = {2'b00, symbol_entry[18:15]};
                else
                    append_errors[3] = 1'b1;
            end
            KIND_PRECODED: begin
                append_length = field_length;
            end
            KIND_COUNT: begin
                append_raw = {41'd0, bank_count[field_bank]};
                append_length = 6'd5;
            end
            KIND_MAP: begin
                append_raw = {42'd0, field_present ? field_cluster : 4'd0};
                append_length = 6'd4;
            end
            KIND_TABLE: begin
                append_raw = {38'd0, field_word[37:34], field_word[18:15]};
                append_length = 6'd8;
            end
            default: begin
            end
        endcase
    end

    // Bits above the length are not guaranteed zero in a precoded field
    assign append_bits = append_raw & ~({46{1'b1}} << append_length);

    // SHIFT STAGE

    logic        place_valid;
    logic        place_data;          // a slot that appends bits
    logic        place_end;
    logic        place_status;
    logic        place_count;
    logic        place_bank;
    logic [5:0]  place_length;
    logic [45:0] place_bits;
    logic [5:0]  place_errors;
    logic        place_limited;
    logic        place_clock;

    clock_gate u_place_gate (
        .clk         (clk),
        .enable      (field_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (place_clock)
    );

    always_ff @(posedge clk) begin
        if (core_reset)
            place_valid <= 1'b0;
        else
            place_valid <= field_valid;
    end

    always_ff @(posedge place_clock) begin
        place_data <= field_kind == KIND_LITERAL | field_kind == KIND_PRECODED | field_kind == KIND_COUNT
                      | field_kind == KIND_MAP | field_kind == KIND_TABLE;
        place_end <= field_kind == KIND_END;
        place_status <= field_kind == KIND_STATUS;
        place_count <= field_kind == KIND_COUNT;
        place_bank <= field_bank;
        place_length <= append_length;
        place_bits <= append_bits;
        place_errors <= append_errors;
        place_limited <= field_kind == KIND_TABLE & field_word[38];
    end

    logic [6:0]   fill;                // bits waiting in the accumulator, 0 to 64
    logic [6:0]   total;
    logic         place_emit;
    logic [109:0] place_shifted;

    assign total = fill + {1'b0, place_length};
    assign place_emit = place_data & total > 7'd64;
    assign place_shifted = {64'd0, place_bits} << fill;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            fill <= 7'd0;
        end else if (place_valid) begin
            if (place_data)
                fill <= place_emit ? total - 7'd64 : total;
            else if (place_end)
                fill <= 7'd0;
        end
    end

    // Every meta-block starts at bit 0 and has its 5 count bits before its end
    fill_at_count : assert property (@(posedge clk) disable iff (core_reset)
        place_valid & place_count |-> fill == 7'd0);
    fill_before_end : assert property (@(posedge clk) disable iff (core_reset)
        place_valid & place_end |-> fill != 7'd0);

    // MERGE STAGE

    logic         merge_valid;
    logic         merge_data;
    logic         merge_end;
    logic         merge_status;
    logic         merge_count;
    logic         merge_bank;
    logic         merge_emit;
    logic [2:0]   merge_bytes;
    logic [109:0] merge_shifted;
    logic [5:0]   merge_errors;
    logic         merge_limited;
    logic         merge_clock;

    clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (place_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (merge_clock)
    );

    always_ff @(posedge clk) begin
        if (core_reset)
            merge_valid <= 1'b0;
        else
            merge_valid <= place_valid;
    end

    always_ff @(posedge merge_clock) begin
        merge_data <= place_data;
        merge_end <= place_end;
        merge_status <= place_status;
        merge_count <= place_count;
        merge_bank <= place_bank;
        merge_emit <= place_emit;
        merge_bytes <= 3'((fill - 7'd1) >> 3);
        merge_shifted <= place_shifted;
        merge_errors <= place_errors;
        merge_limited <= place_limited;
    end

    logic [63:0] accumulator;
    logic [63:0] combined;
    logic        merge_word;
    logic        accumulator_clock;

    assign merge_word = merge_valid & (merge_emit | merge_end | merge_status);

    // A header starts from an empty accumulator, so it never needs a reset
    assign combined = merge_count ? merge_shifted[63:0] : accumulator | merge_shifted[63:0];

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      ((merge_valid & merge_data) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
        accumulator <= merge_emit ? {18'd0, merge_shifted[109:64]} : combined;
    end

    // Status registers
    logic [5:0]  errors;
    logic [15:0] ended;
    logic [4:0]  pass_count;
    logic [23:0] pass_latency;
    logic        status_clock;

    // Sticky length-limited flag from bit 38 of the header words, in stream order. Nothing reads it in the
    // base, so it carries keep for the respin, which routes it to status bit 32.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic limited;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        if (core_reset) begin
            errors <= 6'd0;
            ended <= 16'd0;
            limited <= 1'b0;
        end else if (merge_valid) begin
            errors <= errors | merge_errors;
            limited <= limited | merge_limited;
            if (merge_end)
                ended <= ended + 16'd1;
        end
    end

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      ((merge_valid & merge_count) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (status_clock)
    );

    always_ff @(posedge status_clock) begin
        pass_count <= bank_count[merge_bank];
        pass_latency <= bank_latency[merge_bank];
    end

    // OUTPUT WORD

    logic word_out_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (merge_word | core_reset),
        .test_enable (scan_en),
        .gated_clk   (word_out_clock)
    );

    always_ff @(posedge clk) begin
        if (core_reset)
            fifo_valid <= 1'b0;
        else
            fifo_valid <= merge_word;
    end

    always_ff @(posedge word_out_clock) begin
        if (merge_status)
            fifo_data <= {pass_latency, 7'd0, 1'b0, 2'b00, errors, 3'b000, pass_count, ended};
        else if (merge_end)
            fifo_data <= accumulator;
        else
            fifo_data <= combined;
        fifo_bytes <= merge_end ? merge_bytes : 3'd7;
        fifo_last <= merge_end;
        fifo_status <= merge_status;
    end

endmodule
