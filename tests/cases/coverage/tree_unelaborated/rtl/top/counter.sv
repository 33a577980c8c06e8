// ===========================================================================
// counter.sv -- procedural file missing from the coverage data
// ===========================================================================

module counter (input logic clk, rst, output logic [3:0] count);
  always_ff @(posedge clk)
    if (rst) count <= '0;
    else     count <= count + 4'd1;
endmodule
