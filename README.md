# crescent-dpd

crescent-dpd is an eight-antenna, crosstalk-aware digital predistortion tile
for massive-MIMO radio units, built for one LFE5U-85F-8 in CABGA381. It takes
eight baseband lanes over an LVDS link, interpolates them by two to
30.72 MS/s, forms each antenna's coupling signal from three neighbours,
predistorts every antenna with a dual-input generalized memory polynomial
built from lookup tables, and drives two quad DACs. An observation receiver
switched across the eight PAs returns through a dual 12-bit ADC, and a
capture stores the selected PA's transmitted output beside its observation
in an SDR SDRAM. Power monitors and PA protection watch every antenna. The
host reads captures and trains tables and coupling weights through a QSPI
register port.

The documents are in `doc/`: the specification (`specification.rst`, with the
table-update protocol in `table_update.rst` as its Section 11), the ports and
register map (`interface.rst`), the pin plan (`pinout.rst`) and the design
review table (`design_review.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`common`, `link`, `datapath`, `output`, `control`, `capture`, `protection`, `top`) |
| `sim/ecp5/` | simulation models of the ECP5 primitives that the top level uses |
| `constraints/` | the frozen pin and clock constraints (LPF) |
| `model/` | bit-exact and double-precision Python models, coupled PA model, trainer, metrics, capture format and the hardware-in-the-loop adapter; `model/murphi/` the two Murphi models |
| `tb/top/` | self-checking top-level testbench (Verilator), line coverage run |
| `tb/models/` | SDR SDRAM model with timing checks, ADC model, board delays |
| `tb/training/` | testbench of the training loop against the simulated tile |
| `tb/netlist/` | smoke test of the top-level testbench on the synthesized netlist, four-state run (Icarus) |
| `tb/unit/` | unit testbenches, those named `spec_*` written from the specification alone |
| `tests/` | model tests, tests of the checking scripts, planted-fault table (`mutants.tsv`), test inputs in `tests/cases/` |
| `flow/` | synthesis, out-of-context timing of one unit and of every unit (`ooc_all.sh`), full placement and routing, floorplan, marker delays and multiplier ties |
| `scripts/` | LPF, utilisation, timing, hold and coverage checks, planted faults, seed summary, placement picture, per-unit utilisation, training loop |
| `runs/` | run records: accuracy, training loop, full-length and long captures, out-of-context unit timing, full-device runs, hold check, coverage, netlist runs, synchronizer model, latency, clocks, core clock stop, planted faults |

## Test command

```
make -j4 test
```

This is what CI (`.ci/run`) calls. It runs the Verilator lint, the model
tests (pytest), the LPF check, the tests of the project's checking scripts
(LPF, utilisation, timing, hold, coverage, seed-summary and unit-runner
checks), every unit
testbench, the top-level testbench, a short training-loop check (a
configuration written over QSPI, every DAC sample against the model, one
capture read back over QSPI), synthesis of the whole design with
synth_ecp5, packing of the whole design onto the LFE5U-85F with the pin
file and a check of every resource against the device, and the
planted-fault check on the fixed subset of the table named by `MUTANTS_CI`
in the Makefile. Placement, routing, timing and the bitstream are judged by
`make release`, which never allows a timing miss. Tools: yosys with
read_slang, nextpnr-ecp5, ecppack, Verilator 5, Icarus 13, Python 3.11 with
numpy and pytest.

Other targets, run outside CI:

| Target | What it runs |
|---|---|
| `make release` | synthesis, utilisation per unit against the estimates, four seeds of placement and routing side by side, each judged by `scripts/timing_check.py` (setup of every clock) and `scripts/hold_check.py` (hold against the assumed skew and fast-corner derate), packing, placement picture, seed summary (clocks, hold, every crossing by register name, the marker window) |
| `make coverage` | the top-level testbench instrumented for line coverage, and the coverage report against 90 % with the branch arms beside it |
| `make tb-sync` | every top-level case with the random synchronizer model at `SYNC_WINDOW_NS` (2.0 ns) and `SYNC_SEED` (1) (`runs/sync/record.rst`) |
| `make ooc-all` | every unit placed and routed alone against a third above its clock (`runs/ooc/release.rst`) |
| `make netlist-smoke` | the top-level testbench on the synthesized netlist, for the cases in `NETLIST_CASES` |
| `make xcheck` | the four-state run of the synthesized netlist in Icarus, and the same run with an X planted on an input |
| `make model` | both Murphi models (Debian's rumur, C at -O2 -mcx16); `make model-mutants` checks that each planted protocol fault is caught |
| `make accuracy` | the accuracy run of the bit-exact model against double precision (`runs/accuracy/`) |
| `make training-loop` | the training loop: the tile's own captures of the PA model's response, read over QSPI, train the tables, and the output is measured again (`runs/training/`) |
| `make capture-full` | one capture of the whole SDRAM (3,355,440 records, about 110 ms) at unit level with the SDRAM model's checks (`runs/capture/full_length.rst`) |
| `make long-run` | one top-level capture at full rate over `LONG_US` of simulated time (default 50,000 us, about 105 minutes on an idle core; the release run used 25,000 us), every DAC sample checked against the model and every record in the SDRAM, summary in the build folder (`runs/capture/long_run.rst`) |
| `make mutants-all` | every row of the planted-fault table, the reset-control rows against their top-level cases included, four at a time |

## Release 1.0.1

Release 1.0.1 (`VERSION`) is commit ac02243. Every figure of the status
table below comes from a clean checkout of that commit with an empty
`build/`, made with the target named in each row on the 15-core build
machine, where the release targets ran side by side, unless the row names
another commit. Later commits add the run records, this README and the
design review entries of the release and, from 42f1f3a on, a testbench
check that the link divider sequence starts on time, and change no RTL,
constraint or flow file.

At the release every clock is met on all four seeds with every crossing
and marker check included, and the bitstream packs. Hold is not met at the
specification's figures: with the fast corner at half of nextpnr's minimum
delays and 0.45 ns of skew on one clock, about 25,000 of the 108,358
same-clock register inputs of every seed are below zero, by up to 0.42 ns,
so `make release` ends with a failure after packing seed 1 (known issue 1).
Every port has its pin and I/O standard, every crossing is listed,
synchronized and bounded in the routed delays, every external interface
has a timing budget with its assumed figures marked, the testbench covers
97.6 % of the RTL lines, the netlist smoke test and the four-state run
pass, and the full-length and long captures show the stated rates. Open at
the release, each with its cause in the known issues: hold, the fourth
neighbour (the later change) is not built, the phase tag can pair one
sample apart between captures where the ADC clock edge meets the marker
(DR-48), the hold check and the marker window rest on assumed clock
figures, DAC B's lanes leave 0.66 to 0.99 ns after DAC A's at the pins,
and the transmit datapath and its table ports miss a third above their
clocks when placed alone, though the complete tile meets them.

The bitstream is rebuilt from a clean checkout as follows.

```
git clone <repository> crescent-dpd
cd crescent-dpd
git checkout ac02243
make release
```

`make release` synthesizes the design, places and routes seeds 1 to 4 side
by side (13 to 28 minutes of routing each in run 18), packs seed 1 into
`build/pnr/seed1/crescent_dpd_top.bit` and judges every seed, which fails on
hold as known issue 1 gives. The tools of the
release run are given below.

| Tool | Version |
|---|---|
| yosys (synth_ecp5, read_slang) | 0.69+post (git sha1 v0.69) |
| nextpnr-ecp5 | 0.11.1 |
| ecppack (Project Trellis) | 1.4-12-ge821bcb |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| Python | 3.11.7 with numpy 2.4.6 and pytest 9.2.0 |
| rumur | v2025.02.02-1 (Debian) |

## Status

The figures below come from commit ac02243, release 1.0.1, unless a row
names another commit.

### Met

| Item | Figure | Run |
|---|---|---|
| Bit-exact model against double precision | every antenna within 0.008 dB ACPR and 0.0002 points EVM (target 0.5 dB, 0.2 points); dual-input worst ACPR -46.7 dB, EVM 1.83 %, against -40.0 dB and 5.24 % single-input; commit b82b0b7, the model is unchanged since | `make accuracy`, `runs/accuracy/record.rst` |
| Training loop on the simulated tile | all eight antennas trained from the tile's own captures read over QSPI at 20 MHz: ACPR from -34.31 to -39.89 dB before to -45.38 to -53.04 dB after, EVM from 4.26 to 6.66 % to 0.92 to 1.88 %, NMSE from -20.0 to -24.6 dB to -33.8 to -40.2 dB; every DAC sample of every run equal to the bit-exact model; 676 s | `make training-loop`, `runs/training/record.rst` |
| Table-update protocol | both Murphi models pass: 7,234,304 states (message model) and 43,860 states (pipeline model); 20 planted protocol faults caught | `make model`, `make model-mutants`, Table Update Section 11.7 |
| Model and script tests | 217 model tests and 148 script tests pass | `make model-test`, `make script-test` |
| Pin file | 177 of 205 balls, every top-level port located with its I/O standard and clock plan frequency; the check fails on 8 broken LPFs | `make lpf-check` |
| Unit testbenches | 16 of 16 pass, six of them written from the specification alone (among them the SDRAM word port, the capture units driven from the registers and the power monitors and PA protection) | `make unit` |
| Top-level testbench | 85 of 85 cases pass, every DAC sample of all eight antennas bit-exact against the model | `make coverage` (the 85 cases instrumented), `make test` |
| Latency | LATENCY reads 176 core cycles, the middle of a span of 173.87 to 177.87 cycles (1.415 to 1.447 us, limit 2 us) from a frame-lane word at bb_frame_p to the DAC word at DAC A's pins that carries its sample, over the link phases with the release point calibrated; 174.04 to 177.79 cycles at the 17 phases of `latency_pins`; equal on all eight antennas to 0.002 ns and the same in every case (resets of each domain, 100 relocks with 10 core resets, swaps, both divider phases of the core, link and DAC B, clock stops) | case `latency_pins`, `make coverage`, `runs/latency/pin_latency.rst` |
| Mute time | 177 ns after a CRC error, 94 ns after a link loss, 113 ns after a lock loss, 306 ns after a stop of clk_core with the PLL locked (limit 1 us, specification 400 ns for link faults) | cases `dr5_mute_time` and `core_clock_stop` |
| PA protection | alarm to pa_en low 158.7 ns and to zero at the DAC pins 244 ns, over-power to zero 67.5 ns after the threshold is crossed, 118.0 ns in the first window after a re-phase of the output grid (limit 400 ns); the other seven antennas bit-exact and at unchanged latency | cases `protection_alarm`, `protection_overpower`, `protection_overpower_rephase` |
| FAULTS after a link reset | a LINK_RESET after a cleared mark fault, after a cleared CRC error and with no fault sets neither bit 0 nor bit 2 | case `link_reset_faults`, `runs/link/link_reset.rst` |
| First access after each reset | a register write and a read placed in the first cycle after the core, link, observation, SDRAM controller and bus resets, in mid-traffic, each served as `doc/interface.rst` gives | cases `reset_access_*` |
| Capture | a capture of every antenna with the reference bit-exact against the DAC samples and the observation against the ADC stimulus; the pairing offset the same in every capture of the normal run, after observation, core, bus and SDRAM resets and with clk_obs half a core cycle later; pre-trigger counts 0 and 8,128 with a refresh pending at the trigger; every trigger source; an overflow flagged in FAULTS bit 12 | cases `capture_*` |
| Full-length capture | 3,355,440 records (109.2 ms) stored and checked at unit level, none lost, 8,388,608 words, 98.46 % write efficiency (specification 70 %), refresh gaps 12.448 to 12.600 us, no SDRAM model violation; commit b82b0b7, the capture units are unchanged since | `make capture-full`, `runs/capture/full_length.rst` |
| Long capture at the top level | 25 ms of simulated time with all eight lanes at 491.52 Mb/s and a capture of antenna 5: 768,000 records stored and checked at 307.201 MB/s at the SDRAM pins (specification 307.2 MB/s), 98.47 % write efficiency, no SDRAM model violation, no lost or wrong record, 28 records read back over QSPI, 738,098 DAC samples bit-exact; 2,670 s at 9.44 us per second; the unit-level full-length capture stands for the rest of the 110 ms | `make long-run LONG_US=25000`, `runs/capture/long_run.rst` |
| Four-state run (Icarus, netlist of the complete tile) | no driven control or data output is X or Z in 12,800 samples from the DAC reset release (2.71 us) to 15.51 us, SDRAM pins at their reset levels; the check reports an X planted on a PA alarm input | `make xcheck`, `runs/netlist/record.rst` |
| Netlist smoke test (complete tile) | 7 top-level cases on the synthesized netlist (also on 42f1f3a, whose netlist shell has the new stand-ins), every DAC sample of all eight antennas bit-exact, 115.54 core cycles from each row's frame word to its first sample at the pins as on the RTL | `make netlist-smoke`, `runs/netlist/record.rst` |
| Line coverage of the RTL | 97.56 % of the RTL lines (3,236 of 3,317), 85 cases instrumented (target 90 %); 1,492 of 1,530 branch arms (97.5 %, no target) | `make coverage`, `runs/coverage/record.rst` |
| Units alone at a third above their clock | every unit from the release commit, seed 1, against 164 MHz (clk_core, clk_link, clk_dacb) or 167 MHz (clk_bus): predistorter 206.48 MHz, half-band 219.49 MHz, combiner 266.81 MHz, link 191.20 MHz (clk_link) and 175.47 MHz (clk_core), DAC transmitters 277.09 MHz (clk_core) and 226.19 MHz (clk_dacb), mute control 302.30 MHz, core port 245.16 MHz, register bus 232.23 MHz, correction file 187.93 MHz, table loader 280.35 MHz; capture core 185.53 MHz (clk_core), capture buffer 270.49 and 251.76 MHz, capture control 229.15 MHz, capture writer 226.40 MHz, observation front end 201.41 MHz (clk_obs, target 82 MHz), SDRAM scheduler with its request slice 191.86 MHz, readback 184.26 MHz, power monitor 193.35 MHz, PA protection 295.86 MHz, protection registers 260.82 MHz (clk_bus); 27 of 30 clocks meet, and the transmit datapath (158.58 MHz; 198.22 and 146.95 MHz on seeds 2 and 3 of the unchanged datapath at b82b0b7) and the table ports (156.10 and 158.25 MHz) miss (known issue 10) | `make ooc-all`, `runs/ooc/release.rst` |
| Complete tile placed and routed | every clock and every crossing and marker check met on all four seeds, hold not (known issue 1): clk_core 125.34 to 137.70 MHz (122.88), clk_bus 125.98 to 142.23 MHz (125), clk_link 162.05 to 166.61 MHz, clk_dacb 137.82 to 143.20 MHz, clk_obs 215.19 to 227.48 MHz (61.44); router1 761 to 1,661 s; seed 1 packs into a 1,616,361-byte bitstream | `make release`, `runs/full/run18.rst` |
| Crossings | every register reached from another clock held by the name of its row and within its bound on every seed; largest arrivals 6.39 ns (register writes, bound 8.0 ns) and 5.50 ns (power results, 8.0 ns) | `make release` (`scripts/pnr_summary.py`) |
| Sample marker window | every sampler at least 0.76 ns of setup and 0.73 ns of hold on every seed (required 0.30 ns), marker route 0.36 to 0.68 ns | `make release`, specification Section 5.1 |
| Interface timing budgets | every external interface budgeted with setup and hold at the pads, smallest margins 0.244 ns (DAC B frame lane hold) and 0.30 ns (baseband link), assumed figures marked | specification Sections 13.1, 13.8 and 17 |
| Packing of the complete tile | the whole design maps onto the LFE5U-85F with the pin file: 48,144 of 83,640 logic cells, 50,753 flip-flops, 177 of 208 EBR, 136 of 156 multipliers, 146 I/O sites, 3 of 4 PLLs | `make release`, `make pack-check` |
| Planted faults | 66 of 66 live and missed rows ended as listed on 42f1f3a, which adds a check of the link divider sequence's start to the testbench (M080 was not caught at ac02243): 61 caught (the LPF, the model, every unit of the transmit path, control, capture, SDRAM and protection, the handshake, the reference monitor and the divider sequence), 5 missed and listed (known issue 13); CI's 14 rows caught | `make mutants-all`, `make mutants`, `runs/mutants/record.rst` |
| CI time | 9 min 4 s for `.ci/run` on a clean clone of dfea7b0 with an empty HOME on the idle build machine, and 9 min 45 s on 4bc59ba while release targets shared it; 85 top-level cases, 16 unit testbenches, 14 planted faults, training check, synthesis and pack check | `.ci/run` |

### Known issues

1. **Hold is not met at the specification's figures.**
   `scripts/hold_check.py`, run by `flow/pnr.sh` and by the seed summary,
   judges every same-clock register input of a routed seed at a fast corner
   of half of nextpnr's minimum delays of speed grade 8, with the hold time
   of each input pin from the same data and 0.45 ns of skew on one clock,
   the figures fixed before the first run (specification Sections 3.3 and
   14). Every seed of the release run fails: 24,682 to 25,286 of 108,358
   inputs are below zero, and the smallest margins are -0.388 ns (seed 1,
   the best), -0.392, -0.421 and -0.419 ns, on table write enables
   (`runs/full/run18.rst`). Any other input reached from a register
   through a short route is at -0.363 ns, because a flip-flop to
   flip-flop connection arrives in 0.639 ns and needs 1.364 ns at these
   figures. nextpnr's own hold analysis passes every seed. No fix was
   made. The data sheet's skew and fast-corner figures were not found, and
   delay in the flow would take at least 25,000 LUTs, which nextpnr has no
   step to keep against its router (`runs/hold/record.rst`, Section 6.4).
   The sample marker is held to a window of setup and hold that adds an
   assumed 1.0 to 2.0 ns of clock insertion, which nextpnr does not count
   (Section 5.1). None of the skew, derate or insertion was checked against
   the data sheet, because its tables were not in the copies at hand, and
   the PLL phase, jitter and offset rows of Section 14 were typed without
   it. Crossings between clocks rest on their synchronizers, and the pad
   side on the interface budgets of Section 17.
2. **Seed margins.** The four seeds of the release run (run 18) meet every
   clock with 2.46 to 14.82 MHz of clk_core slack and 0.98 to 17.23 MHz of
   clk_bus slack. Seed 2 has the least, on the path from the core port's
   stored release point into the elastic buffer's slot enable, 6.86 ns of
   route across the die. Only seeds 1 to 4 were run on the release commit.
3. **Some arrival and clock faults are caught only in part.** The elastic
   buffer flags a release that leaves the input slot of its first clean
   release (specification Section 5.2), but that slot is taken again after
   a loss of the core PLL lock or a stop of clk_core, so an arrival that is
   three cycles off at that moment is not flagged. A stop of clk_core with
   the PLL still locked is seen by the core clock check of specification
   Section 4.5 only when it lasts about four reference periods or more.
   Shorter stops are caught by the buffer fill check alone, and with a stop
   of one reference period seven samples leave 32.55 ns late before the
   mute (`runs/core_clock/record.rst`). Until the transmit enable falls
   after a longer stop (at most 358 ns), DAC A's lanes stay frozen and the
   DAC converts whatever it last took. While clk_core is stopped the PA
   alarm inputs are not watched and pa_en keeps its level.
4. **Fourth neighbour not built.** The combiner builds and passes its test
   with four neighbours (210.9 MHz alone), but the tile is built and placed
   with three (`NEIGHBOURS` in `rtl/common/dpd_pkg.sv`). The fourth takes
   one multiplier per antenna, 144 of 156, so the DSP rows of design review
   DR-10 must be allocated again and the right half must give 68 of its 72
   multiplier sites to its antennas and interpolators.
5. **EBR, multiplier and LUT use differ from the estimates.** Synthesis of
   the release gives 43,824 LUTs (counting a carry cell and a
   distributed RAM cell as two) against 48,900 estimated, 177 of 208 EBR
   against 119 and 136 multipliers against 100. The tables take 128 EBR
   instead of 64, because a true dual-port block port is at most 18 bits
   wide (specification Section 10.4), and the predistorters take 88
   multipliers instead of 56 for the cross terms of DR-15. Per unit,
   `scripts/unit_utilization.py` prints the figures against the estimates
   (`make release`).
6. **I/O timing rests on budgets.** nextpnr does not time the IDDRX2F and
   ODDRX2F paths at 491.52 Mb/s or the I/O-cell registers, so every
   external interface is closed in its budget of specification Section 17
   (Sections 13.1 and 13.8 for the ADC and the SDRAM reads), on figures
   marked assumed in Section 14 that were taken from the vendor's
   high-speed I/O note and the Trellis timing data, not from the current
   data sheet. The smallest margins are 0.244 ns of hold on DAC B's frame
   lane and 0.30 ns on the baseband link at its reset delay. DAC B's clock
   and data lanes take a 33-tap output delay to line up with its emulated
   LVDS frame lane (DR-37), and the same delay on DAC A stopped the packer
   on the bank 6 and 7 edge clocks, so DAC B's lanes leave 0.66 to 0.99 ns
   after DAC A's at the pins. The output delay cell's own fixed delay is
   not in the timing data. The link's hold miss at tap 0 (DR-38) and the
   frame lane's setup miss have no case that shows them failing at the
   pads, because the simulation has no clock insertion delay. The divider
   synchronization of Section 4.4 is not checked against the vendor's
   start-up sequence, because the section of the high-speed I/O note that
   gives it was not found in the copies at hand.
7. **Test depth.** The random synchronizer model sits in front of the first
   flop of every synchronizer and Gray-pointer crossing except the shadow
   correction registers, the table RAM ports, the asynchronous clears and
   the transmit marker samplers, whose window is budgeted instead.
   `make tb-sync` (2.0 ns window, seed 1) on the release commit passes 78
   of 85 cases: seven capture cases fail on DR-48 (known issue 17)
   (`runs/sync/record.rst`). At a window of one core period, 12 arrival and
   capture cases failed on the branch that added the model, and those
   failures were not analysed. `arrival_uncertain` passes at the release
   (arrivals 0/3/13/0 in 16 relocks), but with an arrival one cycle late in
   about one relock in eight, its sixteen relocks can all take one arrival
   about one time in eight, and the case then fails. The supervisor's flag
   of a running link divider sequence has no case that stops the forwarded
   clock during a LINK_RESET. `latency_pins` measures 17 link phases a
   quarter cycle apart, and the edges of the latency span were found by
   runs between them (`runs/latency/pin_latency.rst`). The `reset_access_*` cases force the reset request at the
   register bus output for one bus cycle, because over QSPI a CONTROL write
   cannot be followed that closely by another access, and the core and
   observation logic see the access only through the bus side. The
   training loop trains on 2,041 samples for 3 iterations against 15,296
   and 5 in the accuracy run, and its observation has no noise beyond
   12-bit quantization and one ADC phase. The netlist smoke test runs seven
   cases of the 85.
8. **Coverage limits.** Line coverage and Verilator's branch arms are
   measured (97.6 % and 97.5 %), not expression or toggle coverage, and
   the unit testbenches are not counted.
9. **Icarus does not accept the RTL** (`correction_file.sv` line 222 and
   others), so the four-state run is made on the synthesized netlist only.
10. **Transmit datapath and table ports alone.** The transmit datapath
    alone, with the die-half regions, reaches 158.58 MHz against 164 MHz on
    seed 1 of the release commit (`make ooc-all`, `runs/ooc/release.rst`),
    where the candidate d6c77b3 gave 175.22 to 181.00 MHz on three seeds. Its
    worst path lies inside antenna 5's predistorter (envelope step to the
    overflow mask, 2.87 ns of one route), not in the combiner that changed.
    Seeds 2 and 3 (b82b0b7, same datapath) give 198.22 and 146.95 MHz, so the datapath alone meets
    its target on one seed of three. The table ports, on clk_bus at 125 MHz
    in the tile,
    reach 156.10 MHz in the datapath and 158.25 MHz in the predistorter
    alone against the 167 MHz that a third above clk_bus would be. The
    complete tile meets both clocks on every seed, with 2.46 MHz of
    clk_core and 0.98 MHz of clk_bus left on its worst seed (run 18).
11. **router1 stall not fixed.** Runs 3 to 7 lost one seed in four to a
    router1 stall, which fills with the constant pins of the multipliers
    (`runs/full/router_stall.rst`). Leaving the unused clock, enable and
    reset pins of every multiplier unconnected (`flow/dsp_ties.py`) let
    seven of eight seeds of run 14 finish, but seed 5 stalled with 72 arcs
    left, and the last batches of the others still take minutes.
    In the release run seeds 1 to 3 finished router1 in 761 to 906 s, and
    seed 4 spent 536 s on its last 50 arcs and finished in 1,661 s.
12. **Planted-fault table order.** Rows M005 to M007 were drawn and run
    before they were committed, not after. Every later row was committed
    before its first run.
13. **Planted faults missed.** Five rows of `tests/mutants.tsv` are listed
    as `missed`: M018 (the port B reset of a table RAM, in the
    `ifdef SYNTHESIS` branch that no RTL simulation compiles), M044 (the
    core clock check firing after two quiet reference edges, which the
    testbench never produces while clk_core runs), M052 (the frame lane's
    LANE_DELAY write decode, which the control unit testbench never
    writes), M058 (the capture writer's pointer taken one core cycle late,
    which changes nothing unless it lies exactly 8,192 records behind) and
    M063 (a settings copy timed out one bus cycle early, still inside the
    specification's bound). `make mutants-all` on 42f1f3a ran all 66 live
    and missed rows, and each ended as listed. On the release commit
    ac02243 M080 (the link divider sequence started at the end of its
    request) was not caught, because no case timed the sequence
    (`runs/mutants/record.rst`).
14. **Power results need the count bracket.** POWER_MEAN and POWER_PEAK are
    read straight from the result registers in clk_core, so a read taken
    while a window loads can return a mixed value. The host must read
    POWER_COUNT before and after and use the results only when both agree
    (specification Section 12.3). If clk_core stops within the 14 cycles
    of a load, the results read mixed and the count does not show it. A
    load of the power monitors that comes early, when the output grid is
    phased again, drops the window in progress and starts an over-power
    block (DR-39), which forgets up to seven samples, so a trip can come
    later than 400 ns after the first sample that is too strong. In the
    top-level testbench early loads came only just after core resets, with
    no window open.
15. **Crossing rows rest on register names.** The seed summary matches every
    row of the crossing table by the names of its capturing registers, so
    a register reached from another clock that no row names fails as
    unlisted, and a row with none of its registers in the run fails.
    Registers whose names synthesis dropped are listed under the names it
    derives from neighbouring nets, so a new synthesis can rename them and
    fail the check until the rows follow, and the second stage of the DAC B
    reset synchronizer takes the name of the pin register that it feeds.
    nextpnr names only the first launch clock of a register input reached
    from several clocks, so those inputs (the shadow correction registers,
    the power result registers read by the register port and some reset
    flops) are matched by name and capture clock alone. nextpnr's model of
    multipliers that share a DSP block's clock lines is not otherwise
    checked (`runs/full/run13.rst`).
16. **Capture writer depth.** 33 endpoints of the capture writer (its queue
    and fetch counters and the word address) still sit behind five LUT
    levels (`runs/ooc/capture.rst`, Section 6).
17. **Phase tag across captures (DR-48).** The phase tag takes the sample
    marker through two flops in clk_obs, so where the ADC clock edge falls
    within the marker's sampling uncertainty an arm can set the tag one
    observation sample apart from the arm before, and the pairing offset e
    of two captures then differs by one. `make tb-sync` shows it on six
    capture cases. The host must align each capture by its own
    correlation until the tag takes the clk_obs edge away from the marker.
18. **Reset releases not shown failing.** The reset-control registers that
    left reset straight from an asynchronous source (DR-40) are released
    through synchronizers since the release, but no simulation shows a
    metastable release, so the fault was found by reading the routed
    paths and not by a failing case.
