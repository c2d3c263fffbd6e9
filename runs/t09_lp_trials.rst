Trial t09: measures of release 1.6
==================================

The measures of architecture section 15, chosen and sized from the split
of trial t08, each judged on a layout of the 1.6 netlist (REVISION from
tie cells). Every trial ran the whole flow at 4 threads, from the same
synthesis; trials that change only the tree or later stages start from
the placement of the trial named. The figures are the flow's own, the
project's clock check on the final layout, and, where given, sign-off's
placement, slack, power and idle-power checks run on that layout alone
(``signoff run ... -D flow=<trial> --only placement,power,slack,clocks,
electrical``), at TT for power, net of the 15.0 mW allowance.

Trials
------

=====  ===================================================================
Trial  Change against the one before it (or as named)
=====  ===================================================================
t1     the 1.5 flow on the 1.6 netlist: the base line
t2     t1 with hold repaired only after routing (margin of -100 ps before)
t3     t2 with each scan chain ordered by clock gate
t4     t1 with each scan chain ordered by clock gate (hold repaired as 1.5)
t5     t3 with hold repaired to the target through the clock's hold
       uncertainty, with a repair margin just under zero
t6     t5 with a tree skew bound of 40 ps
t7     t5 with a leaf slew aim of 45 ps
t9     t5 with both
t10    t7 with the placement's design repair kept only below 0.2 overflow
t11    t7 with no design repair inside global placement
t12    t7 without BUFx12f in the tree
t15    t5 with a skew bound of 40 ps and a leaf slew aim of 41 ps
t17    t6 with the regressor's pins facing west
t19    t17 with the skew bound of 30 ps
t20    t19 with BUFx4 and BUFx8 alone as leaf buffers
t21    t20 with the regressor in the east-facing placement's box, so that
       the scan pins stay those of 1.5 (floorplan only; the pins equal the
       1.5 pins DEF); its full flow is ``base`` below
base   the committed settings of t21: sign-off of the whole configuration
t22    base with 100 rip-up iterations at global route
t23    base at a placement density of 0.60
t24    base with a leaf slew aim of 45 ps
t26    t23 with a leaf slew aim of 45 ps
=====  ===================================================================

Results
-------

=====  =====  ============  =====  ======  ======  ======  ========  ======  =======
Trial  Clock  Hold bufs     Cells  Full    Idle    Skew    Hold FF   Setup   GRT
       bufs   (scan cells)  um2    mW      mW      SS ps   ps        SS ps   edges
=====  =====  ============  =====  ======  ======  ======  ========  ======  =======
1.5    715    5,217 (514)   8,713  16.484  3.342   36.3    +19.8     +40.8   9
t1     ..     5,060 (523)   8,609  16.434  3.517   ..      +19.6     +44.1   8
t2     ..     3,999 (1537)  ..     ..      ..      ..      ..        ..      ..
t3     ..     2,580 (428)   8,383  ..      ..      ..      ..        ..      ..
t4     ..     3,006 (226)   8,454  ..      ..      ..      ..        ..      ..
t5     696    942 (448)     8,286  16.299  3.487   27.4    +13.4     +35.7   14
t6     547    1,117 (..)    8,272  16.007  3.391   30.1    +14.5     +43.2   13
t7     621    755 (..)      8,253  16.012  3.382   38.0    +7.5      +44.5   15
t9     537    825 (..)      ..     ..      3.248   54.2    ..        ..      16
t10    626    968 (..)      8,316  16.313  ..      ..      +11.9     +41.9   10
t11    635    1,008 (..)    8,239  16.200  3.445   ..      +14.3     +38.2   10
t12    670    ..            ..     ..      2.950   49.3    ..        ..      ..
t15    542    ..            ..     ..      3.069   54.5    ..        ..      ..
t17    587    715 (446)     8,246  16.133  3.482   53.9    +14.4     +39.0   2
t19    848    ..            ..     ..      3.977   26.5    ..        ..      8
t20    606    ..            ..     ..      3.267   36.6    ..        ..      0
base   732    832 (396)     8,239  16.006  ..      28.3    +15.0     +36.1   2
t22    732    ..            ..     ..      ..      ..      ..        ..      2
t23    790    ..            ..     ..      3.452   ..      ..        ..      0
t24    741    928 (503)     8,240  15.945  3.271   38.3    +13.0     +44.4   0
t26    765    ..            ..     ..      3.539   41.2    ..        ..      0
=====  =====  ============  =====  ======  ======  ======  ========  ======  =======

