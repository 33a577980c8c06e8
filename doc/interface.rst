..
   ===========================================================================
   interface.rst -- ports, QSPI protocol and register map
   ===========================================================================

###############################
crescent-dpd Interface
###############################

1. Ports
========

The top level (crescent_dpd_top) has the ports below. Balls, banks and pair
letters are given in the pin plan, and the constraint file
(constraints/crescent_dpd.lpf) locates every one of them. Differential pairs
are listed once by their positive leg.

=====================  =====  =====  ============  ===========  ==========================================
Port                   Dir    Width  I/O standard  Clock        Function
=====================  =====  =====  ============  ===========  ==========================================
bb_clk_p               in     1      LVDS          (clock)      forwarded baseband DDR clock, 245.76 MHz
bb_frame_p             in     1      LVDS          bb_clk       frame lane, 491.52 Mb/s
bb_data_p              in     8      LVDS          bb_clk       data lanes, 491.52 Mb/s
ref_clk_p              in     1      LVDS          (clock)      30.72 MHz radio reference
daca_clk_p             out    1      LVDS          clk_tx_edge  DAC A forwarded clock, 245.76 MHz
daca_frame_p           out    1      LVDS          clk_tx_edge  DAC A frame lane
daca_data_p            out    8      LVDS          clk_tx_edge  DAC A data lanes
daca_reset_n           out    1      LVCMOS25      clk_core     DAC A reset
daca_txen              out    1      LVCMOS25      (async)      DAC A transmit enable
dacb_clk_p             out    1      LVDS          clk_tx_edge  DAC B forwarded clock
dacb_frame_p           out    1      LVDS25E       clk_tx_edge  DAC B frame lane, emulated LVDS
dacb_data_p            out    8      LVDS          clk_tx_edge  DAC B data lanes
dacb_reset_n           out    1      LVCMOS25      clk_core     DAC B reset
dacb_txen              out    1      LVCMOS25      (async)      DAC B transmit enable
pa_en                  out    8      LVCMOS25      clk_core     PA enable per antenna
pa_alarm_n             in     8      LVCMOS25      (async)      PA alarm per antenna
adc_clk                in     1      LVCMOS18      (clock)      ADC data clock, 61.44 MHz
adc_data_i             in     12     LVCMOS18      adc_clk      observation I
adc_data_q             in     12     LVCMOS18      adc_clk      observation Q
adc_ovr                in     2      LVCMOS18      adc_clk      overrange I, Q
sdram_clk              out    1      LVCMOS33      clk_bus      SDRAM clock, phase-shifted
sdram_cke              out    1      LVCMOS33      clk_bus      SDRAM clock enable
sdram_ras_n            out    1      LVCMOS33      clk_bus      SDRAM command
sdram_cas_n            out    1      LVCMOS33      clk_bus      SDRAM command
sdram_we_n             out    1      LVCMOS33      clk_bus      SDRAM command
sdram_ba               out    2      LVCMOS33      clk_bus      SDRAM bank address
sdram_a                out    13     LVCMOS33      clk_bus      SDRAM address
sdram_dqm              out    4      LVCMOS33      clk_bus      SDRAM byte masks
sdram_dq               inout  32     LVCMOS33      clk_bus      SDRAM data
osc_25m                in     1      LVCMOS33      (clock)      25 MHz oscillator
qspi_sclk              in     1      LVCMOS33      (async)      QSPI clock, at most 20 MHz
qspi_cs_n              in     1      LVCMOS33      (async)      QSPI select
qspi_io                inout  4      LVCMOS33      qspi_sclk    QSPI data
rst_n                  in     1      LVCMOS33      (async)      board reset
irq_n                  out    1      LVCMOS33      clk_bus      interrupt, open drain use
rf_sel                 out    3      LVCMOS33      clk_bus      RF switch, observed antenna
=====================  =====  =====  ============  ===========  ==========================================

While the SDRAM controller is in reset, sdram_cke is low, the command lines
and sdram_dqm are high (NOP, bytes masked) and sdram_dq is released. pa_en
is low from power-up until PA_ENABLE sets it, and low while the antenna's
protection latch is set (Section 12.4 of the specification). irq_n is
driven low only, so the board's pull-up gives the released level. rf_sel
holds the antenna of the last arm.

