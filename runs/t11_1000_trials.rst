Trial t11: first layout of the 1 GHz grade
==========================================

The grade of architecture section 17 is the wide-bank derivative (release
1.7) at a clock of 1.000 ns. Its first layout keeps the RTL of 1.7 but
for REVISION, the floorplan, the flow settings and the tree of 1.7, and
takes the grade's constraints, which set the period to 1,000 ps and keep
the port budgets' outside delays. Synthesis maps against the same
constraints, so it met the shorter period with 52,599 cells against
51,304 for 1.7, with the same 7,601 registers. The flow ran at 4 threads
(``make VARIANT=1000``, commit e4a3dc5 for the layout, whose RTL,
constraints and settings are those of the release).

Paths were read at each saved stage with ``make VARIANT=1000
trial-report TRIAL_STAGE=... TRIAL_SLACK=60``: timing at SS with ideal
clocks at placement, with the built tree from then on, on estimated
parasitics. The routed layout was judged by sign-off's placement, bench,
timing and power checks (``signoff run signoff/dpd_estimator_1000.toml
--only bench,placement,power,corners,parasitics,slack,clocks,electrical,
sdc,constrained,exceptions``, and the idle twin with ``--only
bench,placement,power``), all of which passed, and by the project's clock
check.

Paths by stage
--------------

The next table gives the worst setup path of each deep unit at the three
stages. Every one of them is set by logic depth, 19 to 26 stages of cells,
with under 20 ps of wire.

===============  =================  ==================  ==================
Unit             Placement          After the tree      Global route
===============  =================  ==================  ==================
Lanes            -78.7 ps, depth    +25.9 ps, depth     +13.0 ps, cells
                 21 stages          21 stages           17 stages
Reciprocal       -18.0 ps, depth    +27.2 ps, cells     +12.2 ps, depth
                 21 stages          19 stages           20 stages
Quadratic form   -3.9 ps, depth     +49.1 ps, depth     +33.6 ps, cells
                 24 stages          26 stages           17 stages
Basis            +7.9 ps, depth     +42.5 ps, depth     +13.5 ps, cells
                 21 stages          23 stages           19 stages
Worst slack      -78.7 ps           +24.3 ps            +12.2 ps
SLVT share       6.0%               11.0%               7.1%
===============  =================  ==================  ==================

At placement the lanes' accumulators missed by 78.7 ps (TNS -587.9 ps
over 376 endpoints), the 11% that specification section 9.11 derives:

.. code-block:: text

   - lanes: -78.7 ps, g_lane[0].u_lane.acc_im[1]$_DFFE_PP_/QN -> g_lane[0].u_lane.acc_im[47]$_DFFE_PP_/D
     cause depth; clock-to-output 153.9; data 843.9 of which wire 52.6; 21 stages

The repair after the tree sized and swapped cells on these paths, SLVT
rising from 6.0% to 11.0% of cells, and met every stage. After the tree
the worst endpoints are the clock gates' test enables fed by ``scan_en``
(+24.3 ps), which functional mode holds at 0 and shift mode times at
10 ns. The deep units then sat at +12 to +50 ps at global route, with no
edge over its adjusted capacity after the stage's last route (24.1% of
the routing resource used, 522,045 um of wire).

Port paths
----------

The next table gives the worst setup path through each edge's ports, by
the trial report at three stages, and by sign-off on the routed layout
(functional mode at SS). The outputs keep 462 ps (``s_axis_tready``) and
337 ps (``m_axis_``) inside the block at 1,000 ps.

==============================  =========  ==========  ==========  ==========
Edge and ports                  Placement  After tree  Global rt.  Sign-off
==============================  =========  ==========  ==========  ==========
West, ``s_axis_`` inputs        +157.4     +56.2       +49.4       ..
West, ``s_axis_tready``         +20.4      +122.2      +62.9       +95.1
East, ``m_axis_tready``         +139.1     +110.8      +95.9       ..
East, ``m_axis_`` outputs       +79.4      +40.9       +51.8       +85.8
South, ``rst_n``                +259.2     +218.7      +215.0      ..
Scan inputs                     +37.0      +24.3       +27.2       ..
Scan outputs                    +258.0     +210.2      +156.1      +227.7
==============================  =========  ==========  ==========  ==========

The path of design review finding M1, ``reset_stage[2]`` through the
block-wide reset net to ``s_axis_tready``, arrives 355 ps after the
register's clock at placement against 488 ps in run record r11, and
meets with +95.1 ps at sign-off. The worst output is ``m_axis_tuser`` at
+85.8 ps, from its own register in the readout. Sign-off's report gives
only output endpoints by port, so the input columns stop at global
route; every input path met sign-off's setup check.

Routed layout
-------------

The next table compares the routed layout with release 1.7 (run r14).

==================================  ==============  ==============
Figure                              1.7 at 1.110    Grade at 1.000
==================================  ==============  ==============
Setup at SS                         +43.0 ps        +40.4 ps
Hold at FF                          +12.9 ps        +14.5 ps
Shift setup at SS                   +4,479 ps       +4,537 ps
Clock skew at SS / TT / FF          28.7 / 23.0 /   40.0 / 29.5 /
                                    22.4 ps         25.0 ps
Clock-pin slew at SS / TT           50.1 / 33.5 ps  47.7 / 33.7 ps
SRAM offset at SS                   15.3 ps         21.3 ps
Mean insertion at SS                370.5 ps        334.2 ps
Clock buffers                       899             977
Cell area                           8,340.5 um2     8,495.5 um2
Vt mix RVT / LVT / SLVT             87.3 / 11.8 /   81.9 / 16.3 /
                                    0.9%            1.8%
