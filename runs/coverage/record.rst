..
   ===========================================================================
   record.rst -- RTL line coverage by the top-level testbench
   ===========================================================================

###########################################
Line Coverage of the RTL by the Testbench
###########################################

1. Run
======

The top-level testbench of commit e1fc147 was built with Verilator 5.046
and ``--coverage-line`` and run with every case of ``tb/top/run.sh``, three
at a time, by the commands below, with the two scripts as committed in
57aa44e. Each case and the calibration run wrote their own coverage file,
and the 41 files were merged with ``verilator_coverage``.

.. code-block:: text

   tb/top/coverage.sh OUTDIR
   python3 scripts/coverage_report.py OUTDIR/merged.dat

The last lines of the two scripts are given below.

.. code-block:: text

   run.sh: 40 cases, 0 failed, 428 s
   coverage.sh: 41 coverage files merged into OUTDIR/merged.dat, annotated sources in OUTDIR/annotated
   coverage_report: PASS total 96.32% (target 90%)

The 40 cases passed, and ``run.sh`` found the same latency in every one.
The instrumented build took 175 s and the whole run 7 min 9 s.

A line counts as hit when a line or branch point on it has a non-zero
count, as in the lcov output of ``verilator_coverage``. The report counts
the files under ``rtl/`` only, so the testbench and the ECP5 simulation
models are left out. Its per-line figures were compared with
``verilator_coverage --write-info`` on the same data and agree on every
line (1,440 of 1,495 hit in both). The total that ``verilator_coverage
--annotate`` prints (2,898 of 3,336, 86.0 %) counts points, not lines, in
every file, the testbench included.

2. Result
=========

The total is 96.3 % (1,440 of 1,495 instrumented lines), against the
requirement of 90 %. The figures per file are given below.

==================================  =====  =====  =======
File                                Lines  Hit    Cover
==================================  =====  =====  =======
rtl/control/core_port.sv            58     56     96.6 %
rtl/control/correction_file.sv      82     82     100.0 %
rtl/control/qspi_slave.sv           80     77     96.2 %
rtl/control/register_bus.sv         190    179    94.2 %
rtl/control/sample_grid.sv          16     16     100.0 %
rtl/control/swap_core.sv            39     39     100.0 %
rtl/control/table_loader.sv         74     73     98.6 %
rtl/datapath/combiner.sv            71     68     95.8 %
rtl/datapath/halfband.sv            88     85     96.6 %
rtl/datapath/neighbour_bus.sv       24     24     100.0 %
rtl/datapath/predistorter.sv        174    171    98.3 %
rtl/datapath/predistorter_isqrt.sv  6      6      100.0 %
rtl/datapath/predistorter_mult.sv   6      6      100.0 %
rtl/datapath/predistorter_table.sv  13     13     100.0 %
rtl/datapath/tx_datapath.sv         6      6      100.0 %
rtl/link/elastic_buffer.sv          126    120    95.2 %
rtl/link/link_framer.sv             211    193    91.5 %
rtl/link/link_supervisor.sv         36     34     94.4 %
rtl/output/marker_sampler.sv        15     15     100.0 %
rtl/output/mute_control.sv          27     27     100.0 %
rtl/output/tx_lanes.sv              97     96     99.0 %
rtl/top/adc_clock_monitor.sv        18     16     88.9 %
rtl/top/crescent_dpd_top.sv         10     10     100.0 %
rtl/top/reset_control.sv            24     24     100.0 %
rtl/top/reset_synchronizer.sv       4      4      100.0 %
Total                               1,495  1,440  96.3 %
==================================  =====  =====  =======

Verilator instruments procedural code only. Continuous assignments and
instances carry no point, so seven files have none and are not in the
total: ``dpd_pkg.sv``, ``control_pkg.sv``, ``link_receiver.sv``,
``oddrx2f_cell.sv``, ``tx_output.sv``, ``clocks.sv`` and ``ecp5_cells.sv``.
A file with always or initial blocks and no point would be a unit that the
testbench never elaborates, and the report fails on it. The safe levels
that the top level drives on the ports of the units not built are
continuous assignments as well, and those units have no RTL, so the figure
covers the built design only.

