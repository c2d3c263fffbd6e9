.. ----------------------------------------------------------------------
.. r12_release_1_5.rst
.. Release 1.5: REVISION as a metal-only change of 1.4
.. ----------------------------------------------------------------------

============================================
Run r12: Release 1.5 Layout and Sign-off
============================================

1 Run
=====

The layout is that of trial b (``runs/t07_eco2_trial.rst``): the routed
1.4 layout of run r11, rebuilt by ``make`` and held to r11's final DEF by
its SHA-256, with the 17-gate REVISION patch on spare cells of groups 06,
07, 15 and 21 and 34 nets routed again. It was built with the flow at 8
threads from commit 6d64ac4. ``make signoff SIGNOFF_FLAGS=--record`` then
ran on that build in 43.3 minutes: ``signoff run
signoff/dpd_estimator_compact_eco2.toml --record``, the idle
configuration's bench, placement, power, IR, goal and record checks with
``--record``, which wrote the rows of both 1.5 configurations in
``runs/signoff.csv``, the power breakdown and every own check. The 1.4
rows stay as run r11 wrote them.

Commit 1477265 then moved the router's own commands of the change stage
behind the layout hooks. The stage ran again and gave the final DEF,
netlist and SPEF of this run byte for byte; the GDS differs only in the
time stamps of its structures.

2 Results
=========

Sign-off gave ``SIGNOFF PASS dpd_estimator_compact-eco2: 30 passed``
(antenna, levels and faults not applicable; record not compared on the
run that writes it). The idle configuration passed placement, bench,
power, IR and goals, and every own check passed. The main figures are
listed in the next table, beside those of release 1.4.

================================  ================  ===================
Figure                            1.4 (r11)         1.5
================================  ================  ===================
Cells added, removed, moved       (start)           0, 0, 0
Nets rerouted                     (start)           34 (bound 34)
Masks that differ from 1.4        (start)           M1 to M6, V1 to V5
Setup, func, SS (ps)              +43.2             +40.8
Setup, shift, SS (ps)             +4,474            +4,473
Hold, both modes, FF (ps)         +19.8             +19.8
Hold, func, SS (ps)               +53.0             +52.3
Placed cells                      63,596            63,596 (17 spare
                                                    cells used)
Cell area (um2)                   8,713             8,713
SLVT / LVT / RVT share            0.6% / 10.3% /    0.6% / 10.3% /
                                  89.1%             89.1%
Signal wire (um)                  474,613           475,199
IR drop, full activity, VDD/VSS   0.35% / 0.56%     0.35% / 0.56%
Power, full activity, net (mW)    16.481            16.484
Standard cells, full (mW)         12.78             12.78
Power, idle, net (mW)             3.340             3.342
Clock skew, SS / TT / FF (ps)     36.5 / 29.1 /     36.3 / 29.1 /
                                  25.9              25.8
Clock-pin slew, SS/TT/FF (ps)     47.3 / 33.2 /     47.3 / 33.1 /
                                  25.8              25.8
SRAM clock offset, SS (ps)        20.8              19.4
Port register skew (ps)           15.9              15.4
Coverage, lines / branches        99.2% / 98.5%     99.2% / 98.5%
Mutants, all / control            27/30, 19/20      27/30, 19/20
================================  ================  ===================

Both power goals are met, by 0.02 mW at full activity (16.48 against
16.5 mW) and by 0.06 mW idle (3.34 against 3.4 mW); the change adds
0.003 and 0.002 mW. The worst setup path moved from the lane to
``u_qform.lambda_term[9]`` (+44.1 ps in 1.4), whose launch clock is 3.8
ps later since the new wires couple to the clock trunk (run record t07,
section 3). The coverage and mutant figures count the ``revision`` case
as an extra bench, which sign-off leaves out at a release; the mutants
are those of 1.4 (survivors 10, 17, 25 and 102), since the draw does not
reach the new lines.

3 Project checks
================

Every project check passed; the next table gives those of the change.

=====================================  ======================================
Check                                  Result
=====================================  ======================================
``floorplan-final``                    12 of 12 items; spares: 17 cells used
                                       in 4 of 54 groups for the 17 gates
