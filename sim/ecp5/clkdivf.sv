// ===========================================================================
// clkdivf.sv -- behavioural CLKDIVF for simulation only
// ===========================================================================

module CLKDIVF #(
  parameter        GSR = "DISABLED",
  parameter        DIV = "2.0",

  // Input cycle at which the divided clock first rises after RST, so a
  // testbench can try both phases of the divider
  parameter int    SIM_START_PHASE = 0
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RATIO = DIV == "2.0" ? 2 : DIV == "4.0" ? 4 : 0;

  initial
    if (RATIO == 0)
      $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);

  // An ALIGNWD pulse holds the count for one input cycle, which moves the
  // divided clock by one fast cycle.
  /* verilator lint_off PROCASSINIT */
  int   count = (RATIO - SIM_START_PHASE) % RATIO;
  logic align_last = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count      <= (RATIO - SIM_START_PHASE) % RATIO;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (!(ALIGNWD && !align_last))
        count <= (count + 1) % RATIO;
    end
  end

  assign CDIVX = !RST && count >= 1 && count <= RATIO / 2;

endmodule
