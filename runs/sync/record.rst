..
   ===========================================================================
   record.rst -- every top-level case under the synchronizer model
   ===========================================================================

##################################################
Random Synchronizer Model on Every Crossing
##################################################

1. Model
========

``tb/top/sync_model.svh`` sits in front of the first flop of a synchronizer
under ``ifdef SYNC_MODEL``. A bit that changes less than the window before
the next capturing edge reaches the flop on that edge or on the next, drawn
for each bit, so a multi-bit value can tear and a step can take one cycle
more. Synthesis never defines ``SYNC_MODEL``. Each instance counts the
changes inside its window and the changes that resolved late, and every log
ends with these counts per instance and in total.

The 74 sites are listed below by the rows of the crossing table in the
specification's Section 3.2. The counts are summed over the 77 cases of the
run in Section 3, and the last column gives the number of cases in which a
site of the row saw at least one change inside its window.

==============================================  ==================================================  =======  =======  =====
Crossing                                        Sites (instances of sync_model)                     Changes  Late     Cases
==============================================  ==================================================  =======  =======  =====
elastic buffer pointers, flush, lock, overrun   ``u_elastic_buffer`` link_model, core_model          12,403    6,207     14
CRC error, word toggle, lock, transmit enable   ``u_mute_control.status_model``                       8,991    4,482     11
into the mute stage
link word toggle to the supervisor              ``word_toggle_model`` (top level)                     8,905    4,381      6
lock, CRC count, bit offsets                    ``u_core_port.link_model``                            9,003    4,476      6
FRAME_LENGTH, LANE_DELAY                        ``u_link_receiver.framer.setting_model``                 34       26      3
DAC B lane words, read slot, DAC B phase        ``u_tx_output.lanes`` gray_model, core_model,        21,522   10,681      3
                                                phase_model
register writes, release point                  ``u_core_port.request_model``                       110,059   54,676     77
swap request, acknowledge and its count         ``u_swap_core.request_model``,                          103       46     34
                                                ``u_table_loader.acknowledge_model``
PA_ENABLE                                       ``pa_enable_model`` (top level)                           4        4      4
status into clk_bus, register snapshot          ``u_register_bus`` status_model, snapshot_model     115,016   58,195     77
sample marker into clk_core and clk_dacb        ``u_tx_output.lanes`` core_sampler, dacb_sampler          0        0      0
                                                (rise_model, fall_model)
reference activity                              ``u_reference_monitor.toggle_model``                 21,542   10,713      5
divider phase checks, link divider request      ``*_divider_sync`` good_model, pending_model             46       22      5
core clock activity                             ``u_core_clock_monitor.count_model``                      0        0      0
ADC clock activity                              ``u_adc_clock_monitor.toggle_model``                 86,158   43,747     77
observation pairs, pair FIFO restart            ``u_capture_core`` obs_model, flush_model            21,616   10,833     77
phase tag at the last arm                       ``u_capture_control.arm_tag_model``                       3        2      2
capture running, capture ready, core reset      ``u_capture_core`` run_model, ready_model,               53       25     20
                                                ``u_capture_control.core_reset_model``
phase tag (marker into clk_obs)                 ``u_obs_frontend.marker_model``                      43,494   21,531      3
capture records (pre-trigger buffer pointers)   ``u_capture_buffer`` write_model, read_model         11,050    5,573      9
start pointer, end of capture, arrival phase,   ``cdc_handshake`` request_model (with the held      730,899  363,129     77
power count, capture and observation settings,  word) and acknowledge_model, 9 instances
arm, trigger, PA latch clear, thresholds
power results                                   ``u_protection_registers.result_model``                   0        0      0
PA latches, alarm status                        ``u_protection_registers.status_model``                  15        3     14
PA alarm pins                                   ``u_pa_protection.antenna[*].alarm_model``                1        0      1
QSPI pins                                       ``u_qspi_slave.pin_model``                          124,793   73,712     77
reset release                                   ``reset_synchronizer`` release_model, 10 instances      253      128     77
==============================================  ==================================================  =======  =======  =====

