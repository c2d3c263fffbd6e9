.. ----------------------------------------------------------------------
.. r11_release_1_4.rst
.. Release 1.4: the compact derivative of the 900 MHz block
.. ----------------------------------------------------------------------

============================================
Run r11: Release 1.4 Layout and Sign-off
============================================

1 Run
=====

The layout is that of trial d (``runs/t06_compact_trial.rst``): the RTL of
release 1.2 at 1.110 ns in the compact outline, with 54 spare-cell groups
and the routed stage timing its extracted parasitics. It was built with
the flow at 8 threads from commit c8c61f0, and its text views were
committed in 2c94139. The global router ended with 16 gcell edges over
their adjusted capacity, each by one track with free tracks beside it, all
on the regressor's column.

``make signoff SIGNOFF_FLAGS=--record`` then ran on that build in 34.6
minutes: ``signoff run signoff/dpd_estimator_compact.toml --record``, the
idle configuration's bench, placement, power, IR, goal and record checks
with ``--record``, which wrote ``runs/signoff.csv``, the power breakdown
and every own check. The rows of the 900 MHz configurations then left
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
Placed utilization                56.77%            72.20%
Setup, func, SS (ps)              +49.0             +39.9
Setup, shift, SS (ps)             +4,505            +4,482
Hold, both modes, FF (ps)         +12.6             +17.9
Hold, func, SS (ps)               +30.6             +50.5
Placed cells                      60,706            62,952
Cell area (um2)                   8,300             8,639
Spare cells                       none              648 in 54 groups
SLVT / LVT / RVT share            10.0% / 19.3% /   0.6% / 11.8% /
                                  70.7%             87.6%
Signal wire (um)                  449,868           458,457
IR drop, full activity, VDD/VSS   0.44% / 0.38%     0.30% / 0.53%
Power, full activity, net (mW)    16.01             16.42
Standard cells, full (mW)         12.29             12.72
Power, idle, net (mW)             3.32              3.33
Power, workload, net (mW)         15.99             16.46
Clock skew, SS / TT / FF (ps)     36.2 / 30.6 /     35.7 / 27.6 /
                                  26.9              24.7
Mutants, all / control            27/30, 19/20      27/30, 19/20
================================  ================  ================

The utilizations are the floorplan check's: synthesized cells and macros
over the core at the start, placed cells, taps and macros at the end.

Both power goals are met, by 0.08 mW at full activity (16.42 against
16.5 mW) and by 0.07 mW idle (3.33 against 3.4 mW). At full activity the
standard cells take 0.43 mW more than in 1.3: 0.26 mW in the clock tree,
which has 715 buffers against 608, and 0.27 mW in other logic, which
includes 4,820 hold buffers; the registers take 0.08 mW less. The SRAMs
take 3.70 mW, as before. The mix moved far toward RVT, since the routed
repair now sees the real wires and the threshold recovery swaps every
cell whose paths keep 40 ps; leakage is a small share at TT, so the power
barely shows it. The signal wire is 2% longer than in 1.3 on a die of 80%
of its area; its cause was not analysed.

The worst paths are listed in the next table.

==============  =======  ===================================================  =========
Check           Slack    Path                                                 Note
==============  =======  ===================================================  =========
Setup, SS       +39.9    ``u_reciprocal`` position1[1] to y0_2[2]             reciprocal
Hold, FF        +17.9    ``u_ingest`` beat_data[44] to ``u_cap1`` wd_in[44]   estimate
Hold, SS        +50.5    ``u_reciprocal`` xm2[23] to k_held[5] (SI)           scan link
Output, SS      +83.0    ``reset_stage[2]`` to ``m_axis_tvalid``              port
==============  =======  ===================================================  =========

The worst hold at FF ends at an SRAM data pin, whose typical-only view
makes it an estimate. Hold at FF is the block's floor for the top (at
least +10 ps, review H5), met with 7.9 ps to spare.

The project's checks gave the figures below.

====================================  ===========================================
Check                                 Result
====================================  ===========================================
``floorplan-final`` (12 items)        start 66.65%, placed 72.20% of at most 74%;
                                      238 pins on their 1.1 layers; 1,123 kept M7
                                      tracks open, 2,246 obstructed; 54 spare
                                      groups, registers within 16.5 um
``clock-check``                       skew 35.7 / 27.6 / 24.7 ps at SS / TT / FF,
                                      SRAMs within 23.4 ps of the register mean,
                                      clock-pin slew 41.9 ps at TT, 108 spare
                                      flops skipped
``m7-coupling``                       setup -2.7 ps, hold +0.2 ps with the
                                      aggressors; all paths met
``scan-shift-check``                  16 chains of 454 to 455 flops shift and
                                      flush, 108 spare flops skipped
``xprop-check``, ``-synth``           5 control outputs defined after reset
``vt-mix``                            SLVT 0.6%, RVT 87.6%
``full-pass``                         917,537 cycles against 1,048,896
``reset-starts``                      24 of 24 starts
``port-compare``, ``-power``          equal at 3,047,125 and 1,858,195 edges
``unit-engine``                       4 of 4, and 4 of 4 failing on corrupted
                                      vectors
====================================  ===========================================

3 Workload
==========

The three-chain workload gave 31.46 mW, 16.46 mW net of the allowance
(1.3: 15.99 mW). It is given in the integration notes and judged by no
goal.

4 Unchecked and open
====================

DRC ran on 66 of the die's 330 windows, as sign-off draws them. The SRAM
views are typical only, so the paths and power through the macros are
estimates. Both power goals are met by less than 0.1 mW. The run was not
yet repeated from a clean checkout; section 5 is written when the release
run has been made.
