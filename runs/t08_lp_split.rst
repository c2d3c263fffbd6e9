Trial t08: split of the 1.5 layout by cause
===========================================

Release 1.6 recovers power and cell area of the compact layout
(architecture, section 15). Before any change, the routed 1.5 layout of
run r12 was split by the cause of each placed cell, each clock buffer and
each micron of wire. The measures of trial t09 are set from this split.
The goals of the 1.6 configurations are the plan's ceilings, which the
split showed to be within reach.

What was run
------------

All on the 1.5 layout as ``make`` rebuilds it from a5ef49c (final DEF
SHA-256 f2fcca47..., equal to run r12's), with the sign-off power tables
of that build (full activity and idle, TT, extracted parasitics), and on
the 1.3 layout rebuilt from 95770c6 for comparison:

- ``scripts/layout_split.py`` (cells by the step that made them, with
  area and power; hold buffers by the path that they pad; buffer trees);
- ``scripts/tree_wire_split.py`` (clock tree by level, size and load;
  routed wire and half-perimeter by unit and net class), once on each
  layout and once to compare them;
- ``scripts/grt_overflow_check.py`` on the 1.5 layout's last global route.

Which step made a cell was read from the flow's stage logs and checked by
listing the instances of each saved stage of the 1.4 flow. 1.3 has no
sign-off power tables in the rebuild, so its classes have counts, area and
wire but no power.

Cells by origin
---------------

=============  =========================================  ======  ==========  =========  =========
Step           Class                                      Cells   Area (um2)  Full (mW)  Idle (mW)
=============  =========================================  ======  ==========  =========  =========
synthesis      logic and registers                        50,107     7,519.5      8.608      0.704
synthesis      clock gates                                   209        55.4      0.113      0.075
synthesis      SRAM macros                                    10    13,153.1      3.702      1.289
spares         spare cells                                   648        85.8      0.000      0.000
clock tree     clock buffers                                 715       132.6      2.686      1.268
design repair  buffers at placement (``rebuffer``)         4,838       386.3      1.023      0.003
design repair  slew and tie repair                           210        12.6      0.018      0.000
setup repair   buffers and rebuilt logic                     920        77.9      0.122      0.001
hold repair    hold buffers                                5,217       396.4      0.196      0.001
hold repair    scan input delay cells                        514        30.0      0.013      0.000
port buffers   input, output and scan-out buffers            218        16.1      0.001      0.000
sum            placed standard cells                      63,596     8,712.6     12.782      2.053
=============  =========================================  ======  ==========  =========  =========

The 5,217 hold buffers came from three repairs, each with a margin above
zero: 2,581 after the clock tree and 1,759 at global route, both on
estimated wires, and 877 on the routed layout. The router's repair pads
every end that meets hold narrowly once its margin is above zero (2,014
ends at the routed repair), and the stage's result sits at +20.0 ps
where the target was 15 ps.

Hold buffers by the path that they pad
--------------------------------------

=============================  =======  ==========  =========  ================
Kind                           Buffers  Area (um2)  Full (mW)  Padded endpoints
=============================  =======  ==========  =========  ================
scan link (scan input)           3,058       217.6      0.119             2,005
SRAM data                        1,684       127.4      0.058               757
SRAM address and controls           95         7.2      0.015                67
from ``s_axis_tdata``              541        48.8      0.000               129
other inputs and ``scan_en``        26         2.0      0.000                 -
functional into a register D       327        23.5      0.017               246
sum                              5,731       426.4      0.209                 -
=============================  =======  ==========  =========  ================

Scan links by how their two registers are clocked:

===========================  =====  ======  ============
Launch against capture       Links  Padded  Hold buffers
===========================  =====  ======  ============
same leaf clock net          3,596       0             0
same clock gate, other leaf  1,555     237           264
different clock gates        2,111   1,752         2,701
from a scan input port          16      16            93
===========================  =====  ======  ============

The chains were cut by position alone, so 2,111 of the 7,262 links joined
registers behind different clock gates, whose branches arrive up to the
tree's skew apart; 83% of those needed padding and no link on one leaf
did. Of the functional ends, 212 of 246 also cross clock gates.

Clock tree
----------

=====================================  ===============  ===============
Figure                                 1.5              1.3
=====================================  ===============  ===============
levels                                 9                8
buffers                                715              608
BUFx12f / BUFx8 / BUFx4                302 / 153 / 260  182 / 245 / 181
clock gates                            209              209
leaf buffers (mean fanout)             521 (13.7)       490 (14.6)
single-load buffers                    62               23
buffers on the ungated clock           185              128
clock wire (um)                        17,141           15,688
sink spread of a gated domain (um)     18.2             13.7
=====================================  ===============  ===============

The tree draws 2.69 mW at full activity and 1.27 mW idle, the largest
class that synthesis did not make, and the ungated part alone (185
buffers) 1.23 mW idle. The 107 extra buffers have three causes: the
ungated trunk is one level deeper for the same 547 registers (+57); 39
more single-load buffers pad latency to balance the tree, which the
builder holds to 17.2 ps of its own skew because it keeps 55 ps of the
30 ps bound back for what routing may add; and the registers of each
gated domain are spread 33% wider, so that the gated branches need 50
more buffers with smaller leaf clusters.

Signal wire
-----------

=================  =======  =======  =====  ===========  ===========
Class              1.5      1.3      Ratio  HPWL 1.5     HPWL 1.3
=================  =======  =======  =====  ===========  ===========
scan link          2,495    2,861    0.87   2,646        2,973
SRAM bus           64,665   66,591   0.97   53,403       60,138
hold buffer        37,398   28,049   1.33   36,333       26,792
other              353,500  336,679  1.05   321,444      307,952
signal, no clock   458,058  434,180  1.055  413,825      397,855
=================  =======  =======  =====  ===========  ===========

The 5.5% rise (+23,900 um) is a 4.0% rise of the placement's
half-perimeter (about +17,000 um, in the sequencer, the basis generator
and the lanes, on 80% of the area), a little more detour (wire over
half-perimeter 1.107 against 1.091), and the nets of the 2,130 extra hold
buffers (+9,350 um). Scan links and SRAM buses are shorter than in 1.3.

Global route
------------

The last global route of the 1.5 layout, after the stage's repairs, left
9 edges over their adjusted capacity by one track each
(``congestion_post_recover_power.rpt``; the log's own summary agrees), all
on the horizontal edges along the regressor's pin face (x 121.4 um) and
at its north-west corner. Earlier records gave 16 edges for this layout;
the rebuilt one shows 9. The stage's first full route ends with 40 tracks
over (M6 30, M4 6, M2 4).

Shares, causes and expected savings
-----------------------------------

========================  ===========================  =====================  ==================================
Class                     Cause                        Measure (trial t09)    Expected saving
========================  ===========================  =====================  ==================================
hold on scan links        chains cut across clock      order each chain by    most of 217.6 um2 and 0.12 mW
                          gates                        clock gate
hold, all kinds           three repairs, estimates     repair once, on the    the router's padding and the
                          and padding above target     routed layout, to      estimate-driven part: 100 to
                                                       15 ps (20 on scan)     200 um2, up to 0.1 mW
clock tree                deeper trunk, latency pads,  a build bound and      0.1 to 0.3 mW of its 2.69 mW,
                          spread gated domains         leaf slew by trial     about 0.05 mW idle
placement buffers         timing-driven design repair  none tried (the        (1.02 mW, 386 um2 in 1.5)
                          at the 250 ps slew limit     limit stays, K3)
global-route overflow     bus fan-out at the           cells kept off the     no edge over
                          regressor's pin face         pin face               
========================  ===========================  =====================  ==================================

The savings together come to about 0.2 to 0.4 mW at full activity and
about 300 um2 of cells. The goals were not set from these figures. They
are the plan's ceilings: 16.2 mW at full activity and 3.34 mW idle, net
of the allowance, with the clock tree's run-to-run spread of about
0.06 mW inside the expected saving, and 8,600 um2 of standard cells. The
area ceiling is looser than the split's expected saving, which gives
about 8,413 um2. They were committed in 00b4f05
(``signoff/dpd_estimator_compact_lp.toml`` and its idle twin) before any
run that judges them.

Not checked
-----------

- 1.3 has no power figures by class; its tree and wire are compared by
  count and length alone.
- For a hold buffer that reaches ends of several kinds the split files it
  under one kind; for functional ends the launching register is taken to
  be the nearest one through logic.
- Cells without a hierarchical name are given the unit of most of the
  cells that they drive.
- The power of cells driven by input ports reads about zero: the workload
  keeps most of them quiet, which was not looked into further.