The shared handshake carries its held word through the model together with
the request, so a word taken before it has settled would show up torn. The
reset synchronizer models only the release, and its assertion stays
asynchronous. The capture writer, the readback engine and the SDRAM
controller have no synchronizer of their own. Their inputs from other
clocks arrive through the capture buffer pointers and the start and end
handshakes above.

Three kinds of crossing are not modelled: the shadow correction registers
read after a swap (static by protocol), the table RAM ports (one clock per
port) and the asynchronous clears (transmit enable, edge clock stop,
divider and gearbox resets). The swap count and flag that the swap core
takes with its request are not modelled either, to keep the line of planted
fault M020 unchanged.

2. Window and seed
==================

The window is 2.0 ns. Between clocks that run free of each other, a change
falls inside it with a probability of the window over the capturing period:
one change in four into clk_bus (8.0 ns) and clk_core (8.14 ns), one in
eight into clk_obs (16.3 ns) and one in sixteen into the reference domain
(32.6 ns). The routed arrivals of the crossings reach 5.89 ns on full run 14
(``runs/full/run14.rst``), so a spread of 2.0 ns between the bits of one
crossing is within what the routed design gives. The clocks locked to the
radio reference (clk_core, clk_link, clk_dacb, the reference itself) keep
one phase against each other, so their crossings fall inside the window
only where a case puts the phase there. The relocks, the wander and the
drift of the link cases do that for the link crossings.

Two kinds of site never take more than 2.0 ns, whatever the window. The
samplers of the transmit marker take a placed edge that is timed to arrive
inside its 2.03 ns margin (specification Section 3.2), not a free crossing,
so they resolve late only where ``marker_window`` forces it. The QSPI pins
reach their first flop through the input cell and a short route (Section
4.3).

``arrival_uncertain``, ``crossing_tear`` and ``frame_length_tear`` set
their own window of one core period (8.138 ns), which makes every change
resolve at random. The seed is 1. ``run.sh`` passes it to every case as
``+verilator+seed+1`` and each log prints it. Verilator draws a seed from
the system when none is given, so the three cases above could not be
repeated while ``run.sh`` passed none.

3. All-case run
===============

The run was made on commit ce0e32d with the command below, three cases at a
time on the shared machine.

.. code-block:: text

   make BUILD=<build> TB_JOBS=3 tb-sync
   run.sh: built in 275 s
   run.sh: synchronizer window 2.0 ns, seed 1
   run.sh: 77 cases, 0 failed, 1 known failures, 790 s

Every case passed except ``arrival_uncertain``, which failed as listed in
``tb/top/known_failures.txt`` (Section 4.2). The latency was 115.54 core
cycles at the pins in every case. Over the 77 cases, 1,325,963 changes fell
inside a window and 672,592 of them resolved late, and 55 of the 74 sites
saw at least one change inside their window. The run took 1,065 s with the
build. The results per case are given in the table below, with the window
in ns and the wall time of each case.

