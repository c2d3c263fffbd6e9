.. ----------------------------------------------------------------------
.. r19_releases_1_10_to_1_12.rst
.. Layouts and sign-off of releases 1.10, 1.11 and 1.12
.. ----------------------------------------------------------------------

==================================================================
Runs r19 to r22: Releases 1.10 to 1.12, the Readout Boundary Rule
==================================================================

1 Runs
======

Releases 1.10, 1.11 and 1.12 are releases 1.6, 1.7 and 1.9 with the
readout's boundary rule of commit 251bf80: a chain's first beat is
fetched only once the readout's memory stage, data register and output
register are all empty (specification sections 6.3 and 9.13). The rule
is a few gates in ``rtl/dpd_readout.sv``, which every build shares, and
REVISION moves to 0x010A, 0x010B and 0x010C. Each build was synthesized
again and laid out from the netlist with the settings of the release
that it follows, at the pinned 4 threads, and each layout was signed off
with ``make signoff [VARIANT=...] SIGNOFF_FLAGS="--record -j 8"``, which
runs the whole ``signoff run``, the idle configuration, the power
breakdown and every project check.

=====  =======  ===========================================  ===============
Run    Release  Layout                                       Sign-off
=====  =======  ===========================================  ===============
r19    1.10     first layout, settings of 1.6 (251bf80)      PASS; idle FAIL
r20    1.10     BUFx4 leaves (6ce77e3)                         PASS; idle PASS
r21    1.11     settings of 1.7 (251bf80)                    FAIL (goals)
r22    1.12     settings of 1.9 (251bf80)                    OPEN (mutants)
=====  =======  ===========================================  ===============

The runs went two or three at a time, with the project's shorter checks
beside them.

2 Synthesis
===========

=====================  ==============  ==============  ==============
Netlist                1.10            1.11            1.12
=====================  ==============  ==============  ==============
Cells (sign-off)       50,526          52,152          53,025
Earlier release        50,605 (1.6)    51,298 (1.7)    51,991 (1.9)
Area with macros       19,900.8 um2    20,098.7 um2    20,196.0 um2
Earlier release        19,906.7 um2    20,030.2 um2    20,109.8 um2
=====================  ==============  ==============  ==============

The earlier releases' areas come from their RTL synthesized again on
this machine at 0a3485b, 8cfb2ae and 31d0850; the first two rebuilt runs
r13's and r14's final DEFs byte for byte (297fa08c..., dfaa6206...). The
wide-bank builds grew by 854 and 1,034 cells where the default lost 79.
Synthesis is deterministic but not smooth in its input: the 1.12 RTL
without the rule (``tests/equivalence/readout_early.patch``), which
differs from 1.9's RTL in REVISION's value alone, synthesizes to 52,878
cells and 20,167.3 um2, 881 cells more than 1.9's. No setting of
synthesis was changed for these releases.

3 Release 1.10
==============

3.1 First layout (r19)
----------------------

Sign-off of the whole configuration gave ``SIGNOFF PASS
dpd_estimator_compact-lp: 30 passed``, with setup +45.1 ps at SS, hold
+10.2 ps at FF and +30.5 ps at SS, 58,022 placed cells and 8,166.2 um2
of cells. The idle configuration failed its goal::

    FAIL  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL dpd_estimator_compact-lp-idle (not signed off): 4 passed; failed: goals

Its net power was 3.383 mW against the goal of 3.34 mW (1.6: 3.271 mW).
The project's checks failed in three places. The global-route check
found 2 edges over their adjusted capacity by 2 tracks. The floorplan
check's REVISION item and its fault run could not run, since the
specification still stated 0x0106 in section 9.9, and the check takes
the value from there. The specification now states each build's value
in sections 9.9, 9.10 and 9.12, and the item passes on all three builds.

