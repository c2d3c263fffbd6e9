.. ----------------------------------------------------------------------
.. r13_release_1_6.rst
.. Release 1.6: power and area recovery of the compact block
.. ----------------------------------------------------------------------

============================================
Run r13: Release 1.6 Layout and Sign-off
============================================

1 Run
=====

The layout is that of trial t24 (``runs/t09_lp_trials.rst``): the 1.6
RTL, with REVISION from tie cells at 0x0106, laid out in the compact
outline with the measures that the split of trial t08 named. ``make``
built it from commit 645be55 with the flow pinned at 4 threads, and its
final DEF equals t24's byte for byte (SHA-256 297fa08c...).
``make signoff SIGNOFF_FLAGS=--record`` then ran on that build in
40.3 minutes: ``signoff run signoff/dpd_estimator_compact_lp.toml
--record``, the idle configuration's bench, placement, power, IR, goal
and record checks with ``--record``, which wrote the rows of both 1.6
configurations in ``runs/signoff.csv``, the power breakdown and every
own check. The kept views in ``views/`` were those of this build.

2 Results
=========

Sign-off gave ``SIGNOFF PASS dpd_estimator_compact-lp: 30 passed``
(antenna, levels and faults not applicable; record not compared on the
run that writes it). The idle configuration passed bench, placement,
power, IR and goals, and every own check passed. The main figures are listed in the next
table, beside those of release 1.5 (run r12).

================================  ================  ===================
Figure                            1.5 (r12)         1.6
================================  ================  ===================
Setup, func, SS (ps)              +40.8             +44.4
Setup, shift, SS (ps)             +4,473            +4,474
Hold, both modes, FF (ps)         +19.8             +13.0 (SRAM data)
Hold, func, SS (ps)               +52.3             +49.2
Placed cells                      63,596            58,292
Cell area (um2), goal 8,600       8,713             8,240.4
SLVT / LVT / RVT share            0.6% / 10.3% /    0.7% / 12.1% /
                                                    87.2%
                                  89.1%
Signal wire (um)                  475,199           433,275
IR drop, full activity, VDD/VSS   0.35% / 0.56%     0.46% / 0.56%
Power, full activity, net (mW),   16.484            15.945
goal 16.2
Standard cells, full (mW)         12.78             12.25
Clock network, full (mW)          2.69 (buffers)    2.57 (sign-off's
                                                    clock group)
Power, idle, net (mW), goal 3.34  3.342             3.271
Clock skew, SS / TT / FF (ps)     36.3 / 29.1 /     38.3 / 29.0 /
                                                    24.8
                                  25.8
Port register skew (ps)           15.4              14.0
Coverage, lines / branches        99.2% / 98.5%     99.2% / 98.5%
                                  (revision case    (revision case
                                  as extra bench)   as extra bench)
Mutants, all / control            27 of 30, 19 of   27 of 30, 18 of 20
                                  20                (1 proved
                                                    equivalent)
================================  ================  ===================

Power is sign-off's at TT on the extracted layout, net of the 15.0 mW
that sign-off adds to the SRAMs for IR analysis. The standard cells drew
12.25 mW at full activity, 0.53 mW less than in 1.5; the SRAM macros
3.70 mW, as before.

3 The layout by cause
=====================

``scripts/layout_split.py`` on this layout with the run's power tables,
against the split of 1.5 (trial t08):

=============================  =============  =============  =============
Class                          1.5            1.6            1.6 idle
=============================  =============  =============  =============
synthesized cells              50,107,        49,286,        0.705 mW
                               7,519.5 um2,   7,456.3 um2,
                               8.608 mW       8.516 mW
clock tree buffers             715, 132.6,    741, 113.8,    1.198 mW
                               2.686 mW       2.457 mW
design repair at placement     4,838, 386.3,  4,866, 347.1,  0.002 mW
                               1.023 mW       0.982 mW
setup repair                   920, 77.9,     659, 60.3,     0.002 mW
                               0.122 mW       0.111 mW
hold buffers and scan delay    5,731, 426.4,  1,431, 93.4,   0.000 mW
cells                          0.209 mW       0.055 mW
=============================  =============  =============  =============

