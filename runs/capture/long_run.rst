..
   ===========================================================================
   long_run.rst -- long full-rate capture over the whole tile
   ===========================================================================

#####################################
Long Capture at the Top Level
#####################################

1. Run
======

The case ``long_capture`` runs the whole tile in the top-level testbench
with all eight baseband lanes at 491.52 Mb/s and continuous traffic, and
stores one capture at the full record rate for the whole length of the run.
It is started with ``make long-run``, which builds the testbench, calibrates
the release point as every top-level run does and runs the case alone. It
is not in the default case list of ``tb/top/run.sh``, so CI never runs it.

The stimulus is the light configuration of the other top-level cases: a
short load, a swap at row 128, frames of 64 rows. The vectors hold two
copies of one period of the committed carriers, 16,384 rows (1.067 ms). The
link model sends both copies and then sends the second copy again and
again, by moving its data slot one period on each time row 32,704 has gone
out. The vector generator fails unless the model output of the second copy,
from 256 rows after its start, equals that of the first copy, so every row
from the start of the second copy on has its expected output in the
vectors.

Every DAC sample of both DACs is compared bit-exact with the model. Until
row 16,320 of the first copy has been sent, the whole-word checker of
the testbench finds each sample by its content, as in every other case,
and it is given the first copy alone, so that no sample value occurs twice.
From then on (the hand-over) a checker in ``cases_long.svh`` places every
sample by its time on the output grid of the first match. Each sample must be framed,
sent with the transmit enable high, within 0.5 ns of its slot, the
successor of the previous sample of its DAC and equal to the model sample
due in that slot.

The capture is armed and triggered through the register port with the
settings below. It ends on its own record count, so it finishes in Done
with its header written and can be read back. CAPTURE_CONTROL.ABORT would
also stop it, but an aborted capture writes no header and is reported as
aborted (Sections 13.5 and 13.7 of the specification), so the count was
chosen. Every timing check of the SDRAM model is on.

=====================  ==========================================
Setting                Value
=====================  ==========================================
Antenna                5 (DAC B)
RECORD_COUNT           LONG_US x 30.72, rounded down
PRETRIGGER_COUNT       0
REFERENCE_DELAY        9
Trigger                host
SETTLE_TIME            25 bus cycles
=====================  ==========================================

The target and its outputs are given below. ``LONG_US`` must lie between
2,500 us, the shortest run in which the stimulus repeats, and 109,226 us,
the longest capture that fits in the memory.

.. code-block:: text

   make long-run BUILD=<folder> [LONG_US=50000]

=============================================  =============================================
File                                           Content
=============================================  =============================================
``<folder>/long-run/run.txt``                  output of run.sh, with the verdict
``<folder>/long-run/logs/long_capture.log``    simulation log
``<folder>/long-run/summary.txt``              one line with the verdict, wall time, speed
                                               and figures
=============================================  =============================================

2. Figures
==========

After Done the case reads CAPTURE_STATUS, CAPTURE_RECORDS and FAULTS, and
then checks every record in the SDRAM model's memory. The record reference
must be the model output of antenna 5 in consecutive output periods,
starting at the one place near the trigger where the first 16 records
follow the model. The two observations of a record must be consecutive ADC
samples, and the offset e = s0 - 2n - D between them and the reference
period n must be the same in every record. The first and the last 40 SDRAM
words are then read through the readback window over QSPI. They must equal
the SDRAM model's words, the header in them must hold the settings and the
record count, and every record that lies wholly in them is checked as
above. The summary line gives the figures that the table below defines.

==================  ====================================================================  =====================
Figure              Derivation                                                            Limit
==================  ====================================================================  =====================
stored              CAPTURE_RECORDS after Done                                            RECORD_COUNT
lost                RECORD_COUNT less stored, with FAULTS bit 12 and the overflow flag    0, both clear
words               words that the SDRAM model took with WRITE commands from the trigger  80 N / 32 rounded up,
                                                                                          plus 8 header words
rate_MBps           4 bytes times the record words less one, over the time from the       307.2 MB/s, within
                    first to the last record word at the SDRAM pins                       0.1 %
efficiency          cycles in which the word port took a write, over the cycles in        70 %
                    which the capture writer presented one
