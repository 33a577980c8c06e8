..
   ===========================================================================
   release.rst -- every unit alone at the release commit
   ===========================================================================

##############################################
Units Alone at the Release Commit
##############################################

1. Result
=========

Every unit of the out-of-context records was placed and routed alone from
one clean clone of the release commit d6c77b3. The runner
``flow/ooc_all.sh`` and its make target are not part of that commit. They
were copied in from commit 9142b8a, which holds them, and the run was
started as follows.

.. code-block:: text

   git clone -q <repository> src && cd src && git checkout d6c77b3
   git show 9142b8a:flow/ooc_all.sh > flow/ooc_all.sh && chmod +x flow/ooc_all.sh
   git show 9142b8a:Makefile > Makefile
   make ooc-all BUILD=<run> SEED=1 OOC_JOBS=2

Each unit was run with the top, frequency, files and options of its own
record, through ``flow/ooc.sh``, except that the table loader was held to
the clk_bus target (Section 4). The transmit datapath was run with the
same synthesis and nextpnr options and ``--pre-place`` with the die-half
regions, as in its record. Seed 2 of every other unit
(``flow/ooc_all.sh <run>/ooc-seed2 2 1 UNIT...``) was run from the same
clone with one job while the datapath of seed 1 ran, and seeds 2 and 3 of
the datapath with one job each after it.

Each clock is judged after routing against a third above its own clock in
the tile. The targets are listed below.

==================================  =============  ===========
Clock                               In the tile    Target
==================================  =============  ===========
clk_core, clk_link, clk_dacb        122.88 MHz     164 MHz
clk_bus, and tbl_clk of the tables  125 MHz        167 MHz
clk_obs                             61.44 MHz      82 MHz
==================================  =============  ===========

A port named ``clk`` takes the target of its unit's clock. The table port
clock ``tbl_clk`` of the predistorter is clk_bus in the tile, so it is held
to 167 MHz. Of the 30 clocks of the 21 units on seed 1, 28 meet their
target. Both misses are the table port clock, in the predistorter alone
and in the transmit datapath, and both were already recorded as misses.
The whole seed-1 run took 17 minutes of wall time, 1,032 s of which was
the transmit datapath.

2. Figures
==========

The table below gives every clock of every unit. Fmax is in MHz after
routing. The earlier figure is that of the unit's own record on the same
seed, at the commit named. LUT4 and flip-flops are the ``LUT4`` and
``TRELLIS_FF`` cells of the synthesis statistics at d6c77b3, without
carry cells or distributed RAM, so they differ from the records that
quote nextpnr's combinational cell count.

======================  ========  ======  =======  =======  ================  ========  ======  ======
Unit                    Clock     Target  Seed 1   Seed 2   Earlier (1 / 2)   Commit    LUT4    FF
======================  ========  ======  =======  =======  ================  ========  ======  ======
tx_datapath             clk       164     178.22   175.22   178.22 / 175.22   988aed6   21,037  35,573
tx_datapath             tbl_clk   167     156.01   155.88   156.01 / 155.88   988aed6
predistorter            clk       164     206.48   230.31   206.48 / 230.31   b905450   1,842   3,186
predistorter            tbl_clk   167     158.25   158.30   157.13 to 160.08  b905450
halfband                clk       164     219.49   214.22   219.49 / 214.22   319d877   285     327
combiner                clk       164     244.92   268.46   240.15 / 243.84   7b21fe3   568     809
link                    clk_link  164     193.54   196.23   193.54 / 196.23   77c65e1   1,990   2,342
link                    clk_core  164     182.68   188.93   182.68 / 188.93   77c65e1
tx_lanes                clk_core  164     277.09   287.85   373.00 / 370.78   e1a0c26   990     1,035
tx_lanes                clk_dacb  164     226.19   210.08   224.72 / 224.97   e1a0c26
mute_control            clk       164     302.30   267.02   307.22 / 297.35   29b8526   24      43
core_port               clk       164     245.16   239.52   233.75 / 241.66   29b8526   68      361
register_bus            clk       167     232.23   238.89   213.31 / 243.31   7d64b71   415     483
correction_file         clk       167     187.93   188.08   187.93 / 188.08   f28c55c   504     4,334
table_loader            clk       167     280.35   272.41   289.60 / 271.44   e6f2970   152     200
capture_core            clk_core  164     185.53   180.80   183.42 / 185.80   29b8526   568     824
capture_core            clk_bus   167     422.65   369.00   not given
capture_core            clk_obs   82      377.79   298.78   not given
capture_buffer          clk_core  164     270.49   259.34   270.49 / 259.34   8369081   296     199
capture_buffer          clk_bus   167     251.76   246.79   251.76 / 246.79   8369081
capture_control         clk_bus   167     229.15   223.06   199.00 / 172.62   88fa1bc   363     437
capture_writer          clk_bus   167     226.40   211.33   226.40 / 211.33   1b30bff   705     380
obs_frontend            clk_obs   82      201.41   203.38   235.35 / 230.04   fa82521   167     486
obs_frontend            clk_bus   167     302.94   272.33   not given
sdram_scheduler         clk       167     191.86   205.34   191.86 / none     523b9b5   491     514
capture_readback        clk_bus   167     184.26   185.80   184.26 / 185.80   6abdf1e   166     200
power_monitor           clk_core  164     193.35   206.65   193.35 / 206.65   8e12cf3   952     2,014
pa_protection           clk_core  164     295.86   282.17   299.49 / 306.94   fad9a68   77      113
protection_registers    clk_bus   167     260.82   238.66   239.52 / 241.25   a0d2742   646     455
protection_registers    clk_core  164     346.86   292.65   255.10 / 358.17   a0d2742
======================  ========  ======  =======  =======  ================  ========  ======  ======

