..
   ===========================================================================
   specification.rst -- crescent-dpd tile specification
   ===========================================================================

#############################
crescent-dpd Specification
#############################

1. Description
==============

crescent-dpd is one FPGA image on an LFE5U-85F-8 in the CABGA381 package that
predistorts the eight antennas of a coupled 2 x 4 sub-array. Baseband samples
for the eight antennas arrive on a source-synchronous LVDS link at 15.36 MS/s,
are interpolated by two to 30.72 MS/s, combined with three neighbours through
complex coupling weights, and predistorted by a dual-input generalized memory
polynomial whose gains are read from lookup tables. The results leave on two
quad-DAC LVDS links. An observation receiver switched across the eight PAs
returns through a dual 12-bit ADC, and a capture stores the selected PA's
predistorted reference beside its observation in an SDR SDRAM. The radio
unit's control processor reads captures, trains tables and weights offline,
and writes them back over a QSPI register port.

The transmit path is the product. Observation, capture and control exist to
train it, so a fault or a reset on their side never disturbs transmission.

The pins, banks and I/O standards are given in the pin plan (Section 15) and
the ports and registers in the interface description. The bit-exact Python
model in ``model/`` implements every arithmetic rule of Sections 8 to 10 and
is the reference for the RTL.

2. Rates
========

The main rates follow from the link and converter formats, as the table
below derives.

======================================  =========================================  ==================
Quantity                                Derivation                                 Value
======================================  =========================================  ==================
Baseband sample rate                    per antenna                                15.36 MS/s
Baseband lane rate                      15.36 MS/s x 32 bits                       491.52 Mb/s
Link clock                              forwarded DDR clock, 245.76 MHz, / 2       122.88 MHz
Link cycles per input sample            32 bits / 4 bits per cycle (X2 gearing)    8
Output sample rate                      interpolation by two                       30.72 MS/s
Core cycles per output sample           122.88 MHz / 30.72 MS/s                    4
Core cycles per input sample            122.88 MHz / 15.36 MS/s                    8
DAC lane rate                           4 antennas x 30.72 MS/s x 32 bits / 8      491.52 Mb/s
DAC bits per lane per output sample     491.52 Mb/s / 30.72 MS/s                   16
Capture record rate                     one record per output sample               30.72 M/s
Capture record                          32-bit reference, two 24-bit observations  80 bits
Capture data rate                       30.72 M/s x 10 bytes                       307.2 MB/s
SDRAM budget                            125 MHz x 4 bytes x 70 %                   350 MB/s
Capture length                          32 MiB / 307.2 MB/s                        109 ms
Register port                           QSPI, SCLK at most 20 MHz, 4 bits          10 MB/s
======================================  =========================================  ==================

The SDRAM margin is 350 / 307.2 = 1.14 at the specification's 70 % efficiency.
Sequential page writes lose under 5 % of cycles to row changes and refresh,
so the real margin is larger.

3. Clocks
=========

3.1 Clock trees
---------------

The five clocks of the requirements are made by three PLLs and three edge
clock dividers. The PLLs are set as the table below gives, with the sites
that they took in full run 14 (seed 1). The DAC B PLL is fixed to its site
in the RTL, because the right edge clock can only come from a right-hand
PLL. The other two PLLs are placed beside their input balls. The reference
also clocks fabric logic, so nextpnr promotes it to a primary network, and
in run 14 both reference PLLs take it from there rather than from the
dedicated input at A4/A5.

========  ====================  ====================  ==========  ============================================
PLL       Site                  Input                 VCO         Outputs
========  ====================  ====================  ==========  ============================================
core_pll  EHXPLL_UL (X1/Y4)     ref_clk_p over the    491.52 MHz  CLKOP / 2, 245.76 MHz, also the feedback
                                primary network                   CLKOS / 16, 30.72 MHz (core_marker),
                                                                  1.625 VCO cycles (3.31 ns) late
dacb_pll  EHXPLL_LR (X124/Y94)  ref_clk_p over the    491.52 MHz  CLKOP / 2, 245.76 MHz, also the feedback
                                primary network
bus_pll   EHXPLL_UR (X125/Y4)   osc_25m (25 MHz) at   625 MHz     CLKOP / 5, 125 MHz (clk_bus), also the
                                its PLL input                     feedback
                                                                  CLKOS / 5, 125 MHz (sdram_clock), 4.0 ns
                                                                  after CLKOP
========  ====================  ====================  ==========  ============================================

The clock nets of the design are listed below with their sources, the network
that carries it and its constraint for nextpnr. The FREQUENCY lines are in
the constraint file, and nextpnr derives the other constraints from the PLL
settings and the port constraints.

==================  ===========  ============================================  ======================  ==============================
Net                 Frequency    Source                                        Network (run 14)        nextpnr constraint
==================  ===========  ============================================  ======================  ==============================
ref_clk_p           30.72 MHz    radio reference, A4/A5 (ULC_GPLL0)            primary, LDCC0          FREQUENCY PORT
clk_tx_edge_left    245.76 MHz   core_pll CLKOP through ECLKSYNCB left_edge    ECLK0 of banks 7 and 6  FREQUENCY NET
                                 (ECLKSYNC0 of bank 7)
clk_core            122.88 MHz   clk_tx_edge_left / 2 in CLKDIVF core_divider  primary, LDCC4          FREQUENCY NET
                                 (left CLKDIV0)
clk_tx_edge_right   245.76 MHz   dacb_pll CLKOP through ECLKSYNCB right_edge   ECLK0 of bank 2         FREQUENCY NET
                                 (ECLKSYNC0 of bank 2)
clk_dacb            122.88 MHz   clk_tx_edge_right / 2 in CLKDIVF              primary, RDCC4          FREQUENCY NET
                                 dacb_divider (right CLKDIV0)
link_eclk           245.76 MHz   forwarded clock bb_clk_p, F2/E2 (PCLKT7_0),   ECLK1 of bank 7         derived from FREQUENCY PORT
                                 through ECLKSYNCB link_edge (ECLKSYNC1 of                             bb_clk_p
                                 bank 7)
clk_link            122.88 MHz   link_eclk / 2 in CLKDIVF link_divider (left   primary, LDCC1          FREQUENCY NET
                                 CLKDIV1)
clk_obs             61.44 MHz    ADC data clock adc_clk, B11 (PCLKT0_0)        primary, TDCC2          FREQUENCY PORT adc_clk and
                                                                                                       FREQUENCY NET clk_obs
clk_bus             125 MHz      bus_pll CLKOP                                 primary, TDCC0          FREQUENCY NET, with FREQUENCY
                                                                                                       PORT osc_25m at 25 MHz
sdram_clock         125 MHz      bus_pll CLKOS, to sdram_clk (B17)             primary, TDCC5          derived from the PLL
core_marker         30.72 MHz    core_pll CLKOS                                general routing         derived from the PLL, not
                                                                                                       timed to its loads
==================  ===========  ============================================  ======================  ==============================

The three X2 interfaces each take one edge clock and the divided clock made
from it. DAC A's ODDRX2F cells run on clk_tx_edge_left and clk_core, DAC B's
on clk_tx_edge_right and clk_dacb, and the link's IDDRX2F cells on link_eclk
and clk_link. The core to DAC A transfer is therefore synchronous. DAC B has
its own divided clock, because the right edge clock can only come from a
right-hand PLL, and its divider can start in either phase. Seven primary
networks are used, at the DCCA sites given above.

The sample marker is the 30.72 MHz CLKOS output of the core PLL, set 1.625
VCO cycles (3.31 ns) after CLKOP. Its rising edge is sampled in clk_core and
in clk_dacb on both clock edges, inside the window of Section 5.1. This fixes the phase of the core's
four-cycle output grid against the reference, tells which phase each
divider started in, and places DAC B's read slot. The marker has one
synchronizer in clk_core, and its rise is used by the grid, by DAC B's read
slot and by the core divider check of Section 4.4, so they can never take
one marker edge on two different core edges. The core divider is brought
back to one phase after every lock, so a clk_core reading of the other
phase can only come from a marker rise that resolved one core edge late,
with the grid one cycle late. DAC B's read slot then follows the grid one
cycle later. When the two dividers start apart, DAC B shifts its words by
two bits so that both DACs put their first bit out on the same edge (STATUS
bit 7). The observation front end samples the marker in clk_obs for its
phase tag (Section 13.3). nextpnr does not time the marker to its samplers,
so the routed delays of the marker and of their clocks are written after
routing and checked against that window.

3.2 Clock crossings
-------------------

Every crossing between clock domains is listed below with its synchronizer
and the bound on its routed delay. The Gray-coded pointers of the elastic
buffer and of the DAC B FIFO cross in both directions under the same bound.

The seed summary of every full-device run checks the bounds on the routed
design. It takes the arrival at each register that captures a crossing from
the nextpnr timing report and holds it to the bound of that register's row,
so a long bound in one row never covers another row of the same clocks. The
sample marker leaves the PLL as a clock, which nextpnr does not time, so the
routed delays of the marker and of the clock to each of its loads are written
out after routing, and every marker sampler is held to the margins of
Section 5.1. A row is matched by the names of its capturing registers
(first synchronizer stages, pointer stages and handshake data registers),
never by the unit that contains them. A register reached from another clock
that no row names fails the check, and so does a row none of whose registers
is found in the run. The acknowledge of a handshake returns under the
bound of its request. Reset assertion
(Section 4.1), the clear of the transmit-enable latch, the edge clock stop,
the divider and gearbox resets and the I/O paths are recognized but carry
no bound.

===========================  ============================  =======================================  =====================
From / to                    Content                       Synchronizer                             Routed delay bound
===========================  ============================  =======================================  =====================
clk_link / clk_core          lane words, marks, tag        elastic buffer, one EBR per lane, Gray    8.1 ns (one core
                                                           coded pointers, two flops                 period) on pointers
clk_link / clk_core          CRC error, word toggle        two-flop synchronizer into the mute       8.1 ns
                                                           stage
clk_link / clk_core          lock                          two-flop synchronizer                     8.1 ns
clk_link / clk_core          CRC error count, bit offsets  two-flop synchronizers, a value taken     8.1 ns
                                                           once two successive samples agree
clk_core / clk_link          elastic buffer read pointer   Gray code, two flops, overrun check       8.1 ns
clk_bus / clk_link           FRAME_LENGTH, LANE_DELAY      two-flop synchronizers, a value taken     8.0 ns
                                                           once two successive samples agree
clk_core / clk_dacb          DAC B lane words              four-word FIFO, Gray pointers, read       8.1 ns
                                                           started on the DAC B sample grid
clk_bus / clk_core,          register writes, swap         four-phase handshake, two-flop            8.0 ns
clk_link                     request, soft resets          synchronizers, time-out in clk_bus
                                                           except on the swap (Section 11)
clk_core, clk_link /         status, counters              snapshot under the same handshake, or    8.0 ns
clk_bus                                                    two-flop synchronizer for single bits
clk_bus / clk_core           shadow correction registers   static by protocol (Section 11), read     3 core cycles
                             read after a swap             only after the handshake                  (24.4 ns)
clk_bus (port B) /           table entries                 none, true dual-port EBR with one         not a path
clk_core (port A)                                          clock per port, banks disjoint
PLL lock, reference          DAC transmit enable latch     asynchronous clear, no clock needed      not a path
activity, core clock
activity
radio reference / clk_core   reference activity            toggle clocked by the reference, two     8.1 ns
                                                           flops, 16 core cycles without a change
clk_core / radio reference   core divider phase            two flops, read 8 reference cycles       32.6 ns (one
                                                           after the edge clock restarts            reference period)
clk_core / radio reference   core clock activity           bit 3 of a free-running count, two       32.6 ns (one
                                                           flops, six reference cycles without      reference period)
                                                           a change
reset control / ECLKSYNCB,   edge clock stop, divider      asynchronous, the divider reset changes  not a path
CLKDIVF, gearboxes           and gearbox reset             only while the edge clock is stopped
reference marker /           sample marker                 sampled on both edges, two flops         0.30 ns setup and
clk_core, clk_dacb                                                                                   hold margin,
                                                                                                     Section 5.1
clk_obs / clk_bus            ADC clock activity            divided toggle, two-flop synchronizer    8.0 ns
clk_obs / clk_core           observation pairs             asynchronous FIFO of 16 pairs, Gray      8.1 ns
                                                           pointers, two flops
clk_obs / clk_core,          pair FIFO running, restart    two-flop synchronizers, flush level and  8.1 ns
clk_core / clk_obs           handshake                     acknowledge
clk_obs / clk_bus            phase tag at the last arm     two-flop synchronizer, quasi-static      8.0 ns
clk_bus / clk_core           capture running               two-flop synchronizer, level             8.1 ns
clk_core / clk_bus           capture ready, core reset     two-flop synchronizers, levels           8.0 ns
clk_core / clk_bus           arrival phase                 static under a toggle handshake          8.0 ns
reference marker / clk_obs   phase tag                     two flops, checked at every sample       16.3 ns
clk_core / clk_bus           capture records               pre-trigger buffer, 36 EBR with one      8.0 ns
                                                           clock per port, Gray pointers, two
                                                           flops
clk_core / clk_bus           start pointer, end of         static under a toggle handshake          8.0 ns
                             capture, power count
clk_core / clk_bus           power results                 read from the clk_core registers         8.0 ns
                                                           between two equal power counts
                                                           (Section 12.3)
clk_bus / clk_core,          capture settings, arm,        static under a toggle handshake          8.0 ns
clk_obs                      trigger, abort, correction,
                             PA latch clear, thresholds
clk_core / clk_bus           PA latches, alarm status      two-flop synchronizer per bit            8.0 ns
clk_bus / clk_core           PA_ENABLE                     two-flop synchronizer per bit            8.0 ns
SDRAM read data / clk_bus    read words                    input cells, phase-shifted SDRAM clock   budget, Section 13.8
===========================  ============================  =======================================  =====================

3.3 Hold
--------

Hold is checked on every routed seed by ``scripts/hold_check.py``, which
``flow/pnr.sh`` runs after the setup check. The check takes nextpnr's
minimum arrival at each register input: the inputs of the slice flip-flops,
the write ports of distributed RAM, the data, address, enable and reset
inputs of the EBR and multipliers and the fabric side of the I/O cells.
This arrival is counted from the launching clock edge and contains the
launching cell's minimum clock-to-output, the minimum delay of any logic on
the way and the routed delay of the last net. The fast corner is taken as
half of nextpnr's minimum figures of speed grade 8 for the arrival, while the
hold time of each pin keeps its speed-8 figure. The margin is formed as

   margin = 0.5 x minimum arrival + edge offset - hold time - skew

