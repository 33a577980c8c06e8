// ===========================================================================
// link_framer.sv -- link word alignment, deskew, CRC and lock
// ===========================================================================

module link_framer (
  input  logic             clk,
  input  logic             rst,

  input  logic [8:0][3:0]  lane_nibble,
  input  logic [8:0][6:0]  lane_delay,
  input  logic [15:0]      frame_length,

  output logic [8:0]       delay_loadn,
  output logic [8:0]       delay_move,
  output logic [8:0]       delay_direction,

  output logic             word_valid,
  output logic [7:0][31:0] word_data,
  output logic             word_frame_start,
  output logic             word_error,
  output logic             word_training,
  output logic             locked,
  output logic             training,
  output logic             word_toggle,
  output logic             crc_toggle,
  output logic             mark_toggle,
  output logic [15:0]      crc_error_count,
  output logic [8:0][4:0]  lane_offset
);

  localparam int LANES      = 9;
  localparam int FRAME_LANE = 8;
  localparam int ERRORS_TO_LOSE_LOCK = 4;

  // ===========================================================================
  // Word slot and activity toggle
  // ===========================================================================

  logic [2:0] slot;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      slot <= '0;
    else
      slot <= slot + 3'd1;

  // A link reset leaves every event toggle as it is, because the core side
  // keeps its last sample and would take a cleared toggle for a new event.
  // The slot and lock state are cleared at once, so no toggle moves in reset.
  initial word_toggle = 1'b0;

  always_ff @(posedge clk)
    if (slot == 3'd7)
      word_toggle <= ~word_toggle;

  // ===========================================================================
  // Raw history and nibble alignment
  // ===========================================================================
  // The word at shift s is raw[s+31:s]. aligned[31:0] repeats that window
  // one cycle later and aligned[35:4] two cycles later.

  logic [LANES-1:0][34:0] raw;
  logic [LANES-1:0][35:0] aligned;
  logic [LANES-1:0][1:0]  lane_shift;

  function automatic logic [3:0] nibble_at(input logic [6:0] bits, input logic [1:0] shift);
    case (shift)
      2'd0:    return bits[3:0];
      2'd1:    return bits[4:1];
      2'd2:    return bits[5:2];
      default: return bits[6:3];
    endcase
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : lane_input
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        raw[k]     <= '0;
        aligned[k] <= '0;
      end else begin
        raw[k]     <= {raw[k][30:0], lane_nibble[k]};
        aligned[k] <= {aligned[k][31:0], nibble_at(raw[k][6:0], lane_shift[k])};
      end
  end

  // ===========================================================================
  // Frame lane search
  // ===========================================================================

  logic [3:0] sync_hit;
  logic       frame_found;
  logic [2:0] frame_slot;
  logic [1:0] frame_shift;
  logic       frame_training;

  for (genvar s = 0; s < 4; s++) begin : sync_window
    assign sync_hit[s] = raw[FRAME_LANE][s+24 +: 8] == dpd_pkg::LINK_SYNC;
  end

  function automatic logic [1:0] first_hit(input logic [2:0] hits);
    if (hits[0])      return 2'd0;
    else if (hits[1]) return 2'd1;
    else if (hits[2]) return 2'd2;
    else              return 2'd3;
  endfunction

  // A miss drops the alignment only while unlocked. Once locked, a bad SYNC
  // byte counts as a CRC error and the lock rules decide.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_found    <= 1'b0;
      frame_slot     <= '0;
      frame_shift    <= '0;
      frame_training <= 1'b0;
    end else if (!frame_found) begin
      frame_training <= 1'b0;
      if (|sync_hit) begin
        frame_found <= 1'b1;
        frame_slot  <= slot;
        frame_shift <= first_hit(sync_hit[2:0]);
      end
    end else if (slot == frame_slot) begin
      if (sync_hit[frame_shift])
        frame_training <= raw[FRAME_LANE][6'd17 + 6'(frame_shift)];
      else if (!locked)
        frame_found <= 1'b0;
    end

  // ===========================================================================
  // Data lane offsets from training
  // ===========================================================================
  // No reset clears the offsets. They follow from the board and the input
  // delays, and keeping them lets the link relock without new training.

  logic [7:0][4:0] offset;

  initial offset = '0;

  // The window compare is registered, so the offset uses the previous slot
  for (genvar k = 0; k < 8; k++) begin : lane_training
    logic [3:0] training_hit;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        training_hit <= '0;
      else
        for (int s = 0; s < 4; s++)
          training_hit[s] <= raw[k][s +: 32] == dpd_pkg::LINK_TRAINING;

    always_ff @(posedge clk)
      if (frame_found && frame_training && |training_hit)
        offset[k] <= {slot - 3'd1 - frame_slot, 2'b00} - 5'(first_hit(training_hit[2:0])) + 5'(frame_shift);
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      lane_offset[k] = offset[k];
    lane_offset[FRAME_LANE] = {frame_slot, 2'b00} - 5'(frame_shift);
  end

  // ===========================================================================
  // Capture slots
  // ===========================================================================
  // Offsets 0 to 15 are lanes late on the frame lane and 16 to 31 lanes
  // early by 16 to 1 bits. Against a reference 16 bits ahead of the frame
  // lane every lane completes its word 0 to 8 cycles later. Lanes at 0
  // cycles take it a cycle late from aligned[35:4], so all nine hold one
  // sample at load_slot.

  logic [LANES-1:0][2:0] capture_slot;
  logic [LANES-1:0]      capture_late;
  logic [2:0]            reference_slot;
  logic [2:0]            load_slot;

  logic [LANES-1:0][31:0] capture;
  logic [LANES-1:0][31:0] sample;

  assign reference_slot = frame_slot - 3'd4;

  for (genvar k = 0; k < LANES; k++) begin : lane_capture
    logic [4:0] lag;
    logic [1:0] shift;
    logic [3:0] cycles;

    assign lag    = ((k == FRAME_LANE) ? 5'd0 : offset[k % 8]) + 5'd16;
    assign shift  = frame_shift - lag[1:0];
    assign cycles = 4'((6'(lag) + 6'(shift) - 6'(frame_shift)) >> 2);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        lane_shift[k]   <= '0;
        capture_slot[k] <= '0;
        capture_late[k] <= 1'b0;
      end else begin
        lane_shift[k]   <= shift;
        capture_late[k] <= cycles == 4'd0;
        capture_slot[k] <= (cycles == 4'd0) ? reference_slot + 3'd2
                                            : reference_slot + 3'd1 + cycles[2:0];
      end

    always_ff @(posedge clk or posedge rst)
      if (rst)
        capture[k] <= '0;
      else if (slot == capture_slot[k])
        capture[k] <= capture_late[k] ? aligned[k][35:4] : aligned[k][31:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      load_slot <= '0;
    else
      load_slot <= reference_slot + 3'd2;

  // ===========================================================================
  // Sample register and CRC
  // ===========================================================================
  // Each lane adds a 16-bit term for its place in the 264-bit message, so
  // the CRC needs no lane-serial pass.

  localparam int MESSAGE_BITS = 8 * 32 + 8;

  function automatic logic [15:0] crc_zeros(input logic [15:0] crc, input int count);
    logic [15:0] next;
    next = crc;
    for (int step = 0; step < count; step++)
      next = {next[14:0], 1'b0} ^ (next[15] ? dpd_pkg::CRC_POLY : 16'h0000);
    return next;
  endfunction

  // One message bit, zero start
  function automatic logic [15:0] crc_column(input int position);
    return crc_zeros(dpd_pkg::CRC_POLY, MESSAGE_BITS - 1 - position);
  endfunction

  function automatic logic [31:0] lane_mask(input int lane, input logic [3:0] crc_bit);
    logic [31:0] mask;
    logic [15:0] column;
    for (int b = 0; b < 32; b++) begin
      column  = crc_column(32 * lane + 31 - b);
      mask[b] = column[crc_bit];
    end
    return mask;
  endfunction

  function automatic logic [7:0] marks_mask(input logic [3:0] crc_bit);
    logic [7:0]  mask;
    logic [15:0] column;
    for (int b = 0; b < 8; b++) begin
      column  = crc_column(8 * 32 + 7 - b);
      mask[b] = column[crc_bit];
    end
    return mask;
  endfunction

  localparam logic [15:0] CRC_START = crc_zeros(dpd_pkg::CRC_INIT, MESSAGE_BITS);

  logic [7:0][15:0] lane_term;
  logic [7:0][15:0] lane_crc;
  logic [15:0]      marks_crc;
  logic [15:0]      crc_final;
  logic [31:0]      frame_word;
  logic [2:0]       phase;

  for (genvar k = 0; k < 8; k++) begin : lane_crc_term
    for (genvar i = 0; i < 16; i++) begin : crc_bit
      assign lane_term[k][i] = ^(capture[k] & lane_mask(k, 4'(i)));
    end
  end

  for (genvar i = 0; i < 16; i++) begin : marks_crc_bit
    assign marks_crc[i] = ^(frame_word[23:16] & marks_mask(4'(i)));
  end

  // Sample load and CRC sum
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sample    <= '0;
      lane_crc  <= '0;
      phase     <= '0;
      crc_final <= '0;
    end else begin
      phase <= (slot == load_slot) ? 3'd0 : phase + 3'd1;
      if (slot == load_slot) begin
        sample   <= capture;
        lane_crc <= lane_term;
      end
      if (phase == 3'd0)
        crc_final <= CRC_START ^ marks_crc ^ lane_crc[0] ^ lane_crc[1] ^ lane_crc[2] ^ lane_crc[3]
                     ^ lane_crc[4] ^ lane_crc[5] ^ lane_crc[6] ^ lane_crc[7];
    end

  assign frame_word = sample[FRAME_LANE];
  assign word_data  = sample[7:0];

  // ===========================================================================
  // Lock and flywheel
  // ===========================================================================

  logic [15:0] length;
  logic [15:0] length_bus;
  logic [15:0] position;
  logic [15:0] since_start;
  logic        since_valid;
  logic        position_last;
  logic        since_full;
  logic        since_over;
  logic [2:0]  frame_errors;
  logic [2:0]  errors_now;
  logic        word_good;
  logic        mark_frame_start;
  logic        mark_training;

  assign mark_frame_start = frame_word[16];
  assign mark_training    = frame_word[17];
  assign errors_now       = (position_last ? 3'd0 : frame_errors) + 3'(!word_good);

  // The counters move once per word, so their comparisons are registered and
  // settle long before the next decision
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_good     <= 1'b0;
      position_last <= 1'b0;
      since_full    <= 1'b0;
      since_over    <= 1'b0;
    end else begin
      word_good     <= frame_found && crc_final == frame_word[15:0]
                       && frame_word[31:24] == dpd_pkg::LINK_SYNC;
      position_last <= 17'(position) + 17'd1 == 17'(length);
      since_full    <= 17'(since_start) + 17'd1 == 17'(length);
      since_over    <= 17'(since_start) + 17'd1 >= 17'(length);
    end

  logic [15:0]          length_arriving;
  logic [LANES-1:0][6:0] tap_arriving;

`ifdef SYNC_MODEL
  sync_model #(.WIDTH(16 + 7 * LANES)) setting_model (
    .clk (clk),
    .d   ({frame_length, lane_delay}),
    .q   ({length_arriving, tap_arriving})
  );
`else
  assign length_arriving = frame_length;
  assign tap_arriving    = lane_delay;
`endif

  // Settings from clk_bus, taken once two samples agree so that a write
  // that tears in the synchronizer is never used
  logic [15:0] length_raw, length_last;

  always_ff @(posedge clk) begin
    length_bus  <= length_arriving;
    length_raw  <= length_bus;
    length_last <= length_raw;
    if (length_raw == length_last)
      length <= length_last;
  end

  // Lock decision, once per word
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked           <= 1'b0;
      training         <= 1'b0;
      position         <= '0;
      since_start      <= '0;
      since_valid      <= 1'b0;
      frame_errors     <= '0;
      word_valid       <= 1'b0;
      word_frame_start <= 1'b0;
      word_error       <= 1'b0;
      word_training    <= 1'b0;
      crc_error_count  <= '0;
    end else begin
      word_valid <= 1'b0;

      if (phase == 3'd2) begin
        if (word_good)
          training <= mark_training;

        if (locked) begin
          position      <= position_last ? 16'd0 : position + 16'd1;
          frame_errors  <= errors_now;
          word_training <= word_good && mark_training;

          if (!word_good) begin
            if (crc_error_count != 16'hFFFF)
              crc_error_count <= crc_error_count + 16'd1;
          end

          // Mark out of place
          if (word_good && mark_frame_start != position_last) begin
            locked      <= 1'b0;
            since_valid <= mark_frame_start;
            since_start <= '0;

          // Too many CRC errors in this frame
          end else if (errors_now == 3'(ERRORS_TO_LOSE_LOCK)) begin
            locked      <= 1'b0;
            since_valid <= 1'b0;

          // The marks of a bad word are not trusted, so it is passed with
          // its error flag even when TR reads set. Dropping it would leave
          // the elastic buffer one word short and raise a fill fault.
          end else begin
            word_valid       <= !(word_good && mark_training);
            word_frame_start <= position_last;
            word_error       <= !word_good;
          end

        // Search for two frame starts one frame apart
        end else if (!word_good) begin
          since_valid <= 1'b0;
        end else if (mark_frame_start) begin
          if (since_valid && since_full) begin
            locked           <= 1'b1;
            position         <= '0;
            frame_errors     <= '0;
            word_valid       <= !mark_training;
            word_frame_start <= 1'b1;
            word_error       <= 1'b0;
            word_training    <= mark_training;
          end else begin
            since_start <= '0;
            since_valid <= 1'b1;
          end
        end else if (since_valid) begin
          if (since_over)
            since_valid <= 1'b0;
          else
            since_start <= since_start + 16'd1;
        end
      end
    end

  // Fault toggles, left alone by a link reset like the word toggle
  initial crc_toggle  = 1'b0;
  initial mark_toggle = 1'b0;

  always_ff @(posedge clk)
    if (phase == 3'd2 && locked) begin
      if (!word_good)
        crc_toggle <= ~crc_toggle;
      if (word_good && mark_frame_start != position_last)
        mark_toggle <= ~mark_toggle;
    end

  // ===========================================================================
  // Input delay taps
  // ===========================================================================
  // LOADN sets tap 0 after reset. The tap moves on the falling edge of
  // MOVE, so DIRECTION is set with the rising edge.

  logic [1:0]            pace;
  logic [LANES-1:0][6:0] tap;
  logic [LANES-1:0][6:0] tap_target;
  logic [LANES-1:0][6:0] tap_target_bus;
  logic [LANES-1:0][6:0] tap_target_raw;
  logic [LANES-1:0][6:0] tap_target_last;

  // Settings from clk_bus, taken as the frame length is
  always_ff @(posedge clk) begin
    tap_target_bus  <= tap_arriving;
    tap_target_raw  <= tap_target_bus;
    tap_target_last <= tap_target_raw;
    if (tap_target_raw == tap_target_last)
      tap_target <= tap_target_last;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pace        <= '0;
      delay_loadn <= '0;
    end else begin
      pace <= pace + 2'd1;
      if (pace == 2'd3)
        delay_loadn <= '1;
    end

  for (genvar k = 0; k < LANES; k++) begin : lane_delay_step
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        tap[k]             <= '0;
        delay_move[k]      <= 1'b0;
        delay_direction[k] <= 1'b0;
      end else if (pace == 2'd0 && delay_loadn[k] && tap[k] != tap_target[k]) begin
        delay_move[k]      <= 1'b1;
        delay_direction[k] <= tap_target[k] < tap[k];
      end else if (pace == 2'd2 && delay_move[k]) begin
        delay_move[k] <= 1'b0;
        tap[k]        <= delay_direction[k] ? tap[k] - 7'd1 : tap[k] + 7'd1;
      end
  end

endmodule
