// ===========================================================================
// ooc_link.sv -- link logic without I/O primitives, for timing
// ===========================================================================

module ooc_link (
  input  logic             clk_link,
  input  logic             link_rst,
  input  logic [8:0][3:0]  lane_nibble,
  input  logic [8:0][6:0]  lane_delay,
  input  logic [15:0]      frame_length,
  output logic [8:0]       delay_loadn,
  output logic [8:0]       delay_move,
  output logic [8:0]       delay_direction,
  output logic             word_toggle,
  output logic             crc_toggle,
  output logic             mark_toggle,
  output logic             training,
  output logic [15:0]      crc_error_count,
  output logic [8:0][4:0]  lane_offset,

  input  logic             clk_core,
  input  logic             core_rst,
  input  logic             marker_rise,
  input  logic [1:0]       release_point,
  output logic             out_valid,
  output logic             out_frame_start,
  output logic             out_error,
  output logic [7:0][31:0] out_data,
  output logic             running,
  output logic [1:0]       arrival_phase,
  output logic             latency_fault,
  output logic             fill_fault,
  output logic             link_reset_request
);

  logic             word_valid;
  logic [7:0][31:0] word_data;
  logic             word_frame_start;
  logic             word_error;
  logic             word_training;
  logic             locked;

  link_framer framer (
    .clk              (clk_link),
    .rst              (link_rst),
    .lane_nibble      (lane_nibble),
    .lane_delay       (lane_delay),
    .frame_length     (frame_length),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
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

  elastic_buffer buffer (
    .clk_link         (clk_link),
    .link_rst         (link_rst),
    .word_valid       (word_valid && !word_training),
    .word_frame_start (word_frame_start),
    .word_error       (word_error),
    .locked           (locked),
    .word_data        (word_data),
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .clock_rst        (core_rst),
    .marker_rise      (marker_rise),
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

  (* async_reg = "true" *) logic [1:0] toggle_core;

  always_ff @(posedge clk_core)
    toggle_core <= {toggle_core[0], word_toggle};

  link_supervisor supervisor (
    .clk                (clk_core),
    .rst                (core_rst),
    .word_toggle_synced (toggle_core[1]),
    .link_resetting     (link_rst),
    .link_reset_request (link_reset_request)
  );

endmodule
