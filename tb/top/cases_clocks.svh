// ===========================================================================
// cases_clocks.svh -- reference activity, marker and divider phase cases
// ===========================================================================

// ---------------------------------------------------------------------------
// Reference stop with LOCK held
// ---------------------------------------------------------------------------
// The LOCK fall time of the device is not known, so both PLLs that take the
// reference keep LOCK high while it is missing and the VCOs run on.
real dacb_lock_fall_ns = -1.0;

always @(negedge dut.u_clocks.dacb_pll_locked) dacb_lock_fall_ns = $realtime;

task automatic case_ref_stop_lock_held;
  logic [31:0] word;
  real         missing_ns;
  bring_up();
  run_whole_program();
  dut.u_clocks.core_pll.lock_fall_ns = 1.0e9;
  dut.u_clocks.dacb_pll.lock_fall_ns = 1.0e9;
  wait_row(400);
  clear_faults();

  // No core reset follows, so the resume row is left to the general checks
  @(posedge ref_clk);
  ref_running = 1'b0;
  missing_ns  = ref_last_edge_ns + 2.0 * REF_HALF_NS;
  add_event("reference_stop", missing_ns, 1000.0, -1);
  #5000.0;
  ref_running = 1'b1;
  for (int dac = 0; dac < 2; dac++) begin
    figure($sformatf("txen_%s_clear_ns=%0.1f", dac == 0 ? "a" : "b", txen_fall_ns[dac] - missing_ns));
    if (txen_fall_ns[dac] < missing_ns || txen_fall_ns[dac] - missing_ns > 1000.0)
      fail($sformatf("DAC %s transmit enable not cleared within 1 us of the lost reference",
                     dac == 0 ? "A" : "B"));
  end

  finish_rows();
  if (core_lock_fall_ns >= 0.0 || dacb_lock_fall_ns >= 0.0)
    fail("a PLL LOCK fell although the model held it");
  read_word(REG_FAULTS, word);
  figure($sformatf("faults=%h", word));
  if (!word[6] || word[5])
    fail($sformatf("FAULTS reads %h after the reference stop, expected reference lost and no lock loss",
                   word));
  expect_transmitting();
endtask