2. QSPI protocol
================

The register port is a QSPI slave in mode 0. The host launches on the
falling edge of qspi_sclk and the tile samples on the rising edge. Every
phase uses all four data lines, most significant nibble first. qspi_sclk is
at most 20 MHz and is oversampled in clk_bus, so it needs no clock tree.

A transaction is a command byte, a 24-bit word address and then data words
of 32 bits, as the table below gives. The address increments by one after
each whole word, and a word cut short by qspi_cs_n rising is discarded.

=========  ==========  ==============================================================
Command    Name        Sequence after the command
=========  ==========  ==============================================================
8'h02      write       address (6 cycles), then data words (8 cycles each)
8'h0B      read        address (6 cycles), one dummy cycle, then data words
=========  ==========  ==============================================================

For a read, the host releases qspi_io after the falling edge that follows
the last address nibble. The tile drives qspi_io from the rising edge of the
dummy cycle and launches each read nibble from the detected rising edge of
qspi_sclk, so the host samples nibble k at the rising edge after the one that
launched it. Launching from the rising edge leaves the whole period for the
synchronizer and output delay (at most 40 ns) instead of half of it. Every
register read is served from the bus domain, so one dummy cycle is enough.
An unknown command is ignored until qspi_cs_n rises.

3. Register map
===============

3.1 Global registers
--------------------

Registers are 32 bits wide at word addresses. The global registers are
listed below. Reads of reserved bits return zero, and reads of write-only
addresses return zero. An address that is not listed reads zero and ignores
writes, with no FAULTS bit, and a write to a read-only register is ignored
in the same way. ARRIVAL, RELEASE_POINT, CRC_ERRORS and
LANE_OFFSET are served by the core domain. While the core is in reset or
its clock has stopped they read zero and the read sets FAULTS bit 8. STATUS
bits 1, 2 and 8 come from the core as well and read zero meanwhile, and
bit 4 reads one (muted), without a fault.

=========  ==============  =====  =======================================================================
Address    Name            Type   Fields
=========  ==============  =====  =======================================================================
24'h0000   ID              RO     32'h43445044
24'h0001   VERSION         RO     build version
24'h0002   STATUS          RO     0 core PLL locked, 1 reference active, 2 link locked, 3 transmit
                                  enabled, 4 muted, 5 swap pending, 6 active bank, 7 DAC B phase
                                  (1 when DAC B's divider runs one edge-clock cycle off the core
                                  divider, compensated), 8 link training, 9 ADC clock active
24'h0003   FAULTS          W1C    sticky: 0 CRC error, 1 link word missing, 2 mark fault, 3 fill fault,
                                  4 latency fault, 5 PLL lock lost, 6 reference lost, 8 bus time-out,
                                  9 write refused, 10 PA alarm,
                                  11 PA over-power, 12 capture record lost
24'h0004   CONTROL         WO     pulses: 0 CORE_RESET, 1 LINK_RESET, 2 OBS_RESET, 3 BUS_RESET,
                                  4 SDRAM_RESET
24'h0005   SWAP            RW     write bit 0 = 1 to arm; read: 0 pending, 1 active bank,
                                  9:8 sequence count
24'h0006   RELEASE_POINT   RW     1:0 release point R (Section 5.2 of the specification)
24'h0007   ARRIVAL         RO     1:0 arrival phase A at the last release of the elastic buffer (a lock,
                                  a fill fault or the end of a core reset), zero from a core reset
                                  until the next release, 8 latency fault at that release
24'h0008   FRAME_LENGTH    RW     15:0 samples per frame, 16 to 65,535 (values below 16 must not be
                                  written)
24'h0009   CRC_ERRORS      RO     15:0 count of CRC errors, saturating, cleared by LINK_RESET
24'h000A   LATENCY         RO     15:0 baseband pin to DAC pin latency, core cycles (constant, the middle
                                  of the span over link phases, Section 5.3 of the specification)
24'h000B   PA_ENABLE       RW     7:0 PA enable per antenna
24'h000C   PA_ALARM        RO     7:0 one while pa_alarm_n[k] is low
24'h0010   LANE_DELAY[k]   RW     6:0 input delay taps of data lane k (k = 0 to 7), 24'h0018 frame lane
                                  (reset value 11, kept through a bus reset)
