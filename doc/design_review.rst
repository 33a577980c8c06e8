..
   ===========================================================================
   design_review.rst -- findings against the plan and their cover
   ===========================================================================

###############################
crescent-dpd Design Review
###############################

1. Findings
===========

The plan was broken by working concrete cases through it. The table below
keeps each finding with its failing case, severity, fix and the test or run
that covers it. DR-1 to DR-14 were found in the first review of the plan.
DR-15 to DR-19 were found in a second review, after the specification had
been drafted, and each was settled in the specification and the model
before the RTL was written. DR-20 to DR-33 were found by reading the
landed RTL or its run records, and each was shown failing by its
testbench case or run before the fix. DR-34 was found by a failing
top-level case, and DR-35, which has the same cause, by reading the RTL.
DR-37 and DR-38 were found by the interface timing budgets of
specification Section 17, by arithmetic on figures marked assumed. DR-37 is
shown failing by a testbench check written with its fix, DR-38 by no test.
DR-39 was found in a run record and shown failing in a unit testbench.
DR-40 was found by checking the routed reset paths of full run 14 against
the release rule of specification Section 4.1.
DR-41 was found by a failing top-level case. DR-42 to DR-47 were found by
reading the release state against the sign-off, each shown failing by the
check, case or run named in its row before the fix. DR-48 was found by the
random synchronizer model on the release candidate and is open. DR-49 was
found by the release candidate's full run. DR-50 to DR-52 were found by
reading the release against the interface and the sign-off, DR-50 and
DR-51 each shown failing by a top-level case written before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The slot counter restarted from the link's frame mark, so a relock
       with another divider phase moved the latency by one cycle and the
       DAC framing against the reference.
     - high
     - Output grid phased to the reference and never restarted by a link
       event. Release on a stored point (replaced by DR-17).
     - Testbench case ``dr1_relock`` (100 relocks at link phases within
       +/-6 ns with 1.5 ns of wander, 10 core resets, latency of every
       resume checked at the DAC pins), and ``latency_fault`` and
       ``arrival_one_cycle`` (arrival moved by 1 and 2 core cycles either
       way).
   * - DR-2
     - The swap flipped all banks when the frame start left the elastic
       buffer, so about 22 output samples of the old frame used new tables
       and one sample mixed banks.
     - medium
     - A bank tag travels with each sample and every stage picks its bank
       by the tag of the sample it produces.
     - Testbench case ``dr2_swap_boundary``, model tests of the tag.
   * - DR-3
     - The top 8 bits of the magnitude never exceed 181 and a coupling
       signal at -20 dB uses about 39 addresses.
     - medium
     - Gain and shift per envelope source with saturation.
     - Accuracy run with trained gains, model address tests.
   * - DR-4
     - Observation pairing took one of two phases after each relock, an
       error of about -4.8 dB NMSE.
     - medium
     - ADC clock locked to the reference (assumed), phase tag on every
       observation word, tag in the capture header.
     - Testbench case ``capture_dr4``: captures with clk_obs at its own
       phase and shifted by half a core cycle, after the board reset and
       after observation resets, must all pair with the same e.
   * - DR-5
     - The CRC status crossed inside the elastic buffer and reached the
       pins 391 ns after the bad word.
     - low
     - CRC error and word activity synchronized straight to the mute, limit
       400 ns.
     - Testbench cases ``crc_errors``, ``link_loss_and_return``,
       ``reference_dropout`` and ``dr5_mute_time`` measure the mute time
       (177 ns, 127 ns and 33 ns for CRC error, link loss and lock loss).
   * - DR-6
     - While the reference was lost the core ran on a free VCO, transmit
       enable returned with stale pipeline contents, and a bus reset could
       stop transmission.
     - high
     - Lock loss clears the transmit-enable latch asynchronously. The core
       re-phases, releases and flushes before setting it. A bus reset
       leaves transmission alone.
     - Testbench cases ``reference_dropout`` and ``reset_bus``.
   * - DR-7
     - A core reset after an odd number of swaps cleared the active bank,
       so the loader wrote the live bank, and a reset between ack and the
       release of req repeated the swap.
     - medium
     - Active bank and swap count survive soft resets, the side leaving
       reset adopts the other side's count.
     - Murphi message model, testbench case ``dr7_reset_around_swap`` and the
       ``swap_*_reset_*`` cases of the table-update counterexamples.
   * - DR-8
     - With clk_link stopped every access to the link domain waited forever
       and no running clock owned the link's recovery.
     - medium
     - Link supervisor in clk_core, time-out on every handshake.
     - Testbench case ``dr8_link_clock_stop``.
   * - DR-9
     - A single bit error set a frame start mid-frame with the CRC passing.
     - medium
     - The CRC covers the marks, and a mark is accepted only where the
       flywheel predicts it.
     - Testbench case ``dr9_mark_flip``, model receiver tests.
   * - DR-10
     - The antenna on EBR row 82 needed 26 of 24 multipliers in the right
       half of DSP row 58 after the later change.
     - medium
     - The row allocation no longer holds as planned. With the cross
       products of DR-15 an antenna's combiner and predistorter take 14
       multipliers. Left to the placer (full runs 1 to 12) each antenna took
       its blocks from every row of its half. The floorplan now fixes each
       antenna's 16 table blocks to one EBR row (22, 46, 70 or 82) of its
       half and its 14 multipliers to the DSP row beside it, where the
       antennas on rows 70 and 82 share DSP row 58 and the one on row 70
       takes what row 34 leaves (10 and 4 multipliers in the right half).
       The fourth neighbour (8 more multipliers, 144 of 156) has not been
       placed, and the right half would then need 60 of its 72 sites for
       its antennas and 8 for their interpolators.
     - Full runs 13 and 14, block rows per antenna from the placement
       picture script. Open for the later change.
   * - DR-11
     - The right edge clock cannot come from the upper-left PLL, and the
       left side needs both dividers.
     - medium
     - Lower-right PLL for DAC B, FIFO started on the sample grid, phase
       status.
     - Full placement runs, testbench cases ``dr11_dacb_phase0`` and
       ``dr11_dacb_phase1`` (equal latency on both DACs in both divider
       phases).
   * - DR-12
     - SDRAM read data are valid 10.9 to 14.7 ns after the launching edge,
       so neither of the next two clk_bus edges captures them.
     - medium
     - The input cells take the word at the fourth clk_bus edge after the
       launch, with sdram_clock 4.0 ns after clk_bus, inside the window of
       3.3 to 4.6 ns that the budget allows.
     - Budget of specification Section 13.8 (assumed figures). Unit
       testbench phase sweep, passing from 3.6 to 4.4 ns at the four
       clock-out corners and failing at 3.2 and 4.8 ns. The capture is in
       the I/O cells, so no routed delay enters the read window. SDRAM unit
       cases ``stream``, ``mixed``, ``reset`` and ``readback``, and the
       top-level cases ``capture_antennas`` (readback window),
       ``capture_overflow`` and ``capture_reset_sdram``.
   * - DR-13
     - A mode-0 slave launching after the detected falling edge needs 29 to
       37 ns against a 25 ns half period.
     - medium
     - Launch from the detected rising edge, one dummy cycle.
     - Testbench case ``dr13_qspi_read``.
   * - DR-14
     - A full pre-trigger buffer loses about four records in the 134 ns
       before the first SDRAM write.
     - low
     - Buffer held at most 64 records below full.
     - Testbench case ``capture_pretrigger``: 8,128 pre-trigger records
       with the trigger written just before a refresh falls due, no
       overflow and every record checked.
   * - DR-15
     - The terms were only own or coupling samples times a gain, so the
       x^2 c* term of a PA driven by x + c (with x = 1 and
       c = 0.1 e^(j phi)) varies as e^(-j phi) and is left uncorrected.
     - high
     - Cross products p = x^2 c* and q = c^2 x* as basis sources, three
       more multipliers per antenna.
     - Model test ``test_cross_term`` (rotating coupling phase), accuracy run
       (dual against single input), predistorter unit tests, testbench case
       ``cross_terms``.
   * - DR-16
     - Term sources, lags, envelope gains and neighbour indices were plain
       registers, so a changed basis ran with the old table (or the reverse)
       until the second of the two writes landed.
     - high
     - The whole correction set is double-banked and selected by the sample
       tag with the tables and weights.
     - Testbench case ``swap_correction_set``, model tests of the tag.
   * - DR-17
     - The release slot was measured again after power-up, a bus reset or a
       latency fault, so an arrival near the decision edge gave another
       latency (8 cycles) after a reset, and two tiles could differ.
     - high
     - The release point is a constant from the bitstream, calibrated by the
       host and cleared by no reset. The arrival only checks it.
     - Testbench case ``release_point_constant``.
   * - DR-18
     - After a swap the shadow bank held the contents of two swaps ago, so
       updating one PA and swapping returned the other seven to old tables.
     - high
     - After each swap the loader copies the new active bank into the
       shadow bank before writes are accepted.
     - Testbench case ``partial_update``, Murphi message model, model tile
       test.
   * - DR-19
     - Writes were accepted again when the frame start left the elastic
       buffer, while old-frame samples still read the old bank for at least
       78 cycles.
     - medium
     - The swap stays pending, and writes are refused, until a sample with
       the new tag has left the predistorter.
     - Testbench case ``writes_after_swap``, Murphi pipeline model.
   * - DR-20
     - The CRC error count crossed into clk_core as plain binary, bit by
       bit, and FRAME_LENGTH and LANE_DELAY crossed into clk_link the same
       way. A step from 0x00FF to 0x0100 could read 0x01FF or 0x0000, and
       with the synchronizers resolving at random the testbench saw the
       count read 14 between 7 and 8, a lane offset that training never
       found, delay targets such as 2 between 0 and 7, and a frame length
       of 112 between 48 and 64.
     - medium
     - The count, the lane offsets, the frame length and the delay targets
       are each taken on the far side only when two successive
       synchronized samples agree.
     - Testbench cases ``crossing_tear`` and ``frame_length_tear`` with the
       random synchronizer model, crossing probes in every case.
   * - DR-21
     - A stop of clk_core with the core PLL still locked left the elastic
       buffer reading at another fill, because its check accepted 2 to 14
       rows. After 321 reference periods the outputs resumed 4 cycles late
       and stayed there (``core_clock_stop``).
     - high
     - Every read must find exactly two rows, every row must become
       readable 12 to 16 cycles before its read, and the read pointer
       crosses back to clk_link, where a write side more than eight rows
       ahead sets an overrun that holds until the flush. Each is a fill
       fault, which mutes and releases again on the stored point.
     - Testbench cases ``core_clock_stop``, ``core_clock_stop_turns``,
       ``drifting_link_clock``, ``dr1_relock`` and ``arrival_uncertain``.
   * - DR-22
     - An arrival moved by three cycles read as a wait of 1 or 3, so a
       relock moved the release by one output sample without a fault, and
       a core reset after it kept that latency unflagged. The synchronizer's
       own one-cycle uncertainty was never simulated.
     - medium
     - The buffer keeps the input slot (core cycle modulo eight) of the
       first clean release through soft resets and relocks, and a release
       in another slot is a latency fault. The testbench models every
       pointer and status synchronizer as resolving at random on request.
     - Testbench cases ``arrival_three_cycles``,
       ``latency_fault_core_reset`` and ``arrival_uncertain``.
   * - DR-23
     - Reference activity was judged from the core PLL's marker, which runs
       on from the VCO when the reference stops, so a reference loss was
       seen only through LOCK, whose fall time is not known. With LOCK held
       high for a 5 us stop the transmit enable never fell and the outputs
       were never muted.
     - high
     - A toggle clocked by the reference, checked for missing edges in
       clk_core, clears the transmit enable and mutes. The LOCK fall time
       is an assumed figure on which nothing depends.
     - Testbench case ``ref_stop_lock_held`` (both PLLs hold LOCK),
       ``reference_dropout`` and ``dr5_mute_time``.
   * - DR-24
     - The marker had two clk_core synchronizers, one for the sample grid
       and one for DAC B's read slot. With the marker edge in the setup and
       hold window they could resolve on different core edges, and DAC B
       then left 4.07 ns away from DAC A (both directions seen). With one
       synchronizer the divider phase flag, read from the same late rise,
       still moved DAC B by 4.07 ns.
     - medium
     - One synchronizer, in the DAC lane unit, whose rise phases the grid,
       places the read slot and serves the divider check. The core divider
       is kept in one phase (DR-25), so a flag for the other phase is read
       as a late rise and the read slot follows the grid.
     - Testbench case ``marker_window`` (the synchronizer resolving late or
       in time after each of three core resets, every marker rise checked
       at the last grid phase).
   * - DR-25
     - No CLKDIVF was ever reset and no ECLKSYNCB stopped, so a runt while
       the core PLL relocked left the core divider in its other phase, and
       both DACs sent every sample 4.07 ns later than before the relock.
     - high
     - The reset control stops each edge clock, resets its divider and
       restarts it on every lock and link restart, and repeats the core
       sequence until the divider is back in its kept phase. The RST inputs
       of the gearboxes on each edge clock (ODDRX2F of both DACs, IDDRX2F
       of the link) take the divider reset, so they rise and fall while the
       edge clock is stopped. DAC B measures its phase as before. A link
       divider in its other phase is absorbed by the frame search and the
       release window. The order is not checked against the vendor's
       technical note (specification Section 4.4).
     - Testbench cases ``divider_core_phase0``, ``divider_core_phase1``,
       ``divider_link_phase0``, ``divider_link_phase1``,
       ``dr11_dacb_phase0``, ``dr11_dacb_phase1``, ``gearbox_relock`` and
       ``gearbox_link_restart``, and the gearbox models' unit testbench
       (``tb/unit/gearing``).
   * - DR-26
     - The seed summary kept one worst path per clock pair, so the 24.4 ns
       bound of the shadow correction registers also covered the clk_bus to
       clk_core handshake data bounded at 8.0 ns, and a release point stored
       over a 20 ns route passed. Paths with an async end were skipped, the
       sample marker is not timed by nextpnr at all, and a listed crossing
       missing from the log passed.
     - medium
     - Each row of the crossing table is held to the registers that capture
       it, with the arrival at each taken from the timing report. The
       marker's routed loads are written out after routing and bounded at
       2.03 ns. An unlisted crossing register or a missing row fails.
     - ``tests/test_pnr_summary.py`` on nine typed runs, each failing on its
       own fault. Run 7's reports pass every row except the marker, whose
       report did not exist then.
   * - DR-27
     - The DAC B reset pin register (``dacb_reset_n``) is clocked by
       clk_core and takes ``dacb_rst``, which is released in clk_dacb, with
       no synchronizer. The seed summary finds the path in every run.
     - low
     - The reset control passes ``dacb_rst`` through a reset synchronizer
       in clk_core (asserted without a clock, released after two clk_core
       edges), and the pin register takes its output.
     - Lint and the top-level testbench. No full-device run has been made
       since, so the seed summary row for the old path is still listed.
   * - DR-28
     - ``run.sh`` reported any failure of a listed case as KNOWN, a crash, a
       time-out or another mismatch included, and ``core_clock_stop`` left
       every DAC sample unchecked from the stop until the end of its
       register accesses after the return, with no mute limit. With the
       checks on, the case shows DAC A lanes frozen with a data lane high
       during the stop, no mute for 10.5 us, stale rows after the return at
       the stop length of extra latency and 54 samples that differ from the
       model.
     - medium
     - A listed case is KNOWN only when every error line matches its
       recorded signature. ``core_clock_stop`` keeps its sample checks and
       a 1 us mute limit, with one sample unchecked at the return. The RTL
       failure stays open (known issue 3).
     - ``core_clock_stop`` reported KNOWN as it stands, FAIL with one
       corrupted expected sample and FAIL when its simulation is killed.
   * - DR-29
     - The planted-fault table had two live rows in the RTL, one in the
       half-band filter and one in the mute, and the half-band row turned
       out not to build. A fault in the link, elastic buffer, combiner,
       predistorter, loader, register bus, QSPI port, DAC lanes or reset
       control was never shown to be caught.
     - medium
     - At least two rows per unit, each run against its unit testbench (the
       reset control against its top-level cases). Rows find their line by
       content. CI runs a fixed subset, ``make mutants-all`` every row.
     - ``make mutants`` and ``make mutants-all``, ``tests/mutants.tsv``.
   * - DR-30
     - ``reset_core`` read RELEASE_POINT, which the register bus serves from
       its own mirror, and wrote the same value right after the reset, so a
       core reset that cleared the core's stored point passed.
     - medium
     - The case reads the core's own value as the reset ends and at the end
       of the case.
     - ``reset_core``. With a reset term planted on the stored point the
       case as it was passes and the new one fails.
   * - DR-31
     - The bank tag of the neighbour bus passed the bank choice of every
       combiner's 8:1 neighbour selection in the same cycle, so the
       transmit datapath alone reached 149.75 MHz against its 164 MHz
       target, and the same path was the worst clk_core path of full run 7
       (6.99 ns).
     - medium
     - The bus gives the tag one cycle ahead of the samples. Each combiner
       registers the one-hot select of the sample's bank a cycle early and
       keeps its own copy of the tag. Each half-band history word takes a
       registered copy of its rotate enable.
     - Combiner and half-band unit testbenches, top-level testbench
       (latency unchanged on every antenna), out-of-context runs of the
       datapath record, Section 7.
   * - DR-32
     - The output grid phase was decoded beside the sample grid, and its
       strobe crossed the die to the DAC A lane registers (8.93 ns, so
       seed 4 of full run 7 missed clk_core). router1 stalled on one seed
       in four, because it routed the constant pins of all 128 multipliers
       last, from one LUT per value.
     - medium
     - Each DAC link decodes its strobes from its own registered copy of
       the grid phase. A pre-route script that gave the multiplier pins one
       constant LUT per die region did not remove the stall in a replay, so
       it is not in the flow. The flow now leaves the unused clock, enable
       and reset pins 1 to 3 of every multiplier unconnected, which takes
       1,224 of 2,778 ground arcs out of the route, and fixes the antenna
       blocks to their rows, which cut the route to about 25 minutes. The
       stall is shorter but still open: one seed of eight in full run 14
       (seed 5) stalled with 72 arcs left and was stopped.
     - Output unit testbench, top-level testbench, placed check of the lane
       paths, replay of a stalled route (``runs/full/router_stall.rst``),
       full run 14: release seeds 1 to 4 all routed, seed 1, 3 and 4 meet
       every clock, seed 2 misses clk_core by 2.56 MHz.
   * - DR-33
     - A stop of clk_core for 321 reference periods with the core PLL still
       locked left DAC A's lanes frozen with a data lane high, and nothing
       muted for 10.5 us. After the return the rows held in the pipeline
       left with the stop length of extra latency. No running clock watched
       clk_core, and only a lost lock reset the core.
     - high
     - A free-running clk_core count is sampled in the reference domain.
       Six reference cycles without a change hold the core in reset and
       clear both transmit enables without a clock, within 358 ns of the
       last clk_core edge. The return runs the core divider sequence, and
       transmission resumes through the relock path on row F + 64 at the
       reference latency. Until the enable falls the frozen lanes count as
       not yet muted.
     - Testbench cases ``core_clock_stop`` (mute 305.9 ns, resume on the
       model row at 115.54 cycles) and ``core_clock_stop_turns``. With the
       check never armed, ``core_clock_stop`` fails.
   * - DR-34
     - Both output samples of the input row that carried the frame mark
       come with the frame-start flag, and the power monitor restarted its
       over-power blocks at each of them, so every block began one output
       sample after the frame start. In ``protection_overpower`` a
       threshold that only the aligned block sums of antenna 5 exceed
       tripped antenna 1 as well.
     - medium
     - The monitor takes the first flagged sample as the frame start, for
       its windows and its blocks. Specification Section 12.3 states the
       rule.
     - Testbench case ``protection_overpower``, which also requires the
       first flagged sample at the tap to be the first output sample of a
       frame.
   * - DR-35
     - The capture core took a frame-start trigger on either flagged
       sample, so a Ready state that began between the two samples of the
       flagged row triggered one output sample after the frame start.
     - low
     - Only the first flagged sample is a frame start.
     - Testbench case ``capture_triggers`` checks the frame trigger record.
       No case starts Ready between the two samples, so this fault has not
       been shown failing.
   * - DR-36
     - The phase tag was set from the marker synchronizer in the first
       clk_obs cycle after an observation reset. At power-up those flops,
       which have no reset, still held a level from before clk_obs ran, so
       the tag started one sample out of step and the pair FIFO chose its
       read phase from the shifted pairs (arrival phase 2). The first arm
       moved the tag back without a FIFO restart, which left every later
       pair read one period earlier than after a restart. In the unit
       testbench an observation or core reset then gave arrival phase 0
       and e = -10 against -8 after power-up, and cases ``dr4``, ``reset_obs`` and ``reset_core`` failed.
     - medium
     - The tag is set in the third cycle after the reset, once both flops
       hold markers sampled since the release. An arm that moves the tag
       drops the next two pairs, so the core finds the FIFO empty and
       chooses the read phase again from pairs that follow the marker.
       Specification Section 13.3 states both rules.
     - Unit testbench cases ``dr4``, ``reset_obs`` and ``reset_core``
       (e = -10 in every capture, at both clk_obs phases) and
       ``phase_slip``, which now requires the e of a clean capture after a
       core reset taken with the tag out of step. Without the pair drop,
       ``phase_slip`` fails with e = -8. Top-level cases ``capture_dr4``,
       ``capture_reset_obs``, ``capture_reset_bus``,
       ``capture_reset_sdram``, ``capture_antennas`` and
       ``capture_triggers`` pass with e = 148.
   * - DR-37
     - DAC B's frame lane leaves on LVDS25E, whose LVCMOS25 drivers are
       0.78 to 0.81 ns slower than the true LVDS outputs of its clock and
       data lanes. Against a DAC that samples midway between clock edges,
       the frame lane misses setup by 0.40 ns, so DAC B can frame its
       samples one bit late.
     - medium
     - A DELAYG of 33 taps behind the gearboxes of DAC B's clock and data
       lanes, which leaves 0.26 ns of setup and 0.24 ns of hold on the
       frame lane (specification Section 17.2). DAC B then leaves 0.66 to
       0.99 ns after DAC A. The same delay on DAC A's lanes would align the
       DACs, but nextpnr-ecp5 cannot pack it with the link's edge clock.
     - Specification Section 17.2 budget. Every top-level case, in which
       DAC B's frame pair is modelled 0.818 ns slower than its other lanes
       and a lane change within 0.30 ns of a DAC sampling point fails the
       case. With the frame lane as late as before the fix (negative case
       ``frame_pad``), ``smoke`` fails this check.
   * - DR-38
     - The data-sheet window of a centred IDDRX2F input holds with the data
       delayed 11 taps (ECLK_CENTERED), but the link's DELAYF cells run in
       USER_DEFINED mode from LANE_DELAY, which resets to 0. At tap 0 the
       link misses hold by 0.03 ns with 30 ps taps. The testbench's link
       has no clock insertion delay, so it passes at tap 0.
     - medium
     - LANE_DELAY resets to 11 on all nine lanes, which gives 0.30 ns of
       setup and hold. The host's training sweep starts from there.
     - Specification Section 17.1 budget. Testbench case ``lane_delay``
       reads 11 from every LANE_DELAY and finds every DELAYF at tap 11
       after the board reset (negative case ``lane_reset`` fails it). No
       case shows the hold miss, because the testbench's link has no clock
       insertion delay.
   * - DR-39
     - A word load less than four core cycles after the last one, which
       comes when the output grid is phased again, cut the four turns of a
       sample short in the power monitor. The rotating sums, peaks and
       headroom stayed out of step with their antennas for the rest of the
       window. In the unit testbench a grid slipped by two phases inside a
       window and inside a block where antenna 3 had used most of its
       headroom set the latch of antenna 1 as well (PA_TRIP latches 0x0A
       instead of 0x08), and the cut window was counted. In the top level
       every re-phase seen comes just after a core reset, with no window
       open and the words zero, so ``protection_overpower_rephase`` passes
       on the monitor without the fix.
     - low
     - An early load drops the window in progress and starts an over-power
       block, and the sums and peaks are cleared as the first antenna of
       the new sample enters the adders. Specification Sections 12.3 and
       12.4 state the rules.
     - Unit testbench ``tb/unit/protection`` (re-phase step: antenna 3
       alone latched, DAC pins zero 150.6 ns after the crossing load, the
       cut window dropped and the next two windows equal to the reference).
       Top-level case ``protection_overpower_rephase`` (reference dropout
       and core resets until a load comes early, over-power on antenna 6
       in the first window after it, zero 118.0 ns after the crossing, two
       windows read over QSPI).
   * - DR-40
     - The reset control's divider sequences, reference and core clock
       checks, transmit-enable latches, DAC B wait count and DAC reset pin
       registers left reset straight from ``rst_n``, a PLL lock or a reset
       request, with no synchronizer in their own clock. Their reset-input
       arrivals in full run 14 reached 8.93 ns with no bound. A release
       that meets the capturing edge can split the 5-bit step count and
       state of a divider sequence, which can move a divider reset while
       the edge clock runs, or the 7-bit DAC B wait count.
     - medium
     - Every one of these registers is released through a two-flop reset
       synchronizer in its own clock (specification Section 4.1) and is
       still cleared without a clock. A request of one cycle of another
       clock sets the divider sequence's synchronizer and is held there.
       The core and DAC B sequences start two reference cycles later, and
       the DAC reset pins, now released by ``core_rst``, keep their timing.
     - Lint, and the whole top-level testbench at commit ca04744 (77 of 77
       cases, 115.54 cycles in every case), its reset, relock, divider,
       clock stop, gearbox and mute cases among them. No simulation shows
       a metastable release, so the fault has not been shown failing, and
       no full-device run has checked the new release paths.
   * - DR-41
     - The bus side counts the observation domain in reset until 9 bus
       cycles after its reset source falls, and the capture control takes
       that a cycle later, while the clk_obs synchronizer releases 2 to 4
       bus cycles after the source. In ``reset_access_obs`` an arm in the
       first bus cycle after the release got the time-out status (FAULTS
       bit 8) instead of being served.
     - medium
     - The capture control also takes the reset level of the source. An
       arm in the release wait alone is held and taken in the first bus
       cycle after the wait, and CAPTURE_STATUS bit 0 is set while it is
       held. An arm under the asserted source still gets FAULTS bit 8, and
       a reset asserted while an arm is held drops it with FAULTS bit 8.
       Specification Sections 4.2 and 13.5 state the rules.
     - Testbench case ``reset_access_obs``, which also places an arm under
       the asserted source and holds one across a second reset.
   * - DR-42
     - The seed summary held the capture, observation and protection
       crossings by the unit prefix of the capturing register, so a new
       register in those units that captures another clock's data was held
       to the row of its clocks instead of failing as unlisted. A clk_obs
       register read straight into clk_bus logic of the capture control
       passed.
     - medium
     - Every row names its capturing registers (first synchronizer stages,
       pointer stages, handshake data registers). Any other register
       reached from another clock fails the seed, and so does a row none of
       whose registers is found in the run (specification Section 3.2).
     - ``tests/test_pnr_summary.py``: the planted clk_obs register and a row
       with its registers removed or renamed fail, both passed the previous
       script. Seed summary of the release run.
   * - DR-43
     - The sample marker reached its farthest sampler in 1.52 to 1.99 ns
       against the 2.03 ns of its row on the finished seeds of full run 14,
       0.04 ns inside on seed 3, and the clock insertion from the PLL to the
       samplers, which nextpnr does not count, was left out.
     - medium
     - The eight sampler flops are fixed to the four logic tiles beside the
       core PLL, which leaves 0.36 to 0.88 ns of marker route. The routed
       clock delay of each sampler is written with an assumed 1.0 to 2.0 ns
       of insertion (Section 14), the marker is set 1.625 VCO cycles after
       CLKOP to centre the window, and the seed summary fails a seed with
       less than 0.30 ns of setup or hold margin on any sampler
       (Section 5.1).
     - ``tests/test_pnr_summary.py`` marker cases (run 14's phase fails on
       hold, half a VCO cycle fails on setup), ``runs/full/marker_floorplan.rst``,
       seed summary of the release run.
   * - DR-44
     - Hold rested on nextpnr's model alone, which counts no delay on the
       global network, so no skew between register clocks was checked.
     - medium
     - ``scripts/hold_check.py``, run by ``flow/pnr.sh`` on every seed,
       judges every same-clock register input against the hold time of its
       pin in the speed-8 data, an assumed skew on one clock and a
       fast-corner derate (Sections 3.3 and 14, DR-52), and fails a seed
       below zero. Crossings are
       listed and rest on their synchronizers. A first version with a 0.5
       fast-corner derate and the largest hold time of each cell class
       failed every seed of run 14 (``runs/hold/record.rst``, Section 6).
     - ``tests/test_hold_check.py`` (fails below zero, on a missing section
       and on an unparsed line), the seven finished seeds of run 14 (smallest
       margin 0.027 ns) and the release run.
   * - DR-45
     - Seed 2 of full run 14 missed clk_core at 120.32 MHz. The core reset
       reached the mute register's reset input through three LUTs that
       synthesis had shared with the mute causes of the core port and the
       elastic buffer, with 6.91 ns of route across the die.
     - medium
     - The mute control registers the core reset and the buffer flags at its
       input, so no cause logic of another unit reaches its registers. The
       mute rises one core cycle (8.1 ns) later, and the resume timer is one
       cycle shorter, so the mute ends on the same cycle as before.
     - Top-level mute, relock and latency cases (latency unchanged),
       ``tb/unit/output``, planted fault M097, the release run.
   * - DR-46
     - A core-channel write in the first bus cycle after a core reset was
       checked against the synchronized core reset flag as it was taken,
       before the flag had fallen, so a RELEASE_POINT write after the reset
       ended timed out (FAULTS bit 8) instead of being served.
     - low
     - The register bus checks a core write against the core reset flag two
       cycles after it is taken, as it already did for a read.
     - Testbench case ``reset_access_core``.
   * - DR-47
     - At a capture start the writer's pointer jumps to the start address,
       so several Gray-coded bits change at once. Under the random
       synchronizer model the capture core took it after four cycles, torn,
       and its own assertion stopped six capture cases.
     - medium
     - The capture core waits six cycles for the writer's pointer.
     - ``make tb-sync`` at a 2.0 ns window on seed 1 (``runs/sync/record.rst``),
       capture unit testbenches.
   * - DR-48
     - The phase tag takes the sample marker through two flops in clk_obs.
       The ADC clock has a fixed but unknown phase against the reference,
       and where its edge falls within the sampling uncertainty of the
       marker, an arm can set the tag one observation sample apart from the
       arm before, so the pairing offset e differs by one between captures.
       With the marker at 1.75 VCO cycles after CLKOP the testbench's ADC
       clock puts its edge there, and ``make tb-sync`` (2.0 ns window, seed
       1) fails six capture cases on d6c77b3 and seven on the release commit
       b82b0b7 (marker at 1.625 VCO cycles), with e of 152 and 153 in one
       case.
     - medium
     - Open. A fix would sample the marker on both clk_obs edges and take
       the edge that lies away from it, as the transmit samplers tell the
       divider phase, or report the tag's edge in the capture header so the
       host can align. The host must meanwhile align each capture by its
       own correlation.
     - ``make tb-sync`` on d6c77b3 and b82b0b7 (``runs/sync/record.rst``); the normal
       run passes, because the simulation resolves every marker edge at
       once.
   * - DR-49
     - Full run 16 (release candidate d6c77b3) missed clk_core on seeds 1
       and 2 at 120.90 and 121.04 MHz, on the path from the right half's
       neighbour bus tag register into the select of antenna 4's combiner
       (4.3 to 4.5 ns of route and six LUT levels that decode the bank's
       one-hot from the neighbour indices under the tag). Seed 3 left 0.09 ns
       of setup on the DAC B rising-edge marker sampler, whose marker route
       was 1.09 ns, with the marker 1.75 VCO cycles after CLKOP.
     - medium
     - The combiner registers the one-hot of every bank and step from the
       quasi-static indices, so only the bank and step choice follows the
       tag. The marker is set 1.625 VCO cycles after CLKOP, which balances
       the DAC B samplers' setup and hold (at least 0.34 ns of setup on the
       routed delays of run 16).
     - Full run 17 (``runs/full/run17.rst``), combiner unit testbench, the
       swap cases of the top-level testbench.
   * - DR-50
     - After a mark fault or a CRC error that the host has cleared from
       FAULTS, a LINK_RESET sets FAULTS bit 2 or bit 0 again with no bad word
       sent. The link framer cleared its CRC and mark toggles in the link
       reset, and the core port and the mute stage took the cleared toggle
       for a new event after every odd number of them.
     - medium
     - The framer's word, CRC and mark toggles have no reset, as Section 4.2
       of the specification gives for the source of a handshake. The link
       supervisor then saw no word toggle through the link divider sequence
       and reset the link twice more after every LINK_RESET, so it now holds
       its quiet count until the sequence ends.
     - Top-level cases ``link_reset_faults`` and ``reset_access_link``,
       full run 18 (``runs/full/run18.rst``).
   * - DR-51
     - LATENCY read 171 core cycles, while a sample took 173.9 to 177.9
       cycles from the end of its frame-lane word at bb_frame_p to the first
       bit of its DAC word at DAC A's pins over the link phases. The budget
       counted the half-band delay as 7 input samples, where the odd output
       sample that carries x[n] leaves 7.5 input samples later, and left out
       the wait for the DAC load phase at a calibrated release point.
     - low
     - LATENCY reads 176, the middle of the four-cycle span, and
       specification Section 5.3 gives the span. The 2 us limit is met at
       1.45 us.
     - Top-level case ``latency_pins``, the LATENCY check at the end of
       every case, ``runs/latency/record.rst``.
   * - DR-52
     - The hold check first fixed 0.45 ns of skew on one clock and a
       fast-corner derate of 0.5, failed every seed of full run 14 at those
       figures, and was then run at 0.30 ns without a derate, a target eased
       after it failed.
     - high
     - The check is back at 0.45 ns and 0.5, with the hold time of each
       pin from the speed-8 data. No fix of the design was made: 25,000 of
       108,371 same-clock register inputs of every seed are below zero, by
       up to 0.43 ns, and hold is listed as not met.
     - Full runs 17 and 18 judged again (``runs/hold/record.rst``,
       Section 6.4).

2. Contradiction in the requirements
====================================

The requirements put the SDRAM and control on the bottom edge at 3.3 V.
CABGA381 bonds only bank 8 on that edge, 13 balls of which five serve the
configuration flash, against 56 SDRAM signals. The package data is the
external figure, so it stands, and the SDRAM uses banks 1 and 3. With bank 3
at 3.3 V, DAC B has the nine true LVDS pairs of bank 2, so its frame pair is
emulated (LVDS25E). The pin plan gives the arithmetic.
