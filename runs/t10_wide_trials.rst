Trial t10: floorplan and clock tree of the wide-bank derivative
===============================================================

The derivative of architecture section 16 holds the capture set and the P
matrices in two 256 x 256 macros each. Its first floorplan comes from the
pin counts of specification section 9.10, and its layout starts from the
settings of release 1.6. Each trial ran the flow at 4 threads from the
same synthesis of the derivative (51,304 cells, 7,601 registers).
Trials that change only the tree start from the placement named. The
figures are the flow's own, the project's clock check and global-route
check on the final layout, and sign-off's placement and power checks run
on that layout alone (``signoff run ... -D flow=<trial> --only
placement,power``, and for t1 and w2 also slack, clocks and electrical).
Power is standard-cell power at TT, sign-off's total less its macro power
(``power_mw - macro_power_mw``), so the SRAMs and their IR allowance are
left out. Release 1.6 (run r13) draws 12.250 mW at full activity and
1.982 mW idle by the same measure.

Floorplans
----------

The first floorplan (f1) puts each pair R180 beside MX facing one channel
of 10.8 um for every 512 signal pins: 21.6 um between the capture
macros, whose 1,024 data pins all carry a signal, and 16.2 um between the
P macros, whose bits 255:192 carry none. The regressor keeps its 1.6
place, so the scan pins stay. Trial f2 widened the P channel to 21.6 um,
as for a macro whose 512 pins all carry a signal, to see whether the
narrower channel cost routing. Both were judged at placement (timing at
SS with ideal clocks, ``make trial-report TRIAL_STAGE=3_place``) and at
global route against the 1.6 layout of run r13 at the same stages.

The next table gives the figures at the two stages.

=======================  ==========  ==========  ==========
Figure                   1.6 (r13)   f1          f2
=======================  ==========  ==========  ==========
Placed WNS at SS         -11.0 ps    +1.4 ps     -11.2 ps
Placed TNS at SS         -77.6 ps    0           -11.2 ps
Endpoints under +35 ps   106         84          ..
First route overflow     9,565 on    2,455 on    3,317 on
(tracks on gcell edges)  4,290       1,395       1,635
Edges over adjusted      0           0           0
capacity, last route
Tightest area            105%        89%         98%
Routed wire (global)     548,882 um  492,163 um  502,820 um
=======================  ==========  ==========  ==========

Floorplan f1 routes with a quarter of the first-route overflow of 1.6
and 10% less wire, and its placement meets timing where 1.6's did not
before the tree. The wider P channel (f2) moved the P pair 5.4 um west
and gained nothing, so f1 stands. The bank row's routing demand fell
with four fewer macro edges: 22.4% of the routing resource is used
against 25.6% in 1.6, and no layer has an edge over capacity after the
stage's last route.

Trials of the tree
------------------

Trial t1 is f1 with every setting of 1.6. It met every timing and clock
limit, and its standard cells drew 12.066 mW at full activity (goal at
most 12.5 mW), but 2.136 mW idle, 0.054 mW over the idle bound of
1.6's 1.982 mW plus 0.10 mW. The split of its idle power by cell against
1.6 put the whole rise in the leaf buffers: 321 BUFx8 leaves drew
0.431 mW against 269 drawing 0.266 mW in 1.6, while the trunk's BUFx12f
(0.731 against 0.758 mW), the registers' clock pins (0.688 against
0.682 mW) and the clock gates barely moved. The builder sizes each leaf
by its load, and the derivative's placement gave it larger leaf
clusters, which it drove with BUFx8.

The trials below change the tree's structure, not the placement. Each
was also run on a second placement (P2, the same flow at a placement
density of 0.60 against 0.62) where that tells whether the idle power
still follows the placement.

=====  ===================================================================
Trial  Change against t1 (placement P1 unless named)
=====  ===================================================================
t1     the settings of 1.6 on floorplan f1
w2     leaf buffers BUFx4 alone
w3     sink clusters at most 20 um across
w4     leaf slew aim of 52 ps instead of 45 ps
w5     w2 with BUFx8 above the leaves and BUFx12f at the root alone
p2     t1 on placement P2
w2p2   w2 on placement P2
w5p2   w5 on placement P2
=====  ===================================================================

The next table gives each trial's tree and figures. "BUFx12f" counts the
trunk's largest buffers. Skew, clock-pin slew and mean insertion at SS
are the project's clock check's.

=====  =====  =======  =====  =====  =======  =====  =====  ======  ====
Trial  Clock  BUFx12f  Hold   Cells  Idle     Skew   Slew   Insert  GRT
       bufs            bufs   um2    mW       ps     ps     ps      edges
