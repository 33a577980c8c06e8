..
   ===========================================================================
   record.rst -- netlist smoke test and four-state run
   ===========================================================================

########################################
Netlist Smoke Test and Four-State Run
########################################

1. Netlist
==========

The design at commit e1fc147 was synthesized with ``flow/synth.sh`` (2 min
46 s) and written as a Verilog netlist with ``flow/netlist.sh`` (8 s, 62 MB).
The netlist has 86,900 cells, which are listed below with the model that
simulates each kind.

=================  =======  ===========================================
Cell               Count    Model
=================  =======  ===========================================
TRELLIS_FF         50,420   yosys ``ecp5/common_sim.vh``
LUT4               29,691   yosys ``ecp5/common_sim.vh``
CCU2C              6,154    yosys ``ecp5/ccu2c_sim.vh``
TRELLIS_DPR16X4    288      yosys ``ecp5/common_sim.vh``
DP16KD             136      ``sim/ecp5/dp16kd.sv``
MULT18X18D         128      ``sim/ecp5/mult18x18d.sv``
$_TBUF_            36       yosys ``simcells.v``
ODDRX2F            20       ``sim/ecp5/oddrx2f.sv``
IDDRX2F, DELAYF    9 each   ``sim/ecp5/iddrx2f.sv``, ``delayf.sv``
EHXPLLL, CLKDIVF,  3 each   ``sim/ecp5/ehxplll.sv``, ``clkdivf.sv``,
ECLKSYNCB                   ``eclksyncb.sv``
=================  =======  ===========================================

The yosys cell models are read where yosys installs them. The fabric
models come from ``common_sim.vh`` and ``ccu2c_sim.vh`` with
``NO_INCLUDES`` defined, not from ``cells_sim.v``, because ``cells_sim.v``
of yosys 0.69 declares DP16KD as an empty black box. None of the yosys files
defines a cell that ``sim/ecp5`` also models, so no other clash arises.
MULT18X18D is a black box in yosys, so both DSP and EBR get a behavioural
model of their own, which covers only the settings that synth_ecp5 emits for
this design and stops the simulation on any other. The settings are given
below.

==========  =====  ==================================================================
Cell        Count  Setting
==========  =====  ==================================================================
DP16KD      128    x18 true dual port, port A OUTREG and NORMAL, port B NOREG and
                   READBEFOREWRITE, RESETMODE SYNC (gain tables)
DP16KD      8      x36 pseudo dual port, written on port A, read on port B, NOREG,
                   RESETMODE ASYNC (elastic buffer)
MULT18X18D  128    input A, input B and output registers on CLK0, RESETMODE SYNC
==========  =====  ==================================================================

Both models were seen to stop on a setting outside the table (DP16KD with
DATA_WIDTH 9, MULT18X18D with REG_OUTPUT_CLK NONE, each instantiated alone in
Icarus).

2. Smoke test on the netlist
============================

``tb/netlist/smoke.sh`` builds the top-level testbench (``tb/top``,
unchanged) in Verilator on the netlist and runs the calibration and the named
cases, as ``tb/top/run.sh`` does on the RTL. The netlist module is renamed
``crescent_dpd_netlist`` and ``tb/netlist/netlist_shell.sv`` carries it under
the name ``crescent_dpd_top``. The shell gives the testbench the RTL nets it
watches (``clk_core``, ``core_rst``, ``sample_tag``, ``tbl_we`` and others),
which synthesis keeps under the same names, and passes the DAC B divider
phase on to the flat instance ``u_clocks.dacb_divider``. The build took
1,072 s with two jobs (705 s with four).

Six cases were run on the netlist and, for comparison, on the RTL with
``tb/top/run.sh`` at the same commit. The results are given below. Every
non-zero DAC sample is compared with the bit-exact model, and the netlist
gave the same figures as the RTL in every case.

