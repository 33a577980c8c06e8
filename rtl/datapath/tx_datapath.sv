// ===========================================================================
// tx_datapath.sv -- interpolation, coupling and predistortion, eight antennas
// ===========================================================================

module tx_datapath #(
  parameter int         NEIGHBOURS   = dpd_pkg::NEIGHBOURS,
  // Die half of each antenna's combiner (bit k for antenna k, 0 left, 1 right)
  parameter logic [7:0] ANTENNA_HALF = 8'b1111_0000
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  in_valid,
  input  logic                                  in_tag,
  input  logic                                  in_frame_start,
  input  logic [7:0][31:0]                      in_data,

  input  logic [1:0][7:0][7:0][6:0]             term_cfg,
  input  logic [1:0][7:0][1:0][15:0]            env_gain,
  input  logic [1:0][7:0][1:0][4:0]             env_shift,
  input  logic [1:0][7:0][NEIGHBOURS-1:0][2:0]  nb_index,
  input  logic [1:0][7:0][NEIGHBOURS-1:0][35:0] weight,

  input  logic                                  tbl_clk,
  input  logic [8:0]                            tbl_addr,
  input  logic [7:0][7:0]                       tbl_we,
  input  logic                                  tbl_copy,
  input  logic [33:0]                           tbl_wdata,
  output logic [7:0][7:0][33:0]                 tbl_rdata,

  output logic                                  out_valid,
  output logic                                  out_tag,
  output logic                                  out_frame_start,
  output logic [7:0][31:0]                      out_data
);

  // Unit latencies, checked against each unit in simulation
  localparam int HALFBAND_LATENCY     = 14;
  localparam int BUS_LATENCY          = 2;
  localparam int COMBINER_LATENCY     = 14;
  localparam int PREDISTORTER_LATENCY = 44;
  localparam int LATENCY = HALFBAND_LATENCY + BUS_LATENCY + COMBINER_LATENCY
                         + PREDISTORTER_LATENCY;

  // ===========================================================================
  // Reset copies
  // ===========================================================================
  // Each antenna and the neighbour bus take their own registered copy of the
  // core reset, because one net into every datapath register spans the die.
  // keep stops synthesis from merging the copies. The copies lag the core
  // reset by one cycle, and the elastic buffer releases its first sample
  // many cycles after that reset ends.
  logic [7:0] antenna_rst;
  logic       bus_rst;

  for (genvar k = 0; k < 8; k++) begin : reset_copy
    (* keep *) always_ff @(posedge clk)
      antenna_rst[k] <= rst;
  end

  (* keep *) always_ff @(posedge clk)
    bus_rst <= rst;

  // ===========================================================================
  // Half-band interpolators
  // ===========================================================================

  logic [7:0]       hb_valid, hb_tag, hb_frame_start;
  logic [7:0][31:0] hb_data;

  for (genvar k = 0; k < 8; k++) begin : interpolator
    halfband u_halfband (
      .clk             (clk),
      .rst             (antenna_rst[k]),
      .in_valid        (in_valid),
      .in_tag          (in_tag),
      .in_frame_start  (in_frame_start),
      .in_data         (in_data[k]),
      .out_valid       (hb_valid[k]),
      .out_tag         (hb_tag[k]),
      .out_frame_start (hb_frame_start[k]),
      .out_data        (hb_data[k])
    );
  end

  // ===========================================================================
  // Neighbour bus
  // ===========================================================================

  logic [1:0]            bus_valid, bus_tag, bus_frame_start;
  logic [1:0][7:0][31:0] bus_data;

  neighbour_bus #(
    .HALVES (2)
  ) u_neighbour_bus (
    .clk             (clk),
    .rst             (bus_rst),
    .in_valid        (hb_valid[0]),
    .in_tag          (hb_tag[0]),
    .in_frame_start  (hb_frame_start[0]),
    .in_data         (hb_data),
    .out_valid       (bus_valid),
    .out_tag         (bus_tag),
    .out_frame_start (bus_frame_start),
    .out_data        (bus_data)
  );

  // ===========================================================================
  // Combiners and predistorters
  // ===========================================================================

  logic [7:0]       pd_valid, pd_tag, pd_frame_start;
  logic [7:0][15:0] pd_i, pd_q;

  for (genvar k = 0; k < 8; k++) begin : antenna
    localparam int HALF = int'(ANTENNA_HALF[k]);

    logic                            coupled_valid, coupled_tag, coupled_frame_start;
    logic signed [15:0]              own_i, own_q, coupling_i, coupling_q;
    logic [1:0][NEIGHBOURS-1:0][2:0]  antenna_nb_index;
    logic [1:0][NEIGHBOURS-1:0][35:0] antenna_weight;
    logic [1:0][7:0][6:0]            antenna_term_cfg;
    logic [1:0][1:0][15:0]           antenna_env_gain;
    logic [1:0][1:0][4:0]            antenna_env_shift;

    // Table port copy
    // The port reaches 64 block RAMs all over the die, so every antenna
    // registers its own copy of it. All port signals take the same cycle,
    // which keeps the read-then-write order of the bank copy.
    logic [7:0]  port_we;
    logic        port_copy;
    logic [8:0]  port_addr;
    logic [33:0] port_wdata;

    (* keep *) always_ff @(posedge tbl_clk) begin
      port_we    <= tbl_we[k];
      port_copy  <= tbl_copy;
      port_addr  <= tbl_addr;
      port_wdata <= tbl_wdata;
    end

    for (genvar b = 0; b < 2; b++) begin : bank
      assign antenna_nb_index[b]  = nb_index[b][k];
      assign antenna_weight[b]    = weight[b][k];
      assign antenna_term_cfg[b]  = term_cfg[b][k];
      assign antenna_env_gain[b]  = env_gain[b][k];
      assign antenna_env_shift[b] = env_shift[b][k];
    end

    combiner #(
      .ANTENNA    (k),
      .NEIGHBOURS (NEIGHBOURS)
    ) u_combiner (
      .clk             (clk),
      .rst             (antenna_rst[k]),
      .in_valid        (bus_valid[HALF]),
      .in_tag          (bus_tag[HALF]),
      .in_frame_start  (bus_frame_start[HALF]),
      .in_data         (bus_data[HALF]),
      .nb_index        (antenna_nb_index),
      .weight          (antenna_weight),
      .out_valid       (coupled_valid),
      .out_tag         (coupled_tag),
      .out_frame_start (coupled_frame_start),
      .own_i           (own_i),
      .own_q           (own_q),
      .coupling_i      (coupling_i),
      .coupling_q      (coupling_q)
    );

    predistorter u_predistorter (
      .clk             (clk),
      .rst             (antenna_rst[k]),
      .in_valid        (coupled_valid),
      .in_tag          (coupled_tag),
      .in_frame_start  (coupled_frame_start),
      .own_i           (own_i),
      .own_q           (own_q),
      .coupling_i      (coupling_i),
      .coupling_q      (coupling_q),
      .term_cfg        (antenna_term_cfg),
      .env_gain        (antenna_env_gain),
      .env_shift       (antenna_env_shift),
      .out_valid       (pd_valid[k]),
      .out_tag         (pd_tag[k]),
      .out_frame_start (pd_frame_start[k]),
      .out_i           (pd_i[k]),
      .out_q           (pd_q[k]),
      .tbl_clk         (tbl_clk),
      .tbl_addr        (port_addr),
      .tbl_we          (port_we),
      .tbl_copy        (port_copy),
      .tbl_wdata       (port_wdata),
      .tbl_rdata       (tbl_rdata[k])
    );

    assign out_data[k] = {pd_i[k], pd_q[k]};
  end