and a seed fails on any margin below zero. nextpnr counts no delay on the
global network, so the skew of Section 14 stands for the difference between
the two register clock pins. The rows that are judged are listed in the
table below.

==================================  =========================================  =========================
Launch and capture                  Edge offset                                Skew
==================================  =========================================  =========================
One clock, same edge                0                                          on one clock
One clock, opposite edges           half a period                              on one clock
==================================  =========================================  =========================

The marker samplers are held to the setup and hold margins of their window
(Section 5.1) by the seed summary, with the clock insertion that nextpnr
does not count, so the hold check lists them without a verdict. A minimum
arrival that is shorter than the smallest
clock-to-output of its launching cell (slice flip-flop 0.328 ns, EBR output
register 0.679 ns, multiplier output register 0.483 ns, I/O cell 0.5 ns in
nextpnr) fails the seed, because it shows a report that no longer counts
the clock-to-output.

A path between two different clocks, the reference clocks included, ends
on a synchronizer first stage or a quasi-static register of the crossings
of Section 3.2, and its hold rests on that synchronizer. The check lists
these paths per crossing with their smallest arrival and gives them no
verdict. The same applies to inputs from pads, reset logic and PLL lock
outputs, and to the pad side of the I/O cells, which belongs to the
interface budgets of Section 17. A register input that is driven by
anything else and has no arrival in the report fails the seed, as does a
clock that is not on the global network, because the skew figure would not
cover it.

The skew belongs to the ECP5 and ECP5-5G Family Data Sheet (External
Switching Characteristics for the clock network), but that table was not
found in the copies at hand. The skew of Section 14 is therefore assumed and
must be replaced by the data sheet's figure once it is checked. The hold
time of each input pin is nextpnr's speed-8 figure (Section 14).

4. Resets
=========

4.1 Reset sources
-----------------

The board reset (rst_n) resets everything except the configuration-loaded
registers and memories named in 4.3. Each clock domain also has a soft reset, written by the host through the
CONTROL register, and the hardware asserts some of them on its own, as the
table below gives.

============  =========================================  ==========================================================
Domain        Asserted by                                Effect on the other domains
============  =========================================  ==========================================================
core          board reset, core PLL not locked, core     DAC transmit enable cleared, outputs zero, link and bus
              clock stopped, core divider                run on. Bus accesses to the core return a time-out error
              synchronization (4.4), CONTROL.CORE_RESET  while it is held.
link          board reset, CONTROL.LINK_RESET, link      Outputs muted until the link relocks. The core and bus
              supervisor on a stopped or returned        run on.
              forwarded clock, link divider
              synchronization (4.4)
DAC B         core reset, DAC B PLL not locked, DAC B    DAC B lanes zero, DAC B transmit enable cleared.
(clk_dacb)    divider synchronization (4.4)
observation   board reset, CONTROL.OBS_RESET, ADC        Transmission unaffected. A capture in progress
              clock absent, bus reset (through the ADC   ends (Section 13.10).
              clock check, which restarts with it)
SDRAM         board reset, bus reset,                    Transmission unaffected. A capture in progress
controller    CONTROL.SDRAM_RESET                        ends, and the SDRAM initializes again.
bus           board reset, bus PLL not locked,           Transmission unaffected. Active bank and swap count
              CONTROL.BUS_RESET                          survive (Section 11).
============  =========================================  ==========================================================

The CONTROL bits are single-cycle pulses in clk_bus. Except where a clk_bus
register is named below, every source asserts its reset without a clock, so
a domain whose clock has stopped still enters reset. Each reset net, its
sources and its release are given below. A two-flop synchronizer
(``reset_synchronizer``) asserts its output asynchronously and releases it
on the second clock edge after the last source falls.

===============  ========  ==================================================  ======================================
Reset net        Clock     Sources                                             Release
===============  ========  ==================================================  ======================================
core_rst         clk_core  rst_n low, core PLL LOCK low, core divider          two-flop synchronizer
                           sequence not ready, core clock lost (4.5),
                           CONTROL.CORE_RESET
link_rst         clk_link  rst_n low, CONTROL.LINK_RESET, link supervisor      two-flop synchronizer
                           request, link divider sequence not ready
dacb_rst         clk_dacb  core_rst, DAC B PLL LOCK low, DAC B divider         two-flop synchronizer
                           sequence not ready
bus_rst          clk_bus   rst_n low, bus PLL LOCK low, CONTROL.BUS_RESET      two-flop synchronizer
sdram_rst        clk_bus   bus_rst, CONTROL.SDRAM_RESET                        clk_bus register, held 16 bus cycles
                                                                               after the last source
capture_obs_rst  clk_obs   board_rst, CONTROL.OBS_RESET, ADC clock absent,     two-flop synchronizer, after a clk_bus
                           through a clk_bus register                          register that holds board_rst and
                                                                               CONTROL.OBS_RESET for 16 bus cycles
board_rst        clk_bus   rst_n low                                           two-flop synchronizer
core_board_rst   clk_core  rst_n low                                           two-flop synchronizer
core_clock_rst   clk_core  rst_n low, core PLL LOCK low, core clock lost       two-flop synchronizer
obs_rst          clk_obs   rst_n low                                           two-flop synchronizer
===============  ========  ==================================================  ======================================

The last four nets serve state that a soft reset must keep. board_rst
clears the bus settings of 4.3 and starts the observation reset hold,
core_board_rst clears the power monitor settings and the PA protection
state (Section 12), core_clock_rst clears the input slot of the elastic
buffer (Section 5.2), and obs_rst clears only the ADC clock monitor,
because a reset on an absent clock would hold the detector. The ADC
clock check runs in clk_bus and is cleared by bus_rst, so the observation
reset is held during a bus reset until the check sees the ADC clock again.
The bus side counts the observation domain as in reset for 8 bus cycles
after its reset level falls, which covers the release in clk_obs.

The reset control's own registers are released the same way, each through a
two-flop synchronizer in its own clock: the core and DAC B divider
sequences, the core clock check and the toggle of the reference activity
check in the radio reference clock, and the link divider sequence, both
transmit-enable latches, the DAC B wait count and the clk_core side of the
activity check in clk_core, while the DAC reset pin registers are released
by core_rst. A core or DAC B divider sequence therefore starts two reference
cycles (65 ns) after its request ends, and a link divider sequence still
raises STOP on the third clk_core edge after its request.

A port accepts no transfer while the logic behind it is in reset. The
register bus answers an access to a domain in reset with the time-out
status instead of waiting, and the QSPI port ignores a transaction that
starts while the bus domain is in reset. The DAC reset pins and the
transmit enables are given in 4.6.

4.2 Access after a reset
------------------------

A register access in the first cycle after a domain's reset ends is served
normally. A request that crosses a handshake is never replayed. A reset of
the target side takes the request level as it stands, so a request still
pending there is dropped. A reset of the source side leaves the request
toggle as it is, so a request already on its way is delivered once.

The observation domain releases in clk_obs 2 to 4 bus cycles after its
reset source falls in clk_bus, and the bus side cannot tell the exact
cycle. The capture control therefore keeps the 8-cycle wait of 4.1 (the
release wait) and holds an arm that arrives in it. The held arm is taken
in the first bus cycle after the wait ends, as an arm written in that
cycle, with the settings registers as they stand then. An arm while the
reset source is still asserted, or while the core or the SDRAM controller
is in reset or not ready, gets the time-out status (FAULTS bit 8). If any
of those resets is asserted again while an arm is held, the held arm is
dropped and FAULTS bit 8 is set. The other requests that can meet a held
arm are given in Section 13.5.

4.3 State that no soft reset clears
-----------------------------------

The release point (RELEASE_POINT), the active bank, the swap sequence count,
both banks of the correction registers, the block RAM that mirrors them for
host reads and the tables are held in registers and memories that only
configuration of the device initializes. A bus reset
therefore leaves the correction in use unchanged. The release point is loaded
from the bitstream at power-up and the host can write a calibrated value
afterwards. The input slot of the elastic buffer (Section 5.2) survives a
soft core reset, and only the board reset, a loss of the core PLL lock, a
stop of clk_core, an overrun or a new release point clears it.

The settings below are cleared by the board reset alone, through the reset
nets of 4.1, so that a soft reset of the core or the bus leaves
transmission and PA protection as they were.

====================================================  ========  ==============
State                                                 Clock     Cleared by
====================================================  ========  ==============
FRAME_LENGTH, LANE_DELAY, PA_ENABLE                   clk_bus   board_rst
power monitor settings, interrupt output              clk_bus   board_rst
power monitor settings, window count and results,     clk_core  core_board_rst
PA alarm synchronizers, PA latches and causes, pa_en
====================================================  ========  ==============

4.4 Edge clock and divider synchronization
------------------------------------------

Each CLKDIVF divider and the X2 gearboxes on its edge clock are brought into
step by one sequence. The ECLKSYNCB is stopped (STOP high). The RST input
of the CLKDIVF and the RST inputs of every gearbox on that edge clock are
then raised together and released together while the edge clock is
stopped, and STOP is released last, so the divider and the gearboxes count
from the same first edge. The reset control runs the sequence for each
edge clock on the events that the table below gives, with two cycles of its
sequence clock per step, and holds the domains of the divided clock in
reset until the sequence has finished. The core and DAC B sequences start
when LOCK returns. The link sequence starts with the link reset and ends
inside it. The link supervisor counts no quiet cycle while the sequence
runs, and it expects words within 24 core cycles of its end.

=================  ===============  ===================================  ======================================
Edge clock         Sequence clock   Started by                           Phase check
=================  ===============  ===================================  ======================================
left, clk_core     radio reference  board reset, core PLL lock, return   marker sampler reports the kept phase,
                                    of a stopped clk_core (4.5)          else the sequence runs again
right, clk_dacb    radio reference  board reset, DAC B PLL lock          none, measured as Section 3.1 gives
link, clk_link     clk_core         board reset, CONTROL.LINK_RESET,     none
                                    each link supervisor reset
=================  ===============  ===================================  ======================================

The steps of one run are given below in cycles of the sequence clock. The
link sequence raises STOP on the third clk_core edge after its request,
because the request passes a two-flop synchronizer first.

=====================================  ================  ============
Step                                   Core and DAC B    Link
=====================================  ================  ============
STOP raised, edge clock stopped        2                 2
CLKDIVF and gearbox RST raised         2                 2
RST released                           2                 2
STOP released, divider settles         8                 4
Whole run                              14 (456 ns)       10 (81 ns)
=====================================  ================  ============

The gearboxes that take each divider reset are listed below. Their RST
inputs take no other reset.

=================  ===========================================================
Edge clock         Gearboxes on the divider reset
=================  ===========================================================
left, clk_core     ODDRX2F of DAC A (eight data lanes, frame and clock)
right, clk_dacb    ODDRX2F of DAC B (eight data lanes, frame and clock)
link, clk_link     IDDRX2F of the link (eight data lanes and frame)
=================  ===========================================================

A gearbox that leaves reset out of step with its divider moves the word
boundary by one edge-clock cycle. An output gearbox then sends every word
two bits (4.07 ns) off its slot, and an input gearbox groups the bits of
its lane two bits off, which changes the bit offset that the frame search
finds.

The order of the sequence has not been checked against the vendor's
technical note ECP5 and ECP5-5G High-Speed I/O Interface, because the
section that gives the start-up synchronization of its X2 interfaces was
not found in the copies at hand. The step of two sequence-clock cycles is
therefore the design's own choice and not a figure from that note.

A lost lock or a board reset stops the core and DAC B edge clocks at once
and without a clock, because it can come at any time, and the link edge
clock stops three clk_core cycles after its request. The divider reset
follows after one step. The ECLKSYNCB picks the restart edge by its own synchronization of
STOP, so a divider can come back in either phase against the reference. For
the core divider that phase fixes where the DAC A bits leave against the
reference that clocks the DACs, so the sequence reads the divider phase eight
reference cycles after the restart and runs again until the marker sampler
reports the kept phase (its early flag set). One run takes 14 reference
cycles (456 ns). A link divider that restarts in its other phase moves the
link words by two bits, which the frame-lane search absorbs at the relock,
and the arrival by half a core cycle, which the release window of Section
5.2 absorbs. A reference that stops while LOCK stays high clears the
transmit enable and mutes through the activity check of Section 12.1 but
runs no sequence, because the edge clock runs on from the VCO without a
break.

4.5 Core clock stop
-------------------

clk_core can stop while the core PLL holds LOCK high, for example when the
PLL output or the left edge clock fails. The core can then clear nothing
itself, and DAC A's lanes freeze at the levels their gearboxes last sent.
The reset control therefore watches clk_core from the radio reference. A
free-running four-bit count in clk_core is sampled through two flops in the
reference domain. Its bit 3 holds each level for two reference periods, so
while clk_core runs the sampled copy changes at least every third reference
edge. Six reference edges without a change mark the clock as stopped. The
check counts only while the core divider sequence is ready, because the
sequence stops the edge clock itself.

A stopped clock holds the core in reset and clears both transmit enables
and both DAC reset pins asynchronously. The last change before the stop
reaches the compare within three reference edges, seven more edges bring
the count to six, and the next sets the loss, so the transmit enable falls
at most 11 reference periods (358 ns) after the last clk_core edge. A stop
shorter than about four reference periods can end before six edges pass
without a change, and only the fill check of the elastic buffer (Section
5.2) then mutes it.

When the count changes again, the core divider sequence of Section 4.4 runs
as after a lock, and the elastic-buffer input slot is cleared, because core
cycles were lost. The core reset ends when the sequence has finished. The
grid is then phased again, the buffer releases on the stored point, and the
transmit enable returns only after the mute has ended (Section 12.1), so
transmission resumes on row F + 64 at the reference latency and no row held
in the pipeline during the stop leaves. Bus accesses to the core time out
until the core reset ends, 693 ns after the clock returned in the testbench
case core_clock_stop.

4.6 Transmit enables and DAC resets
-----------------------------------

