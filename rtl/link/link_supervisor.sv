// ===========================================================================
// link_supervisor.sv -- link domain restart on a stopped clock
// ===========================================================================

module link_supervisor (
  input  logic clk,
  input  logic rst,
  input  logic word_toggle_synced,
  input  logic link_resetting,
  output logic link_reset_request
);

  // The word toggle flips every 8 link cycles, which the synchronizer shows
  // as 7 to 9 core cycles. Twenty-four cycles is three words, so phase
  // wander and the synchronizer never reach it on a running link.
  localparam int STOP_CYCLES = 24;

  // Long enough for the link reset synchronizer and the divider to settle
  localparam int HOLD_CYCLES = 32;

  typedef enum logic [1:0] {RUNNING, RESETTING, STOPPED} state_t;

  state_t     state;
  (* async_reg = "true" *) logic [1:0] resetting_sync;
  logic       resume;
  logic       toggle_last;
  logic       toggled;
  logic [5:0] count;

  assign toggled = word_toggle_synced != toggle_last;

  // A link reset stops the word toggle until the divider sequence has run,
  // so no quiet cycle is counted until it ends. The flag is set without a
  // clock and passes two flops first.
  always_ff @(posedge clk)
    resetting_sync <= {resetting_sync[0], link_resetting};

  // A stopped clock gets a reset that is held until the clock returns. The
  // first words after the return restart the link once more, so it starts
  // from a clean divider phase whatever state the edge left it in.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state              <= RUNNING;
      resume             <= 1'b0;
      toggle_last        <= 1'b0;
      count              <= '0;
      link_reset_request <= 1'b0;
    end else begin
      toggle_last <= word_toggle_synced;

      case (state)
        RUNNING:
          if (toggled || resetting_sync[1]) begin
            count <= '0;
          end else if (count == 6'(STOP_CYCLES - 1)) begin
            count              <= '0;
            resume             <= 1'b0;
            link_reset_request <= 1'b1;
            state              <= RESETTING;
          end else begin
            count <= count + 6'd1;
          end

        RESETTING:
          if (count == 6'(HOLD_CYCLES - 1)) begin
            count              <= '0;
            link_reset_request <= 1'b0;
            if (resume)
              state <= RUNNING;
            else
              state <= STOPPED;
          end else begin
            count <= count + 6'd1;
          end

        STOPPED:
          if (toggled) begin
            resume             <= 1'b1;
            link_reset_request <= 1'b1;
            state              <= RESETTING;
          end

        default:
          state <= RUNNING;
      endcase
    end

endmodule