The split of the layout by cause (``make layout-split``) put the idle
excess in the clock tree: 728 buffers drew 1.306 mW idle, against 741
drawing 1.198 mW in 1.6. ``scripts/tree_branches.py`` on the final DEFs
of r19 and of 1.6 rebuilt at 0a3485b gave the cause:

=============================  =================  =================
Ungated trunk                  1.6 (r13)          1.10 first (r19)
=============================  =================  =================
Buffers, levels                159, 8             177, 9
BUFx12f, BUFx8, BUFx4          74, 37, 48         88, 54, 35
Idle estimate of the tree      2.116 mW           2.306 mW
=============================  =================  =================

The placement moved with the rule's few gates, and the builder sized the
BUFx8 leaf clusters and the trunk above them up, as it did on the
derivative's first layout (trial record t10), whose leaves have been
BUFx4 alone since.

3.2 BUFx4 leaves (trial tA, run r20)
------------------------------------

Trial tA took r19's placement and rebuilt the tree and every later stage
with ``CTS_LEAF_BUF_LIST = BUFx4_ASAP7_75t_R``, the derivative's rule,
nothing else changed. The tree got 917 buffers (110 BUFx12f, 738 BUFx4,
69 BUFx8), 8 levels, and an idle estimate of 2.063 mW. Sign-off's
bench, placement, power and goal checks on it, with the trial's folder
given as ``-D flow=...``, read:

==============================  ========  ========  =============
Figure                          1.10 r19  trial tA  goal or limit
==============================  ========  ========  =============
Power, full activity, net (mW)  16.005    15.870    16.2
Power, idle, net (mW)           3.383     3.222     3.34
Cell area (um2)                 8,166.2   8,212.2   8,600
Clock check SS: insertion (ps)  342.5     353.4     400
Clock check SS: skew (ps)       32.2      40.5      55.5
==============================  ========  ========  =============

The flow gave setup +42.1 ps and hold +15.1 ps after its routed repair.
Commit 6ce77e3 makes the rule the default build's. The flow rebuilt the
same layout from r19's placement, byte for byte (final DEF 48cee042...), and
the wide and 1 GHz builds, which had the rule already, rebuilt their
final DEFs byte for byte (3fe8fb9a..., e133ff3c...).

