// Context-clustered literal Huffman encoder, top level.
module henc #(
    parameter int N_LANES = 8
) (
    input  logic        clk_core,
    input  logic        tok_valid,
    output logic        tok_ready,
    input  logic [55:0] tok_data,

    input  logic        clk_fabric,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data,
    output logic        out_last,
    output logic [2:0]  out_bytes,
    output logic        out_status,

    // Each pin clears its own domain's synchronizer and is sampled by the other domain's sync_cell
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_core_n,
    input  logic        rst_fabric_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,        // chains are stitched in the layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    assign scan_out = 16'd0;

    // RESETS

    logic core_own_n;
    logic core_other_n;
    logic core_crossed_n;
    logic fabric_own_n;
    logic fabric_other_n;
    logic fabric_crossed_n;
    logic core_reset;
    logic fabric_reset;

    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .arst_n    (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (core_own_n)
    );

    sync_cell u_core_reset_cross (
        .clk (clk_core),
        .d   (rst_fabric_n),
        .q   (core_crossed_n)
    );

    reset_sync u_fabric_reset_sync (
        .clk       (clk_fabric),
        .arst_n    (rst_fabric_n),
        .test_mode (test_mode),
        .rst_n     (fabric_own_n)
    );

    sync_cell u_fabric_reset_cross (
        .clk (clk_fabric),
        .d   (rst_core_n),
        .q   (fabric_crossed_n)
    );

    // In test mode both pins reach both domains directly, like the bypassed synchronizers
    reset_bypass u_core_other_bypass (
        .test_mode    (test_mode),
        .test_reset_n (rst_fabric_n),
        .func_reset_n (core_crossed_n),
        .reset_n      (core_other_n)
    );

    reset_bypass u_fabric_other_bypass (
        .test_mode    (test_mode),
        .test_reset_n (rst_core_n),
        .func_reset_n (fabric_crossed_n),
        .reset_n      (fabric_other_n)
    );

    assign core_reset = ~core_own_n | ~core_other_n;
    assign fabric_reset = ~fabric_own_n | ~fabric_other_n;

    // INGRESS

    logic        lit_valid;
    logic        lit_ready;
    logic [5:0]  lit_context;
    logic [7:0]  lit_symbol;
    logic        hist_free;
    logic        hist_idle;
    logic        count_start;
    logic        count_bank;
    logic        count_end;
    logic [4:0]  end_limit;
    logic [21:0] end_threshold;
    logic [63:0] end_present;
    logic        pack_valid;
    logic        pack_ready;
    logic [2:0]  pack_kind;
    logic        pack_first;
    logic [5:0]  pack_context;
    logic [7:0]  pack_symbol;
    logic [5:0]  pack_length;
    logic [45:0] pack_bits;
    logic [5:0]  pack_errors;

    // tok_ready is already masked with core_reset inside the ingress
    tok_ingress u_ingress (
        .clk           (clk_core),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .tok_valid     (tok_valid),
        .tok_ready     (tok_ready),
        .tok_data      (tok_data),
        .lit_valid     (lit_valid),
        .lit_ready     (lit_ready),
        .lit_context   (lit_context),
        .lit_symbol    (lit_symbol),
        .hist_free     (hist_free),
        .count_start   (count_start),
        .count_bank    (count_bank),
        .count_end     (count_end),
        .end_limit     (end_limit),
        .end_threshold (end_threshold),
        .end_present   (end_present),
        .pack_valid    (pack_valid),
        .pack_ready    (pack_ready),
        .pack_kind     (pack_kind),
        .pack_first    (pack_first),
        .pack_context  (pack_context),
        .pack_symbol   (pack_symbol),
        .pack_length   (pack_length),
        .pack_bits     (pack_bits),
        .pack_errors   (pack_errors)
    );

    // HISTOGRAMS

    logic                          sweep_start;
    logic                          sweep_valid;
    logic [5:0]                    sweep_window;
    logic [1:0]                    sweep_slot;
    logic [N_LANES-1:0][1:0][15:0] sweep_count;
    logic                          job_load;
    logic [N_LANES-1:0]            job_valid;
    logic [N_LANES-1:0]            job_single;
    logic [N_LANES-1:0][5:0]       job_a;
    logic [N_LANES-1:0][5:0]       job_b;
    logic                          merge_start;
    logic [5:0]                    merge_a;
    logic [5:0]                    merge_b;
    logic                          merge_done;
    logic                          gather_start;
    logic [5:0]                    gather_context;
    logic                          gather_valid;
    logic [5:0]                    gather_index;
    logic [63:0]                   gather_word;
    logic                          gather_done;
    logic                          clear_start;

    hist_array #(
        .N_LANES (N_LANES)
    ) u_hist (
        .clk            (clk_core),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .lit_valid      (lit_valid),
        .lit_ready      (lit_ready),
        .lit_context    (lit_context),
        .lit_symbol     (lit_symbol),
        .count_end      (count_end),
        .hist_free      (hist_free),
        .hist_idle      (hist_idle),
        .sweep_start    (sweep_start),
        .sweep_valid    (sweep_valid),
        .sweep_window   (sweep_window),
        .sweep_slot     (sweep_slot),
        .job_load       (job_load),
        .job_valid      (job_valid),
        .job_single     (job_single),
        .job_a          (job_a),
        .job_b          (job_b),
        .sweep_count    (sweep_count),
        .merge_start    (merge_start),
        .merge_a        (merge_a),
        .merge_b        (merge_b),
        .merge_done     (merge_done),
        .gather_start   (gather_start),
        .gather_context (gather_context),
        .gather_valid   (gather_valid),
        .gather_index   (gather_index),
        .gather_word    (gather_word),
        .gather_done    (gather_done),
        .clear_start    (clear_start)
    );

    // COST LANES

    logic [N_LANES-1:0][28:0] job_cost_sum;
    logic [N_LANES-1:0]       result_valid;
    logic [N_LANES-1:0][27:0] result_cost;

    for (genvar l = 0; l < N_LANES; l++) begin : g_lane
        cost_lane u_lane (
            .clk          (clk_core),
            .core_reset   (core_reset),
            .scan_en      (scan_en),
            .job_load     (job_load),
            .job_valid    (job_valid[l]),
            .job_single   (job_single[l]),
            .job_a        (job_a[l]),
            .job_b        (job_b[l]),
            .job_cost_sum (job_cost_sum[l]),
            .sweep_start  (sweep_start),
            .sweep_valid  (sweep_valid),
            .sweep_window (sweep_window),
            .sweep_slot   (sweep_slot),
            .sweep_count  (sweep_count[l]),
            .result_valid (result_valid[l]),
            .result_cost  (result_cost[l])
        );
    end

    // CLUSTERING

    logic        map_write;
    logic        map_bank;
    logic [5:0]  map_context;
    logic [3:0]  map_cluster;
    logic        map_present;
    logic        build_start;
    logic        build_bank;
    logic [4:0]  build_count;
    logic [63:0] build_live;
    logic        tree_busy;
    logic [1:0]  bank_valid;

    cluster_seq #(
        .N_LANES (N_LANES)
    ) u_seq (
        .clk           (clk_core),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .count_end     (count_end),
        .end_limit     (end_limit),
        .end_threshold (end_threshold),
        .end_present   (end_present),
        .hist_idle     (hist_idle),
        .sweep_start   (sweep_start),
        .merge_start   (merge_start),
        .merge_a       (merge_a),
        .merge_b       (merge_b),
        .merge_done    (merge_done),
        .job_load      (job_load),
        .job_valid     (job_valid),
        .job_single    (job_single),
        .job_a         (job_a),
        .job_b         (job_b),
        .job_cost_sum  (job_cost_sum),
        .result_valid  (result_valid),
        .result_cost   (result_cost),
        .map_write     (map_write),
        .map_bank      (map_bank),
        .map_context   (map_context),
        .map_cluster   (map_cluster),
        .map_present   (map_present),
        .build_start   (build_start),
        .build_bank    (build_bank),
        .build_count   (build_count),
        .build_live    (build_live),
        .tree_busy     (tree_busy),
        .bank_valid    (bank_valid)
    );

    // TREE BUILD

    logic        table_write;
    logic        table_bank;
    logic [10:0] table_address;
    logic [38:0] table_data;
    logic        set_valid;
    logic        set_bank;
    logic [4:0]  set_count;

    tree_build u_tree (
        .clk            (clk_core),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .build_start    (build_start),
        .build_bank     (build_bank),
        .build_count    (build_count),
        .build_live     (build_live),
        .tree_busy      (tree_busy),
        .gather_start   (gather_start),
        .gather_context (gather_context),
        .gather_valid   (gather_valid),
        .gather_index   (gather_index),
        .gather_word    (gather_word),
        .gather_done    (gather_done),
        .clear_start    (clear_start),
        .table_write    (table_write),
        .table_bank     (table_bank),
        .table_address  (table_address),
        .table_data     (table_data),
        .set_valid      (set_valid),
        .set_bank       (set_bank),
        .set_count      (set_count)
    );

    // CODE TABLES

    logic             read_enable;
    logic             read_bank;
    logic [10:0]      read_address;
    logic [38:0]      read_data;
    logic             lookup_bank;
    logic [5:0]       lookup_context;
    logic [3:0]       lookup_cluster;
    logic             lookup_present;
    logic             clear_valid;
    logic             clear_bank;
    logic [1:0][4:0]  bank_count;
    logic [1:0][23:0] bank_latency;

    code_table u_code (
        .clk            (clk_core),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .map_write      (map_write),
        .map_bank       (map_bank),
        .map_context    (map_context),
        .map_cluster    (map_cluster),
        .map_present    (map_present),
        .table_write    (table_write),
        .table_bank     (table_bank),
        .table_address  (table_address),
        .table_data     (table_data),
        .set_valid      (set_valid),
        .set_bank       (set_bank),
        .set_count      (set_count),
        .count_start    (count_start),
        .count_bank     (count_bank),
        .read_enable    (read_enable),
        .read_bank      (read_bank),
        .read_address   (read_address),
        .read_data      (read_data),
        .lookup_bank    (lookup_bank),
        .lookup_context (lookup_context),
        .lookup_cluster (lookup_cluster),
        .lookup_present (lookup_present),
        .clear_valid    (clear_valid),
        .clear_bank     (clear_bank),
        .bank_valid     (bank_valid),
        .bank_count     (bank_count),
        .bank_latency   (bank_latency)
    );

    // PACKER

    logic        fifo_valid;
    logic        fifo_ready;
    logic [63:0] fifo_data;
    logic [2:0]  fifo_bytes;
    logic        fifo_last;
    logic        fifo_status;

    bit_pack u_pack (
        .clk            (clk_core),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .pack_valid     (pack_valid),
        .pack_ready     (pack_ready),
        .pack_kind      (pack_kind),
        .pack_first     (pack_first),
        .pack_context   (pack_context),
        .pack_symbol    (pack_symbol),
        .pack_length    (pack_length),
        .pack_bits      (pack_bits),
        .pack_errors    (pack_errors),
        .read_enable    (read_enable),
        .read_bank      (read_bank),
        .read_address   (read_address),
        .read_data      (read_data),
        .lookup_bank    (lookup_bank),
        .lookup_context (lookup_context),
        .lookup_cluster (lookup_cluster),
        .lookup_present (lookup_present),
        .bank_count     (bank_count),
        .bank_latency   (bank_latency),
        .bank_valid     (bank_valid),
        .clear_valid    (clear_valid),
        .clear_bank     (clear_bank),
        .fifo_valid     (fifo_valid),
        .fifo_ready     (fifo_ready),
        .fifo_data      (fifo_data),
        .fifo_bytes     (fifo_bytes),
        .fifo_last      (fifo_last),
        .fifo_status    (fifo_status)
    );

    // OUTPUT FIFO

    // out_valid is masked with fabric_reset inside the FIFO
    out_fifo u_fifo (
        .clk_core     (clk_core),
        .core_reset   (core_reset),
        .clk_fabric   (clk_fabric),
        .fabric_reset (fabric_reset),
        .scan_en      (scan_en),
        .fifo_valid   (fifo_valid),
        .fifo_ready   (fifo_ready),
        .fifo_data    (fifo_data),
        .fifo_bytes   (fifo_bytes),
        .fifo_last    (fifo_last),
        .fifo_status  (fifo_status),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_bytes    (out_bytes),
        .out_last     (out_last),
        .out_status   (out_status)
    );

endmodule
