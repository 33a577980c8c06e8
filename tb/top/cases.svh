// ===========================================================================
// cases.svh -- named cases of the top-level testbench
// ===========================================================================

// ---------------------------------------------------------------------------
// Reset probes
// ---------------------------------------------------------------------------
real core_release_ns = 0.0, link_release_ns = 0.0, bus_release_ns = 0.0;
real bus_assert_ns   = 0.0, core_assert_ns  = 0.0;

always @(posedge `CORE_RST) core_assert_ns  = $realtime;
always @(negedge `CORE_RST) core_release_ns = $realtime;
always @(negedge `LINK_RST) link_release_ns = $realtime;
always @(negedge `BUS_RST)  bus_release_ns  = $realtime;
always @(posedge `BUS_RST)  bus_assert_ns   = $realtime;

// The core's own release point as each core reset ends, before a write can
// reach it. RELEASE_POINT reads the bus-side mirror instead.
logic [1:0] core_point_at_release;
always @(negedge `CORE_RST) core_point_at_release = dut.release_point;

// ---------------------------------------------------------------------------
// Shared steps
// ---------------------------------------------------------------------------
task automatic finish_rows;
  wait_row(rows - 1);
  #2500.0;
endtask

// Link state is read while data still flows, because the stream ends in training
task automatic expect_locked_near_end(input string what);
  wait_row(rows - 40);
  expect_register(REG_STATUS, 32'h4, 32'h4, what);
endtask

task automatic run_whole_program;
  while (step_next < step_kind.size())
    run_program();
endtask

task automatic case_generic;
  bring_up();
  run_whole_program();
  finish_rows();
endtask

