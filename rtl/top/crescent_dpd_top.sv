// ===========================================================================
// crescent_dpd_top.sv -- eight-antenna DPD tile, pins and clocks
// ===========================================================================

module crescent_dpd_top #(
  parameter int SDRAM_INIT_CYCLES = 12_500
) (
  // Radio reference
  input  logic        ref_clk_p,

  // Baseband link
  input  logic        bb_clk_p,
  input  logic        bb_frame_p,
  input  logic [7:0]  bb_data_p,

  // DAC A
  output logic        daca_clk_p,
  output logic        daca_frame_p,
  output logic [7:0]  daca_data_p,
  output logic        daca_reset_n,
  output logic        daca_txen,

  // DAC B
  output logic        dacb_clk_p,
  output logic        dacb_frame_p,
  output logic [7:0]  dacb_data_p,
  output logic        dacb_reset_n,
  output logic        dacb_txen,

  // PA control
  output logic [7:0]  pa_en,
  input  logic [7:0]  pa_alarm_n,

  // Observation ADC
  input  logic        adc_clk,
  input  logic [11:0] adc_data_i,
  input  logic [11:0] adc_data_q,
  input  logic [1:0]  adc_ovr,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // Oscillator and QSPI register port
  input  logic        osc_25m,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  // Board control
  input  logic        rst_n,
  output logic        irq_n,
  output logic [2:0]  rf_sel
);

  import dpd_pkg::*;
  import control_pkg::*;

  // =========================================================================
  // Latency
  // =========================================================================
  // The unit figures are copies of each unit's LATENCY, which the control
  // unit test compares with the units. The write pointer takes about four
  // core cycles to cross into the core, and a calibrated release point
  // waits FILL_MIN and two more cycles after that. The 31-tap half-band
  // puts an input sample out 7.5 input samples later.
  //
  // The sum holds at the initial release point, where the datapath output
  // meets the DAC load phase at once. A release point calibrated to 3, 2
  // or 1 waits 1, 2 or 3 cycles more for that phase, so over the link
  // phases the latency spans four cycles. LATENCY gives the middle of that
  // span, which lies 0.87 cycles after the sum in simulation.
  localparam logic [1:0] RELEASE_POINT_INIT = 2'd0;

  localparam int LINK_LATENCY     = 13;
  localparam int CROSSING         = 4;
  localparam int BUFFER_FILL      = FILL_MIN + 2;
  localparam int BUFFER_LATENCY   = 3;
  localparam int HALFBAND_DELAY   = 15 * CYCLES_PER_INPUT / 2;
  localparam int DATAPATH_LATENCY = 74;
  localparam int OUTPUT_LATENCY   = 7;
  localparam int LOAD_WAIT_MIDDLE = 1;
  localparam int TOTAL_LATENCY    = LINK_LATENCY + CROSSING + BUFFER_FILL + BUFFER_LATENCY
                                    + HALFBAND_DELAY + DATAPATH_LATENCY + OUTPUT_LATENCY
                                    + LOAD_WAIT_MIDDLE;

  // Grid phase of the datapath output, where the DAC word is loaded
  localparam logic [1:0] LOAD_PHASE = 2'((int'(RELEASE_POINT_INIT) + BUFFER_LATENCY + DATAPATH_LATENCY) % 4);

  // Core divider phase kept after every lock, as the marker sampler reports it
  localparam logic CORE_EARLY = 1'b1;

  // =========================================================================
  // Clocks
  // =========================================================================
  logic clk_core, clk_tx_edge_left, clk_tx_edge_right, clk_dacb;
  logic clk_link, clk_bus;
  logic link_eclk, core_marker, sdram_clock;
  logic core_pll_locked, dacb_pll_locked, bus_pll_locked;
  logic core_stop, core_divider_reset, dacb_stop, dacb_divider_reset;
  logic link_stop, link_divider_reset;

  clocks u_clocks (
    .ref_clk            (ref_clk_p),
    .osc_25m            (osc_25m),
    .bb_clk             (bb_clk_p),
    .core_stop          (core_stop),
    .core_divider_reset (core_divider_reset),
    .dacb_stop          (dacb_stop),
    .dacb_divider_reset (dacb_divider_reset),
    .link_stop          (link_stop),
    .link_divider_reset (link_divider_reset),
    .clk_core           (clk_core),
    .clk_tx_edge_left   (clk_tx_edge_left),
    .core_marker        (core_marker),
    .core_pll_locked    (core_pll_locked),
    .clk_tx_edge_right  (clk_tx_edge_right),
    .clk_dacb           (clk_dacb),
    .dacb_pll_locked    (dacb_pll_locked),
    .link_eclk          (link_eclk),
    .clk_link           (clk_link),
    .clk_bus            (clk_bus),
    .sdram_clock        (sdram_clock),
    .bus_pll_locked     (bus_pll_locked)
  );

  logic clk_obs;
  assign clk_obs = adc_clk;

  // =========================================================================
  // Resets and transmit enable
  // =========================================================================
  // Some units clear on the core reset asynchronously and some at the
  // clock. It is released at the clock, so both are safe. dacb_rst is used
  // at clk_dacb and also asserts its own synchronizer into clk_core.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst, dacb_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic link_rst, bus_rst, board_rst;
  logic core_reset_request, link_reset_request, bus_reset_request;
  logic supervisor_reset_request, link_resetting;
  logic ref_active, mute, buffer_running, transmit_enabled;
  logic core_clock_lost;
  logic marker_rise, marker_early;

  reset_control #(
    .CORE_EARLY (CORE_EARLY)
  ) u_reset_control (
    .rst_n                    (rst_n),
    .ref_clk                  (ref_clk_p),
    .clk_core                 (clk_core),
    .core_pll_locked          (core_pll_locked),
    .core_early               (marker_early),
    .core_reset_request       (core_reset_request),
    .core_rst                 (core_rst),
    .core_clock_lost          (core_clock_lost),
    .core_stop                (core_stop),
    .core_divider_reset       (core_divider_reset),
    .clk_link                 (clk_link),
    .link_reset_request       (link_reset_request),
    .supervisor_reset_request (supervisor_reset_request),
    .link_rst                 (link_rst),
    .link_stop                (link_stop),
    .link_divider_reset       (link_divider_reset),
    .link_resetting           (link_resetting),
    .clk_dacb                 (clk_dacb),
    .dacb_pll_locked          (dacb_pll_locked),
    .dacb_rst                 (dacb_rst),
    .dacb_stop                (dacb_stop),
    .dacb_divider_reset       (dacb_divider_reset),
    .clk_bus                  (clk_bus),
    .bus_pll_locked           (bus_pll_locked),
    .bus_reset_request        (bus_reset_request),
    .bus_rst                  (bus_rst),
    .board_rst                (board_rst),
    .ref_active               (ref_active),
    .buffer_running           (buffer_running),
    .muted                    (mute),
    .transmit_enabled         (transmit_enabled),
    .daca_txen                (daca_txen),
    .dacb_txen                (dacb_txen),
    .daca_reset_n             (daca_reset_n),
    .dacb_reset_n             (dacb_reset_n)
  );

  // =========================================================================
  // Sample grid
  // =========================================================================
  logic [1:0] grid_phase;

  sample_grid u_sample_grid (
    .clk         (clk_core),
    .rst         (core_rst),
    .marker_rise (marker_rise),
    .grid_phase  (grid_phase)
  );

  // =========================================================================
  // Baseband link
  // =========================================================================
  logic [8:0][6:0]  lane_delay;
  logic [15:0]      frame_length;
  logic             word_valid, word_frame_start, word_error;
  logic [7:0][31:0] word_data;
  logic             link_locked, link_training;
  logic             word_toggle, crc_toggle, mark_toggle;
  logic [15:0]      crc_error_count;
  logic [8:0][4:0]  lane_offset;

  link_receiver u_link_receiver (
    .link_eclk        (link_eclk),
    .clk_link         (clk_link),
    .rst              (link_rst),
    .gearbox_rst      (link_divider_reset),
    .bb_frame         (bb_frame_p),
    .bb_data          (bb_data_p),
    .lane_delay       (lane_delay),
    .frame_length     (frame_length),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_frame_start (word_frame_start),
    .word_error       (word_error),
    .word_training    (),
    .locked           (link_locked),
    .training         (link_training),
    .word_toggle      (word_toggle),
    .crc_toggle       (crc_toggle),
    .mark_toggle      (mark_toggle),
    .crc_error_count  (crc_error_count),
    .lane_offset      (lane_offset)
  );

  logic [1:0]       release_point, arrival_phase;
  logic             buffer_valid, buffer_frame_start;
  logic             buffer_mute_valid, buffer_mute_error;
  logic [7:0][31:0] buffer_data;
  logic             latency_fault, fill_fault;

  // Only a lost lock, a stopped core clock or the board reset can cost the
  // core clock cycles, so only these clear the buffer's input slot. A soft
  // core reset keeps it.
  logic core_clock_rst;

  reset_synchronizer core_clock_reset (
    .clk          (clk_core),
    .reset_source (~rst_n | ~core_pll_locked | core_clock_lost),
    .rst          (core_clock_rst)
  );

  elastic_buffer u_elastic_buffer (
    .clk_link         (clk_link),
    .link_rst         (link_rst),
    .word_valid       (word_valid),
    .word_frame_start (word_frame_start),
    .word_error       (word_error),
    .locked           (link_locked),
    .word_data        (word_data),
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .clock_rst        (core_clock_rst),
    .marker_rise      (marker_rise),
    .release_point    (release_point),
    .out_valid        (buffer_valid),
    .out_frame_start  (buffer_frame_start),
    .out_error        (),
    .out_data         (buffer_data),
    .mute_valid       (buffer_mute_valid),
    .mute_error       (buffer_mute_error),
    .running          (buffer_running),
    .arrival_phase    (arrival_phase),
    .latency_fault    (latency_fault),
    .fill_fault       (fill_fault)
  );

  // The supervisor watches the word toggle in the core, where a clock runs
  (* async_reg = "true" *) logic word_toggle_meta;
  logic word_toggle_synced;
  logic word_toggle_arriving;

