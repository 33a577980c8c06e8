..
   ===========================================================================
   record.rst -- hold check of nextpnr-ecp5 on known designs
   ===========================================================================

##########################################
Hold Check: What nextpnr 0.11.1 Times
##########################################

1. Runs
=======

Three small designs in ``tests/cases/hold/`` (commit 1b2a800) were
synthesized with synth_ecp5 and placed and routed with nextpnr-ecp5 0.11.1
on the LFE5U-85F-8 CABGA381, with ``--placer static``, ``--report`` and
``--detailed-timing-report`` and without ``--timing-allow-fail``, on seeds 1
to 4. Each holds an eight-stage shift register on the global clock ``clk``
(100 MHz) whose last stage launches into a capture flop one tile away. The
cells of interest are placed with BEL attributes, so their paths change
little between seeds.

* ``hold_fail.v`` clocks the capture flop from a LUT buffer of ``clk``
  placed at the far corner of the die (X118/Y12), so the capture clock
  crosses the die in fabric routing.
* ``hold_clean.v`` is the same design with the capture flop on ``clk``.
* ``hold_blind.v`` clocks the capture flop through four LUT buffers in the
  capture flop's own tile.

The results are given below. They were the same on all four seeds, except
that the slack of ``hold_fail`` was -6.64 ns on seed 4. nextpnr prints no
slack for a path that meets hold, so the slack of the other two designs is
computed from the min arrival in the report, the clock figures of the log
and the 0.23 ns hold time.

=============  =============  =============  ===================  ==============
Design         nextpnr exit   Hold reported  Hold slack (ns)      timing_check
=============  =============  =============  ===================  ==============
hold_fail      1              1 violation    -6.63                FAIL
hold_clean     0              none           +0.62                PASS
hold_blind     0              none           +1.21                PASS
=============  =============  =============  ===================  ==============

The violation of ``hold_fail`` after routing reads as follows.

.. code-block:: text

   Info: 1 Hold/min time violations (showing 10 worst paths):

   ERROR: Hold/min time violation for path 'posedge $glbnet$clk$TRELLIS_IO_IN' -> 'posedge clk_late':
   Info: clk-to-clk  0.18  0.18 Net  (10,80) -> (12,80)
   Info:   clk-skew -7.44 -7.26 Net  (10,80) -> (12,80)
   Info:   clk-to-q  0.33 -6.93 Source launch.Q
   Info:    routing  0.52 -6.40 Net launch_q (10,80) -> (12,80)
   Info:       hold -0.23 -6.63 Source capture.M

With ``--timing-allow-fail`` the same violation is printed as a
``Warning:`` and nextpnr exits with status 0, so only a run without that
option fails on hold by its exit status. A run with no violation prints
nothing about hold, and the JSON report has no hold field.

2. How nextpnr analyses hold
============================

The timing analyser of the stored nextpnr source (``common/kernel/timing.cc``
at commit a0356aa0 of YosysHQ/nextpnr, whose log strings match those in the
installed binary) was read together with the runs above. The command line
(``--help``) has no hold option. The findings are listed below.

* ``timing_analysis()`` sets ``setup_only = false`` and
  ``with_clock_skew = true`` on every call, so hold is analysed in each
  timing report, after placement and after routing. Violations are
  collected by ``get_min_delay_violations()`` and printed by
  ``log_crit_paths()`` in ``common/kernel/timing_log.cc`` only when there
  is at least one.
* Only register inputs are hold endpoints. Launch and capture must be on
  the same clock, or on related clocks, which are two clocks reached from
  one net through combinational cells only. Paths between unrelated clocks
  and paths from or to ``<async>`` (I/O pins) are never checked for hold.
* Data arrival uses the minimum cell delays of the speed grade (a slice
  flip-flop clock-to-output of 0.33 ns against 0.40 ns for setup). Routing
  uses one value per arc, the sum of the maximum pip and wire delays, for
  setup and hold alike (``Context::getNetinfoRouteDelay``). The hold time
  is the maximum of the speed data. There is one corner and no derate.
* The routing delay to each clock pin is added at both ends, but on ECP5 a
  net on the global network counts zero. The launch clock of ``hold_fail``
  is global and its capture clock is in fabric, which gives the 7.44 ns of
  skew above.
* Between related clocks, the delay of the combinational cells in the
  clock path is added to the hold slack as if the capture clock came
  earlier, and the routing before the last clock net is left out.
  ``hold_blind`` shows this. Its capture clock is at least 0.85 ns later
  than ``clk`` (four LUTs at 0.18 ns and 0.13 ns to the clock pin), so the
  data (0.85 ns with a 0.23 ns hold time) misses hold by at least 0.23 ns,
  assuming the global net reaches a LUT input no earlier than a flip-flop
  clock pin. nextpnr reports a slack of +1.21 ns.