`ifndef SYNTHESIS
  initial begin
    if (interpolator[0].u_halfband.LATENCY != HALFBAND_LATENCY
        || u_neighbour_bus.LATENCY != BUS_LATENCY
        || antenna[0].u_combiner.LATENCY != COMBINER_LATENCY
        || antenna[0].u_predistorter.LATENCY != PREDISTORTER_LATENCY)
      $fatal(1, "tx_datapath: unit latencies differ from LATENCY");
  end
`endif

  // All antennas run in lockstep, so antenna 0 carries the stream flags.
  // Simulation stops if the flags of another antenna ever differ.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!bus_rst && (hb_valid != {8{hb_valid[0]}} || pd_valid != {8{pd_valid[0]}}))
      $fatal(1, "tx_datapath: antenna valid strobes out of lockstep");
    if (!bus_rst && hb_valid[0] && (hb_tag != {8{hb_tag[0]}} || hb_frame_start != {8{hb_frame_start[0]}}))
      $fatal(1, "tx_datapath: half-band flags differ between antennas");
    if (!bus_rst && pd_valid[0] && (pd_tag != {8{pd_tag[0]}} || pd_frame_start != {8{pd_frame_start[0]}}))
      $fatal(1, "tx_datapath: predistorter flags differ between antennas");
  end
`endif

  assign out_valid       = pd_valid[0];
  assign out_tag         = pd_tag[0];
  assign out_frame_start = pd_frame_start[0];

endmodule
