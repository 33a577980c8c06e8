// ===========================================================================
// tb_top.sv -- self-checking testbench of crescent_dpd_top
// ===========================================================================

`define CLK_BUS   dut.clk_bus
`define CLK_CORE  dut.clk_core
`define CORE_RST  dut.core_rst
`define LINK_RST  dut.link_rst
`define BUS_RST   dut.bus_rst
`define DACB_DIV  dut.u_clocks.dacb_divider
`ifndef OBS_RST
`define OBS_RST   dut.capture_obs_rst
`endif
`ifndef SDRAM_RST
`define SDRAM_RST dut.sdram_rst
`endif
`ifndef CAPTURE_WRITER
`define CAPTURE_WRITER dut.u_capture_writer
`endif

`include "sync_model.svh"

module tb_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real REF_HALF_NS = 1000.0 / 30.72 / 2.0;
  localparam real CORE_NS     = 1000.0 / 122.88;
  localparam real SLOT_NS     = 1000.0 / 15.36;
  localparam real OUT_NS      = SLOT_NS / 2.0;

  // The pin latency spans four cycles over the link phases, and LATENCY is
  // its middle rounded to a whole cycle (specification Section 5.3)
  localparam real LATENCY_SPREAD = 2.5;
  localparam int  MAX_OUT     = 65536;
  localparam int  TAINT_ROWS  = 17;

  // Link slots start on a fixed phase of the reference grid in every case
  localparam real LINK_PHASE_NS = 20.0;
  localparam int  CYCLES_PER_INPUT = 8;

  // ===========================================================================
  // Board
  // ===========================================================================

  logic       ref_clk    = 1'b0;
  logic       osc_25m    = 1'b0;
  logic       adc_clk;
  logic       rst_n      = 1'b0;
  logic [7:0] pa_alarm_n = 8'hFF;
  bit         ref_running = 1'b1;
  longint     ref_count   = 0;
  real        ref_last_edge_ns = 0.0;

  // The reference stays on its grid through a dropout, as the radio
  // reference of the baseband and the DACs would
  // Edges are placed from exact times, so the reference does not drift
  // against the link grid by the rounding of each half period
  always begin
    #(REF_HALF_NS * (ref_count + 1) - $realtime);
    ref_count++;
    ref_clk = ref_running & ref_count[0];
    if (ref_clk)
      ref_last_edge_ns = $realtime;
  end

  always #20.0 osc_25m = ~osc_25m;
  // The ADC clock rests low while a case stops it
  bit          adc_running = 1'b1;
  logic [11:0] adc_data_i, adc_data_q;
  logic [1:0]  adc_ovr;

  adc_model #(.PHASE_NS(5.0)) adc (
    .ref_clk    (ref_clk),
    .enable     (adc_running),
    .adc_clk    (adc_clk),
    .adc_data_i (adc_data_i),
    .adc_data_q (adc_data_q),
    .adc_ovr    (adc_ovr)
  );

  wire        bb_clk_p, bb_frame_p;
  wire  [7:0] bb_data_p;
  wire        daca_clk_p, daca_frame_p, daca_reset_n, daca_txen;
  wire  [7:0] daca_data_p;
  wire        dacb_clk_p, dacb_frame_p, dacb_reset_n, dacb_txen;
  wire  [7:0] dacb_data_p;
  wire  [7:0] pa_en;
  wire        sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire  [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  wire        irq_n;
  wire  [2:0] rf_sel;

  `include "qspi_host.svh"

  // The controller waits a shortened power-up time, and the SDRAM model is
  // told the same figure
  localparam int SDRAM_INIT_CYCLES = 200;

  crescent_dpd_top #(
    .SDRAM_INIT_CYCLES (SDRAM_INIT_CYCLES)
  ) dut (
    .ref_clk_p    (ref_clk),
    .bb_clk_p     (bb_clk_p),
    .bb_frame_p   (bb_frame_p),
    .bb_data_p    (bb_data_p),
    .daca_clk_p   (daca_clk_p),
    .daca_frame_p (daca_frame_p),
    .daca_data_p  (daca_data_p),
    .daca_reset_n (daca_reset_n),
    .daca_txen    (daca_txen),
    .dacb_clk_p   (dacb_clk_p),
    .dacb_frame_p (dacb_frame_p),
    .dacb_data_p  (dacb_data_p),
    .dacb_reset_n (dacb_reset_n),
    .dacb_txen    (dacb_txen),
    .pa_en        (pa_en),
    .pa_alarm_n   (pa_alarm_n),
    .adc_clk      (adc_clk),
    .adc_data_i   (adc_data_i),
    .adc_data_q   (adc_data_q),
    .adc_ovr      (adc_ovr),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq),
    .osc_25m      (osc_25m),
    .qspi_sclk    (qspi_sclk),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .rst_n        (rst_n),
    .irq_n        (irq_n),
    .rf_sel       (rf_sel)
  );

  // ===========================================================================
  // Bus-functional models
  // ===========================================================================


  sdram_board #(.NAME("sdram"), .INIT_CYCLES(SDRAM_INIT_CYCLES), .OE_PROBE(1'b0)) sdram (
    .sdram_clk        (sdram_clk),
    .sdram_cke        (sdram_cke),
    .sdram_ras_n      (sdram_ras_n),
    .sdram_cas_n      (sdram_cas_n),
    .sdram_we_n       (sdram_we_n),
    .sdram_ba         (sdram_ba),
    .sdram_a          (sdram_a),
    .sdram_dqm        (sdram_dqm),
    .sdram_dq         (sdram_dq),
    .fpga_dq_oe       (1'b0),
    .controller_reset (`SDRAM_RST)
  );

  link_bfm link (
    .bb_clk_p   (bb_clk_p),
    .bb_frame_p (bb_frame_p),
    .bb_data_p  (bb_data_p)
  );

  logic             dac_a_strobe, dac_b_strobe, dac_a_framed, dac_b_framed;
  logic [3:0][31:0] dac_a_words, dac_b_words;
  real              dac_a_ns, dac_b_ns;

  dac_monitor dac_a (
    .clk_p        (daca_clk_p),
    .frame_p      (daca_frame_p),
    .data_p       (daca_data_p),
    .strobe       (dac_a_strobe),
    .words        (dac_a_words),
    .framed       (dac_a_framed),
    .first_bit_ns (dac_a_ns)
  );

  // DAC B's frame pair is LVDS25E, 0.777 to 0.859 ns slower than LVDS, and
  // its clock and data leave 33 taps of 25 ps after their gearboxes
  dac_monitor #(.FRAME_PAD_NS(0.818), .OUTPUT_DELAY_NS(0.825)) dac_b (
    .clk_p        (dacb_clk_p),
    .frame_p      (dacb_frame_p),
    .data_p       (dacb_data_p),
    .strobe       (dac_b_strobe),
    .words        (dac_b_words),
    .framed       (dac_b_framed),
    .first_bit_ns (dac_b_ns)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  string            case_name, vectors;
  int               frame_length, release_row, outputs, rows;
  logic             expected_tag   [MAX_OUT];
  logic [7:0][31:0] expected_words [MAX_OUT];
  int               index_a [string];
  int               index_b [string];
  bit               repeated_a[string];
  bit               repeated_b[string];

  // Program steps: W address data, S row, M name
  byte              step_kind[$];
  int               step_address[$];
  int               step_value[$];
  string            step_name[$];
  int               step_next = 0;

  function automatic string dac_key(input logic [3:0][31:0] words);
    return $sformatf("%h", words);
  endfunction

  function automatic logic [3:0][31:0] expected_dac(input int j, input int dac);
    logic [3:0][31:0] words;
    for (int a = 0; a < 4; a++)
      words[a] = expected_words[j][4*dac + a];
    return words;
  endfunction

  task automatic load_vectors;
    int    file, count, tag;
    string line, key, word;
    logic [7:0][31:0] words;
    int    address, value;
    byte   kind;

    file = $fopen({vectors, "/info.txt"}, "r");
    if (file == 0) $fatal(1, "tb_top: cannot open %s/info.txt", vectors);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %d", key, value) != 2) continue;
      if (key == "frame_length") frame_length = value;
      if (key == "release_row")  release_row  = value;
      if (key == "rows")         rows         = value;
    end
    $fclose(file);

    file = $fopen({vectors, "/expected.txt"}, "r");
    if (file == 0) $fatal(1, "tb_top: cannot open %s/expected.txt", vectors);
    outputs = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", tag, words[0], words[1], words[2],
                      words[3], words[4], words[5], words[6], words[7]);
      if (count != 9) break;
      if (outputs >= MAX_OUT)
        $fatal(1, "tb_top: more than %0d samples in %s/expected.txt", MAX_OUT, vectors);
      expected_tag[outputs]   = tag[0];
      expected_words[outputs] = words;
      outputs++;
    end
    $fclose(file);

    // Content index per DAC, with repeated values marked
    for (int j = 0; j < outputs; j++) begin
      key = dac_key(expected_dac(j, 0));
      if (index_a.exists(key)) repeated_a[key] = 1'b1; else index_a[key] = j;
      key = dac_key(expected_dac(j, 1));
      if (index_b.exists(key)) repeated_b[key] = 1'b1; else index_b[key] = j;
    end

    file = $fopen({vectors, "/program.txt"}, "r");
    if (file == 0) $fatal(1, "tb_top: cannot open %s/program.txt", vectors);
    while ($fgets(line, file)) begin
      kind = line.getc(0);
      if (kind == "W" || kind == "X") begin
        void'($sscanf(line.substr(1, line.len() - 1), "%h %h", address, value));
        step_kind.push_back(kind); step_address.push_back(address);
        step_value.push_back(value); step_name.push_back("");
      end else if (kind == "S") begin
        void'($sscanf(line, "S %d", value));
        step_kind.push_back(kind); step_address.push_back(0);
        step_value.push_back(value); step_name.push_back("");
      end else if (kind == "M") begin
        void'($sscanf(line, "M %s", word));
        step_kind.push_back(kind); step_address.push_back(0);
        step_value.push_back(0); step_name.push_back(word);
      end
    end
    $fclose(file);

    link.load({vectors, "/link.txt"});
    if (negative == "frame_word") link.file_frame[5] ^= 32'h1;
    if (negative == "qspi_setup") qspi_setup_ns = 49.0;
    if (negative == "taint") taint_rows.push_back(release_row + 150);
    link.frame_length = frame_length;
    if (link.rows != rows)
      $fatal(1, "tb_top: link.txt has %0d rows, info.txt %0d", link.rows, rows);
  endtask

  // ===========================================================================
  // Output checker
  // ===========================================================================
  // Every non-zero DAC sample must equal one expected sample, found by its
  // content, and must leave at the same latency from its link row as every
  // other sample. Zero samples are mute and are accounted by the events.

  int     checked_start_row = 0;
  real    latency_ref_ns    = 0.0;
  bit     latency_set       = 1'b0;
  real    latency_min_ns    = 1.0e9;
  real    latency_max_ns    = -1.0e9;
  int     matched[2]        = '{0, 0};
  int     zero_samples[2]   = '{0, 0};
  int     mismatches        = 0;
  int     ambiguous         = 0;
  int     latency_errors    = 0;
  int     taint_errors      = 0;
  int     unsent_errors     = 0;
  int     repeat_errors     = 0;
  int     missing           = 0;
  int     shifted_samples   = 0;
  int     failures          = 0;
  bit     observed    [2][MAX_OUT];
  real    observed_ns [2][MAX_OUT];
  int     taint_rows[$];
  real    first_match_ns[2] = '{0.0, 0.0};

  // Sample log: DAC, time, expected index or -1 for a zero sample, -2 for a mismatch
  int     log_dac[$];
  real    log_ns[$];
  int     log_index[$];

  // Mute events
  string  event_name[$];
  real    event_ns[$];
  real    event_limit_ns[$];
  int     event_resume_row[$];
  real    event_end_ns[$];

  int     resume_failures   = 0;

  // Planted input faults that show each check failing once
  string  negative = "";
  initial void'($value$plusargs("negative=%s", negative));

  function automatic void fail(input string message);
    failures++;
    $display("%0t tb_top: ERROR %s", $realtime, message);
  endfunction

  // Rows from which a case expects the release, and so the latency, to have
  // moved on purpose. The first sample of the case sets the reference.
  int     shift_from_row[$];
  real    shift_by_ns[$];

  function automatic real latency_shift(input int row);
    real shift = 0.0;
    foreach (shift_from_row[k])
      if (row >= shift_from_row[k])
        shift = shift_by_ns[k];
    return shift;
  endfunction

  function automatic real expected_latency_ns(input int row);
    return latency_ref_ns + latency_shift(row);
  endfunction

  // A case that writes a new release point before a relock cannot tell in
  // which output slot the samples will leave. The first sample from the
  // given row on sets the shift, which must be whole output samples, and
  // every later sample is held to it.
  int     shift_follow_row = -1;

  function automatic void follow_shift(input int row, input real latency);
    int  samples;
    real shift;
    if (negative == "whole_samples") latency += 1.0;
    samples = int'($floor((latency - latency_ref_ns) / OUT_NS + 0.5));
    shift   = samples * OUT_NS;
    if (latency - latency_ref_ns - shift > 0.5 || latency - latency_ref_ns - shift < -0.5)
      fail($sformatf("row %0d latency %0.2f ns, not a whole number of output samples from %0.2f ns", row,
                     latency, latency_ref_ns));
    shift_from_row.push_back(shift_follow_row);
    shift_by_ns.push_back(shift);
    shift_follow_row = -1;
  endfunction

  function automatic real row_output_ns(input int j);
    int row = release_row + j / 2;
    return link.row_nominal_ns[row] + expected_latency_ns(row) + (j % 2) * OUT_NS;
  endfunction

  function automatic int index_for(input real at_ns, input real latency_ns);
    real position;
    position = 2.0 * (at_ns - latency_ns - link.start_ns) / SLOT_NS - 2.0 * (link.data_slot + 1);
    return int'($floor(position + 0.5)) - 2 * release_row;
  endfunction

  function automatic int index_at(input real at_ns);
    int guess = index_for(at_ns, latency_ref_ns);
    return index_for(at_ns, expected_latency_ns(release_row + guess / 2));
  endfunction

  // Transmit enable at the pins
  real txen_fall_ns[2] = '{0.0, 0.0};
  real txen_rise_ns[2] = '{0.0, 0.0};
  real txen_falls[2][$];
  always @(negedge daca_txen) begin txen_fall_ns[0] = $realtime; txen_falls[0].push_back($realtime); end
  always @(negedge dacb_txen) begin txen_fall_ns[1] = $realtime; txen_falls[1].push_back($realtime); end
  always @(posedge daca_txen) txen_rise_ns[0] = $realtime;
  always @(posedge dacb_txen) txen_rise_ns[1] = $realtime;

  // The enable must rise only once the mute after its clear has ended, which
  // shows that the pipeline was flushed. Both are sampled a cycle apart so
  // the check reads what the latch saw when it was set.
  logic txen_sampled = 1'b0, mute_sampled = 1'b1;
  always @(posedge `CLK_CORE) begin
    if (daca_txen === 1'b1 && txen_sampled !== 1'b1 && mute_sampled !== 1'b0)
      fail("DAC A transmit enable rose while the outputs were muted");
    txen_sampled <= daca_txen;
    mute_sampled <= dut.mute;
  end

  function automatic bit txen_low_during(input int dac, input real from_ns);
    logic level = dac == 0 ? daca_txen : dacb_txen;
    return level !== 1'b1 || txen_fall_ns[dac] > from_ns || txen_rise_ns[dac] > from_ns;
  endfunction

  localparam real DAC_BIT_NS = 1000.0 / 491.52;

  // Bit position, MSB first, of the first lane bit that differs from the
  // sample due near that time. The clocks can drift at a reference loss, so
  // the samples next to the due one are tried as well.
  function automatic int first_wrong_bit(input int dac, input logic [3:0][31:0] words, input real at_ns);
    int guess = latency_set ? index_at(at_ns) : -1;
    int best = 0, position;
    logic [3:0][31:0] expected;
    for (int j = guess - 2; j <= guess + 2; j++) begin
      if (guess < 0 || j < 0 || j >= outputs)
        continue;
      expected = expected_dac(j, dac);
      for (position = 0; position < 16; position++)
        if (differs(words, expected, position))
          break;
      if (position > best)
        best = position;
    end
    return best;
  endfunction

  function automatic bit differs(input logic [3:0][31:0] words, input logic [3:0][31:0] expected,
                                 input int position);
    for (int antenna = 0; antenna < 4; antenna++)
      if (words[antenna][31 - position] !== expected[antenna][31 - position]
          || words[antenna][15 - position] !== expected[antenna][15 - position])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int first_set_bit(input logic [3:0][31:0] words);
    for (int position = 0; position < 16; position++)
      for (int antenna = 0; antenna < 4; antenna++)
        if (words[antenna][31 - position] || words[antenna][15 - position])
          return position;
    return 16;
  endfunction

  int     unframed_errors   = 0;
  real    unchecked_from_ns  = 1.0e12;
  real    unchecked_until_ns = -1.0;
  int     unchecked_samples  = 0;

  // A window after a clock stop in which lanes that stopped with a data
  // lane high count as not yet muted. The event's mute limit bounds them.
  real    frozen_from_ns     = 1.0e12;
  real    frozen_until_ns    = -1.0;
  int     frozen_samples     = 0;
  int     early_errors      = 0;
  real    wrong_after_ns[2] = '{1.0e9, 1.0e9};
  int     disabled_errors[2]  = '{0, 0};
  real    disabled_after_ns[2] = '{1.0e9, 1.0e9};

  // Samples that failed with the transmit enable high, kept to place them
  // against the next fall of the enable
  int     failed_dac[$];
  real    failed_ns[$];

  function automatic void take_sample(input int dac, input logic [3:0][31:0] words, input bit framed,
                                      input real at_ns);
    string key;
    int    j, row, guess;
    real   latency;
    bit    found, repeated;
    real   wrong_ns;
    int    before_fall, wrong_bit;

    log_dac.push_back(dac);
    log_ns.push_back(at_ns);

    // A window in which the case expects no particular output
    if (at_ns >= unchecked_from_ns && at_ns <= unchecked_until_ns) begin
      log_index.push_back(-1);
      unchecked_samples++;
      return;
    end

    // The DAC holds zero and ignores its lanes while its transmit enable is
    // low, so a sample with any bit in that time is zero at the converter
    if (txen_low_during(dac, at_ns)) begin
      log_index.push_back(-1);
      found = dac == 0 ? index_a.exists(dac_key(words)) : index_b.exists(dac_key(words));
      if (words == '0 || (framed && found))
        return;

      // Bits sent before the enable fell must still be the model's or zero
      before_fall = txen_fall_ns[dac] > at_ns ? int'($ceil((txen_fall_ns[dac] - at_ns) / DAC_BIT_NS)) : 0;
      if (before_fall > 16 || negative == "txen") before_fall = 16;
      wrong_bit = first_wrong_bit(dac, words, at_ns);
      if (framed && wrong_bit < before_fall && first_set_bit(words) < before_fall) begin
        early_errors++;
        failed_dac.push_back(dac);
        failed_ns.push_back(at_ns);
        if (early_errors <= 4)
          fail($sformatf("DAC %s sample %h wrong in the %0d bits sent before the transmit enable fell",
                         dac == 0 ? "A" : "B", words, before_fall));
      end

      disabled_errors[dac]++;
      wrong_ns = at_ns + wrong_bit * DAC_BIT_NS;
      if (at_ns - txen_fall_ns[dac] < disabled_after_ns[dac])
        disabled_after_ns[dac] = at_ns - txen_fall_ns[dac];
      if (wrong_ns - txen_fall_ns[dac] < wrong_after_ns[dac])
        wrong_after_ns[dac] = wrong_ns - txen_fall_ns[dac];
      if (disabled_errors[dac] <= 8)
        $display("%0t tb_top: DAC %s sample %h (framed %0d) ignored, first bit %0.2f ns and first wrong bit %0.2f ns after the transmit enable fell at %0.1f ns",
                 $realtime, dac == 0 ? "A" : "B", words, framed, at_ns - txen_fall_ns[dac],
                 wrong_ns - txen_fall_ns[dac], txen_fall_ns[dac]);
      return;
    end

    if (!framed && words != '0 && at_ns >= frozen_from_ns && at_ns <= frozen_until_ns) begin
      frozen_samples++;
      log_index.push_back(-2);
      return;
    end
    if (!framed && words != '0) begin
      unframed_errors++;
      failed_dac.push_back(dac);
      failed_ns.push_back(at_ns);
      if (unframed_errors <= 4)
        fail($sformatf("DAC %s lanes stopped framing with a data lane high", dac == 0 ? "A" : "B"));
      log_index.push_back(-2);
      return;
    end
    if (words == '0) begin
      zero_samples[dac]++;
      log_index.push_back(-1);
      return;
    end

    key    = dac_key(words);
    found  = dac == 0 ? index_a.exists(key) : index_b.exists(key);
    repeated = dac == 0 ? repeated_a.exists(key) : repeated_b.exists(key);
    j      = found ? (dac == 0 ? index_a[key] : index_b[key]) : -2;
    if (found && repeated) begin
      guess = latency_set ? index_at(at_ns) : -1;
      if (guess >= 0 && guess < outputs && dac_key(expected_dac(guess, dac)) == key) begin
        j = guess;
      end else begin
        ambiguous++;
        log_index.push_back(-3);
        return;
      end
    end

    if (j < 0) begin
      mismatches++;
      failed_dac.push_back(dac);
      failed_ns.push_back(at_ns);
      log_index.push_back(-2);
      if (mismatches <= 8) begin
        guess = latency_set ? index_at(at_ns) : -1;
        if (guess >= 0 && guess < outputs)
          $display("%0t tb_top: MISMATCH DAC %s got %h, expected %h (sample %0d, row %0d, tag %0d)",
                   $realtime, dac == 0 ? "A" : "B", words, expected_dac(guess, dac), guess,
                   release_row + guess / 2, expected_tag[guess]);
        else
          $display("%0t tb_top: MISMATCH DAC %s got %h, no expected sample near %0.1f ns",
                   $realtime, dac == 0 ? "A" : "B", words, at_ns);
      end
      return;
    end

    row = release_row + j / 2;
    log_index.push_back(j);
    if (!link.row_sent[row]) begin
      unsent_errors++;
      if (unsent_errors <= 4)
        fail($sformatf("DAC %0d sample %0d belongs to row %0d, which was never sent", dac, j, row));
      return;
    end

    latency = at_ns - link.row_nominal_ns[row] - (j % 2) * OUT_NS;
    if (negative == "latency" && row == 400) latency += 1.0;
    if (negative == "skew" && dac == 1) at_ns += 2.0;
    if (latency_set && shift_follow_row >= 0 && row >= shift_follow_row)
      follow_shift(row, latency);
    if (!latency_set) begin
      latency_ref_ns = latency;
      latency_set    = 1'b1;
    end else if (latency > expected_latency_ns(row) + 0.5 || latency < expected_latency_ns(row) - 0.5) begin
      latency_errors++;
      if (latency_errors <= 8)
        fail($sformatf("DAC %s row %0d latency %0.2f ns, expected %0.2f ns", dac == 0 ? "A" : "B",
                       row, latency, expected_latency_ns(row)));
    end
    if (latency_shift(row) != 0.0) shifted_samples++;
    latency -= latency_shift(row);
    if (latency < latency_min_ns) latency_min_ns = latency;
    if (latency > latency_max_ns) latency_max_ns = latency;

    foreach (taint_rows[k])
      if (row >= taint_rows[k] && row <= taint_rows[k] + TAINT_ROWS) begin
        taint_errors++;
        if (taint_errors <= 4)
          fail($sformatf("row %0d left the DAC %s although it depends on bad row %0d", row,
                         dac == 0 ? "A" : "B", taint_rows[k]));
      end

    if (observed[dac][j]) begin
      repeat_errors++;
      if (repeat_errors <= 4)
        fail($sformatf("DAC %0d sample %0d seen twice", dac, j));
    end
    if (negative == "missing" && j == 1300) return;
    if (matched[dac] == 0)
      first_match_ns[dac] = at_ns;
    observed[dac][j]    = 1'b1;
    observed_ns[dac][j] = at_ns;
    matched[dac]++;
  endfunction

  always @(dac_a_strobe) take_sample(0, dac_a_words, dac_a_framed, dac_a_ns);
  always @(dac_b_strobe) take_sample(1, dac_b_words, dac_b_framed, dac_b_ns);

  // Port B writes against the tags of samples in flight. A sample is in
  // flight from the buffer output to the datapath output, and each input
  // sample gives two output samples.
  int in_flight[2] = '{0, 0};
  int ownership_errors = 0;
  int port_b_writes = 0;

  always @(posedge `CLK_CORE)
    if (`CORE_RST) begin
      in_flight[0] = 0;
      in_flight[1] = 0;
    end else begin
      if (dut.buffer_valid) in_flight[dut.sample_tag] += 2;
      if (dut.datapath_valid && in_flight[dut.datapath_tag] > 0) in_flight[dut.datapath_tag] -= 1;
    end

  always @(posedge `CLK_BUS)
    if (|dut.tbl_we) begin
      port_b_writes++;
      if (in_flight[dut.tbl_addr[8]] > 0 || negative == "ownership") begin
        ownership_errors++;
        if (ownership_errors <= 4)
          fail($sformatf("port B write to bank %0d while %0d samples of that tag are in flight",
                         dut.tbl_addr[8], in_flight[dut.tbl_addr[8]]));
      end
    end

  // Copies of the active bank into the shadow bank, seen at port B
  int    copy_starts  = 0;
  real   copy_last_ns = -1.0e9;

  always @(posedge `CLK_BUS)
    if (|dut.tbl_we && dut.tbl_copy) begin
      if ($realtime - copy_last_ns > 100.0)
        copy_starts++;
      copy_last_ns = $realtime;
    end

  // Swap handshake edges
  real   flip_ns[$];
  real   request_rise_ns[$];
  real   acknowledge_rise_ns[$];

  event  tag_flipped;
  logic  tag_clocked = 1'b0;

  // The tag is taken on the clock and out of reset only. An armed swap shows
  // its new tag while the core is in reset and the buffer has stopped.
  always @(posedge `CLK_CORE)
    if (!`CORE_RST && dut.sample_tag !== tag_clocked) begin
      tag_clocked = dut.sample_tag;
      flip_ns.push_back($realtime);
      -> tag_flipped;
    end

  always @(posedge dut.swap_request)     request_rise_ns.push_back($realtime);
  always @(posedge dut.swap_acknowledge) acknowledge_rise_ns.push_back($realtime);

  // Rows at which the bank tag changes at the buffer output, found by the
  // antenna 0 word that leaves with the first sample of the new tag
  logic  tag_seen   = 1'b0;
  real   flip_row_ns[$];
  int    flip_row[$];
  string flip_rows  = "";
  int    flip_count = 0;

  // First row released after each core reset, the F of the mute hold
  bit    restarting = 1'b1;
  real   restart_ns[$];
  int    restart_row[$];

  function automatic int released_row;
    for (int r = link.last_row; r >= 0 && r > link.last_row - 64; r--)
      if (link.file_data[r][0] == dut.buffer_data[0])
        return r;
    return -1;
  endfunction

  always @(posedge `CLK_CORE)
    if (`CORE_RST) begin
      restarting = 1'b1;
    end else if (dut.buffer_valid) begin
      if (dut.sample_tag !== tag_seen) begin
        flip_rows = {flip_rows, flip_count == 0 ? "" : ",", $sformatf("%0d", released_row())};
        flip_count++;
        flip_row_ns.push_back($realtime);
        flip_row.push_back(released_row());
      end
      tag_seen = dut.sample_tag;
      if (restarting) begin
        restart_ns.push_back($realtime);
        restart_row.push_back(released_row() + int'(negative == "restart_row"));
        restarting = 1'b0;
      end
    end

  // Resume row of an event that holds the core in reset
  localparam int AFTER_RESTART = -2;

  function automatic void add_event(input string name, input real at_ns, input real limit_ns,
                                    input int resume_row);
    event_name.push_back(name);
    event_ns.push_back(at_ns);
    event_limit_ns.push_back(negative == "mute_limit" && limit_ns > 0.0 ? 1.0 : limit_ns);
    event_resume_row.push_back(resume_row);
    event_end_ns.push_back(at_ns);
  endfunction

  // ===========================================================================
  // Evaluation
  // ===========================================================================

  // A later event that starts before the resume row is due decides the
  // resume instead
  function automatic bit superseded(input int e, input int row);
    real due_ns = link.start_ns + (link.data_slot + row + 1) * SLOT_NS + latency_ref_ns;
    foreach (event_ns[other])
      if (other != e && event_ns[other] > event_ns[e] && event_ns[other] < due_ns)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void evaluate_events;
    real zero_ns, resume_ns, mute_ns, resume_latency_ns, deviation_ns;
    int  resume_row, resume_index, resumes_checked;
    real deviation_max_ns;

    resumes_checked  = 0;
    deviation_max_ns = 0.0;
    foreach (event_name[e]) begin
      mute_ns    = 0.0;
      resume_row = -1;
      resume_latency_ns = 0.0;
      event_end_ns[e] = event_ns[e];
      if (event_resume_row[e] == AFTER_RESTART) begin
        foreach (restart_ns[k])
          if (restart_ns[k] > event_ns[e]) begin
            event_resume_row[e] = restart_row[k] + 64;
            break;
          end
        if (event_resume_row[e] == AFTER_RESTART)
          fail($sformatf("event %s: no row released after the core reset", event_name[e]));
      end
      for (int dac = 0; dac < 2; dac++) begin
        zero_ns      = -1.0;
        resume_ns    = -1.0;
        resume_index = -1;
        foreach (log_dac[k]) begin
          if (log_dac[k] != dac || log_ns[k] < event_ns[e]) continue;
          if (zero_ns < 0.0) begin
            if (log_index[k] == -1) zero_ns = log_ns[k];
          end else if (log_index[k] >= 0) begin
            resume_ns    = log_ns[k];
            resume_index = log_index[k];
            break;
          end
        end
        if (zero_ns < 0.0) begin
          fail($sformatf("event %s: DAC %s never muted", event_name[e], dac == 0 ? "A" : "B"));
          continue;
        end
        if (zero_ns - event_ns[e] > mute_ns)
          mute_ns = zero_ns - event_ns[e];
        if (resume_index < 0) begin
          fail($sformatf("event %s: DAC %s never resumed", event_name[e], dac == 0 ? "A" : "B"));
          event_end_ns[e] = 1.0e12;
          continue;
        end
        if (resume_ns > event_end_ns[e])
          event_end_ns[e] = resume_ns;
        if (resume_row >= 0 && resume_row != release_row + resume_index / 2)
          fail($sformatf("event %s: DAC A and DAC B resumed on different rows", event_name[e]));
        resume_row = release_row + resume_index / 2;

        // Latency of the first sample after the event
        resume_latency_ns = resume_ns - link.row_nominal_ns[resume_row] - (resume_index % 2) * OUT_NS;
        deviation_ns = resume_latency_ns - expected_latency_ns(resume_row);
        if (deviation_ns < 0.0) deviation_ns = -deviation_ns;
        if (deviation_ns > deviation_max_ns) deviation_max_ns = deviation_ns;
        if (deviation_ns > 0.5)
          fail($sformatf("event %s: DAC %s resumed at latency %0.2f ns, expected %0.2f ns", event_name[e],
                         dac == 0 ? "A" : "B", resume_latency_ns, expected_latency_ns(resume_row)));
        else if (dac == 1)
          resumes_checked++;
      end

      $display("tb_top: event %-14s at %10.1f ns  mute %6.1f ns (limit %6.1f)  resume row %0d latency %0.2f cycles%s",
               event_name[e], event_ns[e], mute_ns, event_limit_ns[e], resume_row, resume_latency_ns / CORE_NS,
               event_resume_row[e] < 0 ? ""
               : superseded(e, event_resume_row[e]) ? $sformatf(" (model %0d, later event first)", event_resume_row[e])
               : $sformatf(" (model %0d)", event_resume_row[e]));
      if (event_limit_ns[e] > 0.0 && mute_ns > event_limit_ns[e])
        fail($sformatf("event %s: mute %0.1f ns, limit %0.1f ns", event_name[e], mute_ns,
                       event_limit_ns[e]));
      if (event_resume_row[e] >= 0 && resume_row != event_resume_row[e]
          && !superseded(e, event_resume_row[e])) begin
        resume_failures++;
        fail($sformatf("event %s: resumed on row %0d, model row %0d", event_name[e], resume_row,
                       event_resume_row[e]));
      end
    end
    if (event_name.size() > 0)
      figure($sformatf("events=%0d resumed_at_latency=%0d resume_deviation=%0.3fns", event_name.size(),
                       resumes_checked, deviation_max_ns));
  endfunction

  // Every expected sample whose time falls in the checked span and outside
  // the mute events must have been seen on both DACs
  function automatic void evaluate_coverage(input real until_ns);
    real at_ns, from_ns;
    bit  excused;
    int  row;
    from_ns = first_match_ns[0] > first_match_ns[1] ? first_match_ns[0] : first_match_ns[1];
    for (int j = 0; j < outputs; j++) begin
      row = release_row + j / 2;
      if (row < checked_start_row || !link.row_sent[row]) continue;
      at_ns = row_output_ns(j);
      if (at_ns < from_ns || at_ns > until_ns) continue;
      excused = at_ns >= unchecked_from_ns && at_ns <= unchecked_until_ns;
      foreach (event_ns[e])
        if (at_ns >= event_ns[e] - 1.0 && at_ns <= event_end_ns[e] + 1.0)
          excused = 1'b1;
      if (excused) continue;
      for (int dac = 0; dac < 2; dac++)
        if (!observed[dac][j]) begin
          missing++;
          if (missing <= 8)
            fail($sformatf("DAC %s sample %0d (row %0d, due at %0.1f ns) was not seen",
                           dac == 0 ? "A" : "B", j, row, at_ns));
        end
    end
  endfunction

  // A failed sample that the enable fall follows closely points at the
  // order of the mute and the enable in the RTL
  function automatic void place_failures;
    real next_fall;
    foreach (failed_dac[k]) begin
      next_fall = -1.0;
      foreach (txen_falls[failed_dac[k]][f])
        if (txen_falls[failed_dac[k]][f] > failed_ns[k]) begin
          next_fall = txen_falls[failed_dac[k]][f];
          break;
        end
      if (k < 8) begin
        if (next_fall < 0.0)
          $display("tb_top: failed DAC %s sample at %0.1f ns, no later transmit enable fall",
                   failed_dac[k] == 0 ? "A" : "B", failed_ns[k]);
        else
          $display("tb_top: failed DAC %s sample at %0.1f ns, first bit %0.2f ns before the transmit enable fell",
                   failed_dac[k] == 0 ? "A" : "B", failed_ns[k], next_fall - failed_ns[k]);
      end
    end
    for (int dac = 0; dac < 2; dac++)
      if (disabled_errors[dac] > 0)
        figure($sformatf("ignored_%s=%0d(first_bit_after_txen_fall=%0.2fns first_wrong_bit_after=%0.2fns)",
                         dac == 0 ? "a" : "b", disabled_errors[dac], disabled_after_ns[dac],
                         wrong_after_ns[dac]));
  endfunction

  real skew_max_ns = 0.0;

  function automatic void evaluate_skew;
    real skew;
    for (int j = 0; j < outputs; j++)
      if (observed[0][j] && observed[1][j]) begin
        skew = observed_ns[1][j] - observed_ns[0][j];
        if (skew < 0.0) skew = -skew;
        if (skew > skew_max_ns) skew_max_ns = skew;
      end
    if (skew_max_ns > 1.0)
      fail($sformatf("DAC B leaves up to %0.2f ns away from DAC A for the same sample", skew_max_ns));

    // Lane timing at each DAC's sampling point
    if (dac_a.window_errors > 0 || dac_b.window_errors > 0)
      fail($sformatf("%0d DAC A and %0d DAC B lane changes inside the DAC sampling window",
                     dac_a.window_errors, dac_b.window_errors));
    figure($sformatf("dac_window_closest=%0.3fns/%0.3fns frame_b_lead=%0.3f..%0.3fns", dac_a.closest_ns,
                     dac_b.closest_ns, dac_b.frame_lead_min_ns, dac_b.frame_lead_max_ns));
  endfunction

  string figures = "";

  function automatic void figure(input string text);
    figures = {figures, " ", text};
  endfunction

  task automatic finish_case(input bit read_latency = 1'b1);
    real         until_ns;
    logic [31:0] word;
    // Training follows the last data row and mutes the outputs, so only
    // samples due before the end of the data are required
    until_ns = $realtime - 1500.0;
    if (link.last_row >= 0 && link.row_nominal_ns[link.last_row] < until_ns)
      until_ns = link.row_nominal_ns[link.last_row];

    // The odd output sample that carries an input sample leaves 7.5 input
    // samples after the even one of the same row
    if (latency_set && latency_ref_ns + 7.5 * SLOT_NS > 2000.0)
      fail($sformatf("latency %0.1f ns with the half-band delay, limit 2000 ns",
                     latency_ref_ns + 7.5 * SLOT_NS));
    // LATENCY is the middle of a four-cycle span over the link phases
    if (read_latency) begin
      read_word(REG_LATENCY, word);
      figure($sformatf("latency_register=%0d", word[15:0]));
      if (latency_set && (word[15:0] > latency_ref_ns / CORE_NS + 7.5 * CYCLES_PER_INPUT + LATENCY_SPREAD
                          || word[15:0] < latency_ref_ns / CORE_NS + 7.5 * CYCLES_PER_INPUT - LATENCY_SPREAD))
        fail($sformatf("LATENCY reads %0d, measured %0.2f cycles plus %0.0f of half-band delay",
                       word[15:0], latency_ref_ns / CORE_NS, 7.5 * CYCLES_PER_INPUT));
    end

    if ($test$plusargs("dump_samples"))
      foreach (log_dac[k])
        $display("tb_top: sample %s %12.3f ns index %0d", log_dac[k] == 0 ? "A" : "B", log_ns[k], log_index[k]);

    evaluate_events();
    evaluate_coverage(until_ns);
    evaluate_skew();
    place_failures();

    if (!latency_set) fail("no DAC sample matched the model");
    if (matched[0] < 100 || matched[1] < 100)
      fail($sformatf("only %0d and %0d samples matched", matched[0], matched[1]));
    if (mismatches > 0)    fail($sformatf("%0d samples differ from the model", mismatches));
    if (latency_errors > 0) fail($sformatf("%0d samples left at another latency", latency_errors));
    if (taint_errors > 0)  fail($sformatf("%0d samples depended on a bad row", taint_errors));
    if (unsent_errors > 0) fail($sformatf("%0d samples of rows never sent", unsent_errors));
    if (repeat_errors > 0) fail($sformatf("%0d samples repeated", repeat_errors));
    if (missing > 0)       fail($sformatf("%0d expected samples missing outside mute events", missing));
    if (link.frame_mismatches > 0)
      fail($sformatf("link BFM frame word differs from the model on %0d rows", link.frame_mismatches));
    if (qspi_errors > 0)   fail($sformatf("%0d QSPI timing errors", qspi_errors));
    if (ownership_errors > 0)
      fail($sformatf("%0d port B writes hit a bank in use", ownership_errors));
    figure($sformatf("port_b_writes=%0d flip_rows=%s", port_b_writes, flip_count ? flip_rows : "none"));

    if (shift_from_row.size() > 0)
      figure($sformatf("shifted_samples=%0d", shifted_samples));
    if (unchecked_samples > 0)
      figure($sformatf("unchecked_samples=%0d", unchecked_samples));
    if (frozen_samples > 0)
      figure($sformatf("frozen_samples=%0d", frozen_samples));

`ifdef SYNC_MODEL
    report_sync_model();
`endif

    $display("tb_top: %s latency %0.2f cycles (%0.2f ns, spread %0.3f ns) matched %0d/%0d zero %0d/%0d ambiguous %0d skew %0.3f ns%s",
             case_name, latency_ref_ns / CORE_NS, latency_ref_ns, latency_max_ns - latency_min_ns,
             matched[0], matched[1], zero_samples[0], zero_samples[1], ambiguous, skew_max_ns, figures);
    $display("tb_top: %s latency_cycles=%0.2f", case_name, latency_ref_ns / CORE_NS);
    if (failures == 0)
      $display("tb_top: %s PASS", case_name);
    else
      $display("tb_top: %s FAIL (%0d errors, %0d of them a resume row)", case_name, failures,
               resume_failures);
    $finish;
  endtask

  // ===========================================================================
  // Host tasks
  // ===========================================================================

  localparam logic [23:0] REG_ID            = 24'h000000;
  localparam logic [23:0] REG_STATUS        = 24'h000002;
  localparam logic [23:0] REG_FAULTS        = 24'h000003;
  localparam logic [23:0] REG_CONTROL       = 24'h000004;
  localparam logic [23:0] REG_SWAP          = 24'h000005;
  localparam logic [23:0] REG_RELEASE_POINT = 24'h000006;
  localparam logic [23:0] REG_ARRIVAL       = 24'h000007;
  localparam logic [23:0] REG_FRAME_LENGTH  = 24'h000008;
  localparam logic [23:0] REG_CRC_ERRORS    = 24'h000009;
  localparam logic [23:0] REG_LATENCY       = 24'h00000A;
  localparam logic [23:0] REG_PA_ENABLE     = 24'h00000B;
  localparam logic [23:0] REG_LANE_DELAY    = 24'h000010;
  localparam logic [23:0] REG_LANE_OFFSET   = 24'h000020;

  int  release_point = -1;
  int  swaps_done    = 0;
  int  sequence_seen = 0;
  int  latency_cycles = 0;

  function automatic real drain_limit_ns;
    return latency_cycles * CORE_NS;
  endfunction

  task automatic wait_row(input int row);
    while (link.last_row < row)
      @(link.slot_done);
  endtask

  task automatic expect_register(input logic [23:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] word;
    read_word(address, word);
    if ((word & mask) !== (value & mask))
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, word, address, value, mask));
  endtask

  // Writes consecutive W steps as bursts, up to the next S or M step
  task automatic run_writes;
    logic [31:0] words[$];
    int          base;
    while (step_next < step_kind.size() && step_kind[step_next] inside {"W", "X"}) begin
      words.delete();
      base = step_address[step_next];
      while (step_next < step_kind.size() && step_kind[step_next] inside {"W", "X"}
             && step_address[step_next] == base + words.size() && words.size() < 64) begin
        words.push_back(step_value[step_next]);
        step_next++;
      end
      qspi_write(base[23:0], words);
    end
  endtask

  task automatic wait_swap_done(input int limit_us);
    logic [31:0] word;
    real         deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      read_word(REG_SWAP, word);
      if ($realtime > deadline) begin
        fail("swap still pending at the time-out");
        return;
      end
    end while (word[0]);
    if (word[9:8] != 2'(sequence_seen + 1))
      fail($sformatf("swap sequence count %0d after swap %0d, expected %0d", word[9:8],
                     swaps_done + 1, (sequence_seen + 1) % 4));

    // Pending is sampled at the dummy edge, about 500 ns before the read ends
    if (flip_ns.size() == 0 || copy_last_ns < flip_ns[$] || copy_last_ns > $realtime - 500.0
        || negative == "copy")
      fail($sformatf("swap %0d: pending cleared before the copy after the flip had ended",
                     swaps_done + 1));
    sequence_seen = word[9:8];
    swaps_done++;
  endtask

  // Arms a swap so that it lands on the frame start at the given data row
  task automatic swap_at(input int row, input int ahead_rows);
    wait_row(row - frame_length + ahead_rows);
    if (link.last_row > row - 8)
      fail($sformatf("arm for the frame start at row %0d only at row %0d", row, link.last_row));
    write_word(REG_SWAP, 32'h1);
    wait_swap_done(400);
  endtask

  // Runs the program up to the next M step or its end
  task automatic run_program;
    while (step_next < step_kind.size()) begin
      case (step_kind[step_next])
        "W", "X": run_writes();
        "S": begin
          step_next++;
          swap_at(step_value[step_next - 1], 4);
        end
        default: begin
          step_next++;
          return;
        end
      endcase
    end
  endtask

  function automatic int next_frame_start(input int row);
    while (!link.is_frame_start(row))
      row++;
    return row;
  endfunction

  // Model row at which outputs resume after a relock that starts with data row
  function automatic int relock_resume(input int first_row);
    return next_frame_start(first_row) + frame_length + 64;
  endfunction

  // ===========================================================================
  // Bring-up
  // ===========================================================================

  // A case may set another FRAME_LENGTH than the link sends
  int frame_length_setting = -1;

  task automatic bring_up(input bit start_link = 1'b1, input bit lock_event = 1'b1);
    logic [31:0] word;
    int offsets[8] = '{0, 3, 1, 7, 2, 5, 4, 6};

    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #3000.0;

    read_word(REG_ID, word);
    if (word !== 32'h43445044)
      fail($sformatf("ID reads %h", word));
    read_word(REG_LATENCY, word);
    latency_cycles = word[15:0];
    write_word(REG_FRAME_LENGTH, frame_length_setting >= 0 ? frame_length_setting : frame_length);
    write_word(REG_PA_ENABLE, 32'hFF);
    if (release_point >= 0)
      write_word(REG_RELEASE_POINT, release_point);
    run_writes();

    // Baseband starts after the load: training, then data row 0 as a frame start
    if (start_link) begin
      link.set_lane_offsets(offsets);
      link.start(SLOT_NS * $ceil(($realtime + 100.0) / SLOT_NS) + LINK_PHASE_NS);
      link.send_training(64);
      link.begin_data(64);
      wait_row(release_row);
      if (lock_event)
        add_event("lock", link.row_end_ns[release_row], 0.0, release_row + 64);
    end
  endtask

  task automatic retrain(input int count);
    int ahead = frame_length >= 32 ? 16 : frame_length / 2;
    int first;
    first = int'(link.slot + 1 + count - link.data_slot);
    while (!link.is_frame_start(first + ahead))
      first++;
    link.send_training(int'(first - (link.slot + 1 - link.data_slot)));
  endtask

  task automatic soft_reset(input int bit_index, output real at_ns);
    write_word(REG_CONTROL, 32'(1 << bit_index));
    at_ns = $realtime - 6.0 * qspi_half_ns;
  endtask

  // ===========================================================================
  // Crossing probes
  // ===========================================================================
  // A multi-bit value on the far side of a crossing must be one that its
  // source held. Only a synchronizer that resolves at random can tear one.
  // The probes read RTL nets, so the netlist build leaves them out.

  int tear_reports = 0;

`ifdef SYNC_MODEL
  int sync_seed;
  bit crc_count_held[int];
  bit lane_offset_held[int];
  bit frame_length_held[int];
  bit lane_delay_held[int];

  initial begin
    crc_count_held[0]    = 1'b1;
    frame_length_held[0] = 1'b1;
    for (int lane = 0; lane < 9; lane++) begin
      lane_offset_held[32 * lane] = 1'b1;
      lane_delay_held[128 * lane] = 1'b1;
    end
    void'($value$plusargs("sync_window_ns=%f", sync_model_pkg::window_ns));
    if (!$value$plusargs("verilator+seed+%d", sync_seed))
      sync_seed = 0;
    $display("tb_top: sync_model window_ns=%0.3f seed=%0d", sync_model_pkg::window_ns, sync_seed);
  end

  // Per-site counts, then the totals that run.sh picks up
  function automatic void report_sync_model();
    int touched = 0, late_sites = 0;
    foreach (sync_model_pkg::site_changes[site]) begin
      if (sync_model_pkg::site_changes[site] > 0)
        touched++;
      if (sync_model_pkg::site_late[site] > 0)
        late_sites++;
      $display("tb_top: sync_model site %s changes=%0d late=%0d", site, sync_model_pkg::site_changes[site],
               sync_model_pkg::site_late[site]);
    end
    $display("tb_top: sync_model window_ns=%0.3f seed=%0d changes=%0d resolved_late=%0d sites=%0d touched=%0d late_sites=%0d",
             sync_model_pkg::window_ns, sync_seed, sync_model_pkg::changes, sync_model_pkg::resolved_late,
             sync_model_pkg::site_changes.size(), touched, late_sites);

    // Without a seed Verilator draws one from the system, so the run cannot be repeated
    if (sync_model_pkg::window_ns > 0.0 && sync_seed == 0)
      fail("synchronizer model on without +verilator+seed+, so its draws cannot be repeated");
  endfunction

  always @(dut.crc_error_count)
    crc_count_held[int'(dut.crc_error_count)] = 1'b1;

  always @(dut.lane_offset)
    for (int lane = 0; lane < 9; lane++)
      lane_offset_held[32 * lane + int'(dut.lane_offset[lane])] = 1'b1;

  always @(dut.frame_length)
    frame_length_held[int'(dut.frame_length)] = 1'b1;

  always @(dut.lane_delay)
    for (int lane = 0; lane < 9; lane++)
      lane_delay_held[128 * lane + int'(dut.lane_delay[lane])] = 1'b1;

  function automatic void report_tear(input string what, input int value);
    if (tear_reports < 8)
      fail($sformatf("%s takes %0d (%h), a value its source never held", what, value, value));
    tear_reports++;
  endfunction

  // The plant reads the count with its top bit flipped, a value never reached
  always @(posedge `CLK_CORE) begin
    if (!crc_count_held.exists(int'(dut.u_core_port.count_sync ^ {negative == "tear", 15'd0})))
      report_tear("CRC error count in clk_core", int'(dut.u_core_port.count_sync));
    for (int lane = 0; lane < 9; lane++)
      if (!lane_offset_held.exists(32 * lane + int'(dut.u_core_port.offset_sync[lane])))
        report_tear($sformatf("offset of lane %0d in clk_core", lane), int'(dut.u_core_port.offset_sync[lane]));
  end

  always @(posedge dut.clk_link) begin
    if (!frame_length_held.exists(int'(dut.u_link_receiver.framer.length)))
      report_tear("frame length in clk_link", int'(dut.u_link_receiver.framer.length));
    for (int lane = 0; lane < 9; lane++)
      if (!lane_delay_held.exists(128 * lane + int'(dut.u_link_receiver.framer.tap_target[lane])))
        report_tear($sformatf("delay target of lane %0d in clk_link", lane),
                    int'(dut.u_link_receiver.framer.tap_target[lane]));
  end
`endif

  // Grid phase copies in the elastic buffer and the capture core
  bit grid_copy_reported = 1'b0;

  always @(posedge `CLK_CORE)
    if (!dut.core_rst && !grid_copy_reported
        && (dut.u_elastic_buffer.grid_phase !== (dut.grid_phase ^ {1'b0, negative == "grid_copy"})
            || dut.u_capture_core.grid_phase !== dut.grid_phase)) begin
      grid_copy_reported = 1'b1;
      fail($sformatf("grid phase copies %0d (buffer) and %0d (capture) against the grid at %0d",
                     dut.u_elastic_buffer.grid_phase, dut.u_capture_core.grid_phase, dut.grid_phase));
    end

  bit case_go = 1'b0;
  bit claimed = 1'b0;

  `include "cases.svh"
  `include "cases_reset_access.svh"
  `include "cases_long.svh"

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int timeout_us, dacb_phase;
    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "tb_top: +case= missing");
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "tb_top: +vectors= missing");
    if (!$value$plusargs("release_point=%d", release_point)) release_point = -1;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 3000;
    if ($value$plusargs("dacb_phase=%d", dacb_phase)) begin
      `DACB_DIV.count       = (2 - dacb_phase) % 2;
      `DACB_DIV.start_phase = dacb_phase;
    end
    load_vectors();

    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("time-out after %0d us: link slot %0d, last row %0d, stopped until %0d, training %0d",
                       timeout_us, link.slot, link.last_row, link.stopped_until, link.training_left));
        finish_case(1'b0);
      end
    join_none

    case_go = 1'b1;
    #1.0;
    if (!claimed)
      $fatal(1, "tb_top: unknown case %s", case_name);
  end

endmodule
