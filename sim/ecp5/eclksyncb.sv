// ===========================================================================
// eclksyncb.sv -- behavioural ECLKSYNCB for simulation only
// ===========================================================================

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  timeunit 1ns;
  timeprecision 1ps;

  // STOP takes effect in the low phase, so the output never gives a runt
  /* verilator lint_off PROCASSINIT */
  logic stopped = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
