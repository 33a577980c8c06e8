..
   ===========================================================================
   record.rst -- planted faults in the capture, protection and clock units
   ===========================================================================

###############################################################
Planted Faults in the Capture, Protection and Clock Units
###############################################################

1. Draw
=======

The planted-fault table had rows in every transmit-path and control unit
but none in the units of the complete tile. Two rows no longer found their
line: M031 (``rtl/datapath/halfband.sv``) and M033
(``rtl/datapath/predistorter.sv``). Both are kept as ``gone``, and one row
was drawn in each file in their place against the same unit testbench.

Every row was drawn by ``scripts/mutants.py draw`` and committed before its
first run. A draw depends on the seed and on the rows already in the table,
so the commands below reproduce it only in this order on the table as it
stood before them.

.. code-block:: text

   python3 scripts/mutants.py draw --table tests/mutants.tsv --seed 61 --count 1 --file rtl/datapath/halfband.sv     --check "tb/unit/halfband/run.sh mutant-build"
   python3 scripts/mutants.py draw --table tests/mutants.tsv --seed 61 --count 1 --file rtl/datapath/predistorter.sv --check "tb/unit/predistorter/run.sh mutant-build"
   # seed 61, --count 2 each, in this order
   #   obs_frontend capture_core capture_buffer capture_control capture_writer   tb/unit/spec_capture/run.sh mutant-build
   #   sdram_controller capture_readback                                         tb/unit/sdram/run.sh mutant-build
   #   power_monitor protection_registers pa_protection cdc_handshake            tb/unit/spec_protection/run.sh mutant-build
   #   reference_monitor                                                         tb/unit/spec_output/run.sh mutant-build
   #   divider_sync              tb/top/run.sh mutant-build divider_core_phase0 divider_core_phase1 divider_link_phase0 divider_link_phase1
   # seed 62: capture_core 2, capture_control 2, obs_frontend 1, capture_buffer 1,
   #          protection_registers 2, cdc_handshake 1, reference_monitor 1
   # seed 63: capture_core 2, protection_registers 2

The second and third draws were made because the first left units without
a live row. Each row's check is the unit testbench that builds its file and
checks it against the specification. The reference monitor is checked by
``tb/unit/spec_output``, which builds it. The divider sequence has no unit
testbench and is checked by the four divider cases of the top-level
testbench. The rows were run by the command below, with ``M001`` added to
each run because the script requires a live row in the constraints.

.. code-block:: text

   python3 scripts/mutants.py run --table tests/mutants.tsv --build <build>/m --jobs 6 --only M001 <rows>

2. Result
=========

The rows drawn, their outcome and their run time are listed in the table
below. The times were taken with six rows at once on the 15-core machine
while other work shared it. A row whose check failed only because its build
failed was set to ``no-build``. The reason for every row that is not live
is given in ``tests/mutants.tsv``.

