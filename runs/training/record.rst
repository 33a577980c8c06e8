..
   ===========================================================================
   record.rst -- training loop against the simulated tile
   ===========================================================================

##########################################
Training Loop Against the Simulated Tile
##########################################

1. Run
======

The tables and weights of all eight antennas were trained from the tile's
own captures with ``make training-loop``
at commit 9d0e4e9. The run took 1,240 s of wall time on the 15-core build
machine, which other jobs shared at a load of about 30. The tools were
Verilator 5.046 and Python 3.11 with numpy. Figures and the per-iteration
data are in ``results.json`` beside this record.

Every pass runs the Verilator testbench of ``tb/training`` once per
antenna, eight runs side by side. Each run resets the tile and writes the
configuration into the shadow bank over the QSPI pins at 20 MHz. The link
starts whole signal periods later, and the configuration is swapped in at a
frame start. The run plays the signal over the link and dumps the DAC lanes
of all eight antennas, captures its antenna, stops the link and reads the
capture back over the QSPI pins through the readback window. The trainer
(``model.trainer.train``) runs unchanged on ``model.hil.HardwareLoop``,
whose transmit runs a pass and whose observe returns the aligned captures
in place of the PA model.

The run was repeated on clean checkouts of the release commits b82b0b7
(807 s) and ac02243 (676 s). Their figures are the same as those of 9d0e4e9
for every antenna and iteration, and the ``results.json`` of ac02243
replaces the earlier one.

A first run at commit 31183e8 wrote the configuration at the write port of
the register bus, one word per bus cycle, and kept the link running through
the readback. It took 3,298 s. Its 32 captures are identical word for word
to those of the run at 9d0e4e9, and so are all its figures. Its
``results.json`` is the one of commit 5453d02.

2. Method
=========

The signal is the 4,096-sample slice at offset 12,000 of
``tests/cases/signals_ofdm8.npy``, band-limited to the 9 MHz occupied band
over its own length and scaled back to the slice's RMS. It therefore repeats
without a step, and the link sends it again and again from data row 0.
Every dumped DAC sample of every run is compared with the bit-exact model's
periodic output for the same configuration, and the loop stops on any
difference.

The ADC plays the coupled PA model's response (``CoupledPA``, seed 7) to
that periodic output, interpolated by two to 61.44 MS/s. The file is made
before the run from the model, which the DAC check then shows to be what
the tile transmitted. The playback is rotated so that the loop delay from
the DAC pins to the ADC edge is 293 ns to the nearest observation sample,
and REFERENCE_DELAY is set to the 18 samples that this implies. The
capture is armed 128 rows ahead of a period boundary and triggered by the
frame start there, so every capture of every pass starts on the same
sample of the period. The settings are listed below.

======================================  ==============================================
Setting                                 Value
======================================  ==============================================
FRAME_LENGTH                            256
Signal period                           4,096 input samples (266.7 us)
RECORD_COUNT, PRETRIGGER_COUNT          2,048, 0
REFERENCE_DELAY                         18 observation samples
Trigger                                 frame start
ADC scale                               1/12 code per DAC code at the PA output
ADC offset, removed by OBS_OFFSET       +23 (I), -17 (Q) codes
Trainer                                 dual-input, 3 iterations, 8 terms of order 5,
                                        target gain the PA's small-signal gain
Training window                         2,041 output samples
======================================  ==============================================

The host side parses the header and records (``model.capture``), finds the
first reference in the periodic output by exact match, and aligns the
observation to the reference by cross-correlation at 61.44 MS/s. In every
capture record 0 held output sample 8,183 of the period (the frame start
less the 9 samples of D_r) and the observation lag was 14 samples. The
seven records at the end whose lagged observation lies beyond the capture
are left out, which gives the window. The signal is rolled by 4,059 input
samples for the trainer, so that the window starts at output sample 65.