`ifdef SYNC_MODEL
  sync_model #(.WIDTH(1)) word_toggle_model (
    .clk (clk_core),
    .d   (word_toggle),
    .q   (word_toggle_arriving)
  );
`else
  assign word_toggle_arriving = word_toggle;
`endif

  always_ff @(posedge clk_core) begin
    word_toggle_meta   <= word_toggle_arriving;
    word_toggle_synced <= word_toggle_meta;
  end

  link_supervisor u_link_supervisor (
    .clk                (clk_core),
    .rst                (core_rst),
    .word_toggle_synced (word_toggle_synced),
    .link_resetting     (link_resetting),
    .link_reset_request (supervisor_reset_request)
  );

  // =========================================================================
  // Swap, core side
  // =========================================================================
  logic       swap_request, swap_request_swap, swap_acknowledge;
  logic [1:0] swap_request_count, swap_acknowledge_count;
  logic       sample_tag, datapath_valid, datapath_tag, datapath_frame_start;
  logic       core_active_bank;
  logic [1:0] core_swap_count;

  swap_core #(
    .DATAPATH_LATENCY (DATAPATH_LATENCY)
  ) u_swap_core (
    .clk                (clk_core),
    .rst                (core_rst),
    .request            (swap_request),
    .request_swap       (swap_request_swap),
    .request_count      (swap_request_count),
    .acknowledge        (swap_acknowledge),
    .acknowledge_count  (swap_acknowledge_count),
    .buffer_valid       (buffer_valid),
    .buffer_frame_start (buffer_frame_start),
    .buffer_running     (buffer_running),
    .tag                (sample_tag),
    .datapath_valid     (datapath_valid),
    .datapath_tag       (datapath_tag),
    .active_bank        (core_active_bank),
    .count              (core_swap_count)
  );

  // =========================================================================
  // Transmit datapath
  // =========================================================================
  logic [1:0][7:0][7:0][6:0]             term_cfg;
  logic [1:0][7:0][1:0][15:0]            env_gain;
  logic [1:0][7:0][1:0][4:0]             env_shift;
  logic [1:0][7:0][NEIGHBOURS-1:0][2:0]  nb_index;
  logic [1:0][7:0][NEIGHBOURS-1:0][35:0] weight;

  logic [8:0]           tbl_addr;
  logic [7:0][7:0]      tbl_we;
  logic                 tbl_copy;
  logic [33:0]          tbl_wdata;
  logic [7:0][31:0]     datapath_data;

  tx_datapath u_tx_datapath (
    .clk             (clk_core),
    .rst             (core_rst),
    .in_valid        (buffer_valid),
    .in_tag          (sample_tag),
    .in_frame_start  (buffer_frame_start),
    .in_data         (buffer_data),
    .term_cfg        (term_cfg),
    .env_gain        (env_gain),
    .env_shift       (env_shift),
    .nb_index        (nb_index),
    .weight          (weight),
    .tbl_clk         (clk_bus),
    .tbl_addr        (tbl_addr),
    .tbl_we          (tbl_we),
    .tbl_copy        (tbl_copy),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (),
    .out_valid       (datapath_valid),
    .out_tag         (datapath_tag),
    .out_frame_start (datapath_frame_start),
    .out_data        (datapath_data)
  );

  // =========================================================================
  // Mute and DAC lanes
  // =========================================================================
  mute_control #(
    .DATAPATH_LATENCY (DATAPATH_LATENCY)
  ) u_mute_control (
    .clk              (clk_core),
    .rst              (core_rst),
    .crc_toggle       (crc_toggle),
    .word_toggle      (word_toggle),
    .mark_toggle      (mark_toggle),
    .link_locked      (link_locked),
    .link_training    (link_training),
    .fill_fault       (fill_fault),
    .buffer_running   (buffer_running),
    .release_valid    (buffer_mute_valid),
    .release_error    (buffer_mute_error),
    .transmit_enabled (transmit_enabled),
    .ref_active       (ref_active),
    .mute             (mute)
  );

  logic             dacb_phase;
  logic [7:0]       antenna_mute;
  logic [7:0][31:0] tx_word;
  logic             tx_word_load, tx_frame_start;

  tx_output #(
    .LOAD_PHASE      (LOAD_PHASE),
    .KEPT_CORE_EARLY (int'(CORE_EARLY))
  ) u_tx_output (
    .clk_core          (clk_core),
    .core_rst          (core_rst),
    .grid_phase        (grid_phase),
    .in_valid          (datapath_valid),
    .in_frame_start    (datapath_frame_start),
    .mute              (mute),
    .antenna_mute      (antenna_mute),
    .in_data           (datapath_data),
    .clk_tx_edge_left  (clk_tx_edge_left),
    .clk_tx_edge_right (clk_tx_edge_right),
    .clk_dacb          (clk_dacb),
    .dacb_rst          (dacb_rst),
    .daca_gearbox_rst  (core_divider_reset),
    .dacb_gearbox_rst  (dacb_divider_reset),
    .core_marker       (core_marker),
    .daca_clk          (daca_clk_p),
    .daca_frame        (daca_frame_p),
    .daca_data         (daca_data_p),
    .dacb_clk          (dacb_clk_p),
    .dacb_frame        (dacb_frame_p),
    .dacb_data         (dacb_data_p),
    .dacb_phase        (dacb_phase),
    .tx_word           (tx_word),
    .tx_word_load      (tx_word_load),
    .tx_frame_start    (tx_frame_start),
    .marker_rise       (marker_rise),
    .marker_early      (marker_early)
  );

  // =========================================================================
  // QSPI port and register bus
  // =========================================================================
  logic [3:0]  qspi_io_out;
  logic        qspi_io_oe;
  logic        read_request, read_valid, read_error, read_fault, write_request, write_ready, overrun;
  logic [23:0] read_address, write_address;
  logic [31:0] read_data, write_data;

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

  qspi_slave u_qspi_slave (
    .clk           (clk_bus),
    .rst           (bus_rst),
    .qspi_sclk     (qspi_sclk),
    .qspi_cs_n     (qspi_cs_n),
    .qspi_io_in    (qspi_io),
    .qspi_io_out   (qspi_io_out),
    .qspi_io_oe    (qspi_io_oe),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_error    (read_error),
    .read_fault    (read_fault),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_ready   (write_ready),
    .overrun       (overrun)
  );

  logic                  channel_request, channel_release, channel_acknowledge;
  logic [1:0]            channel_release_value;
  logic [SNAP_WIDTH-1:0] channel_snapshot;
  logic [7:0]            pa_enable;
  logic                  correction_write, correction_copy;
  logic                  correction_busy;
  logic [8:0]            correction_address, correction_read_address;
  logic [31:0]           correction_data, correction_read_data;
  logic                  table_write, swap_arm, swap_pending, bus_active_bank;
  logic [14:0]           table_address;
  logic [16:0]           table_data;
  logic [1:0]            bus_count;
  logic                  adc_clock_active;
  logic                  obs_reset_request, sdram_reset_request;
  logic                  unit_write, unit_read_error, unit_refused, unit_timeout;
  logic [23:0]           unit_write_address;
  logic [31:0]           unit_write_data, unit_read_data;
  logic                  overpower_event, record_lost_event;

  logic obs_rst;

  reset_synchronizer u_obs_reset (
    .clk          (clk_obs),
    .reset_source (!rst_n),
    .rst          (obs_rst)
  );

  adc_clock_monitor u_adc_clock_monitor (
    .clk_obs          (clk_obs),
    .obs_rst          (obs_rst),
    .clk_bus          (clk_bus),
    .bus_rst          (bus_rst),
    .adc_clock_active (adc_clock_active)
  );

  register_bus #(
    .LATENCY_CYCLES     (16'(TOTAL_LATENCY)),
    .RELEASE_POINT_INIT (RELEASE_POINT_INIT)
  ) u_register_bus (
    .clk                        (clk_bus),
    .rst                        (bus_rst),
    .board_rst                  (board_rst),
    .read_request               (read_request),
    .read_address               (read_address),
    .read_valid                 (read_valid),
    .read_data                  (read_data),
    .read_error                 (read_error),
    .read_fault                 (read_fault),
    .write_request              (write_request),
    .write_address              (write_address),
    .write_data                 (write_data),
    .write_ready                (write_ready),
    .overrun                    (overrun),
    .core_reset_request         (core_reset_request),
    .link_reset_request         (link_reset_request),
    .obs_reset_request          (obs_reset_request),
    .bus_reset_request          (bus_reset_request),
    .sdram_reset_request        (sdram_reset_request),
    .core_request               (channel_request),
    .core_command_release       (channel_release),
    .core_command_release_value (channel_release_value),
    .core_acknowledge           (channel_acknowledge),
    .core_snapshot              (channel_snapshot),
    .core_in_reset              (core_rst),
    .frame_length               (frame_length),
    .lane_delay                 (lane_delay),
    .pa_enable                  (pa_enable),
    .core_pll_locked            (core_pll_locked),
    .dacb_pll_locked            (dacb_pll_locked),
    .transmit_enabled           (transmit_enabled),
    .dacb_phase                 (dacb_phase),
    .adc_clock_active           (adc_clock_active),
    .pa_alarm_n                 (pa_alarm_n),
    .correction_write           (correction_write),
    .correction_address         (correction_address),
    .correction_data            (correction_data),
    .correction_read_address    (correction_read_address),
    .correction_read_data       (correction_read_data),
    .table_write                (table_write),
    .table_address              (table_address),
    .table_data                 (table_data),
    .swap_arm                   (swap_arm),
    .updates_blocked            (swap_pending | swap_arm),
    .swap_pending               (swap_pending),
    .active_bank                (bus_active_bank),
    .sequence_count             (bus_count),
    .unit_write                 (unit_write),
    .unit_write_address         (unit_write_address),
    .unit_write_data            (unit_write_data),
    .unit_read_data             (unit_read_data),
    .unit_read_error            (unit_read_error),
    .unit_refused               (unit_refused),
    .unit_timeout               (unit_timeout),
    .overpower_event            (overpower_event),
    .record_lost_event          (record_lost_event)
  );

  core_port #(
    .RELEASE_POINT_INIT (RELEASE_POINT_INIT)
  ) u_core_port (
    .clk                   (clk_core),
    .rst                   (core_rst),
    .request               (channel_request),
    .command_release       (channel_release),
    .command_release_value (channel_release_value),
    .acknowledge           (channel_acknowledge),
    .snapshot              (channel_snapshot),
    .release_point         (release_point),
    .link_locked           (link_locked),
    .link_training         (link_training),
    .word_toggle           (word_toggle),
    .crc_toggle            (crc_toggle),
    .mark_toggle           (mark_toggle),
    .crc_error_count       (crc_error_count),
    .lane_offset           (lane_offset),
    .muted                 (mute),
    .ref_active            (ref_active),
    .fill_fault            (fill_fault),
    .latency_fault         (latency_fault),
    .arrival_phase         (arrival_phase)
  );

  // =========================================================================
  // Correction registers and table loader
  // =========================================================================
  correction_file u_correction_file (
    .clk          (clk_bus),
    .rst          (bus_rst),
    .write        (correction_write),
    .address      (correction_address),
    .data         (correction_data),
    .read         (read_request),
    .read_address (correction_read_address),
    .read_data    (correction_read_data),
    .active_bank  (bus_active_bank),
    .copy         (correction_copy),
    .copy_busy    (correction_busy),
    .term_cfg     (term_cfg),
    .env_gain     (env_gain),
    .env_shift    (env_shift),
    .nb_index     (nb_index),
    .weight       (weight)
  );

  table_loader u_table_loader (
    .clk                    (clk_bus),
    .rst                    (bus_rst),
    .write                  (table_write),
    .address                (table_address),
    .data                   (table_data),
    .arm                    (swap_arm),
    .pending                (swap_pending),
    .active_bank            (bus_active_bank),
    .count                  (bus_count),
    .core_request           (swap_request),
    .core_request_swap      (swap_request_swap),
    .core_request_count     (swap_request_count),
    .core_acknowledge       (swap_acknowledge),
    .core_acknowledge_count (swap_acknowledge_count),
    .tbl_addr               (tbl_addr),
    .tbl_we                 (tbl_we),
    .tbl_copy               (tbl_copy),
    .tbl_wdata              (tbl_wdata),
    .correction_copy        (correction_copy),
    .correction_busy        (correction_busy)
  );

  // =========================================================================
  // Resets of the observation domain and the SDRAM controller
  // =========================================================================
  // The observation domain is held in reset for 16 bus cycles after
  // CONTROL.OBS_RESET and while the ADC clock is absent. The clock monitor
  // keeps the board reset alone, because an absent clock would otherwise
  // hold its own detector in reset.
  logic [4:0] obs_reset_hold, sdram_reset_hold;
  logic       obs_reset_source, obs_reset_level, obs_in_reset, sdram_rst;
  logic [3:0] obs_release_wait;

  always_ff @(posedge clk_bus) begin
    if (board_rst)
      obs_reset_hold <= 5'd16;
    else if (obs_reset_request)
      obs_reset_hold <= 5'd16;
    else if (obs_reset_hold != 5'd0)
      obs_reset_hold <= obs_reset_hold - 5'd1;

    obs_reset_source <= board_rst | (obs_reset_hold != 5'd0) | ~adc_clock_active;
    obs_reset_level  <= board_rst | (obs_reset_hold != 5'd0) | ~adc_clock_active;

    // The bus side counts the domain in reset until its synchronizer has
    // released, two ADC clocks or about four bus cycles later
    if (obs_reset_level)
      obs_release_wait <= 4'd8;
    else if (obs_release_wait != 4'd0)
      obs_release_wait <= obs_release_wait - 4'd1;
    obs_in_reset <= obs_reset_level | (obs_release_wait != 4'd0);

    if (bus_rst || sdram_reset_request)
      sdram_reset_hold <= 5'd16;
    else if (sdram_reset_hold != 5'd0)
      sdram_reset_hold <= sdram_reset_hold - 5'd1;
    sdram_rst <= bus_rst | (sdram_reset_hold != 5'd0);
  end

  /* verilator lint_off SYNCASYNCNET */
  logic capture_obs_rst;
  /* verilator lint_on SYNCASYNCNET */

  reset_synchronizer u_capture_obs_reset (
    .clk          (clk_obs),
    .reset_source (obs_reset_source),
    .rst          (capture_obs_rst)
  );

  logic core_board_rst;

  reset_synchronizer u_core_board_reset (
    .clk          (clk_core),
    .reset_source (!rst_n),
    .rst          (core_board_rst)
  );

  // =========================================================================
  // Power monitors and PA protection
  // =========================================================================
  logic [7:0]       overpower, protection_latched, overpower_cause, alarm_cause;
  logic             protection_event, protection_clear_valid;
  logic [7:0]       protection_clear_mask;
  logic             power_settings_valid, power_results_load;
  logic [4:0]       power_settings_window;
  logic [31:0]      power_settings_threshold;
  logic [7:0][31:0] mean_power, peak_power;
  logic [15:0]      power_window_count;
  logic [7:0]       pa_enable_core;

  // PA_ENABLE bits are independent, so each crosses through its own flops
  (* async_reg = "true" *) logic [7:0] pa_enable_meta;
  logic [7:0] pa_enable_arriving;

`ifdef SYNC_MODEL
  sync_model #(.WIDTH(8)) pa_enable_model (
    .clk (clk_core),
    .d   (pa_enable),
    .q   (pa_enable_arriving)
  );
