.. ----------------------------------------------------------------------
.. r15_release_1_8.rst
.. Sign-off run of the 1 GHz grade
.. ----------------------------------------------------------------------

============================================
Run r15: Release 1.8 Layout and Sign-off
============================================

1 Run
=====

The layout is that of trial t11 (``runs/t11_1000_trials.rst``): the
tree's RTL with ``DPD_WIDE_BANKS`` and ``DPD_GRADE_1000`` defined,
REVISION from tie cells at 0x0108, synthesized against the grade's
constraints at 1.000 ns and laid out with every floorplan, flow and tree
setting of release 1.7. ``make VARIANT=1000`` built it with the flow
pinned at 4 threads, and the goals were committed in e8e4a31 before this
run. ``make signoff VARIANT=1000 SIGNOFF_FLAGS=--record`` then ran on
that build, at commit 035cd50 with the grade's views kept in
``views/1000/``, in 51.4 minutes: ``signoff run
signoff/dpd_estimator_1000.toml --record``, the idle configuration's
bench, placement, power, IR, goal and record checks with ``--record``,
which wrote the rows of both configurations in ``runs/signoff.csv``, the
power breakdown and every own check.

2 Results
=========

Sign-off gave ``SIGNOFF PASS dpd_estimator_1000: 30 passed; not
applicable: antenna, levels, faults, record``. The record is not
compared on the run that writes it. The idle configuration passed bench,
placement, power, IR and goals, and every own check passed. The main
figures are listed in the next table, beside those of release 1.7 (run
r14) at its 1.110 ns clock.

================================  ================  ===================
Figure                            1.7 (r14)         1.8
================================  ================  ===================
Clock period (ns)                 1.110             1.000
Setup, func, SS (ps)              +43.0             +40.4
Setup, func, TT / FF (ps)         ..                +145.0 / +197.4
Setup, shift, SS (ps)             +4,479            +4,537
Hold, both modes, FF (ps)         +12.9             +14.5
Hold, func, SS (ps)               +42.3             +37.9
Synthesized cells                 51,304            52,593
Placed cells                      58,370            59,947
Cell area (um2), goal 8,600       8,340.5           8,495.5
SLVT / LVT / RVT share            0.9% / 11.8% /    1.8% / 16.3% /
                                  87.3%             81.9%
Signal wire, sign-off (um)        380,114           406,325
IR drop, full activity, VDD/VSS   0.35% / 0.38%     0.35% / 0.75%
Cell power, full (mW), goal 14.0  11.90             13.73
Cell power, idle (mW), goal 2.40  1.90              2.335
Power, full, net (mW)             14.041            16.020
Power, idle, net (mW)             2.678             3.108
Clock buffers                     899               977
Clock skew, SS / TT / FF (ps)     28.7 / 23.0 /     40.0 / 29.5 /
                                  22.4              25.0
Clock-pin slew, SS / TT (ps)      50.1 / 33.5       47.7 / 33.7
Insertion, SS (ps)                370.5             334.2
SRAM offset, SS (ps)              15.3              21.3
Port register skew (ps)           11.0              14.4
M7 coupling, setup / hold (ps)    +42.4 / +14.5     +40.9 / +17.4
Coverage, lines / branches        99.2% / 98.5%     99.2% / 98.5%
Mutants, all / control            26 of 30, 19 of   26 of 30, 19 of 20
                                  20
================================  ================  ===================

Power is sign-off's at TT on the extracted layout. Cell power is its
total less the SRAM macros and the 1.5 mW a macro that it adds to them
for IR analysis, and net power the total less that allowance (9.0 mW for
six SRAMs). The SRAM figures rest on typical-only views, so the net power
is an estimate. At 1 GHz the standard cells draw 1.83 mW more than 1.7's
at full activity and 0.43 mW more idle, against 1.32 and 0.21 mW from
the clock rate alone; trial t11 puts most of the rest in the tree's
trunk. The worst output paths at SS are ``m_axis_tuser`` at +85.8 ps and
``s_axis_tready`` at +95.1 ps, the latter from ``reset_stage[2]`` through
the block-wide reset net (design review finding M1).

The VSS drop doubled against 1.7 to 0.75% (5.2 mV), with the same grid
and 15% more power in the standard cells, and is a quarter of the 3%
limit. Its worst point is the trunk buffer ``clkbuf_3_0__f_clk``
(BUFx12f) at x = 166.3 um, y = 79.4 um, at the west end of a row in the
16.2 um channel between the P macros, where the rail segments are short.
The worst point of 1.7 was also a BUFx12f of the trunk in that channel,
at 2.6 mV. The tree's builder places those buffers, so the drop follows
the tree as its idle power does.

