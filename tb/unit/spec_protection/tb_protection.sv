// ===========================================================================
// tb_protection.sv -- power monitors and PA protection from the registers
// ===========================================================================

module tb_protection;

  timeunit 1ns;
  timeprecision 1ps;

  import control_pkg::*;

  localparam real CORE_HALF     = 1000.0 / 122.88 / 2.0;
  localparam real BUS_HALF      = 4.0;
  localparam int  ALARM_CYCLES  = 16;
  localparam int  ALARM_LIMIT   = 2 + 16 + 2;
  localparam real SPEC_LIMIT_NS = 1000.0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core = 1'b0, clk_bus = 1'b0;
  initial forever #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #(1.7);
    forever #(BUS_HALF) clk_bus = ~clk_bus;
  end

  logic board_rst_bus = 1'b1, board_rst_core = 1'b1, bus_rst = 1'b1, core_rst = 1'b1;

  // ===========================================================================
  // Transmitted words, as the lane packing loads them after the mute
  // ===========================================================================

  logic [7:0][31:0] tx_word = '0;
  logic             tx_word_load = 1'b0, tx_frame_start = 1'b0;
  logic [7:0]       antenna_mute, pa_en, pa_alarm_n = 8'hFF;
  logic [7:0]       pa_enable = 8'h00;
  logic [1:0]       grid = 2'd0;

  // The lane packing loads at grid phase 0, so the load flag is high in
  // phase 1
  logic [1:0]       grid_phase;
  assign grid_phase = grid + 2'd1;
  longint           sample_number = 0;
  int               frame_length = 128;
  longint           frame_position = 0;

  // Stimulus: each antenna's next word before the mute, set by the case.
  // A case may also place a strong word at chosen positions of every frame.
  logic [7:0][31:0] next_word = '0;
  bit               random_words = 1'b1;
  int               strong_antenna = -1;
  logic [127:0]     strong_positions = '0;
  localparam logic [31:0] STRONG_WORD = {16'd1500, 16'd500};

  function automatic logic [31:0] random_word(int antenna);
    logic [15:0] i, q;
    case ($urandom_range(0, 15))
      0:       begin i = 16'h8000; q = 16'h8000; end
      1:       begin i = 16'h7FFF; q = 16'h8000; end
      2:       begin i = 16'h0000; q = 16'h0000; end
      default: begin i = 16'($urandom); q = 16'($urandom); end
    endcase
    if (antenna == 7 && $urandom_range(0, 3) != 0) begin
      i = i >>> 4;
      q = q >>> 4;
    end
    return {i, q};
  endfunction

  always @(posedge clk_core) begin
    grid <= grid + 2'd1;
    tx_word_load <= grid == 2'd3 && !core_rst;
    if (grid == 2'd3 && !core_rst) begin
      for (int k = 0; k < 8; k++)
        tx_word[k] <= antenna_mute[k] ? 32'h0 :
                      k == strong_antenna && strong_positions[frame_position] ? STRONG_WORD :
                      random_words ? random_word(k) : next_word[k];
      tx_frame_start <= frame_position == 0;
      frame_position <= (frame_position + 1) % frame_length;
      sample_number <= sample_number + 1;
    end
  end

  // ===========================================================================
  // Units under test
  // ===========================================================================

  logic             unit_write = 1'b0, read_request = 1'b0;
  logic [23:0]      unit_write_address = '0, read_address = '0;
  logic [31:0]      unit_write_data = '0, register_data;
  logic             read_error, refused, timeout;
  logic             capture_ended = 1'b0, irq_n, overpower_event;

  logic [7:0]       overpower;
  logic             results_load;
  logic [7:0][31:0] mean_power, peak_power;
  logic [15:0]      window_count;
  logic             settings_valid;
  logic [4:0]       settings_window;
  logic [31:0]      settings_threshold;
  logic             clear_valid;
  logic [7:0]       clear_mask;
  logic             protection_event;
  logic [7:0]       latched, overpower_cause, alarm_cause;

  power_monitor monitor (
    .clk_core           (clk_core),
    .core_rst           (core_rst),
    .core_board_rst     (board_rst_core),
    .tx_word            (tx_word),
    .tx_word_load       (tx_word_load),
    .tx_frame_start     (tx_frame_start),
    .settings_valid     (settings_valid),
    .settings_window    (settings_window),
    .settings_threshold (settings_threshold),
    .overpower          (overpower),
    .results_load       (results_load),
    .mean_power         (mean_power),
    .peak_power         (peak_power),
    .window_count       (window_count)
  );

  pa_protection protection (
    .clk_core         (clk_core),
    .core_board_rst   (board_rst_core),
    .pa_alarm_n       (pa_alarm_n),
    .pa_enable        (pa_enable),
    .overpower        (overpower),
    .clear_valid      (clear_valid),
    .clear_mask       (clear_mask),
    .antenna_mute     (antenna_mute),
    .pa_en            (pa_en),
    .protection_event (protection_event),
    .latched          (latched),
    .overpower_cause  (overpower_cause),
    .alarm_cause      (alarm_cause)
  );

  protection_registers registers (
    .clk_bus            (clk_bus),
    .bus_rst            (bus_rst),
    .board_rst          (board_rst_bus),
    .unit_write         (unit_write),
    .unit_write_address (unit_write_address),
    .unit_write_data    (unit_write_data),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_data          (register_data),
    .read_error         (read_error),
    .refused            (refused),
    .timeout            (timeout),
    .capture_ended      (capture_ended),
    .irq_n              (irq_n),
    .overpower_event    (overpower_event),
    .clk_core           (clk_core),
    .core_rst           (core_rst),
    .results_load       (results_load),
    .mean_power         (mean_power),
    .peak_power         (peak_power),
    .window_count       (window_count),
    .settings_valid     (settings_valid),
    .settings_window    (settings_window),
    .settings_threshold (settings_threshold),
    .clear_valid        (clear_valid),
    .clear_mask         (clear_mask),
    .latched            (latched),
    .overpower_cause    (overpower_cause),
    .alarm_cause        (alarm_cause)
  );

  // ===========================================================================
  // Checking
  // ===========================================================================

  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 60) $display("tb_protection: MISMATCH at %.1f ns: %s", $realtime, message);
  endtask

  int event_pulses = 0, overpower_pulses = 0, timeout_pulses = 0;
  always @(posedge clk_core) event_pulses += int'(protection_event);
  always @(posedge clk_bus) begin
    overpower_pulses += int'(overpower_event);
    timeout_pulses   += int'(timeout);
  end

  task automatic register_write(logic [23:0] address, logic [31:0] data);
    @(posedge clk_bus);
    unit_write <= 1'b1;
    unit_write_address <= address;
    unit_write_data <= data;
    @(posedge clk_bus);
    unit_write <= 1'b0;
  endtask

  task automatic register_read(logic [23:0] address, output logic [31:0] data);
    @(posedge clk_bus);
    read_request <= 1'b1;
    read_address <= address;
    @(posedge clk_bus);
    read_request <= 1'b0;
    repeat (3) @(posedge clk_bus);
    data = register_data;
    if (read_error) fail($sformatf("read of %h returns the time-out status", address));
  endtask

  task automatic expect_register(logic [23:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // ===========================================================================
  // Power reference
  // ===========================================================================

  // Windows start at a frame start after the previous window has ended and
  // cover 2^W loaded words. Results are kept in the order they end.
  typedef struct {
    logic [31:0] mean [8];
    logic [31:0] peak [8];
  } result_t;

  result_t     reference [$];
  bit          corrupt_reference = 1'b0;
  int          window_shift = 14;
  bit          window_open = 1'b0;
  longint      window_fill;
  logic [63:0] window_sum [8];
  logic [31:0] window_peak [8];

  function automatic logic [31:0] power_of(logic [31:0] word);
    logic signed [15:0] i, q;
    i = word[31:16];
    q = word[15:0];
    return 32'(longint'(i) * longint'(i) + longint'(q) * longint'(q));
  endfunction

  always @(posedge clk_core) begin
    if (core_rst) begin
      window_open <= 1'b0;
    end else if (tx_word_load) begin
      if (!window_open && tx_frame_start) begin
        window_open = 1'b1;
        window_fill = 0;
        for (int k = 0; k < 8; k++) begin
          window_sum[k] = 0;
          window_peak[k] = 0;
        end
      end
      if (window_open) begin
        result_t result;
        for (int k = 0; k < 8; k++) begin
          window_sum[k] += 64'(power_of(tx_word[k]));
          if (power_of(tx_word[k]) > window_peak[k]) window_peak[k] = power_of(tx_word[k]);
        end
        window_fill++;
        if (window_fill == (longint'(1) << window_shift)) begin
          for (int k = 0; k < 8; k++) begin
            result.mean[k] = 32'(window_sum[k] >> window_shift);
            result.peak[k] = window_peak[k];
          end
          if (corrupt_reference) result.peak[3] = result.peak[3] + 1;
          reference.push_back(result);
          window_open = 1'b0;
        end
      end
    end
  end

  // Reads the results of window count and compares them with the
  // reference. The count is read before and after, so a read that spans a
  // new result is repeated.
  task automatic check_results(string what, int skip_windows = 0);
    logic [31:0] count_before, count_after, value;
    logic [31:0] mean [8];
    logic [31:0] peak [8];
    int          attempts = 0;
    do begin
      register_read(ADDRESS_POWER_COUNT, count_before);
      for (int k = 0; k < 8; k++) begin
        register_read(ADDRESS_POWER_MEAN + 24'(k), mean[k]);
        register_read(ADDRESS_POWER_PEAK + 24'(k), peak[k]);
      end
      register_read(ADDRESS_POWER_COUNT, count_after);
      attempts++;
    end while (count_before != count_after && attempts < 4);
    if (int'(count_after[15:0]) - skip_windows != reference.size())
      fail($sformatf("%s: POWER_COUNT %0d, reference has %0d windows", what, count_after[15:0],
                     reference.size() + skip_windows));
    if (reference.size() == 0) return;
    for (int k = 0; k < 8; k++)
      if (mean[k] !== reference[$].mean[k] || peak[k] !== reference[$].peak[k])
        fail($sformatf("%s: antenna %0d mean %0d peak %0d, reference %0d and %0d", what, k,
                       mean[k], peak[k], reference[$].mean[k], reference[$].peak[k]));
  endtask

  task automatic wait_windows(int count);
    int target = reference.size() + count;
    while (reference.size() < target) @(posedge clk_core);
    // Let the result cross into the bus domain
    repeat (60) @(posedge clk_bus);
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // A new window length is followed by a core reset, which abandons the
  // window in progress in the design and in the reference alike
  task automatic set_window(int shift, int frame);
    register_write(ADDRESS_POWER_CONTROL, 32'(shift));
    repeat (100) @(posedge clk_bus);
    @(posedge clk_core);
    core_rst <= 1'b1;
    repeat (20) @(posedge clk_core);
    window_shift = shift;
    frame_length = frame;
    frame_position = 0;
    core_rst <= 1'b0;
    reference.delete();
  endtask

  task automatic case_power();
    logic [31:0] value, count;

    expect_register(ADDRESS_POWER_CONTROL, 32'd14, "POWER_CONTROL after the board reset");
    expect_register(ADDRESS_POWER_MEAN, 32'd0, "mean before the first window");
    expect_register(ADDRESS_POWER_PEAK + 24'd7, 32'd0, "peak before the first window");

    // W = 8 with frames that let windows follow each other
    set_window(8, 128);
    register_read(ADDRESS_POWER_COUNT, count);
    for (int w = 0; w < 4; w++) begin
      wait_windows(1);
      check_results($sformatf("W 8, window %0d", w), int'(count[15:0]));
    end

    // W = 9 with frames of 96 samples, so windows start after a gap
    set_window(9, 96);
    register_read(ADDRESS_POWER_COUNT, count);
    for (int w = 0; w < 3; w++) begin
      wait_windows(1);
      check_results($sformatf("W 9, window %0d", w), int'(count[15:0]));
    end

    // A core reset in mid-window keeps the last results
    repeat (300) @(posedge clk_core);
    register_read(ADDRESS_POWER_MEAN + 24'd2, value);
    set_window(9, 96);
    repeat (40) @(posedge clk_bus);
    expect_register(ADDRESS_POWER_MEAN + 24'd2, value, "mean kept through a core reset");
    register_read(ADDRESS_POWER_COUNT, count);
    for (int w = 0; w < 2; w++) begin
      wait_windows(1);
      check_results($sformatf("W 9 after a core reset, window %0d", w), int'(count[15:0]));
    end

    // A muted antenna reads zero
    force antenna_mute[4] = 1'b1;
    wait_windows(2);
    check_results("antenna 4 muted", int'(count[15:0]));
    if (reference[$].mean[4] != 0 || reference[$].peak[4] != 0) fail("reference of a muted antenna not zero");
    release antenna_mute[4];

    // The reset value, W = 14
    set_window(14, 128);
    register_read(ADDRESS_POWER_COUNT, count);
    wait_windows(1);
    check_results("W 14", int'(count[15:0]));
  endtask

  // The time from a cause at the pin to pa_en low, in core cycles
  task automatic measure_to_pa_en(int antenna, output int cycles);
    cycles = 0;
    while (pa_en[antenna] && cycles < 1000) begin
      @(posedge clk_core);
      cycles++;
    end
  endtask

  // Other antennas keep their enable and their words
  logic [7:0] watched = 8'h00;
  always @(posedge clk_core)
    if (!board_rst_core && (antenna_mute & watched) != 8'h00)
      fail($sformatf("antenna_mute %b touches a watched antenna (%b)", antenna_mute, watched));
  always @(posedge clk_core)
    if (!board_rst_core && ((pa_en ^ pa_enable) & watched) != 8'h00)
      fail($sformatf("pa_en %b differs from PA_ENABLE %b on a watched antenna (%b)", pa_en, pa_enable, watched));

  task automatic case_alarm();
    int          cycles, events_before, timeouts_before;

    pa_enable <= 8'hFF;
    register_write(ADDRESS_IRQ_ENABLE, 32'h1);
    repeat (20) @(posedge clk_core);
    if (pa_en !== 8'hFF) fail($sformatf("pa_en %b with PA_ENABLE all ones", pa_en));
    watched = 8'hFF & ~8'h08;

    // 15 cycles are ignored, 16 set the latch
    @(posedge clk_core);
    pa_alarm_n[3] <= 1'b0;
    repeat (ALARM_CYCLES - 1) @(posedge clk_core);
    pa_alarm_n[3] <= 1'b1;
    repeat (40) @(posedge clk_core);
    if (latched[3] || !pa_en[3] || antenna_mute[3]) fail("a 15-cycle alarm set the latch");

    events_before = event_pulses;
    @(posedge clk_core);
    pa_alarm_n[3] <= 1'b0;
    measure_to_pa_en(3, cycles);
    $display("tb_protection: alarm to pa_en low in %0d core cycles (%.0f ns)", cycles, cycles * 2.0 * CORE_HALF);
    if (cycles > ALARM_LIMIT) fail($sformatf("alarm to pa_en took %0d core cycles, limit 20", cycles));
    repeat (4) @(posedge clk_core);
    if (!antenna_mute[3]) fail("antenna 3 not muted after its alarm");
    pa_alarm_n[3] <= 1'b1;
    repeat (8) @(posedge clk_core);
    if (event_pulses != events_before + 1) fail($sformatf("%0d protection events for one alarm", event_pulses - events_before));
    repeat (40) @(posedge clk_bus);
    expect_register(ADDRESS_PA_TRIP, 32'h0008_0008, "PA_TRIP after an alarm");
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after an alarm");
    if (irq_n !== 1'b0) fail("irq_n high with a latch set and IRQ_ENABLE bit 0");

    // Writes elsewhere with bit 3 set leave the latch alone
    register_write(ADDRESS_POWER_CONTROL, 32'd12);
    register_write(ADDRESS_IRQ_STATUS, 32'h8);
    register_write(ADDRESS_CAPTURE_CONFIG, 32'hFF);
    repeat (40) @(posedge clk_bus);
    expect_register(ADDRESS_PA_TRIP, 32'h0008_0008, "PA_TRIP after writes to other registers");

    // Soft resets of the core and the bus leave the latch set
    timeouts_before = timeout_pulses;
    core_rst <= 1'b1;
    repeat (30) @(posedge clk_core);
    core_rst <= 1'b0;
    @(posedge clk_bus);
    bus_rst <= 1'b1;
    repeat (10) @(posedge clk_bus);
    bus_rst <= 1'b0;
    repeat (40) @(posedge clk_bus);
    if (pa_en[3] || !antenna_mute[3]) fail("latch lost in a soft reset");
    expect_register(ADDRESS_PA_TRIP, 32'h0008_0008, "PA_TRIP after soft resets");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after a bus reset");

    // A bus reset that ends inside a core reset
    core_rst <= 1'b1;
    repeat (10) @(posedge clk_bus);
    bus_rst <= 1'b1;
    repeat (10) @(posedge clk_bus);
    bus_rst <= 1'b0;
    repeat (20) @(posedge clk_bus);
    @(posedge clk_core);
    core_rst <= 1'b0;
    repeat (40) @(posedge clk_bus);
    if (timeout_pulses != timeouts_before)
      fail($sformatf("%0d clear time-outs (FAULTS bit 8) from soft resets with no clear written",
                     timeout_pulses - timeouts_before));

    // A clear written during a core reset is dropped with one time-out
    core_rst <= 1'b1;
    repeat (10) @(posedge clk_bus);
    timeouts_before = timeout_pulses;
    register_write(ADDRESS_PA_TRIP, 32'h8);
    repeat (20) @(posedge clk_bus);
    @(posedge clk_core);
    core_rst <= 1'b0;
    repeat (40) @(posedge clk_bus);
    if (timeout_pulses != timeouts_before + 1)
      fail($sformatf("%0d time-outs for a clear written during a core reset, expected 1",
                     timeout_pulses - timeouts_before));
    expect_register(ADDRESS_PA_TRIP, 32'h0008_0008, "PA_TRIP after a clear dropped in a core reset");
    timeouts_before = timeout_pulses;

    // Clearing returns the antenna at the next sample; the others never moved
    register_write(ADDRESS_PA_TRIP, 32'h8);
    repeat (40) @(posedge clk_core);
    if (!pa_en[3] || antenna_mute[3] || latched[3]) fail("antenna 3 still protected after the clear");
    if (irq_n !== 1'b1) fail("irq_n low after the latch was cleared");
    expect_register(ADDRESS_PA_TRIP, 32'h0, "PA_TRIP after the clear");
    if (timeout_pulses != timeouts_before) fail("a clear with the core running timed out");

    // A clear while the alarm is still low sets the latch again
    watched = 8'hFF & ~8'h40;
    pa_alarm_n[6] <= 1'b0;
    repeat (60) @(posedge clk_core);
    register_write(ADDRESS_PA_TRIP, 32'h40);
    repeat (60) @(posedge clk_core);
    if (pa_en[6]) fail("latch not set again with the alarm still low");
    pa_alarm_n[6] <= 1'b1;
    repeat (10) @(posedge clk_core);
    register_write(ADDRESS_PA_TRIP, 32'h40);
    repeat (60) @(posedge clk_core);
    if (!pa_en[6]) fail("antenna 6 not enabled after its alarm ended and the clear");

    // The board reset clears the latches, PA_ENABLE goes with it
    watched = 8'h00;
    pa_alarm_n[1] <= 1'b0;
    repeat (60) @(posedge clk_core);
    pa_alarm_n[1] <= 1'b1;
    board_rst_core <= 1'b1;
    board_rst_bus <= 1'b1;
    pa_enable <= 8'h00;
    repeat (10) @(posedge clk_bus);
    board_rst_bus <= 1'b0;
    @(posedge clk_core);
    board_rst_core <= 1'b0;
    repeat (40) @(posedge clk_bus);
    expect_register(ADDRESS_PA_TRIP, 32'h0, "PA_TRIP after the board reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the board reset");
    if (pa_en !== 8'h00 || antenna_mute !== 8'h00) fail("pa_en or mute set after the board reset");
  endtask

  // Power 1,000,000 on every sample of a run, one sample one more: only a
  // block sum above 8 x threshold trips, wherever the blocks are aligned
  task automatic strong_run(int antenna, bit one_above, int length);
    random_words = 1'b0;
    for (int k = 0; k < 8; k++) next_word[k] = {16'd300, 16'd400};
    for (int n = 0; n < length; n++) begin
      @(posedge clk_core iff grid == 2'd2);
      next_word[antenna] = (one_above && n == length / 2) ? {16'd1000, 16'd1} : {16'd1000, 16'd0};
    end
    @(posedge clk_core iff grid == 2'd2);
    next_word[antenna] = {16'd300, 16'd400};
  endtask

  // Every antenna at one word for 100 samples against one threshold
  task automatic threshold_step(logic [31:0] threshold, logic [31:0] word, bit trips, string what);
    register_write(ADDRESS_PA_TRIP, 32'hFF);
    register_write(ADDRESS_OVERPOWER_THRESHOLD, threshold);
    repeat (100) @(posedge clk_bus);
    watched = trips ? 8'h00 : 8'hFF;
    random_words = 1'b0;
    for (int k = 0; k < 8; k++) next_word[k] = word;
    repeat (400) @(posedge clk_core);
    for (int k = 0; k < 8; k++) next_word[k] = {16'd300, 16'd400};
    repeat (20) @(posedge clk_core);
    watched = 8'h00;
    if (trips && latched != 8'hFF) fail($sformatf("%s: latches %b, all expected", what, latched));
    if (!trips && latched != 8'h00) fail($sformatf("%s: latches %b, none expected", what, latched));
    register_write(ADDRESS_OVERPOWER_THRESHOLD, 32'd1000000);
    register_write(ADDRESS_PA_TRIP, 32'hFF);
    repeat (60) @(posedge clk_bus);
  endtask

  task automatic case_overpower();
    int          cycles, pulses_before;

    // Quiet words first, since the random ones are far above the threshold
    random_words = 1'b0;
    for (int k = 0; k < 8; k++) next_word[k] = {16'd300, 16'd400};
    pa_enable <= 8'hFF;
    repeat (20) @(posedge clk_core);
    register_write(ADDRESS_OVERPOWER_THRESHOLD, 32'd1000000);
    repeat (60) @(posedge clk_bus);

    // Exactly 8 x threshold does not trip
    watched = 8'hFF;
    strong_run(5, 1'b0, 40);
    repeat (80) @(posedge clk_core);
    if (latched[5]) fail("a block sum of exactly 8 x OVERPOWER_THRESHOLD tripped");

    // One more trips antenna 5 alone
    watched = 8'hFF & ~8'h20;
    pulses_before = overpower_pulses;
    strong_run(5, 1'b1, 40);
    repeat (80) @(posedge clk_core);
    if (!latched[5] || pa_en[5] || !antenna_mute[5]) fail("over-power did not set the latch of antenna 5");
    repeat (40) @(posedge clk_bus);
    if (overpower_pulses != pulses_before + 1) fail($sformatf("%0d over-power events (FAULTS bit 11)", overpower_pulses - pulses_before));
    expect_register(ADDRESS_PA_TRIP, 32'h0000_2020, "PA_TRIP after over-power");

    // A run of strong words from the start of a block: within 8 samples and 8 cycles
    register_write(ADDRESS_PA_TRIP, 32'h20);
    repeat (60) @(posedge clk_bus);
    watched = 8'hFF & ~8'h01;
    random_words = 1'b0;
    @(posedge clk_core iff grid == 2'd2);
    next_word[0] = 32'h7FFF_7FFF;
    @(posedge clk_core);
    measure_to_pa_en(0, cycles);
    next_word[0] = {16'd300, 16'd400};
    $display("tb_protection: first strong load to pa_en low in %0d core cycles (%.0f ns)", cycles,
             cycles * 2.0 * CORE_HALF);
    if (cycles > 8 * 4 + 8 + 2) fail($sformatf("over-power took %0d core cycles, 8 samples, 8 cycles and the pin register allowed", cycles));
    if (cycles * 2.0 * CORE_HALF > SPEC_LIMIT_NS) fail("over-power protection slower than the specification's 1 us");
    register_write(ADDRESS_PA_TRIP, 32'h01);

    // Blocks start at every frame start and every eighth sample after it.
    // Power 2,500,000 on four samples and 250,000 on the rest of a block
    // trips a threshold of 1,000,000, and on two samples it does not.
    random_words = 1'b0;
    for (int k = 0; k < 8; k++) next_word[k] = {16'd300, 16'd400};
    register_write(ADDRESS_OVERPOWER_THRESHOLD, 32'd1000000);
    repeat (60) @(posedge clk_bus);
    watched = 8'hFF;
    strong_antenna = 2;
    strong_positions = 128'h3C0;
    repeat (128 * 4 * 3) @(posedge clk_core);
    if (latched != 8'h00) fail($sformatf("strong samples 6 to 9 of each frame, two in each aligned block, set latches %b", latched));
    watched = 8'hFF & ~8'h04;
    strong_positions = 128'h3C00;
    repeat (128 * 4 * 2) @(posedge clk_core);
    if (latched != 8'h04) fail($sformatf("strong samples 10 to 13 of each frame, all in one aligned block, set latches %b", latched));
    strong_antenna = -1;
    watched = 8'h00;
    register_write(ADDRESS_PA_TRIP, 32'h04);
    repeat (60) @(posedge clk_bus);

    // Threshold zero disables, and the block sum must not wrap at full
    // scale, where 8 x p reaches 2^34
    threshold_step(32'd0, 32'h4000_4000, 1'b0, "threshold zero, half scale");
    threshold_step(32'd0, 32'h8000_8000, 1'b0, "threshold zero, full scale");
    threshold_step(32'hFFFF_FFFF, 32'h8000_8000, 1'b0, "largest threshold, full scale");
    threshold_step(32'h7FFF_FFFF, 32'h8000_8000, 1'b1, "threshold 2^31 - 1, full scale");

    // Writes on consecutive bus cycles: a latch clear, then a threshold
    watched = 8'hFF;
    register_write(ADDRESS_OVERPOWER_THRESHOLD, 32'd1000000);
    repeat (100) @(posedge clk_bus);
    register_write(ADDRESS_PA_TRIP, 32'hFF);
    register_write(ADDRESS_OVERPOWER_THRESHOLD, 32'd0);
    repeat (100) @(posedge clk_bus);
    for (int k = 0; k < 8; k++) next_word[k] = 32'h4000_4000;
    repeat (400) @(posedge clk_core);
    for (int k = 0; k < 8; k++) next_word[k] = {16'd300, 16'd400};
    repeat (20) @(posedge clk_core);
    watched = 8'h00;
    if (latched != 8'h00)
      fail($sformatf("threshold zero written on the cycle after a PA_TRIP write was not applied: latches %b", latched));
    register_write(ADDRESS_PA_TRIP, 32'hFF);

    // The settings survive a bus reset
    register_write(ADDRESS_OVERPOWER_THRESHOLD, 32'd123456);
    register_write(ADDRESS_POWER_CONTROL, 32'd11);
    @(posedge clk_bus);
    bus_rst <= 1'b1;
    repeat (10) @(posedge clk_bus);
    bus_rst <= 1'b0;
    repeat (20) @(posedge clk_bus);
    expect_register(ADDRESS_OVERPOWER_THRESHOLD, 32'd123456, "OVERPOWER_THRESHOLD after a bus reset");
    expect_register(ADDRESS_POWER_CONTROL, 32'd11, "POWER_CONTROL after a bus reset");
  endtask

  task automatic case_irq();
    capture_ended <= 1'b0;
    register_write(ADDRESS_IRQ_ENABLE, 32'h2);
    @(posedge clk_bus);
    capture_ended <= 1'b1;
    @(posedge clk_bus);
    capture_ended <= 1'b0;
    repeat (4) @(posedge clk_bus);
    if (irq_n !== 1'b0) fail("irq_n high after the end of a capture with IRQ_ENABLE bit 1");
    expect_register(ADDRESS_IRQ_STATUS, 32'h2, "IRQ_STATUS after the end of a capture");
    register_write(ADDRESS_IRQ_STATUS, 32'h2);
    repeat (4) @(posedge clk_bus);
    if (irq_n !== 1'b1) fail("irq_n low after IRQ_STATUS bit 1 was cleared");
    register_write(ADDRESS_IRQ_ENABLE, 32'h0);
    @(posedge clk_bus);
    capture_ended <= 1'b1;
    @(posedge clk_bus);
    capture_ended <= 1'b0;
    repeat (4) @(posedge clk_bus);
    if (irq_n !== 1'b1) fail("irq_n low with IRQ_ENABLE zero");
    expect_register(ADDRESS_IRQ_STATUS, 32'h2, "IRQ_STATUS bit 1 set with its enable clear");
  endtask

  // Core and bus resets next to the end of a window. A core reset before the
  // last antenna of the window is added abandons it. One after that, in the
  // middle of the shift, lets it finish and count. A bus reset while the
  // count crosses loses no count.
  task automatic wait_window_end();
    int target = reference.size() + 1;
    while (reference.size() < target) @(posedge clk_core);
  endtask

  task automatic case_power_resets();
    logic [31:0] count;

    set_window(12, 128);
    register_read(ADDRESS_POWER_COUNT, count);
    wait_windows(1);
    check_results("W 12, first window", int'(count[15:0]));

    // Core reset in the middle of the shift
    wait_window_end();
    repeat (9) @(posedge clk_core);
    core_rst <= 1'b1;
    repeat (20) @(posedge clk_core);
    core_rst <= 1'b0;
    repeat (60) @(posedge clk_bus);
    check_results("core reset during the shift", int'(count[15:0]));

    // Core reset before the last antenna is added
    wait_window_end();
    repeat (2) @(posedge clk_core);
    core_rst <= 1'b1;
    reference.pop_back();
    repeat (20) @(posedge clk_core);
    core_rst <= 1'b0;
    repeat (60) @(posedge clk_bus);
    check_results("core reset before the load", int'(count[15:0]));

    // Bus reset while the count crosses
    wait_window_end();
    repeat (16) @(posedge clk_core);
    bus_rst <= 1'b1;
    repeat (10) @(posedge clk_bus);
    bus_rst <= 1'b0;
    repeat (60) @(posedge clk_bus);
    check_results("bus reset while the count crosses", int'(count[15:0]));
    wait_windows(1);
    check_results("window after the bus reset", int'(count[15:0]));
  endtask

  // Results read in the cycles of a load. The count read 400 ns later, the
  // shortest QSPI transaction, must have moved on, and the bracketed read
  // that follows must match the reference.
  bit moving_result = 1'b0;

  task automatic case_bracket();
    logic [31:0] count_before, count_after, count, value;

    set_window(8, 128);
    register_read(ADDRESS_POWER_COUNT, count);
    wait_windows(1);
    for (int w = 0; w < 4; w++) begin
      register_read(ADDRESS_POWER_COUNT, count_before);
      // The request is driven between bus edges, so that exactly the first
      // edge after the load takes it whatever the order of processes
      @(mean_power or peak_power);
      read_request = 1'b1;
      read_address = w[0] ? ADDRESS_POWER_PEAK + 24'(w) : ADDRESS_POWER_MEAN + 24'(w);
      @(posedge clk_bus);
      #(1.0);
      read_request = 1'b0;
      repeat (3) @(posedge clk_bus);
      value = register_data;
      repeat (50) @(posedge clk_bus);
      register_read(ADDRESS_POWER_COUNT, count_after);
      $display("tb_protection: result read at a window end: %h, POWER_COUNT %0d then %0d", value,
               count_before[15:0], count_after[15:0]);
      if (count_after == count_before)
        fail($sformatf("window %0d: POWER_COUNT %0d unchanged 400 ns after a result read in its load",
                       w, count_after[15:0]));
      repeat (60) @(posedge clk_bus);
      check_results($sformatf("bracketed read after window end %0d", w), int'(count[15:0]));
    end

    // A result that changes with no count behind it must trip the register
    // unit's bracket assertion, so this run is required to fail
    if (moving_result) begin
      repeat (100) @(posedge clk_bus);
      value = mean_power[2];
      force mean_power[2] = value ^ 32'h10;
      repeat (100) @(posedge clk_bus);
      register_read(ADDRESS_POWER_MEAN + 24'd2, value);
      repeat (50) @(posedge clk_bus);
      register_read(ADDRESS_POWER_COUNT, count_after);
      release mean_power[2];
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  string case_name = "power";

  initial begin
    if ($value$plusargs("case=%s", case_name)) ;
    corrupt_reference = $test$plusargs("corrupt_reference");
    moving_result = $test$plusargs("moving_result");
    repeat (5) @(posedge clk_bus);
    board_rst_bus <= 1'b0;
    bus_rst <= 1'b0;
    @(posedge clk_core);
    board_rst_core <= 1'b0;
    core_rst <= 1'b0;
    repeat (50) @(posedge clk_bus);

    case (case_name)
      "power":     case_power();
      "alarm":     case_alarm();
      "overpower": case_overpower();
      "irq":       case_irq();
      "power_resets": case_power_resets();
      "bracket":   case_bracket();
      default:     fail($sformatf("unknown case %s", case_name));
    endcase

    repeat (20) @(posedge clk_bus);
    if (failures == 0) $display("tb_protection: PASS %s", case_name);
    else               $display("tb_protection: FAIL %s, %0d mismatches", case_name, failures);
    $finish;
  end

endmodule
