.. ----------------------------------------------------------------------
.. r11_release_1_4.rst
.. Release 1.4: the compact derivative of the 900 MHz block
.. ----------------------------------------------------------------------

============================================
Run r11: Release 1.4 Layout and Sign-off
============================================

1 Run
=====

The layout is that of trial e (``runs/t06_compact_trial.rst``): the RTL of
release 1.2 at 1.110 ns in the compact outline, with 54 spare-cell
groups, the routed stage timing its extracted parasitics and the SRAMs
clocked through SLVT gates. It was built with the flow at 8 threads from
commit 8247ce5, and its text views were committed in d8263eb. The global
router ended with 16 gcell edges over their adjusted capacity, each by
one track with free tracks beside it, all on the regressor's column.

``make signoff SIGNOFF_FLAGS=--record`` then ran on that build in 34.1
minutes: ``signoff run signoff/dpd_estimator_compact.toml --record``, the
idle configuration's bench, placement, power, IR, goal and record checks
with ``--record``, which wrote ``runs/signoff.csv``, the power breakdown
and every own check. The rows of the 900 MHz configurations left
``runs/signoff.csv``; they stay at commit 95770c6. The three-chain
workload was measured afterwards by ``signoff run
signoff/dpd_estimator_compact_workload.toml --only power``.

2 Results
=========

Sign-off gave ``SIGNOFF PASS dpd_estimator_compact: 30 passed`` (antenna,
levels and faults not applicable; record not compared on the run that
writes it). The idle configuration passed placement, bench, power, IR and
goals, and every own check passed. The main figures are listed in the
next table, beside those of release 1.3.

================================  ================  ================
Figure                            1.3 (r10)         1.4
================================  ================  ================
Die area (um2)                    38,929.6          31,146.6
Start utilization                 53.18%            66.65%
Placed utilization                56.77%            72.44%
Setup, func, SS (ps)              +49.0             +43.2
Setup, shift, SS (ps)             +4,505            +4,474
Hold, both modes, FF (ps)         +12.6             +19.8
Hold, func, SS (ps)               +30.6             +53.0
Placed cells                      60,706            63,596
Cell area (um2)                   8,300             8,713
Spare cells                       none              648 in 54 groups
SLVT / LVT / RVT share            10.0% / 19.3% /   0.6% / 10.3% /
                                  70.7%             89.1%
Signal wire (um)                  449,868           474,613
IR drop, full activity, VDD/VSS   0.44% / 0.38%     0.35% / 0.56%
Power, full activity, net (mW)    16.01             16.48
Standard cells, full (mW)         12.29             12.78
Power, idle, net (mW)             3.32              3.34
Power, workload, net (mW)         15.99             16.52
Clock skew, SS / TT / FF (ps)     36.2 / 30.6 /     36.5 / 29.1 /
                                  26.9              25.9
Mutants, all / control            27/30, 19/20      27/30, 19/20
================================  ================  ================

The utilizations are the floorplan check's: synthesized cells and macros
over the core at the start, placed cells, taps and macros at the end.

Both power goals are met, by 0.02 mW at full activity (16.48 against
16.5 mW) and by 0.06 mW idle (3.34 against 3.4 mW). At full activity the
standard cells take 0.49 mW more than in 1.3: 0.26 mW in the clock tree,
which has 715 buffers against 608, and 0.29 mW in other logic, which
includes the hold buffers of the routed repair; the registers take
0.06 mW less. The SRAMs take 3.70 mW, as before. The mix moved far toward
RVT, since the routed repair now sees the real wires and the threshold
recovery swaps every cell whose paths keep 40 ps; leakage is a small share
at TT, so the power barely shows it. The signal wire is 5% longer than in
1.3 on a die of 80% of its area; its cause was not analysed.

The worst paths are listed in the next table.

==============  =======  ========================================================  ==========
Check           Slack    Path                                                      Note
==============  =======  ========================================================  ==========
Setup, SS       +43.2    ``g_lane[1]`` shifted_im[2] to difference_im[13]          lane
Hold, FF        +19.8    ``u_basis`` b1_history[68] to b5_history[4] (SI)          scan link
Hold, SS        +53.0    ``g_lane[1]`` stage[0][4] to stage[1][4]                  lane
Output, SS      +83.9    ``reset_stage[2]`` to ``s_axis_tready``                   port
==============  =======  ========================================================  ==========

Hold at FF is the block's floor for the top (at least +10 ps, review H5),
met with 9.8 ps to spare.

The project's checks gave the figures below.

====================================  ===========================================
Check                                 Result
====================================  ===========================================
``floorplan-final`` (12 items)        start 66.65%, placed 72.44% of at most 74%;
                                      238 pins on their 1.1 layers; 1,123 kept M7
                                      tracks open, 2,246 obstructed; 54 spare
                                      groups, registers within 16.5 um
``clock-check``                       skew 36.5 / 29.1 / 25.9 ps at SS / TT / FF,
                                      SRAMs within 20.8 ps of the register mean,
                                      clock-pin slew 47.3 / 33.2 / 25.8 ps, 108
                                      spare flops skipped
``m7-coupling``                       setup -1.5 ps at most, hold -0.1 ps with the
                                      aggressors; all paths met
``scan-shift-check``                  16 chains of 454 to 455 flops shift and
                                      flush, 108 spare flops skipped
``xprop-check``, ``-synth``           5 control outputs defined after reset
``vt-mix``                            SLVT 0.6%, RVT 89.1%
``full-pass``                         917,537 cycles against 1,048,896
``reset-starts``                      24 of 24 starts
``port-compare``, ``-power``          equal at 3,047,125 and 1,858,195 edges
``unit-engine``                       4 of 4, and 4 of 4 failing on corrupted
                                      vectors
====================================  ===========================================

3 Workload
==========

The three-chain workload gave 31.52 mW, 16.52 mW net of the allowance
(1.3: 15.99 mW). It is given in the integration notes and judged by no
goal.

4 Release run
=============

Release 1.4 is commit c939bb0, which differs from the build of the run
above only in the comments of the routed stage's settings; that stage ran
again and wrote the same final DEF. ``make signoff
SIGNOFF_FLAGS=--release`` ran from a clean clone of c939bb0, beside the
locked limits, with ``build/`` empty, in 39.4 minutes at exit 0: it built
the layout from synthesis, and gave ``SIGNOFF PASS dpd_estimator_compact:
31 passed; not applicable: antenna, levels, faults``, with the record
compared (19 of 19 items) and the release bars. The idle configuration
passed placement, bench, power, IR, goals and record (10 of 10 items), and
every project check passed. Its final DEF is byte for byte that of the run
above (SHA-256 0b57695fbd06...). CI (``.ci/run`` with an empty HOME)
passed its 11 steps at c939bb0 in 5.9 minutes.

5 Unchecked and open
====================

DRC ran on 66 of the die's 330 windows, as sign-off draws them. Sign-off's
RTL comparison rests 1,096 of its 23,366 compare points on random cycles.
The SRAM views are typical only, so the paths and power through the
macros are estimates. The full-activity goal is met by 0.02 mW, which is
within the run-to-run change of a new tree (0.06 mW between trials d and
e).
