.. ----------------------------------------------------------------------
.. README.rst
.. Table of layout runs of the estimator
.. ----------------------------------------------------------------------

=====================================
DPD Coefficient Estimator: Runs
=====================================

1 Runs
======

Each run that decided something is listed below, with a record of its own.
Slacks are sign-off's (extracted parasitics, 5% OCV, all modes and
corners), except for the trials, whose slacks come from a timing session
on the placed or globally routed database; overflow is the global router's final count of gcell edges over
their adjusted capacity; DRC is the router's checker on the routed layout.
Paths into the SRAM macros rest on their typical-only views and are
estimates. The 16 edges of runs r11, t07 and r12 are those that their
records give; the 1.5 layout rebuilt by ``make`` from a5ef49c ends its
global route with 9, all on the regressor's crossing (trial t08).

.. list-table::
   :header-rows: 1
   :widths: 6 22 10 10 8 10 12 8 14

   * - Run
     - What changed
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (edges)
     - DRC
     - Cell area (um2)
   * - r01
     - first layout of the full netlist, LANES = 2
     - GDS, sign-off
     - +9.0
     - 0
     - +10.3
     - 216
     - 0
     - 8,155
   * - r02
     - SRAM clock buffers, M6 routing margin
     - GDS, sign-off
     - +5.1
     - 0
     - -3.2
     - 5 (free tracks)
     - 0
     - 8,099
   * - r03
     - supply pins on M9 alone, routed-repair margins
     - GDS, sign-off
     - +12.3
     - 0
     - +12.1
     - 5 (free tracks)
     - 0
     - 8,099
   * - r04
     - signals and clocks below M7, repair margins
     - GDS, sign-off slack and clocks
     - +10.9
     - 0
     - +8.1
     - 8 (free tracks)
     - 0
     - n/a
   * - r05
     - clean rebuild: via resistance and repair after recovery
     - GDS, whole sign-off
     - +59.5
     - 0
     - +8.0
     - 8 (free tracks)
     - 0
     - 8,028
   * - r06
     - closing run and release sign-off; constraints and checks only, the
       layout of r05
     - GDS, whole sign-off with release bars
     - +59.5
     - 0
     - +8.0
     - 8 (free tracks)
     - 0
     - 8,028
   * - r07
     - release 1.1: the ECO of INDEFINITE_CHAINS on the layout of r06,
       with the 1.0 layout rebuilt beside it
     - GDS, whole sign-off of both layouts with release bars
     - +59.5
     - 0
     - +7.8
     - n/a (incremental)
     - 0
     - 8,037
   * - t01
     - placement trial at LANES = 1, for the lane count
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,872
   * - t02
     - placement trial, lanes and quadratic form in a region under the P
       banks (best of three regions)
     - global route
     - -362.1
     - -22,150
     - -2.6
     - 1,263 (free tracks)
     - n/a
     - 8,355

   * - t03
     - ECO trials of release 1.1 on the layout of r06 (five runs of the
       ECO stage, sign-off of the last)
     - GDS, whole sign-off
     - +59.5
     - 0
     - +7.8
     - n/a (incremental)
     - 0
     - 8,037
   * - r08
     - power baseline of release 1.1: its layout rebuilt from 8dee310,
       sign-off power and IR at full activity and idle
     - GDS, sign-off power and IR
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,037
   * - t04
     - release 1.2 trials: SRAM and register clock gates, outline, scan
       input delays, slew limit (trials 0 to 3)
     - GDS, sign-off (whole for trials 0 and 1)
     - +56.8
     - 0
     - +12.9
     - n/a
     - 0
     - n/a
   * - r09
     - release 1.2: clock gates, SRAM gate taps raised to time
     - GDS, whole sign-off
     - +22.6
     - 0
     - +12.3
     - 31 (free tracks)
     - 0
     - 8,048
   * - t05
     - release 1.3 trials: the 1.2 RTL at 1.110 ns (a), with the tree's
       skew bounded and scan links checked again after recovery (b)
     - GDS, sign-off slack, clocks, electrical
     - +44.0 (a), +49.0 (b)
     - 0
     - +11.8 (a), +12.6 (b)
     - n/a
     - 0
     - n/a
   * - r10
     - release 1.3: the 900 MHz grade, the layout of trial b
     - GDS, whole sign-off
     - +49.0
     - 0
     - +12.6
     - 4 (free tracks)
     - 0
     - 8,300
   * - t06
     - release 1.4 trials: the compact outline (a), spare cells (b), hold
       margin 18 ps (c), the routed repair on extracted parasitics (d,
       whole sign-off), SLVT SRAM clock gates (e)
     - GDS, sign-off slack, clocks, electrical, placement; d whole
       sign-off
     - +44.1 (a), +47.2 (b), +2.0 (c), +39.9 (d)
     - 0
     - +12.1 (a), +10.9 (b), +17.2 (c), +17.9 (d)
     - 16 (b, free tracks)
     - 0
     - 8,446 (b), 8,639 (d)
   * - r11
     - release 1.4: the compact derivative, the layout of trial e
     - GDS, whole sign-off
     - +43.2
     - 0
     - +19.8
     - 16 (free tracks)
     - 0
     - 8,713
   * - t07
     - release 1.5 trials: REVISION on spare cells, first taps (a), taps
       with slack and short branches (b)
     - the change stage's timing (a); b sign-off slack and power
     - +11.1 (a, flow), +40.8 (b)
     - 0
     - +20.0 (a, flow), +19.8 (b)
     - 16 (free tracks, from 1.4)
     - 0
     - 8,713
   * - r12
     - release 1.5: REVISION as a metal-only change of 1.4, the layout
       of trial b
     - GDS, whole sign-off
     - +40.8
     - 0
     - +19.8
     - 16 (free tracks, from 1.4)
     - 0
     - 8,713
   * - t08
     - split of the 1.5 layout by cause (rebuilt from a5ef49c), against
       1.3
     - the 1.5 layout and its sign-off power tables
     - +40.8 (r12)
     - 0
     - +19.8 (r12)
     - 9 by the rebuilt layout's last global route
     - 0
     - 8,713
   * - t09
     - release 1.6 trials t1 to t26: scan order, one hold repair, tree
       bound, leaf slew and leaves, placement repair, regressor pins,
       density (taken: t24)
     - GDS; sign-off placement, slack, power and idle power of ten
     - +35.7 to +44.5 (sign-off)
     - 0
     - +7.5 to +19.6 (sign-off, t7 and t1); t24 as r13
     - 0 to 16
     - 0
     - 8,239 to 8,609
   * - r13
     - release 1.6: the 1.5 function on a new layout of the compact
       outline, trial t24's settings
     - GDS, whole sign-off
     - +44.4
     - 0
     - +13.0
     - 0
     - 0
     - 8,240
   * - t10
     - release 1.7 floorplans f1, f2 and tree trials t1, w2 to w5 on two
       placements (taken: f1 and w2, BUFx4 leaves)
     - GDS (f2 global route); sign-off placement and idle power of eight,
       slack and power of t1 and w2
     - +43.0, +43.8 (sign-off, w2 and t1); -11.2 to +1.4 placed (f2, f1)
     - 0
     - +12.9, +13.0 (sign-off, w2 and t1)
     - 0 (2 on placement P2)
     - 0
     - 8,327 to 8,452
   * - r14
     - release 1.7: the wide-bank derivative, six SRAMs, trial w2's
       layout; frozen check could not start (mended, then passed)
     - GDS, whole sign-off
     - +43.0
     - 0
     - +12.9
     - 0
     - 0
     - 8,340
   * - t11
     - release 1.8: the 1.7 layout settings at 1.000 ns (first layout of
       the 1 GHz grade); sets the goals, no closing means needed
     - GDS; sign-off placement, bench, timing and power of both
       configurations
     - +40.4 (sign-off); -78.7 placed, +12.2 at global route
     - 0
     - +14.5
     - 0
     - 0
     - 8,496
   * - r15
     - release 1.8: the 1 GHz grade, trial t11's layout, whole sign-off
       with the record written
     - GDS, whole sign-off
     - +40.4
     - 0
     - +14.5
     - 0
     - 0
     - 8,496
   * - t12
     - split of the 1.8 clock network by branch and gated domain, idle
       and at full activity, and the savings of the planned means
     - split, the r15 layout and its sign-off power tables
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - t13
     - release 1.9 trials a to j: the engine gate's site and Vt, the
       tree above and beside it, and the capture keep-outs, on placements
       P1 and P2 (taken: j on P1)
     - GDS (f, g, j), after the tree (a to d, h, i), sign-off idle power
       of six
     - +35.1 to +35.4 (flow, routed f and g)
     - 0
     - +14.9 to +17.6 (flow, routed f and g)
     - 0 to 2 (g on P1: 1, j: 0)
     - 0
     - 8,414 to 8,467
   * - r16
     - first 1.9 layout, not released: the engine clock gate on the 1 GHz
       grade, trial t13 g's layout, whole sign-off with the record
       written, missing mutants (25 of 30) and the global-route check
     - GDS, whole sign-off
     - +42.1
     - 0
     - +13.8
     - 1
     - 0
     - 8,414
   * - r17
     - release 1.9: soft keep-outs along the capture macros' pin edges,
       trial t13 j's layout, whole sign-off with the record written,
       mutants open (25 of 30)
     - GDS, whole sign-off
     - +41.9
     - 0
     - +13.3
     - 0
     - 0
     - 8,435
   * - r18
     - release run of 1.9 at 31d0850: r17's layout rebuilt byte for
       byte, views with the timer's least period, mutants failed at a
       release (25 of 30)
     - GDS, whole sign-off
     - +41.9
     - 0
     - +13.3
     - 0
     - 0
     - 8,435
   * - r19
     - first layout of 1.10 (readout boundary rule), settings of 1.6:
       idle goal missed (3.383 mW), 2 global-route edges over
     - GDS, whole sign-off
     - +45.1
     - 0
     - +10.2
     - 2
     - 0
     - 8,166
   * - tA
     - r19's placement with BUFx4 leaves alone
     - GDS, sign-off's power and goals
     - ..
     - ..
     - ..
     - ..
     - 0
     - 8,212
   * - r20
     - release layout of 1.10: BUFx4 leaves (6ce77e3)
     - GDS, whole sign-off
     - +39.8
     - 0
     - +12.1
     - 0
     - 0
     - 8,212
   * - r21
     - 1.11, settings of 1.7: cell-area goal missed (8,407.1 um2)
     - GDS, whole sign-off
     - +43.4
     - 0
     - +15.6
     - 0
     - 0
     - 8,407
   * - r22
     - 1.12, settings of 1.9: mutants open, start utilization and one
       global-route edge missed
     - GDS, whole sign-off
     - +35.7
     - 0
     - +12.0
     - 1
     - 0
     - 8,502

