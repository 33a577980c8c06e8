..
   ===========================================================================
   run6.rst -- full-device run that meets every clock
   ===========================================================================

###############################################
Full Run 6: Every Clock Met on Three Seeds
###############################################

1. Run
======

The RTL of commit 19bce61 was synthesized and placed and routed on seeds 1
to 4 side by side with the settings of runs 4 and 5 (nextpnr-ecp5 0.11.1,
--placer static, router1, floorplan regions, frozen LPF), and ``make
release`` packed the configuration of seed 1 with ``ecppack --compress``
into a 1,471,541-byte bitstream. Since run 5 the bus reset no longer
reaches the correction write stages in the antennas. Synthesis gives
26,726 LUT4 (42,955 COMB sites after packing), 50,703 flip-flops, 137 of
208 EBR and 128 of 156 multipliers, with 146 I/O sites and 3 of 4 PLLs.

Seeds 4, 2 and 3 finished after 31, 38 and 40 minutes, and seed 1 after
57 minutes (627 s of annealing and 2,352 s of routing), with up to ten other
jobs on the machine. No route stalled.

2. Clocks
=========

The figures after routing are given below. Seeds 1, 3 and 4 meet every
clock and pass the timing check, so the committed seed and two others meet
(``scripts/pnr_summary.py`` exits 0).

==================  ===========  ========  ========  ========  ========
Clock               Target MHz   Seed 1    Seed 2    Seed 3    Seed 4
==================  ===========  ========  ========  ========  ========
clk_core            122.88       136.44    132.75    142.21    136.84
clk_link            122.88       168.95    174.09    173.82    174.58
clk_dacb            122.88       188.01    184.98    171.97    199.84
clk_obs             61.44        766.28    636.94    707.71    820.34
clk_bus             125.00       130.33    111.22    141.02    125.60
==================  ===========  ========  ========  ========  ========

The worst clk_bus paths are the table port, routed from the loader to the
block RAMs of the far antennas (seed 1, 7.67 ns, and seed 4, 7.96 ns), and
the write decode of the register bus into the swap arm (seed 2, 8.99 ns,
six LUT levels and a 4.14 ns route to the register).

.. code-block:: text

   seed 1, clk_bus
   clk-to-q  0.40  0.40 Source u_table_loader.tbl_copy_TRELLIS_FF_Q.Q
   routing   6.14  6.53 Net tbl_copy (45,9) -> (120,69)
   setup     0.13  7.67 Source ...antenna[6]...u_table.part[1].u_ebr.DIB13

   seed 2, clk_bus
   clk-to-q  0.40  0.40 Source u_qspi_slave.write_address_TRELLIS_FF_Q_12.Q
   routing   4.14  8.70 Net u_register_bus.swap_arm_TRELLIS_FF_Q_LSR (64,24) -> (118,63)
   setup     0.29  8.99 Source u_register_bus.swap_arm_TRELLIS_FF_Q.LSR

The worst clk_core paths run from the neighbour bus tag into the bank
select of a combiner (seeds 1 and 4) and from the DAC A lane hold flag to
a predistorter output (seed 3).

3. Crossings and hold
=====================

The worst routed path of every crossing is within its bound on every seed.
The largest are clk_bus to clk_core 8.76 ns on seed 2 (the static shadow
read, bound 24.4 ns) and 6.74 ns on seed 1, below the 8.0 ns of the
handshake paths, and clk_core to clk_bus 3.99 ns and clk_core to clk_dacb
3.51 ns (bounds 8.0 and 8.1 ns). The timing check of seed 1 found no hold
violation and min arrivals on 107,882 endpoints, so the hold analysis ran,
but it cannot flag a path of this design (``runs/hold/record.rst``).

4. Outcome
==========

The release condition on timing is met by this RTL. Seed 2 misses clk_bus
by 11 %, and the margin of seed 4 is 0.5 %, so the two remaining kinds of
clk_bus path (register-bus write decode, table port fan-out) were changed
for run 7. The picture ``run6-placement.png`` is seed 1.
