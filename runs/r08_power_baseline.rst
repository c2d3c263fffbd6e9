.. ----------------------------------------------------------------------
.. r08_power_baseline.rst
.. Power of the release 1.1 layout, full activity and idle
.. ----------------------------------------------------------------------

============================================
Run r08: Power Baseline of Release 1.1
============================================

1 Run
=====

The routed layout of release 1.1 was built from its commit, 8dee310, in a
worktree of its own with ``make eco1``, unchanged. Its final DEF is byte
for byte that of the release run (SHA-256 3679171bf951...). Sign-off's
power and IR analysis then ran on it with the two configurations of
release 1.2, which differ only in the workload:

- ``signoff/dpd_estimator.toml``: the bench case ``full_pass``, two
  streamed passes of all eight chains with the readout's
  ``m_axis_tready`` falling at random, counted from 1,300 ns (the last
  capture beat of the first set, where the first pass starts) to
  2,297,100 ns (in the second pass's readout, 38 cycles or more before
  its last beat at every seed tried), 2,295.8 us in all;
- ``signoff/dpd_estimator_idle.toml``: the bench case ``idle``, all eight
  chains configured and enabled and no capture, counted from 150 ns (100
  cycles after the last configuration write) to 25,100 ns.

``make power-baseline`` repeats both runs and the breakdown of
``scripts/power_breakdown.py``. The figures below come from the first
runs, made by hand with ``--only power,ir,goals`` before the goals had
bounds; their goals check failed only because the locked goals name
figures (update cycles, die area) that a power run does not measure, and
the target now leaves the goals check out. Power is at TT with the
routed parasitics; the SRAM views are typical only, so every figure is an
estimate.

2 Results
=========

Sign-off adds the 1.5 mW a macro that the specification allows for IR
analysis to each SRAM, so 15.0 mW of every total is that allowance. The
next table gives the totals, net of it and with it.

=============================  ===========  ===========
Figure (mW)                    Full         Idle
=============================  ===========  ===========
Total, with the allowance      49.703       40.957
Total, net                     34.703       25.957
SRAM macros, net               22.852       22.809
Standard cells                 11.851        3.148
Clock network                   2.200        1.166
Sequential                      4.913        1.918
Combinational                   4.737        0.065
Leakage (all cells)             1.337        1.356
IR drop                        0.474%       0.473%
=============================  ===========  ===========

Each SRAM takes 2.28 to 2.29 mW at full activity and 2.28 mW when idle:
2.15 mW of clock pin energy (1.345 pJ on each edge, whatever ``ce_in``
is), 0.13 mW of leakage, and almost nothing for its accesses. The
standard cells split by unit as the next table shows (registers and
logic, attributed by connectivity to the unit whose registers they
feed; the clock tree is a row of its own).

================  ==========  ==========
Unit (mW)         Full        Idle
================  ==========  ==========
Lanes 0 and 1     7.139       0.119
Sequencer         0.931       0.668
Reciprocal        0.553       0.543
Quadratic form    0.384       0.301
Readout           0.168       0.157
Ingest            0.156       0.156
Basis generator   0.062       0.032
k, g, u files     0.077       0.004
SRAM-side logic   0.125       0.000
Top               0.112       0.005
Clock tree        2.195       1.162
================  ==========  ==========

3 Diagnosis
===========

- The macro clock pins are 21.5 mW of the 34.7 mW, at full activity as
  when idle. Most macros are idle most cycles: a P bank serves one chain
  pair of the eight and the capture banks are read a few times an
  update, so a gate on each macro's clock, opened by its own ``ce``,
  takes most of it.
- When idle, the standard cells still take 3.1 mW: 1.9 mW in registers
  that are clocked every cycle though they hold (sequencer, reciprocal,
  quadratic form, readout, ingest) and 1.2 mW in the clock tree that
  feeds them. Of the 7,278 registers, about 2,100 load under an enable
  through a multiplexer, with no clock gate; synthesis finds 1,412 of
  them in sets of eight or more that share an enable.
- At full activity the lanes take 7.1 mW, 3.0 of it in their 2,283
  registers; 1,672 of those are pipeline registers with no enable, which
  a gate could only shut by a new condition. Leakage of the standard
  cells is 0.05 mW at TT, so a threshold recovery saves little power.

4 Goals
=======

The goals of release 1.2 were set from these figures in the two
configurations before any run that judges them: full-activity net power
at most 23.135 mW (two thirds of 34.703), standard cells at full activity
at most 10.666 mW (90% of 11.851) and idle net power at most 12.978 mW
(half of 25.957).