================================  =======  ========  ========  =========  ========
Case                              Result   Time (s)    Window    Changes      Late
================================  =======  ========  ========  =========  ========
dr1_relock                        PASS          225     2.000    106,270    53,162
smoke                             PASS           27     2.000     33,080    16,986
short_frames                      PASS           15     2.000     10,572     5,403
stalls                            PASS           15     2.000     12,413     6,318
crc_errors                        PASS           11     2.000     10,347     5,288
link_loss_and_return              PASS           12     2.000     10,655     5,447
reset_core                        PASS           10     2.000     10,300     5,265
reset_link                        PASS           13     2.000     10,629     5,438
reset_bus                         PASS            9     2.000      9,675     4,965
reset_obs                         PASS            9     2.000      9,675     4,969
drifting_link_clock               PASS           18     2.000     15,535     7,824
reference_dropout                 PASS           14     2.000      9,335     4,788
dr2_swap_boundary                 PASS           11     2.000      9,347     4,800
dr5_mute_time                     PASS           15     2.000     11,462     5,845
dr7_reset_around_swap             PASS           21     2.000     13,874     7,039
dr8_link_clock_stop               PASS           26     2.000     57,644    28,957
dr9_mark_flip                     PASS           23     2.000     13,794     6,990
dr11_dacb_phase0                  PASS           13     2.000     10,339     5,286
dr11_dacb_phase1                  PASS           11     2.000     10,340     5,285
dr13_qspi_read                    PASS           27     2.000     16,923     8,535
swap_correction_set               PASS           22     2.000     14,133     7,195
cross_terms                       PASS           12     2.000     12,943     6,611
release_point_constant            PASS           13     2.000     10,642     5,444
latency_fault                     PASS           21     2.000     13,284     6,731
arrival_one_cycle                 PASS           12     2.000     10,041     5,145
partial_update                    PASS           14     2.000     11,075     5,646
writes_after_swap                 PASS           19     2.000     12,063     6,200
swap_write_refused                PASS           20     2.000     12,181     6,232
swap_write_then_arm               PASS           19     2.000     12,112     6,192
swap_core_reset_after_flip        PASS           19     2.000     12,003     6,127
swap_bus_reset_while_armed        PASS           20     2.000     12,247     6,260
swap_bus_reset_during_drain       PASS           16     2.000     12,025     6,141
swap_bus_reset_during_copy        PASS           18     2.000     12,229     6,246
swap_core_held_in_reset           PASS           18     2.000     11,639     5,950
swap_core_reset_during_drain      PASS           18     2.000     12,058     6,157
swap_stale_ack_after_core_reset   PASS           20     2.000     12,092     6,171
swap_arm_after_bus_reset          PASS           20     2.000     11,975     6,102
swap_core_reset_while_armed       PASS           19     2.000     12,077     6,166
swap_back_to_back                 PASS           17     2.000     12,222     6,248
swap_under_traffic                PASS           19     2.000     12,045     6,151
swap_link_down                    PASS           16     2.000     11,981     6,121
core_clock_stop                   PASS           13     2.000      9,926     5,091
release_point_at_reset            PASS           12     2.000      9,754     5,002
lane_delay                        PASS           13     2.000     10,156     5,201
four_crc_errors                   PASS           11     2.000      9,820     5,038
frame_length_short                PASS           11     2.000     10,033     5,130
fault_before_release              PASS           12     2.000     10,949     5,593
adc_clock_stop                    PASS            8     2.000      9,730     4,997
qspi_unknown_command              PASS            9     2.000      8,769     4,519
qspi_select_in_reset              PASS            7     2.000      8,973     4,609
unmapped_reads                    PASS           12     2.000     10,168     5,213
checker_self_test                 PASS            8     2.000      9,262     4,750
capture_antennas                  PASS           22     2.000     17,385     8,833
capture_delays                    PASS           20     2.000     14,679     7,447
capture_pretrigger                PASS           64     2.000     38,732    19,657
capture_overflow                  PASS           60     2.000     37,336    18,974
capture_triggers                  PASS           17     2.000     12,748     6,489
capture_dr4                       PASS           21     2.000     15,375     7,806
capture_reset_obs                 PASS           18     2.000     12,909     6,563
capture_reset_bus                 PASS           18     2.000     12,910     6,552
capture_reset_sdram               PASS           19     2.000     12,906     6,552
protection_alarm                  PASS           12     2.000      9,996     5,116
protection_overpower              PASS           17     2.000     11,507     5,864
arrival_three_cycles              PASS           21     2.000     13,165     6,677
latency_fault_core_reset          PASS           24     2.000     14,202     7,179
arrival_uncertain                 FAIL           31     8.138    119,678    59,779
crossing_tear                     PASS           13     8.138     72,553    36,402
frame_length_tear                 PASS           13     8.138     66,291    33,277
core_clock_stop_turns             PASS           14     2.000      9,798     5,023
ref_stop_lock_held                PASS           12     2.000     10,312     5,272
marker_window                     PASS           13     2.000     10,595     5,415
divider_core_phase0               PASS           12     2.000      9,938     5,087
divider_core_phase1               PASS           12     2.000      9,936     5,086
divider_link_phase0               PASS           11     2.000      9,947     5,091
divider_link_phase1               PASS           13     2.000     10,591     5,412
gearbox_relock                    PASS           11     2.000      9,711     4,979
gearbox_link_restart              PASS           11     2.000      9,947     5,091
================================  =======  ========  ========  =========  ========

