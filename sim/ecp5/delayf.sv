// ===========================================================================
// delayf.sv -- behavioural DELAYF for simulation only
// ===========================================================================

module DELAYF #(
  parameter        DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  timeunit 1ns;
  timeprecision 1ps;

  // Nominal step, the device figure varies with process and voltage
  localparam real TAP_NS = 0.025;

  logic [6:0] tap;
  logic       output_bit;

  initial begin
    tap        = 7'(DEL_VALUE);
    output_bit = 1'b0;
  end

  // LOADN low returns to DEL_VALUE, a falling MOVE steps one tap, and
  // DIRECTION high shortens the delay
  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN)
      tap <= 7'(DEL_VALUE);
    else if (!DIRECTION && tap != 7'd127)
      tap <= tap + 7'd1;
    else if (DIRECTION && tap != 7'd0)
      tap <= tap - 7'd1;
  end

  assign CFLAG = (tap == 7'd127 && !DIRECTION) || (tap == 7'd0 && DIRECTION);

  // Transport delay, so pulses shorter than the delay survive. The delay is
  // never zero here, because Verilator without --sched-zero-delay can hold a
  // zero-delay update until the next clock edge, and the IDDRX2F then takes
  // the previous bit. Tap 0 bypasses the delayed copy instead, and the copy
  // follows A at one tap meanwhile, so a step to tap 1 passes no stale level.
  /* verilator lint_off ZERODLY */
  always @(A)
    output_bit <= #(TAP_NS * ((tap == 7'd0) ? 7'd1 : tap)) A;
  /* verilator lint_on ZERODLY */

  assign Z = (tap == 7'd0) ? A : output_bit;

endmodule
