..
   ===========================================================================
   run4.rst -- full-device run with the correction read mirror
   ===========================================================================

###############################################
Full Run 4: Correction Read Mirror
###############################################

1. Run
======

The RTL of commit 66b7c21 was synthesized with ``flow/synth.sh`` and placed
and routed with ``flow/pnr.sh`` on seeds 1 to 4 side by side (nextpnr-ecp5
0.11.1, --placer static, router1, floorplan regions, frozen LPF), with up to
ten other jobs on the machine. Since run 3 the host read and copy
multiplexer of the correction registers, the worst clk_bus path of run 3,
was replaced by a 512 x 21 block RAM that is written with every correction
register and serves reads, and every antenna's datapath takes its own
registered copy of the core reset. Synthesis gives 26,726 LUT4 (29,691 in
run 3), 50,294 flip-flops, 137 DP16KD and 128 MULT18X18D.

Seeds 4, 3 and 2 finished after 32, 38 and 51 minutes. The route of seed 1
stalled with 139 arcs left (1,000 iterations took 447 s at the end) and was
stopped after 58 minutes, so seed 1 has no figures.

2. Clocks
=========

The figures after routing are given below.

==================  ===========  ========  ========  ========
Clock               Target MHz   Seed 2    Seed 3    Seed 4
==================  ===========  ========  ========  ========
clk_core            122.88       129.80    133.37    134.25
clk_link            122.88       172.38    187.62    181.69
clk_dacb            122.88       188.01    186.95    185.36
clk_obs             61.44        810.37    768.64    740.19
clk_bus             125.00       109.35    109.76    107.63
==================  ===========  ========  ========  ========

clk_core now meets its target on every finished seed. The worst clk_core
path of seeds 3 and 4 (7.50 ns) runs from the output grid phase in
``sample_grid`` to the DAC A lane registers at the lower left, 6.56 ns of
it routing.

clk_bus moved to two new paths. On seeds 2 and 3 the field-enable decode of
the correction registers was shared with the port's write decode and fanned
out from there to every antenna (9.11 ns, 7.82 ns of it routing). On seed 4
the swap sequencer tested the OR of all 64 table write enables, which
synthesis had placed beside their block RAMs (9.29 ns).

.. code-block:: text

   seed 3, clk_bus
   clk-to-q  0.40  0.40 Source u_correction_file.copy_stage_TRELLIS_FF_Q_23.Q
   routing   1.18  5.29 Net u_register_bus.correction_write_..._D[2] (60,32) -> (60,45)
   routing   3.34  8.81 Net u_register_bus.correction_write_..._Z[1] (60,45) -> (96,74)
   setup     0.00  9.11 Source u_correction_file.weight_q_enable_TRELLIS_FF_Q.DI

   seed 4, clk_bus
   clk-to-q  0.40  0.40 Source ...antenna[3]...u_table.tbl_we_TRELLIS_FF_Q.Q
   routing   2.77  5.51 Net ...u_table.tbl_we_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z[3] (30,68) -> (60,47)
   setup     0.00  9.29 Source u_table_loader.core_request_TRELLIS_FF_Q.CE

3. Crossings
============

The longest routed path of each crossing on seed 3 is given below. Every
synchronized crossing is below its bound of one destination period. The
clk_bus to clk_core path runs from a shadow correction register into a
predistorter, which is static by the swap protocol and bounded at 24.4 ns.

==========================  ==========
Crossing                    Delay ns
==========================  ==========
clk_link to clk_core        2.13
clk_core to clk_link        1.80
clk_core to clk_dacb        2.34
clk_dacb to clk_core        2.42
clk_core to clk_bus         3.95
clk_bus to clk_link         1.56
clk_obs to clk_bus          0.78
clk_bus to clk_core         8.89
==========================  ==========

4. Outcome and fix
==================

No seed meets every clock. For the next run the write of a correction
register is registered at the port and again in each antenna, which decodes
its own field enables, and the swap sequencer keeps one flag for port B
writes instead of reading the enables back (commit a920808). The picture
``run4-placement.png`` is seed 3, in the colours of run 1. nextpnr reported
no hold violation on any seed, which shows nothing for this design
(``runs/hold/record.rst``).
