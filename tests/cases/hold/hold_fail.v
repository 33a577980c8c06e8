// ===========================================================================
// hold_fail.v -- capture clock routed late across the die
// ===========================================================================

module hold_fail (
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

    // Clock buffer at the far corner of the die. The capture flop then sees
    // clk_late several nanoseconds after the launch flop sees clk, while the
    // data between them has one short hop, so the pair must fail hold.
    wire clk_late;

    (* BEL = "X118/Y12/SLICEA.K0" *)
    LUT4 #(.INIT(16'hAAAA)) clock_buffer (
        .A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_late)
    );

    // Launch and capture flops one tile apart
    wire launch_q, capture_q;

    (* BEL = "X10/Y80/SLICEA.FF0" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
        launch (.CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(shift[7]), .Q(launch_q));

    (* BEL = "X12/Y80/SLICEA.FF0" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
        capture (.CLK(clk_late), .CE(1'b1), .LSR(1'b0), .DI(launch_q), .Q(capture_q));

    // Second stage gives clk_late a path of its own
    (* BEL = "X12/Y80/SLICEA.FF1" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
        retime (.CLK(clk_late), .CE(1'b1), .LSR(1'b0), .DI(capture_q), .Q(dout));

endmodule
