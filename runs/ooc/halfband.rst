..
   ===========================================================================
   halfband.rst -- out-of-context timing of the half-band interpolator
   ===========================================================================

##########################################
Half-Band Interpolator, Out-of-Context Run
##########################################

1. Result
=========

One antenna's interpolator (module ``halfband``) was placed and routed alone
with ``flow/ooc.sh halfband 164 OUTDIR SEED rtl/common/dpd_pkg.sv
rtl/datapath/predistorter_mult.sv rtl/datapath/halfband.sv`` at commit
7b21fe3, on seeds 1 and 2. Both seeds meet the 164 MHz target. The figures
are given below.

====  ==========  ============  ==========  ==========
Seed  Fmax (MHz)  LUT4 (COMB)   Flip-flops  MULT18X18D
====  ==========  ============  ==========  ==========
1     233.92      623           824         2
2     245.28      623           824         2
====  ==========  ============  ==========  ==========

Eight antennas take 4,984 LUTs and 16 multipliers, against 5,600 LUTs and 16
multipliers in the plan. The unit's LATENCY is 14 core cycles from
``in_valid`` to the ``out_valid`` of z[2n], and z[2n+1] follows 4 cycles
later.

2. Critical path
================

The worst path is now the saturation of the accumulator into the output
register (seed 2 shown, 4.08 ns).

.. code-block:: text

   clk-to-q  0.40  0.40 Source acc_q_TRELLIS_FF_Q_23.Q
   routing   1.01  1.40 Net acc_q[20] (57,59) -> (55,60)
   Info: 1.83 ns logic, 2.25 ns routing
   Info: Max frequency for clock 'clk': 245.28 MHz (PASS at 164.00 MHz)

3. Cause and fix
================

The earlier versions registered the multiplier operands and products in the
fabric. The multiplier array alone takes 3.07 ns, and the hop from a fabric
register to the DSP and back took another 2.1 to 2.3 ns, so every run
stopped at 174 to 181 MHz.

.. code-block:: text

   clk-to-q  0.40  0.40 Source coeff_q_TRELLIS_FF_Q_14.Q
   routing   1.04  1.44 Net coeff_q[14] (61,57) -> (62,58)
   logic     3.07  4.50 Source operand_q_MULT18X18D_B9.P24
   routing   1.05  5.56 Net operand_q_MULT18X18D_B9_P9[24] (62,58) -> (61,59)
   Info: Max frequency for clock 'clk': 179.92 MHz (PASS at 164.00 MHz)

In the run of the whole transmit datapath the same hop grew to 2.6 ns, and
synthesis had merged the eight identical sequencers, so one coefficient
register drove all sixteen multipliers. The sequencer process now carries a
keep attribute, and both multipliers use the ``predistorter_mult`` wrapper,
whose operand and product registers sit inside the DSP block. One fabric
register follows the product. The latency stays at 14 cycles. The runs are
compared below.

====================================  ====  ==========  ==========
Version                               Seed  Fmax (MHz)  Flip-flops
====================================  ====  ==========  ==========
product register only, LATENCY 12     1     174.52      788
product register only, LATENCY 12     2     179.15      788
fabric operand registers (fa6543f)    1     179.92      964
fabric operand registers (fa6543f)    2     180.60      964
registers in the DSP (7b21fe3)        1     233.92      824
registers in the DSP (7b21fe3)        2     245.28      824
====================================  ====  ==========  ==========

The first two rows are of an uncommitted version that preceded the first
commit of the unit.

4. History in distributed RAM
=============================

The 16-sample history was held in two banks of eight 32-bit registers that
rotated between input samples, each bank with its own rotate enables. It now
sits in a 16-word RAM with a synchronous write and two asynchronous reads,
which synthesis maps to two copies of eight TRELLIS_DPR16X4. A write pointer
and two read addresses derived from it and the pair counter replace the
rotation. The RAM is not cleared by a reset. The samples written since the
reset are counted instead, and a tap further back than that count is forced
to zero ahead of the pre-add, so the output after a reset is unchanged. The
LATENCY stays at 14 cycles, and the unit testbench passes, including the
added cases for resets during the pair reads and for widely spaced inputs.

The unit was run with ``flow/ooc.sh halfband 164 OUTDIR SEED
rtl/common/dpd_pkg.sv rtl/datapath/predistorter_mult.sv
rtl/datapath/halfband.sv`` at commit 24c01aa (before) and 319d877 (after).
The counts are those of nextpnr's utilisation report.

============  ====  ==========  ==========  ============  ============
Version       Seed  Fmax (MHz)  Flip-flops  TRELLIS_COMB  TRELLIS_RAMW
============  ====  ==========  ==========  ============  ============
registers     1     231.54      840         640           0
registers     2     230.47      840         640           0
RAM           1     219.49      327         551           16
RAM           2     214.22      327         551           16
============  ====  ==========  ==========  ============  ============

The worst path now runs from a read address through the RAM, the zero
forcing and the 17-bit pre-add into ``sum_i`` (seed 2 shown, 4.67 ns). It
leaves 1.4 ns of slack at 164 MHz. On seed 2 the unit falls short of
218.7 MHz, a third above its clock.

.. code-block:: text

   clk-to-q  0.40  0.40 Source full_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
   routing   0.89  1.28 Net full_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q[3] (69,56) -> (71,57)
   logic     0.18  1.46 Source history.0.4$DPRAM_COMB3.F
   routing   1.00  2.46 Net history.0.4_DO_3[0] (71,57) -> (70,62)
   logic     0.18  2.64 Source newer_LUT4_Z_3.F
   routing   0.89  3.53 Net newer[19] (70,62) -> (70,59)
   Info: 1.77 ns logic, 2.89 ns routing
   Info: Max frequency for clock 'clk': 214.22 MHz (PASS at 164.00 MHz)

5. Not checked
==============

The unit testbench simulates the behavioural branch of the multiplier
wrapper. The MULT18X18D instance with internal registers that synthesis
uses has not been simulated, and its timing is nextpnr's model of those
registers. The floorplanned full-device run has not been made. The
TRELLIS_DPR16X4 mapping of the history has been simulated only as RTL, not
as a netlist.
