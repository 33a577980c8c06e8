..
   ===========================================================================
   run18.rst -- release run of commit ac02243
   ===========================================================================

###########################################
Full Run 18: Release Run of Commit ac02243
###########################################

1. Run
======

Commit ac02243 (release 1.0.1) changes the RTL of run 17 in the link
framer's toggles, the link supervisor's quiet count and the LATENCY
constant, and judges hold at the figures that specification Section 14
first fixed: half of nextpnr's speed-8 minimum arrivals and 0.45 ns of skew
on one clock. ``make release`` ran on a clean checkout with an empty
``build/``, seeds 1 to 4 side by side, while the other release targets
shared the machine (load average 15 to 20 on 15 cores). Synthesis took
134 s and gave 29,518 LUT4 and 50,898 flip-flops. Packing gives 48,144 of
83,640 logic cells, 177 of 208 EBR, 136 of 156 multipliers, 146 I/O sites
and 3 of 4 PLLs. Seed 1 packs into a 1,616,361-byte bitstream (``ecppack``
as the target runs it).

2. Result
=========

Every seed meets every clock, holds every crossing register by name within
its bound and keeps every marker sampler's margins, and nextpnr reports no
hold violation of its own. Every seed fails the hold check, so the seed
summary reports ``Seeds meeting every clock, hold and crossing check:
none`` and ``make release`` fails after packing seed 1. Seed 4 spent its
last 1,000 router1 iterations on 50 arcs (536 s) and finished, against
864 s for the whole route in run 17.

========  ========  ========  ========  ========  ========  =========  ==========
Seed      clk_core  clk_bus   clk_link  clk_dacb  clk_obs   ref_clk_p  Router1 (s)
========  ========  ========  ========  ========  ========  =========  ==========
target    122.88    125.00    122.88    122.88    61.44     30.72
1         133.14    134.26    166.61    141.54    216.31    285.47     906
2         125.34    125.98    164.88    140.19    218.96    253.74     761
3         137.70    142.23    162.05    143.20    227.48    257.80     893
4         135.15    133.53    162.15    137.82    215.19    303.12     1,661
========  ========  ========  ========  ========  ========  =========  ==========

Seed 2 meets clk_core by 2.46 MHz. Its worst path runs from the core port's
stored release point into the elastic buffer's slot enable, with 6.86 ns of
its 7.98 ns in route across the die (53,49 to 52,92 and back to 49,63).

The hold check judges 108,358 same-clock register inputs per seed. The
smallest margins in ns and the count below zero are given below.

========  ===============  ===============  ===============  ===============
Seed      All clocks       clk_bus          clk_core         clk_link
========  ===============  ===============  ===============  ===============
1         -0.388 (24,682)  -0.388 (2,555)   -0.363 (20,545)  -0.363 (1,358)
2         -0.392 (25,286)  -0.392 (2,599)   -0.363 (20,981)  -0.363 (1,415)
3         -0.421 (24,697)  -0.421 (2,542)   -0.363 (20,575)  -0.363 (1,334)
4         -0.419 (24,774)  -0.419 (2,572)   -0.363 (20,651)  -0.363 (1,288)
========  ===============  ===============  ===============  ===============

The smallest clk_bus margins are table write enables (EBR WEB, 0.323 ns of
hold) reached in 0.705 to 0.770 ns. Every other clock's smallest margin is a
flip-flop reached from a flip-flop in 0.639 ns, 0.328 ns of clock-to-output
and one short route, which gives 0.5 x 0.639 - 0.232 - 0.45 = -0.363 ns.
Such a path needs 1.364 ns of minimum arrival at these figures. The cause
and the fixes that were weighed are in ``runs/hold/record.rst``, Section
6.4.

Every sampler of the marker has the routed delays of run 17 on every seed,
which leave at least 0.76 ns of setup and 0.73 ns of hold. The largest
crossing arrivals of seed 1 are 5.71 ns (register writes and swap request,
bound 8.0 ns), 5.33 ns (power results, 8.0 ns), 4.16 ns (capture ready and
core reset, 8.0 ns) and 7.07 ns (shadow correction registers, 24.4 ns).

3. Not checked
==============

The hold and marker figures rest on the assumed skew, derate and insertion
of the specification's Section 14, and the pad side of the I/O cells on the
interface budgets of Section 17. Only seeds 1 to 4 were run. The placement
of seed 1 is in ``run18_seed1.png``.
