..
   ===========================================================================
   tx_datapath.rst -- out-of-context timing of the transmit datapath
   ===========================================================================

#######################################
Transmit Datapath, Out-of-Context Run
#######################################

1. Result
=========

The whole transmit datapath (module ``tx_datapath``: eight half-band
interpolators, the neighbour bus, eight combiners and eight predistorters)
was placed and routed alone with ``flow/ooc.sh tx_datapath 164 OUTDIR SEED``
on ``rtl/common/dpd_pkg.sv`` and every file of ``rtl/datapath``, at commit
5799f7c, on seeds 1 and 2 side by side. Each run took about 33 minutes. The
core clock (``clk``) misses the 164 MHz target on both seeds. The figures
are given below.

====  ==============  ==================  ============  ==========
Seed  clk Fmax (MHz)  tbl_clk Fmax (MHz)  LUT4 (COMB)   Flip-flops
====  ==============  ==================  ============  ==========
1     135.63 (miss)   158.76 (miss)       37,202        39,663
2     133.07 (miss)   159.74 (miss)       37,202        39,663
====  ==============  ==================  ============  ==========

The unit uses 128 of 156 MULT18X18D and 128 of 208 DP16KD. Its LATENCY is
70 core cycles (half-band 14, neighbour bus 2, combiner 14, predistorter
40). The table port clock is clk_bus at 125 MHz in the design, so its miss
of the 164 MHz target does not apply there.

2. Critical paths
=================

Both worst clk paths lie inside a predistorter, between blocks that the
placer put far apart. On seed 1 the envelope gain multiplier drives the
shift logic 37 rows away, and on seed 2 an unregistered table read crosses
65 columns.

.. code-block:: text

   seed 1
   clk-to-q  0.58  0.58 Source antenna[4].u_predistorter.u_scale.u_dsp.P21
   routing   3.21  3.79 Net antenna[4].u_predistorter.scaled[21] (62,34) -> (60,71)
   setup     0.00  7.37 Source antenna[4].u_predistorter.shifted_TRELLIS_FF_Q_19.DI
   ERROR: Max frequency for clock     'clk': 135.63 MHz (FAIL at 164.00 MHz)

   seed 2
   clk-to-q  4.26  4.26 Source antenna[5].u_predistorter.mac[1].term[3].u_table.part_i.0.0.DOB13
   routing   3.25  7.51 Net antenna[5].u_predistorter.read_data[268] (10,22) -> (75,27)
   ERROR: Max frequency for clock     'clk': 133.07 MHz (FAIL at 164.00 MHz)

The half-band interpolators, neighbour bus and combiners were timed in the
same context with the predistorter replaced by a 40-cycle delay line that
uses no DSP or EBR. They meet the target on both seeds (184.60 and
170.62 MHz), and their worst path is the neighbour selection of a combiner
(5.42 ns on seed 1, 5.86 ns on seed 2).

3. Cause and fix
================

The first run of the whole datapath, at commit 437aed2 with the first
predistorter and with fabric registers around every multiplier, reached
only 103.34 and 107.62 MHz. The 128 multipliers fill 82 % of the DSP sites,
so many were placed far from their operand and product registers, and a
path through a combinational MULT18X18D took 6 ns of routing.

.. code-block:: text

   routing   3.64  4.03 Net antenna[5].u_predistorter.conjugate[0].u_mult.a_q[14] (30,57) -> (105,58)
   logic     3.07  7.10 Source antenna[5].u_predistorter.conjugate[0].u_mult.b_q_MULT18X18D_B9.P2
   routing   2.58  9.68 Net antenna[5].u_predistorter.conjugate[0].u_mult.b_q_MULT18X18D_B9_P9[2] (105,58) -> (64,59)

Every multiplier of the datapath now registers its operands and product
inside the DSP block, so a long hop to or from a DSP no longer adds to the
3.07 ns of the array. Two more faults were found in the run with the delay
line and in a synthesis of the neighbour bus alone. Synthesis had merged the
eight identical half-band sequencers into one whose coefficient register
drove sixteen multipliers, and the two die-half copies of the neighbour bus
into one (518 instead of 777 flip-flops). The keep attribute now sits on
those processes. The runs are compared below.