The DAC transmit enables (daca_txen, dacb_txen) are flops in clk_core that
drive their pins directly. They are cleared without a clock and set again
at a clock edge, as the table below gives.

=========  ==============================================  =============================================
Pin        Cleared asynchronously by                       Set again when
=========  ==============================================  =============================================
daca_txen  the core_rst sources of 4.1, reference          a mute has been asserted since the clear and
           activity lost (Section 12.1)                    has ended, and the elastic buffer is running
dacb_txen  each clear of daca_txen, DAC B PLL LOCK low,    64 core cycles after its clear ends, it
           DAC B divider sequence not ready                follows daca_txen one core cycle later
=========  ==============================================  =============================================

The mute that must pass before daca_txen is set again holds until the
pipeline has been flushed, so no sample from before the clear reaches a DAC.
The 64-cycle wait of dacb_txen covers the release of dacb_rst and the
restart of the DAC B FIFO on the grid.

The DAC reset pins (daca_reset_n, dacb_reset_n) are clk_core registers that
the core_rst sources of 4.1 clear asynchronously. daca_reset_n then
follows core_rst, and dacb_reset_n follows core_rst and dacb_rst. dacb_rst
is released in clk_dacb, so it reaches the pin register through a two-flop
synchronizer of its own in clk_core. A DAC B reset alone (DAC B PLL LOCK
low) clears dacb_txen at once and takes dacb_reset_n low at the next
clk_core edge.

5. Fixed latency
================

5.1 Sample grid
---------------

The core keeps a four-cycle output grid phased to the radio reference by the
30.72 MHz sample marker of the core PLL. The grid returns to the same phase
after a core reset or a PLL relock and it is never restarted by a link event,
so the DAC framing stays fixed against the reference that clocks the DACs.

The marker is sampled by four first-stage flops: rising and falling edge of
clk_core, and rising and falling edge of clk_dacb. Every edge of both clocks
lies on an edge of its 245.76 MHz edge clock, so each flop sees the marker
at a fixed point of a 4.069 ns window. The window position is the marker
arrival at the flop's data input less the clock arrival at its clock input,
taken modulo 4.069 ns. The marker arrival is the CLKOS offset after CLKOP
plus the marker route. The clock arrival of clk_core is the route from
CLKOP through ECLKSYNCB, the edge clock buffer, CLKDIVF and DCCA to the
flop, plus an insertion delay. For clk_dacb it is the same path from the
DAC B PLL, plus the difference between the two PLLs' reference routes less
their feedback routes. The insertion delay covers the clock cells and the
global spine and branch down to the flop's tile, none of which nextpnr
counts (it counts a global net only from the branch wire of the tile). The
setup margin is the room left to the end of the window and the hold margin
the room left to its start, each after the flop's setup or hold time and
the spread of the assumed figures.

The floorplan fixes the four first-stage flops and their second stages to
the four logic tiles nearest the core PLL's CLKOS exit, one tile per clock
and edge, because nextpnr gives every slice of a tile one clock net and one
polarity. The marker route is then under 1.1 ns, while the clock arrives
about 2.1 ns after CLKOP. CLKOS is therefore set 1.625 VCO cycles (3.31 ns)
after CLKOP (CPHASE 1, FPHASE 5), which is 0.76 ns ahead of the next
edge-clock edge and balances the setup and hold margins of the DAC B
samplers. With the marker one VCO cycle late, as in full run 14, the same
placement would leave no hold margin, and at 1.75 VCO cycles (FPHASE 6) the
release candidate's seed 3 left 0.09 ns of setup on the DAC B rising-edge
sampler, whose marker route was 1.09 ns (``runs/full/run16.rst``).

The figures of the budget are listed below. Routed figures are written by
``flow/marker_delays.py`` after routing (``marker_delays.txt``, and the
clock paths in ``marker_delays_paths.txt``).

==========================================  ================  ==============================
Figure                                      Value             Source
==========================================  ================  ==============================
Edge-clock period                           4.069 ns          VCO 491.52 MHz / 2
CLKOS offset after CLKOP                    3.306 ns          PLL settings of the netlist
Marker route to a first-stage flop          0.357 to 0.880    routed, per flop
                                            ns
Clock route from CLKOP, clk_core            0.634 ns          routed, per flop
Clock route from CLKOP, clk_dacb            0.678 ns          routed, per flop
Clock insertion not counted by nextpnr      1.0 to 2.0 ns     assumed (Section 14)
CLKOS against CLKOP                         plus or minus     assumed (Section 14)
                                            0.20 ns
Output jitter                               plus or minus     assumed (Section 14)
                                            0.10 ns
Static phase offset of each PLL             plus or minus     assumed (Section 14),
                                            0.12 ns           clk_dacb only
Setup and hold time, slice M input          0.232 ns          nextpnr speed-8 timing data,
                                                              largest M input figure
Required margin, setup and hold             0.30 ns           this section
==========================================  ================  ==============================

The spread on each side of the window is 0.20 + 0.10 + 0.50 = 0.80 ns for
clk_core, the insertion delay being taken about its middle (1.5 ns). For
clk_dacb the two static phase offsets add 0.24 ns, giving 1.04 ns. With the
routed figures of a flop, the window position is

   w = (3.306 + marker route - clock route - 1.5) modulo 4.069 ns

and the margins are 4.069 - w - spread - 0.232 ns (setup) and
w - spread - 0.232 ns (hold). The seed summary (``scripts/pnr_summary.py``)
computes both for every first-stage flop of every seed and fails a seed
whose margin is below 0.30 ns on either side, or whose report lacks a flop,
a clock delay or the phase line. If the insertion delay spreads by more than
about 1.5 ns in all, no CLKOS setting leaves 0.30 ns on clk_dacb.

The release runs (full runs 17 and 18, commits b82b0b7 and ac02243) placed
the samplers on the same tiles on all four seeds, and the seed summary
gives the same routed delays and margins on every seed, listed below.

=========  ========  ============  ===========  ========  ============  ===========
Sampler    Clock     Marker route  Clock route  Window    Setup margin  Hold margin
=========  ========  ============  ===========  ========  ============  ===========
core rise  clk_core  0.357 ns      0.400 ns     1.76 ns   1.27 ns       0.73 ns
core fall  clk_core  0.562 ns      0.400 ns     1.97 ns   1.07 ns       0.94 ns
dacb rise  clk_dacb  0.659 ns      0.445 ns     2.02 ns   0.78 ns       0.75 ns
dacb fall  clk_dacb  0.676 ns      0.445 ns     2.04 ns   0.76 ns       0.77 ns
=========  ========  ============  ===========  ========  ============  ===========


5.2 Release point
-----------------

The elastic buffer is written in clk_link and read in clk_core once every
eight core cycles. At each link lock the core sees the first frame-mark word
become readable at arrival phase A (the grid phase, 0 to 3, of that cycle).
Reading starts at the first core cycle that is at least FILL_MIN = 12 cycles
after that and whose grid phase equals the stored release point R, and it
continues every eight cycles from then on. The arrival only checks the
stored point and never chooses a new one. The wait (R - A - FILL_MIN) mod 4
is 2 at the calibrated arrival. Waits of 1 and 3 are arrivals one cycle late
or early, which give the same release cycle. A wait of 0 is an arrival two
cycles from its calibrated position, where one more cycle in either direction
would move the release by a whole output sample, so the core flags it as a
latency fault. The release still goes ahead.

The grid fixes the release only modulo four cycles, so an arrival three
cycles late reads as a wait of 3, one three cycles early as a wait of 1, and
each moves the release by one output sample. The buffer therefore also keeps
the input slot (the core cycle modulo eight) of the first release without a
fault, and a later release in another slot is a latency fault as well. The
slot is kept through soft core resets and relocks. It is dropped, and taken
again at the next release without a fault, in the cases that Section 4.3
lists, where either the count of core cycles against the link is lost or
the release point itself changes. An arrival that is already three cycles
off at that next release is therefore not flagged.

While the buffer reads, every row must become readable 12 to 16 core cycles
before its read, which is the release window with one cycle more on the
early side, and every read must find exactly two rows readable. The read
pointer crosses back into clk_link, Gray-coded, and the write side flags an
overrun when it runs more than eight rows ahead of it. The flag is held
until the next flush, because a longer stop of clk_core can bring the
pointers round to their old fill. A failed check is a fill fault, which
mutes the outputs, flushes the buffer and releases it again on R at the next
frame start. Wander inside the window keeps the read slot, since a new
release would move the latency. A step of four cycles or more, for example a
stop of clk_core while the core PLL still reports lock, is caught, and the
outputs resume at the same latency.

The release point R is a constant from the bitstream that the host may
overwrite with a calibrated value (RELEASE_POINT). A new value applies at the
next release (a lock, a fill fault or the end of a core reset). After a core
reset the buffer releases from the next frame start, so F in Section 12.1 is
a frame start. No reset clears R, so
every reset and every relock of one tile, and every tile of an array with the
same board timing, gives the same count of samples from input to output. The
host calibrates R once per board type as (A + FILL_MIN + 2) mod 4, which
places the arrival in the middle of its four-cycle window. The window
absorbs a move of the arrival by one core cycle either way (8.1 ns). Both the
phase wander and the synchronizer's own one-cycle uncertainty must fit into
it, so the assumed wander of plus or minus 8 ns (Section 14) is absorbed
only when the calibrated arrival lies away from a core clock edge.

5.3 Latency budget
------------------

The latency from baseband pins to DAC pins is fixed in core cycles once the
release point is fixed. It runs from the end of the last bit of row m's
frame-lane word at bb_frame_p to the first bit at the DAC pins of the word
that carries x[m], which is z[2(m + 7) + 1] (Section 8). The stages of the
RTL are given below, each from the LATENCY figure of its unit, at the
initial release point R = 0, where the datapath output meets the DAC load
phase at once. The latency is the same on all eight antennas.

==============================================  ============
Stage                                           Core cycles
==============================================  ============
Link input, gearbox, word alignment, CRC        13
Pointer crossing into clk_core                  4
Elastic buffer fill at the calibrated point     14
Elastic buffer read                             3
Half-band group delay (7.5 input samples)       60
Half-band pipeline                              14
Neighbour bus                                   2
Coupling combiner                               14
Predistorter                                    44
Mute, lane packing, gearbox, output             7
Sum                                             175
==============================================  ============

A release point calibrated to 3, 2 or 1 makes the datapath output wait 1,
2 or 3 cycles more for the load phase. Because the host calibrates R to
the link arrival, boards whose links arrive at different phases take
latencies that span four cycles, each board keeping its own after every
reset and relock. In the top-level testbench the span is 173.87 to 177.87
cycles. LATENCY reads 176, the middle of the span rounded to a whole cycle,
and the latency of a board lies from 2.13 cycles below it to 1.87 cycles
above it. The largest latency is 1.45 us, against the specification's limit
of 2 us. The link stage is counted from the last bit of the frame-lane word,
and the output stage to the first bit at the DAC pins, half a cycle later in
the gearbox. The plan's budget was 150 to 158 cycles. The predistorter takes
20 cycles more than planned because the integer square root takes 16 cycles
and every hop between EBR and DSP rows is registered at both ends.

6. Baseband link
================

6.1 Lanes and words
-------------------

The link has eight data lanes (bb_data), a frame lane (bb_frame) and a
forwarded clock (bb_clk), all LVDS. The clock is a 245.76 MHz DDR clock and
each lane carries 491.52 Mb/s, most significant bit first. One word of 32
bits per lane is one input sample. Data lane k carries antenna k as I in bits
31 to 16 and Q in bits 15 to 0, both two's complement. The frame lane word
of the same sample is laid out as the table below gives.

=========  ===========  ==============================================================
Bits       Field        Meaning
=========  ===========  ==============================================================
31:24      SYNC         constant 8'hB8, locates the word boundary
23:16      MARKS        bit 16 frame start (FS), bit 17 training (TR), 23:18 zero
15:0       CRC          CRC-16 over the data and mark bits of this sample
=========  ===========  ==============================================================

