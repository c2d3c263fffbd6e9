.. ----------------------------------------------------------------------
.. t06_compact_trial.rst
.. Release 1.4 trials: the compact outline
.. ----------------------------------------------------------------------

============================================
Trials t06: The Compact Outline
============================================

1 Trial a: the first floorplan
==============================

The first trial laid out the 1.2 RTL at 1.110 ns in the derivative's
outline, a core of 527 rows by 3,953 sites (213.462 x 142.290 um) in a die
of 215.622 x 144.450 um (31,146.6 um2), with the floorplan of the
specification's section 9.8: the bank row on the north edge with 10.8 um
channels, which leaves 36.1 um between CAP3 and P0 above the regressor,
the regressor and coefficient memories on the south edge, and the pins on
their 1.3 edges and layers. It ran to GDS with the flow at 8 threads and
was read by sign-off's ``placement``, ``slack``, ``clocks`` and
``electrical`` checks. The synthesized netlist is that of release 1.3,
whose cells and macros fill 66.65% of the core.

The placed and globally routed design is compared below with the layout
of release 1.3 (run r10) at the same stages, timed by ``make
trial-report`` (slow corner, scan flops, clock gates, 5% derates, setup
uncertainty; an ideal clock at placement, the built tree at global
route). The compact figures are those of trial b, which differs from
trial a by the spare cells only.

===================================  =================  =================
Figure                               1.3 (r10)          Compact (trial b)
===================================  =================  =================
Cells at placement                   56,239             57,114
Worst setup at placement (ps)        -10.7              -26.8
Endpoints under 35 ps at placement   97                 55
Cells at global route                59,608             61,676
Worst setup at global route (ps)     +11.9              +33.1
Vt at global route (R / L / SL)      74.7 / 18.7 / 6.6  75.1 / 19.1 / 5.8
Global-route wire (um)               562,230            577,422
Overflowed edges, first route        4                  23
Overflowed edges, after repair       4                  16
===================================  =================  =================

All overflowed edges are horizontal and each is over by one track with
free tracks beside it. The first route's congestion by layer is given in
the next table.

======  =========================  =========================
Layer   1.3 usage, edges over      Compact usage, edges over
======  =========================  =========================
M2      12.1%, 1                   19.4%, 2
M3      22.5%, 0                   32.6%, 0
M4      24.4%, 0                   33.6%, 3
M5      17.0%, 0                   22.6%, 0
M6      21.1%, 3                   27.5%, 18
======  =========================  =========================

Every overflowed edge after repair lies on the regressor's column, at
its west edge (x 91.8 to 92.9 um) and over its east pin edge (x 120.8 to
124.3 um), between y 0 and 37.6 um. This is where the basis generator's
write bus crosses the regressor on M6, the one horizontal layer over it,
as in 1.3, whose four edges lie at the same places of its own regressor.
No edge overflows in the bank channels or over the banks, where the
channels' vertical buses also use M5. The gate of review H1 was passed,
so the floorplan and the outline stand as planned.

At placement the 55 endpoints under 35 ps lie in the lanes (45) and the
reciprocal (10). The trial report gives each its cause by its figures:
14 lane endpoints by fanout, the rest by depth. The worst path of each
unit is given in the next table.

==========  ==========  ==================================================  ======
Unit        Slack (ps)  Path                                                Cause
==========  ==========  ==================================================  ======
Lanes       -26.8       ``u_sequencer.chain[1]`` to ``g_lane[0]`` x0_i[15]  fanout
Reciprocal  -0.2        r10[2] to lower_i[26]                               depth
==========  ==========  ==================================================  ======

The lane path is the chain select of the P read data into the lane's
x operand. It runs 963 ps through 20 stages, of which 242 ps are four
buffered stages of 16 to 48 loads, and its wire is 51 ps. The placement
repair splits those loads, and at global route the worst path of every
unit is positive (+33.1 ps in the reciprocal). The density map of the
final layout of run r11 (``runs/closing_density.png``) has its densest
bins (up to 96%) just east of the regressor, where the reciprocal stands,
and 71 of 764 bins at 70% or more.

Sign-off read trial a at +44.1 ps of setup and +12.1 ps of hold at FF,
with every item of the four checks passed.

2 Trial b: spare cells
======================

Trial b adds the spare cells (``flow/spares.tcl``) after global
placement: 54 groups of 12 RVT cells on a grid of 24 um, 648 cells in
all, 1.14% of the placed cells and 1.03% of the final ones. Points on a
macro moved to the nearest row that takes a group (35 of 54), none was
dropped, and every register lies within 16.5 um of a group's centre after
legalization, which moved spare cells by 0.57 um on average and 2.15 um
at most. The flow ended at +46.8 ps of setup and +15.0 ps of hold; sign-off
read +47.2 ps and +10.9 ps at FF, on scan links into the lanes. All other
items of the four checks passed, with the 108 spare flops outside every
clock and chain.

