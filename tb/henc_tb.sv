module henc_tb;

  import henc_tb_pkg::*;
  import henc_model_pkg::henc_model;
  import henc_model_pkg::henc_word_t;
  import henc_model_pkg::word_matches;
  import henc_model_pkg::word_text;

  localparam real FABRIC_PERIOD = 1.25;
  localparam real FABRIC_HIGH   = 0.5;   // high phase of clk_fabric
  localparam int  CLEAR_CYCLES  = 256;   // one write per histogram word after reset

  // CLOCKS
  // Timed loops toggle bench bits, which plain always blocks copy to the pins. Logic that reads a signal written
  // from a timed loop is evaluated at every time step, so the pins stay out of the loops. clk_fabric is high for
  // 0.5 ns, so every other fabric edge lands on a core edge and takes no time step of its own. Its rising edges
  // fall 0.75, 0, 0.25 and 0.5 ns after a rising core edge.
  real  core_period  = 1.0;
  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  bit   core_phase   = 1'b0;
  bit   fabric_phase = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_phase = ~core_phase;
  end

  initial begin
    forever begin
      #(FABRIC_PERIOD - FABRIC_HIGH);
      fabric_phase = 1'b1;
      #(FABRIC_HIGH);
      fabric_phase = 1'b0;
    end
  end

  always @(core_phase)
    clk_core = core_phase;

  always @(fabric_phase)
    clk_fabric = fabric_phase;

  longint core_cycles = 0;

  always @(posedge clk_core)
    core_cycles++;

  // DESIGN
  logic        rst_core_n   = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [15:0] scan_in      = '0;
  logic [15:0] scan_out;
  logic        tok_valid    = 1'b0;
  logic        tok_ready;
  logic [55:0] tok_data     = '0;
  logic        out_valid;
  logic        out_ready    = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic [2:0]  out_bytes;
  logic        out_status;

  // RESET AND TEST PINS
  // Tasks set these bits and trigger pins_changed, for the same reason as the clocks
  bit          core_pin     = 1'b1;
  bit          fabric_pin   = 1'b1;
  bit          test_pin     = 1'b0;
  event        pins_changed;

  always @(pins_changed) begin
    rst_core_n = core_pin;
    rst_fabric_n = fabric_pin;
    test_mode = test_pin;
  end

  task automatic drive_core_reset(bit level);
    core_pin = level;
    -> pins_changed;
  endtask

  task automatic drive_fabric_reset(bit level);
    fabric_pin = level;
    -> pins_changed;
  endtask

  task automatic drive_test_mode(bit level);
    test_pin = level;
    -> pins_changed;
  endtask

  // DESIGN INSTANCE
  henc dut (
    .clk_core     (clk_core),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_data     (tok_data),
    .clk_fabric   (clk_fabric),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_bytes    (out_bytes),
    .out_status   (out_status),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PROTOCOL CHECKERS
  bit token_failed;
  bit output_failed;

  port_check #(.PORT("token port"), .WIDTH(56), .DUT_SENDS(1'b0), .CONTROLS(1)) token_check (
    .clk           (clk_core),
    .own_reset_n   (rst_core_n),
    .other_reset_n (rst_fabric_n),
    .valid         (tok_valid),
    .ready         (tok_ready),
    .data          (tok_data),
    .control       (tok_ready),
    .flags         (1'b0),
    .failed        (token_failed)
  );

  port_check #(.PORT("output port"), .WIDTH(69), .DUT_SENDS(1'b1), .CONTROLS(6), .FLAGS(5)) output_check (
    .clk           (clk_fabric),
    .own_reset_n   (rst_fabric_n),
    .other_reset_n (rst_core_n),
    .valid         (out_valid),
    .ready         (out_ready),
    .data          ({out_status, out_last, out_bytes, out_data}),
    .control       ({out_valid, out_last, out_bytes, out_status}),
    .flags         ({out_last, out_bytes, out_status}),
    .failed        (output_failed)
  );

  // FAILURES
  string test_name = "none";
  int    max_failures = 1;
  int    failures = 0;

  // Nothing is printed after the first failure, so that the verdict stays the last line.
  task automatic note(string text);
    if (failures == 0 && !token_failed && !output_failed)
      $display("%s", text);
  endtask

  task automatic fail(string reason);
    failures++;
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, reason, $realtime);
    if (failures >= max_failures) begin
      $finish;
      @(posedge clk_core);
    end
  endtask

  // TOKEN DRIVER
  token_t token_queue[$];
  int     gap_percent = 0;
  bit     token_flush = 1'b0;
  longint tokens_taken = 0;
  event   token_taken;

  always @(posedge clk_core) begin
    if (tok_valid && tok_ready === 1'b1 && token_queue.size() > 0)
      void'(token_queue.pop_front());
    if (token_flush) begin
      token_queue.delete();
      token_flush = 1'b0;
      tok_valid <= 1'b0;
      tok_data <= 56'(random_bits64());
    end else if (tok_valid && tok_ready !== 1'b1) begin
      tok_valid <= 1'b1;
    end else if (token_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
      tok_valid <= 1'b1;
      tok_data <= token_queue[0];
    end else begin
      tok_valid <= 1'b0;
      tok_data <= 56'(random_bits64());
    end
  end

  // OUTPUT SINK
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_low = 1;   // cycles with out_ready low in each burst
  int burst_high = 1;
  int burst_phase = 0;

  always @(posedge clk_fabric) begin
    case (ready_mode)
      READY_RANDOM: out_ready <= $urandom_range(99) < ready_percent;
      READY_BURSTS: begin
        burst_phase = (burst_phase + 1) % (burst_low + burst_high);
        out_ready <= burst_phase >= burst_low;
      end
      default: out_ready <= 1'b1;
    endcase
  end

  // MODEL AND SCOREBOARD
  // The respin's sign-off configuration defines HENC_RESPIN, and the model then follows the respin's tie rule
  // and status bit 32. Every expected word keeps the index and text of the token that completed it, for reports.
`ifdef HENC_RESPIN
  localparam bit RESPIN = 1'b1;
`else
  localparam bit RESPIN = 1'b0;
`endif

  henc_model  model = new(RESPIN);
  bit         discard = 1'b0;
  int         token_index = 0;
  int         origin_index[$];
  token_t     origin_token[$];

  // Bounds for the count-to-build figure of each counted meta-block
  bit         counting_open = 1'b0;
  longint     counting_first = 0;
  int         counting_tokens = 0;
  longint     counted_first[$];
  int         counted_tokens[$];

  always @(posedge clk_core) begin
    int words_before;
    if (tok_valid === 1'b1 && tok_ready === 1'b1) begin
      tokens_taken++;
      -> token_taken;
      if (!discard) begin
        if (!tok_data[55]) begin
          if (!counting_open)
            counting_first = core_cycles;
          counting_open = 1'b1;
          counting_tokens++;
          if (int'(tok_data[54:52]) == KIND_END) begin
            counted_first.push_back(counting_first);
            counted_tokens.push_back(counting_tokens);
            counting_open = 1'b0;
            counting_tokens = 0;
          end
        end
        words_before = model.words.size();
        model.push_token(tok_data);
        for (int i = words_before; i < model.words.size(); i++) begin
          origin_index.push_back(token_index);
          origin_token.push_back(tok_data);
        end
        token_index++;
      end
    end
  end

  longint     words_taken = 0;
  longint     words_checked = 0;
  event       word_taken;
  int         block_index = 0;  // meta-blocks completed at the output since the last reset
  int         block_word = 0;
  bit         record_words = 1'b0;
  henc_word_t recorded[$];
  int         status_block[$];
  int         status_cycles[$];

  // The figure counts from the first counting token to the end of the build, so it covers every token
  // of the counting pass and 128 code-table writes a cluster, and it is final before the coding pass.
  task automatic check_build_cycles(int cycles, int clusters);
    longint lowest;
    longint highest;
    if (block_index >= counted_first.size()) begin
      fail($sformatf("status reply in meta-block %0d, which was never counted", block_index));
      return;
    end
    lowest = counted_tokens[block_index] - 2 + 128 * clusters;
    highest = core_cycles - counted_first[block_index] + 2;
    if (cycles < lowest || cycles > highest)
      fail($sformatf("meta-block %0d count-to-build of %0d cycles outside %0d to %0d",
                     block_index, cycles, lowest, highest));
    if (status_block.size() > 0 && status_block[$] == block_index && status_cycles[$] != cycles)
      fail($sformatf("meta-block %0d count-to-build changed from %0d to %0d within its coding pass",
                     block_index, status_cycles[$], cycles));
    status_block.push_back(block_index);
    status_cycles.push_back(cycles);
  endtask

  always @(posedge clk_fabric) begin
    henc_word_t word;
    henc_word_t expected;
    int         origin;
    token_t     cause;
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      word = '{data: out_data, bytes: out_bytes, last: out_last, status: out_status};
      words_taken++;
      -> word_taken;
      if (!discard) begin
        if (!model.pop_word(expected)) begin
          fail($sformatf("unexpected word %s (meta-block %0d, word %0d, %0d tokens taken)",
                         word_text(word), block_index, block_word, token_index));
        end else begin
          origin = origin_index.pop_front();
          cause = origin_token.pop_front();
          words_checked++;
          if (!word_matches(expected, word))
            fail($sformatf("meta-block %0d word %0d after token %0d (%s): expected %s got %s",
                           block_index, block_word, origin, token_text(cause),
                           word_text(expected), word_text(word)));
        end
        if (record_words)
          recorded.push_back(word);
        if (word.status)
          check_build_cycles(int'(word.data[63:40]), int'(word.data[20:16]));
        block_word++;
        if (word.last) begin
          block_index++;
          block_word = 0;
        end
      end
    end
  end

  // STREAM HELPERS
  task automatic send_pass(metablock_stimulus block, bit coding);
    token_t tokens[$];
    tokens = coding ? block.code_tokens : block.count_tokens;
    foreach (tokens[i])
      token_queue.push_back(as_pass(tokens[i], coding));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Both waits fail only after the given number of cycles without a single transfer.
  task automatic wait_tokens_sent(int idle_cycles);
    longint start;
    longint seen;
    start = core_cycles;
    seen = tokens_taken;
    while (token_queue.size() > 0 || tok_valid) begin
      @(posedge clk_core);
      if (tokens_taken != seen) begin
        start = core_cycles;
        seen = tokens_taken;
      end
      if (core_cycles - start > idle_cycles) begin
        fail($sformatf("no token taken for %0d cycles with %0d queued, next %s",
                       idle_cycles, token_queue.size(), token_text(token_queue[0])));
        return;
      end
    end
  endtask

  task automatic wait_drained(int idle_cycles);
    longint start;
    longint seen;
    wait_tokens_sent(idle_cycles);
    start = core_cycles;
    seen = words_taken;
    while (model.words.size() > 0) begin
      @(posedge clk_core);
      if (words_taken != seen) begin
        start = core_cycles;
        seen = words_taken;
      end
      if (core_cycles - start > idle_cycles) begin
        fail($sformatf("no word taken for %0d cycles with %0d expected, next %s",
                       idle_cycles, model.words.size(), word_text(model.words[0])));
        return;
      end
    end
  endtask

  // RESETS
  real min_reset = 5.0;

  task automatic restart_model();
    model.reset();
    origin_index.delete();
    origin_token.delete();
    token_index = 0;
    counting_open = 1'b0;
    counting_tokens = 0;
    counted_first.delete();
    counted_tokens.delete();
    status_block.delete();
    status_cycles.delete();
    block_index = 0;
    block_word = 0;
    discard = 1'b0;
  endtask

  // The clear after reset must hold tok_ready low whether or not a token is offered.
  task automatic check_clear();
    repeat (CLEAR_CYCLES) begin
      @(posedge clk_core);
      if (tok_ready !== 1'b0)
        fail("tok_ready rose before the histogram clear could finish");
    end
  endtask

  task automatic begin_reset();
    discard = 1'b1;
    token_flush = 1'b1;
  endtask

  // Pulses each pin whose length is nonzero, starting after its own delay.
  task automatic pulse_reset(real core_delay, real core_length, real fabric_delay, real fabric_length);
    fork
      if (core_length > 0) begin
        #(core_delay);
        if (!discard)
          begin_reset();
        drive_core_reset(1'b0);
        #(core_length);
        drive_core_reset(1'b1);
      end
      if (fabric_length > 0) begin
        #(fabric_delay);
        if (!discard)
          begin_reset();
        drive_fabric_reset(1'b0);
        #(fabric_length);
        drive_fabric_reset(1'b1);
      end
    join
    restart_model();
    fork
      check_clear();
    join_none
  endtask

  // FINISH
  task automatic finish_test(int timeout_cycles);
    wait_drained(timeout_cycles);
    repeat (100) @(posedge clk_fabric);
    if (words_checked == 0)
      fail("no output word was checked");
    note($sformatf("%s: %0d tokens and %0d words taken, %0d words checked, %0d core cycles",
                   test_name, tokens_taken, words_taken, words_checked, core_cycles));
    if (failures == 0 && !token_failed && !output_failed)
      $display("BENCH PASS");
    $finish;
    @(posedge clk_core);
  endtask

  // STIMULUS
  function automatic void pick_contexts(int count, ref int contexts[$]);
    int free[$];
    int position;
    contexts.delete();
    for (int c = 0; c < 64; c++)
      free.push_back(c);
    repeat (count) begin
      position = $urandom_range(free.size() - 1);
      contexts.push_back(free[position]);
      free.delete(position);
    end
  endfunction

  function automatic void pick_symbols(int count, ref int symbols[$]);
    bit used[256] = '{default: 1'b0};
    int symbol;
    symbols.delete();
    while (symbols.size() < count) begin
      symbol = $urandom_range(255);
      if (!used[symbol]) begin
        used[symbol] = 1'b1;
        symbols.push_back(symbol);
      end
    end
  endfunction

  `include "henc_tests.svh"

  // TEST SELECTION
  initial begin
    int seed;
    real watchdog_us;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($urandom(seed));
    min_reset = (4.0 * core_period > 4.0 * FABRIC_PERIOD) ? 4.0 * core_period : 4.0 * FABRIC_PERIOD;

    case (test_name)
      "workload": watchdog_us = 1500;
      "limits":   watchdog_us = 3000;
      "errors":   watchdog_us = 1500;
      default:    watchdog_us = 1000;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
        $finish;
      end
    join_none

    // Power-up reset from whatever state the design starts in, at the shortest legal length
    #0.2;
    begin_reset();
    drive_core_reset(1'b0);
    drive_fabric_reset(1'b0);
    #(min_reset);
    drive_core_reset(1'b1);
    drive_fabric_reset(1'b1);
    restart_model();
    fork
      check_clear();
    join_none

    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "limits":   test_limits();
      "errors":   test_errors();
      "status":   test_status();
      "resets":   test_resets();
      "revisions": test_revisions();
      default:    fail($sformatf("unknown test '%s'", test_name));
    endcase
    fail("the test ended without a verdict");
  end

endmodule