The CRC is CRC-16/CCITT (polynomial x^16 + x^12 + x^5 + 1, 16'h1021),
initialized to 16'hFFFF for every sample, not reflected and not inverted, and
computed over the 264-bit message formed by data lane 0 word (bit 31 first)
through data lane 7 word, then MARKS (bit 23 first).

The X2 gearboxes take and give four bits per slow-clock cycle. Q0 of the
IDDRX2F is the first of the four in time and Q3 the last, and the ODDRX2F
sends D0 first and D3 last, as the vendor's ECP5 simulation library models
the two cells (cell models IDDRX2F and ODDRX2F). The most significant bit of
each group of four is therefore on Q0 at the link and on D0 at the DACs, and
the simulation models of the testbench follow the same order.

6.2 Frames and flywheel
-----------------------

A frame is FRAME_LENGTH samples (register, 16 to 65,535, default 15,360,
which is 1 ms). FS is set on the first sample of each frame. The receiver
locks after it has seen two frame starts FRAME_LENGTH apart with the SYNC
byte and CRC good on every word between them. Once locked, a flywheel
predicts the next frame start. A word with FS set at any other position, or
FS clear at the predicted position, is a mark fault. The lock is lost on any
mark fault, on four CRC errors within one frame, or when the forwarded clock
stops. A FRAME_LENGTH write applies at once. While the link is locked, the
next frame start off the new length is a mark fault, and the link relocks.

6.3 Training, lane delay and bit offset
---------------------------------------

The frame lane defines word alignment for all lanes. The receiver searches
the 32 bit offsets of the frame lane for SYNC, then finds the bit offset of
each data lane from the training pattern. While TR is set, every data lane
carries the word 32'hA5C3_0F96 and the receiver takes, for each lane, the
offset at which the word is seen. Training fixes an offset only modulo 32,
so the range is set as follows. A data lane may trail the frame lane by 0 to
15 bits or lead it by 1 to 16 bits, and LANE_OFFSET holds the trail modulo 32
(0 to 15 for a trailing lane, 16 to 31 for a lane that leads by 32 minus that
value). The word of sample n is taken from every data lane at that offset.
One sample with TR set and a good SYNC byte sets the offsets, and lanes
without skew need no training.
LANE_OFFSET[8] gives the frame lane's own word boundary against the
receiver's bit counter and is for information only. The offsets are kept
through every reset and cleared only by configuration, so the link relocks
after a reset or a stopped clock without new training.

A training sample is never passed to the datapath and the outputs stay muted
while TR is set. The input delay of each lane (DELAYF, 0 to 127 taps) is set
by the host through LANE_DELAY, which resets to 11 taps (Section 17.1), and
is not changed by the receiver. CRC errors
are counted (CRC_ERRORS) and flagged only on words received while the link is
locked, and a word whose SYNC byte is wrong counts as a CRC error. A word with
a CRC error is passed with its error flag whatever its TR bit reads, because
the marks of a bad word are not trusted.

7. Transmit datapath overview
=============================

All eight antennas run in lockstep. The elastic buffer releases one input
sample for all antennas every eight core cycles, together with its bank tag
(Section 11) and frame-start flag. The half-band interpolator produces two
output samples from it, one every four core cycles, and the combiner,
predistorter, mute and DAC packing each handle one sample per antenna every
four cycles. The tag and the flags travel with the sample through every
stage.

Between units, the core-domain stream is a strobe (one cycle in four, or in
eight at the buffer) with the sample of all eight antennas and its tag on the
same cycle. Every unit has a fixed latency.

8. Half-band interpolator
=========================

Each antenna is interpolated by two with a 31-tap half-band filter. Its 15
non-zero outer taps take eight distinct values, and the centre tap is
exactly one half (unity after the interpolation gain of two). The integer
coefficients, on a scale of 2^17, are given below. They come from a Kaiser
window with beta 8, and their sum is made exactly 2^16, so the response at
DC is exactly one.

====  =========  =====
i     c_i        taps
====  =========  =====
0     -13        0, 30
1     168        2, 28
2     -717       4, 26
3     2102       6, 24
4     -5040      8, 22
5     10889      10, 20
6     -23914     12, 18
7     82061      14, 16
====  =========  =====

For input x[n] of one antenna (I and Q alike), the output stream z has two
samples per input sample, in this order:

* z[2n] = sat16((sum over i = 0 to 7 of c_i * (x[n-i] + x[n-15+i]) + 2^16) >> 17)
* z[2n+1] = x[n-7]

where >> is an arithmetic shift and sat16 clips to -32,768 ... 32,767. The
passband ripple is 0.0013 dB up to 4.6 MHz and the image rejection is 80 dB
from 10.76 MHz, on the 30.72 MS/s output. A full-scale input can overshoot,
which is why z[2n] saturates. The filter is reset to zero history with the
core. The output z[2n] carries the tag and frame-start flag of x[n], and so
does z[2n+1].

9. Neighbour bus and coupling combiner
======================================

9.1 Neighbour bus
-----------------

The interpolated samples of all eight antennas (8 x 32 bits, 256 bits) are
registered where they are produced and once more in each half of the die,
and every combiner selects from them. This bus is the one net that spans the
die.
The bank tag is the one exception to the stream rule of Section 7. Each
half takes it straight from the interpolators, so it leads the samples by
one cycle and every combiner can register its tag-dependent neighbour
select before the step that uses it.

9.2 Coupling signal
-------------------

For antenna k with neighbour indices nb_k,j and complex weights w_k,j
(j = 0 to NEIGHBOURS - 1, with NEIGHBOURS = 3, and 4 after the later change),
the coupling sample is

* c_k[m] = sat16((sum over j of w_k,j * z_nb(k,j)[m] + 2^15) >> 16)

computed separately for the real and imaginary parts of the exact complex
sum (real = wr*zr - wi*zi, imaginary = wr*zi + wi*zr). Weights are 18-bit
two's complement I and Q on a scale of 2^16, so a weight covers -2 to
+1.99998. The own sample passes alongside unchanged (x_k[m] = z_k[m]),
delayed to match. An index may name the antenna itself. Neighbour indices and
weights are double-banked and chosen by the tag of the sample produced.

10. Predistorter
================

10.1 Signals
------------

Each antenna's predistorter takes its own sample x[m] and coupling sample
c[m] (16-bit I and Q) and forms two cross products, each rounded to 16 bits:

* s[m] = x[m]^2 with real part sat16((xr*xr - xi*xi + 2^14) >> 15) and
  imaginary part sat16((xr*xi + 2^13) >> 14)
* p[m] = s[m] * conj(c[m]) with each part sat16((exact part + 2^14) >> 15)
* t[m] = c[m]^2, rounded as s[m]
* q[m] = t[m] * conj(x[m]), rounded as p[m]

so that p = x^2 c* and q = c^2 x* are on the same full scale as x. The four
basis signals x, c, p and q are kept for lags 0 to 3.

10.2 Envelopes and table addresses
----------------------------------

The envelope of the own and of the coupling signal is the integer square
root (floor) of the squared magnitude:

* e_x[m] = isqrt(xr^2 + xi^2), e_c[m] = isqrt(cr^2 + ci^2), 0 to 46,340

Each envelope source has a gain G (16-bit unsigned) and a shift S (0 to 31)
that map it onto the 8-bit table address with saturation:

* a_x[m] = min(255, (e_x[m] * G_x) >> S_x), and a_c likewise

The envelope of a full-scale sample reaches 46,340, and a coupling signal at
-20 dB uses about 39 raw addresses, which is why the gain is programmable.
The address of sample m is formed with the gains of the bank that sample m's
tag selects, and the lagged addresses keep the values they were formed with.

10.3 Terms
----------

The predistorter sums eight terms. Term t has a basis source (x, c, p or q),
a basis lag (0 to 3), an envelope source (x or c), an envelope lag (0 to 3)
and a table T_t of 256 complex gains. Each gain has 17-bit two's complement
I and Q on a scale of 2^14, so a gain covers -4 to +3.99994. The output is

* y[m] = sat16((sum over t = 0 to 7 of b_t[m - lb_t] * T_t[a_t[m - le_t]] + 2^13) >> 14)

separately for the real and imaginary parts of the exact complex sum. The
term configuration, envelope gains and shifts, and tables are double-banked
and chosen by the tag of sample m. At power-up both banks hold the identity.
Every correction register is zero, so every term takes x at lag 0 addressed
by e_x at lag 0 with G = 0 and S = 0, every neighbour index and weight is
zero, the table of term 0 holds 16,384 + j0 in every entry, and the other
seven tables are zero. Bank 0 is active.

Because the tables hold 17-bit entries, the complex product can be formed
with three multipliers and 18-bit pre-adds (k1 = Tr (br + bi),
k2 = br (Ti - Tr), k3 = bi (Tr + Ti), real k1 - k3, imaginary k1 + k2). The
result is exact, so the form is the RTL's choice.

10.4 Table storage
------------------

Each term's table is held in two DP16KD blocks in 512 x 18 true dual-port
mode, one for the I parts and one for the Q parts, with the bank in the top
address bit. Port A is read in clk_core by the sample's tag and port B is
written and read in clk_bus. The plan put a term in one 512 x 36 block, but a
true dual-port port is at most 18 bits wide, and the copy after a swap
(Section 11) moves a whole entry of all 64 tables in each bus cycle, so the
tables take 128 EBR instead of 64. Both blocks of term 0 are initialized to
16,384 (I) and 0 (Q) by the bitstream, and no reset changes a table.

10.5 Lag transient at a swap
----------------------------

A swap changes the bank at one output sample. The lagged basis samples,
coupling samples and addresses that the first three samples of a new frame
use were formed before the swap, with the previous weights and gains. The
model reproduces this, so the trainer sees exactly what the tile transmits.

11. Table update
================

The table-update protocol, as decided with its two Murphi models, is given
in the Table Update document, which forms Section 11 of this specification.

12. Output, mute and DAC lanes
==============================

12.1 Mute
---------

The predistorter output of every antenna is replaced by zero while the mute
is asserted. The mute causes and the hold are listed below.

==================================  ===================================================
Cause                               Detected
==================================  ===================================================
CRC error                           at the end of the bad word, in clk_link
Missing link word                   no word toggle for 12 core cycles
Mark fault                          FS off the flywheel position
Elastic buffer fill fault           fill other than two rows at a read, a row readable
                                    outside its window, or a write-side overrun (5.2)
Link not locked or in training      link lock flag
Reference PLL loss of lock          PLL LOCK low, clears transmit enable asynchronously
Reference activity lost             no change for 16 core cycles of a toggle clocked by
                                    the reference, clears transmit enable asynchronously
Core clock stopped                  no change for six reference cycles of a clk_core
                                    count (4.5), clears transmit enable asynchronously
Core reset                          held reset
==================================  ===================================================

The mute reaches the DAC pins within 400 ns of the last bit of the bad word
at the link pins, because the CRC error and the word toggle go through
two-flop synchronizers straight to the mute stage instead of through the
elastic buffer. Samples of rows that were released before the bad word and
are still in the datapath are muted as well. The specification's limit is
1 us.

The reference activity check watches a toggle flop clocked by the reference
itself, because the PLL outputs, the marker and clk_core run on from the VCO
when the reference stops. It clears the transmit enable within 20 core
cycles (163 ns) of the last reference edge, whether or not the PLL LOCK
falls. The core clock check clears it within 358 ns of the last clk_core
edge (Section 4.5). Until then DAC A's lanes stay frozen, and the DAC can
convert a stale word for that time, which the 1 us limit allows.

The end of the mute is decided per input row at the elastic-buffer output.
The link receiver marks every word that it passes with a CRC error, and the
buffer releases the mark with the word. A mark fault, or a fourth CRC error
in one frame, drops the lock instead, and that word is never passed. A
released row is bad when it is marked or when a cause of the table above is
present at its release. Both output samples of a row are transmitted only
when that row and the 64 rows released before it are all good. The table
below gives the resulting first transmitted row.

==================================================  ======================
Event                                               First transmitted row
==================================================  ======================
CRC error in row b                                  b + 65
Link lock at frame start L (after a loss, a mark    L + 64
fault or training, where L is the first frame
start with TR clear)
Any other cause, F the first row released after     F + 64
it ends
==================================================  ======================

The mute ends in the core cycle in which the first output sample of that
row leaves the predistorter, the datapath latency after the row's release.
The 64 rows exceed the memory of the datapath (17 rows), so no output
depends on a bad word, and outputs resume at the same latency without the
host.

12.2 DAC lanes
--------------

Each quad DAC has eight data lanes, a frame lane and a forwarded clock, all
at 491.52 Mb/s (245.76 MHz DDR). DAC A serves antennas 0 to 3 and DAC B
antennas 4 to 7. Lane 2a carries the I sample and lane 2a + 1 the Q sample of
the DAC's antenna a, 16 bits per output sample, most significant bit first.
The frame lane carries 16'hFF00 in every sample period, so its rising edge
marks the first bit of each sample. The forwarded clock is the pattern 1010
through the same output gearbox, and its edges are centred on the data by
the DAC's own input timing (assumed figure, Section 14).

12.3 Power monitors
-------------------

The power monitors measure every antenna's transmitted output, the word that
the lane packing loads after the mute and the saturation, in clk_core. The
instantaneous power of a sample is p = I^2 + Q^2, an unsigned 32-bit value
of at most 2^31. A measurement window holds 2^W output samples, with W from
8 to 20 set in POWER_CONTROL. A window starts on all eight antennas at the
same output sample, the first sample of a frame that comes after the previous
window has ended. Both output samples of the input sample that carried the
frame mark come with its frame-start flag (Section 8), and the first of them,
z[2n], is the first sample of the frame, here and in Sections 12.4 and 13.5.
At the end of a window, the sums of p and the peak powers (the largest p)
of all eight antennas are loaded into the result registers in the same core
cycle. The sums are then shifted right by W in place, one bit per cycle
after a fixed 8, which leaves the mean power (the sum shifted right by W,
truncated). POWER_COUNT increments once the means are final, at most 14
core cycles after the load, and the results then stay unchanged for at
least 2^8 output samples.

The monitors run while the output is muted, so a muted antenna reads zero.
A core reset abandons the window in progress and keeps the last results,
which read zero until the first window after power-up ends. A window whose
last antenna has been added when the core reset arrives is finished and
counted, because its results are already loaded.

Each half of the array squares its four antennas in turn, one antenna per
core cycle, on two multipliers, so the monitors take four MULT18X18D and the
halves for antennas 0 to 3 and 4 to 7 share only their control. The window
length is taken when a window starts, so a new W applies from the next
window. A write of W outside 8 to 20 is refused (FAULTS bit 9) and leaves
POWER_CONTROL unchanged. POWER_CONTROL and OVERPOWER_THRESHOLD are sent to
the core again whenever their handshake is free, so a write reaches the core
within 16 bus cycles, and a write made during a core reset reaches it once
the reset ends.

The lane packing loads a word every four core cycles at a fixed grid
phase. When the grid is phased again, a load can come less than four cycles
after the previous one, before the four turns of the previous sample have
ended. Such a load drops the window in progress, whose results are not
loaded and which POWER_COUNT does not count, and a window opens again at the
next frame start, which may be the sample of that load. The sums, peaks and
headroom restart with antenna 0 of that sample. After a core reset this
happens before any window has opened, because the grid is phased by the
first marker after the reset. A stop of clk_core too short for the core
clock check (Section 4.5) brings no reset, so a load that it moves early
drops the window in progress.

The register port reads POWER_MEAN and POWER_PEAK straight from the result
registers in clk_core, and only POWER_COUNT crosses into clk_bus, under a
toggle handshake that sends the count again whenever it is free. A read
taken in the cycles of a load can therefore return a mixed value, and a
read just after them can return the new results beside the old count. The
host must read POWER_COUNT before and after the results and use them only
when both reads agree. This is exact because the count reaches clk_bus at
most 250 ns after the load (18 core and 8 bus cycles), while a read of
POWER_COUNT after a result needs a new transaction, at least 400 ns at the
highest qspi_sclk. The paths from the result registers into the read
selection are not timed. Their routed delay is held to the 8.0 ns bound of
the power results in Section 3.2, well inside the 40 ns from the last
change of a result to the earliest arrival of its count. A testbench assertion in the register unit fails
when a result read in those cycles is not followed by a changed count at
the next read of POWER_COUNT. A bus reset leaves the results and
POWER_COUNT as they are.

If clk_core stops within the 14 cycles of a load, the results read mixed
until it runs again, and POWER_COUNT does not show it.

12.4 PA protection
------------------

Each antenna has a protection latch in clk_core. The latch is set by either
cause below, and while it is set the antenna's output word is replaced by
zero at the mute stage and its pa_en pin is low. The other seven antennas
are not affected, so they keep transmitting at the same latency. When the
host clears the latch (a write of one to its bit of PA_TRIP), the antenna
transmits again from the next output sample, at the same latency, and its
pa_en follows PA_ENABLE again.

======================  ==================================================================
Cause                   Detected
======================  ==================================================================
PA alarm                pa_alarm_n low for 16 consecutive core cycles after a two-flop
                        synchronizer. Shorter pulses are ignored.
Over-power              the sum of p over an aligned block of 8 output samples exceeds
                        8 x OVERPOWER_THRESHOLD. A threshold of zero disables the check.
======================  ==================================================================

The time from the cause to a low pa_en pin and to zero at the DAC pins is at
most 1 us, the specification's limit. The alarm path takes at most 2 + 16 + 2
core cycles (163 ns) to pa_en and 2 + 16 + 2 + 12 core cycles (260 ns) to the
DAC pins. An over-power block ends at most 8 output samples (260 ns) after
the first sample that is too strong, and the latch is set within 8 core
cycles of the block's end, so the DAC pins are zero within 400 ns.

A set latch asserts irq_n when IRQ_ENABLE bit 0 is one. The latches are
cleared only by the host and by the board reset, so a core or bus soft reset
leaves a protected antenna protected. The alarm filters and latches take no
core reset and keep working through it. While clk_core is stopped the alarm
inputs are not watched and pa_en keeps its level, but the DAC transmit
enable is then cleared (Section 12.1). The PA enables themselves (PA_ENABLE)
are cleared only by the board reset, so pa_en is low from power-up until the
host enables it. A protection event can also trigger a capture (Section 13.5).
It is a one-cycle pulse (protection_event) in the core cycle after a latch
changes from clear to set.

Blocks for the over-power check start at the first output sample of every
frame, at a load that comes early (Section 12.3) and at every eighth sample
after either. A block cut short by a frame start or an early load is
compared with the same limit. The antennas of the cut sample that had not
been squared when the early load came are counted in neither block. Until
the first frame start after a core reset, blocks are counted from the first
sample after the reset. The latch is
set as soon as the partial sum of a block exceeds the limit, which gives the
same decision as the whole block, at the latest 8 core cycles after the load
of the last sample of the block. FAULTS bit 11 is set when an over-power
cause bit in PA_TRIP changes from zero to one.

A write of one to a bit of PA_TRIP clears that latch and its two cause bits
within 16 bus cycles. A cause that is still present sets the latch again at
once, so a clear has no lasting effect while the alarm input stays low. A
clear written while the core is in reset is dropped and answered with the
time-out status (FAULTS bit 8). A clear that meets a core reset on its way
also sets FAULTS bit 8, and PA_TRIP then shows whether it took effect.
IRQ_STATUS bit 1 is cleared by a write of one and by the bus reset.

13. Observation and capture
===========================

A capture stores one antenna's transmitted output as the reference beside
the observation receiver's samples of that antenna's PA, sample-aligned, in
the SDRAM. The host selects the antenna, the record count, the pre-trigger
count and the reference delay, arms the capture and triggers it, and reads
the result through the readback window. Three units serve it: the
observation front end in clk_obs, the capture core in clk_core, and the
capture control, capture writer and SDRAM controller in clk_bus.

13.1 Observation input
----------------------

The ADC's two 12-bit channels (adc_data_i, adc_data_q, two's complement) and
its two over-range bits are registered in the input cells by the rising edge
of adc_clk, which arrives on a primary clock pin and is clk_obs. The input
timing budget against the ADC's data window, with the assumed figures of
Section 14, is given in the table below. The device figures are those of the
ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics,
general I/O pin parameters with a primary clock and no PLL, speed grade 8
(tSU 0 ns, tH 2.7 ns). They are marked as assumed because the budget has
not been checked against the current revision of that table, and its
adjustment for LVCMOS18 inputs is not included.

