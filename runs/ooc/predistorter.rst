..
   ===========================================================================
   predistorter.rst -- out-of-context timing of the predistorter
   ===========================================================================

##################################
Predistorter, Out-of-Context Run
##################################

1. Result
=========

One antenna's predistorter (module ``predistorter``) was placed and routed
alone with ``flow/ooc.sh predistorter 164 OUTDIR SEED`` on the files
``rtl/datapath/predistorter_mult.sv``, ``predistorter_isqrt.sv``,
``predistorter_table.sv`` and ``predistorter.sv``, at commit 97344b8, on
seeds 1 to 3 side by side. The core clock (``clk``) meets the 164 MHz target
on every seed. The table port clock (``tbl_clk``) misses it on every seed.
That clock is clk_bus at 125 MHz in the design, where the same path has
about 1.7 ns of slack. The figures are given below.

====  ================  ====================  ============  ==========
Seed  clk Fmax (MHz)    tbl_clk Fmax (MHz)    COMB cells    Flip-flops
====  ================  ====================  ============  ==========
1     222.92            160.21 (miss)         3417          3584
2     233.70            159.31 (miss)         3417          3584
3     225.17            158.81 (miss)         3417          3584
====  ================  ====================  ============  ==========

The unit's latency is 44 core cycles from ``in_valid`` to ``out_valid``
(``LATENCY``), which the unit testbench measures on every sample. Both the
unit testbench (``tb/unit/predistorter/run.sh``, Verilator and Icarus) and
the specification testbench (``tb/unit/spec_predistorter/run.sh``) pass at
this commit. Of the top-level testbench only the cases ``smoke`` and
``dr2_swap_boundary`` were run, and both pass with the LATENCY register at
171 cycles.

Inside the whole transmit datapath the unit limited the core clock to 133 to
155 MHz before the changes of Section 2. The figures of that context, before
and after, are kept in the transmit datapath record.

2. Pipeline
===========

Alone, the unit placed its EBR and DSP blocks close together. Beside seven
other antennas they sit in separate rows (DSP rows 10, 34 and 58, EBR rows
22, 46, 70 and 82), so every hop between a block and the fabric logic that
it talks to now has a register at each end. The stages added at 3b61447 are
listed below. Steps count core cycles from ``in_valid``.

=================================  ======  =====================================
Register                           Step    Path that it cuts
=================================  ======  =====================================
``scaled_q``                       23, 24  gain multiplier output to the shift
``address_pick_q``                 28-31   address multiplexer to the EBR row
DP16KD output register (port A)    31-34   EBR read to the entry registers
``k1_q``, ``k2_q``, ``k3_q``       37-40   MAC products to the term adders
=================================  ======  =====================================

The per-term ``read_addr`` register is the EBR end of the address hop, and
the pre-add registers ahead of the three MAC multipliers are the DSP end of
the entry hop. They were already present. At 3b61447 the basis samples were
read from the distributed RAM at steps 28 to 31 and delayed to meet their
entries. Section 6 moves that read to steps 32 to 35.

The table blocks are instantiated as DP16KD, because synthesis infers them
with the output register off. The simulation branch of
``predistorter_table.sv`` models the same two-cycle read. The instantiated
blocks were compared with those that synthesis inferred before: address on
AD[12:4], byte enables and write enable on the loader port, read-before-write
on that port, and the power-up rows of term 0 hold 16,384 in every word.

Four stages keep LATENCY a multiple of four above its old value, so the grid
phase at which the DAC word is loaded does not move. The datapath latency is
74 cycles and the baseband-to-DAC total 171 cycles (1.39 us).

Two changes that add no latency followed the datapath runs. The address
saturation is decided beside the shift (b9a1587): a mask of the product
bits at and above 8 + S is registered with the shift amount, the OR of the
masked product is registered beside ``shifted``, and a single LUT then
precedes ``address_x`` and ``address_c``. The envelope stage and each MAC
keep their own copies of the step and tag lines (97344b8), under the keep
attribute, so that a strobe crosses the unit only between two registers
when the unit is spread over the die. The term configuration is selected
inside each MAC by its own tag copy.

3. Resources
============

Synthesis with ``synth_ecp5`` gives the cells below for one antenna, with the
figures before the change beside them.

===============  =======  =======  =========================================
Cell             Before   After    Note
===============  =======  =======  =========================================
MULT18X18D       11       11
DP16KD           16       16       two 512 x 18 blocks per term
LUT4             1,726    1,845
CCU2C            595      595
TRELLIS_DPR16X4  32       32       basis history
TRELLIS_FF       3,276    3,584    204 of those added hold the MAC products
===============  =======  =======  =========================================

The multipliers are used as follows: one each for the squares of x and c,
one each for p and q, one for the envelope gain, and three in each of the two
complex MACs.