==================================  ===================  ====  ==============
Version                             Predistorter         Seed  clk Fmax (MHz)
==================================  ===================  ====  ==============
fabric multiplier registers         delay line           1     158.13 (miss)
same, copies kept (fa6543f)         delay line           1     165.56
same, copies kept (fa6543f)         delay line           2     168.75
registers in the DSP (7b21fe3)      delay line           1     184.60
registers in the DSP (7b21fe3)      delay line           2     170.62
fabric multiplier registers         first RTL (437aed2)  1     103.34 (miss)
fabric multiplier registers         first RTL (437aed2)  2     107.62 (miss)
registers in the DSP (5799f7c)      current RTL          1     135.63 (miss)
registers in the DSP (5799f7c)      current RTL          2     133.07 (miss)
==================================  ===================  ====  ==============

The first row is of the version before fa6543f, the same as e708b21 in
its multipliers.

The remaining miss is inside the predistorter. One more run of seed 1, with
nextpnr started by hand on the same netlist and the floorplan script of the
full-device flow (``--pre-place flow/floorplan.py``), reached 154.87 MHz.
Its worst path is the coupling-envelope address crossing 35 rows to a table
in another EBR row. A register after each table read and after the envelope
gain multiplier, and one on the address path between EBR rows, are the
changes that these paths call for.

4. Not checked
==============

The delay-line runs show the interpolators and combiners without the
predistorter's DSP and EBR use, so they do not prove that those units meet
the target beside it. The datapath has not been run with NEIGHBOURS = 4
through placement, only through synthesis (136 MULT18X18D). The log of the
out-of-context flow gives no hold figures, so hold was not checked.

5. Predistorter re-timed, 2026-12-20
====================================

The predistorter was given a register at each end of every hop between its
EBR, DSP and fabric logic (LATENCY 40 to 44, datapath 74), and the datapath
was run again with the same command on seeds 1 and 2 side by side, and on
seed 1 with ``--pre-place flow/floorplan.py`` (nextpnr started by hand on
a netlist synthesized the same way). Three versions were run, each after
reading the worst paths of the one before. The figures are given below.

==========================================  ====  ==============  ==================
Version                                     Seed  clk Fmax (MHz)  tbl_clk Fmax (MHz)
==========================================  ====  ==============  ==================
before, no floorplan (5799f7c)              1     135.63 (miss)   158.76 (miss)
before, no floorplan (5799f7c)              2     133.07 (miss)   159.74 (miss)
before, floorplan (5799f7c)                 1     154.87 (miss)   not recorded
row-hop registers (3b61447)                 1     138.06 (miss)   156.86 (miss)
row-hop registers (3b61447)                 2     150.74 (miss)   155.79 (miss)
row-hop registers, floorplan (3b61447)      1     not routed      not routed
saturation beside the shift (b9a1587)       1     114.57 (miss)   157.13 (miss)
saturation beside the shift (b9a1587)       2     140.11 (miss)   156.40 (miss)
same, floorplan (b9a1587)                   1     167.20          156.62 (miss)
local step and tag lines (97344b8)          1     173.82          157.13 (miss)
same, floorplan (97344b8)                   1     169.58          157.13 (miss)
==========================================  ====  ==============  ==================

The first changes cost about 2,100 flip-flops over the eight antennas
(39,663 to 41,749) and no DSP or EBR. The unit uses 128 of 156 MULT18X18D
and 128 of 208 DP16KD as before.

5.1 Critical paths
------------------

With the registers on the row hops, none of the three paths named in
Section 3 is the worst path of any run. On seed 2 the worst path became the
address saturation, four LUT levels from ``shifted`` into an address
register 44 columns away (6.63 ns). The saturation flag is now formed beside the shift from a
registered mask of the bits at and above 8 + S, so that a single LUT
precedes the address registers. The run of that version moved the worst
path of seed 2 to the step line, whose strobe drove the shift select 80
columns away. The floorplanned run of the same version meets the target
(167.20 MHz), and its worst path is the same step strobe, 2.45 ns of route
across 23 columns (5.98 ns in all).

.. code-block:: text

   clk-to-q  0.40  0.40 Source antenna[4].u_predistorter.step_TRELLIS_FF_Q_25.Q
   routing   3.56  3.95 Net antenna[4].u_predistorter.shift_pick_..._D[0] (16,12) -> (96,11)
   logic     0.18  4.13 Source antenna[4].u_predistorter.shift_pick_..._LUT4_Z_1.F
   ...
   setup     0.29  7.14 Source antenna[4].u_predistorter.overflow_mask_TRELLIS_FF_Q_32.LSR