===========================================  ==========  ==========
Item (ns, from the rising edge of adc_clk)   Setup       Hold
===========================================  ==========  ==========
Low and high time of adc_clk at 45 % duty    7.32        7.32
ADC data change after the falling edge       -2.00       0.00
Skew between adc_clk and data, board         -0.50       -0.50
Input register, tSU and tH (assumed)         -0.00       -2.70
Margin                                       4.82        4.12
===========================================  ==========  ==========

The data are valid from 2.0 ns after a falling edge to the next falling
edge, so the setup side starts from the low time and the hold side from the
high time. Both margins are positive without an input delay, so the input
delays are left at zero. The input registers have no reset and no enable,
which lets the placer pack all 26 into the input cells of bank 0, and
``tb/unit/capture/input_cells.sh`` fails unless all 26 are packed on the
balls of the pin plan.

13.2 Correction
---------------

Each observation sample is corrected for DC offset and I/Q gain and phase
before it is paired. With the offsets d_I and d_Q (OBS_OFFSET, 12-bit two's
complement) and the matrix a (OBS_MATRIX_I and OBS_MATRIX_Q, 16-bit two's
complement, 1.0 = 16,384), the corrected sample is

  u = I - d_I,  v = Q - d_Q  (13-bit, exact)

  I' = sat12((a_II u + a_IQ v + 8192) >> 14)

  Q' = sat12((a_QI u + a_QQ v + 8192) >> 14)

where >> is an arithmetic shift and sat12 saturates to -2048 to 2047. The
four products use four multipliers. The settings take effect only at the
arm of a capture (Section 13.5), so they never change during a capture. The
reset values give the identity (offsets 0, a_II = a_QQ = 16,384, a_IQ =
a_QI = 0). An over-range bit of either channel marks the sample.

13.3 Phase tag and pairing
--------------------------

A record holds two observation samples at 61.44 MS/s for each reference
sample at 30.72 MS/s. The ADC clock is locked to the radio reference
(Section 14), so the 30.72 MHz sample marker of the core PLL has a fixed
phase against it. The front end samples the marker with two flops in
clk_obs and keeps a one-bit phase tag that toggles with every observation
sample. The tag is set so that it equals the synchronized marker level at
each arm and in the third clk_obs cycle after an observation reset. The two
synchronizer flops have no reset, and at power-up they can hold a level from
before clk_obs ran, so the tag waits until both hold markers sampled after
the release. Afterwards a sample whose tag differs from the synchronized
marker sets the phase-slip flag (CAPTURE_STATUS bit 12) for the rest of the
capture.

Samples are paired in clk_obs as a tag-0 sample followed by the next tag-1
sample, so the pairing never depends on the phase of clk_obs against
clk_core. The pairs cross into clk_core through an asynchronous FIFO of 16
pairs with Gray-coded pointers. The core reads one pair per output sample
period on a fixed read phase of its grid. That phase is chosen when the FIFO
starts, after an observation or core reset, as the grid phase two cycles
after the phase at which the first pair became readable (the arrival phase),
so a move of the arrival by one core cycle either way never changes which
period a pair is read in. The arrival phase is reported in OBS_PHASE and in
the capture header.

A read phase that finds the FIFO empty or holding more than 14 pairs, or an
observation reset, restarts the FIFO and chooses the read phase again. An
arm that finds the tag out of step with the marker moves the tag by one
sample, and with it every later pair by two core cycles against the read
phase. The front end then writes no pair from the next four samples, so the
core finds the FIFO empty and restarts it. The read phase is therefore
always chosen from pairs that follow the marker, and a pair is read in the
same period after every reset and arm. The restart sets the
phase-slip flag of a capture in Filling to Writing, because records of that
capture can then hold a repeated or skipped pair. OBS_PHASE bit 0 gives the
tag that the last arm set.

13.4 Reference and delay
------------------------

The reference is the selected antenna's output word exactly as the lane
packing loads it, after the mute, the PA protection and the saturation, one
sample per output sample period. A programmable reference delay D, from 0 to
1,000 observation samples (16.3 us), compensates the loop delay of the board
from the DAC pins through the PA and the observation receiver to the ADC.
With D = 2 D_r + D_p, the reference is delayed by D_r output samples in a
block RAM when D_p is 0, and record r holds the reference sample n with the
observation pair (s0, s1) read in the same period. A period starts in the
core cycle in which the lane packing loads the word (tx_word_load), and the
pair of that period is the one read in that cycle or the three after it.
When D_p is 1, the
reference is delayed by D_r + 1 samples and the record holds s1 of the
previous pair and s0 of the current one. Record r of a capture therefore
holds reference sample n0 + r with observation samples 2 (n0 + r) + D + e and
the next one, where e is a constant of the board and the clock phases. The
reported arrival phase and phase tag let the host check that e is unchanged
between captures.

13.5 Capture sequence and triggers
----------------------------------

A capture runs through the states below, which CAPTURE_STATUS reports.

=========  ============================================================================
State      Action
=========  ============================================================================
Idle       No capture. Settings may be written. A readback may run.
Settling   Entered by CAPTURE_CONTROL.ARM. rf_sel takes the antenna of CAPTURE_CONFIG
           and SETTLE_TIME bus cycles pass, then the settings are copied into clk_obs
           and clk_core.
Filling    Records are written into the pre-trigger buffer from 32 + D_r + D_p output
           samples after the copy, so that no record holds a sample corrected with the
           old settings or a reference word of the previously selected antenna.
Ready      The buffer holds at least PRETRIGGER_COUNT records. The first enabled
           trigger is taken.
Writing    The trigger record T and the PRETRIGGER_COUNT records before it are the
           first records of the capture, which ends after RECORD_COUNT records.
Done       The records and then the header are in the SDRAM.
=========  ============================================================================

The trigger sources are given in the table below. Each is enabled in
CAPTURE_CONFIG. The trigger record is the record written in the output
sample period in which the trigger reaches the capture core.

===============  ===================================================================
Source           Trigger record
===============  ===================================================================
Host             CAPTURE_CONTROL.TRIGGER, crossed into clk_core. A host trigger during
                 Settling or Filling is held and taken in the first period of Ready.
Frame start      the first output sample of a frame at the lane packing (before the
                 reference delay), the first such sample in Ready
PA protection    the period in which any antenna's protection latch is set. An event
                 during Settling or Filling is held like a host trigger.
===============  ===================================================================

An arm is refused (FAULTS bit 9) while a capture is in Settling to Writing,
an arm is held or a readback runs. It is answered with the time-out status
(FAULTS bit 8) while the observation reset source is asserted, the core or
the SDRAM controller is in reset, the ADC clock is absent or the SDRAM is
not initialized. An arm in the observation release wait is held and taken
when the wait ends (Section 4.2). While it is held, CAPTURE_STATUS reads
bit 0 set, as in Settling, and bits 3 to 5 keep the last capture's values
until it is taken. CAPTURE_CONTROL.ABORT ends a capture in any state, with
the aborted flag. RECORD_COUNT must exceed
PRETRIGGER_COUNT, and an arm with RECORD_COUNT at most PRETRIGGER_COUNT or
above 3,355,440, PRETRIGGER_COUNT above 8,128 or REFERENCE_DELAY above
1,000 is refused. A refusal takes precedence over the time-out status.

The capture takes its settings at the arm, so a setting written while a
capture runs is accepted and takes effect at the next arm. The copy into
clk_obs and clk_core must be acknowledged within 64 bus cycles, or the
capture ends with the aborted flag and FAULTS bit 8. A setting changes one
bus cycle after its write and a capture command acts two bus cycles after
its write, so a command always sees the settings written before it. The
outcome of commands that meet is given in the table below.

==========================================  =========================================================
Requests                                    Outcome
==========================================  =========================================================
ARM and ABORT in one write                  ABORT acts, and the arm is dropped with no FAULTS bit.
ARM and READBACK in one write               The arm is served and the readback is refused.
ARM in the observation release wait         Held, then taken in the first bus cycle after the wait.
                                            If the settings fail the check above in that cycle,
                                            the held arm is refused (FAULTS bit 9).
Reset asserted with an arm held             The held arm is dropped (FAULTS bit 8), and no capture
                                            starts.
ARM or READBACK with an arm held            Refused (FAULTS bit 9).
ABORT with an arm held                      The held arm is dropped with no FAULTS bit, and the
                                            flags of the last capture are kept.
TRIGGER with an arm held                    Kept, and taken as a host trigger during Settling.
READBACK while a readback runs              Refused (FAULTS bit 9).
TRIGGER in Idle, Writing or Done            Ignored, with no FAULTS bit.
ABORT in Idle or Done                       Ignored, and the flags of the last capture are kept.
Two trigger sources in one period           The host trigger is taken first, then the frame start,
                                            then the PA protection event, and the header records it.
A domain reset or the SDRAM not ready       The capture ends with the aborted flag (Section 13.10).
while a capture runs
==========================================  =========================================================

13.6 Pre-trigger buffer
-----------------------

The pre-trigger buffer holds 8,192 records of 80 bits in 36 block RAMs (nine
2,048 x 9 blocks side by side, four deep). It is written in clk_core, one
record per output sample period, and read in clk_bus by the capture writer,
so it is also the crossing of the records between the two clocks. Its
pointers are 14 bits, Gray-coded and synchronized with two flops in each
direction.

Before the trigger, the core writes the buffer as a ring. At the trigger it
fixes the start pointer S = T - PRETRIGGER_COUNT and passes S to the capture
writer as a static value under a toggle handshake. From then on the buffer
is a FIFO: the writer reads from S, and the core writes each record only if
the buffer is not full. The writer loads S into its read pointer when it
takes the start message, and that pointer reaches clk_core one or two bus
cycles after the acknowledge of the message. The core therefore uses S as
the read pointer until four core cycles after the acknowledge arrives. In
simulation the capture core stops with an error if the writer's pointer
does not lie between S and the write pointer at that switch. The writer
hands a slot back once its record has left the block RAM. PRETRIGGER_COUNT
is at most 8,128, so at the trigger
at least 64 records (2.08 us) are free, which covers the time until the
writer's pointer is seen in clk_core (DR-14) and any refresh in progress.

A record that finds the buffer full is lost. The capture then ends at once,
with the overflow flag (CAPTURE_STATUS bit 4, FAULTS bit 12) and the header's
overflow bit set, and with the records before it stored, so an overflow is
never silent. The SDRAM writes at least 350 MB/s (Section 13.8) against the
capture's 307.2 MB/s, so the backlog of a full pre-trigger buffer drains in
about 8,192 / (350 / 307.2 - 1) = 59,000 records (1.9 ms) and no record is
lost in a capture of the full memory.

