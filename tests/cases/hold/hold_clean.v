// ===========================================================================
// hold_clean.v -- hold_fail with the capture flops on clk
// ===========================================================================

module hold_clean (
    input  wire       clk,
    input  wire       din,
    output wire [3:0] tap,
    output wire       dout
);

    // Launch side on the global clock
    reg [7:0] shift;

    always @(posedge clk)
        shift <= {shift[6:0], din};

    assign tap = shift[7:4];

    // Launch and capture flops one tile apart, all on clk
    wire launch_q, capture_q;

    (* BEL = "X10/Y80/SLICEA.FF0" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
        launch (.CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(shift[7]), .Q(launch_q));

    (* BEL = "X12/Y80/SLICEA.FF0" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
        capture (.CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(launch_q), .Q(capture_q));

    (* BEL = "X12/Y80/SLICEA.FF1" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
        retime (.CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(capture_q), .Q(dout));

endmodule
