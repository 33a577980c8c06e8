..
   ===========================================================================
   run10.rst -- first placement and route of the complete tile
   ===========================================================================

##################################################
Full Run 10: Complete Tile Placed and Routed
##################################################

1. Cause and change
===================

Runs 8 and 9 did not place the complete tile. In nextpnr's ECP5 model the
eight flip-flops of a logic tile must share their clock and LSR signal and
the two of a slice their clock enable. Packed by these groups, the netlist of
b7169ba needed at least 7,599 of the 10,455 logic tiles. The builds that the
static placer legalised needed 6,569 (run 7) and 7,048 tiles, those on which
it stalled 7,106 and 7,599. So flip-flops that the design does not need were
removed before this run, with no change of function or latency.

===================================================  ==========  ============
Change                                               Flip-flops  Commit
===================================================  ==========  ============
half-band history in distributed RAM (16 x 32, two   -4,104      319d877
copies, taps before a reset read as zero)
predistorter basis history written at step 17 and    -3,072      762e311,
read at step 32, tag and frame flags in 4-step                   b905450
holding registers
power results read from the core registers between   -1,573      c0bdb72,
two equal power counts, sums shifted in place                    bd43ae3
===================================================  ==========  ============

The netlist of 988aed6 holds 29,249 LUT4, 6,659 CCU2C, 471 TRELLIS_DPR16X4,
50,125 flip-flops, 177 EBR and 136 multipliers, and needs at least 6,490
tiles. Packing gives 47,811 of 83,640 logic cells. Every unit testbench, the
75 top-level cases and the short training check passed on that commit.

2. Run
======

The netlist was placed with the static placer and routed with router1 on
seeds 1 to 4 side by side (nextpnr-ecp5 0.11.1, floorplan regions, frozen
LPF), the command of ``flow/pnr.sh`` with those two options. Every seed
legalised and finished placement in about 12 minutes, with a wire length of
647,000 to 659,000 against about 520,000 in run 7. Routing then took far
longer than the 18 minutes of run 7. Seed 2 finished after 2,766 s of
routing. Seeds 1, 3 and 4 had 11,893, 3,481 and 11,183 arcs left after 4,040
to 4,350 s of routing when the machine's disk filled with the builds of
other jobs and every process stopped, so they have no figures. The lines
below are the end of seed 2 and seed 3.

.. code-block:: text

   seed 2  Info:     576919 |   172832     396222 |  430   474 |         0|     105.34    2766.06|
   seed 2  Info: Router1 time 2766.06s
   seed 3  Info:     643000 |   211807     423812 |  481   498 |      3481|       6.00

A trial of router2 on the static placement of run 7's netlist (seeds 1 and
3) was stopped after about 25 minutes with 5,619 to 6,481 wires overused
and rising again, where router1 had routed the same placement in 18
minutes. The flow therefore keeps router1.

3. Clocks of seed 2
===================

The figures of ``scripts/timing_check.py`` on seed 2 are given below. The
timing check ran its hold analysis (no hold violation, min arrivals on
110,972 endpoints), which cannot flag a path of this design
(``runs/hold/record.rst``).

==================  ===========  ========  ======
Clock               Target MHz   Seed 2    Result
==================  ===========  ========  ======
clk_core            122.88       119.93    miss
clk_bus             125.00       119.05    miss
clk_link            122.88       125.28    meet
clk_dacb            122.88       142.37    meet
clk_obs             61.44        201.82    meet
ref_clk_p           30.72        198.33    meet
==================  ===========  ========  ======

The clk_core path runs from the elastic buffer's output valid at the lower
centre, which also feeds the eight interpolators, to the mute control at the
left, with 6.2 ns of route.

.. code-block:: text

   clk-to-q  0.40  0.40 Source u_elastic_buffer.out_valid_TRELLIS_FF_Q.Q
   routing   3.64  4.04 Net buffer_valid (45,86) -> (43,15)
   routing   2.59  8.05 Net u_mute_control.resume_pending_TRELLIS_FF_Q_LSR (40,15) -> (12,37)
   setup     0.29  8.34 Source u_mute_control.resume_pending_TRELLIS_FF_Q.LSR

The clk_bus path runs through six LUTs of the capture writer's pop decision
into the reset of its 160-bit group register, with 6.4 ns of route between
(64,25), (74,15), (72,17) and (65,38). The writer alone reached 182 MHz.

The timing check also failed because the reference clock, which now clocks
the reference activity toggle, was still listed as a clock without paths.

4. Crossings
============

The seed summary found the sample marker 6.45 to 6.93 ns from the core PLL
at its four samplers against the 2.03 ns of its row. The marker is a PLL
clock output, so nextpnr does not time it, and the placer put the samplers
beside DAC B at the upper right, while the core PLL is at the upper left
(X1/Y4). It also found registers of the reference monitor, the core clock
monitor, the divider sequence and the observation handshakes that no row of
the summary's table held, though the specification lists most of them. No
other crossing exceeded its bound. The worst of the power results into the
register port is 5.48 ns against 8.0 ns.

5. Fixes for the next run
=========================

The changes below were made for run 11.

===============================================================  ============
Change                                                           Commit
===============================================================  ============
the mute control takes its own copy of the release flags from    7ef0aba
the elastic buffer
capture writer end-of-capture conditions registered a cycle      21c038b
ahead, group register rotated without a reset, one-hot state
both stages of both marker synchronizers held beside the core    4006543
PLL by the floorplan
every crossing of this run held by a row of the seed summary,    85913c7
the capture and protection rows no longer pending
the reference clock timed like the other clocks                  8863e12
a seed is stopped after 150 minutes instead of 100               162b7c8
===============================================================  ============

6. Not checked
==============

Only seed 2 finished, so the seed rule is not shown by this run, and no
bitstream was packed from it. The placement picture ``run10-placement.png``
is seed 2 (antennas 0 to 3 blue, 4 to 7 orange, link green, neighbour bus
magenta, control lavender, capture and SDRAM cyan, power monitors and PA
protection red).
