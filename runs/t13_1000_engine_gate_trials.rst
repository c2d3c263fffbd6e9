Trial t13: engine clock gate and its tree on two placements
============================================================

Release 1.9 puts a clock gate in front of the update engine of the 1 GHz
grade (specification section 9.12), so that between passes only the free
branch of the tree runs. These trials judged where the gate goes and how
the tree above and beside it is built, on placement P1 (density 0.62,
the release's) and P2 (density 0.60), after the tree and on the routed
layout. The goals had been set from trial t12 and committed before any of
them (95fe34a): idle standard-cell power at most 1.20 mW on both
placements, 14.0 mW at full activity, 8,600 um2 of cell area.

Synthesis of the grade's RTL with the engine gate (73cbfa7 and the gate
rule of 8b41d69) gave 51,997 cells, 7,603 registers and the 227
load-enable gates of 1.8, unit for unit. Every trial below used that
netlist and the flow at 4 threads (``make -f flow/flow.mk VARIANT=1000
FLOW_VARIANT=...``, with ``PLACE_DENSITY=0.60`` for P2).

After the tree each layout was read with ``make tree-branches``, which
walks the clock network of the DEF and counts its buffers by branch, and
prices the cells that run between passes with the mean idle power of
each kind in 1.8 (trial t12). That estimate is a count, not a power run.
The routed layouts were judged by sign-off's idle run
(``signoff run`` on a copy of ``signoff/dpd_estimator_1000_idle.toml``
pointed at the trial's folder, ``--only bench,placement,power,goals``),
the project's clock check and, for the release layout, the trial report
on extracted parasitics.

1 Trials after the tree
-----------------------

The next table gives each trial after the tree: the tree builder's
latency at SS on estimated wires, its buffers, and the idle estimate.
Trials a to d kept the gate in its RVT flavour.

=====  ===========================================  ===========  ==============  =======  =========
Trial  Tree above and beside the gate               Placement    Latency (ps)    Buffers  Idle est.
=====  ===========================================  ===========  ==============  =======  =========
a      Gate where the placer put it                 P1           356.4 - 385.2   1,156    0.830 mW
a      Gate where the placer put it                 P2           370.1 - 393.7   927      0.655 mW
b      Gate at the centre of its 552 direct sinks   P1           370.4 - 400.2   1,162    0.723 mW
b      Gate at the centre of its 552 direct sinks   P2           392.1 - 413.4   959      0.836 mW
c      Root at the pin, free taps west and east,    P1           396.5 - 421.0   1,199    \-
       the builder below them
d      Gate at the centre of all 6,670 engine       P1           373.9 - 394.4   1,173    0.683 mW
       registers
d      Gate at the centre of all 6,670 engine       P2           367.1 - 390.0   951      0.851 mW
       registers
=====  ===========================================  ===========  ==============  =======  =========

In every trial the builder put the gate on the clock port's net, one
BUFx12f below it as the root of the engine's branch, and padded the free
branch to the engine's latency. Trial b's site, pulled east by the
quadratic form's and sequencer's ungated registers, lengthened the
engine's branch. In trial c the builder kept the hand-placed root but
built below the taps again, with 11 levels against 8 and 20 to 30 ps more
latency; the same taps with the builder given their nets alone
(``-clk_nets``) built 242 trees apart, 43 to 193 ps each, with no
balancing between them, and left no free leaf feed for the SRAM gates,
so the flow stopped. Trial d, the centre of every register behind the
gate, became the gate's site.

The gate cannot take the place of the BUFx12f under it. With that buffer
removed and its seven loads moved to the gate (on trial d's P1), the
registers' mean arrival at SS rose from 404.5 to 411.8 ps by the trial
report's estimate, as an ICGx5 drives the loads and their wire more
slowly than a BUFx12f. The buffer stayed.

2 Routed layouts
----------------

Trial d's settings, with the flow constraints' scan_en budget (section
4), were taken from synthesis to the routed layout on both placements as
trial f. The gate's delay lies on every engine path and the builder pads
the free branch to match it, so trial g took the gate's SLVT flavour, as
the SRAM gates have, on the same placements (committed in d586e6f). The
next table gives them. Idle power is sign-off's standard-cell figure (total less the
SRAMs); insertion and skew are the clock check's at SS.

=====  =========  =======  =========  ==============  =========  ===========  ==========
Trial  Placement  Buffers  Idle est.  Idle sign-off   Mean       Skew at SS   Flow setup
                                                      insertion               and hold
=====  =========  =======  =========  ==============  =========  ===========  ==========
f      P1         1,061    0.962 mW   0.961 mW        389.1 ps   42.7 ps      +35.3 /
                                                                               +16.4 ps
f      P2         994      0.736 mW   0.827 mW        360.0 ps   40.5 ps      +35.2 /
                                                                               +15.2 ps
g      P1         958      0.940 mW   0.942 mW        341.5 ps   43.2 ps      +35.4 /
                                                                               +14.9 ps
g      P2         948      0.785 mW   0.851 mW        330.3 ps   35.7 ps      +35.1 /
                                                                               +17.6 ps
=====  =========  =======  =========  ==============  =========  ===========  ==========

The SLVT gate took the tree builder's latency on P1 from 388.3 - 412.9
to 341.6 - 366.9 ps and its buffers from 1,061 to 958, and the routed
mean insertion to 341.5 ps, 7.3 ps over 1.8's 334.2 ps. Both placements
then have trees of 958 and 948 buffers. All four layouts meet the idle
goal of 1.20 mW, sign-off's placement checks and the clock check at SS,
TT and FF in both modes. Trial g's P1 layout is the release's: ``make
VARIANT=1000`` at d586e6f rebuilt its final DEF byte for byte (SHA-256
c5bf407f...).

Trial h built the tree above the leaves from BUFx8 alone (the
root BUFx12f), to cut the BUFx12f that feed lone free gates. The builder
then put a buffer above the engine gate and reached 406.5 - 438.8 ps on
P1 and 437.1 - 471.7 ps on P2, over the clock check's 400 ps. It was not
taken.

The last attempt, trial i, rebuilt the free branch by a script after the
builder, from fixed sites: a root at the clock pin, a tap at the centre
of each edge's free sinks, below each a branch for the registers and one
for the free gates' clock pins, leaves over 20 um squares of up to 12
sinks, and delay cells until each sink arrived when the builder had it
arrive. On both placements the leaves of the free gates came out up to
56 and 67 ps later than the builder's arrival with no delay cell in
front of them, since the builder feeds the free gates from the upper
levels of its tree to balance the registers behind them, and the three
free SRAM gates found no leaf feed of their own, so the flow stopped
(FLW-0967). It was not taken, and its script is not in the tree.

3 Idle power by branch
----------------------

Between passes the engine's branch is still, and what runs is the free
branch above its gates, the free registers' and gates' clock pins, and
the engine gate's clock pin. The next table splits trial g's idle
estimate by branch on both placements.

=========================================  ===============  ===============
Running between passes                     P1 (g)           P2 (g)
=========================================  ===============  ===============
Free buffers above the gates               79, 0.531 mW     57, 0.376 mW
  of which BUFx12f                         29, 0.330 mW     20, 0.227 mW
Free register clock pins, ungated          163, 0.198 mW    163, 0.198 mW
Gate clock pins (free gates, engine gate)  80, 0.027 mW     80, 0.027 mW
Open free domains and other cells (r15)    0.184 mW         0.184 mW
Estimate                                   0.940 mW         0.785 mW
Sign-off                                   0.942 mW         0.851 mW
=========================================  ===============  ===============

The two placements differ in the free buffers above the gates, and most
of all in BUFx12f that the builder puts on the feeds of lone free gates
of the ingest, readout and sequencer (after the tree, seven of the 29 on
P1 drive one or two gates alone). Sign-off reads P1 0.091 mW, or 10.7%,
over P2, against the plan's 10%. Trial j (section 4) brought the two
within 2.5%. The engine's branch, 768 and 776
buffers, is still between passes and no longer enters the idle figure.

4 Capture keep-outs
-------------------

Run r16 on trial g's P1 layout found one global-route edge over its
adjusted capacity by one track, at 38.2 to 38.8 um by 53.6 to 54.2 um,
just below the west capture macro and 4 um from its pin edge. The trial
layouts showed the same at that channel: 0 edges on f's P1, 1 on f's
P2, 1 on g's P1 and 2 on g's P2, all within 5 um of a capture macro's pin
edge or its south corner, and every one among the signal nets of the
logic placed against the pins, with no clock net in the guides there.
Trial j kept trial g's settings and added soft keep-outs 3 um wide
along both capture macros' facing pin edges, reaching 6 um below them
(``flow/channel_keepout.tcl``, c9de9c8), which global placement leaves
free and legalization may use. The next table gives it on both
placements.

==============================  =================  =================
Trial j                         P1                 P2
==============================  =================  =================
Global-route edges over         0                  0
Flow setup and hold             +35.2 / +13.8 ps   +35.1 / +16.7 ps
Clock buffers (free, engine)    916 (177, 739)     976 (164, 812)
Idle estimate                   0.841 mW           0.844 mW
Idle, sign-off                  0.898 mW           0.876 mW
Mean insertion, skew at SS      run record r17     353.0, 35.6 ps
==============================  =================  =================

The global route then stored no congestion marker on either placement,
and the idle power of the two placements came within 2.5% of each
other, which trial g had missed at 10.7%. Trial j's P1 layout is that of
run r17 and of the release. Run r16's congestion reports had been left
in the build folder by the earlier route, since a route without markers
writes none; the check read them as stale until they were removed, and
a clean build has none.

5 Flow constraints and port paths
---------------------------------

After the tree of trial a the worst endpoint was the engine gate's test
enable from ``scan_en``, at -40.2 ps: the flow's constraints time
``scan_en`` at the functional period with half of it as outside delay,
and the gate is clocked some 350 ps before the registers. That path
exists in no mode (specification section 9.12), so the grade's flow
constraints give ``scan_en`` no outside setup delay and keep its hold
bound. The release layout then read, on extracted parasitics at SS
(``make VARIANT=1000 trial-report TRIAL_STAGE=6_final TRIAL_SLACK=40``):

.. code-block:: text

   # worst slack 35.2 ps, TNS 0.0 ps
   # 7603 register clock pins from 320.2 to 363.6 ps, mean 341.5, skew 43.4
   - west_in     +87.1 ps, s_axis_tvalid -> u_ingest.u_beat_gate.u_icg/ENA
   - west_out    +47.2 ps, reset_stage[2]$_DFF_P_/QN -> s_axis_tready
   - east_in     +65.2 ps, m_axis_tready -> u_readout.busy$_SDFFE_PP0P_/D
   - east_out    +47.2 ps, reset_stage[2]$_DFF_P_/QN -> m_axis_tvalid
   - south_in   +138.0 ps, rst_n -> reset_stage[0]$_DFF_P_/D
   - scan_in     +87.4 ps, scan_en -> g_lane[0].u_lane.u_gate.u_icg/SE
   - scan_out   +141.8 ps, u_reciprocal.k_held[43]$_DFFE_PP_/QN -> scan_out[7]

Every input edge has its worst path on the routed layout there, which
trial t11 gave only up to global route.

6 What was not checked
----------------------

Full-activity power was run by sign-off on trial g's P1 layout alone.
The trials' estimates price cells with 1.8's mean powers and leave out
the free domains that the idle run opens, which r15 measured. Trials a
to d, h and i were judged after the tree alone. Trial c's run with
``-clk_nets`` was made on the netlist before 73cbfa7.
