// ===========================================================================
// wires.sv -- structural file for the coverage report tests
// ===========================================================================

// always blocks are absent here, so Verilator gives no point
module wires (input logic a, output logic y);
  assign y = ~a;
endmodule