Seed 3 of the transmit datapath gave 181.00 MHz on clk and 155.50 MHz on
tbl_clk, the figures of its earlier record, and took 1,350 s against
1,032 s and 1,012 s for seeds 1 and 2. The predistorter's earlier tbl_clk
figure is the range that its record gives for all runs of that section,
not one per seed.

3. Misses
=========

The table port clock misses 167 MHz in both units that carry it, as it did
in every earlier run. The path is the copy between banks, a word read from
the active bank through the ``tbl_copy`` multiplexer back into the same
DP16KD in the next cycle. The read access of the block without its output
register is 4.26 ns, so one LUT and two short routes leave 6.3 to 6.4 ns
against 5.99 ns at 167 MHz. In the tile this clock runs at 125 MHz, and
the 8 ns period would leave about 1.6 ns on the same path. The path of
the transmit datapath on seed 1 is given below.

.. code-block:: text

   clk-to-q  4.26  4.26 Source antenna[6].u_predistorter.mac[0].term[2].u_table.part[0].u_ebr.DOB15
   routing   0.95  5.21 Net tbl_rdata[1732] (102,70) -> (102,71)
   logic     0.18  5.39 Source antenna[6].u_predistorter.mac[0].term[2].u_table.write_data_LUT4_Z_28.F
   routing   0.89  6.28 Net antenna[6].u_predistorter.mac[0].term[2].u_table.write_data[32] (102,71) -> (102,70)
   setup     0.13  6.41 Source antenna[6].u_predistorter.mac[0].term[2].u_table.part[0].u_ebr.DIB15
   ERROR: Max frequency for clock 'tbl_clk': 156.01 MHz (FAIL at 164.00 MHz)

The predistorter alone has the same path in term 2 of MAC 0 (6.32 ns on
seed 1). Its record names the fix: the output register of port B would
remove most of the 4.26 ns, but port B would then return data two clk_bus
cycles after the address, which the table loader's copy sequence does not
allow. The target is not eased, and the miss stays open.

The worst clk path of the transmit datapath on seed 1 is the envelope
shift of antenna 6 into ``shifted``, five LUT levels (5.61 ns, 4.32 ns of
it routing), as in the record of the predistorter.

4. Changes against the earlier records
=======================================

Ten units give the earlier figure to the hundredth on every seed that both
runs share: the transmit datapath, the predistorter, the half-band
interpolator, the link (wrapper ``ooc_link``), the correction file, the
capture buffer, the capture writer, the SDRAM scheduler, the readback unit
and the power monitor. Their recorded figures therefore hold for the
release. The capture buffer and writer changed after their records only
in a284911 and f7a00df, and they still give the same figures.

The other units moved, and their sources changed after their record, as
listed below (oldest first, merges left out).

====================  ============================================================
Unit                  Commits after the record
====================  ============================================================
combiner              bf7289f (early bus tag and registered neighbour select)
tx_lanes              ea58f60, 8aa6a33, bacbf5b, f7a00df, 7a63e5d
mute_control          56b91eb (registered reset and buffer flags), f7a00df
core_port             f7a00df
register_bus          dd7e2f3, 4940064, f7a00df, 5e8c47f
table_loader          ea58f60, a284911, f7a00df
capture_core          ae28836, f7a00df, ce0e32d
capture_control       a284911, 0e4ec3c, 13e8151, f7a00df, 6a37c0e
obs_frontend          a284911, f61ad3e, f7a00df
pa_protection         f7a00df
protection_registers  1b8ae5a (comment only), f7a00df
====================  ============================================================

