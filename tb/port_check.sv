module port_check #(
  parameter string PORT      = "port",
  parameter int    WIDTH     = 56,
  parameter bit    DUT_SENDS = 1'b0,  // the design drives valid and data
  parameter int    CONTROLS  = 1,
  parameter int    FLAGS     = 1
) (
  input logic             clk,
  input logic             own_reset_n,    // resets this port's domain at once
  input logic             other_reset_n,  // reaches this domain through a synchronizer
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data,
  input logic [CONTROLS-1:0] control,  // must be known once reset has acted
  input logic [FLAGS-1:0] flags,        // read 0 from a reset until the first transfer is offered
  output bit              failed
);

  logic             gate;      // the design's side of the handshake
  logic             held = 1'b0;
  logic [WIDTH-1:0] held_data = '0;
  bit               reset_seen = 1'b0;
  bit               armed = 1'b0;
  int               reset_edges = 0;
  int               other_edges = 0;
  bit               in_reset = 1'b0;
  bit               quiet = 1'b0;

  assign gate = DUT_SENDS ? valid : ready;

  initial
    failed = 1'b0;

  task automatic fail(string reason);
    failed = 1'b1;
    $display("BENCH FAIL %s: %s at %0.3f ns (reset pins own %b other %b)", PORT, reason, $realtime,
             own_reset_n, other_reset_n);
    $finish;
    @(posedge clk);
  endtask

  // RESET EVENTS
  always @(negedge own_reset_n) begin
    reset_seen = 1'b1;
    #0.001;
    if (gate !== 1'b0)
      fail($sformatf("%s is %b just after its own reset pin fell", DUT_SENDS ? "valid" : "ready", gate));
  end

  always @(negedge other_reset_n) begin
    reset_seen = 1'b1;
    other_edges = 0;
  end

  // HANDSHAKE AND RESET RULES
  always @(posedge clk) begin
    if (!own_reset_n || !other_reset_n)
      reset_seen = 1'b1;
    if (!other_reset_n)
      other_edges++;

    // Transfers may still complete on the first three edges after the other pin falls
    if (!own_reset_n || (!other_reset_n && other_edges > 3)) begin
      armed = 1'b1;
      reset_edges++;
      if (gate !== 1'b0)
        fail($sformatf("%s is %b while the logic behind the port is in reset",
                       DUT_SENDS ? "valid" : "ready", gate));
    end

    // FLAGS AFTER RESET
    // The first edge in reset clears the flags, so they are judged from the edge after it until valid rises.
    if (valid === 1'b1)
      quiet = 1'b0;
    else if (quiet && flags !== '0)
      fail($sformatf("flags %b are not 0 between a reset and the first transfer", flags));
    if (!own_reset_n || (!other_reset_n && other_edges > 3)) begin
      if (in_reset)
        quiet = 1'b1;
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
    end

    if (armed && $isunknown(gate))
      fail($sformatf("%s is unknown after reset", DUT_SENDS ? "valid" : "ready"));
    if (reset_edges > 1 && $isunknown(control))
      fail($sformatf("control outputs %b are unknown after reset", control));
    if ($isunknown(valid) && (armed || !DUT_SENDS))
      fail("valid is unknown");
    if (valid === 1'b1 && $isunknown(data))
      fail($sformatf("data %h is unknown while valid", data));

    if (held && !reset_seen) begin
      if (valid !== 1'b1)
        fail("valid fell before the transfer");
      else if (data !== held_data)
        fail($sformatf("data changed from %h to %h before the transfer", held_data, data));
    end

    held = valid === 1'b1 && ready !== 1'b1;
    held_data = data;
    reset_seen = 1'b0;
  end

endmodule
