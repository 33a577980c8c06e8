// ===========================================================================
// xcheck_tb.sv -- four-state check of the top-level outputs
// ===========================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real REF_HALF_NS = 1000.0 / 30.72 / 2.0;
  localparam real ADC_HALF_NS = 1000.0 / 61.44 / 2.0;
  localparam real BIT_NS      = 1000.0 / 491.52;
  localparam real QSPI_HALF_NS = 25.0;

  localparam int  FRAME_LENGTH  = 16;
  localparam int  TRAINING_ROWS = 48;
  localparam real RELEASE_LIMIT_NS = 12000.0;
  localparam real RUN_NS        = 9000.0;

  localparam logic [31:0] TRAINING_WORD = 32'hA5C3_0F96;

  // ===========================================================================
  // Board
  // ===========================================================================
  logic       ref_clk = 1'b0, osc_25m = 1'b0, adc_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] pa_alarm_n = 8'hFF;

  always #(REF_HALF_NS) ref_clk = ~ref_clk;
  always #20.0 osc_25m = ~osc_25m;
  always #(ADC_HALF_NS) adc_clk = ~adc_clk;

  logic       bb_clk = 1'b0, bb_frame = 1'b0;
  logic [7:0] bb_data = '0;

  logic       qspi_sclk = 1'b0, qspi_cs_n = 1'b1, host_oe = 1'b0;
  logic [3:0] host_out = '0;
  wire  [3:0] qspi_io;

  assign qspi_io = host_oe ? host_out : 4'bzzzz;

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

  crescent_dpd_top dut (
    .ref_clk_p    (ref_clk),
    .bb_clk_p     (bb_clk),
    .bb_frame_p   (bb_frame),
    .bb_data_p    (bb_data),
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
    .adc_data_i   (12'd0),
    .adc_data_q   (12'd0),
    .adc_ovr      (2'd0),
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
  // Baseband link
  // ===========================================================================
  // Training rows, then data rows with a frame start every FRAME_LENGTH
  // rows. All lanes are in phase, and the clock edge sits in mid-bit.
  bit  link_running = 1'b0;
  int  rows_sent    = 0;

  // Lane 0 occupies bits 255:224, each word MSB first
  function automatic logic [15:0] sample_crc(input logic [255:0] data, input logic [7:0] marks);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int b = 255; b >= 0; b--) begin
      feedback = crc[15] ^ data[b];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    for (int b = 7; b >= 0; b--) begin
      feedback = crc[15] ^ marks[b];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  initial begin
    logic [255:0] data;
    logic [7:0]   marks;
    logic [31:0]  frame;
    int           row;

    wait (link_running);
    row = -TRAINING_ROWS;
    forever begin
      if (row < 0) begin
        data  = {8{TRAINING_WORD}};
        marks = 8'h02;
      end else begin
        data  = {$random, $random, $random, $random, $random, $random, $random, $random};
        marks = (row % FRAME_LENGTH == 0) ? 8'h01 : 8'h00;
      end
      frame = {8'hB8, marks, sample_crc(data, marks)};

      for (int i = 0; i < 32; i++) begin
        bb_frame = frame[31 - i];
        for (int lane = 0; lane < 8; lane++)
          bb_data[lane] = data[255 - 32 * lane - i];
        #(BIT_NS / 2.0);
        bb_clk = ~bb_clk;
        #(BIT_NS / 2.0);
      end
      if (row >= 0)
        rows_sent++;
      row++;
    end
  end

  // ===========================================================================
  // QSPI host
  // ===========================================================================
  task automatic clock_nibble(input logic [3:0] nibble);
    host_out = nibble;
    #(QSPI_HALF_NS);
    qspi_sclk = 1'b1;
    #(QSPI_HALF_NS);
    qspi_sclk = 1'b0;
  endtask

  task automatic send_header(input logic [7:0] command, input logic [23:0] address);
    qspi_cs_n = 1'b0;
    host_oe   = 1'b1;
    for (int k = 1; k >= 0; k--)
      clock_nibble(command[4*k +: 4]);
    for (int k = 5; k >= 0; k--)
      clock_nibble(address[4*k +: 4]);
  endtask

  task automatic deselect;
    #(QSPI_HALF_NS);
    qspi_cs_n = 1'b1;
    host_oe   = 1'b0;
    #(4 * QSPI_HALF_NS);
  endtask

  task automatic write_register(input logic [23:0] address, input logic [31:0] value);
    send_header(8'h02, address);
    for (int k = 7; k >= 0; k--)
      clock_nibble(value[4*k +: 4]);
    deselect();
  endtask

  task automatic read_register(input logic [23:0] address, output logic [31:0] value);
    send_header(8'h0B, address);
    host_oe = 1'b0;
    #(QSPI_HALF_NS);
    qspi_sclk = 1'b1;
    #(QSPI_HALF_NS);
    qspi_sclk = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      #(QSPI_HALF_NS);
      qspi_sclk = 1'b1;
      value[4*k +: 4] = qspi_io;
      #(QSPI_HALF_NS);
      qspi_sclk = 1'b0;
    end
    deselect();
  endtask

  // ===========================================================================
  // Output checker
  // ===========================================================================
  // Driven outputs must hold 0 or 1 and released ones Z at every sample
  // from the release of both DAC resets to the end. Samples are taken every
  // nanosecond, off the clock edges of the testbench.
  localparam int PORTS = 22;

  bit     checking = 1'b0;
  int     errors = 0;
  int     qspi_errors = 0;
  int     bad_samples [PORTS];
  real    first_bad_ns [PORTS];
  int     samples = 0;

  function automatic string port_name(input int p);
    case (p)
      0: return "daca_clk_p";    1: return "daca_frame_p";  2: return "daca_data_p";
      3: return "daca_reset_n";  4: return "daca_txen";     5: return "dacb_clk_p";
      6: return "dacb_frame_p";  7: return "dacb_data_p";   8: return "dacb_reset_n";
      9: return "dacb_txen";     10: return "pa_en";        11: return "sdram_clk";
      12: return "sdram_cke";    13: return "sdram_ras_n";  14: return "sdram_cas_n";
      15: return "sdram_we_n";   16: return "sdram_ba";     17: return "sdram_a";
      18: return "sdram_dqm";    19: return "sdram_dq";     20: return "irq_n";
      default: return "rf_sel";
    endcase
  endfunction

  function automatic logic [31:0] port_value(input int p);
    case (p)
      0: return 32'(daca_clk_p);    1: return 32'(daca_frame_p);  2: return 32'(daca_data_p);
      3: return 32'(daca_reset_n);  4: return 32'(daca_txen);     5: return 32'(dacb_clk_p);
      6: return 32'(dacb_frame_p);  7: return 32'(dacb_data_p);   8: return 32'(dacb_reset_n);
      9: return 32'(dacb_txen);     10: return 32'(pa_en);        11: return 32'(sdram_clk);
      12: return 32'(sdram_cke);    13: return 32'(sdram_ras_n);  14: return 32'(sdram_cas_n);
      15: return 32'(sdram_we_n);   16: return 32'(sdram_ba);     17: return 32'(sdram_a);
      18: return 32'(sdram_dqm);    19: return sdram_dq;          20: return 32'(irq_n);
      default: return 32'(rf_sel);
    endcase
  endfunction

  function automatic int port_width(input int p);
    case (p)
      2, 7, 10: return 8;
      16: return 2;
      17: return 13;
      18: return 4;
      19: return 32;
      21: return 3;
      default: return 1;
    endcase
  endfunction

  // sdram_dq is released while the SDRAM unit is not built
  function automatic bit port_ok(input int p, input logic [31:0] value);
    for (int b = 0; b < port_width(p); b++)
      if (p == 19 ? value[b] !== 1'bz : (value[b] !== 1'b0 && value[b] !== 1'b1))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      bad_samples[p]  = 0;
      first_bad_ns[p] = 0.0;
    end
    #0.25;
    forever begin
      #1.0;
      if (checking) begin
        samples++;
        for (int p = 0; p < PORTS; p++)
          if (!port_ok(p, port_value(p))) begin
            if (bad_samples[p] == 0) begin
              first_bad_ns[p] = $realtime;
              $display("%0t xcheck_tb: ERROR %s reads %s", $realtime, port_name(p), port_bits(p));
            end
            bad_samples[p]++;
          end
        if (qspi_cs_n && qspi_io !== 4'bzzzz) begin
          if (qspi_errors == 0)
            $display("%0t xcheck_tb: ERROR qspi_io reads %b with qspi_cs_n high", $realtime, qspi_io);
          qspi_errors++;
        end
      end
    end
  end

  function automatic string port_bits(input int p);
    logic [31:0] value;
    string       text;
    value = port_value(p);
    text  = "";
    for (int b = port_width(p) - 1; b >= 0; b--)
      text = {text, value[b] === 1'b0 ? "0" : value[b] === 1'b1 ? "1" : value[b] === 1'bz ? "z" : "x"};
    return text;
  endfunction

  task automatic print_ports(input string label);
    for (int p = 0; p < PORTS; p++)
      $display("xcheck_tb: %s %s %s", label, port_name(p), port_bits(p));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    logic [31:0] word;
    real         released_ns;

    if ($test$plusargs("bad_input"))
      $display("xcheck_tb: bad input, pa_alarm_n[3] is X after reset");

    #200.0;
    rst_n = 1'b1;
    if ($test$plusargs("bad_input"))
      pa_alarm_n[3] = 1'bx;

    // Reset release, seen at the DAC reset pins
    fork
      wait (daca_reset_n === 1'b1 && dacb_reset_n === 1'b1);
      #(RELEASE_LIMIT_NS);
    join_any
    disable fork;
    released_ns = $realtime;
    if (daca_reset_n !== 1'b1 || dacb_reset_n !== 1'b1) begin
      $display("xcheck_tb: ERROR DAC resets read %b %b at %0.1f ns", daca_reset_n, dacb_reset_n, $realtime);
      errors++;
    end
    $display("xcheck_tb: DAC resets released at %0.1f ns", released_ns);
    print_ports("reset");
    checking = 1'b1;

    // Registers, then link traffic
    read_register(24'h000000, word);
    $display("xcheck_tb: ID %h", word);
    if (word !== 32'h43445044) begin
      $display("xcheck_tb: ERROR ID reads %h", word);
      errors++;
    end
    write_register(24'h000008, FRAME_LENGTH);
    write_register(24'h00000B, 32'hFF);
    link_running = 1'b1;

    #(RUN_NS);
    read_register(24'h000002, word);
    $display("xcheck_tb: STATUS %h after %0d data rows", word, rows_sent);
    if ($isunknown(word)) begin
      $display("xcheck_tb: ERROR STATUS read has unknown bits");
      errors++;
    end
    checking = 1'b0;

    // Verdict
    print_ports("end");
    $display("xcheck_tb: %0d samples from %0.1f ns to %0.1f ns", samples, released_ns, $realtime);
    for (int p = 0; p < PORTS; p++)
      if (bad_samples[p] > 0) begin
        $display("xcheck_tb: ERROR %s unknown in %0d samples from %0.1f ns", port_name(p), bad_samples[p],
                 first_bad_ns[p]);
        errors++;
      end
    if (qspi_errors > 0) begin
      $display("xcheck_tb: ERROR qspi_io driven in %0d samples with qspi_cs_n high", qspi_errors);
      errors++;
    end
    if (samples < 1000) begin
      $display("xcheck_tb: ERROR only %0d samples checked", samples);
      errors++;
    end
    if (errors == 0)
      $display("xcheck_tb: PASS");
    else
      $display("xcheck_tb: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