24'h0020   LANE_OFFSET[k]  RO     4:0 bit offset of data lane k found by training
=========  ==============  =====  =======================================================================

The board reset clears FAULTS, and the first lock of each PLL and of the
link after it sets no bit. Besides its own bit, a lock loss (four CRC errors
in a frame included), a LINK_RESET or a stop of the forwarded clock may set
bits 1 and 3. The fourth bad word of a frame is counted in CRC_ERRORS.

3.2 Correction registers
------------------------

The correction registers of antenna k start at 24'h1000 + 64 k. Like the
tables, they are double-banked: a write goes to the shadow bank, and reads
return the active bank.

==========  ============  =====  ==============================================================
Offset      Name          Type   Fields
==========  ============  =====  ==============================================================
0 to 7      TERM[t]       RW     1:0 basis source (0 x, 1 c, 2 p, 3 q), 3:2 basis lag,
                                 4 envelope source (0 x, 1 c), 6:5 envelope lag
8           ENV_X         RW     15:0 gain G_x, 20:16 shift S_x
9           ENV_C         RW     15:0 gain G_c, 20:16 shift S_c
12 to 15    NEIGHBOUR[j]  RW     2:0 antenna index of neighbour j
16 + 2j     WEIGHT_I[j]   RW     17:0 real part of w_j, two's complement
17 + 2j     WEIGHT_Q[j]   RW     17:0 imaginary part of w_j
==========  ============  =====  ==============================================================

Neighbour 3 and its weight are used only when the fourth neighbour is built.
Offsets that hold no register, and the bits above each field, read as zero.

3.3 Tables
----------

The tables are write-only and take one word for each part of an entry. The
entry t, e of antenna k is at 24'h10_0000 + 4096 k + 512 t + 2 e (I, bits
16:0) and the next address (Q, bits 16:0). Writing the I word holds it in
the loader, and writing the Q word writes the whole entry into the shadow
bank. A Q word with no I word before it since the last entry write uses
zero for I. A bus reset drops an I word held in the loader.

3.4 Observation and capture registers
-------------------------------------

The capture registers are in the bus domain and are listed below. Settings
take effect at the next arm (Section 13.5 of the specification). They are
cleared by the bus reset.

=========  =================  =====  ==================================================================
Address    Name               Type   Fields
=========  =================  =====  ==================================================================
24'h0040   CAPTURE_CONTROL    WO     pulses: 0 ARM, 1 TRIGGER, 2 ABORT, 3 READBACK
24'h0041   CAPTURE_STATUS     RO     0 settling or filling, 1 ready, 2 writing, 3 done, 4 overflow,
                                     5 aborted, 6 SDRAM ready, 7 readback running, 8 readback done,
                                     10:9 trigger source, 11 over-range seen, 12 phase slip
24'h0042   CAPTURE_CONFIG     RW     2:0 antenna, 4 host trigger enable, 5 frame-start trigger
                                     enable, 6 PA-protection trigger enable
24'h0043   RECORD_COUNT       RW     21:0 records, 1 to 3,355,440 (reset value 8,192)
24'h0044   PRETRIGGER_COUNT   RW     12:0 records before the trigger record, 0 to 8,128
24'h0045   REFERENCE_DELAY    RW     9:0 reference delay D in observation samples, 0 to 1,000
24'h0046   SETTLE_TIME        RW     15:0 bus cycles from the arm to the copy of the settings
                                     (reset value 250, 2 us)
24'h0047   OBS_OFFSET         RW     11:0 d_I, 27:16 d_Q
24'h0048   OBS_MATRIX_I       RW     15:0 a_II, 31:16 a_IQ (reset value 16,384 and 0)
24'h0049   OBS_MATRIX_Q       RW     15:0 a_QI, 31:16 a_QQ (reset value 0 and 16,384)
24'h004A   CAPTURE_RECORDS    RO     21:0 records stored by the current or last capture
24'h004B   READBACK_ADDRESS   RW     22:0 first SDRAM word of the next readback
24'h004C   OBS_PHASE          RO     0 phase tag at the last arm, 9:8 arrival phase of the pair FIFO
24'h4000   READBACK[i]        RO     SDRAM word READBACK_ADDRESS + i of the last readback
                                     (i = 0 to 511)