violations          errors of the SDRAM model's timing checks over the whole run          0
bad_records         records that fail the reference, pairing or offset check              0
readback_records    records decoded from the words read over QSPI and checked             20 at least
dac_samples         samples checked by time on DAC A and DAC B                            one per output
                                                                                          period from the
                                                                                          hand-over to the end
mismatches, gaps    samples unequal to the model, and breaks in the output sequence       0
==================  ====================================================================  =====================

The rate is measured at the pins, so it includes every refresh and page
change that fell inside the capture. Its limit is the capture's own record
rate, 30.72 M records of 10 bytes per second. A rate below it means the
writer fell behind, and a rate above it means records were written that the
core never produced.

3. Length
=========

The simulator speed was measured on the three runs below, the two trials
of Section 5 and the short run of Section 4, one core each, on the shared
15-core build machine while other builds and runs filled it (load average
15.3 during the short run). The speed is the simulated time over the wall
time that Verilator reports, and it covers bring-up, capture and the record
checks.

=============================  =========  ==========  ==========  ========
Run                            LONG_US    Simulated   Wall        Speed
=============================  =========  ==========  ==========  ========
first trial                    600        0.814 ms    89.6 s      9.09 us/s
second trial                   2,500      2.714 ms    336.6 s     8.07 us/s
short run                      2,500      2.713 ms    334.1 s     8.17 us/s
=============================  =========  ==========  ==========  ========

The summary line of ``make long-run`` gives a slightly lower figure (8.00
us/s for the short run), because its wall time also holds the vector
generation. The default length is set from the lowest of the three speeds,
8.07 us/s. A run of 105 minutes (6,300 s) then covers 50.8 ms of simulated
time, of which about 0.2 ms is bring-up and readback, so ``LONG_US`` is
50,000. The capture then
holds 1,536,000 records, 46 % of the memory, and the run takes about
104 minutes at 8.07 us/s and 92 minutes at 9.09 us/s, plus about 7 minutes
of build. The case is stopped after 3 hours (``LONG_TIMEOUT``) and then
fails. The remaining 59 ms of a full 110-ms capture, and the wrap of the
address map at the end of the memory, are covered by the unit-level
capture of the whole memory in the run record Full-Length Capture at Unit
Level, which stores and checks 3,355,440 records.

4. Results
==========

The short run was made with ``make long-run LONG_US=2500`` on the
testbench of commit 31a0988. The long run was made with ``make long-run
LONG_US=25000`` on a clean checkout of the release commit b82b0b7. A first
start at the default 50,000 us on the release candidate ran at about 4 us/s
while four placement runs and the other release targets filled the
machine, which would have taken about 3.5 hours, so it was stopped and the
length halved. The long run took 2,994 s of case time (8.42 us/s) and 447 s
of build. Its figures and the limits are given below.

==================  =====================  ========================  ===================
Figure              Limit                  Short run                 Long run
==================  =====================  ========================  ===================
LONG_US             none                   2,500                     25,000
Records stored      RECORD_COUNT           76,800                    768,000
Records lost        0                      0                         0
Words written       N x 2.5 + 8            192,008                   1,920,008
Record rate         307.2 MB/s +- 0.1 %    307.195 MB/s              307.201 MB/s
Write efficiency    70 % at least          98.46 %                   98.47 %
Refreshes           none                   201 in the capture        2,003 in the capture
Longest refresh     15.6 us at most        12.600 us                 12.600 us
SDRAM violations    0                      0                         0
Records wrong       0                      0                         0
Readback            20 records at least    80 words, 28 records      80 words, 28 records
DAC samples         one per period         32,356 by content and     738,098 of 738,098
                                           46,898 by time, per DAC
Mismatches, gaps    0                      0, 0                      0, 0
Stimulus repeats    1 at least             1                         22
Verdict             PASS                   PASS                      PASS
==================  =====================  ========================  ===================

The last lines of the short run's log are given below.

