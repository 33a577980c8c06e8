// ===========================================================================
// netlist_shell.sv -- synthesized netlist under the top-level name
// ===========================================================================

module crescent_dpd_top #(
  parameter int SDRAM_INIT_CYCLES = 12_500
) (
  input  logic        ref_clk_p,
  input  logic        bb_clk_p,
  input  logic        bb_frame_p,
  input  logic [7:0]  bb_data_p,
  output logic        daca_clk_p,
  output logic        daca_frame_p,
  output logic [7:0]  daca_data_p,
  output logic        daca_reset_n,
  output logic        daca_txen,
  output logic        dacb_clk_p,
  output logic        dacb_frame_p,
  output logic [7:0]  dacb_data_p,
  output logic        dacb_reset_n,
  output logic        dacb_txen,
  output logic [7:0]  pa_en,
  input  logic [7:0]  pa_alarm_n,
  input  logic        adc_clk,
  input  logic [11:0] adc_data_i,
  input  logic [11:0] adc_data_q,
  input  logic [1:0]  adc_ovr,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  input  logic        osc_25m,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  input  logic        rst_n,
  output logic        irq_n,
  output logic [2:0]  rf_sel
);

  crescent_dpd_netlist netlist (
    .ref_clk_p    (ref_clk_p),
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
  // Probes
  // ===========================================================================
  // The top-level testbench watches these nets of the RTL top. Synthesis
  // keeps them under the same names in the flattened netlist.
  logic             clk_bus, clk_core, core_rst, link_rst, bus_rst;
  logic             buffer_valid, sample_tag, datapath_valid, datapath_tag;
  logic             swap_request, swap_acknowledge, tbl_copy;
  logic [8:0]       tbl_addr;
  logic [7:0][7:0]  tbl_we;
  logic [7:0][31:0] buffer_data;

  assign clk_bus          = netlist.clk_bus;
  assign clk_core         = netlist.clk_core;
  assign core_rst         = netlist.core_rst;
  assign link_rst         = netlist.link_rst;
  assign bus_rst          = netlist.bus_rst;
  assign buffer_valid     = netlist.buffer_valid;
  assign sample_tag       = netlist.sample_tag;
  assign datapath_valid   = netlist.datapath_valid;
  assign datapath_tag     = netlist.datapath_tag;
  assign swap_request     = netlist.swap_request;
  assign swap_acknowledge = netlist.swap_acknowledge;
  assign tbl_copy         = netlist.tbl_copy;
  assign tbl_addr         = netlist.tbl_addr;
  assign tbl_we           = netlist.tbl_we;
  assign buffer_data      = netlist.buffer_data;

  logic qspi_io_oe;
  assign qspi_io_oe = netlist.qspi_io_oe;

  // ===========================================================================
  // Input delay taps
  // ===========================================================================
  // The testbench reads the tap of every DELAYF through
  // u_link_receiver.lane[k].delay.tap, so a stand-in of that path carries
  // the taps of the flat instances.
  netlist_link_probe u_link_receiver ();

  assign u_link_receiver.lane[0].delay.tap = netlist.\u_link_receiver.lane[0].delay .tap;
  assign u_link_receiver.lane[1].delay.tap = netlist.\u_link_receiver.lane[1].delay .tap;
  assign u_link_receiver.lane[2].delay.tap = netlist.\u_link_receiver.lane[2].delay .tap;
  assign u_link_receiver.lane[3].delay.tap = netlist.\u_link_receiver.lane[3].delay .tap;
  assign u_link_receiver.lane[4].delay.tap = netlist.\u_link_receiver.lane[4].delay .tap;
  assign u_link_receiver.lane[5].delay.tap = netlist.\u_link_receiver.lane[5].delay .tap;
  assign u_link_receiver.lane[6].delay.tap = netlist.\u_link_receiver.lane[6].delay .tap;
  assign u_link_receiver.lane[7].delay.tap = netlist.\u_link_receiver.lane[7].delay .tap;
  assign u_link_receiver.lane[8].delay.tap = netlist.\u_link_receiver.lane[8].delay .tap;

  // ===========================================================================
  // DAC B divider phase
  // ===========================================================================
  // The testbench sets the start phase through u_clocks.dacb_divider.count.
  // In the netlist that divider is the flat instance u_clocks.dacb_divider,
  // so the value is passed on from a stand-in of the same path.
  netlist_clocks_probe u_clocks ();

  // The link sequence check of the RTL run finds no request here
  netlist_reset_control_probe u_reset_control ();
  logic link_stop = 1'b0;

  // The core clock stop forces the PLL output of the RTL, which only the
  // RTL run does, so the stand-ins only follow the netlist here.
  assign u_clocks.core_pll_locked = netlist.\u_clocks.core_pll_locked ;
  assign u_clocks.core_pll_clkop  = netlist.\u_clocks.core_pll_clkop ;

  always @(u_clocks.dacb_divider.count)
    if (u_clocks.dacb_divider.count >= 0)
      netlist.\u_clocks.dacb_divider .count <= u_clocks.dacb_divider.count;

  always @(u_clocks.dacb_divider.start_phase)
    netlist.\u_clocks.dacb_divider .start_phase <= u_clocks.dacb_divider.start_phase;

  // ===========================================================================
  // Clock case stand-ins
  // ===========================================================================
  // The reference, marker and divider cases reach into the PLL and divider
  // models and the marker synchronizer of the RTL, and run on the RTL only.
  // These stand-ins give their paths a place in the netlist build.
  logic       core_marker, core_pll_locked;
  logic [1:0] grid_phase;

  netlist_output_probe u_tx_output ();

  // ===========================================================================
  // Capture probes
  // ===========================================================================
  // The capture and protection cases watch nets that keep their names in
  // the netlist, and hold the capture writer's port, which runs on the RTL
  // only. The netlist's SDRAM controller keeps its full power-up wait, so
  // SDRAM_INIT_CYCLES is taken and not used.
  logic             capture_obs_rst, sdram_rst, mute;
  logic             tx_word_load, tx_frame_start;
  logic [7:0][31:0] tx_word;
  logic [1:0]       release_point;

  assign capture_obs_rst = netlist.capture_obs_rst;
  assign sdram_rst       = netlist.sdram_rst;
  assign mute            = netlist.mute;
  assign tx_word         = netlist.tx_word;
  assign tx_word_load    = netlist.tx_word_load;
  assign tx_frame_start  = netlist.tx_frame_start;
  assign release_point   = netlist.release_point;

  netlist_writer_probe u_capture_writer ();

  // ===========================================================================
  // Grid copies and gearboxes
  // ===========================================================================
  // The grid copies of the elastic buffer and the capture core keep their
  // names in the netlist, so the testbench compares them with the grid on
  // the netlist as well. The gearbox cases reach into the gearbox models and
  // force their reset wiring, and run on the RTL only, so their paths get
  // stand-ins.
  logic        clk_link, clk_dacb, clk_tx_edge_left, clk_tx_edge_right, link_eclk;
  logic [44:0] lane_offset;

  assign grid_phase        = netlist.grid_phase;
  assign clk_link          = netlist.clk_link;
  assign clk_dacb          = netlist.clk_dacb;
  assign clk_tx_edge_left  = netlist.clk_tx_edge_left;
  assign clk_tx_edge_right = netlist.clk_tx_edge_right;
  assign link_eclk         = netlist.link_eclk;
  assign lane_offset       = netlist.lane_offset;

  netlist_grid_probe u_elastic_buffer ();
  netlist_grid_probe u_capture_core ();

  assign u_elastic_buffer.grid_phase = netlist.\u_elastic_buffer.grid_phase ;
  assign u_capture_core.grid_phase   = netlist.\u_capture_core.grid_phase ;

  // ===========================================================================
  // Reset access and re-phase stand-ins
  // ===========================================================================
  // The first-cycle reset cases force the reset requests and watch unit
  // strobes, and the re-phase case reads the power monitor's window, all of
  // the RTL. They run on the RTL only, so their paths get stand-ins.
  logic obs_reset_level     = 1'b0;
  logic core_reset_request  = 1'b0;
  logic link_reset_request  = 1'b0;
  logic obs_reset_request   = 1'b0;
  logic sdram_reset_request = 1'b0;

  netlist_capture_control_probe u_capture_control ();
  netlist_register_bus_probe    u_register_bus ();
  netlist_readback_probe        u_capture_readback ();
  netlist_core_port_probe       u_core_port ();
  netlist_power_monitor_probe   u_power_monitor ();

endmodule

module netlist_grid_probe;
  logic [1:0] grid_phase;
endmodule

module netlist_gearbox_probe;
  logic RST = 1'b0, second_half = 1'b0;
endmodule

module netlist_writer_probe;
  logic request_ready = 1'b0;
endmodule

module netlist_clocks_probe;
  logic core_pll_locked, core_pll_clkop, dacb_pll_locked;
  netlist_pll_probe     core_pll ();
  netlist_pll_probe     dacb_pll ();
  netlist_divider_probe core_divider ();
  netlist_divider_probe link_divider ();
  netlist_divider_probe dacb_divider ();
endmodule

module netlist_reset_control_probe;
  logic link_reset_source = 1'b0;
endmodule

module netlist_pll_probe;
  real lock_fall_ns = 0.0;
endmodule

module netlist_divider_probe;
  int   count       = -1;
  int   start_phase = 0;
  bit   slip        = 1'b0;
  logic RST         = 1'b0;
endmodule

module netlist_output_probe;
  logic daca_gearbox_rst = 1'b0, dacb_gearbox_rst = 1'b0;
  netlist_lanes_probe lanes ();
  for (genvar k = 0; k < 1; k++) begin : gearbox
    netlist_gearbox_probe left ();
    netlist_gearbox_probe right ();
  end
endmodule

module netlist_lanes_probe;
  logic core_marker_rise = 1'b0, core_seen = 1'b0;
  netlist_sampler_probe core_sampler ();
endmodule

module netlist_sampler_probe;
  logic rise_meta = 1'b0;
endmodule

module netlist_link_probe;
  logic gearbox_rst = 1'b0;
  for (genvar k = 0; k < 9; k++) begin : lane
    netlist_delay_probe   delay ();
    netlist_gearbox_probe gearing ();
  end
  netlist_framer_probe framer ();
endmodule

module netlist_framer_probe;
  logic [8:0][6:0] tap_arriving = '0, tap_target = '0;
endmodule

module netlist_capture_control_probe;
  logic        held_dropped = 1'b0, arm_held = 1'b0;
  logic        arm_request = 1'b0, readback_request = 1'b0;
  logic [31:0] status = '0;
endmodule

module netlist_register_bus_probe;
  logic        core_write = 1'b0, read_request = 1'b0;
  logic [23:0] read_address = '0;
endmodule

module netlist_readback_probe;
  logic read_request = 1'b0, window_hit = 1'b0;
endmodule

module netlist_core_port_probe;
  logic request_rise = 1'b0, command_release = 1'b0;
endmodule

module netlist_power_monitor_probe;
  for (genvar h = 0; h < 2; h++) begin : half
    logic [4:0]  window        = '0;
    logic [34:0] limit         = '0;
    logic        limit_enabled = 1'b0;
  end
endmodule

module netlist_delay_probe;
  logic [6:0] tap;
endmodule
