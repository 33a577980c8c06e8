..
   ===========================================================================
   run11.rst -- complete tile on eight seeds
   ===========================================================================

##################################################
Full Run 11: Complete Tile on Eight Seeds
##################################################

1. Run
======

The RTL of commit 162b7c8 (run 10's RTL with the fixes of its Section 5)
was synthesized and placed and routed with ``flow/pnr.sh`` (static placer,
router1, floorplan regions with the marker samplers beside the core PLL,
frozen LPF, nextpnr-ecp5 0.11.1) on seeds 1 to 4 side by side, and on seeds
5 to 8 started ten minutes later on the same netlist, so that the spread of
the seeds could be seen. Synthesis gives 29,295 LUT4, 6,659 CCU2C, 471
TRELLIS_DPR16X4, 50,180 flip-flops, 177 EBR and 136 multipliers, and
packing 47,857 of 83,640 logic cells and 50,035 flip-flops. Every seed
legalised and placed in about 12 minutes. Seeds 1, 3, 4 and 8 finished
routing in 3,556 to 4,652 s, with up to twelve other jobs on the machine.
Seeds 2, 5 and 7 were still routing when the flow's 150-minute limit
stopped them, with 5,410, 17,128 and 4,815 arcs left and about 5 to 15 arcs
routed a second. The route of seed 6 stalled as one seed did in each of
runs 3 to 7: it reached 144 arcs left after 5,900 s and then took 370 to
1,000 s for each batch of 1,000 iterations, and the limit stopped it with
99 arcs left. The last lines of seeds 2 and 6 are given below.

.. code-block:: text

   seed 2  Info:     866000 |   326828     532053 |  493   498 |      5410|      36.98    8184.53|
   seed 6  Info:     788000 |   284449     495696 |  541   459 |        99|    1002.30    7275.49|

2. Clocks
=========

The figures of ``scripts/timing_check.py`` on every seed are given below.
No seed meets every clock. No hold violation was found on any finished
seed, and the hold analysis ran on about 111,000 endpoints of each.

========  ========  ========  ========  ========  ========  =========  ==========
Seed      clk_core  clk_bus   clk_link  clk_dacb  clk_obs   ref_clk_p  Route (s)
========  ========  ========  ========  ========  ========  =========  ==========
target    122.88    125.00    122.88    122.88    61.44     30.72
1         111.10    119.89    159.29    166.75    223.66    290.11     4,652
2         stopped
3         108.46    121.60    165.26    176.40    216.97    258.67     4,538
4         114.88    123.64    158.33    175.19    219.06    270.71     3,556
5         stopped
6         stopped
7         stopped
8         136.56    114.48    175.32    150.60    226.81    286.04     3,596
========  ========  ========  ========  ========  ========  =========  ==========

clk_bus misses on every finished seed on one path: the read address of the
QSPI port through the 24-bit compare of the capture control's register
decode, which yosys shares with the other bus units, into its read data,
eight LUT levels with 6.2 to 6.7 ns of route (seed 8 shown).

.. code-block:: text

   clk-to-q  0.40  0.40 Source u_qspi_slave.read_address_TRELLIS_FF_Q_17.Q
   routing   0.80  2.04 Net u_capture_readback.window_hit_LUT4_Z_D_LUT4_Z_D[2] (65,35) -> (66,36)
   routing   1.23  5.86 Net u_protection_registers.read_mine_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z[3] (60,35) -> (60,23)
   setup     0.00  8.73 Source u_capture_control.read_data_TRELLIS_FF_Q_7.DI
   Info: 2.02 ns logic, 6.72 ns routing

clk_core meets only on seed 8, and its worst path differs on every seed:
the elastic buffer's release slot logic from the output grid phase on seed
4 (4 LUTs, 7.59 ns of route from (60,16) to (4,20)), the capture core's
record strobe into the write enable of the pre-trigger buffer's data
register on seed 1 (8.07 ns of route from (21,41) to (45,66)), and the mute
control's own reset term on seed 3, whose logic was placed at (48,24) and
its registers at (12,75).

.. code-block:: text

   seed 3
   clk-to-q  0.40  0.40 Source u_mute_control.resume_pending_TRELLIS_FF_Q.Q
   routing   3.96  4.35 Net u_mute_control.resume_pending (12,75) -> (48,24)
   routing   4.06  8.93 Net u_mute_control.resume_pending_TRELLIS_FF_Q_LSR (48,24) -> (12,75)
   setup     0.29  9.22 Source u_mute_control.resume_pending_TRELLIS_FF_Q.LSR

The worst paths are short in logic and long in route: units of the control
and capture side are pressed into the gaps between the two antenna halves
of the floorplan and spread over half the die.

3. Crossings
============

The seed summary (``scripts/pnr_summary.py``) found every crossing within
its bound on every finished seed. The four marker samplers, now held beside
the core PLL, are reached in 1.04 to 1.60 ns against 2.03 ns (6.45 to 6.93
ns in run 10). The largest arrivals are 8.69 ns for the static shadow
registers (bound 24.4 ns) and 6.95 ns among the rows bounded at 8.0 ns, on
the power results into the register port. One register was not
held by any row: the second stage of the capture control's core reset
synchronizer, set asynchronously by core_rst, which yosys names after the
observation reset logic that it feeds. The reset row now holds it.

4. Changes after this run
=========================

The capture control now decodes the read address a cycle before it loads
its read data (13e8151). The register bus takes the unit data three cycles
after the request and holds the address until then, so the port's timing
is unchanged, and the unit and capture testbenches pass. It was not placed
and routed before this record. No change was made for the clk_core paths,
since each needs a cycle in a path whose timing the specification fixes
(the mute, the capture alignment, the release slot), and no such change
was made and tested before this record.

5. Outcome
==========

The seed rule is not met: no seed meets every clock, and four of the eight
seeds did not finish routing within 150 minutes. The four that finished
have every crossing within its bound, no hold violation and the marker
within its margin. The placement picture
``run11-placement.png`` is seed 8, the seed that meets clk_core. The
configuration of seed 8 packs with ``ecppack --compress`` in 4.0 s into a
1,647,662-byte bitstream, which cannot be used on the board while clk_bus
misses.