Cell power, full activity           11.90 mW        13.73 mW
Cell power, idle                    1.904 mW        2.335 mW
Cell leakage at TT, idle run        0.025 mW        0.037 mW
==================================  ==============  ==============

The flow's routed stage read +17.8 ps before its repair and +35.1 ps
after repair and threshold recovery, which moved cells with more than
40 ps of slack back to slower flavours (3,058 SLVT to LVT and 7,657 LVT
to RVT). The SLVT share ends at 1.8%, far inside the mix of at most 32%
SLVT and at least 30% RVT. The clock check meets its limits at 1.000 ns
(skew and SRAM offset 50 ps, insertion 400 ps, clock-pin slew 60 ps at SS
and TT) in both modes. The LEF equals that of 1.7 byte for byte.

Power is standard-cell power at TT, sign-off's total less its macro
power (``power_mw - macro_power_mw``). Scaled to 1 GHz, 1.7 would draw
13.22 mW and 2.12 mW. The grade draws 0.51 mW and 0.22 mW more, and the
idle split by cell puts most of it in the tree, as the next table shows.

===============================  ==================  ==================
Idle power by cell               1.7 (r14)           Grade
===============================  ==================  ==================
Trunk buffers BUFx12f            97, 0.719 mW        111, 0.944 mW
Leaf buffers BUFx4               762, 0.326 mW       807, 0.419 mW
Buffers BUFx8                    40, 0.061 mW        59, 0.075 mW
Register clock pins              7,709, 0.685 mW     7,709, 0.761 mW
Clock gates                      245, 0.086 mW       245, 0.095 mW
Other cells                      0.028 mW            0.040 mW
===============================  ==================  ==================

The registers and clock gates rise by the clock rate alone (11%). The
trunk grew by 14 BUFx12f, which the tree builder placed for the grade's
placement, as it did in trial t10 for 1.7. Leakage stays under 0.04 mW,
so the faster cells that repair left cost little.

Goals
-----

The goals of ``signoff/dpd_estimator_1000.toml`` and its idle twin were
set from this layout and committed in e8e4a31, before the run that judged
them (run record r15):

=====================================  ==========  ===========  ==========
Goal                                   Estimate    Plan bound   Goal
=====================================  ==========  ===========  ==========
Cell power at full activity            13.73 mW    14.0 mW      14.0 mW
Cell power idle                        2.335 mW    2.40 mW      2.40 mW
Cell area                              8,495.5     8,800 um2    8,600 um2
No global-route edge over capacity     0 edges     0            0
=====================================  ==========  ===========  ==========

The power goals stay at the plan's bounds, since the estimate plus the
0.3 mW that full activity moved between the trials of release 1.6 passes
14.0 mW, and the idle estimate is 0.065 mW under 2.40 mW. The area goal
keeps about 100 um2 over the estimate.

Means not taken
---------------

Architecture section 17 orders three means for closing 1,000 ps. This
layout met every stage and port with the first: the flow's own repair
after the tree sized and swapped the deep stages within the Vt mix, with
no change of placement regions or tree settings. The arithmetic of the
adders, reductions and stage contents (the second mean) was not changed,
so no unit needed an equivalence proof against its 1.7 form, and the
grade's RTL is that of 1.7 but for REVISION. The copy of the last reset
stage for each edge (the third mean, design review finding M1) was not
made, because the reset path to ``s_axis_tready`` meets with +95.1 ps.

Second placement
----------------

To see how far the tree follows the placement at 1,000 ps, the same flow
ran once more at a placement density of 0.60 against 0.62 (placement
P2, as in trial t10), with every other setting unchanged
(``make -f flow/flow.mk VARIANT=1000 FLOW_VARIANT=p2 PLACE_DENSITY=0.60
final``), and sign-off's placement and idle power checks ran on it. Its
routed stage read +35.3 ps of setup and +15.1 ps of hold in the flow. The
next table gives its idle power beside the release placement's.

===============================  ==================  ==================
Idle power by cell               Placement P1        Placement P2
===============================  ==================  ==================
Trunk buffers BUFx12f            111, 0.944 mW       62, 0.396 mW
Leaf buffers BUFx4               807, 0.419 mW       735, 0.388 mW
Buffers BUFx8                    59, 0.075 mW        99, 0.456 mW
Register clock pins              7,709, 0.761 mW     7,709, 0.763 mW
Clock gates                      245, 0.095 mW       245, 0.095 mW
Other cells                      0.040 mW            0.043 mW
Standard cells                   2.335 mW            2.141 mW
Cell area                        8,495.5 um2         8,480.7 um2
===============================  ==================  ==================

The two placements drew 2.335 and 2.141 mW idle with 977 and 896 clock
buffers, 0.19 mW apart, as 1.7's two placements were 0.21 mW apart. The
builder sized the trunk differently on each, BUFx12f on P1 and BUFx8 on
P2, while the leaves and registers barely moved. The release keeps P1,
which meets the idle goal; a placement was not chosen for its tree.

Not run or not checked
----------------------

The idle margin of the release placement is 0.065 mW, under the 0.19 mW
between the two placements, so any change that moves the placement must
judge the idle goal again. The second placement was not timed by
sign-off, and its full-activity power was not run. The input port paths
were not read from sign-off's timing.