// ---------------------------------------------------------------------------
// Marker edge in the setup and hold window
// ---------------------------------------------------------------------------
// A clk_core synchronizer of the marker that resolves late keeps the old
// level in its first flop for one more core edge after every marker rise.
// The core has one such synchronizer, which phases the sample grid and
// places DAC B's read slot.
`define MARKER_SYNC0 dut.u_tx_output.lanes.core_sampler.rise_meta
localparam int MARKER_SYNCS = 1;

bit [MARKER_SYNCS-1:0] marker_late = '0;

always @(posedge dut.core_marker)
  if (marker_late[0]) begin
    force `MARKER_SYNC0 = 1'b0;
    @(posedge `CLK_CORE);
    #0.5;
    release `MARKER_SYNC0;
  end

// The read slot of DAC B takes the grid phase at the marker rise, which
// must always be the last phase of the grid once the grid is phased
int marker_grid_errors = 0;

always @(posedge `CLK_CORE)
  if (!`CORE_RST && dut.u_tx_output.lanes.core_marker_rise && dut.u_tx_output.lanes.core_seen
      && dut.grid_phase !== 2'd3) begin
    marker_grid_errors++;
    if (marker_grid_errors <= 4)
      fail($sformatf("marker rise seen by the DAC B slot at grid phase %0d", dut.grid_phase));
  end

// Each core reset draws a new resolution for every synchronizer, which it
// keeps until the next reset. The draw takes effect when the reset is
// asserted, so no marker edge of the running grid is moved. All of them
// late moves the whole tile by one core cycle, which is expected. Any other
// mix must not move DAC B against DAC A, which the skew check of every case
// measures.
bit [MARKER_SYNCS-1:0] marker_draw = '0;

always @(posedge `CORE_RST) marker_late = marker_draw;

task automatic case_marker_window;
  real at_ns;
  int  restarts;
  bring_up();
  run_whole_program();
  for (int k = 1; k <= 3; k++) begin
    wait_row(250 * k);
    restarts    = restart_row.size();
    marker_draw = MARKER_SYNCS'(k % (2 ** MARKER_SYNCS));
    soft_reset(0, at_ns);
    add_event("core_reset", at_ns, 1000.0, AFTER_RESTART);
    wait (restart_row.size() > restarts);
    shift_from_row.push_back(restart_row[$]);
    shift_by_ns.push_back(marker_late[0] ? CORE_NS : 0.0);
    $display("%0t tb_top: marker synchronizers late %b from row %0d", $realtime, marker_late,
             restart_row[$]);
  end
  finish_rows();
  expect_transmitting();
endtask

// ---------------------------------------------------------------------------
// Divider phases
// ---------------------------------------------------------------------------
// A runt on the edge clock while a PLL relocks or a forwarded clock returns
// drops one input edge of the divider. Without a divider reset the divided
// clock then keeps the other phase. A restart after a divider reset comes
// up in the phase that the model's start_phase gives, so phase 1 also makes
// the first restart after the event come up in the other phase.
int core_divider_resets = 0, link_divider_resets = 0;

always @(posedge dut.u_clocks.core_divider.RST) core_divider_resets++;
always @(posedge dut.u_clocks.link_divider.RST) link_divider_resets++;

task automatic case_divider_core(input int phase);
  int resets;
  bring_up();
  run_whole_program();
  wait_row(400);
  resets = core_divider_resets;
  fork
    begin
      @(negedge dut.core_pll_locked);
      dut.u_clocks.core_divider.slip        = phase[0];
      dut.u_clocks.core_divider.start_phase = phase;
      @(negedge dut.u_clocks.core_divider.RST);
      dut.u_clocks.core_divider.start_phase = 0;
    end
  join_none
  reference_dropout_at(400, 5000.0);
  finish_rows();
  figure($sformatf("core_divider_resets=%0d", core_divider_resets - resets));
  expect_transmitting();
endtask

// The link sequence raises STOP on the third core edge after its request
// (specification Section 4.4), or the fourth where the synchronizer model
// resolves the request late. Requests in the board reset or during a
// sequence are not timed.
int link_stop_errors = 0, link_stop_checked = 0;

always @(posedge dut.u_reset_control.link_reset_source)
  if (rst_n && !dut.link_stop) begin
    int edges;
    edges = 0;
    while (!dut.link_stop && edges < 8) begin
      @(posedge `CLK_CORE);
      #0.1;
      edges++;
    end
    link_stop_checked++;
    if (edges != 3 && !(edges == 4 && sync_model_pkg::window_ns > 0.0)) begin
      link_stop_errors++;
      if (link_stop_errors <= 4)
        fail($sformatf("link STOP rose on core edge %0d after the link reset request, expected 3", edges));
    end
  end

task automatic case_divider_link(input int phase);
  int resets;
  dut.u_clocks.link_divider.start_phase = phase;
  dut.u_clocks.link_divider.count       = (2 - phase) % 2;
  bring_up();
  run_whole_program();
  resets = link_divider_resets;
  fork
    begin
      wait_row(400);
      dut.u_clocks.link_divider.slip = phase[0];
    end
  join_none
  stop_link_at(400, 30, 0.0, "clock_stop");
  finish_rows();
  figure($sformatf("link_divider_resets=%0d link_requests_timed=%0d", link_divider_resets - resets,
                   link_stop_checked));
  expect_transmitting();
endtask

initial begin wait (case_go); if (case_name == "ref_stop_lock_held"   ) begin claimed = 1'b1; case_ref_stop_lock_held(); finish_case(); end end
initial begin wait (case_go); if (case_name == "marker_window"        ) begin claimed = 1'b1; case_marker_window(); finish_case(); end end
initial begin wait (case_go); if (case_name == "divider_core_phase0"  ) begin claimed = 1'b1; case_divider_core(0); finish_case(); end end
initial begin wait (case_go); if (case_name == "divider_core_phase1"  ) begin claimed = 1'b1; case_divider_core(1); finish_case(); end end
initial begin wait (case_go); if (case_name == "divider_link_phase0"  ) begin claimed = 1'b1; case_divider_link(0); finish_case(); end end
initial begin wait (case_go); if (case_name == "divider_link_phase1"  ) begin claimed = 1'b1; case_divider_link(1); finish_case(); end end
