# crescent-dpd

crescent-dpd is an eight-antenna, crosstalk-aware digital predistortion tile
for massive-MIMO radio units, built for one LFE5U-85F-8 in CABGA381. It takes
eight baseband lanes over an LVDS link, interpolates them by two to
30.72 MS/s, forms each antenna's coupling signal from three neighbours,
predistorts every antenna with a dual-input generalized memory polynomial
built from lookup tables, and drives two quad DACs. The host trains tables
and coupling weights through a QSPI register port.

The documents are in `doc/`: the specification (`specification.rst`, with the
table-update protocol in `table_update.rst` as its Section 11), the ports and
register map (`interface.rst`), the pin plan (`pinout.rst`) and the design
review table (`design_review.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`common`, `link`, `datapath`, `output`, `control`, `top`) |
| `sim/ecp5/` | simulation models of the ECP5 primitives that the top level uses |
| `constraints/` | the frozen pin and clock constraints (LPF) |
| `model/` | bit-exact and double-precision Python models, coupled PA model, trainer, metrics; `model/murphi/` the two Murphi models |
| `tb/top/` | self-checking top-level testbench (Verilator), line coverage run |
| `tb/netlist/` | smoke test of the top-level testbench on the synthesized netlist, four-state run (Icarus) |
| `tb/unit/` | unit testbenches, those named `spec_*` written from the specification alone |
| `tests/` | model tests, tests of the checking scripts, planted-fault table (`mutants.tsv`), test inputs in `tests/cases/` |
| `flow/` | synthesis, out-of-context timing, full placement and routing, floorplan regions |
| `scripts/` | LPF, utilisation, timing and coverage checks, planted faults, seed summary, placement picture |
| `runs/` | run records: accuracy, out-of-context unit timing, full-device runs, hold check, coverage, netlist runs |

## Test command

```
make -j4 test
```

This is what CI (`.ci/run`) calls. It runs the Verilator lint, the model
tests (pytest), the LPF check, the tests of the project's checking scripts
(LPF, utilisation, timing and coverage checks), every unit testbench, the
top-level testbench, synthesis of the whole design with synth_ecp5, packing
of the whole design onto the LFE5U-85F with the pin file and a check of every
resource against the device, and the planted-fault check. Placement, routing,
timing and the bitstream are judged by `make release`, which never allows a
timing miss. Tools: yosys with read_slang, nextpnr-ecp5, ecppack, Verilator 5,
Icarus 13, Python 3.11 with numpy and pytest.

Other targets, run outside CI:

| Target | What it runs |
|---|---|
| `make release` | synthesis, four seeds of placement and routing side by side, each judged by `scripts/timing_check.py` (setup of every clock, hold), packing, placement picture, seed summary |
| `make coverage` | the top-level testbench instrumented for line coverage, and the coverage report against 90 % |
| `make model` | both Murphi models (Debian's rumur, C at -O2 -mcx16); `make model-mutants` checks that each planted protocol fault is caught |
| `make accuracy` | the accuracy run of the bit-exact model against double precision (`runs/accuracy/`) |

## Status

The figures below come from the runs named with them. The RTL of commit 5381248
is the one that the full-device figures (run 3), the testbench figures and
the unit figures come from; later commits of this landing change documents,
flow settings and records only.

### Met

| Item | Figure | Run |
|---|---|---|
| Bit-exact model against double precision | every antenna within 0.008 dB ACPR and 0.0002 points EVM (target 0.5 dB, 0.2 points); dual-input worst ACPR -46.7 dB, EVM 1.83 %, against -40.0 dB and 5.24 % single-input | `runs/accuracy/record.rst`, commit dd8aa4a |
| Table-update protocol | both Murphi models pass: 7,234,304 states (message model) and 43,860 states (pipeline model); 20 planted protocol faults caught | `make model`, Table Update Section 11.7 |
| Model tests | 196 pass | `make model-test` |
| Pin file | 177 of 205 balls, every top-level port located with its I/O standard and clock plan frequency; the check fails on 8 broken LPFs | `make lpf-check` |
| Unit testbenches | 10 of 10 pass, four of them written from the specification alone | `make unit` |
| Top-level testbench | 40 of 40 cases pass, every DAC sample of all eight antennas bit-exact against the model | `make tb` |
| Latency | 171 core cycles (1.39 us, limit 2 us), measured equal on all eight antennas to 0.002 ns and the same in every case (resets of each domain, 10 relocks, swaps, both DAC B divider phases) | `make tb` |
| Mute time | 177 ns after a CRC error, 127 ns after a link loss, 33 ns after a lock loss (limit 1 us, specification 400 ns) | `make tb`, case `dr5_mute_time` |
| Units alone at 164 MHz | predistorter 222.9 MHz, half-band 233.9 MHz, combiner 240.2 MHz (3 neighbours) and 210.9 MHz (4), link 186.3 MHz (clk_link) and 185.6 MHz (clk_core), DAC transmitters 373.0 MHz and 224.7 MHz, register bus 178.7 MHz, all on seed 1 | `runs/ooc/` |
| Whole datapath alone at 164 MHz | 173.8 MHz on seed 1, 169.6 MHz with the floorplan regions | `runs/ooc/tx_datapath.rst` |
| Planted faults | 4 live rows (LPF, model, half-band, mute control), each caught | `make mutants` |
| Full device | placed, routed and packed (run 1 and run 3); clk_core 128.34 MHz, clk_link 176.87 MHz, clk_dacb 179.34 MHz and clk_obs 768.64 MHz meet their targets on seed 1 of run 3, and every routed crossing is within its bound | `runs/full/run3.rst` |

### Known issues

1. **clk_bus misses 125 MHz.** Seed 1 of full run 3 reaches 122.44 MHz
   (`runs/full/run3.rst`). Three fixes were made, each from the worst path
   of the run before: registered write enables of the correction registers
   (run 1, 85.83 MHz), one active-bank select per antenna (99.16 MHz) and
   the predistorter and link registers (run 3). The remaining path is the
   host read and copy multiplexer of the correction registers, which spans
   the die because each bank sits beside its antenna; a registered first
   multiplexer level per die half is the next fix. Every other clock meets
   its target on that seed (clk_core 128.34 MHz, clk_link 176.87 MHz,
   clk_dacb 179.34 MHz, clk_obs 768.64 MHz).
2. **Release timing not met on four seeds.** Seed 1 misses clk_bus as
   above. Seeds 2 and 4 of run 3 were still routing after about 80 minutes
   (15,466 and 37,322 arcs left) when this landing was made, so they have
   no figures, and the route stalled on seed 3, so router1 does not always
   finish on this design.
3. **CI takes about an hour, not 20 minutes.** The packing check places and
   routes the whole design exactly as the release run of seed 1, which took
   about 60 minutes in run 3. Runs without timing-driven placement took 28
   minutes on an earlier netlist but stalled or crawled on this one (run 3,
   Section 5). Synthesis takes under 3 minutes, and the lint, model tests,
   unit testbenches (about 5 minutes) and top-level testbench (about 6
   minutes) run beside it.
4. **Hold is not shown to be checked.** nextpnr 0.11.1 reports hold (min
   time) violations when it finds any, and it found none, but a run with a
   known hold violation was not made, so the check is not counted.
5. **Release checks not yet run:** line coverage of the RTL by the
   testbench (90 % target), the testbench smoke test on the synthesized
   netlist (the tool library has no simulation models of DP16KD and
   MULT18X18D), and a four-state run of the top level in Icarus (four-state
   runs exist for the link, output, predistorter and control units only).
6. **Units not built:** observation correction and alignment, pre-trigger
   buffer, capture writer, SDRAM controller, power monitors and PA
   protection. Their ports are at the top and drive safe levels
   (interface Section 1). Design review findings DR-4, DR-12 and DR-14 stay
   open with them.
7. **Fourth neighbour not placed.** The combiner builds and passes its test
   with four neighbours (210.9 MHz alone), but the full device was not
   placed with it. Run 1 filled DSP row 58 in both halves, so the
   multiplier rows of design review DR-10 must be allocated again.
8. **EBR and LUT use differ from the estimates.** The tables take 128 EBR
   instead of 64, because a true dual-port block port is at most 18 bits
   wide (specification Section 10.4), so the design uses 136 of 208 EBR
   against 77 planned for the built units. It uses 29,691 LUT4 against
   43,900 estimated for the built units.
9. **Input and output I/O timing not analysed.** nextpnr does not time the
   IDDRX2F and ODDRX2F paths at 491.52 Mb/s, the IDDRX2F bit order is
   assumed (first bit on Q0), and the margin of the sample marker into
   clk_dacb (2.03 ns less clock-tree skew) is not checked on the routed
   design.
10. **Test depth.** `dr1_relock` makes 10 relocks and 3 core resets, not the
   100 and 10 that design review DR-1 names. No case moves the arrival two
   cycles from its calibration, so the latency fault is seen only through a
   planted fault. At a reference loss two DAC samples start 1.4 and 3.4 ns
   before the transmit enable falls and finish after it; the testbench
   accepts them under the assumed DAC behaviour of specification
   Section 14, and checks that every bit before the fall is correct.
11. **Table port clock alone.** The predistorter's table port misses 164 MHz
   out of context (158.8 to 160.2 MHz); it runs on clk_bus at 125 MHz in
   the design, where the full-device run times it.
12. **Planted-fault table order.** Rows M005 to M007 were drawn and run
    before they were committed, not after. M003 and M006 are equivalent and
    M005 does not build (`tests/mutants.tsv`).