13.7 Records and header
-----------------------

A record is 80 bits, laid out as the table below gives.

=======  ================================================
Bits     Field
=======  ================================================
15:0     reference I
31:16    reference Q
43:32    first observation sample, I'
55:44    first observation sample, Q'
67:56    second observation sample, I'
79:68    second observation sample, Q'
=======  ================================================

The records form one bit stream, record r in stream bits 80 r to 80 r + 79,
and stream bit b is stored in bit b mod 32 of SDRAM word 8 + b / 32. Two
records fill five words, and the last word of an odd count is padded with
zeros. A record counts toward CAPTURE_RECORDS when the SDRAM controller
takes its last word. The header takes words 0 to 7 and is written after the
last record, as the table below gives, and the capture is done (CAPTURE_STATUS
bit 3) when the controller takes the last header word.

======  ========================================================================
Word    Content
======  ========================================================================
0       32'h43505452
1       2:0 antenna, 5:4 trigger source (0 host, 1 frame start, 2 PA protection),
        8 overflow, 9 over-range seen, 10 phase slip
2       records stored
3       pre-trigger count
4       reference delay D
5       0 phase tag of the first observation of record 0, 9:8 arrival phase
6       1:0 release point
7       1:0 swap sequence count, 8 active bank at the trigger
======  ========================================================================

Pairs start with a tag-0 sample, so the first observation of record 0 has
the tag D_p (word 5 bit 0). The over-range and phase-slip flags cover the
pairs of every record that the core wrote from Filling on, pre-trigger
records that the ring overwrote among them. They are set in the header and
in CAPTURE_STATUS bits 11 and 12 once the core has written the last record.
The arrival phase, release point, swap count and active bank are those at
the trigger.

A capture that is aborted (Section 13.10) writes no header.

13.8 SDRAM
----------

The SDRAM is one 256-Mbit x32 SDR device (4 banks, 4,096 rows, 512 columns)
run at 125 MHz with CAS latency 3. A word address w maps to column w[8:0],
bank w[10:9] and row w[22:11], so a sequential stream moves to the next bank
at each page end and the next bank's row can be opened while the current
page is written. After the bus reset or CONTROL.SDRAM_RESET the controller
waits 100 us with the clock running and CKE high, precharges all banks,
issues eight auto refreshes and loads the mode register, and only then
reports the SDRAM ready (CAPTURE_STATUS bit 6). It refreshes once every
1,560 cycles (12.48 us) on average and never later than the device's 15.6 us
after the previous refresh, also under a full write stream, and the capture
writer pauses meanwhile. The write efficiency is the share of bus cycles that
carry a data word while the writer has data, and it must be at least the
specification's 70 %.

The controller gives every word its own READ or WRITE command (burst length
1, mode register 13'h030), so a stream takes one word in every bus cycle
within a page. Rows stay open after use. While a page is written, the row of
the next page of the address map is opened in its bank, which costs that
bank's precharge and activate in two stolen cycles, and the change to the new
page costs two more. A refresh waits for tRAS and tWR of the open banks,
precharges all banks and leaves every row closed. A WRITE follows a READ by at
least five cycles, so that the SDRAM has released the data pins before the
FPGA drives them. While the controller is in reset, CKE is low, the command is
NOP and the byte masks are high. CKE rises when the reset ends, the first
command is PRECHARGE ALL, and DQM falls once the mode register is loaded. No
request is taken while ready is low. Requests enter through a two-entry
register slice, and request_ready is formed from the ready register and the
slice state alone. No path leads from the request queue or the issue logic
back to the requesters, and a request can still be taken in every cycle.
Read words return in request order on read_valid, at the earliest in the
tenth cycle after the cycle in which the request is taken.

The write efficiency was measured with the request held high on the unit
testbench (``tb/unit/sdram/run.sh OUTDIR stream`` and ``long``), with the
results below. The loss is two cycles per page change and about 20 cycles
per refresh.

==========  ==========  ==========  ==========  ==================
Case        Words       Cycles      Efficiency  Longest refresh gap
==========  ==========  ==========  ==========  ==================
stream      20,000      20,347      98.29 %     12.60 us
long        8,388,608   8,519,681   98.46 %     12.60 us
==========  ==========  ==========  ==========  ==================

The commands, addresses, masks and write data leave from registers in the
output cells, and the read data are taken into the input cells, all clocked
by clk_bus. sdram_clk leaves through an ODDRX1F clocked by sdram_clock, the
phase-shifted output of the bus PLL (DR-12). The input cell takes the word
of a READ at the fourth clk_bus edge after the edge that launches the
command. The budget below measures time from the clk_bus edge at the PLL
output that launches a command (t = 0), with sdram_clock a delay P after
it. The figures it uses are listed first.

===============================================  ===============  ========
Figure                                           Value            Source
===============================================  ===============  ========
Clock-out of an output cell, sdram_clk included  3.0 to 4.5 ns    assumed
Board trace, each way                            0.5 ns           assumed
SDRAM input setup tIS, tDS                       1.5 ns           assumed
SDRAM input hold tIH, tDH                        0.8 ns           assumed
SDRAM access time tAC at CAS latency 3           5.4 ns           assumed
SDRAM output hold tOH                            2.7 ns           assumed
SDRAM output turn-off tHZ                        5.4 ns at most   assumed
Input cell setup against clk_bus at the PLL      0.5 ns           assumed
Input cell hold against clk_bus at the PLL       2.0 ns           assumed
Phase step of the bus PLL (VCO 625 MHz / 8)      0.2 ns           device
===============================================  ===============  ========

The input cell figures are assumed because nextpnr has no timing model for
the I/O registers. In a placement with the SDRAM pins of the constraint
file, nextpnr packed all 119 I/O registers and the ODDRX1F into the I/O
logic of their pads.

The SDRAM clock edge reaches the SDRAM between P + 3.5 ns and P + 5.0 ns. A
command is there from 5.0 ns to 11.5 ns, and the word of a READ is at the
FPGA pins from P + 26.9 ns to P + 30.7 ns. Each path bounds P as the table
below gives.

=========================  ==========================================  ==============
Path                       Condition (ns)                              Result
=========================  ==========================================  ==============
Command, setup             P + 3.5 - 5.0 at least 1.5                  P of 3.0 or more
Command, hold              11.5 - (P + 5.0) at least 0.8               P of 5.7 or less
Read word, setup           32 - (P + 26.9) at least 0.5                P of 4.6 or less
Read word, hold            P + 30.7 - 32 at least 2.0                  P of 3.3 or more
READ to WRITE, n cycles    P + 5.0 + 24 + 5.4 below 8 n + 3.5          n of 5 or more
=========================  ==========================================  ==============

P may lie from 3.3 ns to 4.6 ns, and sdram_clock is set to 4.0 ns (180
degrees, CLKOS 2.5 VCO cycles after CLKOP). The read word then has 0.6 ns of
setup and 0.7 ns of hold margin, and the commands 1.0 ns and 1.7 ns. The
unit testbench checks the same figures at the pins. Run with the mixed case
at the four combinations of the clock-out extremes for sdram_clk and for the
other outputs, it passes at P from 3.6 ns to 4.4 ns and fails at 3.2 ns and
4.8 ns (``tb/unit/sdram/sweep.sh``).

13.9 Readback
-------------

The host reads the SDRAM through a window of 512 words. A write of
READBACK_ADDRESS sets the first SDRAM word, and CAPTURE_CONTROL.READBACK
fetches 512 consecutive words into the window's block RAM (CAPTURE_STATUS
bit 7 while it runs, bit 8 when it has finished). Word i of the window is
read at 24'h004000 + i. A readback is refused (FAULTS bit 9) while a capture
is in Settling to Writing, and answered with the time-out status (FAULTS bit
8) while the SDRAM controller is in reset or not initialized. A window read
while a fetch runs returns zero and sets FAULTS bit 9. A whole capture of
the full memory takes about 3.4 s to read at 20 MHz.

The capture writer's requests pass through the readback unit to the
controller while no fetch runs, and are held off while one does. A fetch
reads 512 words from READBACK_ADDRESS upward, wrapping at the end of the
memory, after any writer requests already queued in the controller.
readback_busy is high from the start until the last word is in the window,
and readback_done is high for one cycle, the first in which readback_busy
is low. A start while a fetch runs is ignored. A window read while the SDRAM
controller is in reset returns zero with the time-out status (FAULTS bit 8).
Writes to the window are ignored without a fault. The window keeps its
words through an SDRAM reset.

13.10 Resets during a capture
-----------------------------

A reset of one domain has the effect on a capture in progress that the table
below gives. Transmission is unaffected by each of them. In every case the
capture ends with the aborted flag (CAPTURE_STATUS bit 5) set where the bus
domain survives, and CAPTURE_RECORDS tells how many records reached the
SDRAM.

==================  =========================================================================
Reset               Effect on a capture
==================  =========================================================================
Observation         (CONTROL.OBS_RESET, board reset or ADC clock absent) the pair FIFO stops,
                    the core ends the capture. No header is written. The next arm is served
                    normally once the domain is out of reset and the ADC clock runs.
Core                the capture core returns to Idle, the writer stops and ends the capture.
                    The power monitor and protection latches keep their state (12.3, 12.4).
SDRAM controller    (CONTROL.SDRAM_RESET) the write stream stops at once, the capture ends,
                    the SDRAM contents are undefined and the controller initializes again.
                    Arms and readbacks are answered with the time-out status until it is
                    ready.
Bus                 every bus-domain unit, the SDRAM controller among them, restarts. The
                    capture core sees the bus reset and returns to Idle. CAPTURE_STATUS reads
                    Idle with no flag, and the SDRAM initializes again.
==================  =========================================================================

No port accepts a transfer while the logic behind it is in reset: the
capture core ignores an arm from the bus side while the core is in reset,
the capture writer takes no start while the bus domain or the SDRAM
controller is in reset, and the SDRAM controller accepts no request before
it reports ready. An arm, a readback or a register access in the first cycle
after each reset ends is served by the rules above.

14. Assumed figures
===================

The figures below are assumed, not measured, and every budget that uses
them says so.

=======================================  =========================================================
Assumption                               Figure
=======================================  =========================================================
ADC sample clock                         locked to the radio reference by the board
Baseband clock                           frequency-locked to the radio reference, phase wander
                                         at most plus or minus 8 ns
PLL output dividers                      the same phase relation after every lock
PLL LOCK after a loss of the reference   falls after an unknown time, or not at all while the VCO
                                         runs on. The simulation model drops it two reference
                                         periods (65 ns) after the last edge, and the testbench
                                         also holds it high. No mute or reset depends on it
                                         (Section 12.1).
ECLKSYNCB restart after STOP             on either edge-clock edge, so a CLKDIVF comes back in
                                         either phase (Section 4.4)
DAC input                                samples each lane within +/-0.10 ns of the midpoint
                                         between its forwarded clock's edges, with 0.20 ns setup
                                         and 0.20 ns hold about that point, and frames on the
                                         rising edge of the frame lane
DAC transmit enable                      output held at zero and lanes ignored while the
                                         enable is low
SDRAM (for the interface budget)         clock-out 3.0 to 4.5 ns, tAC 5.4 ns, tOH 2.7 ns,
                                         0.5 ns traces, tIS and tDS 1.5 ns, tIH and tDH 0.8 ns
SDRAM (for the controller)               tRCD 18 ns, tRP 18 ns, tRAS 42 ns to 100 us, tRC and
                                         tRFC 60 ns, tRRD 12 ns, tWR 12 ns, tMRD 2 cycles,
                                         4,096 refreshes in 64 ms, 100 us from power-up to
                                         the first command
SDRAM read turn-off and FPGA input cell  tHZ at most 5.4 ns, input cell setup 0.5 ns and hold
                                         2.0 ns against clk_bus at the PLL output
ADC data output                          data change at most 2.0 ns after the falling edge of
                                         adc_clk at the pins and are stable from then to the
                                         next falling edge
ADC clock at the balls                   duty cycle 45 to 55 %, skew to the ADC data within
                                         plus or minus 0.5 ns
RF switch                                settles within 2 us of a change of rf_sel
Baseband transmitter                     forwarded clock centred in each bit within +/-0.20 ns at
                                         its balls, duty-cycle distortion at the IDDRX2F within
                                         +/-0.10 ns
Baseband board                           skew between bb_clk and any lane within +/-0.10 ns
IDDRX2F receive window                   setup 0.32 ns and hold 0.32 ns at the balls with a
                                         centred clock and the data delayed in ECLK_CENTERED
                                         mode (data sheet, GDDRX2_RX.ECLK.Centered), taken as
                                         the 11 taps that nextpnr-ecp5 0.11.1 sets for that mode
DELAYF tap                               20 to 30 ps over process, voltage and temperature
ODDRX2F output                           data within +/-0.16 ns of the forwarded clock edge in
                                         one bank (data sheet, GDDRX2_TX.ECLK.Aligned), edge
                                         clock skew between banks 6 and 7 within +/-0.10 ns
DAC board                                skew between a DAC clock and any of its lanes within
                                         +/-0.10 ns
LVDS25E output                           delay of an LVCMOS25 output in the Trellis timing
                                         database, and 0 to 0.05 ns more for the resistor network
QSPI host                                qspi_sclk high and low for at least 22.5 ns, qspi_cs_n
                                         high for at least 50 ns between transactions, output 0
                                         to 6 ns after the falling edge, input setup 5 ns and
                                         hold 2 ns, qspi_io released within 10 ns of the falling
                                         edge
QSPI board and pads                      traces 0 to 1 ns each way and matched within +/-0.5 ns,
                                         ball to first flop 1.0 to 4.0 ns with at most +/-2.0 ns
                                         between qspi_sclk and qspi_io, register to ball 2.8 to
                                         6.0 ns
Board reset                              rst_n from a supervisor with clean edges, low for at
                                         least 1 us
Fast corner (hold, Section 3.3)          half of nextpnr's minimum figures of speed grade 8 for
                                         cell and routing delays (derate 0.5), hold times not
                                         derated, not checked against the data sheet
Clock skew on one clock (hold)           at most 0.45 ns between any two register clock pins of
                                         one primary clock, not checked against the data sheet