=====  =====  =======  =====  =====  =======  =====  =====  ======  ====
t1     704    104      1,287  8,344  2.136    29.3   47.0   373.5   0
w2     899    97       1,235  8,340  1.904    28.7   50.1   370.5   0
w3     883    118      1,194  8,357  2.263    ..     ..     ..      0
w4     640    101      1,264  8,327  2.036    ..     ..     ..      0
w5     913    221      1,288  8,395  1.995    39.4   47.9   377.8   0
p2     761    154      1,371  8,386  2.278    ..     ..     ..      2
w2p2   900    69       1,116  8,344  1.695    34.3   47.0   350.5   0
w5p2   1,048  126      1,305  8,452  1.882    35.5   46.5   387.0   2
=====  =====  =======  =====  =====  =======  =====  =====  ======  ====

".." was not measured. GRT edges are those over their adjusted capacity
after the global-route stage's last route (``scripts/grt_overflow_check.py``),
which p2 and w5p2 fail by 2 tracks. The idle bound is 2.082 mW.

Readings
--------

Leaves (w2). With BUFx4 alone at the leaves the builder made 762 smaller
leaves in place of 279 BUFx4 and 321 BUFx8, and the leaf buffers drew
0.387 mW against 0.602 mW in t1. The idle power fell to 1.904 mW, 0.18 mW
under the bound, with the skew, clock-pin slew and insertion of t1 and
no edge over capacity. On placement P2 the same settings built 900
buffers against 899 and drew 1.695 mW, so the leaves no longer follow
the placement (762 and 796 BUFx4, 0.326 and 0.310 mW). With 1.6's
leaves the two placements drew 2.136 and 2.278 mW.

Cluster span and leaf slew (w3, w4). A 20 um bound on a cluster's span
built 883 buffers and drew more (2.263 mW). A leaf slew aim of 52 ps
built the fewest buffers (640) and met the bound by 0.046 mW, with less
room than w2 and a clock-pin slew nearer the check's 60 ps.

Trunk (w5). What still follows the placement is the trunk: its BUFx12f
numbered 97 and 69 in w2 and w2p2 (0.719 and 0.526 mW), and 104 and 154
in t1 and p2. Most of them drive one clock gate or one buffer, as the
builder balances gated branches against the 30 ps skew bound (K2).
Asking for BUFx8 above the leaves and BUFx12f at the root alone (w5)
built more BUFx12f, not fewer, drew more on both placements (1.995 and
1.882 mW), took the insertion at SS to 377.8 and 387.0 ps against the
clock check's 400 ps, and left 2 edges over capacity on P2. It was not
taken.

Choice
------

The derivative takes floorplan f1 and the settings of 1.6 with BUFx4
alone as leaf buffers (w2), set in the flow's settings for the
derivative only, so the default build keeps 1.6's tree. ``make
VARIANT=wide`` rebuilds w2's final DEF byte for byte at the pinned 4
threads. The idle bound rests on a tree whose leaves no longer follow
the placement, and the two placements tried under these settings drew
1.695 and 1.904 mW. The trunk still follows it: the two placements
differ by 0.21 mW, a little more than the 0.18 mW left on the release
placement. A change that moves the placement must judge the idle goal
again.

Goals
-----

The goals of ``signoff/dpd_estimator_wide.toml`` and its idle twin were
set from trials t1 and w2 and committed before the sign-off run that
judges them. They are given in the next table with the trial's figures.

==========================  ============  ==========  ==========  ==========
Figure                      Plan's bound  Goal        Trial w2    1.6 (r13)
==========================  ============  ==========  ==========  ==========
Cell power, full activity   12.5 mW       12.2 mW     11.899 mW   12.250 mW
Cell power, idle            2.082 mW      2.08 mW     1.904 mW    1.982 mW
Standard-cell area          8,450 um2     8,400 um2   8,340.5     8,240.4
Global route                no edge       no edge     none        none
==========================  ============  ==========  ==========  ==========

The full-activity goal keeps 0.3 mW over w2, the spread of full-activity
power between the trials of release 1.6 (trial t09), and the area goal
about 60 um2. The idle goal is the plan's bound, since the two
placements tried drew 0.21 mW apart. Trial w2 also met setup at SS by
+43.0 ps and hold at FF by +12.9 ps at sign-off. The total power net of
the six SRAMs' allowance is recorded as a figure without a bound.

Not checked
-----------

- The clock check was not run on w3, w4 and p2, and sign-off's full
  activity power only on t1 and w2.
- Floorplan f2 was judged at placement and global route only.
- No floorplan with the regressor at the middle of its gap was tried,
  since the scan pins must stay.