Commit f7a00df adds the simulation model of the synchronizers under
``SYNC_MODEL`` and a plain assignment otherwise, so the logic of core_port,
pa_protection and protection_registers is unchanged, and their figures
moved with the placement of a netlist whose names changed. The netlists
were not compared. The table loader was also run at 167 MHz, the clk_bus
target, where its record used 164 MHz.

The largest drops are in tx_lanes on clk_core (373.00 to 277.09 MHz) and
in the observation front end (235.35 to 201.41 MHz). Both stay far above
their targets. The worst clk_core path of tx_lanes now runs from the grid
phase copy ``phase_a`` to the DAC A word stages (3.61 ns), which the copy
of 8aa6a33 added. The worst clk_obs path of the front end runs from a
product register in the DSP into the correction sum ``sum_i`` (4.97 ns).

The release status quoted the power monitor at 203.46 and 204.67 MHz.
Those are the figures of 77c65e1, before the re-phase fix 8e12cf3 that
the release holds. At d6c77b3 the unit gives 193.35 and 206.65 MHz.

5. Scope and not checked
========================

The units are those that the status row names. The other control units
(``qspi_slave``, ``swap_core``, ``sample_grid``) and the ``ooc_protection``
wrapper were not run. The combiner was run with the default of three
neighbours only.

Wrappers outside ``rtl/`` were used as they stand at d6c77b3
(``tb/unit/link/ooc_link.sv``). The die-half regions of the transmit
datapath are the first floorplan script of the full-device flow, read by
``git show 4006543~1:flow/floorplan.py``. The script at d6c77b3 also
fixes the observation multipliers, the SDRAM controller and the marker
samplers, which the datapath alone does not contain, so it cannot run on
the datapath. The regions therefore need the repository history, and a
shallow clone fails that unit. The datapath without regions was not run.

Hold is not reported by the out-of-context flow and was not checked. The
edge clocks at 245.76 MHz have no out-of-context figure, as in the record
of the DAC transmitters. The crossings between clocks of one unit were
printed by nextpnr but not checked against the bounds of the
specification here. Only the worst path of each clock is printed, so the
other endpoints are seen only in the slack histogram of each log.

nextpnr ran without a thread limit, as ``flow/ooc.sh`` starts it. Each
job used more than one core at times (1.6 cores averaged over the first
two minutes of the datapath), so the two jobs briefly exceeded two cores.

The runner itself has tests with stand-in tools
(``tests/test_ooc_all.py``). They check that a routed figure passes, that
bus and table port clocks are held to 167 MHz, and that a unit fails when
it is not routed, lacks a listed clock, reports an unknown clock, has an
unparsed clock line, fails synthesis or times out. Copies of the runner
with ``tbl_clk`` held to 164 MHz, and with the routed-log condition removed,
each failed one of those tests.

Release commit b82b0b7
======================

The release commit adds the combiner's registered one-hot of the neighbour
indices to the candidate d6c77b3, so ``make ooc-all`` (three jobs, seed 1)
ran again on a clean checkout of b82b0b7 in 976 s. Every unit but two gave
the figures of the table above. The combiner alone rose from 244.92 to
266.81 MHz. The transmit datapath with the die-half regions fell from
178.22 to 158.58 MHz on clk (FAIL against 164 MHz), its worst path inside
antenna 5's predistorter from the envelope step to the overflow mask with
one route of 2.87 ns, and its table ports gave 156.10 MHz (FAIL, as before).
Seeds 2 and 3 of the datapath, run alone afterwards with
``flow/ooc_all.sh OUTDIR SEED 1 tx_datapath``, gave 198.22 MHz (PASS) and
146.95 MHz (FAIL) on clk and 154.06 and 154.77 MHz on the table ports, so
the datapath alone meets 164 MHz on one seed of three at the release. The complete tile meets clk_core by 10.2 MHz or more on every seed of
the release run (full run 17).

Release commit ac02243
======================

Release 1.0.1 changes the link framer's toggles and the link supervisor
among the units of this record. ``make ooc-all`` (three jobs, seed 1) ran
on a clean checkout of ac02243 in 842 s while other release targets shared
the machine. Every unit but the link gave the figures of b82b0b7 to the
last digit. The link alone gave 175.47 MHz on clk_core and 191.20 MHz on
clk_link (182.68 and 193.54 MHz before), both above 164 MHz. Seeds 2 and 3
of the unchanged datapath were not run again.