Hold times (hold)                        nextpnr's speed-8 data per input pin, the largest over
                                         the cell's modes, for example slice D and M 0.232 ns, CE
                                         0.116 ns, EBR ADA 0.005 ns, ADB 0.086 ns, WEB 0.323 ns,
                                         distributed RAM WAD 0.267 to 0.278 ns, WRE 0, multiplier
                                         data 0.032 ns, fabric side of an I/O cell at most 0.062 ns
Clock insertion of clk_core and          1.0 to 2.0 ns from the CLKOP pin of the PLL to the
clk_dacb beyond nextpnr's figures        flop's clock pin, beyond the routed figures: the clock
                                         cells and the global spine and branch, which nextpnr
                                         does not count. No figure was found, so the range is a
                                         placeholder (Section 5.1)
PLL output phase                         CLKOS within plus or minus 0.20 ns of its setting
                                         against CLKOP, the output phase accuracy of 5 % (ECP5
                                         and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing)
                                         taken of the 4.07 ns CLKOP period
PLL output jitter                        plus or minus 0.10 ns between the marker and a clock
                                         edge, from the output period jitter of 100 ps (same
                                         data sheet and section)
PLL static phase offset                  plus or minus 0.12 ns of each PLL's feedback against
                                         its input (same data sheet and section)
Global clock skew                        inside the insertion range above, with no margin of
                                         its own (primary clock skew, ECP5 and ECP5-5G Family
                                         Data Sheet, External Switching Characteristics)
=======================================  =========================================================

The data-sheet figures above are the values that the ECP5 and ECP5-5G
High-Speed I/O Interface technical note quotes from the ECP5 and ECP5-5G
Family Data Sheet, and none was checked against the current revision of the
data sheet. The interface budgets also take buffer and cell delays from the
Trellis timing database for speed grade 8, the model that nextpnr uses,
which was not compared with the data sheet either. The figures of the PLL
and clock rows were typed without a copy of the data sheet at hand and must
be checked against it.

15. Pin plan
============

The pin and bank plan is given in the pin plan document.

16. Floorplan
=============

16.1 Regions
------------

The floorplan is applied before placement by the pre-place script of the
flow (``flow/floorplan.py``). Rows and columns below are those of nextpnr,
with row 0 at the top edge. The die has DSP rows at 10, 34 and 58 and EBR
rows at 22, 46, 70 and 82, and the script stops the flow if it finds other
block rows. The die is split at the widest gap between multiplier columns
rather than at its middle. The multipliers sit in columns 4 to 63 and 69 to
119, so the split falls after column 66, and each DSP row then holds 28
multipliers in the left half and 24 in the right. Each EBR row holds 28
blocks left of the split and 24 right of it. The script creates the regions
given in the table below.

=============  ===================  =========  =========================================================
Region         Columns              Rows       Cells held
=============  ===================  =========  =========================================================
half_left      0 to 66              all        all cells of antennas 0 to 3 and their interpolators
half_right     67 to 126            all        all cells of antennas 4 to 7 and their interpolators
sdram_corner   67 to 126            0 to 24    SDRAM controller logic, except its request register slice
=============  ===================  =========  =========================================================

The SDRAM corner lies beside the bank 1 pins, which carry the SDRAM clock,
command, address and masks on the top edge. Full run 13 stretched the
scheduler between the capture writer near the bottom centre and these pins,
with its request queue and command logic 45 rows apart, and clk_bus reached
only 90 to 100 MHz. The request slice is left free so that the placer can
split the route between the writer's side and the scheduler. The data pins
are on the right edge in bank 3 and are registered in their I/O cells.

The marker leaves the core PLL as a clock output, which nextpnr does not
time, so no timing pressure holds its samplers near the PLL. Full run 10
placed them beside DAC B with 6.5 to 6.9 ns of route against the 2.03 ns of
the crossing table, and a corner region in run 14 still left 1.52 to
1.99 ns. The script therefore fixes the core PLL to the upper-left PLL site
and the eight synchronizer flops of the clk_core and clk_dacb samplers to
the four logic tiles nearest it, one tile for the rising-edge stages and
one for the falling-edge stage of each clock, because nextpnr gives all
slices of a tile one clock net and one polarity. The marker route is then
0.36 to 0.88 ns (``runs/full/marker_floorplan.rst``), and the edge logic
after the samplers stays free to sit by its loads. The clk_obs sampler of
the observation front end is not held, because its bound is 16.3 ns.

16.2 Antenna blocks
-------------------

Each antenna's combiner and predistorter take 16 EBR for the tables and 14
multipliers (3 in the combiner and 11 in the predistorter). The script
fixes them to sites, so that each antenna keeps to one band of rows. An
antenna takes the 16 outermost EBR sites of one EBR row in its half and its
multipliers from the DSP row assigned to that band, outermost sites first.
DSP row 58 holds only 24 multipliers in the right half, so the bands are
filled in the order 22, 46, 82, 70, and the antenna on EBR row 70 takes
what row 34 leaves before it takes sites of row 58. The table below gives
the sites of full run 14 on seed 1 (``make release``, RTL c5533fc, flow
153138f), as ``scripts/placement_png.py`` prints them. The script fixes
the same sites on every seed.

=======  =====  =======  ==========  ==========================================
Antenna  Half   EBR row  DSP rows    Blocks
=======  =====  =======  ==========  ==========================================
0        left   22       10          16 EBR, 14 multipliers in row 10
1        left   46       34          16 EBR, 14 multipliers in row 34
2        left   70       34          16 EBR, 14 multipliers in row 34
3        left   82       58          16 EBR, 14 multipliers in row 58
4        right  22       10          16 EBR, 14 multipliers in row 10
5        right  46       34          16 EBR, 14 multipliers in row 34
6        right  70       34, 58      16 EBR, 10 multipliers in row 34, 4 in row 58
7        right  82       58          16 EBR, 14 multipliers in row 58
=======  =====  =======  ==========  ==========================================

The hop between an antenna's EBR row and its DSP rows is 12 rows for the
bands of rows 22 and 46 and 24 rows for row 82. For row 70 it is 36 rows,
except for the four multipliers of antenna 6 in row 58, which are 12 rows
away. In the predistorter the table address is registered twice (by the
address multiplexer and by the table), the entry leaves the EBR output
register, and the multiplier products are registered in fabric before the
adders. Fixing the blocks cut the wirelength after placement by about a
quarter and the route from one to two hours to about 25 minutes (full runs
12 and 13).

16.3 Observation multipliers
----------------------------

The four multipliers of the observation front end (clk_obs) take one DSP
block of their own, the innermost block of row 10 in the left half whose
four sites are still free once the antennas are fixed. In run 14 that is
the block at columns 58 to 63, below the ADC pins of bank 0. The four
multipliers of a DSP block share their clock lines, and nextpnr times a
multiplier that it moved to a shared line as launched by the block's first
clock. Full run 13 placed an observation multiplier in a block with power
monitor multipliers (clk_core), and the report then showed clk_core paths
as crossings from clk_obs. A separate block keeps clk_obs alone on its
clock lines.

16.4 Neighbour bus
------------------

The neighbour bus carries the eight interpolated samples (256 bits with
their valid, tag and frame flags) from the interpolators of both halves to
every combiner. It is registered once at its source and once more in each
half. The two half copies have the same inputs and are kept apart by a keep
attribute, so that each drives only the combiners of its own half. The
script holds none of these registers. In run 14 seed 1 the placer put the
source register near the centre of the die (columns 38 to 88, rows 54 to
86), the left copy wholly in the left half (columns 29 to 54) and 256 of
the right copy's 258 flops in the right half (columns 48 to 96).

16.5 Placer choices
-------------------

Everything not named in 16.1 to 16.4 is placed freely by nextpnr's static
placer. The logic of the antennas and interpolators may sit anywhere in its
half, the half-band multipliers on any free DSP site of their half and the
power monitor multipliers on any free DSP site.
The elastic buffer, capture buffer, capture core, readback and correction
file take the EBR sites left free. A region for the two halves of the power
monitor kept nextpnr's strict legaliser from finishing in all trials of
full run 12, so the power monitor has none. The block sites used in run 14
on seed 1 are given below.

=========  ======  ======  ========================================================
Row        Left    Right   Users beside the antennas
           of 28   of 24
=========  ======  ======  ========================================================
EBR 22     28      24      capture buffer (17), capture core (2), capture readback
EBR 46     28      24      capture buffer (18), capture core, correction file
EBR 70     16      17      capture buffer
EBR 82     23      17      elastic buffer (8, columns 44 to 69)
DSP 10     18      16      observation front end (4), interpolators 4 and 6 (one each)
DSP 34     28      24      none
DSP 58     26      24      interpolators 0 to 3 (8), interpolators 4 to 7 (6), power
                           monitor (4, left half)
=========  ======  ======  ========================================================

This uses 177 of 208 EBR and 136 of 156 multipliers. The right half has
eight multiplier sites left, all in row 10, and the left half twelve.

The placer keeps the lane registers of each DAC beside its banks (DAC A at
columns 12 to 33, DAC B at columns 92 to 105). Much of the link receiver's
framer and the elastic buffer's output registers sit near the bottom centre
of the die (columns 40 to 76, rows 77 to 93), away from the baseband pins
in rows 11 to 44 of the left edge, and clk_link still meets its target on
all seeds. The clocks that the release run (full run 18, commit ac02243)
reached are given below in MHz, for seed 1 and over the four seeds, which
keep the antenna blocks on the rows of run 14.

===========  ========  ========  =================
Clock        Target    Seed 1    Seeds 1 to 4
===========  ========  ========  =================
clk_core     122.88    133.14    125.34 to 137.70
clk_bus      125.00    134.26    125.98 to 142.23
clk_link     122.88    166.61    162.05 to 166.61
clk_dacb     122.88    141.54    137.82 to 143.20
clk_obs      61.44     216.31    215.19 to 227.48
===========  ========  ========  =================

Seed 1 finished router1 in 906 s. Every seed holds every crossing within
its bound and keeps the marker samplers' margins of Section 5.1, and every
seed fails the hold check of Section 3.3.

16.6 Fourth neighbour
---------------------

The fourth neighbour of the later change is not built into the placed
design. It adds one combiner multiplier per antenna (144 of 156 in all), so
each antenna needs 15 sites of its DSP rows, the antennas on EBR row 70
need 13 sites of row 34 and 2 of row 58 on the left and 9 and 6 on the
right, and the right half keeps only 12 free sites (9 in row 10 and 3 in
row 58) for its 8 half-band multipliers.

17. Interface timing
====================

Every external interface is budgeted at the balls of the FPGA, with the
setup and hold margin of the register that captures it, whether that
register is in the tile or in the device at the other end. The table below
collects the margins in ns. The ADC input and the SDRAM read capture are
budgeted in Sections 13.1 and 13.8, the other interfaces in Sections 17.1 to
17.4, and the inputs without a clock in Section 17.5. The figures marked
assumed are listed in Section 14.

=========================================  ========  ========  ========
Interface                                  Setup     Hold      Section
=========================================  ========  ========  ========
ADC input                                  4.82      4.12      13.1
Baseband link, LANE_DELAY 11 (reset)       0.30      0.30      17.1
Baseband link, LANE_DELAY 0                0.52      -0.03     17.1
DAC A, lanes in bank 6                     0.46      0.46      17.2
DAC A, lanes 0 and 1 in bank 7             0.36      0.36      17.2
DAC B, clock and data lanes                0.46      0.46      17.2
DAC B, frame lane on LVDS25E               0.26      0.24      17.2
SDRAM read data                            0.60      0.70      13.8
SDRAM commands, addresses, masks, writes   1.00      1.70      17.3
QSPI, host data into the tile              13.7      11.7      17.4
QSPI, read data into the host              9.0       17.8      17.4
=========================================  ========  ========  ========

Every interface closes at the reset values of the registers. The DAC B
frame lane closes through the output delays of Section 17.2 (DR-37). The
baseband link closes at the LANE_DELAY reset value of 11 taps and misses
hold by 0.03 ns at 0 taps (DR-38).

17.1 Baseband link input
------------------------

The forwarded clock bb_clk enters on PCLKT7_0 and drives an edge clock of
bank 7 through an ECLKSYNCB (ECLK1 in full run 14, Section 3.1). Each of the nine lanes, the frame lane among
them, passes its own DELAYF and is captured by an IDDRX2F on both edges of
that edge clock. The link is budgeted as a centred interface, in which the
transmitter places each clock edge in the middle of a bit, as the
testbench's link model does. A bit lasts 2.035 ns at 491.52 Mb/s. The
figures of the budget are given in the table below.

===================================================  ==================  ============================
Figure                                               Value               Source
===================================================  ==================  ============================
Unit interval                                        2.035 ns            Section 6.1
Transmitter clock to data, at its balls              +/-0.20 ns          assumed
Duty-cycle distortion of bb_clk at the IDDRX2F       +/-0.10 ns          assumed
Board skew between bb_clk and any lane               +/-0.10 ns          assumed
IDDRX2F setup and hold at the balls, centred clock   0.32 ns, 0.32 ns    assumed (data sheet)
Data delay of the centred interface (ECLK_CENTERED)  11 taps             nextpnr-ecp5 0.11.1
DELAYF tap                                           20 to 30 ps         assumed
DELAYF range                                         0 to 127 taps       LANE_DELAY (Section 6.3)
===================================================  ==================  ============================

The receive window is the one that the ECP5 and ECP5-5G High-Speed I/O
Interface technical note gives for the GDDRX2_RX.ECLK.Centered interface
(section on receive centred interfaces), quoting the ECP5 and ECP5-5G Family
Data Sheet (External Switching Characteristics). That interface delays the
data in the vendor's ECLK_CENTERED mode, which nextpnr-ecp5 0.11.1 writes
into the bitstream as 11 taps. The receiver runs each DELAYF in
USER_DEFINED mode from LANE_DELAY, which resets to the same 11 taps on all
nine lanes. A LANE_DELAY write moves that lane's delay at once, one tap per
four clk_link cycles. A host that sets a lane to tap 0 makes its data reach the
IDDRX2F 11 taps earlier than in the data sheet's case, which moves 0.22 to
0.33 ns of the window from hold to setup. The budget at both settings is
given in the table below.

