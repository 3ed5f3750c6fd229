`timescale 1ns/1ps

module reset_xcheck_tb;

  import henc_model_pkg::henc_model;
  import henc_model_pkg::henc_word_t;
  import henc_model_pkg::word_matches;
  import henc_model_pkg::word_text;

  localparam real CORE_PERIOD   = 1.0;
  localparam real FABRIC_PERIOD = 1.25;
  localparam real FABRIC_PHASE  = 0.3;   // keeps the two clocks' edges apart
  localparam real RESET_START   = 0.2;
  localparam real RESET_LENGTH  = 5.0;   // 4 cycles of clk_fabric, the shortest legal reset
  localparam int  RESET_EDGES   = 4;
  localparam real INPUT_DELAY   = 0.1;   // inputs change this long after their clock edge
  localparam int  CLEAR_LIMIT   = 2000;  // core cycles allowed before tok_ready rises
  localparam int  DRAIN_LIMIT   = 60000; // core cycles allowed for the whole meta-block
  localparam int  TAIL_CYCLES   = 200;

  // CLOCKS
  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;

  initial
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // DESIGN
  // The reset pins and the idle token bus start unknown, like everything inside.
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic        tok_valid = 1'b0;
  logic        tok_ready;
  logic [55:0] tok_data  = 'x;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic [2:0]  out_bytes;
  logic        out_status;
  logic [15:0] scan_out;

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // SAMPLING
  // Every output is read as it was just before the edge, which also holds for cell models that
  // switch in the same time step as the clock.
  clocking core_cb @(posedge clk_core);
    input tok_ready, out_valid, out_last, out_bytes, out_status, scan_out;
  endclocking

  clocking fabric_cb @(posedge clk_fabric);
    input tok_ready, out_valid, out_ready, out_data, out_last, out_bytes, out_status, scan_out;
  endclocking

  // VERDICT
  int     failures    = 0;
  int     gates       = 0;   // gate checkers bound in the design
  longint gate_checks = 0;

  task automatic fail(string reason);
    failures++;
    $display("XCHECK FAIL %s at %0.3f ns", reason, $realtime);
    $error("reset X check failed");
    $finish;
  endtask

  // RESET
  bit reset_low = 1'b0;
  bit armed     = 1'b0;
  int core_reset_edges   = 0;
  int fabric_reset_edges = 0;

  initial begin
    rst_core_n = 1'bx;
    rst_fabric_n = 1'bx;
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    reset_low = 1'b1;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    reset_low = 1'b0;
    if (core_reset_edges < RESET_EDGES || fabric_reset_edges < RESET_EDGES)
      fail($sformatf("reset held for only %0d core and %0d fabric edges", core_reset_edges,
                     fabric_reset_edges));
  end

  always @(posedge clk_core)
    if (reset_low)
      core_reset_edges++;

  always @(posedge clk_fabric)
    if (reset_low)
      fabric_reset_edges++;

  // The reset has acted once both domains have seen four edges with the pins low. Checking starts
  // at the next edge of either clock.
  initial begin
    wait (core_reset_edges >= RESET_EDGES && fabric_reset_edges >= RESET_EDGES);
    #0.01;
    armed = 1'b1;
    $display("XCHECK armed at %0.3f ns", $realtime);
    if (gates == 0)
      fail("no clock gate checker in the design");
  end

  // UNKNOWN CONTROL OUTPUTS
  longint core_checks   = 0;
  longint fabric_checks = 0;

  function automatic string control_text(logic ready, logic valid, logic last, logic [2:0] bytes,
                                         logic status, logic [15:0] scan);
    return $sformatf("tok_ready %b out_valid %b out_last %b out_bytes %b out_status %b scan_out %b",
                     ready, valid, last, bytes, status, scan);
  endfunction

  always @(core_cb) begin
    if (armed) begin
      core_checks++;
      if ($isunknown({core_cb.tok_ready, core_cb.out_valid, core_cb.out_last, core_cb.out_bytes,
                      core_cb.out_status, core_cb.scan_out}))
        fail({"unknown control output at clk_core: ",
              control_text(core_cb.tok_ready, core_cb.out_valid, core_cb.out_last, core_cb.out_bytes,
                           core_cb.out_status, core_cb.scan_out)});
    end
  end

  always @(fabric_cb) begin
    if (armed) begin
      fabric_checks++;
      if ($isunknown({fabric_cb.tok_ready, fabric_cb.out_valid, fabric_cb.out_last, fabric_cb.out_bytes,
                      fabric_cb.out_status, fabric_cb.scan_out}))
        fail({"unknown control output at clk_fabric: ",
              control_text(fabric_cb.tok_ready, fabric_cb.out_valid, fabric_cb.out_last,
                           fabric_cb.out_bytes, fabric_cb.out_status, fabric_cb.scan_out)});
    end
  end

  // TOKENS
  function automatic logic [55:0] token(bit coding, int kind, logic [51:0] fields);
    return {coding, 3'(kind), fields};
  endfunction

  function automatic logic [55:0] literal(bit coding, int context_id, int symbol);
    return token(coding, 0, {38'd0, 6'(context_id), 8'(symbol)});
  endfunction

  function automatic logic [55:0] precoded(bit coding, int length, logic [45:0] bits);
    return token(coding, 1, {6'(length), bits});
  endfunction

  function automatic logic [55:0] configuration(int limit, int threshold);
    return token(1'b0, 2, {25'd0, 5'(limit), 22'(threshold)});
  endfunction

  // TOKEN DRIVER
  logic [55:0] token_queue[$];
  henc_model   model = new();
  longint      core_cycles  = 0;
  longint      tokens_taken = 0;

  always @(core_cb) begin
    core_cycles++;
    if (tok_valid && core_cb.tok_ready === 1'b1) begin
      model.push_token(tok_data);
      tokens_taken++;
      void'(token_queue.pop_front());
      tok_valid <= #(INPUT_DELAY) 1'b0;
      tok_data <= #(INPUT_DELAY) 'x;
    end
    if (token_queue.size() > 0 && !(tok_valid && core_cb.tok_ready !== 1'b1)) begin
      tok_valid <= #(INPUT_DELAY) 1'b1;
      tok_data <= #(INPUT_DELAY) token_queue[0];
    end
  end

  // OUTPUT SINK
  // Ready is low one cycle in four, so that the output register also holds a word.
  longint fabric_cycles = 0;
  longint words_taken   = 0;
  bit     last_seen     = 1'b0;

  always @(fabric_cb) begin
    henc_word_t word;
    henc_word_t expected;
    fabric_cycles++;
    out_ready <= #(INPUT_DELAY) armed && (fabric_cycles % 4 != 0);
    if (fabric_cb.out_valid === 1'b1 && fabric_cb.out_ready === 1'b1) begin
      word = '{data: fabric_cb.out_data, bytes: fabric_cb.out_bytes, last: fabric_cb.out_last,
               status: fabric_cb.out_status};
      words_taken++;
      if (!model.pop_word(expected))
        fail($sformatf("unexpected word %s", word_text(word)));
      else if ($isunknown(word) || !word_matches(expected, word))
        fail($sformatf("word %0d is %s, expected %s", words_taken, word_text(word), word_text(expected)));
      if (word.last)
        last_seen = 1'b1;
    end
  end

  // STIMULUS
  // Three contexts and one precoded field, counted and then coded with a status request between
  // the literals.
  int contexts[3] = '{3, 17, 40};
  int symbols[12] = '{8'h41, 8'h42, 8'h41, 8'h43, 8'h00, 8'hff, 8'h41, 8'h42, 8'h10, 8'h10, 8'h10, 8'h7e};

  task automatic send_pass(bit coding);
    if (!coding)
      token_queue.push_back(configuration(2, 0));
    foreach (symbols[i]) begin
      token_queue.push_back(literal(coding, contexts[i % 3], symbols[i]));
      if (coding && i == 6)
        token_queue.push_back(token(1'b1, 3, '0));
    end
    token_queue.push_back(precoded(coding, 11, 46'h5a3));
    token_queue.push_back(token(coding, 4, '0));
  endtask

  initial begin
    int clear_cycles;
    wait (armed);
    wait (!reset_low);

    clear_cycles = 0;
    while (core_cb.tok_ready !== 1'b1) begin
      @(core_cb);
      clear_cycles++;
      if (clear_cycles > CLEAR_LIMIT)
        fail($sformatf("tok_ready still low %0d core cycles after the release", CLEAR_LIMIT));
    end
    $display("XCHECK tok_ready rose %0d core cycles after the release", clear_cycles);

    send_pass(1'b0);
    send_pass(1'b1);

    while (!last_seen || model.words.size() > 0) begin
      @(core_cb);
      if (core_cycles > DRAIN_LIMIT)
        fail($sformatf("meta-block not out after %0d core cycles: %0d tokens and %0d words taken, %0d queued",
                       DRAIN_LIMIT, tokens_taken, words_taken, token_queue.size()));
    end

    repeat (TAIL_CYCLES) @(core_cb);
    $display("XCHECK %0d tokens and %0d words taken, controls known at %0d core and %0d fabric edges",
             tokens_taken, words_taken, core_checks, fabric_checks);
    $display("XCHECK %0d clock gates, enables known at %0d gate edges", gates, gate_checks);
    if (failures == 0)
      $display("XCHECK PASS");
    $finish;
  end

endmodule

// CLOCK GATE ENABLES
// Bound to every clock gate, and the only part of the bench that reads inside the design. Each enable is
// taken as it was just before the gate's own rising clock edge.
module reset_xcheck_gate (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  string gate;

  clocking gate_cb @(posedge clk);
    input enable, test_enable;
  endclocking

  // The name is the gate's path below the design, without the escape of a netlist name.
  function automatic string gate_name(string path);
    string prefix = "reset_xcheck_tb.dut.";
    string suffix = ".u_xcheck_gate";
    int    first  = 0;
    int    last   = path.len() - 1;
    if (path.substr(0, prefix.len() - 1) == prefix)
      first = prefix.len();
    if (path.substr(path.len() - suffix.len(), last) == suffix)
      last -= suffix.len();
    while (last > first && path[last] == " ")
      last--;
    if (path[first] == "\\")
      first++;
    return path.substr(first, last);
  endfunction

  initial begin
    gate = gate_name($sformatf("%m"));
    reset_xcheck_tb.gates++;
  end

  always @(gate_cb) begin
    if (reset_xcheck_tb.armed) begin
      reset_xcheck_tb.gate_checks++;
      if ($isunknown({gate_cb.enable, gate_cb.test_enable}))
        reset_xcheck_tb.fail($sformatf("unknown clock gate enable at %s: enable %b test_enable %b", gate,
                                       gate_cb.enable, gate_cb.test_enable));
    end
  end

endmodule
