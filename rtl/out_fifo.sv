// Two-clock output FIFO from the packer on clk_core to the output port on clk_fabric.
module out_fifo (
    input  logic        clk_core,
    input  logic        core_reset,
    input  logic        clk_fabric,
    input  logic        fabric_reset,
    input  logic        scan_en,

    // PACKER SIDE
    input  logic        fifo_valid,
    output logic        fifo_ready,
    input  logic [63:0] fifo_data,
    input  logic [2:0]  fifo_bytes,
    input  logic        fifo_last,
    input  logic        fifo_status,

    // OUTPUT PORT
    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data,
    output logic [2:0]  out_bytes,
    output logic        out_last,
    output logic        out_status
);

    // Words the packer can still send after it sees fifo_ready: its six stages, its output register and the
    // word it starts in that cycle.
    localparam int IN_FLIGHT = 8;

    // WRITE SIDE

    logic [5:0] write_pointer;
    logic [5:0] write_gray;
    logic [5:0] read_gray;
    logic [5:0] read_gray_synced;
    logic [5:0] read_pointer_synced;
    logic [5:0] write_next;
    logic [5:0] used_next;

    assign write_next = write_pointer + {5'd0, fifo_valid};

    always_comb begin
        for (int i = 0; i < 6; i++)
            read_pointer_synced[i] = ^(read_gray_synced >> i);
    end

    assign used_next = write_next - read_pointer_synced;

    // The ready flag is registered and so one cycle old, which the in-flight margin covers
    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            write_pointer <= 6'd0;
            write_gray <= 6'd0;
            fifo_ready <= 1'b0;
        end else begin
            write_pointer <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
            fifo_ready <= used_next <= 6'(32 - IN_FLIGHT);
        end
    end

    for (genvar i = 0; i < 6; i++) begin : g_read_sync
        sync_cell u_sync (
            .clk (clk_core),
            .d   (read_gray[i]),
            .q   (read_gray_synced[i])
        );
    end

    write_room : assert property (@(posedge clk_core) disable iff (core_reset)
        fifo_valid |-> write_pointer - read_pointer_synced < 6'd32);

    // REGISTER FILES

    logic [45:0] low_read;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] high_read;             // bits 45:23 are written as zero
    /* verilator lint_on UNUSEDSIGNAL */
    logic        read_issue;
    logic [5:0]  read_pointer;

    fifo_rf u_rf_lo (
        .test_enable   (scan_en),
        .write_clk     (clk_core),
        .write_enable  (fifo_valid),
        .write_address (write_pointer[4:0]),
        .write_data    (fifo_data[45:0]),
        .read_clk      (clk_fabric),
        .read_enable   (read_issue),
        .read_address  (read_pointer[4:0]),
        .read_data     (low_read)
    );

    fifo_rf u_rf_hi (
        .test_enable   (scan_en),
        .write_clk     (clk_core),
        .write_enable  (fifo_valid),
        .write_address (write_pointer[4:0]),
        .write_data    ({23'd0, fifo_status, fifo_last, fifo_bytes, fifo_data[63:46]}),
        .read_clk      (clk_fabric),
        .read_enable   (read_issue),
        .read_address  (read_pointer[4:0]),
        .read_data     (high_read)
    );

    logic [68:0] read_word;

    assign read_word = {high_read[22:0], low_read};

    // READ SIDE

    logic [5:0] write_gray_synced;
    logic       read_pending;           // read data is on the register file outputs
    logic       held_valid;
    logic [1:0] held_count;
    logic [1:0] stored;

    for (genvar i = 0; i < 6; i++) begin : g_write_sync
        sync_cell u_sync (
            .clk (clk_fabric),
            .d   (write_gray[i]),
            .q   (write_gray_synced[i])
        );
    end

    // Issue from registers alone, so out_ready stays out of the read path. Three words fit in the output
    // register and the two skid entries, which keeps one word a cycle going.
    assign stored = {1'b0, held_valid} + held_count + {1'b0, read_pending};
    assign read_issue = read_gray != write_gray_synced & stored != 2'd3;

    always_ff @(posedge clk_fabric) begin
        if (fabric_reset) begin
            read_pointer <= 6'd0;
            read_gray <= 6'd0;
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_issue;
            if (read_issue) begin
                read_pointer <= read_pointer + 6'd1;
                read_gray <= (read_pointer + 6'd1) ^ ((read_pointer + 6'd1) >> 1);
            end
        end
    end

    // SKID ENTRIES

    logic load_output;
    logic from_skid;
    logic push;
    logic head;
    logic tail;

    assign load_output = (!held_valid | out_ready) & (held_count != 2'd0 | read_pending);
    assign from_skid = load_output & held_count != 2'd0;
    assign push = read_pending & !(load_output & held_count == 2'd0);

    always_ff @(posedge clk_fabric) begin
        if (fabric_reset) begin
            held_count <= 2'd0;
            head <= 1'b0;
            tail <= 1'b0;
        end else begin
            held_count <= held_count + {1'b0, push} - {1'b0, from_skid};
            if (push)
                tail <= ~tail;
            if (from_skid)
                head <= ~head;
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_skid
        logic        skid_clock;
        logic [68:0] entry;

        clock_gate u_gate (
            .clk         (clk_fabric),
            .enable      ((push & tail == 1'(i)) | fabric_reset),
            .test_enable (scan_en),
            .gated_clk   (skid_clock)
        );

        always_ff @(posedge skid_clock) begin
            entry <= read_word;
        end
    end

    // OUTPUT REGISTER

    logic [68:0] next_word;
    logic        output_clock;

    assign next_word = !from_skid ? read_word : head ? g_skid[1].entry : g_skid[0].entry;

    clock_gate u_output_gate (
        .clk         (clk_fabric),
        .enable      (load_output | fabric_reset),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge clk_fabric) begin
        if (fabric_reset)
            held_valid <= 1'b0;
        else
            held_valid <= load_output | (held_valid & !out_ready);
    end

    // The flags are cleared by reset so that no control output is unknown before the first word
    always_ff @(posedge output_clock) begin
        if (fabric_reset) begin
            out_status <= 1'b0;
            out_last <= 1'b0;
            out_bytes <= 3'd0;
        end else begin
            out_status <= next_word[68];
            out_last <= next_word[67];
            out_bytes <= next_word[66:64];
        end
        out_data <= next_word[63:0];
    end

    // Valid falls with the reset itself, not at the next edge
    assign out_valid = held_valid & ~fabric_reset;

endmodule
