// ===========================================================================
// mult18x18d.sv -- behavioural MULT18X18D for netlist simulation
// ===========================================================================

module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter GSR            = "ENABLED",
  parameter RESETMODE      = "SYNC"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
               P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  // ===========================================================================
  // Supported setting
  // ===========================================================================
  // Only the setting that synthesis emits for predistorter_mult is modelled:
  // input and output registers on CLK0, no pipeline register, no shift or
  // cascade paths. Anything else stops the simulation.
  /* verilator lint_off WIDTHEXPAND */
  localparam bit SUPPORTED = REG_INPUTA_CLK == "CLK0" && REG_INPUTB_CLK == "CLK0"
                             && REG_OUTPUT_CLK == "CLK0" && GSR == "DISABLED"
                             && RESETMODE == "SYNC";
  /* verilator lint_on WIDTHEXPAND */

  initial
    if (!SUPPORTED)
      $fatal(1, "MULT18X18D model: REG_INPUTA_CLK %0s REG_INPUTB_CLK %0s REG_OUTPUT_CLK %0s GSR %0s RESETMODE %0s is not modelled",
             REG_INPUTA_CLK, REG_INPUTB_CLK, REG_OUTPUT_CLK, GSR, RESETMODE);

  always @(SOURCEA or SOURCEB)
    if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0)
      $fatal(1, "MULT18X18D model: shift input selected (SOURCEA %b, SOURCEB %b)", SOURCEA, SOURCEB);

  // ===========================================================================
  // Registers
  // ===========================================================================
  logic [17:0] a, b;
  logic [17:0] a_q, b_q;
  logic        signed_a_q, signed_b_q;
  logic [35:0] p_q;
  logic [35:0] product;

  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // Configuration clears the DSP registers
  initial begin
    a_q        = '0;
    b_q        = '0;
    signed_a_q = 1'b0;
    signed_b_q = 1'b0;
    p_q        = '0;
  end

  assign product = 36'($signed({signed_a_q & a_q[17], a_q}) * $signed({signed_b_q & b_q[17], b_q}));

  always @(posedge CLK0)
    if (RST0) begin
      a_q        <= '0;
      b_q        <= '0;
      signed_a_q <= 1'b0;
      signed_b_q <= 1'b0;
      p_q        <= '0;
    end else if (CE0) begin
      a_q        <= a;
      b_q        <= b;
      signed_a_q <= SIGNEDA;
      signed_b_q <= SIGNEDB;
      p_q        <= product;
    end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_q;

endmodule