Each term takes two DP16KD instead of one. A 36-bit port exists only in the
pseudo-dual-port mode, which has one write port and one read port. The table
needs a read port in clk_core and a read and write port in clk_bus that moves
a whole 34-bit entry per cycle, so both ports are true dual-port ports of at
most 18 bits. Eight terms then need 8 x 34 = 272 bits per clk_bus cycle on
port B, against 8 x 18 = 144 bits from eight blocks. The I and Q halves
therefore sit in separate blocks of 512 x 18. Eight antennas take 128 DP16KD
instead of 64, and the device total rises from the planned 119 to 183 of 208.
One block per term is possible only if port B moves an entry in two clk_bus
cycles, which changes the table loader's copy sequence.

4. Critical paths
=================

On seeds 1 and 2 the worst clk path is now the sum of a cross product, from
the DSP output register through a 33-bit carry chain (4.49 ns on seed 1,
4.28 ns on seed 2). On seed 3 it is the overflow mask, from the local step
line through the shift select (4.44 ns). Seed 1 is shown, with the carry
chain shortened.

.. code-block:: text

   clk-to-q  0.58  0.58 Source conjugate[0].u_mult.u_dsp.P3
   routing   1.32  1.90 Net conjugate[0].product[3] (59,58) -> (59,60)
   logic     0.35  2.26 Source conjugate[0].sum_..._CCU2C_S1_CIN_...
   ...
   setup     0.00  4.49 Source conjugate[0].sum_TRELLIS_FF_Q_15.DI

The cross-product adders take the DSP output without a fabric register in
between, as ``scaled`` and the MAC products did before. They are the next
candidates if the datapath shows them.

The tbl_clk path is the copy. A word read from the active bank goes through
the ``tbl_copy`` multiplexer back into the same block in the next cycle (seed
1 shown).

.. code-block:: text

   clk-to-q  4.26  4.26 Source mac[0].term[0].u_table.part[0].u_ebr.DOB13
   routing   0.83  5.09 Net tbl_rdata[30] (64,46) -> (64,47)
   logic     0.18  5.27 Source mac[0].term[0].u_table.write_data_LUT4_Z_18.F
   routing   0.84  6.11 Net mac[0].term[0].u_table.write_data[30] (64,47) -> (64,46)
   setup     0.13  6.24 Source mac[0].term[0].u_table.part[0].u_ebr.DIB13

The read access time of the block without its output register is 4.3 ns, so
one LUT and two short routes leave no room at 6.1 ns. The output register of
port B would remove most of it, but port B would then return data two
clk_bus cycles after the address instead of one, which the table loader's
copy sequence does not allow.

5. Cause and fix
================

The first complete version missed the target on clk on all seeds. Its worst
path selected the term configuration by step and then the basis sample by
that configuration, two multiplexers in series (6.36 ns on seed 1). The four
term fields of each MAC now rotate through a register, which drives the
select of the basis and address multiplexers directly.

The next limits were the multiplier array (3.07 ns) between fabric registers
placed up to 17 rows away, and the envelope shift, whose amount was selected
in the same cycle. The multipliers are now instantiated as
MULT18X18D with their input and output registers inside the DSP block, and
the shift amount is registered a cycle ahead.

The last limit of the unit alone was a rounding adder in front of each
saturation, two carry chains in one cycle (6.13 ns on seed 3). The rounding
constant is now added where the product is first registered, and saturation
tests only the top bits.

The basis history was then moved from flip-flops into distributed RAM, eight
slots per source and one copy per MAC, and the four table entries of a MAC
are now merged by an OR instead of a multiplexer. This took LUT4 from 2,503
to 1,726 and left the envelope shift as the worst path, with LATENCY still 40.

Placed beside the other antennas, the unit missed the target on the paths
between rows: the gain multiplier output into the shift logic 37 rows away,
the table read without its output register into an entry register 65
columns away, and the address into a table in another EBR row. The four
stages of Section 2 cut these paths (LATENCY 44). The datapath runs then
showed the address saturation and the step line crossing the unit, which
the last two changes address. The runs are compared below.

===============================================  =======  =======  =======
Version (clk Fmax in MHz)                        Seed 1   Seed 2   Seed 3
===============================================  =======  =======  =======
first complete version (d767694)                 157.33   149.30   144.32
term fields rotate through registers (343cfc9)   168.32   167.98   163.88
DSP registers, shift registered (0cf3664)        167.90   170.39   163.13
rounding before saturation (1faa82b)             187.76   189.54   190.80
basis history in distributed RAM (cdb4a8e)       178.99   173.40   183.49
registers on every row hop (3b61447)             211.33   210.17   214.82
saturation beside the shift (b9a1587)            215.15   209.16   not run
local step and tag lines (97344b8)               222.92   233.70   225.17
===============================================  =======  =======  =======

6. Basis history retiming
=========================

The basis samples x, c, p and q used to travel from step 12 to step 21 in
three 128-bit registers (``basis_slot``), were written to the history RAMs
at steps 21 and 22 and read at steps 28 to 31, and then passed through four
32-bit stages in each MAC (``basis_chain``) to meet their table entries at
step 33+j. These registers held nothing but delay. At 762e311 the history
is written at steps 17 and 18 from ``basis_slot[1]`` and read at steps 32
to 35 straight into the MAC operand register ``basis_word``.
``basis_slot[2]`` and the four stages of each MAC were removed. LATENCY is
still 44.

