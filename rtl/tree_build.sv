// Length-limited canonical code builder, one cluster at a time through the two work macros.
module tree_build (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,

    input  logic        build_start,
    input  logic        build_bank,
    input  logic [4:0]  build_count,
    input  logic [63:0] build_live,
    output logic        tree_busy,

    output logic        gather_start,
    output logic [5:0]  gather_context,
    input  logic        gather_valid,
    input  logic [5:0]  gather_index,
    input  logic [63:0] gather_word,
    input  logic        gather_done,

    output logic        clear_start,

    output logic        table_write,
    output logic        table_bank,
    output logic [10:0] table_address,
    output logic [38:0] table_data,

    output logic        set_valid,
    output logic        set_bank,
    output logic [4:0]  set_count
);

    typedef enum logic [3:0] {
        IDLE,
        SELECT,
        GATHER,
        COPY,
        PREFIX,
        SORT,
        FILL,
        PICK_FIRST,
        PICK_SECOND,
        WRITE_NODE,
        LEVELS,
        ASSIGN,
        CODE_START,
        CODES,
        FINISH
    } state_t;

    state_t state;

    // BUILD CONTROL

    logic [4:0]  cluster_count;
    logic [4:0]  cluster_index;
    logic [63:0] live_left;
    logic [5:0]  first_live;
    logic        last_cluster;

    always_comb begin
        first_live = '0;
        for (int c = 63; c >= 0; c--) begin
            if (live_left[c])
                first_live = 6'(c);
        end
    end

    assign last_cluster = cluster_index == cluster_count - 5'd1;

    // WORK MACRO PORTS
    // The source macro holds the raw counts and later the sorted records, and the target macro holds the
    // other array of each step. The swap flag selects which of u_work0 and u_work1 is the source.

    logic        swap;
    logic        source_enable;
    logic        source_write;
    logic [7:0]  source_address;
    logic [31:0] source_write_data;
    logic [31:0] source_read_data;
    logic        target_enable;
    logic        target_write;
    logic [7:0]  target_address;
    logic [31:0] target_write_data;
    logic [31:0] target_read_data;
    logic [31:0] work0_read_data;
    logic [31:0] work1_read_data;

    work_ram u_work0 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (swap ? target_enable : source_enable),
        .write       (swap ? target_write : source_write),
        .address     (swap ? target_address : source_address),
        .write_data  (swap ? target_write_data : source_write_data),
        .read_data   (work0_read_data)
    );

    work_ram u_work1 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (swap ? source_enable : target_enable),
        .write       (swap ? source_write : target_write),
        .address     (swap ? source_address : target_address),
        .write_data  (swap ? source_write_data : target_write_data),
        .read_data   (work1_read_data)
    );

    assign source_read_data = swap ? work1_read_data : work0_read_data;
    assign target_read_data = swap ? work0_read_data : work1_read_data;

    // STREAM PIPELINE

    logic       streaming;
    logic       stream_issue;
    logic       stream_done;
    logic [8:0] items_left;
    logic [8:0] item_index;
    logic       read_valid;
    logic [7:0] read_tag;
    logic       item_valid;
    logic [5:0] item_tag;
    logic [31:0] item_word;

    assign streaming = state == COPY || state == SORT || state == LEVELS || state == ASSIGN || state == CODES;
    assign stream_issue = streaming && items_left != 9'd0;
    assign stream_done = streaming && items_left == 9'd0 && !read_valid && !item_valid;

    // SORT BOOKKEEPING

    logic [1:0]  pass;
    logic [1:0]  last_pass;
    logic [15:0] count_or;
    logic [8:0]  symbol_count;              // m
    logic [8:0]  bucket_count [16];
    logic [7:0]  bucket_next [16];
    logic [8:0]  prefix_sum;
    logic [3:0]  prefix_step;
    logic        count_a_valid;
    logic [3:0]  count_a_digit;
    logic        count_b_valid;
    logic [3:0]  count_b_digit;
    logic [15:0] item_count;
    logic [3:0]  item_digit;
    logic [3:0]  item_next_digit;
    logic        item_present;
    logic        scatter;
    logic        sort_end;
    logic        merge_begin;

    assign item_count = item_word[15:0];
    assign item_present = item_count != 16'd0;
    assign item_digit = item_count[4 * pass +: 4];

    always_comb begin
        case (pass)
            2'd0: item_next_digit = item_count[7:4];
            2'd1: item_next_digit = item_count[11:8];
            2'd2: item_next_digit = item_count[15:12];
            default: item_next_digit = 4'd0;
        endcase
    end

    assign scatter = state == SORT && item_valid && item_present;
    assign sort_end = state == SORT && stream_done && pass == last_pass;

    // Digit counts for the next pass
    always_comb begin
        count_a_valid = 1'b0;
        count_a_digit = '0;
        count_b_valid = 1'b0;
        count_b_digit = '0;
        if (state == GATHER) begin
            count_a_valid = gather_valid && gather_word[15:0] != 16'd0;
            count_a_digit = gather_word[3:0];
            count_b_valid = gather_valid && gather_word[31:16] != 16'd0;
            count_b_digit = gather_word[19:16];
        end else if (state == COPY) begin
            count_a_valid = item_valid && item_word[15:0] != 16'd0;
            count_a_digit = item_word[3:0];
            count_b_valid = item_valid && item_word[31:16] != 16'd0;
            count_b_digit = item_word[19:16];
        end else if (state == SORT) begin
            count_a_valid = scatter && pass != last_pass;
            count_a_digit = item_next_digit;
        end
    end

    always_ff @(posedge clk) begin
        if (state == SELECT) begin
            for (int d = 0; d < 16; d++)
                bucket_count[d] <= '0;
        end else if (state == PREFIX) begin
            for (int d = 0; d < 15; d++) begin
                bucket_count[d] <= bucket_count[d + 1];
                bucket_next[d] <= bucket_next[d + 1];
            end
            bucket_count[15] <= '0;
            bucket_next[15] <= prefix_sum[7:0];
        end else begin
            for (int d = 0; d < 16; d++) begin
                bucket_count[d] <= bucket_count[d] + 9'(count_a_valid && count_a_digit == 4'(d))
                                                   + 9'(count_b_valid && count_b_digit == 4'(d));
            end
            if (scatter)
                bucket_next[item_digit] <= bucket_next[item_digit] + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (state == PREFIX) begin
            prefix_sum <= prefix_sum + bucket_count[0];
            prefix_step <= prefix_step + 4'd1;
        end else begin
            prefix_sum <= '0;
            prefix_step <= '0;
        end
    end

    // PRESENCE OF EACH SYMBOL
    // The work macros keep stale lengths of absent symbols, so the first pass records presence here and the
    // code step shifts it out in symbol order.
    logic         presence_shift;
    logic         presence_clk;
    logic [255:0] presence;

    assign presence_shift = (state == SORT && pass == 2'd0 && item_valid) || (state == CODES && read_valid);

    clock_gate u_presence_gate (
        .clk         (clk),
        .enable      (core_reset || presence_shift),
        .test_enable (scan_en),
        .gated_clk   (presence_clk)
    );

    always_ff @(posedge presence_clk) begin
        presence <= {item_present && state == SORT, presence[255:1]};
    end

    // LENGTH COMPUTATION STATE

    logic [3:0]  floor_exponent;            // F = 2 ** floor_exponent
    logic [15:0] floor_value;
    logic [15:0] floor_mask;
    logic [7:0]  node_next;
    logic [8:0]  leaf_fetch;
    logic [1:0]  leaf_count;
    logic        leaf_pending;
    logic [15:0] leaf_slot [2];
    logic [7:0]  node_fetch;
    logic [1:0]  node_count;
    logic        node_pending;
    logic [23:0] node_slot [2];
    logic [23:0] first_weight;
    logic [23:0] second_weight;
    logic [1:0]  node_children;
    logic        picking;
    logic        take_node;
    logic [23:0] chosen_weight;
    logic        leaf_pop;
    logic        node_pop;
    logic        leaf_read;
    logic        node_read;
    logic        node_push;
    logic [23:0] node_weight;
    logic [15:0] arrival_count;
    logic [15:0] arrival_weight;

    assign floor_value = 16'd1 << floor_exponent;
    assign floor_mask = ~(floor_value - 16'd1);

    assign picking = state == PICK_FIRST || state == PICK_SECOND;

    // Ties go to the leaf
    assign take_node = node_count != 2'd0 && (leaf_count == 2'd0 || node_slot[0] < {8'd0, leaf_slot[0]});
    assign chosen_weight = take_node ? node_slot[0] : {8'd0, leaf_slot[0]};
    assign leaf_pop = picking && !take_node;
    assign node_pop = picking && take_node;

    assign leaf_read = (state == FILL || picking || state == WRITE_NODE) && leaf_fetch != symbol_count
                       && (({1'b0, leaf_count} + {2'b0, leaf_pending} < 3'd2) || leaf_pop);
    assign node_read = picking && node_fetch != node_next
                       && (({1'b0, node_count} + {2'b0, node_pending} < 3'd2) || node_pop);
    assign node_push = state == WRITE_NODE && node_fetch == node_next
                       && {1'b0, node_count} + {2'b0, node_pending} < 3'd2;
    assign node_weight = first_weight + second_weight;

    // w = max(c, F)
    assign arrival_count = source_read_data[15:0];
    assign arrival_weight = (arrival_count & floor_mask) != 16'd0 ? arrival_count : floor_value;

    always_ff @(posedge clk) begin
        if (core_reset || merge_begin) begin
            leaf_fetch <= '0;
            leaf_count <= '0;
            leaf_pending <= 1'b0;
            node_next <= '0;
            node_fetch <= '0;
            node_count <= '0;
            node_pending <= 1'b0;
        end else begin
            if (node_read || node_push)
                node_fetch <= node_fetch + 8'd1;
            if (state == WRITE_NODE)
                node_next <= node_next + 8'd1;
            if (leaf_read)
                leaf_fetch <= leaf_fetch + 9'd1;
            leaf_pending <= leaf_read;
            leaf_count <= leaf_count - 2'(leaf_pop) + 2'(leaf_pending);
            node_pending <= node_read;
            node_count <= node_count - 2'(node_pop) + 2'(node_pending) + 2'(node_push);
        end
    end

    always_ff @(posedge clk) begin
        if (leaf_pop)
            leaf_slot[0] <= leaf_slot[1];
        if (leaf_pending) begin
            if (leaf_count - 2'(leaf_pop) == 2'd0)
                leaf_slot[0] <= arrival_weight;
            else
                leaf_slot[1] <= arrival_weight;
        end

        if (node_pop)
            node_slot[0] <= node_slot[1];
        if (node_pending) begin
            if (node_count - 2'(node_pop) == 2'd0)
                node_slot[0] <= target_read_data[23:0];
            else
                node_slot[1] <= target_read_data[23:0];
        end
        if (node_push) begin
            if (node_count + 2'(node_pending) == 2'd0)
                node_slot[0] <= node_weight;
            else
                node_slot[1] <= node_weight;
        end
    end

    always_ff @(posedge clk) begin
        if (state == PICK_FIRST) begin
            first_weight <= chosen_weight;
            node_children <= 2'(take_node);
        end
        if (state == PICK_SECOND) begin
            second_weight <= chosen_weight;
            node_children <= node_children + 2'(take_node);
        end
    end

    // Queue rules that keep the picks free of stalls
    assert property (@(posedge clk) disable iff (core_reset)
        picking |-> leaf_count != 2'd0 || node_count != 2'd0);
    assert property (@(posedge clk) disable iff (core_reset)
        picking && leaf_count == 2'd0 |-> leaf_fetch == symbol_count && !leaf_pending);
    assert property (@(posedge clk) disable iff (core_reset)
        picking && node_count == 2'd0 |-> node_fetch == node_next && !node_pending);
    assert property (@(posedge clk) disable iff (core_reset)
        {1'b0, leaf_count} + {2'b0, leaf_pending} <= 3'd2 && {1'b0, node_count} + {2'b0, node_pending} <= 3'd2);

    // DEPTH LEVELS
    // Internal nodes are read from the root down. Each level of the tree is a run of nodes, and its internal
    // children form the next run, so the leaves at depth d + 1 are 2 * size(d) - size(d + 1).

    logic [3:0]  level_depth;
    logic [7:0]  level_left;
    logic [7:0]  level_size;
    logic [7:0]  level_next;
    logic [7:0]  level_sum;
    logic        level_step;
    logic        level_end;
    logic        overlong;
    logic [14:0] length_code [1:15];        // count of each length, then its next code
    logic [8:0]  level_leaves;

    assign level_step = state == LEVELS && item_valid;
    assign level_sum = level_next + 8'(item_word[25:24]);
    assign level_end = level_left == 8'd1;
    assign level_leaves = {level_size, 1'b0} - {1'b0, level_sum};
    assign overlong = level_step && level_end && level_depth == 4'd14 && level_sum != 8'd0;
    assign merge_begin = (sort_end && symbol_count >= 9'd2) || overlong;

    always_ff @(posedge clk) begin
        if (state != LEVELS) begin
            level_depth <= '0;
            level_left <= 8'd1;
            level_size <= 8'd1;
            level_next <= '0;
        end else if (level_step) begin
            if (level_end) begin
                level_depth <= level_depth + 4'd1;
                level_left <= level_sum;
                level_size <= level_sum;
                level_next <= '0;
            end else begin
                level_left <= level_left - 8'd1;
                level_next <= level_sum;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == SELECT)
            floor_exponent <= '0;
        else if (overlong)
            floor_exponent <= floor_exponent + 4'd1;
    end

    // At F = 2 ** 15 no weight is twice another, so the lengths stay below 9
    assert property (@(posedge clk) disable iff (core_reset) overlong |-> floor_exponent != 4'd15);

    // LENGTHS BY POSITION

    logic [15:1] length_used;
    logic [3:0]  assign_length;
    logic [3:0]  current_length;
    logic [8:0]  length_left;
    logic [3:0]  next_length;

    always_comb begin
        for (int l = 1; l < 16; l++)
            length_used[l] = length_code[l] != 15'd0;
    end

    always_comb begin
        next_length = '0;
        for (int l = 15; l >= 1; l--) begin
            if (length_used[l] && 4'(l) > current_length)
                next_length = 4'(l);
        end
    end

    // Entry 0 reads as zero, so no read leaves the table
    logic [14:0] length_entry [0:15];

    always_comb begin
        length_entry[0] = '0;
        for (int l = 1; l < 16; l++)
            length_entry[l] = length_code[l];
    end

    assign assign_length = length_left == 9'd0 ? next_length : current_length;

    always_ff @(posedge clk) begin
        if (state != ASSIGN) begin
            current_length <= '0;
            length_left <= '0;
        end else if (item_valid) begin
            current_length <= assign_length;
            if (length_left == 9'd0)
                length_left <= length_entry[next_length][8:0] - 9'd1;
            else
                length_left <= length_left - 9'd1;
        end
    end

    // CODES

    logic [3:0]  code_step;
    logic [14:0] code_base;
    logic [8:0]  code_carry;
    logic [3:0]  symbol_length;
    logic        code_valid;
    logic [7:0]  code_symbol;
    logic [14:0] symbol_code;
    logic [14:0] reversed_code;
    logic [14:0] placed_code;
    logic [18:0] even_field;
    logic        limited;

    assign symbol_code = length_entry[symbol_length];

    always_comb begin
        for (int b = 0; b < 15; b++)
            reversed_code[b] = symbol_code[14 - b];
    end

    // First bit sent in bit 0
    assign placed_code = reversed_code >> (4'd15 - symbol_length);

    always_ff @(posedge clk) begin
        if (state == CODE_START) begin
            code_step <= code_step + 4'd1;
            code_base <= 15'({code_base + {6'd0, code_carry}, 1'b0});
            code_carry <= length_entry[code_step + 4'd1][8:0];
        end else begin
            code_step <= '0;
            code_base <= '0;
            code_carry <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (sort_end || overlong) begin
            for (int l = 1; l < 16; l++)
                length_code[l] <= '0;
            if (symbol_count == 9'd1)
                length_code[1] <= 15'd1;
        end else if (level_step && level_end) begin
            length_code[level_depth + 4'd1] <= 15'(level_leaves);
        end else if (state == CODE_START) begin
            length_code[code_step + 4'd1] <= 15'({code_base + {6'd0, code_carry}, 1'b0});
        end else if (code_valid && symbol_length != 4'd0) begin
            length_code[symbol_length] <= length_entry[symbol_length] + 15'd1;
        end
    end

    always_ff @(posedge clk) begin
        code_valid <= state == CODES && read_valid;
        code_symbol <= read_tag;
        symbol_length <= presence[0] ? target_read_data[3:0] : 4'd0;
    end

    always_ff @(posedge clk) begin
        if (code_valid && !code_symbol[0])
            even_field <= {symbol_length, placed_code};
    end

    always_ff @(posedge clk) begin
        if (core_reset)
            table_write <= 1'b0;
        else
            table_write <= code_valid && code_symbol[0];
        table_address <= {cluster_index[3:0], code_symbol[7:1]};
        table_data <= {limited, symbol_length, placed_code, even_field};
    end

    assign limited = floor_exponent != 4'd0;

    // MACRO REQUESTS

    always_comb begin
        source_enable = 1'b0;
        source_write = 1'b0;
        source_address = '0;
        source_write_data = '0;
        target_enable = 1'b0;
        target_write = 1'b0;
        target_address = '0;
        target_write_data = '0;
        case (state)
            GATHER: begin
                source_enable = gather_valid;
                source_write = 1'b1;
                source_address = {1'b0, gather_index, 1'b0};
                source_write_data = gather_word[31:0];
                target_enable = gather_valid;
                target_write = 1'b1;
                target_address = {2'b0, gather_index};
                target_write_data = gather_word[63:32];
            end
            COPY: begin
                source_enable = stream_issue;
                source_address = item_index[7:0];
                target_enable = item_valid;
                target_write = 1'b1;
                target_address = {1'b0, item_tag, 1'b1};
                target_write_data = item_word;
            end
            SORT: begin
                source_enable = stream_issue;
                source_address = pass == 2'd0 ? {1'b0, item_index[7:1]} : item_index[7:0];
                target_enable = scatter;
                target_write = 1'b1;
                target_address = bucket_next[item_digit];
                target_write_data = item_word;
            end
            FILL, PICK_FIRST, PICK_SECOND, WRITE_NODE: begin
                source_enable = leaf_read;
                source_address = leaf_fetch[7:0];
                target_enable = node_read || state == WRITE_NODE;
                target_write = state == WRITE_NODE;
                target_address = state == WRITE_NODE ? node_next : node_fetch;
                target_write_data = {6'd0, node_children, node_weight};
            end
            LEVELS, CODES: begin
                target_enable = stream_issue;
                target_address = item_index[7:0];
            end
            ASSIGN: begin
                source_enable = stream_issue;
                source_address = item_index[7:0];
                target_enable = item_valid;
                target_write = 1'b1;
                target_address = item_word[23:16];
                target_write_data = {28'd0, assign_length};
            end
            default: begin
            end
        endcase
    end

    // STREAM REGISTERS

    logic [31:0] stream_read_data;
    logic        read_target;

    assign read_target = state == LEVELS || state == CODES;
    assign stream_read_data = read_target ? target_read_data : source_read_data;

    always_ff @(posedge clk) begin
        if (core_reset || overlong) begin
            read_valid <= 1'b0;
            item_valid <= 1'b0;
        end else begin
            read_valid <= stream_issue;
            item_valid <= read_valid;
        end
        read_tag <= item_index[7:0];
        item_tag <= read_tag[5:0];
        if (state == SORT && pass == 2'd0)
            item_word <= {8'd0, read_tag, read_tag[0] ? source_read_data[31:16] : source_read_data[15:0]};
        else
            item_word <= stream_read_data;
    end

    always_ff @(posedge clk) begin
        if (state == PREFIX && pass == 2'd0)
            symbol_count <= '0;
        else if (scatter && pass == 2'd0)
            symbol_count <= symbol_count + 9'd1;
    end

    // STATE MACHINE

    always_ff @(posedge clk) begin
        if (core_reset) begin
            state <= IDLE;
            tree_busy <= 1'b0;
            gather_start <= 1'b0;
            clear_start <= 1'b0;
            set_valid <= 1'b0;
        end else begin
            gather_start <= 1'b0;
            clear_start <= 1'b0;
            set_valid <= 1'b0;
            if (set_valid)
                tree_busy <= 1'b0;

            case (state)
                IDLE: begin
                    if (build_start) begin
                        tree_busy <= 1'b1;
                        if (build_count == 5'd0) begin
                            clear_start <= 1'b1;
                            set_valid <= 1'b1;
                        end else begin
                            state <= SELECT;
                        end
                    end
                end

                SELECT: begin
                    if (cluster_index == cluster_count) begin
                        state <= FINISH;
                    end else begin
                        gather_start <= 1'b1;
                        state <= GATHER;
                    end
                end

                GATHER: begin
                    if (gather_done) begin
                        clear_start <= last_cluster;
                        state <= COPY;
                    end
                end

                COPY: begin
                    if (stream_done)
                        state <= PREFIX;
                end

                PREFIX: begin
                    if (prefix_step == 4'd15)
                        state <= SORT;
                end

                SORT: begin
                    if (stream_done) begin
                        if (pass != last_pass)
                            state <= PREFIX;
                        else if (symbol_count < 9'd2)
                            state <= ASSIGN;
                        else
                            state <= FILL;
                    end
                end

                FILL: begin
                    if (leaf_count == 2'd2)
                        state <= PICK_FIRST;
                end

                PICK_FIRST: state <= PICK_SECOND;

                PICK_SECOND: state <= WRITE_NODE;

                WRITE_NODE: begin
                    if (node_next == 8'(symbol_count - 9'd2))
                        state <= LEVELS;
                    else
                        state <= PICK_FIRST;
                end

                LEVELS: begin
                    if (overlong)
                        state <= FILL;
                    else if (stream_done)
                        state <= ASSIGN;
                end

                ASSIGN: begin
                    if (stream_done)
                        state <= CODE_START;
                end

                CODE_START: begin
                    if (code_step == 4'd14)
                        state <= CODES;
                end

                CODES: begin
                    if (stream_done)
                        state <= SELECT;
                end

                FINISH: begin
                    set_valid <= 1'b1;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // STEP COUNTERS

    logic       stream_load;
    logic [8:0] load_items;
    logic [8:0] load_index;
    logic       load_down;
    logic       count_down;

    always_comb begin
        stream_load = 1'b0;
        load_items = '0;
        load_index = '0;
        load_down = 1'b0;
        case (state)
            GATHER: begin
                stream_load = gather_done;
                load_items = 9'd64;
            end
            PREFIX: begin
                stream_load = prefix_step == 4'd15;
                load_items = pass == 2'd0 ? 9'd256 : symbol_count;
            end
            SORT: begin
                stream_load = sort_end && symbol_count < 9'd2;
                load_items = symbol_count;
                load_index = symbol_count - 9'd1;
                load_down = 1'b1;
            end
            WRITE_NODE: begin
                stream_load = node_next == 8'(symbol_count - 9'd2);
                load_items = symbol_count - 9'd1;
                load_index = symbol_count - 9'd2;
                load_down = 1'b1;
            end
            LEVELS: begin
                stream_load = stream_done && !overlong;
                load_items = symbol_count;
                load_index = symbol_count - 9'd1;
                load_down = 1'b1;
            end
            CODE_START: begin
                stream_load = code_step == 4'd14;
                load_items = 9'd256;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (stream_load) begin
            items_left <= load_items;
            item_index <= load_index;
            count_down <= load_down;
        end else if (stream_issue) begin
            items_left <= items_left - 9'd1;
            item_index <= count_down ? item_index - 9'd1 : item_index + 9'd1;
        end
    end

    // BUILD REGISTERS

    always_ff @(posedge clk) begin
        if (state == IDLE && build_start) begin
            cluster_count <= build_count;
            live_left <= build_live;
            table_bank <= build_bank;
            set_bank <= build_bank;
            set_count <= build_count;
        end

        if (state == IDLE)
            cluster_index <= '0;
        else if (state == CODES && stream_done)
            cluster_index <= cluster_index + 5'd1;

        if (state == SELECT && cluster_index != cluster_count) begin
            gather_context <= first_live;
            live_left[first_live] <= 1'b0;
        end

        if (state == SELECT)
            count_or <= '0;
        else if (state == GATHER && gather_valid)
            count_or <= count_or | gather_word[15:0] | gather_word[31:16] | gather_word[47:32] | gather_word[63:48];

        if (state == COPY && stream_done) begin
            if (count_or[15:12] != 4'd0)
                last_pass <= 2'd3;
            else if (count_or[11:8] != 4'd0)
                last_pass <= 2'd2;
            else if (count_or[7:4] != 4'd0)
                last_pass <= 2'd1;
            else
                last_pass <= 2'd0;
        end

        if (state == GATHER && gather_done)
            pass <= '0;
        else if (state == SORT && stream_done)
            pass <= pass + 2'd1;

        case (state)
            SELECT: swap <= 1'b0;
            GATHER: swap <= gather_done;
            COPY: swap <= !stream_done;
            SORT: swap <= swap ^ stream_done;
            default: begin
            end
        endcase
    end

endmodule
