// ===========================================================================
// hold_blind.v -- late capture clock that nextpnr times as early
// ===========================================================================

module hold_blind (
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

    // Four clock buffers beside the capture flop. The real capture clock is
    // later than clk by at least the four LUT delays, but nextpnr 0.11.1
    // counts the LUT delays with the opposite sign and drops the routing
    // between them, so this pair is expected to pass its hold check.
    wire [2:0] clk_chain;
    wire       clk_late;

    (* BEL = "X12/Y80/SLICEB.K0" *)
    LUT4 #(.INIT(16'hAAAA)) clock_buffer_0 (
        .A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_chain[0])
    );
    (* BEL = "X12/Y80/SLICEB.K1" *)
    LUT4 #(.INIT(16'hAAAA)) clock_buffer_1 (
        .A(clk_chain[0]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_chain[1])
    );
    (* BEL = "X12/Y80/SLICEC.K0" *)
    LUT4 #(.INIT(16'hAAAA)) clock_buffer_2 (
        .A(clk_chain[1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_chain[2])
    );
    (* BEL = "X12/Y80/SLICEC.K1" *)
    LUT4 #(.INIT(16'hAAAA)) clock_buffer_3 (
        .A(clk_chain[2]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_late)
    );

    // Launch and capture flops one tile apart
    wire launch_q, capture_q;

    (* BEL = "X10/Y80/SLICEA.FF0" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
        launch (.CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(shift[7]), .Q(launch_q));

    (* BEL = "X12/Y80/SLICEA.FF0" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
        capture (.CLK(clk_late), .CE(1'b1), .LSR(1'b0), .DI(launch_q), .Q(capture_q));

    (* BEL = "X12/Y80/SLICEA.FF1" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
        retime (.CLK(clk_late), .CE(1'b1), .LSR(1'b0), .DI(capture_q), .Q(dout));

endmodule