Beside the other antennas one predistorter spreads over most of the die
width, because its 16 EBR and 11 DSP blocks go wherever sites are free. The
envelope stage and each MAC now keep their own copies of the step and tag
lines (keep attribute), so a strobe crosses the unit only between two
registers.

On seed 1 the worst path of both versions is in a half-band interpolator,
whose coefficient sequencer drives the clock enable of its front registers
across the die (8.73 ns at b9a1587, 7.24 ns at 3b61447).

.. code-block:: text

   clk-to-q  0.40  0.40 Source interpolator[2].u_halfband.pair_TRELLIS_FF_Q_2.Q
   routing   0.58  0.97 Net interpolator[2].u_halfband.pair[2] (11,35) -> (11,33)
   logic     0.18  1.15 Source interpolator[2].u_halfband.coeff_..._LUT4_Z.F
   routing   0.47  1.62 Net interpolator[2].u_halfband.coeff_..._D[1] (11,33) -> (11,33)
   logic     0.18  1.80 Source interpolator[2].u_halfband.coeff_..._LUT4_D.F
   routing   3.41  5.20 Net interpolator[2].u_halfband.coeff_..._Z[2] (11,33) -> (80,40)
   logic     0.18  5.38 Source interpolator[2].u_halfband.reading_LUT4_C.F
   routing   3.34  8.73 Net interpolator[2].u_halfband.reading_LUT4_C_Z (80,40) -> (111,74)
   setup     0.00  8.73 Source interpolator[2].u_halfband.front_TRELLIS_FF_Q_231.CE

This path lies outside the predistorter and was not changed here. A
registered clock enable per group of front registers would cut it.

With the local lines (97344b8) seed 1 meets the target (173.82 MHz). Its
worst path is in a combiner, from the bank tag of the neighbour bus through
the neighbour selection (5.75 ns), and no predistorter path is the worst.

.. code-block:: text

   clk-to-q  0.40  0.40 Source u_neighbour_bus.half[1].tag_q_TRELLIS_FF_Q.Q
   routing   1.25  1.64 Net bus_tag[1] (26,48) -> (37,45)
   logic     0.18  1.82 Source antenna[4].u_combiner.select_bank_..._LUT4_Z.F
   ...
   routing   0.96  5.75 Net antenna[4].u_combiner.chosen[22] (39,41) -> (52,41)
   setup     0.00  5.75 Source antenna[4].u_combiner.neighbour[2].taken_TRELLIS_FF_Q_22.M

The floorplanned run of the same version also meets the target
(169.58 MHz), with the same kind of worst path in the combiner of antenna 6
(5.90 ns). The flip-flop count is 42,085 at this version (2,422 above
5799f7c).

5.2 Failed and unchecked
------------------------

The floorplanned run of 3b61447 did not finish routing. After 226,000
router iterations (about 460 s) 19 wires were still overused, and 2,000
more iterations over about 2,000 s left 26, so the run was stopped after
53 minutes. The same script routed the floorplanned run of b9a1587 in
477 s, and that of 97344b8 in 422 s. The run of 97344b8 on seed 2 was
still routing after 42 minutes (78 wires overused) when this record was
written, so that version has a figure on seed 1 only, with and without the
floorplan.

Only the worst path of each clock is printed by nextpnr, so the slack
histogram is the only view of the other endpoints. At 3b61447 on seed 1
more than 200 endpoints had a slack below -0.49 ns. Hold was not checked, as
before.

6. Rerun at the released RTL
============================

The datapath was placed and routed alone again at commit e6f2970 (the RTL
of full run 7) with the same command on seed 1, without the floorplan.
Since 97344b8 every antenna takes its own registered copy of the core
reset and of the table port. The run missed the target on both clocks, as
the table below gives, so the figure of Section 5 no longer holds for this
RTL.

==========================  ====  ==============  ==================
Version                     Seed  clk Fmax (MHz)  tbl_clk Fmax (MHz)
==========================  ====  ==============  ==================
local lines (97344b8)       1     173.82          157.13 (miss)
released RTL (e6f2970)      1     149.75 (miss)   150.20 (miss)
==========================  ====  ==============  ==================

The unit uses 23,146 LUT4, 42,510 flip-flops, 128 DP16KD and 128
MULT18X18D. The worst clk path is again the bank tag of the neighbour bus
into the neighbour selection of a combiner (6.68 ns, 5.56 ns of it
routing), the path that is also the worst clk_core path of seed 1 in full
run 7 (6.99 ns). A registered copy of the tag in each combiner, with the
selection moved one cycle earlier, is the fix; it was not made. The run
was made once, on a machine shared with other jobs, so how much of the
change since 97344b8 comes from placement and how much from the reset
and port copies was not separated. The floorplanned run and seed 2 were
not made.