====  ======================================  ==================  ===============  ==========  ======
Row   File                                    Operator            Check            Status      Time
====  ======================================  ==================  ===============  ==========  ======
M054  rtl/datapath/halfband.sv                plus_to_minus       halfband         live        10 s
M055  rtl/datapath/predistorter.sv            decimal_off_by_one  predistorter     no-build    1 s
M056  rtl/capture/obs_frontend.sv             equality_flip       spec_capture     live        166 s
M057  rtl/capture/obs_frontend.sv             equality_flip       spec_capture     missed      168 s
M058  rtl/capture/capture_core.sv             equality_flip       spec_capture     missed      170 s
M059  rtl/capture/capture_core.sv             plus_to_minus       spec_capture     missed      164 s
M060  rtl/capture/capture_buffer.sv           bit_zero_to_one     spec_capture     equivalent  168 s
M061  rtl/capture/capture_buffer.sv           and_to_or           spec_capture     live        173 s
M062  rtl/capture/capture_control.sv          bit_zero_to_one     spec_capture     equivalent  204 s
M063  rtl/capture/capture_control.sv          decimal_off_by_one  spec_capture     missed      210 s
M064  rtl/capture/capture_writer.sv           bit_one_to_zero     spec_capture     live        219 s
M065  rtl/capture/capture_writer.sv           plus_to_minus       spec_capture     live        204 s
M066  rtl/capture/sdram_controller.sv         bit_zero_to_one     sdram            live        12 s
M067  rtl/capture/sdram_controller.sv         equality_flip       sdram            live        15 s
M068  rtl/capture/capture_readback.sv         and_to_or           sdram            live        14 s
M069  rtl/capture/capture_readback.sv         bit_one_to_zero     sdram            live        15 s
M070  rtl/protection/power_monitor.sv         plus_to_minus       spec_protection  live        26 s
M071  rtl/protection/power_monitor.sv         plus_to_minus       spec_protection  live        28 s
M072  rtl/protection/protection_registers.sv  equality_flip       spec_protection  no-build    0 s
M073  rtl/protection/protection_registers.sv  bit_zero_to_one     spec_protection  missed      23 s
M074  rtl/protection/pa_protection.sv         or_to_and           spec_protection  live        28 s
M075  rtl/protection/pa_protection.sv         or_to_and           spec_protection  live        30 s
M076  rtl/common/cdc_handshake.sv             bit_one_to_zero     spec_protection  live        32 s
M077  rtl/common/cdc_handshake.sv             bit_zero_to_one     spec_protection  equivalent  29 s
M078  rtl/top/reference_monitor.sv            inequality_flip     spec_output      live        28 s
M079  rtl/top/reference_monitor.sv            bit_zero_to_one     spec_output      equivalent  31 s
M080  rtl/top/divider_sync.sv                 invert_dropped      top, 4 cases     live        339 s
M081  rtl/top/divider_sync.sv                 equality_flip       top, 4 cases     live        361 s
M082  rtl/capture/capture_core.sv             minus_to_plus       spec_capture     missed      202 s
M083  rtl/capture/capture_core.sv             bit_zero_to_one     spec_capture     missed      198 s
M084  rtl/capture/capture_control.sv          or_to_and           spec_capture     missed      203 s
M085  rtl/capture/capture_control.sv          minus_to_plus       spec_capture     live        207 s
M086  rtl/capture/obs_frontend.sv             bitwise_or_to_and   spec_capture     missed      202 s
M087  rtl/capture/capture_buffer.sv           bit_zero_to_one     spec_capture     equivalent  201 s
M088  rtl/protection/protection_registers.sv  bit_zero_to_one     spec_protection  missed      17 s
M089  rtl/protection/protection_registers.sv  and_to_or           spec_protection  missed      17 s
M090  rtl/common/cdc_handshake.sv             bit_zero_to_one     spec_protection  live        17 s
M091  rtl/top/reference_monitor.sv            bit_zero_to_one     spec_output      equivalent  26 s
M092  rtl/capture/capture_core.sv             and_to_or           spec_capture     live        188 s
M093  rtl/capture/capture_core.sv             bit_zero_to_one     spec_capture     equivalent  193 s
M094  rtl/protection/protection_registers.sv  bit_zero_to_one     spec_protection  missed      53 s
M095  rtl/protection/protection_registers.sv  bit_zero_to_one     spec_protection  live        56 s
====  ======================================  ==================  ===============  ==========  ======

Of the 42 rows, 21 are caught, 12 are missed, 7 are equivalent and 2 do
not build. Every missed row is a gap in its testbench, listed in the table
below.

====  ======================================================================
Row   Gap
====  ======================================================================
M057  no case starts clk_obs at the release of the observation reset
M058  no case delays the writer's pointer past the first cycle after the
      start acknowledge
M059  no case arms a capture with a reference delay of 31 to 62 samples
      soon after a core reset
M063  the time to a settings-copy time-out is not measured
M073  the clear time-out output is not checked
M082  the overflow case accepts an overflow at any record count
M083  the arrival phase is not read between a core reset and the first pair
M084  CAPTURE_STATUS bit 0 is never required while a capture settles or fills
M086  over-range is forced on every sample, never on one sample of a pair
M088  the clear time-out output is not checked
M089  no latch is read back after a write to another protection register
M094  no power result is read across a window end
====  ======================================================================