`else
  assign pa_enable_arriving = pa_enable;
`endif

  always_ff @(posedge clk_core) begin
    pa_enable_meta <= pa_enable_arriving;
    pa_enable_core <= pa_enable_meta;
  end

  power_monitor u_power_monitor (
    .clk_core           (clk_core),
    .core_rst           (core_rst),
    .core_board_rst     (core_board_rst),
    .tx_word            (tx_word),
    .tx_word_load       (tx_word_load),
    .tx_frame_start     (tx_frame_start),
    .settings_valid     (power_settings_valid),
    .settings_window    (power_settings_window),
    .settings_threshold (power_settings_threshold),
    .overpower          (overpower),
    .results_load       (power_results_load),
    .mean_power         (mean_power),
    .peak_power         (peak_power),
    .window_count       (power_window_count)
  );

  pa_protection u_pa_protection (
    .clk_core         (clk_core),
    .core_board_rst   (core_board_rst),
    .pa_alarm_n       (pa_alarm_n),
    .pa_enable        (pa_enable_core),
    .overpower        (overpower),
    .clear_valid      (protection_clear_valid),
    .clear_mask       (protection_clear_mask),
    .antenna_mute     (antenna_mute),
    .pa_en            (pa_en),
    .protection_event (protection_event),
    .latched          (protection_latched),
    .overpower_cause  (overpower_cause),
    .alarm_cause      (alarm_cause)
  );

  logic [31:0] protection_read_data;
  logic        protection_read_error, protection_refused, protection_timeout;
  logic        capture_ended;

  protection_registers u_protection_registers (
    .clk_bus            (clk_bus),
    .bus_rst            (bus_rst),
    .board_rst          (board_rst),
    .unit_write         (unit_write),
    .unit_write_address (unit_write_address),
    .unit_write_data    (unit_write_data),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_data          (protection_read_data),
    .read_error         (protection_read_error),
    .refused            (protection_refused),
    .timeout            (protection_timeout),
    .capture_ended      (capture_ended),
    .irq_n              (irq_n),
    .overpower_event    (overpower_event),
    .clk_core           (clk_core),
    .core_rst           (core_rst),
    .results_load       (power_results_load),
    .mean_power         (mean_power),
    .peak_power         (peak_power),
    .window_count       (power_window_count),
    .settings_valid     (power_settings_valid),
    .settings_window    (power_settings_window),
    .settings_threshold (power_settings_threshold),
    .clear_valid        (protection_clear_valid),
    .clear_mask         (protection_clear_mask),
    .latched            (protection_latched),
    .overpower_cause    (overpower_cause),
    .alarm_cause        (alarm_cause)
  );

  // =========================================================================
  // Observation and capture
  // =========================================================================
  logic        readback_start, readback_busy, readback_done;
  logic [22:0] readback_address;
  logic        sdram_request, sdram_request_write, sdram_request_ready;
  logic [22:0] sdram_request_address;
  logic [31:0] sdram_request_data;
  logic        sdram_read_valid, sdram_ready;
  logic [31:0] sdram_read_data;

  logic        pair_write, arm_tag;
  logic [49:0] pair_data;
  logic        obs_settings_valid, obs_settings_busy;
  logic [87:0] obs_settings_data;

  logic        core_run, core_settings_valid, core_settings_busy;
  logic [52:0] core_settings_data;
  logic        core_trigger_valid, core_trigger_busy;
  logic [1:0]  core_trigger_epoch;
  logic        core_ready, core_start_valid, core_end_valid, core_phase_valid;
  logic [24:0] core_start_data;
  logic [18:0] core_end_data;
  logic [1:0]  core_phase_data;

  logic        buffer_write;
  logic [13:0] buffer_write_pointer, buffer_read_pointer_core;
  logic [79:0] buffer_write_data;
  logic [13:0] buffer_read_pointer, buffer_write_pointer_bus;
  logic        buffer_read_enable, buffer_read_valid;
  logic [12:0] buffer_read_address;
  logic [79:0] buffer_read_data;

  logic             writer_start, writer_finish, writer_cancel, writer_done;
  logic [13:0]      writer_start_pointer, writer_end_pointer;
  logic [21:0]      writer_record_count, writer_records;
  logic [7:0][31:0] writer_header;

  logic [31:0] capture_read_data;
  logic        capture_read_error, capture_refused, capture_timeout;

  obs_frontend u_obs_frontend (
    .clk_obs        (clk_obs),
    .obs_rst        (capture_obs_rst),
    .adc_data_i     (adc_data_i),
    .adc_data_q     (adc_data_q),
    .adc_ovr        (adc_ovr),
    .core_marker    (core_marker),
    .pair_write     (pair_write),
    .pair_data      (pair_data),
    .arm_tag        (arm_tag),
    .clk_bus        (clk_bus),
    .bus_rst        (bus_rst),
    .settings_valid (obs_settings_valid),
    .settings_data  (obs_settings_data),
    .settings_busy  (obs_settings_busy)
  );

  capture_core u_capture_core (
    .clk_core             (clk_core),
    .core_rst             (core_rst),
    .marker_rise          (marker_rise),
    .tx_word              (tx_word),
    .tx_word_load         (tx_word_load),
    .tx_frame_start       (tx_frame_start),
    .protection_event     (protection_event),
    .release_point        (release_point),
    .active_bank          (core_active_bank),
    .swap_count           (core_swap_count),
    .clk_obs              (clk_obs),
    .obs_rst              (capture_obs_rst),
    .pair_write           (pair_write),
    .pair_data            (pair_data),
    .buffer_write         (buffer_write),
    .buffer_write_pointer (buffer_write_pointer),
    .buffer_write_data    (buffer_write_data),
    .buffer_read_pointer  (buffer_read_pointer_core),
    .clk_bus              (clk_bus),
    .bus_rst              (bus_rst),
    .run                  (core_run),
    .settings_valid       (core_settings_valid),
    .settings_data        (core_settings_data),
    .settings_busy        (core_settings_busy),
    .trigger_valid        (core_trigger_valid),
    .trigger_epoch        (core_trigger_epoch),
    .trigger_busy         (core_trigger_busy),
    .ready                (core_ready),
    .start_valid          (core_start_valid),
    .start_data           (core_start_data),
    .end_valid            (core_end_valid),
    .end_data             (core_end_data),
    .phase_valid          (core_phase_valid),
    .phase_data           (core_phase_data)
  );

  capture_buffer u_capture_buffer (
    .clk_core          (clk_core),
    .core_rst          (core_rst),
    .write_enable      (buffer_write),
    .write_pointer     (buffer_write_pointer),
    .write_data        (buffer_write_data),
    .read_pointer_core (buffer_read_pointer_core),
    .clk_bus           (clk_bus),
    .bus_rst           (bus_rst),
    .read_pointer      (buffer_read_pointer),
    .read_enable       (buffer_read_enable),
    .read_address      (buffer_read_address),
    .read_valid        (buffer_read_valid),
    .read_data         (buffer_read_data),
    .write_pointer_bus (buffer_write_pointer_bus)
  );

  capture_control u_capture_control (
    .clk_bus              (clk_bus),
    .bus_rst              (bus_rst),
    .unit_write           (unit_write),
    .unit_write_address   (unit_write_address),
    .unit_write_data      (unit_write_data),
    .read_request         (read_request),
    .read_address         (read_address),
    .read_data            (capture_read_data),
    .read_error           (capture_read_error),
    .refused              (capture_refused),
    .timeout              (capture_timeout),
    .core_in_reset        (core_rst),
    .obs_in_reset         (obs_in_reset),
    .obs_reset_asserted   (obs_reset_level),
    .sdram_ready          (sdram_ready),
    .sdram_in_reset       (sdram_rst),
    .rf_sel               (rf_sel),
    .readback_start       (readback_start),
    .readback_address     (readback_address),
    .readback_busy        (readback_busy),
    .readback_done        (readback_done),
    .capture_ended        (capture_ended),
    .record_lost_event    (record_lost_event),
    .obs_settings_valid   (obs_settings_valid),
    .obs_settings_data    (obs_settings_data),
    .obs_settings_busy    (obs_settings_busy),
    .obs_arm_tag          (arm_tag),
    .core_run             (core_run),
    .core_settings_valid  (core_settings_valid),
    .core_settings_data   (core_settings_data),
    .core_settings_busy   (core_settings_busy),
    .core_trigger_valid   (core_trigger_valid),
    .core_trigger_epoch   (core_trigger_epoch),
    .core_trigger_busy    (core_trigger_busy),
    .core_ready           (core_ready),
    .core_start_valid     (core_start_valid),
    .core_start_data      (core_start_data),
    .core_end_valid       (core_end_valid),
    .core_end_data        (core_end_data),
    .core_phase_valid     (core_phase_valid),
    .core_phase_data      (core_phase_data),
    .writer_start         (writer_start),
    .writer_start_pointer (writer_start_pointer),
    .writer_record_count  (writer_record_count),
    .writer_finish        (writer_finish),
    .writer_end_pointer   (writer_end_pointer),
    .writer_abort         (writer_cancel),
    .writer_header        (writer_header),
    .writer_records       (writer_records),
    .writer_done          (writer_done)
  );

  // =========================================================================
  // Capture writer, readback and SDRAM
  // =========================================================================
  logic        writer_request, writer_request_write, writer_request_ready;
  logic [22:0] writer_request_address;
  logic [31:0] writer_request_data;


  capture_writer u_capture_writer (
    .clk_bus         (clk_bus),
    .bus_rst         (bus_rst),
    .sdram_in_reset  (sdram_rst),
    .start           (writer_start),
    .start_pointer   (writer_start_pointer),
    .record_count    (writer_record_count),
    .finish          (writer_finish),
    .end_pointer     (writer_end_pointer),
    .cancel          (writer_cancel),
    .header          (writer_header),
    .records         (writer_records),
    .done            (writer_done),
    .busy            (),
    .read_pointer    (buffer_read_pointer),
    .read_enable     (buffer_read_enable),
    .read_address    (buffer_read_address),
    .read_valid      (buffer_read_valid),
    .read_data       (buffer_read_data),
    .write_pointer   (buffer_write_pointer_bus),
    .request         (writer_request),
    .request_write   (writer_request_write),
    .request_address (writer_request_address),
    .request_data    (writer_request_data),
    .request_ready   (writer_request_ready),
    .ready           (sdram_ready)
  );

  logic [31:0] readback_read_data;
  logic        readback_read_error, readback_refused, readback_timeout;

  capture_readback u_capture_readback (
    .clk_bus                (clk_bus),
    .rst                    (sdram_rst),
    .writer_request         (writer_request),
    .writer_request_write   (writer_request_write),
    .writer_request_address (writer_request_address),
    .writer_request_data    (writer_request_data),
    .writer_request_ready   (writer_request_ready),
    .request                (sdram_request),
    .request_write          (sdram_request_write),
    .request_address        (sdram_request_address),
    .request_data           (sdram_request_data),
    .request_ready          (sdram_request_ready),
    .read_valid             (sdram_read_valid),
    .sdram_read_data        (sdram_read_data),
    .readback_start         (readback_start),
    .readback_address       (readback_address),
    .readback_busy          (readback_busy),
    .readback_done          (readback_done),
    .unit_write             (unit_write),
    .unit_write_address     (unit_write_address),
    .unit_write_data        (unit_write_data),
    .read_request           (read_request),
    .read_address           (read_address),
    .read_data              (readback_read_data),
    .read_error             (readback_read_error),
    .refused                (readback_refused),
    .timeout                (readback_timeout)
  );

  sdram_controller #(
    .INIT_CYCLES (SDRAM_INIT_CYCLES)
  ) u_sdram_controller (
    .clk_bus         (clk_bus),
    .rst             (sdram_rst),
    .sdram_clock     (sdram_clock),
    .request         (sdram_request),
    .request_write   (sdram_request_write),
    .request_address (sdram_request_address),
    .request_data    (sdram_request_data),
    .request_ready   (sdram_request_ready),
    .read_valid      (sdram_read_valid),
    .read_data       (sdram_read_data),
    .ready           (sdram_ready),
    .sdram_clk       (sdram_clk),
    .sdram_cke       (sdram_cke),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq)
  );

  // =========================================================================
  // Register port of the units
  // =========================================================================
  assign unit_read_data  = capture_read_data | readback_read_data | protection_read_data;
  assign unit_read_error = capture_read_error | readback_read_error | protection_read_error;
  assign unit_refused    = capture_refused | readback_refused | protection_refused;
  assign unit_timeout    = capture_timeout | readback_timeout | protection_timeout;

endmodule
