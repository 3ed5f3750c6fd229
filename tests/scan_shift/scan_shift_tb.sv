`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD     = 10.0;     // shift mode, both clocks
  localparam int  MAX_CYCLES = 1 << 16;

  // SHIFT CLOCK
  // Both clocks run in phase, since every chain holds the flops of one clock alone.
  logic clk = 1'b0;

  initial
    forever #(PERIOD / 2.0) clk = ~clk;

  // DESIGN
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  henc dut (
    .clk_core     (clk),
    .tok_valid    (1'b0),
    .tok_ready    (),
    .tok_data     (56'd0),
    .clk_fabric   (clk),
    .out_valid    (),
    .out_ready    (1'b0),
    .out_data     (),
    .out_last     (),
    .out_bytes    (),
    .out_status   (),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // MACRO CLOCK PINS
  // The probe, written for each netlist by the preparation, holds every macro clock gate's enable low and
  // counts the cycles in which each macro clock pin follows its clock; scan_en high must open every gate.
  scan_gate_probe probe ();

  // SHIFT
  // Inputs change and outputs are read a quarter period after each rising edge, well clear of it.
  logic [15:0] pattern [MAX_CYCLES];
  string       pattern_file;
  string       observed_file;
  string       pins_file;
  int          cycles;
  int          observed;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file) ||
        !$value$plusargs("pins=%s", pins_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $error("needs +patterns=FILE +observed=FILE +pins=FILE +cycles=N (1 to %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $error("cannot write %s", observed_file);
      $finish;
    end

    scan_in = pattern[0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk);
      #(PERIOD / 4.0);
      $fdisplay(observed, "%0d %b", edge_count, scan_out);
      if (edge_count < cycles)
        scan_in = pattern[edge_count];
    end

    $fclose(observed);
    probe.report(pins_file);
    $display("SHIFT %0d edges written to %s, macro clock pins to %s", cycles, observed_file, pins_file);
    $finish;
  end

endmodule