Outside the three cases with a whole-period window, the crossings between
the locked clocks were reached less often. The elastic buffer sites saw
changes inside the window in 11 cases, the mute stage in 8, the core port's
link status and the supervisor toggle in 3 and the link settings in 1. The
DAC B FIFO and read slot, the phase tag into clk_obs and the core clock
check saw none, because the testbench holds their clocks at one phase. The
transmit marker samplers saw none by design, and the divider phase checks,
the power results, the PA latch clear and seven of the eight PA alarm pins
saw no change inside the window in any case.

A second pass of all cases was made on the same commit with a window of
one core period (``SYNC_WINDOW_NS=8.138``, seed 1, two cases at a time),
which makes every change on every site but the marker samplers and the QSPI
pins resolve at random. It took 1,156 s after the build. Over the 77 cases,
7,127,932 changes fell inside a window and 3,573,709 resolved late, and 61
of the 74 sites saw changes, the DAC B FIFO and read slot and the phase tag
into clk_obs in every case. 64 cases passed, ``arrival_uncertain`` failed
as listed and the 12 cases below failed. Their causes were not analysed, so
none is yet known to be a design fault rather than a case that expects one
exact arrival. The first error of each is given.

==========================  =====================================================================
Case                        First error at a whole-period window
==========================  =====================================================================
dr1_relock                  relock 13: arrival 3 is two cycles from the calibrated 1 after a move
                            under one period
latency_fault               late2: ARRIVAL reads 00000100 after a move of 2 cycles, expected
                            arrival 3 and fault 1, then rows 32.55 ns late at both DACs
latency_fault_core_reset    DAC B row 416 latency 940.29 ns, expected 907.73 ns
arrival_one_cycle           early1: ARRIVAL reads 00000001 after a move of -1 cycles, expected
                            arrival 0 and fault 0
arrival_three_cycles        early3: ARRIVAL reads 00000103 after a move of -3 cycles, expected
                            arrival 2 and fault 1
capture_antennas            antenna7: e = 148, the first capture of the case had 147
capture_delays              delay1: e = 148, the first capture of the case had 147
capture_triggers            frame: e = 148, the first capture of the case had 149
capture_dr4                 shift0_capture2: e = 148, the first capture of the case had 147
capture_reset_obs           obs: e = 148, the first capture of the case had 149
capture_reset_bus           after: e = 147, the first capture of the case had 149
capture_reset_sdram         after: e = 148, the first capture of the case had 149
==========================  =====================================================================

The arrival cases expect the arrival that a move of the link gives with
exact crossings, and the capture cases expect the same pairing offset e in
every capture (DR-4). At this window the phase tag into clk_obs resolves at
random on each arm, and the offset moved by one or two observation samples.
The latency moves in ``latency_fault`` and ``latency_fault_core_reset``
(one input slot, 32.55 ns) need the same analysis before either is taken as
a fault of the release point logic.

4. Findings
===========

4.1 Writer's pointer at the capture start
-----------------------------------------

Cause. At a capture start the writer loads its read pointer with the start
pointer S, a jump rather than a step, so several Gray bits of the capture
buffer's read pointer change at once. The capture core keeps S as its read
limit for POINTER_WAIT core cycles after the start acknowledge and then
uses the synchronized pointer. With the pointer crossing modelled, the
pointer reached the core torn or one cycle late at the switch, and the
core's own assertion stopped six capture cases. The lines below are from
the first all-case run, on commit f7a00df. With
``+sync_sites=u_capture_buffer.read_model``, which leaves every other site
exact, ``capture_delays`` stopped the same way.

.. code-block:: text

   %Error: capture_core.sv:662: Assertion failed in tb_top.dut.u_capture_core: capture_core: read pointer 120 outside S 72 to 83 at the switch
   %Error: capture_core.sv:662: Assertion failed in tb_top.dut.u_capture_core: capture_core: read pointer 1 outside S 73 to 83 at the switch