==================  ========  ===========  ===========  ==============  =============
Case                Netlist   Netlist (s)  RTL (s)      Latency (cyc.)  Matched
==================  ========  ===========  ===========  ==============  =============
calibrate           pass      7            n/a          115.54          1121/1121
smoke               pass      80           17           115.54          2193/2193
dr11_dacb_phase0    pass      27           10           115.54          1335/1335
dr11_dacb_phase1    pass      26           12           115.54          1335/1335
reset_core          pass      26           10           115.54          1492/1492
crc_errors          pass      28           8            115.54          1262/1262
dr2_swap_boundary   pass      25           7            115.54          1121/1121
==================  ========  ===========  ===========  ==============  =============

Both calibrations gave release point 3, and LATENCY reads 171 on both. The
case times include vector generation. The netlist runs at about 7.3 us of
simulated time per second.

To show that the netlist is what is simulated, one EBR initial value was
changed in a copy of the netlist (``INITVAL_00`` of the I block of antenna 0,
term 0, entries 0 to 15 from 16,384 to 16,385). The smoke case then failed as
shown below.

.. code-block:: text

   tb_top: MISMATCH DAC A got e3072102e693eb16e8a9de730d0e210b, expected e45a1e73f187f95be2badd491bb31fbd (sample 152, row 204, tag 0)
   tb_top: ERROR 40 samples differ from the model
   tb_top: smoke FAIL (10 errors, 0 of them a resume row)

3. Four-state run
=================

``tb/netlist/xcheck_tb.sv`` runs the board clocks, holds ``rst_n`` low for
200 ns, waits for both DAC resets to be released, reads ID over QSPI, writes
FRAME_LENGTH (16) and PA_ENABLE, and sends 48 training rows and then data
rows on the link. From the release of the DAC resets to the end it samples
every output port each nanosecond. Driven outputs must read 0 or 1,
``sdram_dq`` must read Z, and ``qspi_io`` must read Z while ``qspi_cs_n`` is
high. Each port is printed at the release and at the end. A second run with
``+bad_input`` drives ``pa_alarm_n[3]`` to X and must fail on ``pa_en``.

The netlist passed at e1fc147 (``tb/netlist/xcheck.sh``, 411 s in all,
with 183 s to build and about 110 s for each run). No driven output was X
or Z in 12,800 samples from the release of the DAC resets at 2,160.6 ns to
14,960.6 ns, and ``sdram_dq`` read Z throughout. ID read 43445044, STATUS
read 0000020f after 105 data rows (core PLL locked, reference active, link
locked, transmit enabled, not muted), and both transmit enables and all PA
enables were high at the end. The bad-input run failed as it must.

.. code-block:: text

   xcheck_tb: end daca_data_p 11111001
   xcheck_tb: end daca_txen 1
   xcheck_tb: end sdram_dq zzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzz
   xcheck_tb: 12800 samples from 2160.6 ns to 14960.6 ns
   xcheck_tb: PASS
   4871250 xcheck_tb: ERROR pa_en reads 1111x111
   xcheck_tb: ERROR pa_en unknown in 10090 samples from 4871.2 ns

``pa_en[3]`` stays 0 until PA_ENABLE is written at 4,871 ns, because the
enable gates the alarm input.

The netlist is not simulated in Icarus as ``flow/netlist.sh`` writes it.
Icarus 13 is quadratic in the processes and instances of one scope and in
its ``nodangle`` pass, so that netlist took 31 min to compile, and the fabric
models flattened into one module did not compile in 50 min. ``xcheck.sh``
therefore flattens the yosys models of LUT4, TRELLIS_FF, CCU2C and
TRELLIS_DPR16X4 into the netlist, purges their internal wires, splits the
result into 276 submodules of 400 model instances, and runs ivl without
``nodangle`` (31 s). The flattened flip-flops merge both values on an
unknown enable or reset, where the if statement of the vendor model keeps
the old value, so this run is the more pessimistic of the two.