=========  =================  =====  ==================================================================

CAPTURE_STATUS bits 3 to 5, 9 to 12 and CAPTURE_RECORDS keep their values
until the next arm. Bit 8 clears at the next readback.

3.5 Power and protection registers
----------------------------------

The power and protection registers are listed below. POWER_CONTROL,
OVERPOWER_THRESHOLD and IRQ_ENABLE are cleared only by the board reset, like
PA_ENABLE, so a bus reset leaves the protection as it was.

=========  ====================  =====  ===============================================================
Address    Name                  Type   Fields
=========  ====================  =====  ===============================================================
24'h0060   POWER_CONTROL         RW     4:0 window W, 2^W output samples, 8 to 20 (reset value 14)
24'h0061   POWER_COUNT           RO     15:0 count of finished windows
24'h0062   OVERPOWER_THRESHOLD   RW     31:0 mean power over 8 samples that trips, 0 disables
24'h0063   PA_TRIP               W1C    7:0 protection latches; read also 15:8 set by over-power,
                                        23:16 set by alarm
24'h0064   IRQ_ENABLE            RW     0 protection latch, 1 end of a capture
24'h0065   IRQ_STATUS            W1C    0 a protection latch is set (read only, cleared through
                                        PA_TRIP), 1 a capture has ended (done or aborted)
24'h0070   POWER_MEAN[k]         RO     31:0 mean power of antenna k over the last window
24'h0078   POWER_PEAK[k]         RO     31:0 peak power of antenna k over the last window
=========  ====================  =====  ===============================================================

irq_n is low while IRQ_STATUS has a bit set whose IRQ_ENABLE bit is one.
POWER_MEAN and POWER_PEAK are read from the core domain and are valid only
when POWER_COUNT reads the same before and after them (Section 12.3 of the
specification).

4. Requests that meet
=====================

The outcome of requests that can meet on one address or resource is given
below.

=======================================  ==================================================================
Requests                                 Outcome
=======================================  ==================================================================
Table or correction write and a swap     Writes are refused (FAULTS bit 9) from the arm until the swap
                                         and the copy of the new active bank into the shadow bank have
                                         finished. A write accepted before the arm lands in the bank that
                                         becomes active.
Two arms                                 The second arm while one is pending is refused.
Soft reset and an access                 An access to a domain in reset returns the time-out status
                                         (FAULTS bit 8) at once; a read returns zero. The port reads
                                         one word ahead, and the time-out of a read counts only for a
                                         word whose first nibble the host has sampled.
Access to a domain with a stopped clock  The handshake times out after 64 bus cycles, FAULTS bit 8 is
                                         set, a read returns zero and a write is dropped. The swap
                                         handshake is the exception. It has no time-out, because a
                                         time-out that abandoned a request the core had already acted
                                         on would swap twice. It completes when the core runs again.
Capture and readback                     A readback is refused (FAULTS bit 9) while a capture is in
                                         Settling to Writing, and an arm while a readback runs. The
                                         capture commands that meet are listed in Section 13.5 of the
                                         specification.
Arm during the observation release wait  Held in the capture control and taken in the first bus cycle
                                         after the wait ends. CAPTURE_STATUS bit 0 reads 1 while it is
                                         held. A reset asserted again drops it with FAULTS bit 8, and
                                         an arm while the reset source is asserted gets FAULTS bit 8 at
                                         once. The other commands that meet a held arm are listed in
                                         Section 13.5 of the specification.
Core reset during a swap                 The active bank and sequence count survive, the swap completes
                                         once, never twice (protocol description).
Bus reset during a swap                  Transmission is unaffected. The swap takes effect only if the
                                         core flipped the tag before it saw the request fall. The host
                                         reads the count in SWAP once pending clears. Writes that were
                                         not swapped in are lost and must be written again.
Arm or write after a bus reset           Refused (FAULTS bit 9) until the bus side has taken the core's
                                         count and copied the active bank into the shadow bank.
Writes to one address from one host      Applied in order. The port has one host, so the order is free
                                         only between different ports, of which there are none.
=======================================  ==================================================================
