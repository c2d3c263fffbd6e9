.. ----------------------------------------------------------------------
.. r14_release_1_7.rst
.. Sign-off run of the wide-bank derivative
.. ----------------------------------------------------------------------

============================================
Run r14: Release 1.7 Layout and Sign-off
============================================

1 Run
=====

The layout is that of trial w2 (``runs/t10_wide_trials.rst``): the tree's
RTL with ``DPD_WIDE_BANKS`` defined, REVISION from tie cells at 0x0107,
laid out in the compact outline on floorplan f1 with the settings of
release 1.6 and BUFx4 alone at the tree's leaves. ``make VARIANT=wide``
built it from commit 00d22ac with the flow pinned at 4 threads, and its
final DEF equals w2's byte for byte (SHA-256 dfaa6206...). ``make
signoff VARIANT=wide SIGNOFF_FLAGS=--record`` then ran on that build in
43.0 minutes: ``signoff run signoff/dpd_estimator_wide.toml --record``,
the idle configuration's bench, placement, power, IR, goal and record
checks with ``--record``, which wrote the rows of both configurations in
``runs/signoff.csv``, the power breakdown and every own check. The kept
views in ``views/wide/`` were those of this build.

2 Results
=========

Sign-off gave ``SIGNOFF FAIL dpd_estimator_wide: 29 passed; failed:
frozen``. The frozen check could not start, as its log gives:

::

    ERROR frozen       0 of 1 items passed, 151 s
            error run: openroad exited with 1: [WARNING ODB-0092] error:
            unknown library cell referenced (fakeram_256x128) for
            instance (u_cap0.u_ram)

Its start DEF, the pins DEF of release 1.5, places the eight 256 x 128
banks, whose master the derivative's libraries don't hold. The check
keeps only ports, pins, pin order and outline, so commit 0b4c84b gives it
a start DEF with the same die, rows and pins and only the two memories
that the derivative keeps (``scripts/pins_def.py``). On the same layout
the frozen check then passed 4 of 4 items (``signoff run ... --only
frozen``). Every other item passed, the goals among them; antenna,
levels and faults do not apply, and the record is not compared on the
run that writes it. The idle configuration passed bench, placement,
power, IR and goals, and every own check passed. The main figures are
listed in the next table, beside those of release 1.6 (run r13).

================================  ================  ===================
Figure                            1.6 (r13)         1.7
================================  ================  ===================
Setup, func, SS (ps)              +44.4             +43.0
Setup, shift, SS (ps)             +4,474            +4,479
Hold, both modes, FF (ps)         +13.0             +12.9
Hold, func, SS (ps)               +49.2             +42.3
SRAMs                             10                6
Registers                         7,278             7,601
Placed cells                      58,292            58,370
Cell area (um2), goal 8,400       8,240.4           8,340.5
SLVT / LVT / RVT share            0.7% / 12.1% /    0.9% / 11.8% /
                                  87.2%             87.3%
Signal wire, sign-off (um)        433,275           380,114
IR drop, full activity, VDD/VSS   0.46% / 0.56%     0.35% / 0.38%
Cell power, full (mW), goal 12.2  12.25             11.90
Cell power, idle (mW), goal 2.08  1.98              1.90
SRAM power, full, net (mW)        3.70              2.14
Power, full, net (mW)             15.945            14.041
Power, idle, net (mW)             3.271             2.678
Clock buffers                     741               899
Clock skew, SS / TT / FF (ps)     38.3 / 29.0 /     28.7 / 23.0 /
                                  24.8              22.4
Clock-pin slew, SS / TT (ps)      46.7 / 32.7       50.1 / 33.5
Insertion, SS (ps)                323.5             370.5
SRAM offset, SS (ps)              28.8              15.3
Port register skew (ps)           14.0              11.0
M7 coupling, setup / hold (ps)    +43.5 / +11.3     +42.4 / +14.5
Coverage, lines / branches        99.2% / 98.5%     99.2% / 98.5%
Mutants, all / control            27 of 30, 18 of   26 of 30, 19 of 20
                                  20
================================  ================  ===================

Power is sign-off's at TT on the extracted layout. Cell power is its
total less the SRAM macros and the 1.5 mW a macro that it adds to them
for IR analysis, and net power the total less that allowance (9.0 mW for
six SRAMs, 15.0 mW for ten). The SRAM figures rest on views that charge
every macro the same leakage and clock-edge energy whatever its size, so
the SRAMs' 1.56 mW saving is an estimate. The standard cells draw
0.35 mW less than 1.6's at full activity, with 323 more registers, since
the signal wire is 12% shorter. The tree has 158 more buffers, most of
them BUFx4 leaves.

3 Floorplan and layout
======================