The calibration run alone, 60 us of traffic without a fault, reaches
90.8 %. The target is therefore met by bring-up traffic, and the figure
says little about the error paths. The uncovered lines of Section 3 are the
better guide to what the cases miss.

3. Uncovered lines
==================

The 55 uncovered lines fall into the groups below.

======================  =====  ===================================================================
Group                   Lines  Where and why
======================  =====  ===================================================================
return in a function    17     ``predistorter.sv`` 66-68, ``combiner.sv`` 217-219, ``halfband.sv``
                               209-211, ``link_framer.sv`` 65-68 and 98-101. Branches that end in
                               ``return`` inside a function count zero in Verilator 5.046 although
                               the function runs. A small test module showed it, with the same
                               branches counted once written as assignments. They are kept as
                               misses.
core channel time-out   6      ``register_bus.sv`` 174-175 and 198-200, ``qspi_slave.sv`` 170.
                               Reached only when clk_core stops with the core out of reset. The
                               PLL model drops LOCK whenever the reference stops, so no case gets
                               there.
write into core reset   5      ``register_bus.sv`` 146-147, 167-168 and 212. No case writes
                               RELEASE_POINT while the core is in reset or entering it.
input delay taps        5      ``link_framer.sv`` 449-454. No case writes LANE_DELAY.
link errors             5      ``link_framer.sv`` 122-123, 379-380 and 409: SYNC lost at the found
                               boundary before lock, lock lost on the fourth CRC error of a frame,
                               and no frame start within FRAME_LENGTH during the search.
fault before release    4      ``elastic_buffer.sv`` 224-225 and 230-231. Lock loss or fill fault
                               between the arrival and the release, a window of 12 to 15 core
                               cycles.
default states          4      ``elastic_buffer.sv`` 258-259, ``link_supervisor.sv`` 75-76. The
                               case names every state of the machine, so only an upset reaches
                               the default.
latency fault           2      ``core_port.sv`` 93-94. No case moves the arrival by two cycles.
ADC clock stop          2      ``adc_clock_monitor.sv`` 43-44. No case stops adc_clk.
QSPI command            2      ``qspi_slave.sv`` 116 and 179. Unknown command, and a transaction
                               that starts while the bus domain is in reset.
stale acknowledge       1      ``table_loader.sv`` 147. An acknowledge with another count in the
                               request state. ``swap_stale_ack_after_core_reset`` passes without
                               reaching it.
unmapped read           1      ``register_bus.sv`` 410. Read of an address outside the global and
                               correction registers.
DAC word gap            1      ``tx_lanes.sv`` 86. A DAC word slot with neither a sample nor a
                               mute. No case makes a gap in the samples without the mute.
======================  =====  ===================================================================

4. Proposed cases
=================

The cases below would reach the largest groups of Section 3 apart from the
tool artifact and the unreachable defaults. Each one is written from the
specification and the interface description and must be checked against
them, not against the RTL.

============================  ===========================================  ===============================================
Case                          Stimulus                                     Checks
============================  ===========================================  ===============================================
``core_clock_stop``           Hold clk_core low for 2 us with the core     A read of ARRIVAL, CRC_ERRORS or STATUS link
                              PLL's LOCK held high by the testbench, and   bits returns zero after 64 bus cycles, FAULTS
                              during the stop read ARRIVAL, write          bit 8 is set, the RELEASE_POINT write is
                              RELEASE_POINT, and send a two-word burst     dropped and reads the old value after the
                              from address 6.                              clock returns, the next access is served
                                                                           normally (interface Section 4, stopped clock).
``release_point_at_reset``    Write RELEASE_POINT while the core is held   FAULTS bit 8 set for each write that did not
                              in reset by a reference dropout, and once    reach the core, RELEASE_POINT unchanged in that
                              more with the last nibble 0 to 4 bus         case, the same latency after the relock
                              cycles before the core PLL loses lock.       (specification Section 4.1, interface Section 4).