Each source still has eight slots. Because samples are at least four cycles
apart, samples n+1 to n+4 have written the slots of lags 7 to 4 of sample n
by its last read (step 35), and sample n+5 writes no earlier than step 37 of
sample n. Only lags 0 to 3 are read. The shared ``write_slot`` and
``filled`` now advance between the write and the read of a sample, so each
sample takes its own copy of both at step 19 and carries it in
``history_slot`` and ``history_filled`` (three holding registers of four
steps each, like ``x_slot``). ``filled`` now counts the earlier samples up
to three, and a lag beyond it reads as zero as before. The basis fields of
the term configuration are read at step 31 instead of step 27, with the
sample's own tag. The swap drain covers the whole datapath, so that bank is
static at both steps.

At b905450 the 44-deep tag and frame lines were replaced in the same way
by eleven holding registers each (``tag_slot``, ``frame_slot``), loaded by
the strobes of steps 0, 4, ... 40. The local tag copies of the envelope
stage and the MACs now load from ``tag_slot[4]`` and ``tag_slot[6]``.

The cells of one antenna from the synthesis step of ``flow/ooc.sh``, and the
whole design from ``make synth``, are given below for the commit before the
change (24c01aa) and after each step.

==================================  =======  =======  =========
Cells                               24c01aa  762e311  b905450
==================================  =======  =======  =========
TRELLIS_FF, one antenna             3,605    3,243    3,186
LUT4, one antenna                   1,848    1,838    1,842
CCU2C, one antenna                  595      595      595
TRELLIS_DPR16X4, one antenna        32       32       32
TRELLIS_FF, whole design            58,874   55,978   55,802
LUT4, whole design                  30,718   30,701   30,676
TRELLIS_DPR16X4, whole design       343      343      343
==================================  =======  =======  =========

In the whole design the eight antennas receive the same strobe, tag and
frame inputs, and synthesis already merges part of their tag and frame
lines, which is why the second step saves less there than eight times its
count in one antenna.

The out-of-context runs used ``flow/ooc.sh predistorter 164 OUTDIR SEED``
on the four files of Section 1, with seeds 1 to 5 for every version. The
core clock Fmax in MHz is given below.

====  =======  =======  =========
Seed  24c01aa  762e311  b905450
====  =======  =======  =========
1     231.11   232.07   206.48
2     221.04   222.72   230.31
3     229.20   222.42   214.41
4     228.78   230.68   233.75
5     227.43   215.47   221.34
====  =======  =======  =========

The worst clk path of every run lies in logic that was not changed. It is
the cross-product sum (``conjugate[n].sum``) or the envelope shift
(``shift`` to ``shifted``, or ``envelope_step`` to ``overflow_mask``),
between 4.28 and 4.84 ns, and the spread between seeds comes from their
placement. Seed 1 of b905450 is shown, with the LUT chain shortened.

.. code-block:: text

   clk-to-q  0.40  0.40 Source shift_TRELLIS_FF_Q.Q
   routing   1.11  1.50 Net shift[0] (62,59) -> (68,59)
   ...
   routing   0.66  4.55 Net shifted_TRELLIS_FF_Q_DI_LUT4_Z_6_D[3] (70,56) -> (69,56)
   setup     0.00  4.84 Source shifted_TRELLIS_FF_Q_7.DI

The lowest figure falls from 221.04 to 215.47 and then 206.48 MHz. Against
the figures of 97344b8 in Section 1, seeds 2 and 3 of 762e311 and seeds 1
and 3 of b905450 are lower. Every run still clears the 164 MHz target by
more than 40 MHz. tbl_clk misses 164 MHz on every run as before (157.13 to
160.08 MHz).

Both unit testbenches pass at both commits. The unit program gained a part
with samples 4, 5, 7, 4, 4, 6, ... cycles apart and bank changes with
samples exactly four cycles apart. A copy of the design whose read slot
came from the shared ``write_slot`` at step 31 (``write_slot - 3 - lag``,
which is right only while samples stay four cycles apart) failed the unit
testbench with 129 mismatched samples, six of them in that part. Beside
the testbenches, a cycle-by-cycle comparison of every output of the old and
new module was run on 400,000 samples with uneven spacing, random tags, bank
rewrites and resets in mid-traffic, on three seeds, with no difference, and
it reported the planted fault above. That comparison is not kept in the
repository, because it needs the previous RTL. The whole top-level
testbench (``tb/top/run.sh OUTDIR``) passes at both commits, 75 cases with
no failure and no known failure.

7. Not checked
==============

The synthesized netlist was not simulated, because the ECP5 cell library of
the synthesis tool has no behavioural model of DP16KD or MULT18X18D. The
instantiated DP16KD was therefore checked only against the inferred one in
the netlist, and the two-cycle read of its output register only in the
simulation model. The floorplanned full-device run was not part of this run.
The retiming of Section 6 was not placed in the full device either, so its
effect on the tile count and the placement of the complete tile is not
known yet.
