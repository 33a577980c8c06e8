..
   ===========================================================================
   pin_latency.rst -- baseband pin to DAC pin latency against LATENCY
   ===========================================================================

###############################
Pin-to-Pin Latency and LATENCY
###############################

1. Cause
========

LATENCY read 171 core cycles, the sum of the stage figures of specification
Section 5.3. The interface defines it as the latency from the baseband pins
to the DAC pins, and input sample x[m] leaves in the odd output sample
z[2(m + 7) + 1], 7.5 input samples after its row, where the budget counted
7 (56 cycles instead of 60). The budget also held only at the initial
release point. A release point calibrated to 3, 2 or 1 makes the datapath
output wait 1, 2 or 3 cycles for the DAC load phase, so boards whose links
arrive at different phases take latencies that span four cycles.

2. Case
=======

``latency_pins`` (``tb/top/cases_latency.svh``) drives identity correction
with full-scale random samples, so every odd output sample names its input
sample by content. It times x[m] from the end of the last bit of row m's
frame-lane word at bb_frame_p to the first bit of z[2(m + 7) + 1] at DAC A's
pins, at the testbench's link phase and after relocks at 16 phases from 2
core cycles early to 1.75 cycles late. At each phase the host writes
RELEASE_POINT as (A + 14) mod 4 for the arrival that ARRIVAL reports. Every
latency must lie within 2.5 cycles of LATENCY, and the middle of the
measured range within half a cycle of it.

3. Runs
=======

The case was written on 294bb34 and run with the testbench alone
(``tb/top/run.sh``, release point 3), before and after the fix.

=======================  ======================================  ==========================================
Item                     294bb34                                 2bca4ce
=======================  ======================================  ==========================================
LATENCY                  171                                     176
Measured, 17 phases      174.042 to 177.793, mean 175.895        174.042 to 177.793, mean 175.895
Verdict                  FAIL, x[73] at 175.542 cycles           PASS
=======================  ======================================  ==========================================

The span edges lie between the 16 phases. The binary of 2bca4ce was run
with ``+latency_phases=2`` and ``+latency_offset_ns`` set to place one
phase on each side of the arrival edges. The log lines read as follows.

.. code-block:: text

   latency_pins phase  13.400 ns arrival 2 release point 0 latency 173.896..173.896 cycles
   latency_pins phase  13.700 ns arrival 3 release point 1 latency 177.859..177.859 cycles
   latency_pins phase -11.000 ns arrival 3 release point 1 latency 176.894..176.894 cycles
   latency_pins phase -10.700 ns arrival 0 release point 2 latency 176.857..176.857 cycles

The latency falls by one cycle per cycle of link delay and steps up by four
cycles where the calibrated release point goes from 0 to 1, so the span is
173.87 to 177.87 cycles (1.415 to 1.447 us), centred on 175.87. LATENCY now
reads 176 (specification Section 5.3). At a link phase within 0.13 cycles
of the low edge the latency is more than 2.0 cycles below 176, which is why
the check allows 2.5 cycles, the half-width of the span plus the rounding
of its middle. The plant ``pin_latency`` (the even output sample, the count
of seven input samples) fails the case at 171.54 cycles.

The end-of-case check of every case compares LATENCY with the measured
latency plus 60 cycles of half-band delay, within 2.5 cycles. All 85 cases
of ``tb/top/run.sh`` pass on 2bca4ce (253 s, nine jobs).

4. Not checked
==============

The figures are those of the simulation models, with no pad or board delay.
On hardware the span moves with the input and output delays of the pads,
and the middle of the span can round to another whole cycle.