In the device the same happens when the bits of the pointer reach the core
on different edges, which the 8.0 ns bound of the crossing allows. The read
limit enters the full test of the buffer, so a torn or old pointer there
can miss a full buffer and overwrite unread records, or flag an overflow
that did not happen. No case showed either, because the assertion stopped
the simulation first.

Fix. POINTER_WAIT goes from 4 to 6 in ``rtl/capture/capture_core.sv``. The
pointer settles one core cycle after it first arrives, and the sixth cycle
leaves one more. S stays the read limit two cycles longer, which only makes
the full test more cautious. The results of the six cases are given below.

=====================  ==============================  ===============
Case                   Commit f7a00df (wait of 4)      ce0e32d (6)
=====================  ==============================  ===============
capture_delays         stopped by the assertion        PASS
capture_triggers       stopped by the assertion        PASS
capture_dr4            stopped by the assertion        PASS
capture_reset_obs      stopped by the assertion        PASS
capture_reset_bus      stopped by the assertion        PASS
capture_reset_sdram    stopped by the assertion        PASS
=====================  ==============================  ===============

4.2 arrival_uncertain on seed 1
-------------------------------

With seed 1 all eight relocks of ``arrival_uncertain`` took the calibrated
arrival plus one (arrivals 0/8/0/0), so its check that both arrivals were
exercised failed. Latency and FAULTS were correct in every relock. The same
binary with seeds 2 to 7 took both arrivals (4/4, 4/4, 6/2, 4/4, 4/4, 6/2)
and passed. The case fails in the same way in the normal run, because
``run.sh`` now passes seed 1 there too. It is listed in
``tb/top/known_failures.txt``. Eight relocks fill the 3,000 link rows of
its vectors, so more relocks need longer vectors.

4.3 QSPI pins with a whole-period window
----------------------------------------

In a build before commit f7a00df, the QSPI pins took the window of one core
period that the three cases of Section 2 set. The three cases then failed on
register reads (``LANE_DELAY[0] reads 000000ff, written 7``, a wrong swap
count), and with ``+sync_sites=u_qspi_slave`` alone ``crossing_tear`` failed
the same way. With every pin change free to land on either edge, two SCLK
rises 50 ns apart can be detected five bus cycles apart, and the read word
is not yet in the port. No pin path spreads by that much, so the window of
the pins was limited to 2.0 ns rather than the port changed. Reads at the
two extremes of the synchronizer delay are tested by ``dr13_qspi_read``.

4.4 Transmit marker samplers after the marker phase change
-----------------------------------------------------------

The sample marker was then moved to 1.75 VCO cycles after CLKOP, so that it
is centred between the sampling edges once the clock insertion of the
device is added (specification Section 5.1). The simulation has no clock
insertion, so there the marker rises 0.51 ns before a clk_core edge, inside
the 2.0 ns window of the sampler models. On the merged design
``arrival_uncertain``, ``crossing_tear`` and ``frame_length_tear``, which
set their own window, stopped with ``marker rise seen by the DAC B slot at
grid phase 0`` and the capture core's FIFO head assertion. The transmit
marker samplers take an edge whose window is budgeted and checked on every
routed seed, not a free crossing, so their models were removed. The three
cases then pass, and ``arrival_uncertain`` takes both arrivals on seed 1
(0/5/3/0 over the four phases), so it left the known-failure list. The
all-case runs above were made before this change.

4.5 Release candidate and release commit
----------------------------------------

``make tb-sync`` (2.0 ns window, seed 1, two jobs) ran on a clean checkout of
the release commit d6c77b3 while the release placement runs shared the
machine: 83 cases, 77 pass and 6 fail, in 716 s of build and 1,886 s of
cases, with latency 115.54 cycles in every case. The failing cases are
``capture_antennas``, ``capture_delays``, ``capture_dr4``,
``capture_pretrigger``, ``capture_reset_sdram`` and ``reset_access_obs``.
Each reports a pairing offset e of 152 in one capture and 153 in another
(``antenna0_e=152 antenna1_e=153`` in ``capture_antennas``). The marker now
sits 1.75 VCO cycles after CLKOP, and the testbench's ADC clock puts an
edge within the 2.0 ns window of the phase tag's synchronizer, so an arm
can set the tag one observation sample apart from the arm before. This is
DR-48 of the design review, open at the release. The normal run of the
same commit (``make coverage``, 83 cases) passes.