The first runs stopped with vvp at 16 to 19 GB of memory before any output.
The cause was the time unit. Icarus gives a file without one a unit of 1 s,
and ``sim/ecp5/ehxplll.sv`` has none, so the PLL model rounded its edge
delays to zero and looped at about 70 ns of simulated time. With
``timescale 1ns/1ps`` set ahead of every file, as the ``--timescale`` option
of Verilator does for the testbench, vvp needs 0.7 GB.

Icarus rejects the RTL itself, so the four-state run on the RTL was not
possible. The rejected lines are listed below.

==============================  ===========================  ==================================================
File                            Lines                        Message
==============================  ===========================  ==================================================
rtl/control/swap_core.sv        116                          enum assignment from a conditional needs a cast
rtl/control/correction_file.sv  116 to 150, 183 to 192       variable index into a multi-dimensional packed
                                                             array must be constant
rtl/control/table_loader.sv     125                          same
==============================  ===========================  ==================================================

4. Rerun at the released RTL
============================

Both runs were repeated on the RTL of commit e6f2970 (full run 7), with
``tb/netlist/netlist_shell.sv`` giving the testbench the DELAYF taps, the
QSPI output enable and the core PLL nets that the error-path cases watch.
The netlist has 84,678 cell instances. The smoke test built in 601 s with
four jobs and ran seven cases in 835 s in all, and every one passed
bit-exactly with the figures of the RTL run (latency 115.54 cycles,
LATENCY register 171). The four-state run passed in 404 s with no driven
output X or Z in 12,800 samples from 2,160.6 ns to 14,960.6 ns, and it
reported the X planted on ``pa_alarm_n[3]``.

==================  ========  ============  ==============  =============
Case                Netlist   Time (s)      Latency (cyc.)  Matched
==================  ========  ============  ==============  =============
smoke               pass      77            115.54          2193/2193
dr11_dacb_phase0    pass      24            115.54          1336/1336
dr11_dacb_phase1    pass      26            115.54          1336/1336
reset_core          pass      27            115.54          1493/1493
crc_errors          pass      23            115.54          1262/1262
dr2_swap_boundary   pass      22            115.54          1121/1121
lane_delay          pass      25            115.54          1521/1521
==================  ========  ============  ==============  =============

5. Not checked
==============

The other 45 cases of the top-level testbench were not run on the netlist.
The four-state run covers one reset from power-up, with no soft reset, link
loss or reference loss, and it was not run on the netlist as written by
``flow/netlist.sh``. The netlist smoke test checks the logic, not timing, because the cell models
have no delays. The DP16KD model was exercised only through the two settings
above, and its x36 byte order only against itself.

6. Complete tile
================

The four-state run was repeated with ``make xcheck`` on the synthesized
netlist of the complete tile at commit b6fa810 (the RTL of e485ed7, with
the capture, SDRAM and protection units). It passed in 479 s: no driven
control or data output was X or Z in 12,800 samples from the DAC reset
release at 2,640.8 ns to 15,440.8 ns, the SDRAM pins sat at their reset
levels (CKE low, commands NOP, bytes masked, data released), and STATUS
read 0000020f after 105 data rows. The run with an X planted on a PA alarm
input reported pa_en unknown in 10,057 samples from 5,384.2 ns, as it must.

The netlist smoke test was not repeated on this netlist. ``make
netlist-smoke`` first stopped in the build because the capture and
protection cases reach into the design by names that the netlist shell did
not provide. With those stand-ins added, the build stops on the 32 SDRAM
data pad buffers: Verilator reports "Unsupported: tristate in top-level IO"
for their T inputs in the netlist, which the RTL build does not meet. So
the figures of Section 4 belong to e6f2970.

7. Complete tile after the flip-flop cuts
=========================================

The netlist smoke test was repeated with ``make netlist-smoke`` on the
synthesized netlist of the RTL of commit 162b7c8, the netlist of full run
11. The pads of the netlist now take a project model (``tb/netlist/pad_model.sv``)
without the z comparison of the yosys model, which Verilator had rejected
as a tristate in the top-level IO. The build took 1,066 s and the seven
cases of ``NETLIST_CASES`` passed in 1,328 s in all, with every DAC sample
of all eight antennas bit-exact against the model and the latency of 115.54
core cycles at the pins, as on the RTL.