Hold buffers by path: 563 on scan inputs (488 ends, 1.15 a padded end),
478 and 56 on SRAM data and address inputs, 257 behind ``s_axis_tdata``
(128 ends, 2 each) and 68 on functional register inputs. Every hold
buffer came from the one repair on the routed and extracted layout.

4 Project checks
================

Every project check passed; their main lines are below (``make
signoff``'s log).

======================================  ======================================
Check                                   Result
======================================  ======================================
``floorplan-final``                     13 of 13 items, with ``revision``:
                                        0x0106 from the netlist's ties, 16
                                        ties and 16 spares within 1.8 um of
                                        their readers
``revision-ties-faults``                4 of 4 faults caught
``scan-shift-check``                    16 chains of 454 to 455 flops shift
                                        and flush; 0 to 13 inverting, 14 and
                                        15 not
``xprop-check``, ``-synth``             5 control outputs defined after reset
``vt-mix``                              0.7% SLVT, 12.1% LVT, 87.2% RVT
``clock-check``                         skew 38.3 / 29.0 / 24.8 ps, clock-pin
                                        slew 46.7 / 32.7 / 25.3 ps, SRAM
                                        offset 28.8 / 22.8 / 18.9 ps, insertion
                                        323.5 / 225.2 / 170.7 ps (SS / TT /
                                        FF), both modes
``m7-coupling``                         setup +43.5 ps, hold +11.3 ps with
                                        aggressors on the 1,123 kept tracks
``grt-overflow``                        no edge over its adjusted capacity
                                        after the stage's last route (2 edges
                                        after its first route, M2 and M6)
``grt-faults``                          9 of 9 cases as required
``full-pass``                           917,537 cycles against 1,048,896
``reset-starts``                        24 of 24 starts
``port-compare``, ``-power``            equal to the 1.2 RTL at 3,047,125
                                        edges (12 runs) and 1,837,978 +
                                        20,217 edges (full_pass, idle)
``unit-engine``, ``model-test``         pass; 102 model tests
``cases-regenerate``                    every case byte-equal
``revision-check``, ``-base``,          BENCH PASS on the RTL and the routed
``-gates``                              netlist; release 1.5's RTL fails on
                                        10 response mismatches, as required
``spare-reach``                         90 free spare cells in 9 groups
                                        within 20 um of the response and
                                        status registers
======================================  ======================================

The hold at FF, +13.0 ps, is on an SRAM data input of CAP2. The flow's
routed repair ended with a worst hold of +15.3 ps (setup +38.7 ps), so
sign-off read the worst hold 2.3 ps lower, inside the 5 ps that the
flow's target keeps over the +10 ps floor, and the worst setup 5.7 ps
higher. The routed repair inserted 928 hold buffers, and 503 scan
inputs took a delay cell (477 in its first pass, 26 after the threshold
recovery).

5 Not run or not checked
========================

The sign-off bench at a release counts the locked runs alone, so the
``revision`` case counts for coverage and mutants only outside a release
(design review J1); the revision checks run it on the RTL, on release
1.5's RTL and on this netlist. The 1.5 configuration was not signed off
again; release 1.5 stays at a5ef49c. DRC samples windows of the die, as
in earlier runs. The tree's run-to-run spread under these settings was
seen only through the trials (t09), not through repeated runs of this
layout, which repeats byte for byte at 4 threads.

6 Release from a clean checkout
===============================

Release 1.6 is commit 0a3485b. ``make signoff SIGNOFF_FLAGS=--release``
ran in a clean clone of it beside the locked limits, with ``build/``
empty, in 40.9 minutes at exit 0. Its final DEF and netlist equal this
run's byte for byte (SHA-256 297fa08c... for the DEF). Sign-off gave
``SIGNOFF PASS dpd_estimator_compact-lp: 31 passed; not applicable:
antenna, levels, faults``, with the release bars and the record compared
(19 of 19 figures). The idle configuration passed bench, placement,
power, IR, goals and record (10 of 10), and every project check passed.

At a release sign-off counts the locked bench alone, so its coverage
reads 99.2% of lines and 98.3% of branches: the branch left is the
REVISION read of ``dpd_ingest.sv``, which only the ``revision`` case
reaches. The mutants were those of this run (27 of 30, 18 of 20). CI
(``.ci/run`` with an empty HOME) passed its 14 steps at 0a3485b in 6.9
minutes.