On the release commit b82b0b7, with the marker 1.625 VCO cycles after
CLKOP, the same target passed 75 of 83 cases in 1,217 s of cases. Seven
capture cases (``capture_antennas``, ``capture_delays``, ``capture_dr4``,
``capture_reset_obs``, ``capture_reset_sdram``, ``reset_access_obs`` and
``reset_access_sdram``) fail on DR-48 with e of 152 and 153 between
captures, and ``arrival_uncertain`` fails because all eight relocks take one
arrival (0/0/8/0), as it also does in the normal run of that commit. After
the release the case makes sixteen relocks over 6,000 link rows, and on the
same RTL and seed they take both arrivals (0/2/14/0). An arrival one cycle
late came in about one relock in eight here, so eight relocks missed it
about one time in three, and sixteen still miss it about one time in eight.

On the release commit ac02243 the target passed 78 of 85 cases in 712 s at
three jobs, while the other release targets shared the machine. The same
seven capture cases fail on DR-48 (e of 152 and 153), and
``arrival_uncertain`` passes. The two new cases, ``link_reset_faults`` and
``latency_pins``, pass under the model.

5. Other checks
===============

The checks of the switches, of the normal run and of synthesis are given
below.

=============================================  =============================================================
Check                                          Result
=============================================  =============================================================
``SYNC_WINDOW_NS=abc`` or ``SYNC_SEED=0``      ``run.sh`` stops with exit status 2 before the build
``frame_length_tear`` without                  FAIL: ``synchronizer model on without +verilator+seed+, so``
``+verilator+seed+``                           ``its draws cannot be repeated``
normal run, ``make tb`` (window 0, seed 1)     76 pass, ``arrival_uncertain`` fails as listed, 1,220 s at two jobs
``tb/unit/capture``                            PASS, both clk_obs phases and the four-state build
``tb/unit/spec_capture``                       PASS, exit status 0
``make lint``                                  passes
=============================================  =============================================================

Synthesis does not give exactly the cell counts of the commit before the
model. The table below gives ``make synth`` on the base commit cf83c4f, on
ce0e32d with POINTER_WAIT set back to 4 (the model's insertions alone), and
on ce0e32d.

================  ========  ===================  ========
Cell              cf83c4f   ce0e32d, wait of 4   ce0e32d
================  ========  ===================  ========
LUT4              29,485    29,506               29,516
TRELLIS_FF        50,484    50,484               50,484
CCU2C             6,685     6,685                6,685
TRELLIS_DPR16X4   471       471                  471
DP16KD            177       177                  177
MULT18X18D        136       136                  136
TRELLIS_IO        32        32                   32
EHXPLLL           3         3                    3
================  ========  ===================  ========

The capture fix adds 10 LUTs. The insertions add 21 LUTs although they
change no logic outside ``ifdef SYNC_MODEL``: each of the 20 changed
modules below the top level was proven equivalent to its base version with
yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``,
``equiv_status -assert``, after ``proc``, ``flatten``, ``memory`` and
``async2sync``), ``divider_sync`` with both values of AFTER_REQUEST. The
same check reports capture_core of ce0e32d against the base as not
equivalent. Renaming one register in the base leaves the LUT count at
29,485. The difference therefore lies in the structure that the
pass-through assignments give the mapper, but its exact cause was not
found. The top level, which holds
two of the assignments, was not proven.

6. Not run
==========

Both all-case runs were made on seed 1 only, and the twelve failures of the
whole-period pass were not analysed. The core clock check and the marker
samplers saw no change inside the window in either pass. The coverage run, the planted-fault table, the
netlist smoke test, the four-state run and a placement of the complete
tile were not run after these changes. The unit testbenches other than the
two capture ones were not run, because they do not define ``SYNC_MODEL``
and see no other change. The line of every live row of the planted-fault
table was found again by its content.