The trainer's first two transmits carry the identity (its starting
coefficients give unity tables), so the loop reused the runs of pass 0 for
them. The passes that ran are listed below with their wall times in both runs.

====  ==============  ==============  =============  ==============  =========================
Pass  Configuration   Register words  QSPI pins      Write port      Record 0, observation lag
====  ==============  ==============  =============  ==============  =========================
0     identity        0               135 s          948 s           8,183, 14
3     iteration 2     32,920          380 s          1,006 s         8,183, 14
4     iteration 3     32,920          375 s          681 s           8,183, 14
5     trained         32,920          267 s          544 s           8,183, 14
====  ==============  ==============  =============  ==============  =========================

A load over the pins ends 13.25 ms after the reset. The link then starts 51
signal periods (13.60 ms) later than in a run without a load, so the
playback phase and the sample at which the capture starts are unchanged.
The link and DAC models take most of the simulation time, so the readback
runs with the link stopped and the tile muted, after the capture and the
DAC dump have ended. This brought pass 0 from 948 s to 135 s. The last
lines of the antenna 3 run of pass 5 are given below.

.. code-block:: text

   13254750000 tb_training: 32920 register words loaded         over QSPI
   13653625754 tb_training: swap done, SWAP 00000102
   13873509087 tb_training: armed at row 3982 for the frame start at row 4096
   tb_training: capture status=00000248 records=2048 obs_phase=00000100 rf_sel=3
   tb_training: LATENCY 171, link row 5150 at the end of the capture, 16384 rows
   tb_training: PASS
   sdram: 1296 refreshes (gap 12480.0 to 12600.0 ns), 68 activates, 5128 words written, 5632 read, 0 violations

3. Results
==========

ACPR, EVM and NMSE are measured as in the accuracy record, on the PA
model's output for the DAC samples of the run, over one period of the
signal. Before is pass 0 with no predistortion, and after is pass 5 with
the trained configuration. The model loop is the same training with the
bit-exact model and the PA model in place of the tile and its captures, on
the same signal and window. The accuracy columns are the bit-exact figures
of the accuracy record, on the whole 30,720-sample signal.

The ACPR of each antenna in dB is given below.

=======  ======  ======  ==========  ==============  ==============
Antenna  Before  After   Model loop  Accuracy, none  Accuracy, dual
=======  ======  ======  ==========  ==============  ==============
0        -36.86  -53.04  -53.76      -36.89          -54.25
1        -37.33  -46.59  -46.61      -37.43          -47.23
2        -37.66  -45.55  -45.56      -37.68          -47.58
3        -34.31  -47.66  -47.64      -34.39          -52.14
4        -39.89  -52.86  -52.91      -39.54          -53.56
5        -36.95  -45.38  -45.38      -36.93          -46.74
6        -35.75  -48.38  -48.39      -35.77          -51.11
7        -36.42  -49.29  -49.27      -35.63          -50.38
=======  ======  ======  ==========  ==============  ==============

The EVM of each antenna in percent is given below.

=======  ======  =====  ==========  ==============  ==============
Antenna  Before  After  Model loop  Accuracy, none  Accuracy, dual
=======  ======  =====  ==========  ==============  ==============
0        5.516   0.922  1.046       5.430           0.871
1        6.664   1.875  1.874       6.501           1.829
2        6.338   1.715  1.717       6.239           1.671
3        5.786   1.015  1.015       5.787           0.853
4        4.263   1.020  1.020       4.311           0.996
5        6.569   1.848  1.847       6.620           1.825
6        6.191   1.777  1.777       6.155           1.708
7        5.289   1.219  1.218       5.423           1.043
=======  ======  =====  ==========  ==============  ==============

The NMSE of each antenna in dB is given below.

