..
   ===========================================================================
   run5.rst -- full-device run with per-antenna correction writes
   ===========================================================================

###############################################
Full Run 5: Per-Antenna Correction Writes
###############################################

1. Run
======

The RTL of commit a920808 was synthesized and placed and routed on seeds 1
to 4 side by side with the settings of run 4. Since run 4 every correction
write is registered at the port and again in each antenna, which decodes
its own field enables, and the swap sequencer keeps one flag for port B
writes. Synthesis gives 50,703 flip-flops, 137 DP16KD and 128 MULT18X18D,
and nextpnr packs 42,986 COMB sites.

Seeds 2, 3 and 1 finished after about 27, 36 and 38 minutes. The route of
seed 4 stalled with 80 arcs left (1,000 iterations took 392 s) and was
stopped after 50 minutes.

2. Clocks
=========

The figures after routing are given below. Seed 2 meets every clock and
passes the timing check (``scripts/timing_check.py``), the first seed of
the whole design to do so.

==================  ===========  ========  ========  ========
Clock               Target MHz   Seed 1    Seed 2    Seed 3
==================  ===========  ========  ========  ========
clk_core            122.88       131.27    130.26    131.60
clk_link            122.88       187.37    169.43    186.36
clk_dacb            122.88       200.88    188.93    184.74
clk_obs             61.44        727.80    518.40    768.64
clk_bus             125.00       122.77    132.05    125.11
==================  ===========  ========  ========  ========

The worst clk_bus path of seeds 1 and 3 is the bus reset, routed from the
port across the die into the field-enable decode of one antenna, and then
on to the enable registers (8.15 ns on seed 1, 7.39 ns of it routing).

.. code-block:: text

   seed 1, clk_bus
   clk-to-q  0.40  0.40 Source bus_rst_TRELLIS_FF_Q.Q
   routing   4.34  4.74 Net bus_rst (68,5) -> (16,45)
   logic     0.18  4.92 Source u_correction_file.antenna_write[3].local_store_LUT4_C_1.F
   routing   2.93  7.85 Net u_correction_file.weight_i_enable_..._C[3] (16,45) -> (36,80)
   setup     0.00  8.15 Source u_correction_file.envelope_enable_TRELLIS_FF_Q_27.DI

On seed 2 the worst clk_bus path (7.57 ns) is the write decode of the
register bus into the FAULTS clear, nine LUT levels within a few tiles.

3. Crossings and hold
=====================

``scripts/pnr_summary.py`` gives the worst routed path of every crossing,
each below its bound on every finished seed. The largest figures are
clk_bus to clk_core 6.87 ns (bound 24.4 ns, and below the 8.0 ns of the
handshake paths), clk_core to clk_dacb 5.00 ns and clk_core to clk_bus
5.05 ns (bounds 8.1 and 8.0 ns). The timing check found no hold violation
and min arrivals on 107,882 endpoints of seed 2, which shows that the hold
analysis ran. It cannot flag a path of this design (``runs/hold/record.rst``).

4. Outcome and fix
==================

Seed 2 meets every clock and seed 3 meets clk_bus by 0.11 MHz, but the
committed seed 1 misses clk_bus by 1.8 %. The bus reset no longer reaches
the write stages in the antennas (commit 19bce61). A write accepted just
before a bus reset still lands, and the copy that follows every bus reset
overwrites the shadow bank. The picture ``run5-placement.png`` is seed 2.