``lane_delay``                Write LANE_DELAY of every data lane and of   Read-back equal to the writes, each DELAYF
                              the frame lane (0x0010 to 0x0018) to         model reaches the written tap, the link stays
                              values of 1 to 20 taps, then back to 0,      locked and every sample is bit-exact
                              in mid-traffic.                              (specification Section 6.3).
``four_crc_errors``           Four CRC errors within one frame.            Lock lost on the fourth, CRC_ERRORS counts 4,
                                                                           FAULTS bit 0, mute within 400 ns of the first
                                                                           bad word, first transmitted row L + 64 at the
                                                                           relock frame start L (specification 6.2, 12.1).
``frame_length_short``        FRAME_LENGTH written 16 samples shorter      STATUS bit 2 stays clear and every DAC sample is
                              than the link's frame, then corrected.       zero until the correction, lock after two frame
                                                                           starts, first row L + 64 (specification 6.2).
``sync_loss_in_search``       SYNC byte of one frame-lane word corrupted   Lock only after two good frame starts one frame
                              after a restart, before the first lock.      apart, CRC_ERRORS still zero at the lock
                                                                           (specification 6.2, 6.3).
``fault_before_release``      A false mark on the first word after the     FAULTS bit 2, or bit 3 for the stop, no sample
                              lock word, and in a second run a clock       released before the next lock, first row L + 64,
                              stop in the slot after the lock word.        the same latency (specification 5.2, 12.1).
``adc_clock_stop``            Stop adc_clk for 2 us in mid-traffic.        STATUS bit 9 clear during the stop and set
                                                                           after it, transmission bit-exact and unmuted
                                                                           throughout (specification 4.1, interface 3.1).
``qspi_unknown_command``      Command 8'h9F followed by 14 nibbles laid    Nothing written, no FAULTS bit, the next
                              out as a write to RELEASE_POINT, then a      transaction served (interface Section 2).
                              normal read.
``qspi_select_in_reset``      Lower qspi_cs_n and start a write while      The write is ignored and the next transaction
                              rst_n is low, finish it after the release.   is served (specification Section 4.1).