.. code-block:: text

   tb_top: long_capture repeat 1 at 2253.3 us, 32768 and 32768 DAC samples checked
   tb_top: long_capture latency 115.54 cycles (940.29 ns, spread 0.002 ns) matched 32356/32356 zero 2/1 ambiguous 0 skew 0.000 ns long_records=76800 long_rate_MBps=307.195 long_efficiency=98.46 latency_register=171 events=1 resumed_at_latency=1 resume_deviation=0.000ns port_b_writes=576 flip_rows=128 unchecked_samples=93854
   tb_top: long_capture PASS
   sdram: 225 refreshes (gap 12480.0 to 12600.0 ns), 782 activates, 192008 words written, 1024 read, 0 violations
   - Verilator: $finish at 3ms; walltime 334.143 s; speed 8.167 us/s
   - Verilator: cpu 332.329 s on 1 threads; allocated 86 MB

The long run's summary line reads as follows.

.. code-block:: text

   long_capture PASS wall_s=2994 us_per_wall_s=8.42 length_us=25000 records=768000 stored=768000
   words=1920008 record_words=1920000 span_ms=24.9999 rate_MBps=307.201 spec_MBps=307.2 efficiency=98.47%
   refreshes=2003 refresh_gap_max_ns=12600.0 violations=0 lost=0 bad_records=0 e=7924
   readback_words=80 readback_records=28 dac_samples=738098/738098 mismatches=0 gaps=0 simulated_us=25213.2

The same target ran on a clean checkout of the release commit ac02243
(release 1.0.1) with ``LONG_US=25000``. It passed with every figure of the
long run above and took 2,670 s of case time (9.44 us/s).

The refreshes and the longest gap of the SDRAM model's own line cover the
whole run, bring-up included. The memory of the simulation stayed at 86 MB,
because the logs of the unchecked window are dropped at each repeat. With
``+negative=long`` the same binary and vectors gave the lines below, one
DAC sample on each DAC against the corrupted model sample, the corrupted
record both in the SDRAM model and in the readback, and the rate outside
its limit, and the case failed.

.. code-block:: text

   tb_top: ERROR long: record rate 307.810 MB/s at the SDRAM pins, capture rate 307.2 MB/s
   tb_top: ERROR long: record 3 reference eb2fed0d, model eb2fed0c, observations 9989 9990, e 7924 (first 7924)
   tb_top: ERROR long readback: record 3 reference eb2fed0d, model eb2fed0c, observations 9989 9990, e 7924 (first 7924)
   tb_top: ERROR long: 2 DAC samples differ from the model
   tb_top: long_capture FAIL (4 errors, 0 of them a resume row)

5. Trial runs
=============

The first two runs of the case failed in the whole-word checker, which had
been given both copies of the stimulus. It finds a sample by its content
and takes the time only to choose among equal values, and from the swap on
every value occurs once in each copy. Its guess of the sample index adds
0.5 before a cast that itself rounds (``int'(position + 0.5)`` in
``index_for`` of ``tb_top.sv``, which gives 6 for 5.0004 in Verilator
5.046), so the guess is one sample high whenever a sample leaves a little
after its nominal time. The lines below are from those runs.

.. code-block:: text

   first trial:  matched 3483/3483 zero 2/1 ambiguous 34864
                 ERROR 34738 expected samples missing outside mute events
                 ERROR long: the stimulus never repeated
   second trial: matched 100/100 zero 2/1 ambiguous 982
                 ERROR 982 expected samples missing outside mute events

The first trial was also too short for the stimulus to repeat, and the
shortest length is now 2,500 us. The second trial handed over after 100
matches on each DAC, but the outputs start at row 128, the swap row, so
even the first samples occur twice. The generator now gives the
whole-word checker the first copy alone and the checker by time both
copies, and the hand-over happens before any row of the second copy reaches
the DACs. Both trials found every figure of the capture within its limit.

The double rounding in ``index_for`` is not changed here. In the other
cases it turns a repeated sample value into an ambiguous one, which is not
counted as an error, so such a sample is left unchecked there.

6. Not checked
==============

The long run at the default length was not made. The case has no stalls,
CRC errors, resets, relocks or link clock drift, and the link runs at its
nominal phase. The stimulus repeats every 1.067 ms, so the tables are
addressed by the same 16,384 rows throughout. The write efficiency is read
from the capture writer's port in the RTL, so on a netlist build it is not
measured and the case fails. Only 80 words are read over QSPI, and the rest
of the capture is read from the SDRAM model's memory. The header bits for
over-range, phase slip, arrival phase, release point and swap count are not
compared in this case.
