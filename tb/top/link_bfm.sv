// ===========================================================================
// link_bfm.sv -- baseband link transmitter for the testbench
// ===========================================================================

module link_bfm (
  output logic       bb_clk_p,
  output logic       bb_frame_p,
  output logic [7:0] bb_data_p
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real BIT_NS   = 1000.0 / 491.52;
  localparam real SLOT_NS  = 32.0 * BIT_NS;
  localparam real TWO_PI   = 6.283185307179586;
  localparam int  MAX_ROWS = 32768;

  localparam logic [31:0] TRAINING_WORD = 32'hA5C3_0F96;
  localparam logic [7:0]  SYNC          = 8'hB8;

  // ===========================================================================
  // Stream, settings and records
  // ===========================================================================

  logic [31:0]      file_frame [MAX_ROWS];
  logic [7:0][31:0] file_data  [MAX_ROWS];
  int               rows = 0;
  int               frame_length = 64;

  // Bit timing
  real              start_ns          = 0.0;
  real              ppm               = 0.0;
  real              wander_ns         = 0.0;
  real              wander_period_ns  = 20000.0;
  real              phase_ns          = 0.0;
  int               lane_offset [8]   = '{0, 0, 0, 0, 0, 0, 0, 0};
  int               max_offset        = 0;

  // Control
  bit               running           = 1'b0;
  longint           data_slot         = -1;
  int               training_left     = 0;
  int               stop_slots        = 0;
  longint           stopped_until     = -1;
  real              restart_phase_ns  = 0.0;
  int               restart_training  = 64;
  int               frame_phase       = 0;
  bit               crc_flip  [int];
  bit               mark_stale[int];
  bit               mark_valid[int];
  bit               short_frame[int];

  // Records, per data row
  bit               row_sent    [MAX_ROWS];
  real              row_end_ns  [MAX_ROWS];
  real              row_nominal_ns [MAX_ROWS];
  real              row_frame_end_ns [MAX_ROWS];
  longint           slot              = 0;
  int               last_row          = -1;
  int               frame_mismatches  = 0;
  int               frames_checked    = 0;
  real              last_edge_ns      = 0.0;
  real              first_lost_ns     = 0.0;
  int               restart_row       = -1;
  bit               after_training    = 1'b0;
  bit               rebase_rows       = 1'b0;
  event             slot_done;

  // ===========================================================================
  // Frame word
  // ===========================================================================

  function automatic logic [15:0] sample_crc(input logic [7:0][31:0] data, input logic [7:0] marks);
    logic [15:0] crc = 16'hFFFF;
    logic        bit_in, feedback;
    for (int lane = 0; lane < 8; lane++)
      for (int b = 31; b >= 0; b--) begin
        bit_in   = data[lane][b];
        feedback = crc[15] ^ bit_in;
        crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    for (int b = 7; b >= 0; b--) begin
      feedback = crc[15] ^ marks[b];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [31:0] frame_word(input logic [7:0][31:0] data, input logic [7:0] marks);
    return {SYNC, marks, sample_crc(data, marks)};
  endfunction

  function automatic bit is_frame_start(input int row);
    int position = (row - frame_phase) % frame_length;
    if (position < 0)
      position += frame_length;
    return position == 0;
  endfunction

  // ===========================================================================
  // Control tasks
  // ===========================================================================

  task automatic load(input string path);
    int file, count;
    logic [31:0] words[9];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "link_bfm: cannot open %s", path);
    rows = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", words[0], words[1], words[2], words[3],
                      words[4], words[5], words[6], words[7], words[8]);
      if (count != 9)
        break;
      if (rows >= MAX_ROWS)
        $fatal(1, "link_bfm: more than %0d rows in %s", MAX_ROWS, path);
      file_frame[rows] = words[0];
      for (int lane = 0; lane < 8; lane++)
        file_data[rows][lane] = words[lane+1];
      rows++;
    end
    $fclose(file);
  endtask

  task automatic set_lane_offsets(input int offsets[8]);
    max_offset = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_offset[lane] = offsets[lane];
      if (offsets[lane] > max_offset)
        max_offset = offsets[lane];
    end
  endtask

  task automatic start(input real at_ns);
    start_ns = at_ns;
    running  = 1'b1;
  endtask

  // Data row 0 goes out in the given slot, and every row keeps its own slot
  // from then on, so rows that fall into a stop or into training are lost.
  task automatic begin_data(input longint at_slot);
    data_slot = at_slot;
  endtask

  // Stops the clock and the lanes at the next slot boundary. The link comes
  // back with training at the given phase and resumes data on its grid.
  // With rebase set, data resumes near the last row sent instead of on the
  // grid, so a long stop does not run past the end of the stream.
  task automatic stop_clock(input int slots, input real new_phase_ns, input bit rebase = 1'b0);
    restart_phase_ns = new_phase_ns;
    rebase_rows      = rebase;
    stop_slots       = slots;
  endtask

  task automatic send_training(input int count);
    training_left = count;
  endtask

  function automatic longint slot_of_row(input int row);
    return data_slot + row;
  endfunction

  function automatic real bit_time(input longint index);
    real nominal = start_ns + index * BIT_NS;
    return nominal + phase_ns + ppm * 1.0e-6 * (index * BIT_NS)
           + wander_ns * $sin(TWO_PI * (index * BIT_NS) / wander_period_ns);
  endfunction

  // Training after a restart runs until a few rows before a frame start, so
  // the first data row seen is never itself the frame start.
  function automatic int training_after(input longint first_slot, input int minimum);
    int  ahead = frame_length >= 32 ? 16 : frame_length / 2;
    int  count = minimum;
    int  row;
    if (data_slot < 0)
      return minimum;
    forever begin
      row = int'(first_slot + count - data_slot);
      if (row >= 0 && is_frame_start(row + ahead))
        return count;
      count++;
    end
  endfunction

  // ===========================================================================
  // Serializer
  // ===========================================================================

  logic [31:0]      current_frame;
  logic [7:0][31:0] current_data, previous_data;

  task automatic compose(input longint index, output int row);
    logic [7:0]       marks;
    logic [7:0][31:0] data;
    row = -1;

    if (training_left > 0) begin
      training_left--;
      after_training = 1'b1;
      data  = {8{TRAINING_WORD}};
      marks = 8'h02;
      current_frame = frame_word(data, marks);
      current_data  = data;
      return;
    end

    if (data_slot >= 0 && index >= data_slot && index - data_slot < rows) begin
      row   = int'(index - data_slot);
      data  = file_data[row];
      if (after_training) begin
        restart_row    = row;
        after_training = 1'b0;
      end
      if (short_frame.exists(row))
        frame_phase = row % frame_length;
      marks = is_frame_start(row) ? 8'h01 : 8'h00;
      if (mark_valid.exists(row))
        marks ^= 8'h01;
      current_frame = frame_word(data, marks);

      if (frame_phase == 0 && !mark_valid.exists(row)) begin
        frames_checked++;
        if (current_frame !== file_frame[row])
          frame_mismatches++;
      end

      if (mark_stale.exists(row))
        current_frame[16] = ~current_frame[16];
      if (crc_flip.exists(row))
        data[row % 8][20] = ~data[row % 8][20];
      current_data = data;
      return;
    end

    // Idle: training words keep the receiver trained but never locked
    data  = {8{TRAINING_WORD}};
    marks = 8'h02;
    current_frame = frame_word(data, marks);
    current_data  = data;
  endtask

  initial begin
    int  row;
    real when;
    int  position;

    bb_clk_p   = 1'b0;
    bb_frame_p = 1'b0;
    bb_data_p  = '0;
    previous_data = '0;
    wait (running);

    forever begin
      // Clock stop at a slot boundary
      if (stop_slots > 0) begin
        stopped_until = slot + stop_slots;
        first_lost_ns = start_ns + (slot + 1) * SLOT_NS;
        stop_slots    = 0;
      end
      // Leave the stop early enough that a new phase, up to three core
      // cycles early, never puts a bit in the past
      if (slot < stopped_until) begin
        when = start_ns + (slot + 1) * SLOT_NS - 25.0;
        if (when > $realtime)
          #(when - $realtime);
        slot++;
        if (slot == stopped_until) begin
          phase_ns = restart_phase_ns;
          if (rebase_rows) begin
            row = last_row + 1;
            while (!is_frame_start(row + (frame_length >= 32 ? 16 : frame_length / 2)))
              row++;
            data_slot     = slot + restart_training - row;
            training_left = restart_training;
          end else begin
            training_left = training_after(slot, restart_training);
          end
        end
        -> slot_done;
        continue;
      end

      compose(slot, row);

      for (int i = 0; i < 32; i++) begin
        when = bit_time(slot * 32 + i);
        if (when > $realtime)
          #(when - $realtime);
        bb_frame_p = current_frame[31 - i];
        for (int lane = 0; lane < 8; lane++) begin
          position = i - lane_offset[lane];
          bb_data_p[lane] = position >= 0 ? current_data[lane][31 - position]
                                          : previous_data[lane][31 - (position + 32)];
        end
        when = when + BIT_NS / 2.0;
        if (when > $realtime)
          #(when - $realtime);
        bb_clk_p     = ~bb_clk_p;
        last_edge_ns = $realtime;
      end

      if (row >= 0) begin
        row_sent[row]         = 1'b1;
        row_end_ns[row]       = bit_time((slot + 1) * 32 + max_offset);
        row_nominal_ns[row]   = start_ns + (slot + 1) * SLOT_NS;
        row_frame_end_ns[row] = bit_time((slot + 1) * 32);
        last_row              = row;
      end
      previous_data = current_data;
      slot++;
      -> slot_done;
    end
  end

endmodule
