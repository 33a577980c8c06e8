// ===========================================================================
// tb_halfband.sv -- half-band interpolators against model vectors
// ===========================================================================

module tb_halfband;

  localparam int INPUT_CADENCE  = 8;
  localparam int OUTPUT_CADENCE = 4;
  localparam int MAX_CYCLES     = 100000;

  // ===========================================================================
  // Clock, inputs and units under test
  // ===========================================================================

  logic             clk            = 1'b0;
  logic             rst            = 1'b1;
  logic             in_valid       = 1'b0;
  logic             in_tag         = 1'b0;
  logic             in_frame_start = 1'b0;
  logic [7:0][31:0] in_data        = '0;

  logic [7:0]       out_valid, out_tag, out_frame_start;
  logic [7:0][31:0] out_data;

  always #4 clk = ~clk;

  for (genvar k = 0; k < 8; k++) begin : antenna
    halfband u_dut (
      .clk             (clk),
      .rst             (rst),
      .in_valid        (in_valid),
      .in_tag          (in_tag),
      .in_frame_start  (in_frame_start),
      .in_data         (in_data[k]),
      .out_valid       (out_valid[k]),
      .out_tag         (out_tag[k]),
      .out_frame_start (out_frame_start[k]),
      .out_data        (out_data[k])
    );
  end

  int latency;
  initial latency = antenna[0].u_dut.LATENCY;

  // ===========================================================================
  // Expected outputs
  // ===========================================================================

  string            stimulus_path, expected_path;
  int               expected_kind[$];
  logic             expected_tag[$], expected_frame_start[$];
  logic [7:0][31:0] expected_data[$];

  initial begin
    int               file, kind, value;
    logic [7:0][31:0] words;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "tb: +stimulus= missing");
    if (!$value$plusargs("expected=%s", expected_path)) $fatal(1, "tb: +expected= missing");

    file = $fopen(expected_path, "r");
    if (file == 0) $fatal(1, "tb: cannot open %s", expected_path);
    while ($fscanf(file, "%h", kind) == 1) begin
      expected_kind.push_back(kind);
      if (kind == 0) begin
        expected_tag.push_back(1'b0);
        expected_frame_start.push_back(1'b0);
        expected_data.push_back('0);
      end else if (kind == 2) begin
        if ($fscanf(file, "%h", value) != 1) $fatal(1, "tb: short line in %s", expected_path);
        expected_tag.push_back(value[0]);
        if ($fscanf(file, "%h", value) != 1) $fatal(1, "tb: short line in %s", expected_path);
        expected_frame_start.push_back(value[0]);
        for (int a = 0; a < 8; a++)
          if ($fscanf(file, "%h", words[a]) != 1) $fatal(1, "tb: short line in %s", expected_path);
        expected_data.push_back(words);
      end else begin
        $fatal(1, "tb: unknown line kind %0d in %s", kind, expected_path);
      end
    end
    if (!$feof(file)) $fatal(1, "tb: unparsed text in %s", expected_path);
    $fclose(file);
    if (expected_kind.size() == 0) $fatal(1, "tb: %s is empty", expected_path);
  end

  // ===========================================================================
  // Driver
  // ===========================================================================

  logic stimulus_done = 1'b0;

  initial begin
    int               file, kind, count, value, gap;
    logic [7:0][31:0] words;

    #1;
    file = $fopen(stimulus_path, "r");
    if (file == 0) $fatal(1, "tb: cannot open %s", stimulus_path);

    while ($fscanf(file, "%h", kind) == 1) begin
      case (kind)
        0: begin
          if ($fscanf(file, "%h", count) != 1) $fatal(1, "tb: short reset line");
          @(negedge clk);
          rst = 1'b1;
          repeat (count) @(negedge clk);
          rst = 1'b0;
        end
        1: begin
          if ($fscanf(file, "%h", count) != 1) $fatal(1, "tb: short idle line");
          repeat (count) @(negedge clk);
        end
        2, 3: begin
          gap = INPUT_CADENCE;
          if (kind == 3 && $fscanf(file, "%h", gap) != 1) $fatal(1, "tb: short sample line");
          if (gap < 1) $fatal(1, "tb: sample gap %0d", gap);
          if ($fscanf(file, "%h", value) != 1) $fatal(1, "tb: short sample line");
          in_tag = value[0];
          if ($fscanf(file, "%h", value) != 1) $fatal(1, "tb: short sample line");
          in_frame_start = value[0];
          for (int a = 0; a < 8; a++)
            if ($fscanf(file, "%h", words[a]) != 1) $fatal(1, "tb: short sample line");
          in_data  = words;
          in_valid = 1'b1;
          @(negedge clk);
          in_valid       = 1'b0;
          in_tag         = 1'bx;
          in_frame_start = 1'bx;
          in_data        = 'x;
          repeat (gap - 1) @(negedge clk);
        end
        default: $fatal(1, "tb: unknown stimulus kind %0d", kind);
      endcase
    end
    if (!$feof(file)) $fatal(1, "tb: unparsed text in %s", stimulus_path);
    $fclose(file);
    stimulus_done = 1'b1;
  end

  // ===========================================================================
  // Monitor
  // ===========================================================================

  int cycle, next, errors, checked, flushed, segment_outputs;
  int segment, segment_errors;
  int arrivals[$];
  logic in_reset = 1'b0;

  initial begin
    cycle = 0;
    next = 0;
    errors = 0;
    checked = 0;
    flushed = 0;
    segment_outputs = 0;
    segment = -1;
    segment_errors = 0;
  end

  task automatic fail(input string text);
    errors++;
    segment_errors++;
    if (errors <= 10) $display("tb: cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) $fatal(1, "tb: time-out after %0d cycles", cycle);

    // Outputs of the cycle that just ended
    if (out_valid != '0 && out_valid != '1) fail("antennas disagree on out_valid");
    if (out_valid[0]) begin
      int expected_cycle;
      if (out_tag != '0 && out_tag != '1) fail("antennas disagree on out_tag");
      if (out_frame_start != '0 && out_frame_start != '1)
        fail("antennas disagree on out_frame_start");

      if (next >= expected_kind.size() || expected_kind[next] != 2) begin
        fail("output with none expected");
      end else begin
        if (segment_outputs / 2 >= arrivals.size()) begin
          fail("output before its input sample");
        end else begin
          expected_cycle = arrivals[segment_outputs / 2] + latency
                           + OUTPUT_CADENCE * (segment_outputs % 2);
          if (cycle != expected_cycle)
            fail($sformatf("output %0d at cycle %0d, expected %0d", segment_outputs, cycle,
                           expected_cycle));
        end
        if (out_tag[0] !== expected_tag[next] || out_frame_start[0] !== expected_frame_start[next])
          fail($sformatf("flags %b%b, expected %b%b", out_tag[0], out_frame_start[0],
                         expected_tag[next], expected_frame_start[next]));
        for (int a = 0; a < 8; a++)
          if (out_data[a] !== expected_data[next][a])
            fail($sformatf("output %0d antenna %0d: %h, expected %h", segment_outputs, a,
                           out_data[a], expected_data[next][a]));
        checked++;
        next++;
      end
      segment_outputs++;
    end

    // Inputs taken at this edge
    if (in_valid && !rst) arrivals.push_back(cycle);

    // A reset drops the rest of the segment in flight
    if (rst && !in_reset) begin
      if (segment_errors != 0) $display("tb: segment %0d: %0d errors", segment, segment_errors);
      segment++;
      segment_errors = 0;
      while (next < expected_kind.size() && expected_kind[next] != 0) begin
        next++;
        flushed++;
      end
      if (next >= expected_kind.size()) fail("reset with no segment left");
      else next++;
      arrivals.delete();
      segment_outputs = 0;
    end
    in_reset <= rst;

    if (in_reset && rst && out_valid[0]) fail("out_valid during reset");
  end

  // ===========================================================================
  // End of test
  // ===========================================================================

  initial begin
    wait (stimulus_done);
    repeat (4 * INPUT_CADENCE) @(posedge clk);
    if (next != expected_kind.size())
      fail($sformatf("%0d expected lines not reached", expected_kind.size() - next));
    if (checked == 0) fail("no output checked");
    if (segment_errors != 0) $display("tb: segment %0d: %0d errors", segment, segment_errors);
    if (errors != 0) $fatal(1, "tb_halfband: FAIL, %0d errors", errors);
    $display("tb_halfband: PASS, %0d outputs checked, %0d flushed by reset, latency %0d",
             checked, flushed, latency);
    $finish;
  end

endmodule
