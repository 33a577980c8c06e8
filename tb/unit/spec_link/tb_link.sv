// ===========================================================================
// tb_link.sv -- link receiver and elastic buffer from the pins
// ===========================================================================

module tb_link #(
  parameter int LANE_SET = 0
);

  localparam int  MAX_SAMPLES  = 8000;
  localparam int  MAX_EVENTS   = 1000;
  localparam int  LEAD_BITS    = 16;
  localparam int  FILL_MIN     = 12;
  localparam int  INPUT_BUDGET = 16;
  localparam real CORE_PERIOD  = 8.136;

  // Expected LANE_OFFSET of each data lane
  function automatic int expected_offset(input int lane);
    if (LANE_SET == 2)
      case (lane)
        0:       return 0;
        1:       return 15;
        2:       return 16;
        3:       return 31;
        4:       return 8;
        5:       return 24;
        6:       return 3;
        default: return 20;
      endcase
    else
      case (lane)
        0:       return 16 * LANE_SET + 0;
        1:       return 16 * LANE_SET + 15;
        2:       return 16 * LANE_SET + 5;
        3:       return 16 * LANE_SET + 9;
        4:       return 16 * LANE_SET + 1;
        5:       return 16 * LANE_SET + 14;
        6:       return 16 * LANE_SET + 12;
        default: return 16 * LANE_SET + 3;
      endcase
  endfunction

  // Bit times from frame word n to data word n. An offset of 16 to 31 is a
  // lane that leads, so its word n is sent 32 - offset bits early.
  function automatic int trail(input int lane);
    return expected_offset(lane) < 16 ? expected_offset(lane) : expected_offset(lane) - 32;
  endfunction

  function automatic int max_trail();
    int most;
    most = 0;
    for (int k = 0; k < 8; k++)
      if (trail(k) > most) most = trail(k);
    return most;
  endfunction

  localparam int MAX_TRAIL = max_trail();

  // ===========================================================================
  // Clocks, resets and units under test
  // ===========================================================================

  // The baseband clock is frequency-locked to the reference, so both clocks
  // run at 8.136 ns. The link phase moves at every reset instead.
  logic link_eclk = 1'b0, clk_link, clk_core = 1'b0;
  real  half_bit  = 2.034;
  real  pause     = 0.0;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // Divider of the edge clock, rising with it as CLKDIVF does
  initial clk_link = 1'b0;
  always @(posedge link_eclk) clk_link <= ~clk_link;

  logic core_rst = 1'b1, tb_link_reset = 1'b0;
  logic link_reset_request;
  logic [1:0] link_reset_sync = 2'b11;
  logic link_rst;

  // Reset synchronizer as in the top level, asserted at once, released on clk_link
  always @(posedge clk_link or posedge tb_link_reset or posedge link_reset_request)
    if (tb_link_reset || link_reset_request) link_reset_sync <= 2'b11;
    else                                     link_reset_sync <= {link_reset_sync[0], 1'b0};
  assign link_rst = link_reset_sync[1];

  logic             bb_frame = 1'b0;
  logic [7:0]       bb_data  = '0;
  logic [8:0][6:0]  lane_delay = '0;
  logic [15:0]      frame_length = 16'd16;
  logic             word_valid, word_frame_start, word_training, locked, training;
  logic [7:0][31:0] word_data;
  logic             word_toggle, crc_toggle, mark_toggle;
  logic [15:0]      crc_error_count;
  logic [8:0][4:0]  lane_offset;

  link_receiver u_receiver (
    .link_eclk        (link_eclk),
    .clk_link         (clk_link),
    .rst              (link_rst),
    .gearbox_rst      (1'b0),
    .bb_frame         (bb_frame),
    .bb_data          (bb_data),
    .lane_delay       (lane_delay),
    .frame_length     (frame_length),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_frame_start (word_frame_start),
    .word_training    (word_training),
    .locked           (locked),
    .training         (training),
    .word_toggle      (word_toggle),
    .crc_toggle       (crc_toggle),
    .mark_toggle      (mark_toggle),
    .crc_error_count  (crc_error_count),
    .lane_offset      (lane_offset)
  );

  logic [1:0]       grid_count = '0, grid_phase, release_point = '0;
  logic             out_valid, out_frame_start, running, latency_fault, fill_fault;
  logic [7:0][31:0] out_data;
  logic [1:0]       arrival_phase;

  always @(posedge clk_core) grid_count <= grid_count + 2'd1;
  assign grid_phase = grid_count;

  elastic_buffer u_buffer (
    .clk_link         (clk_link),
    .link_rst         (link_rst),
    .word_valid       (word_valid),
    .word_frame_start (word_frame_start),
    .locked           (locked),
    .word_data        (word_data),
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .clock_rst        (core_rst),
    .marker_rise      (grid_count == 2'd3),
    .release_point    (release_point),
    .out_valid        (out_valid),
    .out_frame_start  (out_frame_start),
    .out_data         (out_data),
    .running          (running),
    .arrival_phase    (arrival_phase),
    .latency_fault    (latency_fault),
    .fill_fault       (fill_fault)
  );

  logic [1:0] toggle_sync = '0;
  always @(posedge clk_core) toggle_sync <= {toggle_sync[0], word_toggle};

  link_supervisor u_supervisor (
    .clk                (clk_core),
    .rst                (core_rst),
    .word_toggle_synced (toggle_sync[1]),
    .link_resetting     (link_rst),
    .link_reset_request (link_reset_request)
  );

  // ===========================================================================
  // Stream and expectations
  // ===========================================================================

  logic [31:0] frame_word [MAX_SAMPLES];
  logic [31:0] data_word  [MAX_SAMPLES][8];
  bit          expect_locked [MAX_SAMPLES], expect_crc [MAX_SAMPLES];
  bit          expect_mark [MAX_SAMPLES], expect_start [MAX_SAMPLES];
  bit          seen_locked [MAX_SAMPLES];
  real         end_time [MAX_SAMPLES], valid_time [MAX_SAMPLES];
  int          samples = 0, checked_samples = MAX_SAMPLES;
  int          event_at [MAX_EVENTS], event_kind [MAX_EVENTS], event_value [MAX_EVENTS];
  int          events = 0;
  int          errors = 0;

  initial $timeformat(-9, 1, " ns", 0);

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("tb_link: MISMATCH at %t: %s", $realtime, message);
  endtask

  task automatic load_stream(input string path);
    int file, kind, value[13];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "tb_link: cannot open %s", path);
    while ($fscanf(file, "%h", kind) == 1) begin
      if (kind == 1) begin
        for (int f = 0; f < 13; f++)
          if ($fscanf(file, "%h", value[f]) != 1) $fatal(1, "tb_link: short sample line");
        if (samples == MAX_SAMPLES) $fatal(1, "tb_link: stream too long");
        frame_word[samples] = value[0];
        for (int k = 0; k < 8; k++) data_word[samples][k] = value[1 + k];
        expect_locked[samples] = value[9][0];
        expect_crc[samples]    = value[10][0];
        expect_mark[samples]   = value[11][0];
        expect_start[samples]  = value[12][0];
        samples++;
      end else if (kind == 2) begin
        if ($fscanf(file, "%h %h", event_kind[events], event_value[events]) != 2)
          $fatal(1, "tb_link: short event line");
        event_at[events] = samples;
        events++;
      end else begin
        $fatal(1, "tb_link: unknown line kind %0d", kind);
      end
    end
    $fclose(file);
  endtask

  // ===========================================================================
  // Serializer: clock, data lanes and events
  // ===========================================================================

  // Each lane bit is launched a quarter of the edge-clock period before the
  // edge that captures it, so both edges sample mid-bit.
  bit  checks_on = 1'b1, checks_done = 1'b0, fill_expected = 1'b0, finished = 1'b0;
  bit  window_open = 1'b0;
  int  target_arrival = -1, last_arrival = -1, idle_bits = 0;
  int  window_crc = 0;
  int  fill_seen = 0, stop_count = 0;

  function automatic logic lane_bit(input int lane, input int position);
    int shifted, index;
    shifted = lane == 8 ? position : position - trail(lane);
    if (shifted < 0) return 1'b0;
    index = shifted / 32;
    if (index >= samples) return 1'b0;
    return lane == 8 ? frame_word[index][31 - shifted % 32] : data_word[index][lane][31 - shifted % 32];
  endfunction

  int link_resets = 0;

  task automatic pulse_link_reset();
    link_resets++;
    fork
      begin
        tb_link_reset = 1'b1;
        #(5 * CORE_PERIOD);
        tb_link_reset = 1'b0;
      end
    join_none
  endtask

  task automatic apply_events(input int sample, inout int next_event);
    while (next_event < events && event_at[next_event] == sample) begin
      int value;
      value = event_value[next_event];
      case (event_kind[next_event])
        1: begin
          close_window();
          cut_in_flight(sample);
          pulse_link_reset();
          // Idle bits move the arrival by whole link cycles towards the
          // target, or towards an arrival phase not yet seen with this R
          for (int a = 0; a < 4; a++)
            if (target_arrival >= 0 && covered[release_point][target_arrival])
              target_arrival = (target_arrival + 1) % 4;
          if (target_arrival >= 0 && last_arrival >= 0)
            idle_bits = 64 + 4 * ((target_arrival - last_arrival + 4) % 4);
          else
            idle_bits = 64;
          pause = ((link_resets * 1371) % 8136) / 1000.0;
        end
        2: release_point = value[1:0];
        3: target_arrival = value;
        4: begin
          close_window();
          cut_in_flight(sample);
          awaiting_release = 1'b1;
          stop_clock(value);
        end
        5: half_bit = value / 1000.0;
        6: frame_length = value[15:0];
        7: begin
          checks_on = value[0];
          if (checks_on) awaiting_release = 1'b1;
        end
        8: begin
          if (!value[0] && fill_expected && fill_seen == 0)
            fail("no fill fault with the link clock 2 % slow");
          fill_expected = value[0];
        end
        9: begin
          checked_samples = sample - 6;
          fork
            begin
              #(40 * CORE_PERIOD);
              close_window();
              checks_on   = 1'b0;
              checks_done = 1'b1;
            end
          join_none
        end
        default: $fatal(1, "tb_link: unknown event %0d", event_kind[next_event]);
      endcase
      next_event++;
    end
  endtask

  int supervisor_requests = 0;
  always @(posedge link_reset_request) supervisor_requests++;

  task automatic stop_clock(input int nanoseconds);
    int requests_before;
    stop_count++;
    requests_before = supervisor_requests;
    #(nanoseconds * 1.0);
    if (supervisor_requests == requests_before)
      fail("link supervisor did not request a reset while the clock was stopped");
    if (locked) fail("receiver still locked with its clock stopped");
  endtask

  // Samples still in flight when the link is reset or stops never come out
  task automatic cut_in_flight(input int sample);
    for (int n = sample - 6; n < sample; n++)
      if (n >= 0) expect_locked[n] = 1'b0;
  endtask

  task automatic send_bit(input int position, input bit idle);
    bb_frame = idle ? 1'b0 : lane_bit(8, position);
    for (int k = 0; k < 8; k++) bb_data[k] = idle ? 1'b0 : lane_bit(k, position);
    #(half_bit / 2.0);
    link_eclk = ~link_eclk;
    #(half_bit / 2.0);
  endtask

  initial begin : serializer
    int next_event, position;
    string path;
    if (!$value$plusargs("stream=%s", path)) $fatal(1, "tb_link: +stream= missing");
    load_stream(path);
    $display("tb_link: %0d samples, %0d events", samples, events);

    repeat (10) @(negedge clk_core);
    core_rst = 1'b0;

    next_event = 0;
    for (position = -LEAD_BITS; position < 32 * samples + MAX_TRAIL; position++) begin
      if (position >= 0 && position % 32 == 0) begin
        apply_events(position / 32, next_event);
        #(pause);
        pause = 0.0;
        while (idle_bits > 0) begin
          send_bit(0, 1'b1);
          idle_bits--;
        end
      end
      send_bit(position, 1'b0);
      if (position >= MAX_TRAIL && (position - MAX_TRAIL) % 32 == 31)
        end_time[(position - MAX_TRAIL) / 32] = $realtime;
    end
    close_window();
    finished = 1'b1;
  end

  // ===========================================================================
  // Receiver checks in clk_link
  // ===========================================================================

  bit     was_locked = 1'b0, training_seen = 1'b0;
  int     lock_sample = -1, last_word = -1, crc_at_open = 0;
  real    last_valid_time = 0.0;
  int     crc_flips = 0, mark_flips = 0, word_flips = 0, words = 0, flips_since_word = 0, flips_at_word = 0;
  int     locks = 0, input_latency_max = 0;
  logic   crc_last = 1'b0, mark_last = 1'b0, word_last = 1'b0;
  int     crc_pending[$], mark_pending[$];

  task automatic close_window();
    if (window_open) begin
      if (crc_pending.size() != 0) fail($sformatf("%0d CRC errors not signalled", crc_pending.size()));
      if (mark_pending.size() != 0) fail($sformatf("%0d mark faults not signalled", mark_pending.size()));
      if (int'(crc_error_count) - crc_at_open != window_crc)
        fail($sformatf("CRC_ERRORS moved by %0d, %0d errors sent", int'(crc_error_count) - crc_at_open,
                       window_crc));
    end
    crc_pending.delete();
    mark_pending.delete();
    window_open = 1'b0;
  endtask

  always @(posedge clk_link) if (!checks_done) begin
    // Toggle outputs
    if (word_toggle !== word_last) begin
      word_flips++;
      flips_since_word++;
    end
    word_last <= word_toggle;

    if (crc_toggle !== crc_last) begin
      crc_flips++;
      if (window_open) begin
        if (crc_pending.size() == 0) fail("CRC toggle with no CRC error sent");
        else begin
          int n;
          real delay;
          n = crc_pending.pop_front();
          delay = ($realtime - end_time[n]) / CORE_PERIOD;
          if (delay > INPUT_BUDGET)
            fail($sformatf("CRC error of sample %0d signalled %.1f core cycles after its last bit",
                           n, delay));
        end
      end
    end
    crc_last <= crc_toggle;

    if (mark_toggle !== mark_last) begin
      mark_flips++;
      if (window_open) begin
        if (mark_pending.size() == 0) fail("mark toggle with no mark fault sent");
        else void'(mark_pending.pop_front());
      end
    end
    mark_last <= mark_toggle;

    if (training) training_seen = 1'b1;

    // Words
    if (word_valid) begin
      words++;
      flips_at_word    = flips_since_word;
      flips_since_word = 0;
      if (locked) begin
        int n;
        n = int'(word_data[0][31:16]);
        if (n >= samples || !expect_locked[n] || seen_locked[n]) begin
          fail($sformatf("locked word %0d not expected locked by the model", n));
        end else begin
          seen_locked[n] = 1'b1;
          valid_time[n]  = $realtime;
          for (int k = 0; k < 8; k++)
            if (word_data[k] !== data_word[n][k])
              fail($sformatf("sample %0d lane %0d: %h, sent %h", n, k, word_data[k], data_word[n][k]));
          if (word_frame_start !== expect_start[n])
            fail($sformatf("sample %0d frame start %b, expected %b", n, word_frame_start, expect_start[n]));
          if (word_training || training)
            fail($sformatf("sample %0d flagged as training", n));
          if (was_locked && n == last_word + 1 && flips_at_word != 1)
            fail($sformatf("%0d word toggles between samples %0d and %0d", flips_at_word, last_word, n));
          if (was_locked && n == last_word + 1
              && (($realtime - last_valid_time) - 32.0 * half_bit > 2.0 * half_bit
                  || ($realtime - last_valid_time) - 32.0 * half_bit < -2.0 * half_bit))
            fail($sformatf("sample %0d came %.1f ns after the one before", n, $realtime - last_valid_time));
          if (($realtime - end_time[n]) / CORE_PERIOD > input_latency_max)
            input_latency_max = int'(($realtime - end_time[n]) / CORE_PERIOD + 0.999);
          if (!was_locked) begin
            // A new lock: lane offsets, training and the window for error counts
            locks++;
            lock_sample = n;
            awaiting_release = 1'b1;
            latency_faults_since_lock = 0;
            for (int k = 0; k < 8; k++)
              if (lane_offset[k] !== 5'(expected_offset(k)))
                fail($sformatf("lane %0d offset %0d, expected %0d", k, lane_offset[k], expected_offset(k)));
            if (!training_seen) fail($sformatf("training never flagged before the lock at sample %0d", n));
            if (!window_open) begin
              if (crc_error_count !== 16'd0)
                fail($sformatf("CRC_ERRORS %0d at the first lock after a reset", crc_error_count));
              window_open = 1'b1;
              crc_at_open = int'(crc_error_count);
              window_crc  = 0;
            end
          end
          last_word = n;
          last_valid_time = $realtime;
        end
      end
      was_locked = locked;
    end
    if (!locked) was_locked = 1'b0;
    if (link_rst) training_seen = 1'b0;
  end

  // Faults of a sample are due once the sample has been sent in full
  int fault_cursor = 0;
  always @(posedge clk_link) begin
    while (fault_cursor < samples && end_time[fault_cursor] != 0.0 && end_time[fault_cursor] < $realtime) begin
      if (window_open && expect_crc[fault_cursor]) begin
        crc_pending.push_back(fault_cursor);
        window_crc++;
      end
      if (window_open && expect_mark[fault_cursor]) mark_pending.push_back(fault_cursor);
      fault_cursor++;
    end
  end

  always @(negedge link_rst) if (!checks_done) begin
    #1;
    if (crc_error_count !== 16'd0) fail($sformatf("CRC_ERRORS %0d after a link reset", crc_error_count));
  end

  // ===========================================================================
  // Elastic buffer checks in clk_core
  // ===========================================================================

  bit     awaiting_release = 1'b0;
  int     latency_faults_since_lock = 0, releases = 0, later_releases = 0, stale_outputs = 0;
  int     last_out = -1, check_fault_in = -1, release_r, release_a;
  longint core_edge = 0, last_out_edge = 0;
  int     phase_offset = -1, slack_min = 1 << 30, slack_max = -(1 << 30);
  bit     covered [4][4];

  // Input slot (core cycle modulo eight) of the first release without a
  // wait of 0 since R was last changed
  int     slot_r = -1, reference_slot = -1, release_slot, slot_faults = 0;

  function automatic int modulo4(input int value);
    return ((value % 4) + 4) % 4;
  endfunction

  always @(posedge clk_core) begin
    core_edge = longint'($floor($realtime / CORE_PERIOD + 0.25));
    if (latency_fault) latency_faults_since_lock++;
    if (fill_fault) begin
      if (fill_expected) fill_seen++;
      else if (checks_on && locked && !awaiting_release) fail("fill fault in steady state");
    end

    if (check_fault_in >= 0) begin
      if (check_fault_in == 0) begin
        bit expected, wait_zero;
        wait_zero = modulo4(release_r - release_a - FILL_MIN) == 0;
        if (slot_r != release_r) begin
          slot_r         = release_r;
          reference_slot = -1;
        end
        expected = wait_zero || (reference_slot >= 0 && release_slot != reference_slot);
        if (reference_slot >= 0 && release_slot != reference_slot) slot_faults++;
        if (reference_slot < 0 && !wait_zero) reference_slot = release_slot;
        if ((latency_faults_since_lock > 0) != expected)
          fail($sformatf("latency fault %0d for R %0d, A %0d, input slot %0d against %0d",
                         latency_faults_since_lock > 0, release_r, release_a, release_slot, reference_slot));
      end
      check_fault_in--;
    end

    if (out_valid && checks_on) begin
      int n;
      n = int'(out_data[0][31:16]);
      if (awaiting_release) begin
        // The first word read after a lock must be a frame mark written
        // since the lock; the lock word itself or a later one.
        if (n >= lock_sample && n < samples && expect_start[n] && seen_locked[n]) begin
          int slack;
          awaiting_release = 1'b0;
          releases++;
          if (n != lock_sample) later_releases++;
          release_r = release_point;
          release_a = arrival_phase;
          release_slot = int'(core_edge % 8);
          last_arrival = arrival_phase;
          covered[release_r][release_a] = 1'b1;
          check_fault_in = 8;

          // Release on the stored point: fixed grid phase against R, and a
          // fixed delay from the arrival that A reports
          if (phase_offset < 0) phase_offset = modulo4(grid_phase - release_r);
          else if (modulo4(grid_phase - release_r) != phase_offset)
            fail($sformatf("release at grid phase %0d for R %0d", grid_phase, release_r));
          slack = int'(core_edge - longint'($ceil(valid_time[n] / CORE_PERIOD - 0.5)))
                  - modulo4(release_r - release_a - FILL_MIN);
          if (slack < slack_min) slack_min = slack;
          if (slack > slack_max) slack_max = slack;
        end else begin
          stale_outputs++;
          n = -1;
        end
      end else if (n != last_out + 1 || core_edge - last_out_edge != 8) begin
        fail($sformatf("buffer output sample %0d after %0d, %0d cycles apart", n, last_out,
                       core_edge - last_out_edge));
      end
      if (n >= 0) begin
        if (n >= samples) fail($sformatf("buffer output sample %0d was never sent", n));
        else begin
          for (int k = 0; k < 8; k++)
            if (out_data[k] !== data_word[n][k])
              fail($sformatf("buffer sample %0d lane %0d: %h, sent %h", n, k, out_data[k], data_word[n][k]));
          if (out_frame_start !== expect_start[n])
            fail($sformatf("buffer sample %0d frame start %b", n, out_frame_start));
        end
        last_out = n;
        last_out_edge = core_edge;
      end
    end
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  initial begin
    wait (finished);
    repeat (40) @(posedge clk_core);

    for (int n = 0; n < samples && n < checked_samples; n++)
      if (expect_locked[n] && !seen_locked[n]) fail($sformatf("sample %0d never came out locked", n));
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 4; a++)
        if (!covered[r][a]) fail($sformatf("no release with R %0d and A %0d", r, a));
    if (slack_max - slack_min > 1)
      fail($sformatf("release delay after arrival spans %0d to %0d cycles", slack_min, slack_max));
    if (slack_min < FILL_MIN)
      fail($sformatf("release %0d cycles after the arrival, FILL_MIN is %0d", slack_min, FILL_MIN));
    if (input_latency_max > INPUT_BUDGET)
      fail($sformatf("words leave the receiver up to %0d core cycles after their last bit",
                     input_latency_max));
    if (stop_count != 1) fail("the clock stop was not run");

    $display("tb_link: %0d locks, %0d releases (%0d on a frame mark after the lock word), %0d outputs before a release",
             locks, releases, later_releases, stale_outputs);
    $display("tb_link: %0d CRC toggles, %0d mark toggles, %0d supervisor requests", crc_flips, mark_flips,
             supervisor_requests);
    $display("tb_link: input latency at most %0d core cycles, release %0d to %0d cycles after the lock word",
             input_latency_max, slack_min, slack_max);
    $display("tb_link: fill faults %0d while expected, %0d releases in another input slot", fill_seen,
             slot_faults);
    if (errors != 0) $fatal(1, "tb_link: FAIL, %0d mismatches", errors);
    $display("tb_link: PASS");
    $finish;
  end

  initial begin
    #(20ms);
    $fatal(1, "tb_link: FAIL, time-out");
  end

endmodule
