.. ----------------------------------------------------------------------
.. t05_900_trial.rst
.. Release 1.3 trials: the 1.2 RTL at 1.110 ns
.. ----------------------------------------------------------------------

============================================
Trials t05: The 1.2 RTL at 900 MHz
============================================

1 Trial a: the period alone
===========================

The first trial ran the RTL of release 1.2 unchanged at 1.110 ns: the
design description and both modes' constraints give the new period, and
the layout settings are those of 1.2. It was built to GDS with the flow at
8 threads (commit 5f4936d with the 1.2 layout settings) and read by
sign-off's ``slack``, ``clocks`` and ``electrical`` checks and by the
project's clock check.

Synthesis at 1.110 ns gave 51,258 cells (48,505 at 1.25 ns) with 7,278
registers and 19,960 um2, and estimated its worst path at -228 ps with
ideal clocks and wires by fanout, before any layout repair (-124 ps at
1.25 ns). The layout's repair closes such estimates: the ``lanes`` path
that synthesis names runs through a 79-load AND2x2, which placement
buffers.

The placed design (``make trial-report TRIAL_STAGE=3_place``: the slow
corner, scan flops, clock gates, 5% derates and the setup uncertainty, an
ideal clock) missed 1.110 ns at four endpoints only, with -10.7 ps worst
and -26.1 ps total. The report sorts each endpoint's worst path by cause,
as the first of: the capture clock 25 ps or more early (skew), stages that
drive 16 loads or more taking 20% of the path (fanout), wires taking 25%
(wire), 20 cell stages or more (depth), and otherwise cell delay. The next
table gives the endpoints under 0 ps and under the flow's 35 ps setup
margin.

==============  ============  ================  ===================
Unit            Under 0 ps    Under 35 ps       Causes under 35 ps
==============  ============  ================  ===================
Lanes           3             41                depth 37, cell 4
Reciprocal      1             40                depth 35, cell 5
Quadratic form  0             15                depth 15
Basis           0             1                 depth 1
Skew, fanout,   0             0
wire
==============  ============  ================  ===================

The worst path of each unit at placement is given in the next table.
None is limited by skew, fanout or wire: each is a 20 to 25 stage product
or sum, and its wire is under 35 ps.

==============  ==========  =======================================================  ======
Unit            Slack (ps)  Path                                                     Stages
==============  ==========  =======================================================  ======
Lanes           -10.7       ``g_lane[0]`` difference_im[26] to lambda_upper_im[38]   23
Reciprocal      -6.6        step[6] to lower_i[33]                                   25
Quadratic form  +5.2        quadratic[47] to denominator[47]                         23
Basis           +29.6       operand_b[11] to partial_high_high[14]                   20
==============  ==========  =======================================================  ======

The placed design held 56,239 cells, 78.4% RVT, 17.2% LVT and 4.5% SLVT.
The reciprocal's held gain ``k_held``, which drives 40 loads in the
netlist, had been split by the placement's buffering: each of its 48
outputs drives two loads, and its worst path has +39.0 ps.

After the clock tree, the flow's repair started from -51.1 ps at 99
endpoints and ended at +38.6 ps in the flow's own timing, changing the
threshold voltage of 17,580 cells and the size of 2,135. After routing,
1,081 short scan inputs took a delay cell, and the routed threshold
recovery moved 4,225 cells from SLVT to LVT and 9,063 from LVT to RVT.

Sign-off read setup +44.0 ps at SS and every check of the three passed.
The project's clock check failed in both modes at SS::

    FAIL func  SS    8735 pins, slew at most   90.0 ps (65.9 at a clock pin); 7278 registers
                     at  288.3 to  351.8 ps, mean  308.9, skew  63.5; SRAMs within  28.2 ps of the mean
    FAIL func SS: register skew 63.5 ps over 55.5