.. code-block:: text

   smoke                    PASS 92s latency 115.54 cycles (940.29 ns, spread 0.002 ns) matched 2193/2193
   reset_core               PASS 30s latency 115.54 cycles (940.29 ns, spread 0.002 ns) matched 1493/1493
   lane_delay               PASS 28s latency 115.54 cycles (940.29 ns, spread 0.002 ns) matched 1521/1521
   smoke.sh: 7 cases on the netlist, 0 failed, 1328 s

The four-state run (``make xcheck``) on the same netlist passed in 520 s:
no driven output was X or Z in 12,800 samples from 2,640.8 ns to
15,440.8 ns, STATUS read 0000020f after 105 data rows, and the run with an
X planted on a PA alarm input reported pa_en unknown in 10,057 samples from
5,384.2 ns.

8. Netlist of full run 13
=========================

The smoke test was repeated on the synthesized netlist of commit 9bc24c5,
the netlist of full run 13, in which synchronous resets of fewer than eight
flip-flops are built in LUTs and the capture, link, mute, core port, power
monitor, bus and gearbox changes of that run are in. The first build
stopped on testbench paths that the netlist shell did not provide (the
grid copies of the elastic buffer and capture core, and the gearbox probes
and forces of the two gearbox cases). The shell now carries the grid copies
from their netlist nets, so the grid copy check runs on the netlist as
well, and stand-ins for the gearbox paths, whose cases run on the RTL only.
The build took 934 s and the seven cases passed in 1,182 s in all, every
DAC sample of all eight antennas bit-exact and the latency 115.54 core
cycles at the pins.

.. code-block:: text

   smoke                    PASS 77s latency 115.54 cycles (940.29 ns, spread 0.002 ns) matched 2193/2193
   reset_core               PASS 29s latency 115.54 cycles (940.29 ns, spread 0.002 ns) matched 1493/1493
   lane_delay               PASS 29s latency 115.54 cycles (940.29 ns, spread 0.002 ns) matched 1521/1521
   smoke.sh: 7 cases on the netlist, 0 failed, 1182 s

The SDRAM request slice of run 14 is not in this netlist. The smoke test
was run again on the netlist of commit c5533fc (full run 14, with the
slice): it built in 922 s and the seven cases passed in 1,167 s, every DAC
sample bit-exact and the latency 115.54 core cycles. The four-state run on
the same netlist passed in 440 s: no driven output was X or Z in 12,800
samples from 2,640.8 ns to 15,440.8 ns, STATUS read 0000020f after 105 data
rows, and the run with an X planted on a PA alarm input reported pa_en
unknown in 10,057 samples from 5,384.2 ns.

9. Release commit
=================

``make netlist-smoke`` and ``make xcheck`` ran on a clean checkout of the
release commit b82b0b7 (87,970 cell instances). The smoke test built in
810 s and its seven cases passed, every DAC sample of all eight antennas
bit-exact and the latency 115.54 core cycles at the pins in every case. The
four-state run passed in 291 s: no driven output was X or Z in 12,800
samples from 2,705.9 ns to 15,505.9 ns, STATUS read 0000020f after 105 data
rows, and the run with an X planted on a PA alarm input reported pa_en
unknown in 10,049 samples from 5,457.2 ns. On the release candidate
d6c77b3 the smoke test did not build, because the first-access and
re-phase cases reach RTL paths that the netlist shell had no stand-in for.
The shell gained stand-ins for them, which the seven netlist cases do not
use.

On a clean checkout of the release commit ac02243 (87,978 cell instances)
the smoke test built in 754 s and its seven cases passed with the same
figures and LATENCY reading 176, and the four-state run passed in 300 s
with the figures above.
