// Reset synchronizer with an asynchronous-assert reset and a clock-edge clear.
module xeng_reset_sync (
    input  logic clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic reset_in_n,  // also sampled as data by the clear chain
    /* verilator lint_on SYNCASYNCNET */
    input  logic scan_mode,
    output logic reset_n,
    output logic clear
);

  logic [1:0] reset_stage;
  logic [1:0] clear_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      reset_stage <= 2'b00;
    end else begin
      reset_stage <= {reset_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    clear_stage <= {clear_stage[0], ~reset_in_n};
  end

  // Scan mode passes the reset port straight through so that the tester controls every reset.
  assign reset_n = scan_mode ? reset_in_n : reset_stage[1];
  assign clear = scan_mode ? ~reset_in_n : clear_stage[1];

endmodule
