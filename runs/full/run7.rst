..
   ===========================================================================
   run7.rst -- full-device run of the released RTL
   ===========================================================================

###############################################
Full Run 7: Margin on clk_bus
###############################################

1. Run
======

The RTL of commit e6f2970 was synthesized and placed and routed on seeds 1
to 4 side by side with the settings of runs 4 to 6 (nextpnr-ecp5 0.11.1,
--placer static, router1, floorplan regions, frozen LPF). Since run 6 the
register bus decodes the address of a write in the first cycle of the
request and takes the write in the second, and every antenna registers its
own copy of the table port. Synthesis gives 26,743 LUT4 (42,977 COMB sites
after packing), 51,139 flip-flops, 137 of 208 EBR and 128 of 156
multipliers, with 146 I/O sites and 3 of 4 PLLs. The configuration of seed
1 packs with ``ecppack --compress`` in 2.9 s into a 1,474,517-byte
bitstream. The runs used the nextpnr command of the released
``flow/pnr.sh`` without its 100-minute limit, and ``scripts/timing_check.py``
and ``scripts/pnr_summary.py`` were run on the seeds afterwards.

Seeds 2, 4 and 1 finished after 31, 33 and 36 minutes, with up to twelve
other jobs on the machine. The route of seed 3 stalled with 187 arcs left
(the last 1,000 iterations took 304 s) and was stopped after 54 minutes, so
seed 3 has no figures.

2. Clocks
=========

The figures after routing are given below. Seeds 1 and 2 meet every clock
and pass the timing check, so the committed seed and one other meet
(``scripts/pnr_summary.py``).

==================  ===========  ========  ========  ========
Clock               Target MHz   Seed 1    Seed 2    Seed 4
==================  ===========  ========  ========  ========
clk_core            122.88       143.14    137.99    111.96
clk_link            122.88       170.97    177.53    169.89
clk_dacb            122.88       183.72    186.92    189.39
clk_obs             61.44        768.64    839.63    550.66
clk_bus             125.00       145.54    139.80    135.30
==================  ===========  ========  ========  ========

clk_bus now meets with 8 to 16 % margin on every finished seed. Its worst
path on seed 1 is the bank copy inside one table, from the port B output
of a block RAM through the copy multiplexer back to its input (6.87 ns,
4.26 ns of it the block RAM's clock-to-output), and on seed 2 the read
decode of the global registers (7.15 ns).

Seed 4 misses clk_core. Its worst path runs from the output grid phase in
``sample_grid`` to the load enable of the DAC A lane registers at the
lower left, with 8.36 ns of routing, the path that was also the worst
clk_core path of run 4 (7.50 ns). A registered copy of the grid phase
beside each DAC link is the fix; it was not made here.

.. code-block:: text

   seed 4, clk_core
   clk-to-q  0.40  0.40 Source u_sample_grid.grid_phase_TRELLIS_FF_Q_1.Q
   routing   2.98  3.38 Net grid_phase[1] (33,45) -> (54,83)
   logic     0.18  3.56 Source u_tx_output.lanes.after_load_LUT4_Z.F
   routing   5.37  8.93 Net u_tx_output.lanes.after_load (54,83) -> (3,17)
   setup     0.00  8.93 Source u_tx_output.lanes.delayed_a_TRELLIS_FF_Q_121.CE

3. Crossings and hold
=====================

The worst routed path of every crossing is within its bound on every
finished seed. The largest are clk_bus to clk_core 7.24 ns (the static
shadow read, bound 24.4 ns, and below the 8.0 ns of the handshake paths),
clk_core to clk_bus 3.89 ns and clk_core to clk_dacb 3.81 ns. The timing
check of seed 1 found no hold violation and min arrivals on 108,318
endpoints, so the hold analysis ran, but it cannot flag a path of this
design (``runs/hold/record.rst``).

4. Outcome
==========

The committed seed 1 and seed 2 meet every clock with no allow-fail option,
which is the release condition on timing. Seed 4 misses clk_core by 9 %, and
the route of seed 3 stalled as one seed did in each of runs 3 to 5. The
picture ``run7-placement.png`` is seed 1.