The overflow lines of M082 show the gap. With the fault the capture stopped
about 250 records early and the case still passed.

.. code-block:: text

   base   tb_capture: overflow after 8322 records, CAPTURE_STATUS 00000058
   M082   tb_capture: overflow after 8070 records, CAPTURE_STATUS 00000058
          capture: overflow passed

The missed capture faults were also planted in a copy and run against the
capture smoke testbench (``tb/unit/capture``). It missed M057, M058, M059,
M063, M082, M083, M084 and M086 as well. The protection smoke testbench
(``tb/unit/protection``) caught M073, M088 and M089, which
``tb/unit/spec_protection`` misses. These runs are not rows of the table.

3. Rows per Unit
================

The status of every row of the table after this run is counted per file in
the table below.

======================================  ====  ======  ==========  ========  ====
File                                    Live  Missed  Equivalent  No-build  Gone
======================================  ====  ======  ==========  ========  ====
constraints/crescent_dpd.lpf               1       0           0         0     0
model/halfband.py                          1       0           0         0     0
rtl/link/link_framer.sv                    1       0           1         0     0
rtl/link/link_receiver.sv                  0       0           0         2     0
rtl/link/elastic_buffer.sv                 2       0           0         0     0
rtl/link/link_supervisor.sv                1       0           0         0     0
rtl/datapath/halfband.sv                   2       0           0         2     1
rtl/datapath/neighbour_bus.sv              2       0           1         0     0
rtl/datapath/combiner.sv                   2       0           0         0     0
rtl/datapath/predistorter.sv               2       0           0         2     1
rtl/datapath/predistorter_table.sv         0       1           0         0     0
rtl/datapath/predistorter_isqrt.sv         0       0           0         1     0
rtl/control/table_loader.sv                1       0           0         0     0
rtl/control/swap_core.sv                   1       0           0         0     0
rtl/control/register_bus.sv                2       1           0         0     1
rtl/control/qspi_slave.sv                  3       0           1         0     0
rtl/output/mute_control.sv                 2       0           2         1     0
rtl/output/tx_lanes.sv                     1       0           0         0     0
rtl/output/tx_output.sv                    1       0           0         0     0
rtl/top/reset_control.sv                   3       0           0         0     0
rtl/top/core_clock_monitor.sv              3       1           5         0     0
rtl/top/reference_monitor.sv               1       0           2         0     0
rtl/top/divider_sync.sv                    2       0           0         0     0
rtl/capture/obs_frontend.sv                1       2           0         0     0
rtl/capture/capture_core.sv                1       4           1         0     0
rtl/capture/capture_buffer.sv              1       0           2         0     0
rtl/capture/capture_control.sv             1       2           1         0     0
rtl/capture/capture_writer.sv              2       0           0         0     0
rtl/capture/sdram_controller.sv            2       0           0         0     0
rtl/capture/capture_readback.sv            2       0           0         0     0
rtl/protection/power_monitor.sv            2       0           0         0     0
rtl/protection/protection_registers.sv     1       4           0         1     0
rtl/protection/pa_protection.sv            2       0           0         0     0
rtl/common/cdc_handshake.sv                2       0           1         0     0
Total                                     51      15          17         9     3
======================================  ====  ======  ==========  ========  ====

4. CI
=====

M067 (SDRAM controller, 15 s) and M074 (PA protection, 28 s) were added to
``MUTANTS_CI``. The subset of 14 rows was run with three jobs, as ``make
mutants`` runs it, and every row was caught in 3 min 36 s, with M010 the
longest at 215 s. The divider rows take about six minutes and the other
capture rows about three, so they are left to ``make mutants-all``.

5. Not Checked
==============

The rows of the transmit path and control drawn before this run were not
run again, except for the CI subset. ``make mutants-all`` was not run as a
whole. The equivalent rows were judged by reading the RTL, and no
equivalence was proven. The gaps of Section 2 are not closed, and no
testbench was changed.