The bank row holds the two capture macros west and the two P macros
east, each pair facing a channel of 21.6 and 16.2 um. The regressor keeps
1.6's place and the coefficient memory its corner. The global route
began with 2,455 tracks over on 1,395 gcell edges, a quarter of 1.6's,
and ended with none; the project's global-route check passed with no
edge over its adjusted capacity after the first route or the last. The
router's DRC on the routed layout had no violation, and sign-off's DRC
and LVS passed.

4 Project checks
================

Every project check passed on the derivative. Their results are given in
the next table.

=================================  ==================================================
Check                              Result
=================================  ==================================================
Floorplan, final layout            13 of 13 items, REVISION 0x0107 from the ties,
                                   all within 2.3 um of their readers; its REVISION
                                   faults caught 4 of 4
Scan shift                         16 chains, chain 0 of 476 flops not inverting,
                                   chains 1 to 15 of 475 inverting (7,601 flops)
Four-state reset                   5 control outputs defined after reset, on the
                                   synthesized and the final netlist
Clock check                        SS, TT and FF in both modes within 60 ps slew,
                                   55.5 ps skew and SRAM offset, 400 ps insertion
M7 coupling                        met in both modes at both corners with aggressors
                                   on the 1,123 kept tracks
Global route, and its faults       no edge over; 9 of 9 fault cases as required
Streamed pass                      917,537 cycles against 1,048,896
Reset from random starts           24 of 24
Ports against 1.2                  equal at 3,047,125 edges (12 runs) and at
                                   1,837,978 + 20,217 edges (full_pass, idle)
Engine and ingest unit benches     4 of 4 engine benches, each failing on corrupted
                                   vectors; ingest bench passes from 3 seeds
Model tests                        111 passed
Cases regenerated                  every case byte for byte
REVISION (revision_wide)           passes on the RTL and on the final netlist;
                                   fails on the 1.6 RTL and on release 1.5's RTL
                                   on 10 response mismatches alone
held_half                          passes on the RTL and on the final netlist
                                   (82.6 s); fails with the deliberate fault on 10
                                   mismatches
Spare cells near the response      31 registers, 540 free spare gates and flops
and status registers
=================================  ==================================================

5 Mutants
=========

Sign-off's draw on the derivative caught 26 of 30 mutants over all
modules and 19 of 20 in control logic, with the two extra benches
(``revision_wide``, ``held_half``). Mutant 102 survived in control logic,
as on 1.6. Four survived over all modules, given in the next table.

======  ==========================================================  ==================================
Mutant  Change                                                      Why no test catches it
======  ==========================================================  ==================================
10      a lane clock gate's scan enable stuck at 1                  known from earlier draws; the gate
                                                                    stays open, which changes no port
13      the clock of the second P macro's gate inverted             the macro acts half a cycle early;
                                                                    no access of a P macro follows a
                                                                    read of it in the next cycle in
                                                                    the derivative's schedule, so only
                                                                    timing sees it
18      ``row_token`` inverted in the lanes' P load enable          applied by hand, the workload,
                                                                    config and saturation runs passed
                                                                    on the 1.6 and the derivative's
                                                                    RTL
26      the reset value of ``op_diag`` bit 0 inverted               ``op_valid`` is low in reset and
                                                                    ``op_diag`` is loaded every cycle
                                                                    after it
======  ==========================================================  ==================================

Mutant 13 is the only survivor in the derivative's memory map. Mutants
18 and 26 lie in the sequencer that both builds share and were not drawn
on 1.6. None was proved equivalent; the sign-off command's proof did not
finish on this design.

6 Not run or not checked
========================

- The three-chain workload power was not run.
- The clock tree's trunk still follows the placement (trial record t10).
- Mutant 18 was applied by hand to three of the twelve locked runs only.
- Sign-off was not run again on release 1.6, whose synthesized netlist
  and layout are unchanged (CI's netlist check, and ``make`` rebuilding
  run r13's final DEF byte for byte, SHA-256 297fa08c..., after the last
  change of the flow's settings).

7 Release from a clean checkout
===============================

Release 1.7 is commit 8cfb2ae. In a clean clone of it beside the locked
limits, with ``build/`` empty, ``make signoff VARIANT=wide
SIGNOFF_FLAGS=--release`` ran in 55.9 minutes, with CI running beside it
for 19 of them, and exited 0:

::

    SIGNOFF PASS dpd_estimator_wide: 31 passed; not applicable: antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 159 s
    SIGNOFF PARTIAL dpd_estimator_wide-idle (not signed off): 6 passed

The release bars applied (coverage and mutants by the locked bench
alone, 99.2% and 98.3%, 26 of 30 and 19 of 20), the record was compared
(20 of 20), and the idle configuration passed bench, placement, power,
IR, goals and record. Every project check passed. The final DEF and
netlist equal those of this run byte for byte (SHA-256 dfaa6206... and
4f80b36c...). CI (``.ci/run`` with an empty HOME) passed its 32 steps in
18.6 minutes at the same commit.