3.3 Release layout (r20)
------------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` on the layout of 6ce77e3
gave::

    SIGNOFF PASS dpd_estimator_compact-lp: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PARTIAL dpd_estimator_compact-lp-idle (not signed off): 5 passed; not applicable: record; ...

The idle configuration's run is partial by design (bench, placement,
power, IR, goals and record alone) and passed its goal at 3.222 mW.
The make run ended with exit code 0, so every project check passed on
this layout, the global-route check and the floorplan check's REVISION
item included; the M7 coupling check met setup by +42.9 ps at SS and
hold by +14.3 ps at FF with aggressors on the 1,123 kept tracks.

============================  ===============  ===============  ===============
Figure                        1.10 (r20)       1.10 (r19)       1.6 (r13)
============================  ===============  ===============  ===============
Setup, func SS (ps)           +39.8            +45.1            +44.4
Hold, FF / SS (ps)            +12.1 / +41.7    +10.2 / +30.5    +13.0 / +49.2
Setup, shift SS (ps)          +4,485.8         +4,483.9         ..
Power, full / idle, net (mW)  15.870 / 3.222   16.005 / 3.383   15.945 / 3.271
Cell area (um2)               8,212.2          8,166.2          8,240.4
Placed cells                  57,916           58,022           58,292
Clock buffers                 917              728              741
Clock check SS: insertion,    353.4, 40.5,     342.5, 32.2,     ..
skew, SRAM offset (ps)        23.6             25.6
IR VDD / VSS                  0.53% / 0.57%    0.37% / 0.70%    ..
Vt RVT / LVT / SLVT (%)       87.1 / 12.2 /    87.2 / 12.2 /    ..
                              0.7              0.6
Mutants, all / control        27 of 30 /       27 of 30 /       25 of 30 /
                              18 of 20         18 of 20         18 of 20
Coverage, lines / branches    99.20 / 98.48%   99.20 / 98.48%   ..
Global route                  no edge over     2 edges over     no edge over
============================  ===============  ===============  ===============

".." is a figure that this record does not repeat from run record r13.
Against r19 the leaves cost 5.7 ps of setup and gained 1.9 ps of hold
at FF, 189 clock buffers and 46 um2 of cell area, and saved 0.135 mW at
full activity and 0.161 mW idle. The survivors are 10, 16 and 24 over
all modules and 91 and 102 in control logic, in both runs.


4 Release 1.11 (r21)
====================

Sign-off gave::

    FAIL  goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL dpd_estimator_wide (not signed off): 29 passed; failed: goals

The cell area is 8,407.1 um2 against the goal of 8,400 um2 (1.7:
8,340.5 um2). Of the 66.6 um2 more than 1.7, synthesis gives 68.5 um2
(section 2). Against 1.7's rebuilt layout the final DEF has 65 more hold
buffers (1,300 against 1,235, 987 of them on the SRAM data inputs) and
the tree 16 more buffers (915), which together make up about the 7 um2
of the miss. The miss stands in ``signoff/pending``; no change of
synthesis or layout was tried for it. Every other check and goal passed,
the idle configuration included (1.795 mW of cells against 2.08 mW),
and so did every project check once the specification stated 0x010B
(floorplan check and its REVISION faults, run again on the same layout).

============================  ===============  ===============
Figure                        1.11 (r21)       1.7 (r14)
============================  ===============  ===============
Setup, SS (ps)                +43.4            +43.0
Hold, FF / SS (ps)            +15.6 / +44.5    +12.9 / +42.3
Setup, shift SS (ps)          +4,488.4         ..
Cell power full / idle (mW)   12.114 / 1.795   11.90 / 1.90
Cell area (um2), goal 8,400   8,407.1          8,340.5
Placed cells                  59,112           58,370
Vt RVT / LVT / SLVT           88.0 / 11.2 /    87.3 / 11.8 /
                              0.8%             0.9%
Clock check SS: insertion,    337.9, 37.5,     ..
skew, clock-pin slew (ps)     47.6
IR VDD / VSS                  0.40% / 0.74%    ..
Mutants, all / control        26 of 30 /       26 of 30 /
                              18 of 20         19 of 20
Coverage, lines / branches    99.23% / 98.55%  ..
M7 coupling SS setup, FF      +44.8 / +16.2    +42.4 / +14.5
hold (ps)
Global route                  no edge over     no edge over
============================  ===============  ===============

".." is a figure that this record does not repeat from run record r14.
The mutant survivors are 10, 13, 17 and 25 over all modules (17 and 25
are the row-token and ``op_diag`` mutations that 1.7's draw numbered 18
and 26) and 91 and 102 in control logic.

5 Release 1.12 (r22)
====================

Sign-off gave::

    OPEN  mutants      1 of 2 items passed, 2048 s
    SIGNOFF OPEN dpd_estimator_1000 (not signed off): 29 passed; open: mutants

The count is 25 of 30 over all modules, as for 1.9, with the same
survivors (5, 11, 13, 18 and 26) and the same fault of the command: the
set-aside analysis of survivor 11 stops at its CPU limit (``signoff/pending``).
In control logic it is 18 of 20 (97 and 102). The idle configuration
passed its checks. Two project checks failed on the layout:

- the floorplan check's utilization item: start 67.22% against the
  derivative's 66.65% within 0.5 points, from the larger netlist of
  section 2 (placed 71.42%, at most 74%);
- the global-route check: 1 edge over its adjusted capacity by 1 track,
  at x = 59.3 um, y = 10.8 um on the south edge, horizontal.

Both stand in ``signoff/pending``. No layout change was tried for them.

============================  ===============  ===============
Figure                        1.12 (r22)       1.9 (r17)
============================  ===============  ===============
Setup, func SS (ps)           +35.7            +41.9
Hold, FF / SS (ps)            +12.0 / +20.6    +13.3 / +35.4
Setup, shift SS (ps)          +4,063.4         +4,107.9
Cell power full / idle (mW)   13.762 / 0.922   13.651 / 0.898
Cell area (um2), goal 8,600   8,502.1          8,434.9
Placed cells                  60,334           59,449
Vt RVT / LVT / SLVT (%)       80.5 / 17.3 /    79.2 / 18.3 /
                              2.2              2.5
Clock check SS: insertion,    346.2, 37.6,     357.8, 46.1,
skew, SRAM offset (ps)        26.2             16.7
IR VDD / VSS                  0.34% / 0.61%    0.25% / 0.38%
Mutants, all / control        25 of 30 /       25 of 30 /
                              18 of 20         17 of 20
Coverage, lines / branches    99.23 / 98.55%   99.23 / 98.55%
M7 coupling SS setup, FF      +34.9 / +10.2    +42.7 / +15.1
hold (ps)
============================  ===============  ===============

The model's minimum period at SS is 964.53 ps, 7.72 ps above the least
period of sign-off's parasitics (956.81 ps). Every other project check
of the grade passed: the engine lockstep and its fault, the gate count
and its fault, ``engine-start`` and its fault, ``equivalence-open`` and
its fault, the port comparisons, the reset runs and the REVISION cases.
The make run's failed steps were ``floorplan-final`` and ``grt-overflow``,
the two misses of this section; run again on the same layout with the
specification stating 0x010C, ``floorplan-final`` failed on its
utilization item alone (1 of 13).


6 Release runs and CI
=====================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of c5c17b7
beside the locked limits ran 80.8 minutes and exited 0::

    SIGNOFF PASS dpd_estimator_compact-lp: 31 passed; not applicable: antenna, levels, faults

The record was compared (19 of 19 figures), the idle configuration
passed 6 checks with its record (10 of 10), every project check passed,
and the final DEF equals r20's byte for byte (48cee042...).

``make signoff VARIANT=1000 SIGNOFF_FLAGS="--release -j 6"`` from a clean
clone of 98dafd2 gave::

    SIGNOFF FAIL dpd_estimator_1000 (not signed off): 30 passed; failed: mutants

with the record compared (20 of 20), the same 25 of 30 mutants and
survivors as r22, and the final DEF equal to r22's byte for byte
(e133ff3c...). The make run took 97.1 minutes and failed only in the steps of the three listed misses: signoff-run (mutants), floorplan-final (start utilization) and grt-overflow (one edge); every other project check passed. No release run of 1.11 was made, since its
listed goal miss fails the release bars.

CI (``.ci/run`` with an empty HOME) failed one step of 63 at c5c17b7,
``1000:ci-signoff``, with ``SIGNOFF ERROR``: sign-off refused the
grade's project-check rows in ``signoff/pending`` because they carried
the configuration's name. With the rows renamed (c59b34f) CI passed all
63 steps in 24.8 minutes (1,481 s of steps), beside both release runs.

69e51a8 changes documents, the text of the grade's mutant row in
``signoff/pending`` and a study script that no build step runs. The
release run of 1.10 from a clean clone of it ran 74.8 minutes beside CI
and exited 0 with the same verdict (31 passed), the record compared (19
of 19), the idle configuration's 6 checks and record (10 of 10), every
project check passed, and the same final DEF (48cee042...). CI passed
all 63 steps there in 25.6 minutes (1,530 s of steps), beside that run.
A run of the grade's mutants group alone at ca443e1 (217 s) gave 25 of
30 with the same survivors, and survivor 11's set-aside analysis was
still run under a CPU limit of 15 s.