7. Early bank tag and local enables
===================================

The worst path of Section 6 runs from the tag register of the neighbour
bus through the bank choice into the 8:1 neighbour selection of a
combiner. The selection needs the tag in the cycle in which the sample
arrives, so a plain register on the tag would have cost a cycle of
latency. Instead each half of the bus now loads the tag straight from the
interpolators, one cycle ahead of the samples, and every combiner
registers the one-hot select of the sample's bank before the step that
uses it and keeps its own copy of the tag for the weights and flags. The
tag still changes only with a new sample, so the bank used by every
sample is unchanged, and no unit changes its LATENCY (half-band 14, bus 2,
combiner 14, predistorter 44, total 171 core cycles to the pins).

The datapath was placed and routed alone with the command of Section 1 on
seeds 1 to 3 side by side, without the floorplan, on a machine shared with
about 30 other jobs, so each run took 45 to 95 minutes. After each round
the worst paths were read and changed as given below. The last two
changes came after the last round and have not been placed.

===========  =========================================================
Commit       Change
===========  =========================================================
bf7289f      early bus tag, registered neighbour select, local tag copy
5334ce3      each half-band history word takes a registered copy of
             its rotate enable
2734cd6      the gain select of the envelope multiplier takes its own
             copies of step 20 and tags 20 and 21
22485d6      each MAC clears its step line from its own reset copy
===========  =========================================================

The figures of every run are given below.

=======================  ====  ==============  ==================  =================================
Version                  Seed  clk Fmax (MHz)  tbl_clk Fmax (MHz)  Worst clk path
=======================  ====  ==============  ==================  =================================
released RTL (e6f2970)   1     149.75 (miss)   150.20 (miss)       bus tag into neighbour selection
early tag (bf7289f)      1     140.21 (miss)   152.23 (miss)       envelope step to gain multiplier
early tag (bf7289f)      2     102.99 (miss)   128.29 (miss)       half-band rotate enable
early tag (bf7289f)      3     128.02 (miss)   155.23 (miss)       half-band rotate enable
rotate copies (5334ce3)  1     117.88 (miss)   120.25 (miss)       half-band history word to pre-add
rotate copies (5334ce3)  2     not routed      not routed          route stalled, 275 arcs left
rotate copies (5334ce3)  3     125.42 (miss)   136.22 (miss)       antenna reset copy to a MAC
=======================  ====  ==============  ==================  =================================

7.1 Critical paths
------------------

With the early tag no combiner path is the worst path of any run. In the
first round the half-band interpolators became the worst paths on seeds 2
and 3. Without the floorplan the front registers of one interpolator are
spread over the die, and the rotate enable, decoded from the pair counter,
reached them through two long routes (9.71 ns on seed 2).

.. code-block:: text

   clk-to-q  0.40  0.40 Source interpolator[2].u_halfband.pair_TRELLIS_FF_Q_1.Q
   routing   3.85  5.23 Net interpolator[2].u_halfband.reading_LUT4_C_D[2] (17,3) -> (55,47)
   routing   4.30  9.71 Net interpolator[2].u_halfband.reading_LUT4_C_Z (55,47) -> (116,12)
   setup     0.00  9.71 Source interpolator[2].u_halfband.front_TRELLIS_FF_Q_184.CE

The enable is now registered from the next state of the sequencer, once
for every history word, so it equals reading && pair != 7 in every cycle
and drives only the 32 registers of its word. On seed 1 of the first round
the worst path ran from the envelope step line of a predistorter to the
gain multiplier input, 5.85 ns of route from (108,25) to (4,59), and that
select now has its own copies beside the multiplier.

In the second round no rotate enable is on a worst path. On seed 3 the
worst path is the reset copy of antenna 7, routed 7.29 ns to the step line
of a MAC on the far side of the die. Each MAC now clears its step line from
its own copy of the reset (22485d6). The copy lags by one cycle, so the
line advances once more as a reset begins, while no output is valid, and
the predistorter unit testbench, which resets in mid-stream, still
matches the model.