3 Flow hold against sign-off
============================

Review H5 asks for the flow's hold margin to be set from its measured
difference to sign-off. Trial b read 4.1 ps less hold in sign-off than in
the flow, so trial c raised the routed stage's hold margin from 15 to
18 ps. Sign-off then read +17.2 ps of hold, but only +2.0 ps of setup at
SS where the flow read +46.5 ps, on the P read data of the sequencer
(``u_sequencer.p_rdata_q[24]``) into ``g_lane[0].u_lane.x0_q[14]``.

The routed stage's timing of that path was read again with sign-off's own
parasitics in place of the stage's, and gave +1.1 ps of setup and
+17.2 ps of hold, equal to sign-off's. The stage had extracted the routed
wires but timed them by their placement estimates, since the extraction
reaches the timer only through a parasitics file. The stage now writes
its extraction and reads it back for each corner. The comparisons of the
stage's timing with sign-off's in earlier records (up to 28 ps of setup
at 1.25 ns, 9 to 10 ps of hold, within 1 ps at 1.110 ns in run record
t05) were therefore between sign-off and those estimates.

Trial d has the stage reading its extraction and the hold margin back at
15 ps.

=========  ============  ==================  ==================
Trial      Hold margin   Flow setup, hold    Sign-off setup,
           (ps)          (ps)                hold at FF (ps)
=========  ============  ==================  ==================
a          15            +47.2, +15.1        +44.1, +12.1
b          15            +46.8, +15.0        +47.2, +10.9
c          18            +46.5, +18.3        +2.0, +17.2
d          15            +39.0, +20.2        +39.9, +17.9
=========  ============  ==================  ==================

With the extraction in its timing, the stage's setup lies within 1 ps
and its hold within 2.3 ps of sign-off's, so the hold margin of 15 ps
keeps the block's floor of +10 ps at FF with about 5 ps to spare. The
repair then sees the routed wires: after routing it read +28.4 ps of
setup and +7.3 ps of hold, against +62.9 and -27.6 ps from the
estimates, and its threshold recovery moved 3,223 cells from SLVT to LVT
and 7,553 from LVT to RVT. The setup margin (35 ps) and threshold
recovery slack (40 ps) stay, and the final mix is 87.6% RVT, 11.8% LVT
and 0.6% SLVT.

4 Trial e: SRAM clock gates
===========================

Trial d then ran the whole ``make signoff SIGNOFF_FLAGS=--record`` in
34.6 minutes and gave ``SIGNOFF PASS dpd_estimator_compact: 30 passed``,
with the idle configuration and every project check passed (setup
+39.9 ps, hold +17.9 ps at FF, 16.42 and 3.33 mW net). The project's clock
check read the SRAM clock pins at 63.8 to 65.2 ps of transition at SS,
against 60 ps; it holds that bound at TT, where they read 41.9 ps, as
sign-off does, and release 1.3 had 65.7 ps there too. Each SRAM is
clocked through an ICGx5, the strongest gate that fits between the supply
via stacks, which drives the macro's 25 fF clock pin.

The project's clock check was run on a copy of trial d's final layout
with the ten SRAM gates changed to the SLVT twin of the ICGx5, which has
the same footprint, on the same parasitics: the worst clock pin at SS was
46.5 ps and the SRAMs stayed within 30.6 ps of the register mean. Trial e
makes that change in the tree stage, before the gates' taps are chosen,
and the routed threshold recovery now leaves every clock gate as built.
It is the layout of run r11.

=================================  ==============  ==============
Figure                             Trial d         Trial e (r11)
=================================  ==============  ==============
SRAM clock-pin slew, SS (ps)       65.2            47.3
SRAM clock-pin slew, TT (ps)       41.9            33.2
SRAM offset, SS (ps)               23.4            20.8
Setup, func, SS (ps)               +39.9           +43.2
Hold, both modes, FF (ps)          +17.9           +19.8
Power, full activity, net (mW)     16.42           16.48
Power, idle, net (mW)              3.33            3.34
=================================  ==============  ==============

The tree stage and everything after it changed, so the two layouts
differ in more than the gates: trial e has 63,596 cells against 62,952
and 474,613 um of signal wire against 458,457.

5 Unchecked
===========

The trials were judged by sign-off's ``placement``, ``slack``, ``clocks``
and ``electrical`` checks (trial d by ``slack``, ``electrical`` and
``placement`` first, then by the whole sign-off) and by the project's
floorplan, scan shift and clock checks; the other checks ran on trial e
in run r11. Trial c was also read by most of sign-off's other checks
before it was stopped in favour of trial d, and those results are not
used. The SLVT gate was tried on trial d's layout by the clock check
alone. The causes of the
trial report are its rule of thumb on each path's figures, not a measured
split of the delay.