2 Records
=========

- ``r01_first_layout.rst``: the first full layout and sign-off, and the
  lane count (with trial t01).
- ``r02_clock_slew_and_overflow.rst``: the clock slew miss and the
  overflow over the regressor macro.
- ``r03_hold_margin.rst``: the hold miss into the P banks at the fast
  corner, and the supply pins.
- ``r04_m7_coupling.rst``: the coupling to the top's wires on the kept M7
  tracks.
- ``r05_release.rst``: the clean rebuild and whole sign-off.
- ``r06_closing.rst``: the closing run, the release sign-off, the worst
  paths of each mode and the placement.
- ``r07_eco1.rst``: release 1.1, the ECO run and its sign-off, with
  the 1.0 layout rebuilt.
- ``r08_power_baseline.rst``: the power of the 1.1 layout at full
  activity and idle, by macro and unit, and the goals of release 1.2.
- ``r09_release_1_2.rst``: release 1.2, its layout and sign-off.
- ``r10_release_1_3.rst``: release 1.3, the 900 MHz grade, its layout
  and sign-off.
- ``r11_release_1_4.rst``: release 1.4, the compact derivative, its
  layout and sign-off.
- ``r12_release_1_5.rst``: release 1.5, REVISION as a metal-only change
  of the 1.4 layout, and its sign-off (with two corrections, section 6).