``unmapped_reads``            Read 24'h000D, 24'h0100 and a table          Zero from each, no FAULTS bit (interface
                              address (24'h10_0000).                       Section 3.1).
============================  ===========================================  ===============================================

The latency fault at a lock (``core_port.sv`` 93-94) is reached by the
case ``latency_fault`` of a later commit (Section 5). The stale acknowledge of ``table_loader.sv`` 147 needs
``swap_stale_ack_after_core_reset`` to place its core reset so that the
core's second acknowledge of the synchronize request is still high when the
bus raises the swap request. Sweeping the reset release over the handshake
in steps of one bus cycle would find that window.

5. Later commits
================

The run was repeated at later commits. At 57aa44e the RTL is that
of 66b7c21 (correction reads from a block-RAM mirror, one core reset copy
per antenna), and the testbench is unchanged. At 4f0f3a6 the testbench adds
the cases ``latency_fault`` and ``arrival_one_cycle`` and runs
``dr1_relock`` at 100 relocks and 10 core resets. All cases passed in both
runs. At 15b9013 the RTL is that of 19bce61 and the testbench adds the ten
error-path cases of Section 6, and 4f1b55e changes only the length of the
core clock stop. The table below compares the runs.

=======  =====  ==============  =====  =====  =======
Commit   Cases  Run time        Lines  Hit    Cover
=======  =====  ==============  =====  =====  =======
e1fc147  40     7 min 9 s       1,495  1,440  96.3 %
57aa44e  40     6 min 57 s      1,500  1,445  96.3 %
4f0f3a6  42     8 min 46 s      1,500  1,447  96.5 %
15b9013  52     9 min 47 s      1,521  1,486  97.7 %
4f1b55e  52     9 min 17 s      1,521  1,486  97.7 %
e6f2970  52     9 min 5 s       1,540  1,505  97.7 %
=======  =====  ==============  =====  =====  =======

At e6f2970 (the RTL of full run 7, with the DELAYF model fixed and
``core_clock_stop`` listed as a known miss) ``make coverage`` ran the 52
cases, 51 passing and ``core_clock_stop`` reported as KNOWN FAIL, and the
RTL gained 19 instrumented lines (register-bus write decode, correction
write stages, table port copies), all hit. The same 35 lines stay
uncovered.

At 57aa44e ``tx_datapath.sv`` gained five instrumented lines, all hit, and
the same 55 lines stay uncovered. At 4f0f3a6 ``latency_fault`` reaches the
latency fault at a lock (``core_port.sv`` 93-94), and 53 lines stay
uncovered. ``dr1_relock`` took 292 s instrumented, inside the time-out
that ``coverage.sh`` raises to 900 s (twice that for this case in
``run.sh``).

6. Error-path cases
===================

The cases of Section 4 were written from the specification and the
interface description, apart from ``sync_loss_in_search``, and run at
15b9013 with ``make coverage``, which runs the two scripts of Section 1.
51 of the 52 cases passed. ``lane_delay`` failed on the DELAYF simulation model (the
testbench description gives the cause), so ``coverage.sh`` exited with
status 1 and make stopped before the report, which was then run by hand on
the merged data. The last lines are given below.

.. code-block:: text

   run.sh: 52 cases, 1 failed, 587 s
   coverage.sh: 53 coverage files merged into OUTDIR/merged.dat, annotated sources in OUTDIR/annotated
   coverage.sh: FAIL run.sh exited with 1
   coverage_report: PASS total 97.70% (target 90%)

At 4f1b55e the core clock stop lasts 321 reference periods instead of 320,
and ``core_clock_stop`` fails as well, because the outputs resume four core
cycles late (the testbench description gives the lengths tried). The same
1,486 lines were hit.

The figures per file are given below. The RTL has grown by 21 lines since
4f0f3a6 (``correction_file.sv`` and ``table_loader.sv``), all of them hit.

==================================  =====  =====  =======
File                                Lines  Hit    Cover
==================================  =====  =====  =======
rtl/control/core_port.sv            58     58     100.0 %
rtl/control/correction_file.sv      100    100    100.0 %
rtl/control/qspi_slave.sv           80     79     98.8 %
rtl/control/register_bus.sv         190    183    96.3 %
rtl/control/sample_grid.sv          16     16     100.0 %
rtl/control/swap_core.sv            39     39     100.0 %
rtl/control/table_loader.sv         77     76     98.7 %
rtl/datapath/combiner.sv            71     68     95.8 %
rtl/datapath/halfband.sv            88     85     96.6 %
rtl/datapath/neighbour_bus.sv       24     24     100.0 %
rtl/datapath/predistorter.sv        174    171    98.3 %
rtl/datapath/predistorter_isqrt.sv  6      6      100.0 %
rtl/datapath/predistorter_mult.sv   6      6      100.0 %
rtl/datapath/predistorter_table.sv  13     13     100.0 %
rtl/datapath/tx_datapath.sv         11     11     100.0 %
rtl/link/elastic_buffer.sv          126    122    96.8 %
rtl/link/link_framer.sv             211    201    95.3 %
rtl/link/link_supervisor.sv         36     34     94.4 %
rtl/output/marker_sampler.sv        15     15     100.0 %
rtl/output/mute_control.sv          27     27     100.0 %
rtl/output/tx_lanes.sv              97     96     99.0 %
rtl/top/adc_clock_monitor.sv        18     18     100.0 %
rtl/top/crescent_dpd_top.sv         10     10     100.0 %
rtl/top/reset_control.sv            24     24     100.0 %
rtl/top/reset_synchronizer.sv       4      4      100.0 %
Total                               1,521  1,486  97.7 %
==================================  =====  =====  =======

The new cases reach 18 of the 53 lines left at 4f0f3a6: the channel
time-out of a request (``register_bus.sv`` 174-175), the write refused at
once (212), the unmapped read (410), the input delay taps
(``link_framer.sv`` 449-454), the fourth CRC error and the search without
a frame start (379-380, 409), the lock loss before the release
(``elastic_buffer.sv`` 224-225), the ADC clock stop and both QSPI paths.
The 35 lines still uncovered are listed below.

======================  =====  ===================================================================
Group                   Lines  Where and why
======================  =====  ===================================================================
return in a function    17     as in Section 3
channel races           7      ``register_bus.sv`` 146-147 and 167-168 (a write pending or carried
                               when the core reset is seen), 198-200 (the core clock stops with
                               the acknowledge high). Each needs the stop or reset within a few
                               bus cycles of the handshake edge.
read-ahead time-out     1      ``qspi_slave.sv`` 170
fill fault before       2      ``elastic_buffer.sv`` 230-231. ``fault_before_release`` stops the
release                        clock after the lock word, which gives a lock loss first.
default states          4      as in Section 3
SYNC lost in search     2      ``link_framer.sv`` 122-123 (``sync_loss_in_search`` not written)
stale acknowledge       1      ``table_loader.sv`` 153, formerly 147
DAC word gap            1      ``tx_lanes.sv`` 86
======================  =====  ===================================================================

7. Not checked
==============

Branch and expression coverage were not measured, so a line whose
condition was only ever true counts as hit. ``coverage_report.py`` rejects
a file that is empty, lacks the Verilator header, holds an unparsable point
or ends without a newline. A merged file cut off exactly at a line boundary
would still parse and report fewer lines. The report exited with status 2
on the merged data of the first run cut to 100,000 bytes, and on an empty
file.

8. Complete tile
================

The coverage run was repeated with ``make coverage`` on the RTL of commit
0e4ec3c, which holds the observation, capture, SDRAM, power-monitor and
PA-protection units, with all 75 top-level cases instrumented. It covers
3,092 of the 3,175 instrumented RTL lines (97.4 %, target 90 %). The new
units reach 93.5 % (``obs_frontend.sv``) to 100 % per file. The largest
uncovered blocks are a read of the capture registers while the register
port is in reset (``capture_control.sv`` 476-481), the tag move of the
observation front end (``obs_frontend.sv`` 141-146) and the elastic-buffer
overrun paths (``elastic_buffer.sv`` 353-356 and 366-369). The front end's
tag logic was changed after this run (DR-36), so its figure belongs to the
earlier version, and the unit testbenches are not part of the figure.

9. Release commit
=================

``make coverage`` ran on a clean checkout of the release commit b82b0b7 with
all 83 top-level cases instrumented. It covers 3,231 of the 3,312
instrumented RTL lines (97.55 %, target 90 %), and the report counts 1,486
of Verilator's 1,524 branch arms (97.5 %, no target). The lowest files are
``obs_frontend.sv`` (92.0 %), ``elastic_buffer.sv`` and
``link_supervisor.sv`` (94.4 %). The largest uncovered blocks are the tag
move of the observation front end (``obs_frontend.sv`` 174-179), the
elastic-buffer overrun paths (``elastic_buffer.sv`` 370-373 and 383-386)
and two framer error paths (``link_framer.sv`` 65-68 and 98-101). The
instrumented run failed one case, ``arrival_uncertain`` (all eight relocks
took one arrival), so the target stopped before the report, and the report
was run by hand on the merged data with the target's own command
(``python3 scripts/coverage_report.py build/coverage/merged.dat``). The same
run on the release candidate d6c77b3 passed all 83 cases and gave 97.55 %
of 3,311 lines.

``make coverage`` on a clean checkout of the release commit ac02243 (release
1.0.1) passed all 85 top-level cases instrumented and covers 3,236 of 3,317
instrumented RTL lines (97.56 %), with 1,492 of 1,530 branch arms (97.5 %).
