// ===========================================================================
// pad_model.sv -- I/O pad model for the netlist testbench
// ===========================================================================

// The yosys model of TRELLIS_IO compares T against z, which Verilator takes
// for a tristate reaching the top-level IO and rejects. smoke.sh renames the
// pads of the netlist to this model, which drives the pad from T and I only.

module netlist_pad #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : input_pad
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'bx;
  end else begin : bidir_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