============================================  ========  ========
Item (ns, about the centre of a bit)          Setup     Hold
============================================  ========  ========
Half a unit interval                          1.017     1.017
Transmitter clock to data (assumed)           -0.200    -0.200
Duty-cycle distortion (assumed)               -0.100    -0.100
Board skew (assumed)                          -0.100    -0.100
IDDRX2F setup and hold at 11 taps (assumed)   -0.320    -0.320
Margin, LANE_DELAY 11 on every lane           0.297     0.297
Data 11 taps earlier (assumed tap)            +0.220    -0.330
Margin, LANE_DELAY 0                          0.517     -0.033
============================================  ========  ========

The link closes at the reset value and misses hold by 0.03 ns at tap 0
(DR-38), so the host's training sweep starts from 11 taps. A delay that
moves a lane across a bit boundary changes that lane's bit offset by one,
so the host trains again after such a change. After each link reset the
receiver loads every DELAYF at tap 0 and steps it to LANE_DELAY at one tap
per four clk_link cycles. The lanes reach 11 taps about 0.36 us after the
reset, and with 30 ps taps hold is met from tap 2 onward.

A host may instead centre each lane on its own eye, which also takes out
that lane's board skew. The delay must then move a lane's sampling point
across a whole bit, so that a centred setting exists whatever the offset.
The 127 taps give at least 2.54 ns at the shortest assumed tap, more than
one unit interval. The register map has no per-lane error indication,
though, so a scan can only watch CRC_ERRORS, which counts errors of the
whole link, and the bit offsets found by training. Skew in whole bits
between a data lane and the frame lane is taken by the bit offset of
Section 6.3, from 16 bits of lead to 15 bits of trail.

17.2 DAC outputs
----------------

Every DAC lane leaves an ODDRX2F on the edge clock of its side, and the
forwarded clock is the pattern 1010 through the same kind of cell, so the
clock edges coincide with the data transitions at the gearbox outputs.
DAC B's clock and eight data lanes then pass a DELAYG of a fixed 33 taps in
the I/O logic of their pads, and its frame lane does not. The DAC is assumed
to sample each lane midway between two clock edges (Section 14), 1.017 ns
from the transitions on either side. The figures of the budget are given in
the table below.

===================================================  ==================  ==================================
Figure                                               Value               Source
===================================================  ==================  ==================================
ODDRX2F data against the forwarded clock edge        +/-0.16 ns          assumed (data sheet)
Edge clock skew between banks 6 and 7                +/-0.10 ns          assumed
Board skew between a DAC clock and any of its lanes  +/-0.10 ns          assumed
DAC sampling point against the midpoint              +/-0.10 ns          assumed
DAC setup and hold about its sampling point          0.20 ns, 0.20 ns    assumed
LVDS output buffer                                   0.957 to 0.959 ns   Trellis timing database
LVCMOS25 output buffer                               1.736 to 1.766 ns   Trellis timing database
LVDS25E resistor network                             0 to 0.05 ns        assumed
Output delay tap (DELAYG)                            20 to 30 ps         assumed, as the DELAYF tap
Output delay of DAC B's clock and data lanes         33 taps             design (OUTPUT_TAPS)
===================================================  ==================  ==================================

The ODDRX2F figure is tDIA and tDIB of the GDDRX2_TX.ECLK.Aligned interface
at 800 Mb/s, which the ECP5 and ECP5-5G High-Speed I/O Interface technical
note quotes from the data sheet (section on transmit aligned interfaces),
and it holds for a clock and data in one bank. DAC A's lanes 0 and 1 are in
bank 7 and its clock in bank 6, so they also carry the skew between the two
banks' edge clocks. The Trellis database has no LVDS25E entry. The emulated
pair is driven by two complementary LVCMOS25 outputs, so its delay is taken
as that of an LVCMOS25 output. With the network, DAC B's frame lane leaves
its buffer 0.777 to 0.859 ns after a true LVDS lane.

The output delay takes that excess out of the frame lane. With n taps of 20
to 30 ps on DAC B's clock and data lanes, the frame lane trails its clock by
0.777 - 0.030 n to 0.859 - 0.020 n ns, so its setup margin is
0.020 n - 0.402 ns and its hold margin 1.234 - 0.030 n ns. The two are equal
at n = 32.7. The margins at the tap counts on either side are given in the
table below, and 33 taps is chosen because its smaller margin is the
largest.

======  =========================  ========  ========
Taps    Frame lane against clock   Setup     Hold
======  =========================  ========  ========
32      -0.183 to +0.219 ns        0.238     0.274
33      -0.213 to +0.199 ns        0.258     0.244
34      -0.243 to +0.179 ns        0.278     0.214
======  =========================  ========  ========

DAC A has no output delays, so DAC B leaves 0.66 to 0.99 ns after DAC A
for the same sample. That skew is 3 % of an output sample at most, so the
specification's latency, identical on all eight antennas to the sample,
holds. The whole core cycles of Section 5.3 do not count it. The same 33
taps on all ten DAC A lanes would align the DACs at the pins, but
nextpnr-ecp5 0.11.1 cannot pack them. With DELAYG cells on DAC A's lanes it
promotes the link's edge clock to ECLK0 of bank 7 before the transmit clock
and then stops with "failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI"
(``make pack-check`` on commit 5e8c47f). With DAC B's nine delays alone
the design packs, each DELAYG in the I/O logic of its pad (``make
pack-check`` on commit b705709). The budget of each lane group is given in
the table below.

==================================================  ========  ========
Item (ns, about the DAC's sampling point)           Setup     Hold
==================================================  ========  ========
Half a unit interval                                1.017     1.017
ODDRX2F data against clock (assumed)                -0.160    -0.160
Board skew (assumed)                                -0.100    -0.100
DAC sampling point (assumed)                        -0.100    -0.100
DAC setup and hold (assumed)                        -0.200    -0.200
Margin, DAC A bank 6 and DAC B true LVDS lanes      0.457     0.457
Edge clock skew between banks (assumed)             -0.100    -0.100
Margin, DAC A lanes 0 and 1                         0.357     0.357
LVDS25E against LVDS, network included              -0.859    +0.777
33 taps on DAC B's clock and data (assumed tap)     +0.660    -0.990
Margin, DAC B frame lane                            0.258     0.244
==================================================  ========  ========

Three parts of this budget have no figure at hand. DAC B's delay cells are
taken to have the same tap step, so the delayed lanes keep the ODDRX2F
figure against their clock. A difference of 1 ps between two cells' steps
moves a lane 33 ps against its clock. A DELAYG in output mode may
also add a fixed delay of its own, which the Trellis database does not
give. It would delay DAC B's clock and data lanes and not the frame lane,
so it comes off the frame lane's 0.244 ns of hold. Finally, the data sheet
gives the ODDRX2F figure for an interface without output delay.

The DELAYG model of the testbench takes 25 ps per tap, so DAC B's clock
and data lanes leave 0.825 ns after their gearboxes, and DAC B's monitor
takes that time off the sample times that it reports. The latency check
(0.5 ns) and the check on skew between the DACs (1.0 ns) therefore apply at
the gearboxes, with DAC B 0.825 ns behind DAC A at the pins. The DAC model
delays DAC B's frame lane by 0.818 ns, the middle of the LVDS25E excess,
and each DAC model fails the case when any lane changes within 0.30 ns of
its sampling point (the DAC's setup and hold and its sampling error). The
results of the 77 cases of the top-level testbench (``tb/top/run.sh``,
commit b705709) are given in the table below.

==============================================  ==================
Result                                          Value
==============================================  ==================
Cases passed                                    77 of 77
DAC B frame lane ahead of its clock             0.007 to 0.008 ns
Nearest lane change to a sampling point         1.010 ns (DAC B)
Skew between the DACs at the gearboxes          0.000 ns
Latency to the gearboxes, every case            115.54 core cycles
==============================================  ==================

With the frame lane made 0.825 ns later again, as it was before the delays
(negative case ``frame_pad``), ``smoke`` fails with 35,870 lane changes of
DAC B inside the window.

17.3 SDRAM commands, addresses and write data
---------------------------------------------

The command, address, mask and write data registers are placed in the
output cells and clocked by clk_bus, and sdram_clk leaves an ODDRX1F on
sdram_clock, which is P = 4.0 ns after clk_bus (Section 13.8). The SDRAM
takes each of them on the sdram_clk edge that follows the launching clk_bus
edge by P. The figures of the budget are given in the table below.

===================================================  ==================  ============================
Figure                                               Value               Source
===================================================  ==================  ============================
Clock period                                         8.0 ns              clk_bus
Phase of sdram_clock, P                              4.0 ns              Section 13.8
Clock-out of an output cell, sdram_clk included      3.0 to 4.5 ns       assumed
Board trace, clock and signals alike                 0.5 ns              assumed
SDRAM setup tIS, tDS                                 1.5 ns              assumed
SDRAM hold tIH, tDH                                  0.8 ns              assumed
Output register to ball, LVCMOS33                    2.84 to 3.21 ns     Trellis timing database
ODDRX1F to ball, LVCMOS33                            2.56 to 2.94 ns     Trellis timing database
Output enable to ball, later than data to ball       0 to 0.35 ns        Trellis timing database
===================================================  ==================  ============================

The Trellis figures count the cell and the buffer without the clock tree.
The assumed clock-out range therefore holds if the tree and the phase error
of its PLL output add 0.16 to 1.29 ns to an output register and 0.44 to
1.56 ns to the ODDRX1F, and no figure at hand gives either. The budget is
given in the table below.

============================================  ========  ========
Item (ns)                                     Setup     Hold
============================================  ========  ========
Phase P, and the next launch edge for hold    4.00      4.00
Clock-out spread, clock against signal        -1.50     -1.50
Board traces                                  0.00      0.00
SDRAM setup and hold (assumed)                -1.50     -0.80
Margin                                        1.00      1.70
============================================  ========  ========

The data pins are driven from a WRITE until the next READ, so the first
write word after a read leaves through the pad's output enable, which is up
to 0.35 ns slower than the data path. That word has 0.65 ns of setup
margin. CKE uses the same cells and has the margins of the commands.

17.4 QSPI port
--------------

qspi_sclk, qspi_cs_n and qspi_io are sampled by two-flop synchronizers in
clk_bus (crescent-dpd Interface, Section 2). The tile takes a nibble from
the first bus edge at which its qspi_sclk flop reads high, so it samples
qspi_io between 0 and 8 ns after the rising edge. It launches each read
nibble two bus cycles after that edge. The figures of the budget are given
in the table below.

===================================================  ==================  ============================
Figure                                               Value               Source
===================================================  ==================  ============================
qspi_sclk period                                     at least 50 ns      the specification's 20 MHz
qspi_sclk high and low time                          at least 22.5 ns    assumed
qspi_cs_n high between transactions                  at least 50 ns      assumed
Host output after the falling edge                   0 to 6 ns           assumed
Host input setup and hold                            5 ns, 2 ns          assumed
Host release of qspi_io after the falling edge       at most 10 ns       assumed
Board trace, each way                                0 to 1 ns           assumed
Trace mismatch, qspi_sclk to qspi_io                 +/-0.5 ns           assumed
Ball to first flop                                   1.0 to 4.0 ns       assumed
Skew between qspi_sclk and qspi_io to first flops    +/-2.0 ns           assumed
Register to ball                                     2.8 to 6.0 ns       assumed
Input register setup and hold                        0.32 ns, 0.26 ns    Trellis timing database
===================================================  ==================  ============================

A read nibble leaves the tile between 1.0 + 0 + 16 + 2.8 = 19.8 ns and
4.0 + 8 + 16 + 6.0 = 34.0 ns after the rising edge at its balls, within the
40 ns that crescent-dpd Interface allows. The host samples it at the next
rising edge. The budget of both directions is given in the table below.

===============================================  ========  ========
Item (ns)                                        Setup     Hold
===============================================  ========  ========
*Host data into the tile*
Low time (setup) and high time (hold)            22.5      22.5
Host output after the falling edge (assumed)     -6.0      0.0
Trace mismatch (assumed)                         -0.5      -0.5
Sampling point, skew and bus clock period        -2.0      -10.0
Input register setup and hold                    -0.3      -0.3
Margin                                           13.7      11.7
*Read data into the host*
Period (setup) and launching edge (hold)         50.0      0.0
Launch after the rising edge                     -34.0     19.8
Board traces, clock in and data out              -2.0      0.0
Host setup and hold (assumed)                    -5.0      -2.0
Margin                                           9.0       17.8
===============================================  ========  ========

At turnaround the host releases qspi_io at most 10 ns after the falling
edge that follows the last address nibble, and the tile drives it no
sooner than 19.8 ns after the next rising edge, which comes at least 22.5
ns after that falling edge, so 32.3 ns separate the two. The tile releases qspi_io through its output
enable as soon as qspi_cs_n rises, without the synchronizer. Each level of
qspi_sclk lasts 22.5 ns or more, against the 10 ns (one bus period and the
skew) that the synchronizer needs to see it, so no edge is lost.

17.5 Inputs without a clock
---------------------------

The inputs without a clock are taken by synchronizers, so they have no
setup or hold at the balls. What the board must meet is a pulse width, as
the table below gives. The QSPI pins are budgeted in Section 17.4.

==============  ===============================================  =================================
Input           Synchronizer                                     Pulse at the ball
==============  ===============================================  =================================
pa_alarm_n[k]   two flops in clk_core, then 16 consecutive low   taken when low for 131 ns or
                samples (Section 12.4), and two flops in         more, ignored when low for less
                clk_bus for PA_ALARM                             than 122 ns
rst_n           asynchronous assertion of the reset              low for at least 1 us (assumed)
                synchronizer of every domain, release after
                two cycles of that domain's own clock
==============  ===============================================  =================================

A low alarm pulse of 16 core periods (130.2 ns) and the first flop's setup
and hold always covers 16 samples, and one shorter than 15 periods
(122.1 ns) covers at most 15, so it never trips. Pulses between the two
may trip. The path between the two alarm flops is timed as a clk_core path,
so the first flop has the core period less that path's delay to resolve.
The runs do not report that delay for these flops, so the resolution time
has no figure.

rst_n has no glitch filter. A runt pulse that reaches some reset
synchronizers and not others resets those domains alone, so the board must
drive rst_n from a supervisor with clean edges. Each domain leaves reset in
its own clock, as Section 4 gives.
