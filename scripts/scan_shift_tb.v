`timescale 1ns/10ps
// Shift testbench that drives both clocks from one 25 MHz tester clock.
module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;

  reg clock = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:65535];
  reg [8*1024-1:0] pattern_file;
  integer cycles;
  integer cycle;

  xeng dut (
      .core_clk  (clock),
      .axil_clk  (clock),
      .core_rst_n(1'b1),
      .axil_rst_n(1'b1),
      .scan_en   (1'b1),
      .scan_mode (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
  );

  // A line is sampled at each falling edge, before scan_in moves on, so line n
  // holds what the rising edges 0 to n-1 have shifted out.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file)) begin
      $display("SHIFT ERROR missing +cycles or +patterns");
      $finish;
    end
    $readmemb(pattern_file, pattern);

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #HALF_PERIOD clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
    end
    $display("OUT %0d %b", cycles, scan_out);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
