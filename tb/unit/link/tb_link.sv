// ===========================================================================
// tb_link.sv -- link receiver, elastic buffer and supervisor testbench
// ===========================================================================

module tb_link;

  timeunit 1ns;
  timeprecision 1ps;

  // Both clocks are 122.88 MHz rounded to the picosecond. The core clock
  // wanders by 2 ps per cycle, turning every WANDER_CYCLES, about 4 ns peak
  localparam realtime EDGE_HALF     = 2.035;
  localparam realtime CORE_HALF     = 4.070;
  localparam realtime CORE_SKEW     = 2.7;
  localparam realtime WANDER_STEP   = 0.001;
  localparam int      WANDER_CYCLES = 2000;
  localparam realtime STOP_TIME     = 3000.0;
  localparam int      TIMEOUT_US    = 400;

  // ===========================================================================
  // Settings
  // ===========================================================================

  string           directory;
  int              release_setting;
  int              settings_file;
  int              frame_length_setting;
  logic [8:0][6:0] lane_delay;
  logic [8:0][6:0] lane_delay_new;
  logic [15:0]     frame_length;
  logic [1:0]      release_point;

  initial begin
    if (!$value$plusargs("dir=%s", directory))
      $fatal(1, "tb_link: +dir= is required");
    if (!$value$plusargs("release=%d", release_setting))
      release_setting = 1;
    settings_file = $fopen({directory, "/settings.txt"}, "r");
    if (settings_file == 0)
      $fatal(1, "tb_link: no settings.txt in %s", directory);
    if ($fscanf(settings_file, "%d", frame_length_setting) != 1)
      $fatal(1, "tb_link: bad settings.txt");
    for (int k = 0; k < 18; k++) begin
      int value;
      if ($fscanf(settings_file, "%d", value) != 1)
        $fatal(1, "tb_link: bad settings.txt");
      if (k < 9)
        lane_delay[k] = 7'(value);
      else
        lane_delay_new[k - 9] = 7'(value);
    end
    $fclose(settings_file);
    frame_length  = 16'(frame_length_setting);
    release_point = 2'(release_setting);
  end

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  realtime core_trim = 0.0;
  logic edge_clock = 1'b0;
  logic edge_running = 1'b1;
  logic link_eclk;
  logic clk_link;
  logic clk_core = 1'b0;
  logic board_reset = 1'b1;
  logic host_link_reset = 1'b0;
  logic host_core_reset = 1'b0;
  logic link_reset_request;
  logic link_rst;
  logic core_rst;

  always #(EDGE_HALF) edge_clock = edge_running ? ~edge_clock : edge_clock;

  initial begin
    realtime wander;
    wander = WANDER_STEP;
    #(CORE_SKEW);
    forever
      for (int cycle = 0; cycle < WANDER_CYCLES; cycle++) begin
        #(CORE_HALF + wander + core_trim) clk_core = 1'b1;
        #(CORE_HALF + wander + core_trim) clk_core = 1'b0;
        if (cycle == WANDER_CYCLES - 1)
          wander = -wander;
      end
  end

  assign link_eclk = edge_clock;

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (link_eclk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link)
  );

  reset_synchronizer link_reset_sync (
    .clk          (clk_link),
    .reset_source (board_reset || host_link_reset || link_reset_request),
    .rst          (link_rst)
  );

  reset_synchronizer core_reset_sync (
    .clk          (clk_core),
    .reset_source (board_reset || host_core_reset),
    .rst          (core_rst)
  );

  // ===========================================================================
  // Serial lanes
  // ===========================================================================
  // One bit per ECLK edge, changing half a bit after the edge, so the
  // forwarded clock is centred in the eye before the input delays

  logic [8:0] lanes = '0;
  int         bit_count;
  int         second_start;

  task automatic play(input string name);
    int   file;
    logic [8:0] value;
    file = $fopen({directory, "/", name}, "r");
    if (file == 0)
      $fatal(1, "tb_link: cannot open %s", name);
    while ($fscanf(file, "%h", value) == 1) begin
      @(link_eclk);
      #(EDGE_HALF / 2.0);
      lanes = value;
      bit_count++;
    end
    $fclose(file);
  endtask

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic             word_valid;
  logic [7:0][31:0] word_data;
  logic             word_frame_start;
  logic             word_error;
  logic             word_training;
  logic             locked;
  logic             training;
  logic             word_toggle;
  logic             crc_toggle;
  logic             mark_toggle;
  logic [15:0]      crc_error_count;
  logic [8:0][4:0]  lane_offset;

  link_receiver receiver (
    .link_eclk        (link_eclk),
    .clk_link         (clk_link),
    .rst              (link_rst),
    .gearbox_rst      (1'b0),
    .bb_frame         (lanes[8]),
    .bb_data          (lanes[7:0]),
    .lane_delay       (lane_delay),
    .frame_length     (frame_length),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_frame_start (word_frame_start),
    .word_error       (word_error),
    .word_training    (word_training),
    .locked           (locked),
    .training         (training),
    .word_toggle      (word_toggle),
    .crc_toggle       (crc_toggle),
    .mark_toggle      (mark_toggle),
    .crc_error_count  (crc_error_count),
    .lane_offset      (lane_offset)
  );

  logic [1:0]       grid_phase;
  logic             out_valid;
  logic             out_frame_start;
  logic             out_error;
  logic [7:0][31:0] out_data;
  logic             running;
  logic [1:0]       arrival_phase;
  logic             latency_fault;
  logic             fill_fault;

  always_ff @(posedge clk_core)
    if (core_rst)
      grid_phase <= '0;
    else
      grid_phase <= grid_phase + 2'd1;

  elastic_buffer buffer (
    .clk_link         (clk_link),
    .link_rst         (link_rst),
    .word_valid       (word_valid),
    .word_frame_start (word_frame_start),
    .word_error       (word_error),
    .locked           (locked),
    .word_data        (word_data),
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .clock_rst        (core_rst),
    .marker_rise      (grid_phase == 2'd3),
    .release_point    (release_point),
    .out_valid        (out_valid),
    .out_frame_start  (out_frame_start),
    .out_error        (out_error),
    .out_data         (out_data),
    .running          (running),
    .arrival_phase    (arrival_phase),
    .latency_fault    (latency_fault),
    .fill_fault       (fill_fault)
  );

  logic [1:0] toggle_core;

  always_ff @(posedge clk_core)
    toggle_core <= {toggle_core[0], word_toggle};

  link_supervisor supervisor (
    .clk                (clk_core),
    .rst                (core_rst),
    .word_toggle_synced (toggle_core[1]),
    .link_resetting     (link_rst),
    .link_reset_request (link_reset_request)
  );

  // ===========================================================================
  // Monitors
  // ===========================================================================

  int  log_file;
  int  core_cycle;
  int  crc_toggles;
  int  mark_toggles;
  int  lock_rises;
  int  training_rises;
  int  fill_faults;
  int  latency_faults;
  int  releases;
  int  release_errors;
  int  supervisor_resets;
  int  arrival_cycle;
  int  arrival_grid;
  int  last_word_bit;
  int  latency_min;
  int  latency_max;
  logic crc_last;
  logic mark_last;
  logic locked_last;
  logic training_last;
  logic request_last;
  logic [2:0] state_last;

  initial begin
    log_file    = $fopen({directory, "/words.log"}, "w");
    latency_min = 1 << 30;
    latency_max = 0;
  end

  // Link side
  always @(posedge clk_link) begin
    if (locked && !locked_last && !link_rst)
      $fwrite(log_file, "K\n");
    if (word_valid) begin
      $fwrite(log_file, "W %0d %0d", word_frame_start, word_error);
      for (int k = 0; k < 8; k++)
        $fwrite(log_file, " %08x", word_data[k]);
      $fwrite(log_file, "\n");
    end
    if (!link_rst) begin
      if (crc_toggle !== crc_last)
        crc_toggles++;
      if (mark_toggle !== mark_last)
        mark_toggles++;
      if (locked && !locked_last)
        lock_rises++;
      if (training && !training_last)
        training_rises++;
    end
    training_last = training;
    crc_last    = crc_toggle;
    mark_last   = mark_toggle;
    locked_last = locked;
  end

  // Core side, with the release rule checked against its own arrival cycle
  always @(posedge clk_core) begin
    core_cycle++;
    if (out_valid) begin
      $fwrite(log_file, "B %0d %0d %0d", core_cycle, out_frame_start, out_error);
      for (int k = 0; k < 8; k++)
        $fwrite(log_file, " %08x", out_data[k]);
      $fwrite(log_file, "\n");
    end
    if (fill_fault)
      fill_faults++;
    if (latency_fault)
      latency_faults++;
    if (link_reset_request && !request_last)
      supervisor_resets++;
    request_last = link_reset_request;

    if (buffer.state == 3'd3 && state_last != 3'd3) begin
      int release_wait;
      arrival_cycle = core_cycle - 1;
      arrival_grid  = 32'(grid_phase) - 1;
      release_wait  = (32'(release_point) - (arrival_grid & 3) - dpd_pkg::FILL_MIN) & 3;
      $display("tb_link: arrival at %0t phase %0d", $realtime, arrival_grid & 3);
      if (latency_fault !== (release_wait == 0)) begin
        release_errors++;
        $display("tb_link: latency_fault %b at arrival phase %0d", latency_fault, arrival_grid & 3);
      end
    end

    if (buffer.state == 3'd4 && state_last == 3'd3) begin
      int expected_wait;
      expected_wait = (32'(release_point) - (arrival_grid & 3) - dpd_pkg::FILL_MIN) & 3;
      releases++;
      if (core_cycle - 1 - arrival_cycle != dpd_pkg::FILL_MIN + expected_wait
          || arrival_phase != 2'(arrival_grid)) begin
        release_errors++;
        $display("tb_link: release %0d cycles after arrival at phase %0d, expected %0d",
                 core_cycle - 1 - arrival_cycle, arrival_grid & 3,
                 dpd_pkg::FILL_MIN + expected_wait);
      end
      $fwrite(log_file, "R %0d %0d\n", arrival_phase, core_cycle - 1 - arrival_cycle);
    end
    state_last = buffer.state;
  end

  // Control outputs known once each reset has ended, which only a four-state
  // simulator can see
  always @(posedge clk_link)
    if (!link_rst && (^{word_valid, word_frame_start, word_error, word_training, locked, training,
                        word_toggle, crc_toggle, mark_toggle, crc_error_count, lane_offset} === 1'bx))
      $fatal(1, "tb_link: unknown link control output at %0t", $realtime);

  always @(posedge clk_core)
    if (!core_rst && (^{out_valid, out_frame_start, out_error, running, arrival_phase,
                        latency_fault, fill_fault, link_reset_request} === 1'bx))
      $fatal(1, "tb_link: unknown core control output at %0t", $realtime);

  // Bits played when the first word leaves, for the pin to word latency
  int bits_at_valid;
  always @(posedge clk_link)
    if (word_valid && word_frame_start && bits_at_valid == 0)
      bits_at_valid = bit_count;

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic log_taps;
    $fwrite(log_file, "T %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
            receiver.lane[0].delay.tap, receiver.lane[1].delay.tap,
            receiver.lane[2].delay.tap, receiver.lane[3].delay.tap,
            receiver.lane[4].delay.tap, receiver.lane[5].delay.tap,
            receiver.lane[6].delay.tap, receiver.lane[7].delay.tap,
            receiver.lane[8].delay.tap);
  endtask

  initial begin
    wait (directory.len() > 0);
    #100.0;
    board_reset = 1'b0;

    // New input delays halfway through training, then a core reset alone in
    // the frame after the mark fault relock, so the buffer restarts on the
    // next frame start
    fork
      play("bits_first.txt");
      begin
        wait (bit_count >= 32 * 20);
        log_taps();
        lane_delay = lane_delay_new;
        wait (bit_count >= 32 * (40 + 12 * 64 + 20));
        host_core_reset = 1'b1;
        #(50.0);
        host_core_reset = 1'b0;
      end
    join
    repeat (16) @(posedge clk_link);
    log_taps();

    // Forwarded clock stops and returns
    edge_running = 1'b0;
    #(STOP_TIME);
    if (locked !== 1'b0)
      $fatal(1, "tb_link: still locked with the forwarded clock stopped");
    edge_running = 1'b1;

    // Link reset alone, mid-frame, without training afterwards. After the
    // relock the core clock runs 5 % fast for 240 cycles, which takes the
    // read past the write, and the buffer restarts on the next frame start.
    second_start = bit_count;
    fork
      play("bits_second.txt");
      begin
        wait (bit_count >= second_start + 32 * (24 + 3 * 64 + 10));
        host_link_reset = 1'b1;
        #(50.0);
        host_link_reset = 1'b0;
        wait (bit_count >= second_start + 32 * (24 + 5 * 64 + 8));
        core_trim = -0.2;
        repeat (240) @(posedge clk_core);
        core_trim = 0.0;
      end
    join
    repeat (64) @(posedge clk_link);

    // Results
    $fwrite(log_file, "C crc_toggles %0d\n", crc_toggles);
    $fwrite(log_file, "C mark_toggles %0d\n", mark_toggles);
    $fwrite(log_file, "C crc_error_count %0d\n", crc_error_count);
    $fwrite(log_file, "C lock_rises %0d\n", lock_rises);
    $fwrite(log_file, "C training_rises %0d\n", training_rises);
    $fwrite(log_file, "C fill_faults %0d\n", fill_faults);
    $fwrite(log_file, "C latency_faults %0d\n", latency_faults);
    $fwrite(log_file, "C releases %0d\n", releases);
    $fwrite(log_file, "C release_errors %0d\n", release_errors);
    $fwrite(log_file, "C supervisor_resets %0d\n", supervisor_resets);
    $fwrite(log_file, "L %0d\n", bits_at_valid);
    for (int k = 0; k < 9; k++) begin
      $fwrite(log_file, "O %0d %0d\n", k, lane_offset[k]);
    end
    log_taps();
    $fclose(log_file);
    $display("tb_link: done at %0t", $realtime);
    $finish;
  end

  initial begin
    #(TIMEOUT_US * 1000.0);
    $fatal(1, "tb_link: time-out");
  end

endmodule