3 Floorplan and layout
======================

The floorplan is that of 1.7: the two capture macros west and the two P
macros east on the north edge, facing channels of 21.6 and 16.2 um, the
regressor in its 1.6 place and the coefficient memory in its corner. The
LEF equals 1.7's byte for byte, and sign-off's frozen check against the
1.5 pins passed 4 of 4 items. The global route ended with no edge over
its adjusted capacity, and the router's DRC on the routed layout had no
violation. Sign-off's DRC and LVS passed.

4 Project checks
================

Every project check passed on the grade. Their results are given in the
next table.

=================================  ==================================================
Check                              Result
=================================  ==================================================
Floorplan, final layout            13 of 13 items, REVISION 0x0108 from the ties,
                                   all within 1.9 um of their readers; its REVISION
                                   faults caught 4 of 4
Scan shift                         16 chains, chain 0 of 476 flops not inverting,
                                   chains 1 to 15 of 475 inverting (7,601 flops),
                                   as in 1.7
Four-state reset                   5 control outputs defined after reset, on the
                                   synthesized and the final netlist
Clock check                        SS, TT and FF in both modes within 60 ps clock-pin
                                   slew at SS and TT, 50 ps skew and SRAM offset,
                                   400 ps insertion
Clock check faults                 2 of 2: a leaf buffer weakened to BUFx2 fails at
                                   SS (76.9 ps) and passes at TT (50.0 ps); a wrong
                                   period fails
M7 coupling                        met in both modes at both corners with aggressors
                                   on the 1,123 kept tracks
Global route, and its faults       no edge over; 9 of 9 fault cases as required
Streamed pass                      917,537 cycles against 1,048,896
Reset from random starts           24 of 24
Ports against 1.2                  equal at 3,047,125 edges (12 runs) and at
                                   1,858,195 edges (full_pass and idle)
Engine unit benches                4 of 4, each failing on corrupted vectors
Ingest unit bench, and its fault   passes from 3 seeds with REVISION 0x0108; fails
                                   with a beat kept through reset
Model tests                        114 passed
Cases regenerated                  every case byte for byte
REVISION (revision_1000)           passes on the RTL and on the final netlist;
                                   fails on the 1.7 RTL and on release 1.5's RTL on
                                   10 response mismatches alone; the 0x0107 case
                                   fails on the grade
held_half                          passes on the RTL and on the final netlist
                                   (85.7 s); fails with the deliberate fault on 10
                                   mismatches
Spare cells near the response      31 registers, 540 spare gates and flops, 51 free
and status registers               cells within 20 um in 6 groups
=================================  ==================================================

5 Mutants
=========

Sign-off's draw on the grade caught 26 of 30 mutants over all modules
and 19 of 20 in control logic, with the two extra benches
(``revision_1000``, ``held_half``). The survivors are those of 1.7's
draw: 10, 13, 18 and 26 over all modules and 102 in control logic
(run record r14, section 5). The grade's RTL is 1.7's but for REVISION,
so no survivor lies in code that the grade changed.

6 Not run or not checked
========================

- The three-chain workload power was not run.
- The idle margin is 0.065 mW, and a second placement drew 0.19 mW less
  (trial record t11); the tree still follows the placement.
- The VSS drop's worst point was read from sign-off's voltage map only;
  no layout change was tried for it.
- Sign-off was not run again on releases 1.6 and 1.7, whose synthesized
  netlists CI holds to those of their release commits. After the
  constraints were split for the grade, ``make`` and ``make
  VARIANT=wide`` rebuilt the final DEFs of runs r13 and r14 byte for byte
  (SHA-256 297fa08c... and dfaa6206...).

7 Release from a clean checkout
===============================

Release 1.8 is commit 8206e5d. In a clean clone of it beside the locked
limits, with ``build/`` empty, ``make signoff VARIANT=1000
SIGNOFF_FLAGS=--release`` ran in 56.5 minutes, with CI running beside it
for 24 of them, and exited 0:

::

    SIGNOFF PASS dpd_estimator_1000: 31 passed; not applicable: antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 189 s
    SIGNOFF PARTIAL dpd_estimator_1000-idle (not signed off): 6 passed

The release bars applied (coverage and mutants by the locked bench
alone, 99.2% and 98.3%, 26 of 30 and 19 of 20), the record was compared
(20 of 20), and the idle configuration passed bench, placement, power,
IR, goals and record (11 of 11). Every project check passed. The final
DEF and netlist equal those of this run byte for byte (SHA-256
57b60bbc... and efa47fab...). CI (``.ci/run`` with an empty HOME) passed
its 47 steps at the same commit in 24.4 minutes, on a machine that ran
the release sign-off beside it.