The latest registers (``u_sequencer.x_sample``, ``u_qform.k_wr_data``,
``u_qform.error_value`` and others, 87 at 328 ps or more) sit behind
synthesized clock gates, each hung on a leaf of the register tree with
two buffer levels under it; the earliest are ungated lane registers. The
tree builder had balanced the gated branches only to its default bound,
a tenth of the period, and its own report (CTS-0901, 36.7 ps) left out
the derates and the repair after it. Hold at FF was +11.8 ps, under
1.2's +12.3 ps, on a scan link into ``g_lane[0].u_lane.y0_i[19]`` from a
flop that setup repair had made an SDFHx4 SLVT after the scan links were
checked.

2 Trial b: the tree bounded, scan links checked again
=====================================================

Two fixes followed from those paths. The tree build is bounded at 30 ps
of skew (``CLOCK_TREE_SKEW``), so that it balances the gated branches
against the free leaves. The routed stage checks the scan links again
after its last setup repair and gives a delay cell to each one that is
then under the 20 ps scan-hold margin (39 more). The hold and scan-hold
margins themselves stay at 15 and 20 ps.

The bounded tree came 32 ps later on average (365.8 against 334.0 ps mean
latency in the placement estimate at SS) with 33.6 ps of skew against
61.5 ps. At the clock tree stage the worst path was +23.9 ps, and the 53
endpoints under 35 ps were in the lanes (35), the reciprocal (16) and the
quadratic form (2), all by depth or cell delay, with the cell mix at
73.7% RVT, 19.6% LVT and 6.7% SLVT. The repair after the tree started
from -56.3 ps at 99 endpoints and ended at +19.9 ps, changing the
threshold voltage of 31,271 cells and the size of 4,293. At global
routing, before the routed threshold recovery, the mix was 74.7% RVT,
18.7% LVT and 6.6% SLVT in 59,608 cells; the recovery then moved 4,805
cells from SLVT to LVT and 9,475 from LVT to RVT. The final layout keeps
1,107 delay cells on scan inputs. Of the 7,278 flops, 447 ended LVT and
212 SLVT, sized where setup repair needed it; the clock buffers stayed
RVT, since no worst path lost more than 2 ps to skew.

The next table gives both trials, from sign-off's checks and the clock
check on the routed layouts.

==========================  ==================  ==================
Figure                      Trial a             Trial b
==========================  ==================  ==================
Setup, func, SS (ps)        +44.0               +49.0
Setup, func, FF (ps)        +313.0              +308.1
Hold, func, SS (ps)         +27.9               +30.6
Hold, both modes, FF (ps)   +11.8               +12.6
Setup, shift, SS (ps)       +4,524.6            +4,505.0
Skew at SS, TT, FF (ps)     63.5, 45.8, 35.6    36.2, 30.6, 26.9
SRAM offset at SS (ps)      28.2                26.7
Clock check                 fails at SS         passes
==========================  ==================  ==================

Trial b is the layout of run r10. The placed trial showed every path
within reach of threshold voltage and sizing, so the RTL was not retimed
and the ports stay those of 1.2 by construction; the port comparison
against 1.2 confirms it.

3 Flow margins
==============

The routed stage's setup margin (35 ps) and threshold recovery slack
(40 ps) were measured again on trial b. The stage's own extraction read
the worst setup path at +48.3 ps after its last repair, and sign-off read
+49.0 ps, so at 1.110 ns the stage's timing lies within 1 ps of sign-off's
on the worst path, where at 1.25 ns it read up to 28 ps above it. Both
values stay: the margins are what recovery leaves on every path, and the
goals and the Vt mix were met with them. Hold read +14.3 ps in the stage
and +12.6 ps in sign-off, and the worst scan link at least 7 ps lower in
sign-off, as in 1.2, so the hold and scan-hold margins of 15 and 20 ps
stay as measured differences.

4 Unchecked
===========

The trials were judged by sign-off's ``slack``, ``clocks`` and
``electrical`` checks and the clock check only; the other checks ran on
trial b in run r10. The cause of each endpoint is the report's rule of
thumb above, not a measured split of its delay.