``patch-faults``                       4 of 4 faults caught
``revision-check``, ``-gates``         BENCH PASS on the patched RTL and the
                                       1.5 netlist
``revision-check-base``                the 1.4 RTL fails on 10 response
                                       mismatches, as required
``cases-regenerate``                   every locked case byte-equal
``eco-taps``                           13 of 13 taps
``mask-compare``                       only M1 to M6 and V1 to V5 differ, no
                                       placement
``mask-faults``                        5 of 5 cases as required
``port-compare``                       equal at 3,047,125 edges (12 runs)
``port-compare-power``                 equal at 1,837,978 + 20,217 edges
``clock-check``                        both modes, SS, TT and FF
``m7-coupling``                        setup +45.5 ps, hold +20.0 ps
``full-pass``                          917,537 cycles, bound 1,048,896
``reset-starts``                       24 of 24 starts
``scan-shift-check``                   16 chains shift and flush
``xprop-check``, ``-synth``            5 control outputs defined
``unit-engine``                        4 of 4, and 4 of 4 failing on
                                       corrupted vectors
``eco2-model-test``                    102 tests
``spare-reach``                        89 free cells in 11 groups
=====================================  ======================================

The equivalence of the 1.5 routed netlist with the synthesis of the
patched RTL, and of that synthesis with the patched RTL, passed in
``make``; sign-off's equiv and rtl checks compare the same pairs. The
rtl check rests 1,094 of its 23,366 compare points on random cycles, as
in 1.4.

4 Not run or not checked
========================

The engine unit tests ran on the lane, quadratic-form and reciprocal RTL
of the tree, which the patch does not touch. The 1.4 configuration was
not signed off again; its layout is the start of this run by its SHA-256.
Sign-off's release bench does not run the ``revision`` case (design
review J1). DRC sampled 66 of the die's 330 windows.

5 Release from a clean checkout
===============================

Release 1.5 is commit a5ef49c. ``make signoff SIGNOFF_FLAGS=--release``
ran in a clean clone of it beside the locked limits, with ``build/``
empty, in 44.6 minutes at exit 0. The rebuilt 1.4 final DEF matched run
r11's SHA-256, and the 1.5 final DEF and netlist equal this run's byte
for byte. Sign-off gave ``SIGNOFF PASS dpd_estimator_compact-eco2: 31
passed; not applicable: antenna, levels, faults``, with the release bars
and the record compared (19 of 19 figures). The idle configuration passed
placement, bench, power, IR, goals and record, and every project check
passed.

At a release sign-off counts the locked bench alone, so its coverage
reads 99.2% of lines and 98.3% of branches: the branch left is the new
``revision_read ? REVISION : 0`` of ``dpd_ingest.sv``, which only the
``revision`` case reaches. CI (``.ci/run`` with an empty HOME) passed its
15 steps at a5ef49c in 6.2 minutes; at fa70086 it had failed one, the
comparison of the regenerated cases, on a byte-code folder that the model
tests leave in the tree, which a5ef49c leaves out.

6 Corrections
=============

Two statements of the 1.5 record were corrected when the layout was split
for release 1.6 (trial t08).

The 1.5 configuration's comment on ``nets_rerouted`` split the 34 nets as
17 new nets, 9 taps and cut D nets with the status register's QN, and 8
tie nets. The change routed 17 new nets, 8 tap nets, 4 cut D nets, the
status register's QN net and 4 tie nets (``spare_g06_hi``,
``spare_g07_hi``, ``spare_g15_hi`` and ``spare_g21_hi``), as trial t07
gives; the total of 34 and the bound stand.

The mask comparison lists M1 as changed although the change routed on M2
to M6. Its output gives 1,135,862 M1 shapes in 1.4 and 1,135,880 in 1.5,
and 2,021,461 V1 cuts against 2,021,479: 18 more of each. In the final
DEFs the 34 changed nets hold no M1 wire: every M1 statement of theirs is
a ``VIA12`` via from a cell pin up to M2, 118 in 1.4 and 136 in 1.5. Each
such via draws an M1 enclosure under its V1 cut, so the 18 new M1 shapes
are the lower enclosures of the 18 new vias at the pins that the change
joined. No M1 wire or cell shape changed, and the M1 pin layer (19/251)
is equal.