- ``t02_lane_region.rst``: the placement trial with a region for the
  lanes.
- ``t03_eco1_trial.rst``: the trial runs of the release 1.1 ECO, which
  set its goals.
- ``t04_power_trials.rst``: the trial layouts of release 1.2.
- ``t05_900_trial.rst``: the placed and routed trials of the 1.2 RTL at
  1.110 ns, with the endpoints by unit and cause.
- ``t06_compact_trial.rst``: the trials of the compact outline against
  1.3 at the same stages, the spare cells, the flow's timing against
  sign-off's, and the SRAM clock gates.
- ``t07_eco2_trial.rst``: the trials of the REVISION change, its taps,
  spare cells and changed paths against 1.4, and the spare cells left.
- ``t08_lp_split.rst``: the split of the 1.5 layout by cause, which sets
  the measures of release 1.6.
- ``t09_lp_trials.rst``: the trials of the release 1.6 measures.
- ``r13_release_1_6.rst``: release 1.6, its layout and sign-off.
- ``t10_wide_trials.rst``: the floorplans and tree trials of release 1.7,
  the wide-bank derivative, and its goals.
- ``r14_release_1_7.rst``: release 1.7, its layout and sign-off.
- ``t11_1000_trials.rst``: the first layout of release 1.8, the 1 GHz
  grade, its paths by unit and port edge, and its goals.