.. code-block:: text

   clk-to-q  0.40  0.40 Source antenna[7].u_combiner.rst_TRELLIS_FF_Q.Q
   routing   7.29  7.69 Net antenna_rst[7] (99,77) -> (6,4)
   setup     0.29  7.97 Source antenna[7].u_predistorter.mac[1].mac_step_TRELLIS_FF_Q_5.LSR

On seed 1 the worst path is a plain route of 7.01 ns from a history word
of interpolator 2 at (121,8) to its pre-adder at (39,78). No register can
go on that path without a cycle of latency. Only a placement that keeps
one interpolator together, as the floorplan of the full-device flow does,
removes it.

.. code-block:: text

   clk-to-q  0.40  0.40 Source interpolator[2].u_halfband.front_TRELLIS_FF_Q_228.Q
   routing   7.01  7.40 Net interpolator[2].u_halfband.front[4] (121,8) -> (39,78)
   setup     0.00  8.48 Source interpolator[2].u_halfband.sum_q_TRELLIS_FF_Q_16.DI

7.2 Failed and unchecked
------------------------

The target is missed on every seed, so known issue 11 stays open. The three
seeds of one RTL spread from 102.99 to 140.21 MHz, more than any change
moved a figure, so the runs show which paths are worst but no gain in
Fmax over e6f2970. What they do show is that the bus tag path is on no
worst path of any run. The last two changes (2734cd6 and 22485d6) were not
placed, no run was made with the floorplan, and hold was not checked.
tbl_clk, which is clk_bus at 125 MHz in the design, also misses on every
run (120.25 to 155.23 MHz), on the table port copies and the bank copy
through a block RAM. The route of seed 1 in the second round slowed down
to 290 s per 1,000 arcs at the end but finished.
The route of seed 2 stalled with 275 arcs left (453 s for the last batch
of 1,000) and was stopped after 32 minutes of routing, so that seed has no
figure (``runs/full/router_stall.rst``).

The testbench results of the final RTL (22485d6) are given below.

=======================  ==================================  =============================================
Test                     Command                             Result
=======================  ==================================  =============================================
top-level testbench      tb/top/run.sh BUILD/tb4             51 of 52 cases pass, core_clock_stop known
pin latency, every case  same                                115.54 cycles on all eight antennas, spread 0
LATENCY register         same                                171 core cycles
unit testbenches         tb/unit/run_all.sh BUILD/unit_all4  all 10 pass
=======================  ==================================  =============================================

8. Flip-flop cuts, with and without the floorplan
=================================================

The datapath of commit 988aed6, with the half-band history in distributed
RAM and the predistorter's basis history retimed (35,149 LUT4 and 35,573
flip-flops after packing, against about 44,000 flip-flops before), was
placed and routed alone with ``flow/ooc.sh tx_datapath 164 OUTDIR 1`` on
``rtl/common/dpd_pkg.sv`` and every file of ``rtl/datapath``. More runs
were started by hand on the same netlist, seed 2 with the same command and
seeds 1 to 3 with the die-half regions of the full-device flow
(``--pre-place`` with the antenna part of ``flow/floorplan.py`` at
4006543~1, since the later marker regions need cells that the datapath
alone does not have). The figures are given below.

=============  ====  ==============  ==================
Floorplan      Seed  clk Fmax (MHz)  tbl_clk Fmax (MHz)
=============  ====  ==============  ==================
none           1     157.26 (miss)   156.20 (miss)
none           2     not finished    not finished
die halves     1     178.22          156.01 (miss)
die halves     2     175.22          155.88 (miss)
die halves     3     181.00          155.50 (miss)
=============  ====  ==============  ==================

With the die-half regions, which is how the full device places the
datapath, every seed meets the 164 MHz target, with worst paths of 5.5 to
5.7 ns in the envelope shift of a predistorter and the neighbour selection
of a combiner. Without the regions seed 1 still misses, on the envelope
step of antenna 0 into the overflow mask (5.14 ns of route). Seed 2
without regions had not finished routing when this record was written.

.. code-block:: text

   die halves, seed 3
   clk-to-q  0.40  0.40 Source antenna[5].u_predistorter.envelope_step_TRELLIS_FF_Q_3.Q
   setup     0.29  5.53 Source antenna[5].u_predistorter.overflow_mask_TRELLIS_FF_Q_5.LSR
   Info: 1.22 ns logic, 4.30 ns routing

tbl_clk, which is clk_bus at 125 MHz in the design, misses the 164 MHz
target on every run (155.50 to 156.20 MHz), on the table port copies, as
in Section 7. Hold was not checked.