=======  ======  ======  ==========  ==============  ==============
Antenna  Before  After   Model loop  Accuracy, none  Accuracy, dual
=======  ======  ======  ==========  ==============  ==============
0        -21.62  -40.17  -39.16      -21.37          -40.66
1        -21.06  -33.85  -33.86      -21.20          -34.17
2        -22.68  -34.40  -34.40      -22.76          -34.88
3        -20.01  -38.27  -38.27      -20.06          -40.55
4        -24.55  -39.29  -39.29      -24.29          -39.54
5        -21.47  -33.81  -33.82      -21.56          -34.09
6        -20.10  -34.54  -34.53      -20.00          -35.05
7        -21.51  -37.49  -37.49      -21.23          -38.81
=======  ======  ======  ==========  ==============  ==============

Trained from its captures, the tile matches the model loop to 0.05 dB ACPR
and 0.002 points EVM on seven antennas. Antenna 0 is 0.72 dB worse in ACPR
and 0.12 points better in EVM. From its capture the trainer chose
antenna 5 instead of antenna 2 as the third neighbour, and five of its
eight terms differ. The aligned capture differs from the model loop's PA
output only by the 12-bit quantization of the observation. The figures
before training agree with the accuracy record's to 0.8 dB ACPR, the
difference between the short periodic signal and the long one.

After training, the loop stays 0.6 to 4.5 dB ACPR and up to 0.18 points
EVM short of the accuracy record's dual-input figures. The model loop falls
short by the same amounts, so the cause is the training and not the capture
path. The window holds 2,041 samples against 15,296 in the accuracy run,
and the trainer ran 3 iterations against 5. Antenna 3 gains most from the
longer training.

The table below gives the NMSE of the captured observation itself, in dB,
against the PA's small-signal gain times the interpolated signal, over the
2,041 aligned records. These records are the training window, so the
figure after training is taken on the samples that were fitted. It lies
within 1 dB below the NMSE of the PA model's output over the whole period.

=======  ======  ======
Antenna  Before  After
=======  ======  ======
0        -21.66  -40.56
1        -20.94  -34.76
2        -22.76  -35.08
3        -20.11  -39.19
4        -24.25  -39.95
5        -21.47  -33.91
6        -20.08  -35.36
7        -21.69  -38.44
=======  ======  ======

The trainer's error on the captures, in dB, went from -20.1 to -24.3 in
iteration 1, to -31.0 to -38.8 in iteration 2 and to -33.3 to -40.4 in
iteration 3.

4. Checks
=========

In both loop runs every DAC sample dumped in the 33 runs equalled the
bit-exact model's output for its configuration, and DAC B left within 1 ns
of DAC A. A capture run dumps 8,256 samples of both DACs from 20 rows after
the swap, and the calibration run 512. Every capture header
gave its antenna, the frame-start source, 2,048 records, the delay of 18
and no overflow, over-range or phase slip. Its swap count and active bank
were 0 and 0 before any load and 1 and 1 after one. Every record's
reference equalled the periodic model output at its place. CAPTURE_STATUS
read 00000248 (done, SDRAM ready, frame-start trigger) in every capture
run, FAULTS read zero in all 33 runs, and the SDRAM model found no
violation.

``make training-check``, which CI runs, loads a light configuration of 280
register words over the QSPI pins (coupling weights and the first eight
entries of a coupling term on every antenna), checks every DAC sample
against the model, captures 128 records of antenna 3 on a 1,024-sample
period and reads them back over QSPI. It passes the header fields, the
alignment and an NMSE of the observation against the played PA output
below -50 dB, and it fails on a capture with one reference bit flipped. In
its last run 121 of the 128 records were aligned at an NMSE of -62.97 dB,
and the target took 57 s with a fresh build.

5. Not covered
==============

The observation has no noise beyond the 12-bit quantization, the ADC runs
at one phase (5 ns) and one loop delay, and the I/Q matrix of the correction
was left at the identity. The link is stopped during the readback, so a
readback under link traffic is covered by the top-level capture cases only.
The figures are those of one period of a short periodic signal, so they are
not a repeat of the accuracy run, and the loop with the accuracy run's
signal length and five iterations was not run.