- ``r15_release_1_8.rst``: release 1.8, its layout and sign-off.
- ``t12_1000_clock_split.rst``: the clock network of the 1.8 layout by
  branch and gated domain, idle and at full activity, and what the
  planned means would save.
- ``t13_1000_engine_gate_trials.rst``: the trials of release 1.9, the
  engine gate's site and flavour and the tree beside it on two
  placements, and the idle spread between them.
- ``r16_release_1_9.rst``: the first layout of release 1.9 and its
  sign-off, the engine gate's paths, idle power by branch, the
  three-chain workload, the two misses, and why the layout was not
  released.
- ``r17_release_1_9.rst``: release 1.9 on the layout with the capture
  keep-outs, its sign-off against runs r15 and r16, the engine gate's
  paths, idle power by branch, the three-chain workload and the mutant
  miss.
- ``r18_release_1_9.rst``: the release run of 1.9 after the survivors
  were read to their causes and the timing models fixed, with sign-off's
  mutant count at a release before and after.
- ``t14_1000_model_period.rst``: the minimum period of the 1.9 timing
  models traced to the model generator and the extraction, and the
  models of all three builds held to sign-off's parasitics.
- ``r19_releases_1_10_to_1_12.rst``: runs r19 to r22, the layouts and
  sign-off of releases 1.10, 1.11 and 1.12 with the readout's boundary
  rule, the first 1.10 layout's idle miss traced to its tree and trial
  tA, and the misses of 1.11 and 1.12 traced to synthesis.
- ``closing_density.png``: the placement density of the final layout of
  release 1.10, ``closing_density_wide.png`` that of release 1.11 and
  ``closing_density_1000.png`` that of release 1.12,
  generated by ``scripts/layout_pictures.py`` through ``make pictures``.
- ``signoff.csv``: the main figures of the last recorded sign-off run of
  each configuration, written by the sign-off command.
