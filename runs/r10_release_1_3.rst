.. ----------------------------------------------------------------------
.. r10_release_1_3.rst
.. Release 1.3: the 900 MHz grade of the 1.2 function
.. ----------------------------------------------------------------------

============================================
Run r10: Release 1.3 Layout and Sign-off
============================================

1 Run
=====

The layout is that of trial b (``runs/t05_900_trial.rst``): the RTL of
release 1.2 at 1.110 ns, with the clock tree bounded at 30 ps of skew and
the scan links checked again after the routed stage's last setup repair.
It was rebuilt from the tree stage with the flow at 8 threads and the
settings as committed (commit 811db4d and later), and its final DEF is
byte for byte that of trial b. Its text views were committed in 5f5fa45,
and the run below used the build of that commit. The global router ended
with 4 gcell edges over their adjusted capacity, none short of tracks.

``make signoff SIGNOFF_FLAGS=--record`` then ran on that build in 35.7
minutes: ``signoff run signoff/dpd_estimator_900.toml --record``, the idle
configuration's bench, placement, power, IR, goal and record checks with
``--record``, which wrote ``runs/signoff.csv``, the power breakdown and
every own check. The rows of the 800 MHz configurations then left
``runs/signoff.csv``; they stay at commit 6a1507d. The three-chain
workload was measured afterwards by ``signoff run
signoff/dpd_estimator_900_workload.toml --only power``.

2 Results
=========

Sign-off gave ``SIGNOFF PASS dpd_estimator_900: 30 passed`` (antenna,
levels and faults not applicable; record not compared on the run that
writes it). The idle configuration passed placement, bench, power, IR and
goals. The main figures are listed in the next table, beside those of
release 1.2.

================================  ==============  ==============
Figure                            1.2 (r09)       1.3
================================  ==============  ==============
Period (ns)                       1.250           1.110
Setup, func, SS (ps)              +22.6           +49.0
Setup, shift, SS (ps)             +4,471          +4,505
Hold, both modes, FF (ps)         +12.3           +12.6
Hold, func, SS (ps)               +30.9           +30.6
Placed cells                      58,363          60,706
Cell area (um2)                   8,048           8,300
SLVT / LVT / RVT share            8.5% / 19.0% /  10.0% / 19.3% /
                                  72.5%           70.7%
IR drop, full activity, VDD/VSS   0.35% / 0.37%   0.44% / 0.38%
Power, full activity, net (mW)    14.07           16.01
Standard cells, full (mW)         10.64           12.29
Power, idle, net (mW)             3.02            3.32
Power, workload, net (mW)         14.03           15.99
Clock skew, SS / TT / FF (ps)     53.4 / 32.6 /   36.2 / 30.6 /
                                  28.0            26.9
Mutants, all / control            27/30, 19/20    27/30, 19/20
================================  ==============  ==============

Both power goals were met: full-activity net power 16.01 mW against at
most 16.5, and idle net power 3.32 mW against at most 3.4. The windows
are those of 1.2 in cycles (1,040 to 1,837,680 of ``full_pass``, 120 to
20,080 of ``idle``) times 1.110 ns; the port comparison's events put the
first pass's start at cycle 1,036 and the last coefficient beat at cycle
1,837,727, 47 cycles after the window ends.

At full activity the SRAMs take 3.73 mW (1.2: 3.43; each P bank 0.66,
each capture bank 0.13, the coefficient memory 0.40 and the regressor
0.16 mW), the lanes 8.17 mW, the clock tree 2.42 mW (1.2: 2.07), the
sequencer 0.67 mW and the quadratic form 0.25 mW. Idle, the standard
cells take 2.03 mW (1.2: 1.73), 1.14 mW of it in the clock tree, and the
SRAMs their leakage, 1.29 mW. Standard-cell leakage at TT rose to about
0.08 mW with the faster cells.

The own checks gave: clock check passed in both modes at SS, TT and FF
(skew 36.2 ps at SS against 55.5, SRAMs within 26.7 ps of the register
mean, SRAM clock-pin slew 42.4 ps at TT); floorplan check 10 of 10; LEF
equal to 1.2's but for its header; scan shift through 16 chains of 454
and 455 flops; four-state reset on both netlists; Vt mix; M7 coupling
(+58.7 ps setup at SS, +12.7 ps hold at FF with aggressors); the streamed
pass (917,537 cycles); 24 of 24 random reset starts; the engine unit tests
(4 of 4, and all 4 failing on corrupted vectors); the port comparison
against 1.2 equal at every edge of the twelve bench runs (3,047,125
edges) and of the full-activity and idle runs (1,858,195 edges).

The worst setup path at SS runs from ``u_sequencer.inv_lambda[21]`` to
``g_lane[1].u_lane.lambda_upper_re[38]``, the product of the programmed
1/lambda in the P rewrite. The worst hold path at FF is a scan link, from
``g_lane[1].u_lane.y_minus1[0]`` into the scan input of
``g_lane[1].u_lane.stage[0][4]``. The port budgets (500, 625 and 600 ps)
were met in mode func at every corner without a port register of their
own.

3 Workload
==========

``signoff run signoff/dpd_estimator_900_workload.toml --only power`` on
the same layout gave 30.99 mW for the three-chain workload (``workload``,
chains 1 to 3 over two passes, the whole run), 15.99 mW net of the
allowance, against 14.03 mW for 1.2. It is given in the integration notes
and judged by no goal.

4 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
95770c6 beside the locked limits, with ``build/`` empty, in 40.5 minutes
at exit 0. It rebuilt synthesis, the layout to GDS and the views; the
final DEF is byte for byte that of the recorded build (SHA-256
1c0c629263c5...). It gave::

    SIGNOFF PASS dpd_estimator_900: 31 passed; not applicable: antenna, levels, faults

with the release bars, the record compared and nothing open, and the
same figures as the recorded run. The idle configuration passed
placement, bench, power, IR, goals and record (3.32 mW net). Every own
check passed: the floorplan check (10 of 10), the LEF comparison with
1.2, scan shift through 16 chains, four-state reset on the synthesized
and routed netlists, the Vt mix, the clock check in both modes at SS, TT
and FF, M7 coupling, the streamed pass, 24 of 24 random reset starts, the
engine unit tests and their corrupted run, and the port comparison of the
twelve bench runs and of the full-activity and idle runs against 1.2.

CI (``.ci/run`` with an empty HOME, beside the locked limits) passed its
11 steps in 4.8 minutes at the same commit.

5 Unchecked and open
====================

- Sign-off's DRC deck ran on 85 of the die's 425 windows.
- Sign-off's RTL comparison rests 1,096 of 23,366 compare points (lane
  accumulator bits) on 20,000 random cycles rather than a proof.
- The idle goal is met by 0.08 mW and the full-activity goal by 0.49 mW.
- Power through the SRAMs rests on typical-only views.
