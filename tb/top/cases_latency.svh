// ===========================================================================
// cases_latency.svh -- arrival, release, pin latency and crossing cases
// ===========================================================================

// ---------------------------------------------------------------------------
// Shared steps
// ---------------------------------------------------------------------------
task automatic expect_arrival_fault(input string label, input int cycles, input bit fault);
  logic [31:0] word;
  int          expected;
  expected = (calibrated_arrival() + cycles + 16) % 4;
  read_word(REG_ARRIVAL, word);
  figure($sformatf("%s_arrival=%0d%s", label, word[1:0], fault_text(word[8])));
  if (negative == "arrival") fault = !fault;
  if (word[1:0] != 2'(expected) || word[8] != fault)
    fail($sformatf("%s: ARRIVAL reads %h after a move of %0d cycles, expected arrival %0d and fault %0d",
                   label, word, cycles, expected, fault));
endtask

// Core reset with the link left locked, then the resume on the next frame start
task automatic reset_core_in_place(input string name);
  real at_ns;
  int  restarts;
  restarts = restart_row.size();
  soft_reset(0, at_ns);
  add_event(name, at_ns, 1000.0, AFTER_RESTART);
  while (restart_row.size() == restarts)
    @(link.slot_done);
  wait_row(restart_row[$] + 64 + 16);
endtask

// ---------------------------------------------------------------------------
// Arrival moved by three cycles
// ---------------------------------------------------------------------------
// Three cycles late reads as a wait of 3 and three early as a wait of 1, so
// the mod 4 rule alone passes both, while each moves the release by one
// output sample
task automatic case_arrival_three_cycles;
  bit done;
  bring_up();
  run_whole_program();
  wait_row(release_row + 64 + 16);
  expect_arrival_fault("first", 0, 1'b0);
  clear_faults();

  relock(200, 3.0 * CORE_NS, "late_3", done, 4);
  if (!done) return;
  expect_arrival_fault("late3", 3, 1'b1);
  expect_latency_fault("late3", 1'b1);
  wait_row(link.last_row + 100);

  relock(link.last_row + 1, 0.0, "back_late", done, 0);
  if (!done) return;
  expect_arrival_fault("back_late", 0, 1'b0);
  write_word(REG_FAULTS, 32'h10);
  expect_latency_fault("back_late", 1'b0);

  relock(link.last_row + 1, -3.0 * CORE_NS, "early_3", done, -4);
  if (!done) return;
  expect_arrival_fault("early3", -3, 1'b1);
  expect_latency_fault("early3", 1'b1);
  wait_row(link.last_row + 100);

  relock(link.last_row + 1, 0.0, "back_early", done, 0);
  if (!done) return;
  expect_arrival_fault("back_early", 0, 1'b0);
  write_word(REG_FAULTS, 32'h10);
  expect_latency_fault("back_early", 1'b0);
  finish_rows();
  expect_transmitting();
endtask

// ---------------------------------------------------------------------------
// Core reset after a latency fault
// ---------------------------------------------------------------------------
// The link stays locked through each reset, so the buffer takes the same
// arrival again. The latency must not move at the reset, and the fault must
// be raised again.
task automatic case_latency_fault_core_reset;
  bit done;
  bring_up();
  run_whole_program();
  wait_row(release_row + 64 + 16);
  expect_arrival_fault("first", 0, 1'b0);
  clear_faults();

  relock(200, -2.0 * CORE_NS, "early_2", done, -4);
  if (!done) return;
  expect_arrival_fault("early2", -2, 1'b1);
  write_word(REG_FAULTS, 32'h10);
  reset_core_in_place("core_reset_early");
  expect_arrival_fault("early2_reset", -2, 1'b1);
  expect_latency_fault("early2_reset", 1'b1);

  relock(link.last_row + 1, 3.0 * CORE_NS, "late_3", done, 4);
  if (!done) return;
  expect_arrival_fault("late3", 3, 1'b1);
  write_word(REG_FAULTS, 32'h10);
  reset_core_in_place("core_reset_late");
  expect_arrival_fault("late3_reset", 3, 1'b1);
  expect_latency_fault("late3_reset", 1'b1);

  relock(link.last_row + 1, 0.0, "back", done, 0);
  if (!done) return;
  expect_arrival_fault("back", 0, 1'b0);
  write_word(REG_FAULTS, 32'h10);
  reset_core_in_place("core_reset_back");
  expect_arrival_fault("back_reset", 0, 1'b0);
  expect_latency_fault("back_reset", 1'b0);
  finish_rows();
  expect_transmitting();
endtask

// ---------------------------------------------------------------------------
// Synchronizers that resolve at random
// ---------------------------------------------------------------------------
// Every change on a modelled crossing reaches the first flop on the next
// core edge or the one after, so each relock takes one of two arrivals and
// each word its own crossing delay. Neither may move the latency or raise a
// fault. A relock sets the fill fault itself, so FAULTS is cleared after
// each resume and read 60 rows later.
task automatic case_arrival_uncertain;
  int          relocks, running_faults, seen[4] = '{0, 0, 0, 0};
  bit          done;
  logic [31:0] word;
  sync_model_pkg::window_ns = negative == "sync_model" ? 0.0 : CORE_NS;
  bring_up();
  run_whole_program();
  wait_row(release_row + 64 + 16);

  relocks        = 0;
  running_faults = 0;
  for (int k = 0; k < 16; k++) begin
    relock(k == 0 ? 200 : link.last_row + 1, 0.0, $sformatf("relock_%0d", k), done);
    if (!done) break;
    relocks++;
    read_arrival($sformatf("relock %0d", k), 1'b0);
    seen[arrival_read]++;
    if (arrival_read != calibrated_arrival() && arrival_read != (calibrated_arrival() + 1) % 4)
      fail($sformatf("relock %0d: arrival %0d, calibrated %0d with at most one cycle of synchronizer delay",
                     k, arrival_read, calibrated_arrival()));
    clear_faults();
    wait_row(link.last_row + 60);
    read_word(REG_FAULTS, word);
    if (word[4:0] != 5'd0) begin
      running_faults++;
      fail($sformatf("relock %0d: FAULTS reads %h while the link runs under synchronizer delay", k, word));
    end
  end

  figure($sformatf("relocks=%0d arrivals=%0d/%0d/%0d/%0d changes=%0d late=%0d running_faults=%0d", relocks,
                   seen[0], seen[1], seen[2], seen[3], sync_model_pkg::changes, sync_model_pkg::resolved_late,
                   running_faults));
  if (relocks != 16)
    fail($sformatf("%0d of 16 relocks made", relocks));
  if (seen[calibrated_arrival()] == 0 || seen[(calibrated_arrival() + 1) % 4] == 0)
    fail("the relocks did not take both arrivals, so the synchronizer delay was not exercised");
  finish_rows();
  expect_transmitting();
endtask

// ---------------------------------------------------------------------------
// Multi-bit values across a crossing
// ---------------------------------------------------------------------------
// With every change resolving at random the crossing probes see any value
// that tears. The CRC count steps through 1 to 8 and every delay target
// through 7 and 8, each a change of several bits.
task automatic case_crossing_tear;
  int          bad[8] = '{300, 310, 320, 330, 340, 400, 410, 420};
  int          sevens[9] = '{7, 7, 7, 7, 7, 7, 7, 7, 7};
  int          eights[9] = '{8, 8, 8, 8, 8, 8, 8, 8, 8};
  int          zero[9] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
  logic [31:0] word;
  sync_model_pkg::window_ns = negative == "sync_model" ? 0.0 : CORE_NS;
  bring_up();
  run_whole_program();
  foreach (bad[k])
    crc_error_at(bad[k]);
  read_word(REG_CRC_ERRORS, word);
  figure($sformatf("crc_errors=%0d", word[15:0]));
  if (word[15:0] != 16'd8)
    fail($sformatf("CRC_ERRORS reads %0d after eight bad words", word[15:0]));

  wait_row(500);
  set_lane_delays(sevens, "sevens");
  set_lane_delays(eights, "eights");
  set_lane_delays(zero, "zero");
  figure($sformatf("changes=%0d late=%0d tears=%0d", sync_model_pkg::changes, sync_model_pkg::resolved_late,
                   tear_reports));
  expect_locked_near_end("STATUS link locked after the delay changes");
  finish_rows();
  expect_transmitting();
endtask

task automatic case_frame_length_tear;
  sync_model_pkg::window_ns = negative == "sync_model" ? 0.0 : CORE_NS;
  case_frame_length_short();
  figure($sformatf("changes=%0d late=%0d tears=%0d", sync_model_pkg::changes, sync_model_pkg::resolved_late,
                   tear_reports));
endtask

// ---------------------------------------------------------------------------
// Core clock stop of whole pointer turns
// ---------------------------------------------------------------------------
// 320 reference periods lose 160 rows, five turns of the buffer pointers, so
// the core would find its old fill and read phase on the return. The stop
// must still hold the core in reset and mute, and the samples held in the
// datapath must not leave 10.4 us late.
task automatic case_core_clock_stop_turns;
  int periods;
  bring_up();
  run_whole_program();
  wait_row(400);
  clear_faults();
  if (!$value$plusargs("core_stop_periods=%d", periods)) periods = 320;
  fork
    hold_core_clock(periods);
  join_none
  wait (core_stopped);
  unchecked_from_ns  = core_stop_ns - OUT_NS;
  unchecked_until_ns = core_stop_ns;
  frozen_from_ns     = core_stop_ns;
  frozen_until_ns    = core_stop_ns + 1000.0;
  add_event("core_clock_stop", core_stop_ns, 1000.0, AFTER_RESTART);
  #2000.0;
  if (`CORE_RST !== 1'b1)
    fail("core not in reset with its clock stopped");
  wait (!core_stopped);
  if (core_lock_fall_ns >= core_stop_ns)
    fail("core PLL LOCK fell during the clock stop");
  figure($sformatf("core_stop_ns=%0.0f", core_return_ns - core_stop_ns));
  finish_rows();
  expect_transmitting();
endtask

// ---------------------------------------------------------------------------
// Pin-to-pin latency over the link phase
// ---------------------------------------------------------------------------
// Input sample x[m] leaves as z[2(m + 7) + 1]. Its latency runs from the end
// of the last bit of row m's frame-lane word at bb_frame_p to the first bit
// of that DAC word at DAC A's pins. The link phase steps across one window
// of four core cycles, and at each phase the host calibrates the release
// point as it would for a board type.
localparam int  LATENCY_PHASES       = 16;
localparam int  LATENCY_MEASURE_ROWS = 24;

int    pin_latency_register = 0;
int    pin_latency_count    = 0;
int    pin_latency_outside  = 0;
real   pin_latency_min      = 1.0e9;
real   pin_latency_max      = -1.0e9;
real   pin_latency_sum      = 0.0;
string pin_latency_arrivals = "";

// Clock stop and relock at the phase, and again once the release point has
// been written for the arrival that the lock reported. The relock is
// repeated while the arrival moves, which a synchronizer that resolves at
// random can make it do near a clock edge.
task automatic relock_calibrated(input real phase_ns, input string label, output int resume_row,
                                 output int arrival);
  logic [31:0] word;
  int          lock_row, point;
  for (int attempt = 0; attempt < 4; attempt++) begin
    stop_link_at(link.last_row + 1, 30, phase_ns, label);
    shift_follow_row = link.restart_row;
    lock_row   = next_frame_start(link.restart_row) + frame_length;
    resume_row = relock_resume(link.restart_row);
    wait_row(lock_row + 4);
    read_word(REG_ARRIVAL, word);
    arrival = word[1:0];
    point   = (arrival + 12 + 2) % 4;
    if (point == release_point)
      break;
    if (attempt == 3) begin
      fail($sformatf("%s: arrival %0d with release point %0d after four relocks", label, arrival,
                     release_point));
      break;
    end
    write_word(REG_RELEASE_POINT, point);
    release_point = point;
    if (link.last_row >= resume_row - 2)
      fail($sformatf("%s: release point written at row %0d, after the resume at row %0d", label,
                     link.last_row, resume_row));
  end
  read_arrival(label, 1'b0);
endtask

task automatic measure_pin_latency(input real phase_ns, input int resume_row, input int arrival);
  int  j;
  real at_ns, latency, low, high;
  low  = 1.0e9;
  high = -1.0e9;
  wait_row(resume_row + LATENCY_MEASURE_ROWS + 24);
  for (int m = resume_row - 7; m < resume_row - 7 + LATENCY_MEASURE_ROWS; m++) begin
    j = 2 * (m + 7 - release_row) + 1;
    for (int antenna = 0; antenna < 4; antenna++)
      if (expected_words[j][antenna] !== link.file_data[m][antenna])
        fail($sformatf("expected sample %0d of antenna %0d is %h, not x[%0d] = %h", j, antenna,
                       expected_words[j][antenna], m, link.file_data[m][antenna]));
    if (!observed[0][j]) begin
      fail($sformatf("phase %0.2f ns: DAC A never showed x[%0d] (sample %0d)", phase_ns, m, j));
      continue;
    end

    // The plant times the even sample z[2(m + 7)], half an input sample
    // early, which is the count of seven input samples of half-band delay
    at_ns   = observed_ns[0][negative == "pin_latency" ? j - 1 : j];
    latency = (at_ns - link.row_frame_end_ns[m]) / CORE_NS;
    if (latency < low) low = latency;
    if (latency > high) high = latency;
    pin_latency_count++;
    pin_latency_sum += latency;
    if (latency > pin_latency_register + LATENCY_SPREAD || latency < pin_latency_register - LATENCY_SPREAD) begin
      pin_latency_outside++;
      if (pin_latency_outside <= 4)
        fail($sformatf("phase %0.2f ns: x[%0d] latency %0.3f cycles, LATENCY reads %0d", phase_ns, m,
                       latency, pin_latency_register));
    end
  end
  if (low < pin_latency_min) pin_latency_min = low;
  if (high > pin_latency_max) pin_latency_max = high;
  pin_latency_arrivals = {pin_latency_arrivals, pin_latency_arrivals == "" ? "" : ",",
                          $sformatf("%0d/%0d", arrival, (release_point - arrival - 12 + 16) % 4)};
  $display("%0t tb_top: latency_pins phase %7.3f ns arrival %0d release point %0d latency %0.3f..%0.3f cycles",
           $realtime, phase_ns, arrival, release_point, low, high);
endtask

task automatic case_latency_pins;
  int          phases, resume_row, arrival;
  real         phase_ns, offset_ns, mean;
  logic [31:0] word;
  if (!$value$plusargs("latency_phases=%d", phases)) phases = LATENCY_PHASES;
  if (!$value$plusargs("latency_offset_ns=%f", offset_ns)) offset_ns = 0.0;
  bring_up();
  run_whole_program();
  read_word(REG_LATENCY, word);
  pin_latency_register = word[15:0];

  // The first lock, at the phase of every other case
  resume_row = release_row + 64;
  wait_row(resume_row + 4);
  read_word(REG_ARRIVAL, word);
  arrival = word[1:0];
  if ((release_point - arrival - 12 + 16) % 4 != 2)
    relock_calibrated(0.0, "reference", resume_row, arrival);
  measure_pin_latency(0.0, resume_row, arrival);

  for (int k = 0; k < phases; k++) begin
    phase_ns = offset_ns + (4.0 * k / phases - 2.0) * CORE_NS;
    if (link.last_row + 500 > rows) begin
      fail($sformatf("stream of %0d rows too short for phase %0d of %0d", rows, k + 1, phases));
      break;
    end
    relock_calibrated(phase_ns, $sformatf("phase_%0d", k), resume_row, arrival);
    measure_pin_latency(phase_ns, resume_row, arrival);
  end

  mean = pin_latency_count > 0 ? pin_latency_sum / pin_latency_count : 0.0;
  figure($sformatf("pin_latency=%0.3f..%0.3f mean %0.3f cycles (%0.1f..%0.1f mean %0.1f ns) samples=%0d",
                   pin_latency_min, pin_latency_max, mean, pin_latency_min * CORE_NS,
                   pin_latency_max * CORE_NS, mean * CORE_NS, pin_latency_count));
  figure($sformatf("latency_register=%0d phases=%0d offset=%0.3fns arrival/wait=%s", pin_latency_register,
                   phases + 1, offset_ns, pin_latency_arrivals));
  if (pin_latency_outside > 0)
    fail($sformatf("%0d of %0d latencies more than %0.1f cycles from LATENCY", pin_latency_outside,
                   pin_latency_count, LATENCY_SPREAD));
  if ((pin_latency_min + pin_latency_max) / 2.0 > pin_latency_register + 0.5
      || (pin_latency_min + pin_latency_max) / 2.0 < pin_latency_register - 0.5)
    fail($sformatf("middle of the measured latencies %0.3f cycles, LATENCY reads %0d",
                   (pin_latency_min + pin_latency_max) / 2.0, pin_latency_register));
  expect_register(REG_LATENCY, 32'hFFFF, pin_latency_register, "LATENCY at the end");

  wait_row(link.last_row + 100);
  #2500.0;
  expect_transmitting();
endtask

initial begin wait (case_go); if (case_name == "core_clock_stop_turns"   ) begin claimed = 1'b1; case_core_clock_stop_turns(); finish_case(); end end
initial begin wait (case_go); if (case_name == "arrival_three_cycles"    ) begin claimed = 1'b1; case_arrival_three_cycles(); finish_case(); end end
initial begin wait (case_go); if (case_name == "latency_fault_core_reset") begin claimed = 1'b1; case_latency_fault_core_reset(); finish_case(); end end
initial begin wait (case_go); if (case_name == "arrival_uncertain"       ) begin claimed = 1'b1; case_arrival_uncertain(); finish_case(); end end
initial begin wait (case_go); if (case_name == "crossing_tear"           ) begin claimed = 1'b1; case_crossing_tear(); finish_case(); end end
initial begin wait (case_go); if (case_name == "frame_length_tear"       ) begin claimed = 1'b1; case_frame_length_tear(); finish_case(); end end
initial begin wait (case_go); if (case_name == "latency_pins"            ) begin claimed = 1'b1; case_latency_pins(); finish_case(1'b0); end end
