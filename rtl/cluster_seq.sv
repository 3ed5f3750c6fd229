// Clustering sequencer with the job list, cost and partner tables, merges and the context map.
module cluster_seq #(
    parameter int N_LANES = 8
) (
    input  logic                     clk,
    input  logic                     core_reset,
    input  logic                     scan_en,

    input  logic                     count_end,
    input  logic [4:0]               end_limit,
    input  logic [21:0]              end_threshold,
    input  logic [63:0]              end_present,

    input  logic                     hist_idle,
    output logic                     sweep_start,
    output logic                     merge_start,
    output logic [5:0]               merge_a,
    output logic [5:0]               merge_b,
    input  logic                     merge_done,

    output logic                     job_load,
    output logic [N_LANES-1:0]       job_valid,
    output logic [N_LANES-1:0]       job_single,
    output logic [N_LANES-1:0][5:0]  job_a,
    output logic [N_LANES-1:0][5:0]  job_b,
    output logic [N_LANES-1:0][28:0] job_cost_sum,
    input  logic [N_LANES-1:0]       result_valid,
    input  logic [N_LANES-1:0][27:0] result_cost,

    output logic                     map_write,
    output logic                     map_bank,
    output logic [5:0]               map_context,
    output logic [3:0]               map_cluster,
    output logic                     map_present,
    output logic                     build_start,
    output logic                     build_bank,
    output logic [4:0]               build_count,
    output logic [63:0]              build_live,
    input  logic                     tree_busy,
    input  logic [1:0]               bank_valid
);

    localparam int LANE_BITS = (N_LANES > 1) ? $clog2(N_LANES) : 1;
    localparam int FILL_BITS = $clog2(N_LANES + 1);
    localparam logic [27:0] NO_PARTNER = '1;
    localparam logic [27:0] COST_LIMIT = '1;

    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_WAIT_HIST,
        STATE_EVALUATE,
        STATE_SCAN,
        STATE_DECIDE,
        STATE_MERGE,
        STATE_WAIT_BANK,
        STATE_WALK,
        STATE_BUILD
    } state_t;

    typedef enum logic [1:0] {
        GEN_IDLE,
        GEN_ROW,
        GEN_COLUMN,
        GEN_DONE
    } generator_t;

    typedef enum logic [1:0] {
        DRAIN_IDLE,
        DRAIN_READ_B,
        DRAIN_WRITE_A,
        DRAIN_WRITE_B
    } drain_t;

    typedef struct packed {
        logic                 single;
        logic [5:0]           row;
        logic [5:0]           column;
        logic [LANE_BITS-1:0] slot;
    } issued_t;

    // Bits at or above a position, none for 64
    function automatic logic [63:0] at_or_above(input logic [6:0] position);
        logic [63:0] mask;
        for (int i = 0; i < 64; i++) begin
            mask[i] = 7'(i) >= position;
        end
        return mask;
    endfunction

    // Lowest set bit as {found, index}, a tree of six levels
    function automatic logic [6:0] first_set(input logic [63:0] bits);
        logic [63:0]      found;
        logic [63:0][5:0] index;
        found = bits;
        index = '0;
        for (int level = 0; level < 6; level++) begin
            for (int node = 0; node < (32 >> level); node++) begin
                index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | 6'(1 << level));
                found[node] = found[2 * node] | found[2 * node + 1];
            end
        end
        return {found[0], index[0]};
    endfunction

    // SEQUENCE STATE
    state_t      state;
    state_t      state_next;
    logic [6:0]  step;
    logic        start_block;
    logic        enter_evaluate;
    logic        enter_scan;
    logic        merge_decided;
    logic        evaluation_quiet;
    logic        evaluation_done;
    logic        start_pairs;
    logic        scan_done;
    logic        clustering_done;
    logic        walk_done;

    // CLUSTER SET
    logic [4:0]  cluster_limit;
    logic [21:0] merge_threshold;
    logic [63:0] present;
    logic [63:0] live;
    logic [63:0] dirty;
    logic [6:0]  live_count;
    logic        count_live;                // first reset pass also counts the clusters
    logic        reset_active;              // partner entries of dirty rows being set to all ones
    logic        bank;
    logic        next_bank;
    logic        merge_busy;

    // JOB GENERATOR
    generator_t  gen_state;
    logic        gen_single;
    logic [5:0]  gen_row;
    logic [6:0]  gen_row_pointer;
    logic [6:0]  gen_column_pointer;
    logic [6:0]  row_found;
    logic [6:0]  column_found;
    logic [63:0] column_set;
    logic        slot_free;
    logic        emit;
    logic        gen_row_read;
    logic        gen_column_read;
    issued_t     issue_0;
    issued_t     issue_1;
    issued_t     issue_2;
    issued_t     issue_3;
    logic [3:1]  issue_valid;
    logic [5:0]  issue_low;
    logic [5:0]  issue_high;
    logic [FILL_BITS-1:0] fill_count;
    logic [N_LANES-1:0]   fill_mask;

    // STAGED AND RUNNING JOBS
    logic [N_LANES-1:0]       staged_single;
    logic [N_LANES-1:0][5:0]  staged_a;
    logic [N_LANES-1:0][5:0]  staged_b;
    logic [N_LANES-1:0][28:0] staged_sum;
    logic                     launch;
    logic                     staging_ready;
    logic                     job_clk;
    logic [N_LANES-1:0]       outstanding;

    // RESULT QUEUE
    logic [N_LANES-1:0]       queue_pending;
    logic [N_LANES-1:0][27:0] queue_value;
    logic [N_LANES-1:0][5:0]  queue_a;
    logic [N_LANES-1:0][5:0]  queue_b;
    logic [N_LANES-1:0]       queue_single;
    drain_t                   drain_state;
    logic [LANE_BITS-1:0]     drain_slot;
    logic [LANE_BITS-1:0]     drain_pick;
    logic [LANE_BITS-1:0]     select;
    logic [21:0]              select_cost;
    logic [5:0]               select_a;
    logic [5:0]               select_b;
    logic                     select_single;
    logic [5:0]               candidate;
    logic                     replace;
    logic                     drain_single_write;
    logic                     drain_pair_start;
    logic                     drain_finish;

    // COST TABLE
    logic        cost_enable;
    logic        cost_write;
    logic [5:0]  cost_address;
    logic [27:0] cost_write_data;
    logic [27:0] cost_read_data;
    logic        cost_read_first;
    logic        cost_read_second;
    logic        cost_capture_first;
    logic        cost_capture_second;
    logic [27:0] cost_first;
    logic [27:0] cost_second;
    logic [28:0] cost_sum;
    logic [29:0] merge_sum;
    logic [27:0] merge_total;

    // PARTNER TABLE
    logic        partner_enable;
    logic        partner_write;
    logic [5:0]  partner_address;
    logic [27:0] partner_write_data;
    logic [27:0] partner_read_data;
    logic [27:0] partner_data;

    // RUNNING MINIMUM
    logic        scan_data_valid;
    logic [5:0]  scan_entry_index;
    logic        scan_entry_live;
    logic [21:0] minimum_cost;
    logic [5:0]  minimum_index;
    logic [5:0]  minimum_partner;
    logic        take;
    logic [5:0]  survivor;
    logic [5:0]  absorbed;

    // CONTEXT MAP
    logic [5:0]  map_rep [64];
    logic        map_clk;
    logic        map_init;
    logic        map_load;
    logic [5:0]  match_value;
    logic [5:0]  write_value;
    logic [4:0]  walk_number;
    logic        walk_valid;
    logic [5:0]  walk_context;

    // SEQUENCE
    assign start_block = (state == STATE_IDLE) && count_end;
    assign enter_evaluate = (state_next == STATE_EVALUATE) && (state != STATE_EVALUATE);
    assign enter_scan = (state_next == STATE_SCAN) && (state != STATE_SCAN);
    assign merge_decided = (state == STATE_DECIDE) && !clustering_done;

    assign evaluation_quiet = (fill_count == '0) && (issue_valid == '0) && (outstanding == '0) && !job_load &&
                              !sweep_start && (queue_pending == '0) && (drain_state == DRAIN_IDLE) && !reset_active;
    assign start_pairs = (state == STATE_EVALUATE) && gen_single && (gen_state == GEN_DONE) && evaluation_quiet;
    assign evaluation_done = (state == STATE_EVALUATE) && !gen_single && (gen_state == GEN_DONE) &&
                             evaluation_quiet && !merge_busy;
    assign scan_done = step[6] && !scan_data_valid;
    assign clustering_done = (live_count <= 7'(cluster_limit)) && (minimum_cost >= merge_threshold);
    assign walk_done = step[6] && !walk_valid;

    always_comb begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (count_end) begin
                    state_next = STATE_WAIT_HIST;
                end
            end
            STATE_WAIT_HIST: begin
                // hist_idle is registered in the banks, so it is taken from the second cycle on
                if (hist_idle && step != '0) begin
                    state_next = (present == '0) ? STATE_WAIT_BANK : STATE_EVALUATE;
                end
            end
            STATE_EVALUATE: begin
                if (evaluation_done) begin
                    state_next = STATE_SCAN;
                end
            end
            STATE_SCAN: begin
                if (scan_done) begin
                    state_next = STATE_DECIDE;
                end
            end
            STATE_DECIDE: begin
                state_next = clustering_done ? STATE_WAIT_BANK : STATE_MERGE;
            end
            STATE_MERGE: begin
                if (step == 7'd65) begin
                    state_next = STATE_EVALUATE;
                end
            end
            STATE_WAIT_BANK: begin
                if (!bank_valid[bank] && !tree_busy) begin
                    state_next = STATE_WALK;
                end
            end
            STATE_WALK: begin
                if (walk_done) begin
                    state_next = STATE_BUILD;
                end
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    // The step counter restarts in every state. It addresses the reset pass in STATE_EVALUATE, the table scans
    // in STATE_SCAN and STATE_MERGE, and the contexts in STATE_WALK.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            state <= STATE_IDLE;
            step <= '0;
        end else begin
            state <= state_next;
            if (state_next != state) begin
                step <= '0;
            end else if (state == STATE_MERGE || !step[6]) begin
                step <= step + 7'd1;
            end
        end
    end

    // CLUSTER SET
    always_ff @(posedge clk) begin
        if (start_block) begin
            cluster_limit <= end_limit;
            merge_threshold <= end_threshold;
            present <= end_present;
        end
    end

    always_ff @(posedge clk) begin
        if (start_block) begin
            dirty <= end_present;
        end else if (merge_decided) begin
            dirty <= 64'(1) << survivor;
        end else if (state == STATE_MERGE && step >= 7'd2 &&
                     (partner_data[27:22] == merge_a || partner_data[27:22] == merge_b)) begin
            dirty <= dirty | (live & (64'(1) << (step[5:0] - 6'd2)));
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            live <= '0;
            live_count <= '0;
            count_live <= 1'b0;
            reset_active <= 1'b0;
            bank <= 1'b0;
            next_bank <= 1'b0;
            merge_busy <= 1'b0;
        end else begin
            if (start_block) begin
                live <= end_present;
                bank <= next_bank;
                next_bank <= !next_bank;
            end else if (merge_decided) begin
                live <= live & ~(64'(1) << absorbed);
            end

            if (start_block) begin
                live_count <= '0;
            end else if (merge_decided) begin
                live_count <= live_count - 7'd1;
            end else if (reset_active && count_live && dirty[step[5:0]]) begin
                live_count <= live_count + 7'd1;
            end

            if (start_block) begin
                count_live <= 1'b1;
            end else if (reset_active && step == 7'd63) begin
                count_live <= 1'b0;
            end

            if (enter_evaluate) begin
                reset_active <= 1'b1;
            end else if (step == 7'd63) begin
                reset_active <= 1'b0;
            end

            if (merge_decided) begin
                merge_busy <= 1'b1;
            end else if (merge_done) begin
                merge_busy <= 1'b0;
            end
        end
    end

    // JOB GENERATOR
    // Single jobs take every live cluster. Pair jobs take each dirty row with every live column above it, and
    // with the live columns below it that are not dirty, so that a pair of two dirty rows is issued once.
    assign row_found = first_set((gen_single ? live : dirty) & at_or_above(gen_row_pointer));
    assign column_set = live & at_or_above(gen_column_pointer) & ~(64'(1) << gen_row) &
                        (at_or_above({1'b0, gen_row}) | ~dirty);
    assign column_found = first_set(column_set);

    assign slot_free = fill_count != FILL_BITS'(N_LANES);
    assign emit = slot_free && (((gen_state == GEN_ROW) && gen_single && row_found[6]) ||
                                ((gen_state == GEN_COLUMN) && column_found[6]));
    assign gen_row_read = (gen_state == GEN_ROW) && !gen_single && row_found[6];
    assign gen_column_read = emit && !gen_single;

    always_comb begin
        issue_0.single = gen_single;
        issue_0.row = gen_single ? row_found[5:0] : gen_row;
        issue_0.column = gen_single ? row_found[5:0] : column_found[5:0];
        issue_0.slot = fill_count[LANE_BITS-1:0];
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            gen_state <= GEN_IDLE;
            gen_single <= 1'b0;
        end else if (enter_evaluate || start_pairs) begin
            gen_state <= GEN_ROW;
            gen_single <= (state == STATE_WAIT_HIST);
        end else begin
            case (gen_state)
                GEN_ROW: begin
                    if (!row_found[6]) begin
                        gen_state <= GEN_DONE;
                    end else if (!gen_single) begin
                        gen_state <= GEN_COLUMN;
                    end
                end
                GEN_COLUMN: begin
                    if (!column_found[6]) begin
                        gen_state <= GEN_ROW;
                    end
                end
                default: begin
                    gen_state <= gen_state;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (enter_evaluate || start_pairs) begin
            gen_row_pointer <= '0;
        end else if (gen_state == GEN_ROW && row_found[6] && (slot_free || !gen_single)) begin
            gen_row_pointer <= {1'b0, row_found[5:0]} + 7'd1;
        end

        if (gen_row_read) begin
            gen_row <= row_found[5:0];
            gen_column_pointer <= '0;
        end else if (emit) begin
            gen_column_pointer <= {1'b0, column_found[5:0]} + 7'd1;
        end
    end

    // Issued jobs wait three cycles for their cost sum
    always_ff @(posedge clk) begin
        if (core_reset) begin
            issue_valid <= '0;
        end else begin
            issue_valid <= {issue_valid[2:1], emit};
        end
        issue_1 <= issue_0;
        issue_2 <= issue_1;
        issue_3 <= issue_2;
    end

    assign issue_low = (issue_3.row < issue_3.column) ? issue_3.row : issue_3.column;
    assign issue_high = (issue_3.row < issue_3.column) ? issue_3.column : issue_3.row;

    always_comb begin
        for (int l = 0; l < N_LANES; l++) begin
            fill_mask[l] = FILL_BITS'(l) < fill_count;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset || launch) begin
            fill_count <= '0;
        end else if (emit) begin
            fill_count <= fill_count + FILL_BITS'(1);
        end
    end

    // STAGING SLOTS
    for (genvar s = 0; s < N_LANES; s++) begin : g_slot
        logic        slot_clk;
        logic        slot_single;
        logic [5:0]  slot_a;
        logic [5:0]  slot_b;
        logic [28:0] slot_sum;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (core_reset | (issue_valid[3] && issue_3.slot == LANE_BITS'(s))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_single <= issue_3.single;
            slot_a <= issue_low;
            slot_b <= issue_high;
            slot_sum <= cost_sum;
        end

        assign staged_single[s] = slot_single;
        assign staged_a[s] = slot_a;
        assign staged_b[s] = slot_b;
        assign staged_sum[s] = slot_sum;
    end

    // SWEEP LAUNCH
    // The lanes see new jobs and job_load together, and sweep_start one cycle later.
    assign staging_ready = (fill_count != '0) && (issue_valid == '0) && (!slot_free || gen_state == GEN_DONE);
    assign launch = (state == STATE_EVALUATE) && staging_ready && (outstanding == '0) && !job_load &&
                    !sweep_start && !merge_busy && hist_idle;

    clock_gate u_job_gate (
        .clk         (clk),
        .enable      (core_reset | launch),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
        job_valid <= core_reset ? '0 : fill_mask;
        job_single <= staged_single;
        job_a <= staged_a;
        job_b <= staged_b;
        job_cost_sum <= staged_sum;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            job_load <= 1'b0;
            sweep_start <= 1'b0;
            outstanding <= '0;
        end else begin
            job_load <= launch;
            sweep_start <= job_load;
            outstanding <= launch ? fill_mask : (outstanding & ~result_valid);
        end
    end

    // RESULT QUEUE
    for (genvar l = 0; l < N_LANES; l++) begin : g_queue
        logic        entry_clk;
        logic [27:0] entry_value;
        logic [5:0]  entry_a;
        logic [5:0]  entry_b;
        logic        entry_single;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (core_reset | result_valid[l]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_value <= result_cost[l];
            entry_a <= job_a[l];
            entry_b <= job_b[l];
            entry_single <= job_single[l];
        end

        assign queue_value[l] = entry_value;
        assign queue_a[l] = entry_a;
        assign queue_b[l] = entry_b;
        assign queue_single[l] = entry_single;
    end

    always_comb begin
        drain_pick = '0;
        for (int l = N_LANES - 1; l >= 0; l--) begin
            if (queue_pending[l]) begin
                drain_pick = LANE_BITS'(l);
            end
        end
    end

    assign select = (drain_state == DRAIN_IDLE) ? drain_pick : drain_slot;
    assign select_cost = queue_value[select][21:0];
    assign select_a = queue_a[select];
    assign select_b = queue_b[select];
    assign select_single = queue_single[select];

    // A single result is one cost-table write. A pair result reads both partner entries and writes back each
    // one that the new cost beats, or ties with a lower partner index.
    assign drain_single_write = (drain_state == DRAIN_IDLE) && (queue_pending != '0) && select_single;
    assign drain_pair_start = (drain_state == DRAIN_IDLE) && (queue_pending != '0) && !select_single && !reset_active;
    assign drain_finish = drain_single_write || (drain_state == DRAIN_WRITE_B);

    assign candidate = (drain_state == DRAIN_WRITE_A) ? select_b : select_a;
    assign replace = (select_cost < partner_data[21:0]) ||
                     ((select_cost == partner_data[21:0]) && (candidate < partner_data[27:22]));

    always_ff @(posedge clk) begin
        if (core_reset) begin
            drain_state <= DRAIN_IDLE;
            queue_pending <= '0;
        end else begin
            case (drain_state)
                DRAIN_IDLE: begin
                    if (drain_pair_start) begin
                        drain_state <= DRAIN_READ_B;
                    end
                end
                DRAIN_READ_B: begin
                    drain_state <= DRAIN_WRITE_A;
                end
                DRAIN_WRITE_A: begin
                    drain_state <= DRAIN_WRITE_B;
                end
                default: begin
                    drain_state <= DRAIN_IDLE;
                end
            endcase
            queue_pending <= (queue_pending & ~(drain_finish ? N_LANES'(1) << select : '0)) |
                             (result_valid & outstanding);
        end
        if (drain_pair_start) begin
            drain_slot <= drain_pick;
        end
    end

    // COST TABLE
    always_comb begin
        cost_enable = 1'b0;
        cost_write = 1'b0;
        cost_address = merge_a;
        cost_write_data = merge_total;
        cost_read_first = 1'b0;
        cost_read_second = 1'b0;
        if (state == STATE_MERGE) begin
            if (step == 7'd0) begin
                cost_enable = 1'b1;
                cost_read_first = 1'b1;
            end else if (step == 7'd1) begin
                cost_enable = 1'b1;
                cost_address = merge_b;
                cost_read_second = 1'b1;
            end else if (step == 7'd4) begin
                cost_enable = 1'b1;
                cost_write = 1'b1;
            end
        end else if (drain_single_write) begin
            cost_enable = 1'b1;
            cost_write = 1'b1;
            cost_address = select_a;
            cost_write_data = queue_value[select];
        end else if (gen_row_read) begin
            cost_enable = 1'b1;
            cost_address = row_found[5:0];
            cost_read_first = 1'b1;
        end else if (gen_column_read) begin
            cost_enable = 1'b1;
            cost_address = column_found[5:0];
            cost_read_second = 1'b1;
        end
    end

    table_ram u_cost_ram (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (cost_enable),
        .write       (cost_write),
        .address     (cost_address),
        .write_data  (cost_write_data),
        .read_data   (cost_read_data)
    );

    // Read data is registered before any use. The merge reads C(a) then C(b) and writes C(a) three cycles later.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            cost_capture_first <= 1'b0;
            cost_capture_second <= 1'b0;
        end else begin
            cost_capture_first <= cost_read_first;
            cost_capture_second <= cost_read_second;
        end
        if (cost_capture_first) begin
            cost_first <= cost_read_data;
        end
        if (cost_capture_second) begin
            cost_second <= cost_read_data;
        end
        cost_sum <= {1'b0, cost_first} + {1'b0, cost_second};
    end

    assign merge_sum = {1'b0, cost_sum} + {8'd0, minimum_cost};
    assign merge_total = (merge_sum[29:28] != 2'b00) ? COST_LIMIT : merge_sum[27:0];

    // PARTNER TABLE
    always_comb begin
        partner_enable = 1'b0;
        partner_write = 1'b0;
        partner_address = step[5:0];
        partner_write_data = NO_PARTNER;
        if (state == STATE_SCAN || state == STATE_MERGE) begin
            partner_enable = !step[6];
        end else if (reset_active) begin
            partner_enable = dirty[step[5:0]];
            partner_write = 1'b1;
        end else begin
            case (drain_state)
                DRAIN_IDLE: begin
                    partner_enable = drain_pair_start;
                    partner_address = select_a;
                end
                DRAIN_READ_B: begin
                    partner_enable = 1'b1;
                    partner_address = select_b;
                end
                DRAIN_WRITE_A: begin
                    partner_enable = replace;
                    partner_write = 1'b1;
                    partner_address = select_a;
                    partner_write_data = {select_b, select_cost};
                end
                default: begin
                    partner_enable = replace;
                    partner_write = 1'b1;
                    partner_address = select_b;
                    partner_write_data = {select_a, select_cost};
                end
            endcase
        end
    end

    table_ram #(.GATED(1'b0)) u_partner_ram (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (partner_enable),
        .write       (partner_write),
        .address     (partner_address),
        .write_data  (partner_write_data),
        .read_data   (partner_read_data)
    );

    always_ff @(posedge clk) begin
        partner_data <= partner_read_data;
    end

    // RUNNING MINIMUM
    // The scan feeds the macro read data straight into min_select and back into the minimum registers. The
    // single-cycle loop is required, so no register is placed after this read.
    min_select u_min (
        .entry_cost   (partner_read_data[21:0]),
        .entry_live   (scan_entry_live),
        .minimum_cost (minimum_cost),
        .later_wins   (1'b0),
        .take         (take)
    );

    always_ff @(posedge clk) begin
        if (core_reset) begin
            scan_data_valid <= 1'b0;
        end else begin
            scan_data_valid <= (state == STATE_SCAN) && !step[6];
        end
        scan_entry_index <= step[5:0];
        scan_entry_live <= live[step[5:0]];

        if (enter_scan) begin
            minimum_cost <= '1;
        end else if (scan_data_valid && take) begin
            minimum_cost <= partner_read_data[21:0];
            minimum_index <= scan_entry_index;
            minimum_partner <= partner_read_data[27:22];
        end
    end

    // MERGE
    assign survivor = (minimum_index < minimum_partner) ? minimum_index : minimum_partner;
    assign absorbed = (minimum_index < minimum_partner) ? minimum_partner : minimum_index;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            merge_start <= 1'b0;
        end else begin
            merge_start <= merge_decided;
        end
        if (merge_decided) begin
            merge_a <= survivor;
            merge_b <= absorbed;
        end
    end

    // CONTEXT MAP
    // Each context holds its cluster index. At the end the walk renames the live clusters in index order. A
    // renamed value never exceeds its old index, so it cannot match a later step of the walk.
    // The map starts in STATE_WAIT_HIST rather than on count_end, so the gated group never takes a port input
    // straight into its data.
    assign map_init = core_reset | (state == STATE_WAIT_HIST);
    assign match_value = (state == STATE_WALK) ? step[5:0] : merge_b;
    assign write_value = (state == STATE_WALK) ? {2'b00, walk_number[3:0]} : merge_a;
    assign map_load = map_init | ((state == STATE_MERGE) && (step == 7'd0)) |
                      ((state == STATE_WALK) && !step[6] && live[step[5:0]]);

    clock_gate u_map_gate (
        .clk         (clk),
        .enable      (map_load),
        .test_enable (scan_en),
        .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
        for (int c = 0; c < 64; c++) begin
            if (map_init) begin
                map_rep[c] <= 6'(c);
            end else if (map_rep[c] == match_value) begin
                map_rep[c] <= write_value;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            walk_valid <= 1'b0;
            map_write <= 1'b0;
            build_start <= 1'b0;
        end else begin
            walk_valid <= (state == STATE_WALK) && !step[6];
            map_write <= walk_valid;
            build_start <= (state == STATE_WALK) && walk_done;
        end

        if (state != STATE_WALK) begin
            walk_number <= '0;
        end else if (!step[6] && live[step[5:0]]) begin
            walk_number <= walk_number + 5'd1;
        end

        walk_context <= step[5:0];
        map_context <= walk_context;
        map_present <= present[walk_context];
        map_cluster <= present[walk_context] ? map_rep[walk_context][3:0] : 4'd0;
    end

    assign map_bank = bank;
    assign build_bank = bank;
    assign build_count = live_count[4:0];
    assign build_live = live;

    // CHECKS
    always_ff @(posedge clk) begin
        if (!core_reset) begin
            assert (!count_end || state == STATE_IDLE);
            assert ((result_valid & ~outstanding) == '0);
            assert ((result_valid & queue_pending) == '0);
            assert (!merge_done || merge_busy);
            assert (state != STATE_MERGE || (!drain_single_write && !gen_row_read && !gen_column_read));
            assert (!drain_single_write || (!gen_row_read && !gen_column_read));
            assert (!(state == STATE_SCAN || state == STATE_MERGE) || (queue_pending == '0 && !reset_active));
            assert (!reset_active || drain_state == DRAIN_IDLE);
            assert (!drain_pair_start || queue_value[drain_pick][27:22] == '0);
        end
    end

endmodule