// Reads back the active correction registers of one antenna against the
// last value the program wrote to each of them
task automatic check_readback(input int antenna, input bit report = 1'b1);
  logic [31:0] written[int];
  logic [31:0] words[$];
  int          base, compared;
  base = 24'h001000 + 64 * antenna;
  for (int s = 0; s < step_next; s++)
    if (step_kind[s] == "W" && step_address[s] >= base && step_address[s] < base + 22)
      written[step_address[s] - base] = step_value[s];
  qspi_read(base[23:0], 22, words);
  compared = 0;
  foreach (written[offset]) begin
    compared++;
    if (words[offset] !== written[offset])
      fail($sformatf("antenna %0d register offset %0d reads %h, last written %h", antenna, offset,
                     words[offset], written[offset]));
  end
  if (report)
    figure($sformatf("readback%0d=%0d", antenna, compared));
endtask

task automatic wait_restart(input int after_row);
  while (link.restart_row <= after_row)
    @(link.slot_done);
endtask

// Places a reset against the swap handshake: armed is after the request
// rose and before the flip, drain after the flip and before the acknowledge
task automatic expect_reset_phase(input real reset_ns, input bit drain, input int swap_row = -1);
  real request_ns = -1.0, flip_before = -1.0, flip_after = -1.0, acknowledge_ns = -1.0;
  int  row_after = -1;
  if (negative == "phase") reset_ns += 5000.0;
  foreach (request_rise_ns[k])
    if (request_rise_ns[k] < reset_ns) request_ns = request_rise_ns[k];
  foreach (flip_ns[k])
    if (flip_ns[k] < reset_ns) flip_before = flip_ns[k];
    else if (flip_after < 0.0) flip_after = flip_ns[k];
  foreach (acknowledge_rise_ns[k])
    if (acknowledge_rise_ns[k] > flip_before && acknowledge_ns < 0.0) acknowledge_ns = acknowledge_rise_ns[k];
  if (drain) begin
    figure($sformatf("reset_after_flip_ns=%0.1f acknowledge_after_reset_ns=%0.1f", reset_ns - flip_before,
                     acknowledge_ns - reset_ns));
    if (flip_before < request_ns || acknowledge_ns < reset_ns)
      fail("reset did not fall between the flip and the acknowledge");
  end else begin
    // The first released row with the new tag must still be the frame start
    foreach (flip_row_ns[k])
      if (flip_row_ns[k] > reset_ns && row_after < 0) row_after = flip_row[k];
    figure($sformatf("reset_after_request_ns=%0.1f first_new_row=%0d", reset_ns - request_ns, row_after));
    if (request_ns < 0.0 || flip_before > request_ns || flip_after < reset_ns
        || reset_ns - request_ns < 4.0 * CORE_NS)
      fail("reset did not fall between the request reaching the core and the flip");
    if (swap_row >= 0 && row_after != swap_row)
      fail($sformatf("swap after a core reset while armed took effect at row %0d, frame start %0d",
                     row_after, swap_row));
  end
endtask

// Clock stop at a row, then training and relock
task automatic stop_link_at(input int row, input int slots, input real phase_ns, input string name,
                            input bit rebase = 1'b0);
  wait_row(row);
  link.stop_clock(slots, phase_ns, rebase);
  wait_restart(row);
  add_event(name, link.first_lost_ns, 400.0, relock_resume(link.restart_row));
endtask

task automatic crc_error_at(input int row);
  link.crc_flip[row] = 1'b1;
  taint_rows.push_back(row);
  wait_row(row);
  add_event("crc_error", link.row_end_ns[row], 400.0, row + 65);
endtask

task automatic reference_dropout_at(input int row, input real length_ns);
  real missing_ns;
  wait_row(row);
  @(posedge ref_clk);
  ref_running = 1'b0;
  missing_ns  = ref_last_edge_ns + 2.0 * REF_HALF_NS;
  add_event("lock_loss", missing_ns, 1000.0, AFTER_RESTART);
  #(length_ns);
  ref_running = 1'b1;
  for (int dac = 0; dac < 2; dac++) begin
    figure($sformatf("txen_%s_clear_ns=%0.1f", dac == 0 ? "a" : "b", txen_fall_ns[dac] - missing_ns));
    if (txen_fall_ns[dac] < missing_ns || txen_fall_ns[dac] - missing_ns > 1000.0)
      fail($sformatf("DAC %s transmit enable not cleared within 1 us of the lost reference",
                     dac == 0 ? "A" : "B"));
  end
endtask

task automatic expect_transmitting;
  if (daca_txen !== 1'b1 || dacb_txen !== 1'b1)
    fail($sformatf("transmit enable A %b B %b at the end of the case", daca_txen, dacb_txen));
endtask

int arrival_read = -1;

function automatic string fault_text(input bit fault);
  if (fault)
    return "(fault)";
  return "";
endfunction

// The fault marks a wait (R - A - 12) mod 4 of 0 and nothing else
task automatic read_arrival(input string label, input bit report = 1'b1);
  logic [31:0] word;
  int          wait_cycles;
  read_word(REG_ARRIVAL, word);
  arrival_read = word[1:0];
  wait_cycles = (release_point - int'(word[1:0]) - 12 + 16) % 4;
  if (negative == "arrival") wait_cycles = (wait_cycles + 2) % 4;
  if (report)
    figure($sformatf("%s_arrival=%0d%s", label, word[1:0], fault_text(word[8])));
  else
    $display("%0t tb_top: %s arrival %0d wait %0d fault %0d", $realtime, label, word[1:0], wait_cycles, word[8]);
  if (word[8] != (wait_cycles == 0))
    fail($sformatf("%s: ARRIVAL reads %h, a wait of %0d with release point %0d", label, word,
                   wait_cycles, release_point));
endtask

// ---------------------------------------------------------------------------
// Arrival moves
// ---------------------------------------------------------------------------
// The host calibrates R as (A + 12 + 2) mod 4
function automatic int calibrated_arrival;
  return (release_point + 2) % 4;
endfunction

// Clock stop, relock at a new link phase, and enough rows after the
// resume to check it. Returns 0 when the stream is too short.
task automatic relock(input int row, input real phase_ns, input string name, output bit done,
                      input int release_cycles = 0);
  int resume_row;
  done = 1'b0;
  if (row + 200 > rows) begin
    fail($sformatf("%s: stream of %0d rows too short for a relock at row %0d", name, rows, row));
    return;
  end
  stop_link_at(row, 30, phase_ns, name);
  if (release_cycles * CORE_NS != latency_shift(link.restart_row))
    shift_release(release_cycles);
  resume_row = relock_resume(link.restart_row);
  if (resume_row + 40 > rows) begin
    fail($sformatf("%s: stream of %0d rows ends before the resume at row %0d", name, rows, resume_row));
    return;
  end
  wait_row(resume_row + 16);
  done = 1'b1;
endtask

// A link phase of whole core cycles moves the arrival by exactly as many
// cycles, because the link runs at the core rate on the reference grid
task automatic expect_arrival(input string label, input int cycles);
  logic [31:0] word;
  int          expected;
  bit          fault;
  expected = (calibrated_arrival() + cycles + 16) % 4;
  fault    = (cycles + 16) % 4 == 2;
  read_word(REG_ARRIVAL, word);
  figure($sformatf("%s_arrival=%0d%s", label, word[1:0], fault_text(word[8])));
  if (negative == "arrival") fault = !fault;
  if (word[1:0] != 2'(expected) || word[8] != fault)
    fail($sformatf("%s: ARRIVAL reads %h after a move of %0d cycles, expected arrival %0d and fault %0d",
                   label, word, cycles, expected, fault));
endtask

// Sticky latency fault, with the link locked and the outputs running
task automatic expect_latency_fault(input string label, input bit fault);
  logic [31:0] word;
  read_word(REG_FAULTS, word);
  figure($sformatf("%s_faults=%h", label, word));
  if (negative == "fault_register") fault = !fault;
  if (word[4] != fault)
    fail($sformatf("%s: FAULTS reads %h, expected latency fault bit %0d", label, word, fault));
  read_word(REG_STATUS, word);
  if (!word[2] || word[4])
    fail($sformatf("%s: STATUS reads %h, link not locked or outputs muted", label, word));
endtask

// Samples of rows from the next relock on leave earlier or later by the
// given number of core cycles
task automatic shift_release(input int cycles);
  shift_from_row.push_back(link.restart_row);
  shift_by_ns.push_back(negative == "latency_shift" ? 0.0 : cycles * CORE_NS);
endtask

// Link faults at the end of the stream would set FAULTS bits of their own
task automatic expect_stream_running(input string what);
  if (link.last_row >= rows - 1)
    fail($sformatf("%s: the link stream ended before the check", what));
endtask

task automatic expect_no_timeout(input string what);
  logic [31:0] word;
  read_word(REG_FAULTS, word);
  if (word[8])
    fail($sformatf("%s: FAULTS reads %h, bus time-out set", what, word));
endtask

// ---------------------------------------------------------------------------
// Cases
// ---------------------------------------------------------------------------
task automatic case_calibrate;
  logic [31:0] word;
  int          arrival;
  bring_up();
  read_word(REG_ARRIVAL, word);
  arrival = word[1:0];
  release_point = (arrival + 12 + 2) % 4;
  $display("tb_top: calibrate arrival=%0d latency_fault=%0d release_point=%0d", arrival, word[8],
           release_point);
  figure($sformatf("release_point=%0d", release_point));
  finish_rows();
endtask

task automatic case_smoke;
  bring_up();
  run_whole_program();
  finish_rows();
  if (swaps_done != 2)
    fail($sformatf("%0d swaps completed, expected 2", swaps_done));
  check_readback(0);
  check_readback(7);
  expect_transmitting();
endtask

task automatic case_short_frames;
  int first = 507, second = 803;
  link.short_frame[first]  = 1'b1;
  link.short_frame[second] = 1'b1;
  bring_up();
  run_whole_program();
  wait_row(first);
  add_event("short_frame", link.row_end_ns[first], 400.0, first + frame_length + 64);
  wait_row(second);
  add_event("short_frame", link.row_end_ns[second], 400.0, second + frame_length + 64);
  finish_rows();
  expect_transmitting();
endtask

task automatic case_stalls;
  bring_up();
  run_whole_program();
  stop_link_at(300, 1, 0.0, "stall_1");
  stop_link_at(700, 3, 0.0, "stall_3");
  stop_link_at(1100, 20, 0.0, "stall_20");
  stop_link_at(1450, 2, 0.0, "stall_2");
  finish_rows();
  expect_transmitting();
endtask

task automatic case_crc_errors;
  logic [31:0] word;
  bring_up();
  run_whole_program();
  crc_error_at(300);
  crc_error_at(520);
  crc_error_at(760);
  expect_locked_near_end("STATUS link locked after CRC errors");
  finish_rows();
  read_word(REG_CRC_ERRORS, word);
  figure($sformatf("crc_errors=%0d", word[15:0]));
  if (word[15:0] != 16'd3)
    fail($sformatf("CRC_ERRORS reads %0d after three bad words", word[15:0]));
  expect_register(REG_FAULTS, 32'h1, 32'h1, "FAULTS CRC error bit");
  expect_transmitting();
endtask

task automatic case_link_loss_and_return;
  bring_up();
  run_whole_program();
  stop_link_at(400, 77, 0.0, "link_loss");
  expect_locked_near_end("STATUS link locked after the return");
  finish_rows();
  expect_register(REG_FAULTS, 32'h2, 32'h2, "FAULTS word missing bit");
  expect_transmitting();
endtask

task automatic case_reset_core;
  real at_ns;
  logic [31:0] word;
  bring_up();
  run_whole_program();
  wait_row(400);
  soft_reset(0, at_ns);
  add_event("core_reset", at_ns, 1000.0, AFTER_RESTART);

  // The nearest access the port allows after the reset: a core channel write
  write_word(REG_RELEASE_POINT, release_point);
  figure($sformatf("access_after_release_ns=%0.1f", $realtime - 6.0 * qspi_half_ns - core_release_ns));
  if (core_release_ns < at_ns - 500.0)
    fail("core reset was not seen");
  expect_no_timeout("write right after the core reset");
  expect_register(REG_RELEASE_POINT, 32'h3, release_point, "RELEASE_POINT after the core reset");
  if (core_point_at_release !== 2'(release_point))
    fail($sformatf("core release point %0d as the core reset ended, %0d stored before it",
                   core_point_at_release, release_point));
  if (txen_fall_ns[0] < at_ns - 500.0)
    fail("transmit enable did not fall on the core reset");
  finish_rows();
  if (dut.release_point !== 2'(release_point))
    fail($sformatf("core release point %0d at the end, %0d stored", dut.release_point, release_point));
  expect_transmitting();
endtask

task automatic case_reset_link;
  real at_ns;
  bring_up();
  run_whole_program();
  wait_row(400);
  soft_reset(1, at_ns);
  retrain(64);

  write_word(REG_LANE_DELAY + 8, 32'h0);
  figure($sformatf("access_after_release_ns=%0.1f", $realtime - 6.0 * qspi_half_ns - link_release_ns));
  if (link_release_ns < at_ns - 500.0)
    fail("link reset was not seen");
  expect_register(REG_CRC_ERRORS, 32'hFFFF, 32'h0, "CRC_ERRORS after the link reset");
  expect_no_timeout("access right after the link reset");
  wait_restart(400);
  add_event("link_reset", at_ns, 1000.0, relock_resume(link.restart_row));
  expect_locked_near_end("STATUS link locked after the link reset");
  finish_rows();
  expect_transmitting();
endtask

// CONTROL write whose last nibble waits, when asked, for a given time
// after the next flip of the bank tag. The write then lands in the drain
// whatever the depth of the pipeline.
task automatic control_write(input logic [3:0] pulses, input real after_flip_ns);
  int flips = flip_ns.size();
  select();
  send_header(8'h02, REG_CONTROL);
  for (int k = 7; k >= 1; k--)
    clock_nibble(4'h0);
  if (after_flip_ns >= 0.0) begin
    if (flip_ns.size() == flips)
      @(tag_flipped);
    #(after_flip_ns);
  end
  clock_nibble(pulses);
  qspi_cs_n = 1'b1;
  host_oe   = 1'b0;
endtask

task automatic core_reset_after_flip(input real after_flip_ns, output real at_ns);
  control_write(4'h1, after_flip_ns);
  at_ns = $realtime - qspi_half_ns;
  #(4 * qspi_half_ns);
endtask

// The select falls in the first clk_bus cycle after the bus reset ends
task automatic bus_reset_with_access(input bit arm_first, input real after_flip_ns = -1.0);
  logic [31:0] word;
  real         written_ns, deadline_ns;
  control_write(4'h8, after_flip_ns);
  written_ns = $realtime;

  deadline_ns = written_ns + 2000.0;
  while (bus_release_ns < written_ns && $realtime < deadline_ns)
    @(posedge `CLK_BUS);
  if (bus_release_ns < written_ns) begin
    fail("bus reset was not seen");
    return;
  end
  #0.1;
  figure($sformatf("bus_reset_ns=%0.1f select_after_release_ns=%0.1f", bus_release_ns - bus_assert_ns,
                   $realtime - bus_release_ns));
  if (arm_first) begin
    write_word(REG_SWAP, 32'h1);
  end else begin
    read_word(REG_ID, word);
    if (word !== 32'h43445044)
      fail($sformatf("ID read in the first cycle after the bus reset gives %h", word));
  end
endtask

task automatic case_reset_bus;
  real before_ns;
  bring_up();
  run_whole_program();
  wait_row(400);
  before_ns = $realtime;
  bus_reset_with_access(1'b0);
  expect_register(REG_RELEASE_POINT, 32'h3, release_point, "RELEASE_POINT after the bus reset");
  expect_register(REG_FRAME_LENGTH, 32'hFFFF, frame_length, "FRAME_LENGTH after the bus reset");
  finish_rows();
  if (txen_fall_ns[0] > before_ns || txen_fall_ns[1] > before_ns)
    fail("transmit enable fell after the bus reset");
  expect_transmitting();
endtask

task automatic case_reset_obs;
  real at_ns;
  bring_up();
  run_whole_program();
  wait_row(400);
  // The observation domain is not built, so the access follows the write
  soft_reset(2, at_ns);
  expect_register(REG_STATUS, 32'h5, 32'h5, "STATUS right after the observation reset");
  figure($sformatf("access_after_write_ns=%0.1f", $realtime - at_ns));
  finish_rows();
  expect_transmitting();
endtask

task automatic case_drifting_link_clock;
  link.ppm              = 4.0;
  link.wander_ns        = 6.0;
  link.wander_period_ns = 30000.0;
  figure("wander=6.0ns/30us drift=4ppm");
  bring_up();
  run_whole_program();
  finish_rows();
  expect_transmitting();
endtask

task automatic case_reference_dropout;
  logic [31:0] word;
  bring_up();
  run_whole_program();
  reference_dropout_at(400, 20000.0);
  finish_rows();
  read_word(REG_FAULTS, word);
  figure($sformatf("faults=%h", word));
  if (!word[5])
    fail($sformatf("FAULTS reads %h after the reference dropout, lock loss bit clear", word));
  expect_transmitting();
endtask

task automatic case_dr1_relock;
  int          relocks, reset_every, draw, completed, resets, row, restarts;
  int          arrivals[4] = '{0, 0, 0, 0};
  real         phase_ns, at_ns, phase_min = 1.0e9, phase_max = -1.0e9;
  bit          done;
  logic [31:0] word;
  if (!$value$plusargs("relocks=%d", relocks)) relocks = 100;
  if (!$value$plusargs("reset_every=%d", reset_every)) reset_every = 10;

  // Phase and wander together stay under one core period, so every
  // arrival lies within one cycle of the calibrated one
  link.wander_ns        = 1.5;
  link.wander_period_ns = 47000.0;
  bring_up();
  run_whole_program();

  row       = 200;
  completed = 0;
  resets    = 0;
  for (int k = 0; k < relocks; k++) begin
    draw     = $urandom_range(0, 1200);
    phase_ns = (draw - 600) / 100.0;
    if (negative == "relock_phase" && k == 1) phase_ns += 2.0 * CORE_NS;
    if (phase_ns < phase_min) phase_min = phase_ns;
    if (phase_ns > phase_max) phase_max = phase_ns;
    relock(row, phase_ns, $sformatf("relock_%0d", k), done);
    if (!done) break;
    completed++;
    read_arrival($sformatf("relock %0d phase %0.2f ns", k, phase_ns), 1'b0);
    arrivals[arrival_read]++;
    if (arrival_read == (calibrated_arrival() + 2) % 4)
      fail($sformatf("relock %0d: arrival %0d is two cycles from the calibrated %0d after a move under one period",
                     k, arrival_read, calibrated_arrival()));

    // Core reset at this link phase, then wait for its resume row
    if (k % reset_every == reset_every - 1) begin
      restarts = restart_row.size();
      soft_reset(0, at_ns);
      add_event($sformatf("core_reset_%0d", k), at_ns, 1000.0, AFTER_RESTART);
      while (restart_row.size() == restarts)
        @(link.slot_done);
      wait_row(restart_row[$] + 64 + 16);
      resets++;
    end
    row = link.last_row + 1;
  end

  figure($sformatf("relocks=%0d core_resets=%0d phase=%0.2f..%0.2fns wander=1.5ns arrivals=%0d/%0d/%0d/%0d last_row=%0d",
                   completed, resets, phase_min, phase_max, arrivals[0], arrivals[1], arrivals[2], arrivals[3],
                   link.last_row));
  read_word(REG_FAULTS, word);
  if (word[4])
    fail($sformatf("FAULTS reads %h after the relocks, latency fault set", word));

  // The stream is sized for the full depth, so the case ends after the
  // last relock instead of at the end of the stream
  wait_row(link.last_row + 100);
  #2500.0;
  expect_transmitting();
endtask

// Two cycles late keeps the release cycle, two cycles early moves it one
// output sample earlier. Both are flagged and transmitted, and a relock at
// the calibrated phase restores the reference latency.
task automatic case_latency_fault;
  bit done;
  bring_up();
  run_whole_program();
  wait_row(release_row + 64 + 16);
  expect_arrival("first", 0);
  clear_faults();
  expect_latency_fault("first", 1'b0);

  relock(200, 2.0 * CORE_NS, "late_2", done);
  if (!done) return;
  expect_arrival("late2", 2);
  expect_latency_fault("late2", 1'b1);
  wait_row(link.last_row + 100);

  // ARRIVAL follows each lock, FAULTS holds until written
  relock(link.last_row + 1, 0.0, "back_1", done);
  if (!done) return;
  expect_arrival("back1", 0);
  expect_latency_fault("back1", 1'b1);
  write_word(REG_FAULTS, 32'h10);
  expect_latency_fault("cleared", 1'b0);
  expect_register(REG_FAULTS, 32'h2, 32'h2, "FAULTS word missing bit after clearing bit 4 alone");

  relock(link.last_row + 1, -2.0 * CORE_NS, "early_2", done, -4);
  if (!done) return;
  expect_arrival("early2", -2);
  expect_latency_fault("early2", 1'b1);
  wait_row(link.last_row + 100);

  relock(link.last_row + 1, 0.0, "back_2", done, 0);
  if (!done) return;
  expect_arrival("back2", 0);
  write_word(REG_FAULTS, 32'h10);
  expect_latency_fault("recovered", 1'b0);
  finish_rows();
  expect_transmitting();
endtask

// Waits of 1 and 3 keep the release cycle and raise no fault
task automatic case_arrival_one_cycle;
  bit done;
  bring_up();
  run_whole_program();
  wait_row(release_row + 64 + 16);
  expect_arrival("first", 0);
  clear_faults();

  relock(200, CORE_NS, "late_1", done);
  if (!done) return;
  expect_arrival("late1", 1);
  expect_latency_fault("late1", 1'b0);

  relock(link.last_row + 1, -CORE_NS, "early_1", done);
  if (!done) return;
  expect_arrival("early1", -1);
  expect_latency_fault("early1", 1'b0);
  finish_rows();
  expect_transmitting();
endtask

task automatic case_dr2_swap_boundary;
  int swap_row, j;
  bring_up();
  run_whole_program();
  finish_rows();
  swap_row = step_value[0];
  foreach (step_kind[s])
    if (step_kind[s] == "S") begin
      swap_row = step_value[s];
      break;
    end
  j = 2 * (swap_row - release_row);
  for (int dac = 0; dac < 2; dac++)
    for (int k = j - 2; k < j + 2; k++)
      if (!observed[dac][k])
        fail($sformatf("DAC %0d did not show sample %0d next to the swap", dac, k));
  if (expected_tag[j - 1] !== 1'b0 || expected_tag[j] !== 1'b1)
    fail("model tags do not change at the swap row");
  figure($sformatf("first_new_row=%0d", swap_row));
endtask

task automatic case_dr5_mute_time;
  bring_up();
  run_whole_program();
  crc_error_at(300);
  stop_link_at(600, 40, 0.0, "link_loss");
  reference_dropout_at(1000, 5000.0);
  finish_rows();
  expect_transmitting();
endtask

task automatic case_dr7_reset_around_swap;
  real at_ns;
  logic [31:0] word;
  bring_up();
  run_program();

  // Core reset between the arm and the frame start of the swap
  run_writes();
  step_next++;
  wait_row(step_value[step_next - 1] - frame_length + 4);
  write_word(REG_SWAP, 32'h1);
  wait_row(step_value[step_next - 1] - 60);
  soft_reset(0, at_ns);
  add_event("core_reset", at_ns, 1000.0, AFTER_RESTART);
  wait_swap_done(400);
  expect_reset_phase(core_assert_ns, 1'b0, step_value[step_next - 1]);
  step_next++;

  // Core reset after the flip and before the acknowledge
  run_writes();
  step_next++;
  wait_row(step_value[step_next - 1] - frame_length + 4);
  write_word(REG_SWAP, 32'h1);
  wait_row(step_value[step_next - 1] - 20);
  core_reset_after_flip(20.0, at_ns);
  add_event("core_reset", at_ns, 1000.0, AFTER_RESTART);
  wait_swap_done(400);
  expect_reset_phase(core_assert_ns, 1'b1);
  step_next++;

  // Bus reset after the flip, while old-tag samples drain
  run_writes();
  step_next++;
  wait_row(step_value[step_next - 1] - frame_length + 4);
  write_word(REG_SWAP, 32'h1);
  wait_row(step_value[step_next - 1] - 20);
  bus_reset_with_access(1'b0, 250.0);
  wait_swap_done(400);
  expect_reset_phase(bus_assert_ns, 1'b1);

  finish_rows();
  read_word(REG_SWAP, word);
  figure($sformatf("sequence=%0d active_bank=%0d", word[9:8], word[1]));
  if (word[9:8] != 2'd0 || word[1] != 1'b0)
    fail($sformatf("SWAP reads %h after four swaps", word));
  expect_transmitting();
endtask

task automatic case_dr8_link_clock_stop;
  int          stop_us;
  logic [31:0] word, faults;
  if (!$value$plusargs("stop_us=%d", stop_us)) stop_us = 1000;
  figure($sformatf("stop_us=%0d", stop_us));
  bring_up();
  run_whole_program();
  wait_row(300);
  link.stop_clock(int'(stop_us * 1000.0 / SLOT_NS), 0.0, 1'b1);
  #3000.0;

  // Accesses while the forwarded clock is stopped
  for (int k = 0; k < 3; k++) begin
    read_word(REG_STATUS, word);
    if (word[2] || !word[4])
      fail($sformatf("STATUS reads %h with the link clock stopped", word));
    read_word(REG_CRC_ERRORS, word);
    read_word(REG_LANE_OFFSET, word);
    write_word(REG_LANE_DELAY + 8, 32'h0);
    read_word(REG_ARRIVAL, word);
    #(stop_us * 250.0);
  end
  read_word(REG_FAULTS, faults);
  figure($sformatf("faults_during_stop=%h", faults));

  wait_restart(300);
  add_event("clock_stop", link.first_lost_ns, 400.0, relock_resume(link.restart_row));
  expect_locked_near_end("STATUS link locked after the clock returned");
  finish_rows();
  expect_transmitting();
endtask

task automatic case_dr9_mark_flip;
  int stale = 1180, valid = 1350;
  logic [31:0] word;
  link.mark_stale[stale] = 1'b1;
  link.mark_valid[valid] = 1'b1;
  taint_rows.push_back(stale);
  bring_up();
  run_whole_program();
  finish_rows();
  add_event("mark_flip", link.row_end_ns[stale], 400.0, stale + 65);
  add_event("false_mark", link.row_end_ns[valid], 400.0, relock_resume(valid + 1));
  read_word(REG_SWAP, word);
  figure($sformatf("sequence=%0d", word[9:8]));
  if (word[9:8] != 2'd2)
    fail($sformatf("SWAP reads %h after two swaps", word));
  expect_transmitting();
endtask

task automatic case_dr11_dacb_phase;
  real at_ns;
  logic [31:0] word;
  bring_up();
  run_whole_program();
  for (int k = 0; k < 2; k++) begin
    wait_row(300 + 300 * k);
    soft_reset(0, at_ns);
    add_event("core_reset", at_ns, 1000.0, AFTER_RESTART);
  end
  finish_rows();
  read_word(REG_STATUS, word);
  figure($sformatf("dacb_phase_bit=%0d", word[7]));
  expect_transmitting();
endtask

task automatic case_dr13_qspi_read;
  logic [31:0] word;
  bring_up();
  run_whole_program();
  for (int align = 1; align <= 2; align++) begin
    qspi_align   = align;
    min_setup_ns = 1.0e9;
    for (int k = 0; k < 4; k++) begin
      read_word(REG_ID, word);
      if (word !== 32'h43445044)
        fail($sformatf("ID reads %h with alignment %0d", word, align));
    end
    for (int antenna = 0; antenna < 8; antenna++)
      check_readback(antenna, 1'b0);
    figure($sformatf("%s_setup_ns=%0.2f", align == 1 ? "late" : "early", min_setup_ns));
  end
  qspi_align = 0;
  figure($sformatf("nibbles=%0d", nibbles_sampled));
  finish_rows();
endtask

task automatic case_release_point_constant;
  real at_ns;
  bring_up();
  run_whole_program();
  read_arrival("first");
  wait_row(300);
  soft_reset(3, at_ns);
  #200.0;
  expect_register(REG_RELEASE_POINT, 32'h3, release_point, "RELEASE_POINT after the bus reset");
  wait_row(420);
  soft_reset(1, at_ns);
  retrain(64);
  wait_restart(420);
  add_event("link_reset", at_ns, 1000.0, relock_resume(link.restart_row));
  wait_row(700);
  read_arrival("relock");
  soft_reset(0, at_ns);
  add_event("core_reset", at_ns, 1000.0, AFTER_RESTART);
  finish_rows();
  expect_transmitting();
endtask

task automatic case_writes_after_swap;
  logic [31:0] words[$];
  logic [31:0] word;
  int          swap_row;
  bring_up();
  run_program();
  step_next++;
  swap_row = step_value[step_next - 1];
  wait_row(swap_row - frame_length + 4);
  write_word(REG_SWAP, 32'h1);

  // Correction writes streamed from the arm on, every one of them harmful
  for (int antenna = 0; antenna < 5; antenna++) begin
    words.delete();
    for (int offset = 0; offset < 22; offset++)
      words.push_back(32'h0001_5A5A ^ (offset << 3) ^ (antenna << 11));
    qspi_write(24'h001000 + 24'(64 * antenna), words);
  end
  read_word(REG_FAULTS, word);
  figure($sformatf("refused=%0d", word[9]));
  if (!word[9])
    fail("no write was refused after the arm");
  wait_swap_done(400);
  finish_rows();
endtask

// ---------------------------------------------------------------------------
// Table-update protocol cases
// ---------------------------------------------------------------------------
task automatic skip_mark;
  if (step_next < step_kind.size() && step_kind[step_next] == "M")
    step_next++;
endtask

function automatic int next_swap_row;
  for (int s = step_next; s < step_kind.size(); s++)
    if (step_kind[s] == "S")
      return step_value[s];
  return -1;
endfunction

task automatic take_swap;
  while (step_next < step_kind.size() && step_kind[step_next] != "S")
    step_next++;
  step_next++;
endtask

task automatic arm;
  write_word(REG_SWAP, 32'h1);
endtask

task automatic clear_faults;
  write_word(REG_FAULTS, 32'hFFFF_FFFF);
endtask

// Waits for pending to clear without expecting a new count
task automatic wait_pending_clear(input int limit_us, output logic [31:0] word);
  real deadline;
  deadline = $realtime + limit_us * 1000.0;
  do begin
    read_word(REG_SWAP, word);
    if ($realtime > deadline) begin
      fail("swap still pending at the time-out");
      return;
    end
  end while (word[0]);
endtask

task automatic expect_swap_state(input int count, input string what);
  logic [31:0] word;
  read_word(REG_SWAP, word);
  figure($sformatf("%s_count=%0d", what, word[9:8]));
  if (word[0] || word[9:8] != 2'(count) || word[1] != count[0])
    fail($sformatf("%s: SWAP reads %h, expected count %0d and no swap pending", what, word, count));
endtask

task automatic expect_refused(input string what);
  logic [31:0] word;
  read_word(REG_FAULTS, word);
  if (!word[9])
    fail($sformatf("%s: FAULTS reads %h, write refused bit clear", what, word));
  if (word[8])
    fail($sformatf("%s: FAULTS reads %h, bus time-out set", what, word));
endtask

task automatic swap_prologue;
  bring_up();
  run_program();
endtask

task automatic case_swap_write_refused;
  int  row, starts;
  real written_ns;
  swap_prologue();
  run_writes();
  row = next_swap_row();
  take_swap();
  wait_row(row - frame_length + 4);
  clear_faults();
  starts = copy_starts;
  arm();
  skip_mark();
  run_writes();

  // Second write once the copy after the flip has begun
  wait_row(row);
  while (copy_starts == starts && link.last_row < row + 100)
    @(posedge `CLK_BUS);
  #500.0;
  skip_mark();
  run_writes();
  written_ns = $realtime;
  expect_refused("writes after the arm and during the copy");
  wait_swap_done(400);
  figure($sformatf("write_before_copy_end_ns=%0.0f", copy_last_ns - written_ns));
  if (copy_starts == starts || copy_last_ns < written_ns)
    fail("the second refused write did not fall inside the copy");
  skip_mark();
  row = next_swap_row();
  take_swap();
  swap_at(row, 4);
  finish_rows();
  expect_swap_state(3, "final");
endtask

task automatic case_swap_write_then_arm;
  int row;
  swap_prologue();
  row = next_swap_row();
  wait_row(row - frame_length - 220);
  run_writes();
  arm();
  figure($sformatf("arm_row=%0d", link.last_row));
  take_swap();
  wait_swap_done(400);
  finish_rows();
endtask

// Core or bus reset while armed (40 rows ahead of the frame start of the
// swap) or at a time after the flip
task automatic swap_with_reset(input bit bus, input bit drain, input real after_flip_ns);
  int  row;
  real at_ns;
  swap_prologue();
  run_writes();
  row = next_swap_row();
  take_swap();
  wait_row(row - frame_length + 4);
  arm();
  wait_row(row - (drain ? 20 : 40));
  if (bus) begin
    bus_reset_with_access(1'b0, drain ? after_flip_ns : -1.0);
  end else begin
    core_reset_after_flip(drain ? after_flip_ns : -1.0, at_ns);
    add_event("core_reset", at_ns, 1000.0, AFTER_RESTART);
  end
  wait_swap_done(400);
  expect_reset_phase(bus ? bus_assert_ns : core_assert_ns, drain, row);
  finish_rows();
  expect_swap_state(2, "final");
endtask

task automatic case_swap_core_reset_after_flip;    swap_with_reset(1'b0, 1'b1, 20.0);  endtask
task automatic case_swap_core_reset_during_drain;  swap_with_reset(1'b0, 1'b1, 250.0); endtask
task automatic case_swap_core_reset_while_armed;   swap_with_reset(1'b0, 1'b0, -1.0);  endtask
task automatic case_swap_bus_reset_during_drain;   swap_with_reset(1'b1, 1'b1, 250.0); endtask

task automatic case_swap_bus_reset_while_armed;
  logic [31:0] word;
  int          row;
  swap_prologue();
  run_writes();
  row = 5 * frame_length;
  wait_row(row - frame_length + 4);
  arm();
  wait_row(row - 40);
  bus_reset_with_access(1'b0);
  wait_pending_clear(400, word);
  expect_swap_state(1, "cancelled");
  skip_mark();
  run_writes();
  row = next_swap_row();
  take_swap();
  swap_at(row, 4);
  finish_rows();
  expect_swap_state(2, "final");
endtask

task automatic case_swap_bus_reset_during_copy;
  logic [31:0] word;
  int          row;
  swap_prologue();
  run_writes();
  row = next_swap_row();
  take_swap();
  wait_row(row - frame_length + 4);
  arm();
  wait_row(row + 36);
  bus_reset_with_access(1'b0);
  wait_pending_clear(400, word);
  expect_swap_state(2, "after_copy");
  sequence_seen = 2;
  skip_mark();
  run_writes();
  row = next_swap_row();
  take_swap();
  swap_at(row, 4);
  finish_rows();
  expect_swap_state(3, "final");
endtask

task automatic case_swap_core_held_in_reset;
  logic [31:0] word;
  int          row, stop_row;
  real         held_ns;
  swap_prologue();
  run_writes();
  row = next_swap_row();
  take_swap();
  stop_row = row - 189;
  wait_row(stop_row);
  ref_running = 1'b0;
  add_event("lock_loss", ref_last_edge_ns + 2.0 * REF_HALF_NS, 1000.0, AFTER_RESTART);
  wait (`CORE_RST === 1'b1);
  held_ns = $realtime;
  #200.0;
  clear_faults();
  arm();

  // The reference returns once the core has been held for 1,000 bus cycles
  for (int k = 0; k < 2; k++) begin
    if (k == 1 && $realtime < held_ns + 5000.0)
      #(held_ns + 5000.0 - $realtime);
    if (`CORE_RST !== 1'b1)
      fail("core left reset before 1,000 bus cycles");
    read_word(REG_SWAP, word);
    if (!word[0])
      fail($sformatf("SWAP reads %h with the core held in reset, pending clear", word));
    read_word(REG_FAULTS, word);
    if (word[8])
      fail($sformatf("FAULTS reads %h with the core held in reset, time-out set", word));
  end
  if ($realtime < held_ns + 8000.0)
    #(held_ns + 8000.0 - $realtime);
  ref_running = 1'b1;
  wait (`CORE_RST === 1'b0);
  figure($sformatf("core_held_ns=%0.0f", $realtime - held_ns));
  wait_swap_done(400);
  finish_rows();
  expect_swap_state(2, "final");
endtask

task automatic case_swap_stale_ack_after_core_reset;
  logic [31:0] word;
  real         at_ns;
  int          row;
  swap_prologue();
  run_writes();
  skip_mark();
  row = next_swap_row();
  take_swap();
  wait_row(row - 164);
  bus_reset_with_access(1'b0);
  soft_reset(0, at_ns);
  add_event("core_reset", at_ns, 1000.0, AFTER_RESTART);
  wait_pending_clear(400, word);
  arm();
  figure($sformatf("arm_row=%0d", link.last_row));
  wait_swap_done(400);
  finish_rows();
  expect_swap_state(2, "final");
endtask

task automatic case_swap_arm_after_bus_reset;
  logic [31:0] word;
  swap_prologue();
  wait_row(600);
  clear_faults();
  bus_reset_with_access(1'b1);
  run_writes();
  read_word(REG_SWAP, word);
  figure($sformatf("swap_after_writes=%h", word));
  if (!word[0])
    fail($sformatf("SWAP reads %h right after the bus reset, pending clear", word));
  expect_refused("arm and table write after the bus reset");
  wait_pending_clear(400, word);
  finish_rows();
  expect_swap_state(1, "final");
endtask

task automatic case_swap_back_to_back;
  int row;
  swap_prologue();
  run_writes();
  row = next_swap_row();
  take_swap();
  swap_at(row, 4);
  skip_mark();
  arm();
  figure($sformatf("second_arm_row=%0d", link.last_row));
  take_swap();
  wait_swap_done(400);
  finish_rows();
  expect_swap_state(3, "final");
endtask

task automatic case_swap_under_traffic;
  logic [31:0] word;
  int          row;
  real         armed_ns, limit_ns;
  swap_prologue();
  run_writes();
  row = next_swap_row();
  take_swap();
  wait_row(row - frame_length + 4);
  arm();
  armed_ns = $realtime;
  wait_swap_done(400);

  // One frame, the drain to the last table read, the copy and one status
  // read. The drain is bounded by the pin-to-pin latency of the design.
  limit_ns = frame_length * SLOT_NS + drain_limit_ns() + 4100.0 + 1000.0;
  figure($sformatf("pending_ns=%0.0f limit_ns=%0.0f", $realtime - armed_ns, limit_ns));
  if ($realtime - armed_ns > limit_ns)
    fail("swap pending longer than one frame, the drain and the copy");
  finish_rows();
endtask

task automatic case_swap_link_down;
  logic [31:0] word;
  int          row;
  real         armed_ns;
  swap_prologue();
  run_writes();
  row = next_swap_row();
  take_swap();
  wait_row(row - 60);
  link.stop_clock(120, 0.0);
  #2000.0;
  arm();
  armed_ns = $realtime;
  wait_swap_done(400);
  figure($sformatf("pending_ns=%0.0f", $realtime - armed_ns));
  if ($realtime - armed_ns > drain_limit_ns() + 4100.0 + 2000.0)
    fail("swap with the link down pending longer than the drain and the copy");
  wait_restart(row - 60);
  add_event("clock_stop", link.first_lost_ns, 400.0, relock_resume(link.restart_row));
  finish_rows();
endtask

// ---------------------------------------------------------------------------
// Error paths
// ---------------------------------------------------------------------------
real core_stop_ns = 0.0, core_return_ns = 0.0, core_lock_fall_ns = -1.0;
bit  core_stopped = 1'b0;

always @(negedge dut.u_clocks.core_pll_locked) core_lock_fall_ns = $realtime;

// The core PLL output is held low between two of its edges for whole
// reference periods, so the dividers and the output grid keep their phase.
// LOCK stays high because the PLL model watches only the reference input.
task automatic hold_core_clock(input int periods);
  @(posedge ref_clk);
  #3.0;
  if (dut.u_clocks.core_pll_clkop !== 1'b0)
    fail("core PLL output is not low where the stop starts");
  force dut.u_clocks.core_pll_clkop = 1'b0;
  core_stop_ns = $realtime;
  core_stopped = 1'b1;
  repeat (periods) @(posedge ref_clk);
  #3.0;
  release dut.u_clocks.core_pll_clkop;
  core_return_ns = $realtime;
  core_stopped   = 1'b0;
endtask

// A value that differs from the calibrated point and from zero
function automatic int other_release_point;
  return release_point == 3 ? 1 : 3;
endfunction

// Three accesses with a FAULTS read after each take about 8 us, so the
// stop is longer than the time-out by far. A multiple of 64 periods (32
// input samples) brings the buffer pointers round to where they were, and
// the outcome then turns on event order in the simulator, so the stop is
// one period longer.
localparam int CORE_STOP_PERIODS = 321;

task automatic case_core_clock_stop;
  logic [31:0] arrival, word;
  logic [31:0] words[$];
  real         after_ns;
  int          periods;
  bring_up();
  run_whole_program();
  wait_row(400);
  read_word(REG_ARRIVAL, arrival);
  clear_faults();
  figure($sformatf("arrival_before=%h", arrival));

  if (negative == "stopped_core")
    read_word(REG_ARRIVAL, word);
  if (!$value$plusargs("core_stop_periods=%d", periods)) periods = CORE_STOP_PERIODS;
  fork
    hold_core_clock(periods);
  join_none
  wait (core_stopped);

  // The DAC sample in flight at the stop is cut there and finishes after
  // the return, so it goes unchecked. The lanes then stay frozen until the
  // transmit enable falls, which the mute limit bounds.
  unchecked_from_ns  = core_stop_ns - OUT_NS;
  unchecked_until_ns = core_stop_ns;
  frozen_from_ns     = core_stop_ns;
  frozen_until_ns    = core_stop_ns + 1000.0;
  add_event("core_clock_stop", core_stop_ns, 1000.0, AFTER_RESTART);

  // Past the 64 bus cycles of a handshake already in flight
  #600.0;
  if (negative != "stopped_core")
    read_word(REG_ARRIVAL, word);
  if (word !== 32'h0)
    fail($sformatf("ARRIVAL reads %h with the core clock stopped", word));
  expect_register(REG_FAULTS, 32'h100, 32'h100, "FAULTS time-out bit after a read of the stopped core");

  write_word(REG_FAULTS, 32'h100);
  write_word(REG_RELEASE_POINT, other_release_point());
  expect_register(REG_FAULTS, 32'h100, 32'h100, "FAULTS time-out bit after a write to the stopped core");

  write_word(REG_FAULTS, 32'h100);
  qspi_read(REG_RELEASE_POINT, 2, words);
  figure($sformatf("burst_during_stop=%h,%h", words[0], words[1]));
  if (words[1] !== 32'h0)
    fail($sformatf("ARRIVAL reads %h in a burst with the core clock stopped", words[1]));
  if (words[0][1:0] == 2'(other_release_point()))
    fail($sformatf("RELEASE_POINT reads %h during the stop, the value of the write", words[0]));
  expect_register(REG_FAULTS, 32'h100, 32'h100, "FAULTS time-out bit after a burst from the stopped core");
  if (!core_stopped)
    fail("the accesses ran past the end of the core clock stop");
  if (`CORE_RST !== 1'b1)
    fail("core not in reset with its clock stopped");

  // The return runs the core divider sequence under the core reset, and the
  // first access after that reset ends is served
  wait (!core_stopped);
  fork
    wait (`CORE_RST === 1'b0);
    #3000.0;
  join_any
  disable fork;
  if (`CORE_RST !== 1'b0)
    fail("core still in reset 3 us after its clock returned");
  after_ns = $realtime;
  read_word(REG_RELEASE_POINT, word);
  if (word !== 32'(release_point))
    fail($sformatf("RELEASE_POINT reads %h after the stop, expected the old %0d", word, release_point));
  write_word(REG_FAULTS, 32'h100);
  write_word(REG_RELEASE_POINT, release_point);
  expect_no_timeout("accesses after the core reset that follows the return");
  figure($sformatf("core_stop_ns=%0.0f reset_end_after_return_ns=%0.1f", core_return_ns - core_stop_ns,
                   after_ns - core_return_ns));
  if (core_lock_fall_ns >= core_stop_ns)
    fail("core PLL LOCK fell during the clock stop");

  // The arrival is measured again at the release after the reset
  fork
    wait (daca_txen === 1'b1 && dacb_txen === 1'b1);
    #10000.0;
  join_any
  disable fork;
  read_word(REG_ARRIVAL, word);
  if (word !== arrival)
    fail($sformatf("ARRIVAL reads %h once transmitting again, %h before the stop", word, arrival));

  finish_rows();
  expect_transmitting();
endtask

task automatic case_release_point_at_reset;
  logic [31:0] word;
  real         missing_ns, held_ns;
  bring_up();
  run_whole_program();
  wait_row(400);
  if (negative == "reset_write")
    write_word(REG_RELEASE_POINT, other_release_point());

  // Reference dropout holds the core in reset
  @(posedge ref_clk);
  ref_running = 1'b0;
  missing_ns  = ref_last_edge_ns + 2.0 * REF_HALF_NS;
  add_event("lock_loss", missing_ns, 1000.0, AFTER_RESTART);
  wait (`CORE_RST === 1'b1);
  held_ns = $realtime;
  #300.0;
  clear_faults();
  if (negative != "reset_write")
    write_word(REG_RELEASE_POINT, other_release_point());
  read_word(REG_FAULTS, word);
  figure($sformatf("faults_after_write=%h", word));
  if (!word[8])
    fail($sformatf("FAULTS reads %h after a RELEASE_POINT write to the core in reset, time-out clear", word));
  if (`CORE_RST !== 1'b1)
    fail("core left reset before the write had ended");

  if ($realtime < held_ns + 10000.0)
    #(held_ns + 10000.0 - $realtime);
  ref_running = 1'b1;
  wait (`CORE_RST === 1'b0);
  read_word(REG_RELEASE_POINT, word);
  if (word !== 32'(release_point))
    fail($sformatf("RELEASE_POINT reads %h after the reset, expected the old %0d", word, release_point));
  finish_rows();
  expect_transmitting();
endtask

function automatic int delay_tap(input int lane);
  case (lane)
    0:       return int'(dut.u_link_receiver.lane[0].delay.tap);
    1:       return int'(dut.u_link_receiver.lane[1].delay.tap);
    2:       return int'(dut.u_link_receiver.lane[2].delay.tap);
    3:       return int'(dut.u_link_receiver.lane[3].delay.tap);
    4:       return int'(dut.u_link_receiver.lane[4].delay.tap);
    5:       return int'(dut.u_link_receiver.lane[5].delay.tap);
    6:       return int'(dut.u_link_receiver.lane[6].delay.tap);
    7:       return int'(dut.u_link_receiver.lane[7].delay.tap);
    default: return int'(dut.u_link_receiver.lane[8].delay.tap);
  endcase
endfunction

// Writes all nine delays, waits for every DELAYF to reach its tap and
// reads them back
task automatic set_lane_delays(input int taps[9], input string what);
  logic [31:0] words[$];
  real         written_ns;
  bit          reached;
  int          expected[9];
  for (int lane = 0; lane < 9; lane++) begin
    words.push_back(32'(taps[lane]));
    expected[lane] = taps[lane] + int'(negative == "lane_tap");
  end
  qspi_write(REG_LANE_DELAY, words);
  written_ns = $realtime;
  do begin
    #100.0;
    reached = 1'b1;
    for (int lane = 0; lane < 9; lane++)
      if (delay_tap(lane) != expected[lane])
        reached = 1'b0;
  end while (!reached && $realtime < written_ns + 20000.0);
  figure($sformatf("%s_taps_ns=%0.0f", what, $realtime - written_ns));
  if (!reached)
    for (int lane = 0; lane < 9; lane++)
      if (delay_tap(lane) != expected[lane])
        fail($sformatf("%s: DELAYF of lane %0d at tap %0d 20 us after the write of %0d", what, lane,
                       delay_tap(lane), taps[lane]));
  qspi_read(REG_LANE_DELAY, 9, words);
  for (int lane = 0; lane < 9; lane++)
    if (words[lane] !== 32'(taps[lane]))
      fail($sformatf("%s: LANE_DELAY[%0d] reads %h, written %0d", what, lane, words[lane], taps[lane]));
endtask

task automatic case_lane_delay;
  int          taps[9] = '{3, 7, 11, 15, 19, 2, 6, 10, 14};
  int          zero[9] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
  logic [31:0] words[$];
  bring_up();
  run_whole_program();
  wait_row(300);

  // Every lane starts at the centred delay of 11 taps
  qspi_read(REG_LANE_DELAY, 9, words);
  for (int lane = 0; lane < 9; lane++) begin
    if (words[lane] !== 32'd11 + 32'(negative == "lane_reset"))
      fail($sformatf("LANE_DELAY[%0d] reads %h after the board reset, expected 11", lane, words[lane]));
    if (delay_tap(lane) != 11)
      fail($sformatf("DELAYF of lane %0d at tap %0d after the board reset, expected 11", lane, delay_tap(lane)));
  end

  clear_faults();
  set_lane_delays(taps, "set");
  expect_register(REG_STATUS, 32'h14, 32'h4, "STATUS locked and unmuted after the delay change");

  // Bits above the field read zero
  write_word(REG_LANE_DELAY + 4, 32'hFFFF_FF80 | 32'(taps[4]));
  expect_register(REG_LANE_DELAY + 4, 32'hFFFF_FFFF, taps[4], "LANE_DELAY[4] written with its upper bits set");

  wait_row(600);
  set_lane_delays(zero, "clear");
  expect_register(REG_FAULTS, 32'hF, 32'h0, "FAULTS link bits after the delay changes");
  expect_stream_running("FAULTS after the delay changes");
  expect_locked_near_end("STATUS link locked after the delay changes");
  finish_rows();
  expect_transmitting();
endtask

// Four bad words in the frame that starts at row 256, the fourth drops the
// lock, and the link locks again on the second frame start after it
task automatic case_four_crc_errors;
  int          bad[4] = '{290, 296, 302, 308};
  int          resume;
  logic [31:0] word;
  bring_up();
  run_whole_program();
  clear_faults();
  for (int k = 0; k < 3; k++)
    crc_error_at(bad[k]);
  if (negative != "fourth_crc")
    link.crc_flip[bad[3]] = 1'b1;
  taint_rows.push_back(bad[3]);
  resume = relock_resume(bad[3] + 1);
  wait_row(bad[3]);
  add_event("fourth_crc", link.row_end_ns[bad[3]], 400.0, resume);

  wait_row(bad[3] + 2);
  read_word(REG_STATUS, word);
  figure($sformatf("status_after_fourth=%h", word));
  if (word[2] || !word[4])
    fail($sformatf("STATUS reads %h after the fourth CRC error of a frame, link locked or not muted", word));
  if (link.last_row >= resume - 64 - 1)
    fail("STATUS was read after the relock");

  expect_locked_near_end("STATUS link locked after the relock");
  finish_rows();
  read_word(REG_CRC_ERRORS, word);
  figure($sformatf("crc_errors=%0d", word[15:0]));
  if (word[15:0] != 16'd4)
    fail($sformatf("CRC_ERRORS reads %0d after four bad words", word[15:0]));
  expect_register(REG_FAULTS, 32'h1, 32'h1, "FAULTS CRC error bit");
  expect_transmitting();
endtask

// FRAME_LENGTH 16 samples short of the frames the link sends
task automatic case_frame_length_short;
  logic [31:0] word;
  real         corrected_ns;
  int          first_start, resume_row, early;
  frame_length_setting = negative == "frame_length" ? frame_length : frame_length - 16;
  bring_up(1'b1, 1'b0);
  run_whole_program();
  for (int k = 0; k < 2; k++) begin
    wait_row(200 + 60 * k);
    read_word(REG_STATUS, word);
    if (word[2] || !word[4])
      fail($sformatf("STATUS reads %h with FRAME_LENGTH %0d, link locked or not muted", word,
                     frame_length_setting));
  end

  wait_row(300);
  write_word(REG_FRAME_LENGTH, frame_length);
  corrected_ns = $realtime;
  first_start  = next_frame_start(link.last_row + 1);
  add_event("frame_length", corrected_ns, 0.0, -1);
  wait_row(first_start + 2 * frame_length + 64 + 16);
  expect_register(REG_STATUS, 32'h14, 32'h4, "STATUS after FRAME_LENGTH was corrected");
  finish_rows();

  // No sample before the correction, and the first one on a lock row plus 64
  early = 0;
  resume_row = -1;
  foreach (log_index[k])
    if (log_index[k] >= 0) begin
      if (log_ns[k] < corrected_ns)
        early++;
      else if (resume_row < 0)
        resume_row = release_row + log_index[k] / 2;
    end
  figure($sformatf("first_frame_start=%0d resume_row=%0d", first_start, resume_row));
  if (early > 0)
    fail($sformatf("%0d samples transmitted before FRAME_LENGTH was corrected", early));
  if (resume_row != first_start + 64 && resume_row != first_start + frame_length + 64)
    fail($sformatf("first sample of row %0d, expected a lock at frame start %0d or %0d plus 64", resume_row,
                   first_start, first_start + frame_length));
  expect_transmitting();
endtask

// A false mark on the word after a lock word, then a clock stop right after
// the next lock word. Both aim at the 12 to 15 cycles between the arrival and
// the release.
task automatic case_fault_before_release;
  int          lock_row, before_lock;
  logic [31:0] word;
  bring_up();
  run_whole_program();
  wait_row(release_row + 64 + 16);
  clear_faults();

  // False mark
  stop_link_at(300, 30, 0.0, "stop_1");
  lock_row = next_frame_start(link.restart_row) + frame_length;
  if (negative != "mark_after_lock")
    link.mark_valid[lock_row + 1] = 1'b1;
  wait_row(lock_row + 1);
  add_event("mark_after_lock", link.row_end_ns[lock_row + 1], 400.0, relock_resume(lock_row + 2));
  wait_row(relock_resume(lock_row + 2) + 16);
  read_word(REG_FAULTS, word);
  figure($sformatf("mark_lock_row=%0d faults=%h", lock_row, word));
  if (!word[2])
    fail($sformatf("FAULTS reads %h after a false mark next to the lock word, mark fault clear", word));
  clear_faults();

  // Clock stop after the lock word. The stop takes effect one row after
  // the row that stop_clock is called on.
  stop_link_at(link.last_row + 40, 30, 0.0, "stop_2");
  lock_row    = next_frame_start(link.restart_row) + frame_length;
  before_lock = lock_row - 1;
  wait_row(before_lock);
  link.stop_clock(30, 0.0);
  wait_restart(lock_row);
  if (!link.row_sent[lock_row] || link.row_sent[lock_row + 1])
    fail($sformatf("stop not placed after lock row %0d", lock_row));
  add_event("stop_after_lock", link.first_lost_ns, 400.0, relock_resume(link.restart_row));
  wait_row(relock_resume(link.restart_row) + 16);
  read_word(REG_FAULTS, word);
  figure($sformatf("stop_lock_row=%0d faults=%h", lock_row, word));
  if (!word[1])
    fail($sformatf("FAULTS reads %h after a clock stop next to the lock word, word missing clear", word));
  finish_rows();
  expect_transmitting();
endtask

task automatic case_adc_clock_stop;
  logic [31:0] word;
  real         stop_ns, fell_ns = -1.0, returned_ns = -1.0, deadline_ns;
  bring_up();
  run_whole_program();
  wait_row(300);
  expect_register(REG_STATUS, 32'h200, 32'h200, "STATUS ADC clock bit before the stop");

  adc_running = negative == "adc_stop";
  stop_ns = $realtime;
  while ($realtime < stop_ns + 6000.0) begin
    read_word(REG_STATUS, word);
    if (!word[9] && fell_ns < 0.0)
      fell_ns = $realtime;
    if (!word[2] || word[4])
      fail($sformatf("STATUS reads %h with the ADC clock stopped, link not locked or muted", word));
  end
  adc_running = 1'b1;

  deadline_ns = $realtime + 10000.0;
  do begin
    read_word(REG_STATUS, word);
    if (word[9]) returned_ns = $realtime;
  end while (returned_ns < 0.0 && $realtime < deadline_ns);
  figure($sformatf("adc_bit_clear_after_ns=%0.0f adc_bit_set_after_ns=%0.0f", fell_ns - stop_ns,
                   returned_ns - stop_ns - 6000.0));
  if (fell_ns < 0.0)
    fail("STATUS bit 9 never read clear during a 6 us ADC clock stop");
  if (returned_ns < 0.0)
    fail("STATUS bit 9 not set again within 10 us of the ADC clock returning");
  if (txen_fall_ns[0] > 0.0 || txen_fall_ns[1] > 0.0)
    fail("transmit enable fell during the ADC clock stop");
  finish_rows();
  expect_transmitting();
endtask

// The port must leave qspi_io undriven during a command it does not know
int  drive_errors = 0;
bit  watch_drive  = 1'b0;

always @(posedge qspi_sclk)
  if (watch_drive && dut.qspi_io_oe)
    drive_errors++;

task automatic case_qspi_unknown_command;
  logic [31:0] word, value;
  bring_up();
  run_whole_program();
  wait_row(300);
  clear_faults();

  // 8'h9F followed by the address and data of a RELEASE_POINT write
  value = 32'(other_release_point());
  watch_drive = 1'b1;
  select();
  send_header(negative == "unknown_command" ? 8'h02 : 8'h9F, REG_RELEASE_POINT);
  for (int k = 7; k >= 0; k--)
    clock_nibble(value[4*k +: 4]);
  deselect();

  // 8'h03 with the lines released, as a host would for a read
  select();
  send_header(8'h03, REG_ID);
  host_oe = 1'b0;
  for (int k = 0; k < 10; k++)
    clock_nibble(4'h0);
  deselect();
  watch_drive = 1'b0;

  expect_register(REG_ID, 32'hFFFF_FFFF, 32'h43445044, "ID after unknown commands");
  expect_register(REG_RELEASE_POINT, 32'hFFFF_FFFF, release_point, "RELEASE_POINT after an unknown command");
  read_word(REG_FAULTS, word);
  expect_stream_running("FAULTS after unknown commands");
  figure($sformatf("faults=%h drive_errors=%0d", word, drive_errors));
  if (word !== 32'h0)
    fail($sformatf("FAULTS reads %h after unknown commands", word));
  if (drive_errors > 0)
    fail($sformatf("qspi_io driven on %0d clocks of an unknown command", drive_errors));
  finish_rows();
endtask

// A write to FRAME_LENGTH that starts under the board reset and ends after it
task automatic case_qspi_select_in_reset;
  logic [31:0] word, value;
  bit          in_reset;
  value = 32'h0000_0030;
  rst_n = 1'b0;
  #2500.0;
  if (negative == "select_in_reset") begin
    rst_n = 1'b1;
    #1000.0;
  end
  select();
  in_reset = `BUS_RST === 1'b1;
  send_header(8'h02, REG_FRAME_LENGTH);
  clock_nibble(value[31:28]);
  rst_n = 1'b1;
  for (int k = 6; k >= 0; k--)
    clock_nibble(value[4*k +: 4]);
  figure($sformatf("bus_released_before_end_ns=%0.1f", $realtime - bus_release_ns));
  deselect();
  if (!in_reset || `BUS_RST !== 1'b0)
    fail("the write did not start in the bus reset and end after it");
  #1000.0;
  expect_register(REG_ID, 32'hFFFF_FFFF, 32'h43445044, "ID after a select in reset");
  expect_register(REG_FRAME_LENGTH, 32'hFFFF_FFFF, 32'd15360, "FRAME_LENGTH after a write started in reset");

  bring_up();
  run_whole_program();
  finish_rows();
  expect_transmitting();
endtask

task automatic case_unmapped_reads;
  logic [23:0] addresses[$] = '{24'h00000D, 24'h00000E, 24'h00000F, 24'h000019, 24'h00001F, 24'h000029,
                                24'h0000FF, 24'h000100, 24'h000FFF, 24'h00100A, 24'h00100B, 24'h001018,
                                24'h00103F, 24'h001200, 24'h0FFFFF, 24'h100000, 24'h100001, 24'h17FFFF,
                                24'hFFFFFF, REG_CONTROL};
  logic [31:0] word;
  logic [31:0] words[$];
  bring_up();
  run_whole_program();
  wait_row(300);
  clear_faults();
  if (negative == "unmapped")
    addresses.push_back(REG_ID);
  foreach (addresses[k]) begin
    read_word(addresses[k], word);
    if (word !== 32'h0)
      fail($sformatf("read of %h gives %h", addresses[k], word));
  end
  qspi_read(24'h00000C, 4, words);
  if (words[1] !== 32'h0 || words[2] !== 32'h0 || words[3] !== 32'h0)
    fail($sformatf("burst from 00000C gives %h %h %h %h", words[0], words[1], words[2], words[3]));
  read_word(REG_FAULTS, word);
  expect_stream_running("FAULTS after unmapped reads");
  figure($sformatf("reads=%0d faults=%h", addresses.size() + 1, word));
  if (word !== 32'h0)
    fail($sformatf("FAULTS reads %h after reads of unmapped addresses", word));
  finish_rows();
endtask

// ---------------------------------------------------------------------------
// Link reset after a fault
// ---------------------------------------------------------------------------
// FAULTS is read with the link running, written back with the value read,
// and must then read zero
task automatic expect_faults(input string label, input logic [31:0] required, input logic [31:0] clear);
  logic [31:0] word;
  expect_stream_running($sformatf("%s: FAULTS", label));
  read_word(REG_FAULTS, word);
  figure($sformatf("%s_faults=%h", label, word));
  if ((word & required) !== required)
    fail($sformatf("%s: FAULTS reads %h, expected bits %h set", label, word, required));
  if ((word & clear) !== 32'h0)
    fail($sformatf("%s: FAULTS reads %h, expected bits %h clear", label, word, clear));
  write_word(REG_FAULTS, word);
  expect_register(REG_FAULTS, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: FAULTS written back with %h", label, word));
endtask

// No bad word follows the LINK_RESET, so its relock must set neither the
// CRC error nor the mark fault. Bits that the reset and the relock set of
// their own are cleared with the others.
task automatic link_reset_after(input string label);
  real at_ns;
  int  row, resume_row;
  row = link.last_row;
  soft_reset(1, at_ns);
  retrain(64);
  wait_restart(row);
  resume_row = relock_resume(link.restart_row);
  add_event($sformatf("%s_link_reset", label), at_ns, 1000.0, resume_row);
  if (negative == "fault_after_reset")
    crc_error_at(resume_row + 4);
  wait_row(resume_row + 16);
  expect_faults($sformatf("%s_reset", label), 32'h0, 32'h5);
endtask

task automatic case_link_reset_faults;
  int row;
  bring_up();
  run_whole_program();
  wait_row(release_row + 64 + 16);
  expect_faults("start", 32'h0, 32'h0);

  // Reset with no fault before it
  link_reset_after("clean");

  // Mark fault, then the relock without the host
  row = next_frame_start(link.last_row + 8) + 5;
  link.mark_valid[row] = 1'b1;
  wait_row(row);
  add_event("mark_fault", link.row_end_ns[row], 400.0, relock_resume(row + 1));
  wait_row(relock_resume(row + 1) + 16);
  expect_faults("mark", 32'h4, 32'h0);
  link_reset_after("mark");

  // CRC error
  row = next_frame_start(link.last_row + 8) + 7;
  crc_error_at(row);
  wait_row(row + 65 + 16);
  expect_faults("crc", 32'h1, 32'h0);
  link_reset_after("crc");

  finish_rows();
  expect_transmitting();
endtask

`include "cases_latency.svh"

// ---------------------------------------------------------------------------
// Dispatch
// ---------------------------------------------------------------------------
// One initial block per case keeps each case in its own C++ function, which
// cuts the Verilator build time several times over.
task automatic case_generic_readback;
  case_generic();
  check_readback(0);
  expect_transmitting();
endtask
initial begin wait (case_go); if (case_name == "calibrate"                      ) begin claimed = 1'b1; case_calibrate(); finish_case(); end end
initial begin wait (case_go); if (case_name == "smoke"                          ) begin claimed = 1'b1; case_smoke(); finish_case(); end end
initial begin wait (case_go); if (case_name == "short_frames"                   ) begin claimed = 1'b1; case_short_frames(); finish_case(); end end
initial begin wait (case_go); if (case_name == "stalls"                         ) begin claimed = 1'b1; case_stalls(); finish_case(); end end
initial begin wait (case_go); if (case_name == "crc_errors"                     ) begin claimed = 1'b1; case_crc_errors(); finish_case(); end end
initial begin wait (case_go); if (case_name == "link_loss_and_return"           ) begin claimed = 1'b1; case_link_loss_and_return(); finish_case(); end end
initial begin wait (case_go); if (case_name == "reset_core"                     ) begin claimed = 1'b1; case_reset_core(); finish_case(); end end
initial begin wait (case_go); if (case_name == "reset_link"                     ) begin claimed = 1'b1; case_reset_link(); finish_case(); end end
initial begin wait (case_go); if (case_name == "reset_bus"                      ) begin claimed = 1'b1; case_reset_bus(); finish_case(); end end
initial begin wait (case_go); if (case_name == "reset_obs"                      ) begin claimed = 1'b1; case_reset_obs(); finish_case(); end end
initial begin wait (case_go); if (case_name == "drifting_link_clock"            ) begin claimed = 1'b1; case_drifting_link_clock(); finish_case(); end end
initial begin wait (case_go); if (case_name == "reference_dropout"              ) begin claimed = 1'b1; case_reference_dropout(); finish_case(); end end
initial begin wait (case_go); if (case_name == "dr1_relock"                     ) begin claimed = 1'b1; case_dr1_relock(); finish_case(); end end
initial begin wait (case_go); if (case_name == "dr2_swap_boundary"              ) begin claimed = 1'b1; case_dr2_swap_boundary(); finish_case(); end end
initial begin wait (case_go); if (case_name == "dr5_mute_time"                  ) begin claimed = 1'b1; case_dr5_mute_time(); finish_case(); end end
initial begin wait (case_go); if (case_name == "dr7_reset_around_swap"          ) begin claimed = 1'b1; case_dr7_reset_around_swap(); finish_case(); end end
initial begin wait (case_go); if (case_name == "dr8_link_clock_stop"            ) begin claimed = 1'b1; case_dr8_link_clock_stop(); finish_case(); end end
initial begin wait (case_go); if (case_name == "dr9_mark_flip"                  ) begin claimed = 1'b1; case_dr9_mark_flip(); finish_case(); end end
initial begin wait (case_go); if (case_name == "dr11_dacb_phase"                ) begin claimed = 1'b1; case_dr11_dacb_phase(); finish_case(); end end
initial begin wait (case_go); if (case_name == "dr13_qspi_read"                 ) begin claimed = 1'b1; case_dr13_qspi_read(); finish_case(); end end
initial begin wait (case_go); if (case_name == "release_point_constant"         ) begin claimed = 1'b1; case_release_point_constant(); finish_case(); end end
initial begin wait (case_go); if (case_name == "latency_fault"                  ) begin claimed = 1'b1; case_latency_fault(); finish_case(); end end
initial begin wait (case_go); if (case_name == "arrival_one_cycle"              ) begin claimed = 1'b1; case_arrival_one_cycle(); finish_case(); end end
initial begin wait (case_go); if (case_name == "writes_after_swap"              ) begin claimed = 1'b1; case_writes_after_swap(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_correction_set"            ) begin claimed = 1'b1; case_generic_readback(); finish_case(); end end
initial begin wait (case_go); if (case_name == "cross_terms"                    ) begin claimed = 1'b1; case_generic_readback(); finish_case(); end end
initial begin wait (case_go); if (case_name == "partial_update"                 ) begin claimed = 1'b1; case_generic_readback(); finish_case(); end end
initial begin wait (case_go); if (case_name == "checker_self_test"              ) begin claimed = 1'b1; case_generic_readback(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_write_refused"             ) begin claimed = 1'b1; case_swap_write_refused(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_write_then_arm"            ) begin claimed = 1'b1; case_swap_write_then_arm(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_core_reset_after_flip"     ) begin claimed = 1'b1; case_swap_core_reset_after_flip(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_bus_reset_while_armed"     ) begin claimed = 1'b1; case_swap_bus_reset_while_armed(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_bus_reset_during_drain"    ) begin claimed = 1'b1; case_swap_bus_reset_during_drain(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_bus_reset_during_copy"     ) begin claimed = 1'b1; case_swap_bus_reset_during_copy(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_core_held_in_reset"        ) begin claimed = 1'b1; case_swap_core_held_in_reset(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_core_reset_during_drain"   ) begin claimed = 1'b1; case_swap_core_reset_during_drain(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_stale_ack_after_core_reset") begin claimed = 1'b1; case_swap_stale_ack_after_core_reset(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_arm_after_bus_reset"       ) begin claimed = 1'b1; case_swap_arm_after_bus_reset(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_core_reset_while_armed"    ) begin claimed = 1'b1; case_swap_core_reset_while_armed(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_back_to_back"              ) begin claimed = 1'b1; case_swap_back_to_back(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_under_traffic"             ) begin claimed = 1'b1; case_swap_under_traffic(); finish_case(); end end
initial begin wait (case_go); if (case_name == "swap_link_down"                 ) begin claimed = 1'b1; case_swap_link_down(); finish_case(); end end
initial begin wait (case_go); if (case_name == "core_clock_stop"                ) begin claimed = 1'b1; case_core_clock_stop(); finish_case(); end end
initial begin wait (case_go); if (case_name == "release_point_at_reset"         ) begin claimed = 1'b1; case_release_point_at_reset(); finish_case(); end end
initial begin wait (case_go); if (case_name == "lane_delay"                     ) begin claimed = 1'b1; case_lane_delay(); finish_case(); end end
initial begin wait (case_go); if (case_name == "four_crc_errors"                ) begin claimed = 1'b1; case_four_crc_errors(); finish_case(); end end
initial begin wait (case_go); if (case_name == "frame_length_short"             ) begin claimed = 1'b1; case_frame_length_short(); finish_case(); end end
initial begin wait (case_go); if (case_name == "fault_before_release"           ) begin claimed = 1'b1; case_fault_before_release(); finish_case(); end end
initial begin wait (case_go); if (case_name == "adc_clock_stop"                 ) begin claimed = 1'b1; case_adc_clock_stop(); finish_case(); end end
initial begin wait (case_go); if (case_name == "qspi_unknown_command"           ) begin claimed = 1'b1; case_qspi_unknown_command(); finish_case(); end end
initial begin wait (case_go); if (case_name == "qspi_select_in_reset"           ) begin claimed = 1'b1; case_qspi_select_in_reset(); finish_case(); end end
initial begin wait (case_go); if (case_name == "unmapped_reads"                 ) begin claimed = 1'b1; case_unmapped_reads(); finish_case(); end end
initial begin wait (case_go); if (case_name == "link_reset_faults"              ) begin claimed = 1'b1; case_link_reset_faults(); finish_case(); end end
`include "cases_clocks.svh"

`include "cases_protection.svh"
`include "cases_capture.svh"
`include "cases_gearbox.svh"