".." is a figure that was not measured on that trial. The hold buffers
are the repair's, with the scan-input delay cells in brackets. GRT edges
are those over their adjusted capacity after the global-route stage's
last route (``scripts/grt_overflow_check.py``).

Readings
--------

Scan order (t3, t4). Ordering each chain by clock gate cut the links
between clock domains from 2,111 to 420, at 14% more link length (21,100
against 18,439 um between neighbours). The scan-input delay cells fell
from 1,537 to 428 with hold repaired after routing (t2 to t3).

Hold repaired once (t2, t3, t5). Repairing only after routing saved
little while the repair's margin stayed above zero: in t2 the second
routed repair inserted 759 buffers for 3 ends below the target, since the
router's repair pads every end that meets hold narrowly. With the target
set through the clock's hold uncertainty and a margin just under zero
(t5), the same layout took 942 hold buffers instead of 2,451 + 129 (t3),
and the flow's worst hold came to +15.2 ps.

Flow to sign-off, hold at FF. The flow's worst hold of +15.2 (t5) and
+14.8 ps (t6) read +13.4 and +14.5 ps at sign-off, on SRAM data inputs.
In t7 sign-off read +7.5 ps on the path from ``scan_in[9]`` to its
chain's first register, where the flow read the target: the port's
budget counts from the mean register latency, which sign-off takes from
the final tree and the flow from its estimate. That trial's tree was
not taken.

Tree (t5 to t15). The skew bound and the leaf slew each cut the tree by
75 to 150 buffers and the full-activity power by 0.29 mW, but the clock
check's skew at SS moved from 27 to between 30 and 54 ps with the
placement under the same bound, and the two together read 54.2 and
54.5 ps, 1 ps under the 55.5 ps limit. Idle power is most of all the
BUFx12f leaves of the ungated tree: without BUFx12f (t12) it fell to
2.95 mW, but the latency at SS went past the clock check's 400 ps.
BUFx4 and BUFx8 as leaf buffers alone, with BUFx12f kept higher in the
tree (t20), held the latency at 386.5 ps and the skew at 36.6 ps.

Placement repair (t10, t11). Keeping less of the design repair inside
global placement cut its buffers (5,595 to 4,836 and 2,970) but cost
power (16.31 mW in t10) or idle power (3.45 mW in t11); the stock setting
stays.

Regressor (t17). With its pins facing west, toward the gates that read
it, the placement's wire fell by 4.0% (HPWL 386,461 against 402,699 um),
which is the 4% rise against 1.3 that t08 found, and the global route's
edges over capacity from 13 to 2, both in the channel between P0 and
P1. The skew bound of 40 ps then read 53.9 ps at SS, so t19 and later
went back to 30 ps. The west-facing placement moved the regressor 2 nm,
which moved one scan pin by a track against 1.5; from t21 on it takes
the east-facing placement's box, where an M5 track still crosses every
macro pin.

The tree by placement (t19 to t26). Under the same settings the tree
built 606 to 848 buffers as the placement moved, and the idle power
followed it (3.27 to 3.98 mW): the ungated trunk and its leaves are most
of the idle power, and the builder sizes them by load. BUFx4 and BUFx8
leaves (t20 on) took the largest share out. On the committed placement
(``base``) the tree had 732 buffers and the last global route 2 edges
over, west of the regressor where its readers gather (104% of what
routing can fill there); 100 rip-up iterations (t22) did not clear them,
and a density of 0.60 (t23, t26) cleared them at a higher idle power.
A leaf slew aim of 45 ps on the committed placement (t24) gave 741
buffers with larger leaf clusters, 3.27 mW idle, 38.3 ps of skew at SS
and no edge over capacity.

Choice
------

Release 1.6 takes t24's settings: scan chains ordered by clock gate,
hold repaired once after routing to 15 ps (20 ps on scan inputs) through
the hold uncertainty, the regressor's pins facing west in the box of
1.5, a 30 ps skew bound, BUFx4 and BUFx8 leaf buffers with a 45 ps leaf
slew aim, and the placement density of 1.5. ``make`` rebuilds t24's
final DEF byte for byte at the pinned 4 threads. Run r13 is that layout.
The other measures were not taken. The idle goal rests on the tree that
the builder makes for this placement: a different placement under the
same settings drew up to 3.54 mW idle (t26).

Not checked
-----------

- Trials t2 to t4, t9, t12, t15 and t19 had no sign-off power run of
  their own; t2 to t4 are compared by cell counts and area alone.
- The trials ran at 4 threads; the flow is pinned to that count.