3. Consequence for the tile
===========================

Every register clock of crescent-dpd (clk_core, clk_link, clk_dacb,
clk_bus and the ADC clock) is promoted to the global network, and every
crossing is between unrelated clocks. The extremes of the -8 speed data
that nextpnr uses are given below.

====================================  ========  ==========================
Quantity                              ns        Source
====================================  ========  ==========================
Smallest clock-to-output              0.328     slice flip-flop, CLK to Q
Largest hold time                     0.323     DP16KD, WEB
Slice flip-flop hold time (DI, M)     0.232     slice flip-flop
IOLOGIC clock-to-output, hold         0.5, 0    fixed in the ECP5 arch code
====================================  ========  ==========================

The smallest clock-to-output exceeds the largest hold time and no clock
delay is counted on the global network, so nextpnr 0.11.1 cannot report a
hold violation anywhere in this design. The absence of violations in full
runs 1 and 3 follows from this and says nothing about the real margins
against clock skew on the global network and the minimum routing delays.

4. Timing check
===============

``scripts/timing_check.py LOG REPORT.json`` judges a full-device run. It
takes the clock constraints from the log and reads only the analysis after
the router's time line. Every constrained clock must have a ``Max
frequency`` line with PASS at its own constraint, unless it is named with
``--no-paths`` (a clock that times no register), and the figure of a pad
clock can stand for a net constraint with ``--alias``. A clock in the
timing report without a constraint, an ignored constraint, a hold
violation, a log that does not end with ``Program finished normally``, a
report that disagrees with the log, and any line about clock figures or
hold that it cannot parse are failures.

Because nextpnr prints no hold line in a clean run, the check takes the
min arrival times of ``detailed_net_timings`` in the report as evidence
that the hold analysis ran. They are computed only when ``setup_only`` is
false, in the same analysis that collects the violations, and otherwise
keep the largest delay value. Every endpoint must have a min arrival no
later than its max arrival, and at least one clocked endpoint must have it
earlier. The check also fails unless ``nextpnr-ecp5 --version`` gives
0.11.1, because this reading of the log was established on that release.

``tests/test_timing_check.py`` runs the check on typed excerpts of full
run 3 (pass, setup fail, hold fail, truncated log, a report without min
arrivals) and their edited copies, and places and routes the three designs
(25 tests, 11 s). The tests were seen to fail on two broken copies of the
check, one that ignores the hold count and one that accepts equal min and
max arrivals.

5. Full-device run
==================

The tile at commit 0f1c4f8 (its RTL is that of commit 5381248) was
synthesized with ``make synth`` and placed and routed with ``flow/pnr.sh``
on seed 1. The run repeated full run 3 seed 1 exactly (29,691 LUT4, router1
time 2772.60 s, the same clock figures), and nextpnr printed no hold line
and no clock-to-clock delay. The check was then run with the arguments that
the release flow needs, and it gave the rows below in 1.3 s.

.. code-block:: text

   clock                    target MHz  Fmax MHz  setup  hold  result
   clk_core                     122.88    128.34   PASS     0  pass
   clk_link                     122.88    176.87   PASS     0  pass
   clk_dacb                     122.88    179.34   PASS     0  pass
   adc_clk                       61.44    768.64   PASS     0  pass
   clk_obs                       61.44    768.64   PASS     0  pass
   clk_bus                      125.00    122.44   FAIL     0  fail

   hold violations after routing: 0
   min arrivals in the report: 107700 endpoints, 107595 clocked ones below their max
   FAIL clk_bus misses setup, 122.44 MHz at 125.00 MHz

The five clocks without paths (ref_clk_p, bb_clk_p, osc_25m and both edge
clocks) were listed with ``--no-paths`` and are left out above. The
earliest min arrival at a same-clock endpoint was 0.413 ns (a flip-flop
into an EBR address), so in nextpnr's model no hold slack of the tile is
below 0.09 ns, the margin left by the largest hold time.

6. Not checked
==============

The following items are not covered by nextpnr's hold analysis or by this
check.

* The pad side of IDDRX2F and ODDRX2F. A run of one IDDRX2F and one
  ODDRX2F on ECLKSYNCB and CLKDIVF (not kept in the repository) showed the
  fabric ports (RXDATA, TXDATA) timed in the divided clock with the fixed
  IOLOGIC figures, while the pad to IDDRX2F, ODDRX2F to pad and edge clock
  to divided clock transfers have no timing.
* Hold between unrelated clocks, clock skew on the global network, minimum
  routing delays and a fast corner.
* Clocks made in fabric logic, whose delay nextpnr counts with the wrong
  sign (Section 2). The tile has none.
