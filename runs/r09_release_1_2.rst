.. ----------------------------------------------------------------------
.. r09_release_1_2.rst
.. Release 1.2: clock-gated layout of the 1.1 function
.. ----------------------------------------------------------------------

============================================
Run r09: Release 1.2 Layout and Sign-off
============================================

1 Run
=====

The layout is that of trial 3 (``runs/t04_power_trials.rst``), with one
change to the SRAM clock gates. On trial 3 the project's clock check
failed at SS::

    FAIL func SS: register skew 71.7 ps over 62.5
    FAIL func SS: u_cap0.u_ram/clk clocked +93.6 ps from the register mean

The four capture bank gates had all been hung on the feed of one leaf
buffer, 12 to 43 um away, which slowed that feed and every register
behind it. Each gate now takes a feed of its own; since few registers lie
near the capture banks, that put two of them 56 and 62 um from their feed
and still 66 and 81 ps late. ``flow/cts_post.tcl`` therefore measures each
macro's clock against the register mean at the slow corner with the
placement estimate, and moves the gate one level up the tree while the
macro is more than 15 ps late and the move brings it nearer. The tree
stage logged::

    [INFO FLW-0968] u_cap1.u_ram             clocked  -16.4 ps from the register mean, 2 levels up
    [INFO FLW-0968] u_coef.u_ram             clocked  +19.0 ps from the register mean, 0 levels up

Seven gates moved up one level and one two; u_coef and u_p0 stayed. The
routed stage then gave 1,155 scan inputs a delay cell and recovered
threshold voltage on 3,573 SLVT and 7,357 LVT cells.

The layout was built with the flow at 8 threads on the working build and
signed off there with ``signoff run signoff/dpd_estimator.toml --record``
and ``signoff run signoff/dpd_estimator_idle.toml --only
bench,placement,power,ir,goals,record --record``, which wrote
``runs/signoff.csv``. Every own check of ``make signoff`` ran on the same
layout.

2 Results
=========

Sign-off gave ``SIGNOFF PASS dpd_estimator: 30 passed`` (antenna, levels
and faults not applicable; record not compared on the run that writes
it). The idle configuration passed placement, bench, power, IR and goals.
The main figures are listed in the next table, beside those of release
1.1.

================================  ==============  ==============
Figure                            1.1 (r07, r08)  1.2
================================  ==============  ==============
Setup, func, SS (ps)              +59.5           +22.6
Setup, shift, SS (ps)             +4,489          +4,471
Hold, both modes, FF (ps)         +7.8            +12.3
Hold, func, SS (ps)               +29.7           +30.9
Placed cells                      57,571          58,363
Cell area (um2)                   8,037           8,048
SLVT / RVT share                  7.2% / 77.4%    8.5% / 72.5%
IR drop, full activity            0.47%           0.37%
Power, full activity, net (mW)    34.70           14.07
Standard cells, full (mW)         11.85           10.64
Power, idle, net (mW)             25.96           3.02
Power, workload, net (mW)         34.7            14.03
Mutants, all / control            27/30, 18/20    27/30, 19/20
================================  ==============  ==============

The worst setup path runs from ``u_u_file.words[15][24]`` to
``u_qform.partial[19]``, from one gated branch of the tree to another; the
worst hold path, from ``g_lane[0].u_lane.b1[23]`` to a lane stage
register, is functional, and the scan inputs are no longer the worst hold
paths. The three power goals were met: full-activity net power 14.07 mW
against at most 23.135, standard cells 10.64 mW against at most 10.666,
and idle net power 3.02 mW against at most 12.978.

By unit, at full activity, the SRAMs fell from 22.85 to 3.43 mW (each P
bank 0.60 mW, each capture bank 0.13 mW, the coefficient memory 0.36 mW
and the regressor 0.15 mW), the reciprocal from 0.55 to 0.10 mW, the
sequencer from 0.93 to 0.61 mW and the quadratic form from 0.38 to
0.22 mW. The lanes (7.08 mW) and the clock tree (2.07 mW, from 2.20) kept
most of their power: the lanes' registers were already behind their own
gates. When idle, the standard cells take 1.73 mW, 0.96 mW of it in the
clock tree, and the SRAMs their leakage, 1.29 mW.

The own checks gave: clock check passed in both modes at SS, TT and FF
(skew 53.4 ps at SS, SRAMs within 31.1 ps of the register mean, clock-pin
slew 46.5 ps at TT); floorplan check 10 of 10; LEF equal to 1.1's but for
its header; scan shift through 16 chains of 454 and 455 flops; four-state
reset on both netlists; Vt mix; M7 coupling (+29.0 ps setup, +11.4 ps
hold with aggressors); the streamed pass (917,537 cycles); 24 of 24
random reset starts; the port comparison equal at every edge of the
twelve bench runs and of the full-activity and idle runs.

3 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran twice from a clean checkout
beside the locked limits, with ``build/`` empty.

At commit 232ed2b the main configuration passed with the release bars
(31 passed, record included) and every own check passed, but the idle run
stopped at once::

    SIGNOFF ERROR: a release runs every check: drop --only

The sign-off command takes the release flag only for a run of every
check. Commit 6a1507d leaves the flag out of the idle run, and changes
nothing else.

At commit 6a1507d the run took 52.1 minutes. It rebuilt synthesis, the
layout to GDS and the views; the final DEF is byte for byte that of the
recorded build (SHA-256 c7967542fbc4...). It gave ``SIGNOFF PASS
dpd_estimator: 31 passed`` with the release bars and nothing open, the
same figures as the recorded run, and the idle configuration passed
placement, bench, power, IR, goals and record (3.02 mW net). Every own
check passed: the floorplan check (10 of 10), the LEF
comparison with 1.1, scan shift through 16 chains, four-state reset on
the synthesized and routed netlists, the Vt mix, the clock check in both
modes at SS, TT and FF, M7 coupling, the streamed pass, 24 of 24 random
reset starts, and the port comparison of the twelve bench runs and of the
full-activity and idle runs.

4 Unchecked and open
====================

- Sign-off's DRC deck ran on 85 of the die's 425 windows.
- Sign-off's RTL comparison rests 1,094 of 23,366 compare points on
  20,000 random cycles rather than a proof.
- The standard-cell goal is met by 0.03 mW.
- Power through the SRAMs rests on typical-only views.
