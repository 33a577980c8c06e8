// ===========================================================================
// reset_control.sv -- domain resets and the transmit-enable latch
// ===========================================================================

module reset_control #(
  // Divider phase that the core keeps, as the marker sampler reports it
  parameter logic CORE_EARLY = 1'b0
) (
  input  logic rst_n,
  input  logic ref_clk,

  input  logic clk_core,
  input  logic core_pll_locked,
  input  logic core_early,
  input  logic core_reset_request,
  output logic core_rst,
  output logic core_clock_lost,
  output logic core_stop,
  output logic core_divider_reset,

  input  logic clk_link,
  input  logic link_reset_request,
  input  logic supervisor_reset_request,
  output logic link_rst,
  output logic link_stop,
  output logic link_divider_reset,
  output logic link_resetting,

  input  logic clk_dacb,
  input  logic dacb_pll_locked,
  output logic dacb_rst,
  output logic dacb_stop,
  output logic dacb_divider_reset,

  input  logic clk_bus,
  input  logic bus_pll_locked,
  input  logic bus_reset_request,
  output logic bus_rst,
  output logic board_rst,

  output logic ref_active,
  input  logic buffer_running,
  input  logic muted,
  output logic transmit_enabled,
  output logic daca_txen,
  output logic dacb_txen,
  output logic daca_reset_n,
  output logic dacb_reset_n
);

  // ------------------------------------------------------------------------
  // Reference activity
  // ------------------------------------------------------------------------
  reference_monitor u_reference_monitor (
    .ref_clk    (ref_clk),
    .clk        (clk_core),
    .rst        (~rst_n),
    .ref_active (ref_active)
  );

  // ------------------------------------------------------------------------
  // Edge clock and divider synchronization
  // ------------------------------------------------------------------------
  // Every lock and every link restart stops the edge clock, resets the
  // divider together with the gearboxes on that edge clock, and restarts
  // the edge clock. The core and DAC B sequences run on the reference,
  // which keeps running while their edge clocks are stopped, once LOCK is
  // back. The link sequence runs on clk_core inside the link reset, and the
  // supervisor expects words within 24 cycles of its end. The core
  // divider must also come back in the phase that fixes the DAC A framing
  // against the reference, so its sequence repeats until the marker
  // sampler reports that phase.
  logic core_ready, dacb_ready, link_ready;
  logic core_restart;
  logic link_reset_source;

  divider_sync #(
    .CHECK_PHASE (1'b1)
  ) core_divider_sync (
    .clk           (ref_clk),
    .rst           (~rst_n),
    .request       (~rst_n | ~core_pll_locked | core_restart),
    .phase_good    (core_early == CORE_EARLY),
    .stop          (core_stop),
    .divider_reset (core_divider_reset),
    .ready         (core_ready)
  );

  divider_sync dacb_divider_sync (
    .clk           (ref_clk),
    .rst           (~rst_n),
    .request       (~rst_n | ~dacb_pll_locked),
    .phase_good    (1'b1),
    .stop          (dacb_stop),
    .divider_reset (dacb_divider_reset),
    .ready         (dacb_ready)
  );

  assign link_reset_source = ~rst_n | link_reset_request | supervisor_reset_request;
  assign link_resetting    = ~link_ready;

  divider_sync #(
    .SETTLE_CYCLES (4),
    .AFTER_REQUEST (1'b0)
  ) link_divider_sync (
    .clk           (clk_core),
    .rst           (~rst_n),
    .request       (link_reset_source),
    .phase_good    (1'b1),
    .stop          (link_stop),
    .divider_reset (link_divider_reset),
    .ready         (link_ready)
  );

  // ------------------------------------------------------------------------
  // Core clock activity
  // ------------------------------------------------------------------------
  // clk_core can stop while LOCK stays high. The loss holds the core in
  // reset and clears the transmit enables without a clock, and the return
  // runs the core divider sequence again, as after a relock.
  logic reference_rst;

  reset_synchronizer reference_reset (
    .clk          (ref_clk),
    .reset_source (~rst_n),
    .rst          (reference_rst)
  );

  core_clock_monitor u_core_clock_monitor (
    .clk_core (clk_core),
    .ref_clk  (ref_clk),
    .rst      (reference_rst),
    .armed    (core_ready),
    .lost     (core_clock_lost),
    .restart  (core_restart)
  );

  // ------------------------------------------------------------------------
  // Domain resets
  // ------------------------------------------------------------------------
  // The soft reset requests are one-cycle pulses from clk_bus and the
  // supervisor level comes from clk_core. All of them assert a reset
  // asynchronously, so the link reset works with its clock stopped.
  logic core_reset_source;
  assign core_reset_source = ~rst_n | ~core_pll_locked | ~core_ready | core_clock_lost
                           | core_reset_request;

  reset_synchronizer core_reset (
    .clk          (clk_core),
    .reset_source (core_reset_source),
    .rst          (core_rst)
  );

  reset_synchronizer link_reset (
    .clk          (clk_link),
    .reset_source (link_reset_source | ~link_ready),
    .rst          (link_rst)
  );

  reset_synchronizer dacb_reset (
    .clk          (clk_dacb),
    .reset_source (core_rst | ~dacb_pll_locked | ~dacb_ready),
    .rst          (dacb_rst)
  );

  reset_synchronizer bus_reset (
    .clk          (clk_bus),
    .reset_source (~rst_n | ~bus_pll_locked | bus_reset_request),
    .rst          (bus_rst)
  );

  reset_synchronizer board_reset (
    .clk          (clk_bus),
    .reset_source (~rst_n),
    .rst          (board_rst)
  );

  // ------------------------------------------------------------------------
  // Transmit enable, DAC A side
  // ------------------------------------------------------------------------
  // Cleared without a clock on any loss of the reference. It is set again
  // only once the grid is phased, the buffer reads and a mute seen after
  // the clear has ended, which means the pipeline was flushed.
  logic clear_left, left_cleared, flushed_wait, enable_left;
  assign clear_left = core_reset_source | ~ref_active;

  reset_synchronizer left_enable_reset (
    .clk          (clk_core),
    .reset_source (clear_left),
    .rst          (left_cleared)
  );

  always_ff @(posedge clk_core or posedge left_cleared)
    if (left_cleared) begin
      flushed_wait <= 1'b0;
      enable_left  <= 1'b0;
    end else begin
      if (muted)
        flushed_wait <= 1'b1;
      if (flushed_wait && !muted && buffer_running)
        enable_left <= 1'b1;
    end

  // ------------------------------------------------------------------------
  // Transmit enable, DAC B side
  // ------------------------------------------------------------------------
  // DAC B also waits 64 core cycles after its PLL locks, which covers the
  // release of its own reset and the restart of its FIFO on the grid.
  logic       clear_right, right_cleared, enable_right;
  logic [6:0] right_wait;
  assign clear_right = clear_left | ~dacb_pll_locked | ~dacb_ready;

  reset_synchronizer right_enable_reset (
    .clk          (clk_core),
    .reset_source (clear_right),
    .rst          (right_cleared)
  );

  always_ff @(posedge clk_core or posedge right_cleared)
    if (right_cleared) begin
      right_wait   <= '0;
      enable_right <= 1'b0;
    end else if (!right_wait[6]) begin
      right_wait <= right_wait + 7'd1;
    end else begin
      enable_right <= enable_left;
    end

  assign transmit_enabled = enable_left;
  assign daca_txen        = enable_left;
  assign dacb_txen        = enable_right;

  // ------------------------------------------------------------------------
  // DAC resets
  // ------------------------------------------------------------------------
  // Each DAC is held in reset while the side that feeds it is. dacb_rst is
  // released in clk_dacb, so it reaches the clk_core pin register through
  // its own reset synchronizer. core_rst is set without a clock by every
  // core reset source, so the pins still fall with clk_core stopped.
  logic dacb_rst_core;

  reset_synchronizer dacb_core_reset (
    .clk          (clk_core),
    .reset_source (dacb_rst),
    .rst          (dacb_rst_core)
  );

  always_ff @(posedge clk_core or posedge core_rst)
    if (core_rst) begin
      daca_reset_n <= 1'b0;
      dacb_reset_n <= 1'b0;
    end else begin
      daca_reset_n <= 1'b1;
      dacb_reset_n <= ~dacb_rst_core;
    end

endmodule
