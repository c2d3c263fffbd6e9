.. ----------------------------------------------------------------------
.. r06_closing.rst
.. Closing run and release sign-off
.. ----------------------------------------------------------------------

=========================================
Run r06: Closing Run and Release 1.0
=========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit b843839, beside the locked limits, with an empty build folder, in
32.3 minutes. It synthesized the RTL, ran the layout flow from
floorplan to GDS, wrote the hand-off views, ran the whole sign-off with the
release bars, and ran every check of the project.

Since run r05 the shift-mode constraints hold the scan flops' enables
instead of ``scan_en``, the RTL's assertions wait for a reset (the
synthesized netlist is the same file), the text views are kept in
``views/``, and three own checks were added or widened: the clock check
at every clock pin, the streamed eight-chain pass and the reset run from
random starts. None of these changes reaches the layout: the final DEF is
byte for byte the one of run r05.

2 Results
=========

The sign-off verdict and the project's checks printed these lines.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  clocks       10 of 10 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 799 s
   PASS  gatesim      24 of 24 items passed, 814 s
   PASS  drc          3 of 3 items passed, 795 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  ir           2 of 2 items passed, 948 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures (part): setup_slack_ns=0.059533 hold_slack_ns=0.00801 power_mw=49.642 update_lane_cycles=896 die_area_um2=38930
   SIGNOFF PASS dpd_estimator: 30 passed; not applicable: frozen, antenna, levels, faults
   check_floorplan.py: PASS (0 of 10 checks failed)
   scan_shift_check: PASS 16 chains of 454 to 455 flops (7270 flops) shift and flush (7 s)
   xprop_check: PASS 5 control outputs defined for 64 cycles after a reset of 8 cycles from an unknown state (7 s)
   vt_mix.py: 57478 cells, RVT 77.4 %, LVT 15.4 %, SLVT 7.2 %
   check_clock.py: PASS
   m7_coupling: PASS setup and hold met in 2 modes at both corners with aggressors on 1256 reserved tracks (248 s)
   update_cycles                  448   bound          512   (x LANES 896 against 1,024)
   pass_cycles                917,537   bound    1,048,896   (8 x 256 x 1,024 / 2 + 320)
   full-pass: PASS
   reset-starts: PASS, 24 of 24 starts passed (reset, 17 s)

The lock check compared the project's limits with the locked ones, and the
record check held the main figures to ``runs/signoff.csv`` within 2%. The
antenna check reads N/A since the kit has no antenna rules, as do frozen,
levels and faults, which the configuration does not use.

3 Worst paths
=============

The worst setup path at the slow corner and the worst hold path at the fast
corner of each mode are quoted below from the sign-off timing reports.

.. code-block:: text

   setup func  SS  u_reciprocal.k_held[39]  QN  to  u_reciprocal.lower_q[36]  D    +59.5 ps
   setup shift SS  s_axis_tdata[122]            to  u_ingest.tready_q         D    +4,489 ps
   hold  func  FF  u_reciprocal.r10[7]      QN  to  u_reciprocal.upper_i[36]  SI   +8.0 ps
   hold  shift FF  u_reciprocal.r10[7]      QN  to  u_reciprocal.upper_i[36]  SI   +8.0 ps

The functional setup path leaves ``k_held[39]``, an SDFHx3 whose output
drives 20 loads and an INVx2 that drives 20 more, and passes 19 cells of
the Newton product's adder tree into ``lower_q[36]``. The data arrive at
1,398 ps against a required 1,458 ps. The next step on it would be to
split those loads between two drivers, since the first two stages take
239 ps of the path, before any change of the pipeline.

The shift setup path is the capture budget of 5 ns at the 10 ns shift
period and needs nothing.

The hold path in both modes is a scan link: ``r10[7]`` drives the SI pin
of its chain neighbour ``upper_i[36]`` directly, so the data path is one
clock-to-output against the hold time and 8 ps of uncertainty. The
functional mode times the SI pin as well, since the scan flop's hold
check does not depend on SE. The flow's routed repair, with a hold margin
of 15 ps, read it at +15.0 ps; sign-off's extraction reads +8.0 ps. The
next step would be a delay cell on the SI of scan links whose two flops
share a leaf of the clock tree, to keep the 4 to 6 ps that flat timing at
the top can take from a block's hold.

4 Clock gates in shift mode
===========================

Until this run the shift constraints held ``scan_en`` at 1 on the port.
Sign-off's reports of run r05, with those constraints, show that its timer
still clocked the registers behind the 12 clock gates in shift mode: its
clock check found the tree at every clock pin, and its shift-mode hold
reports at both corners hold paths clocked through the gates.

.. code-block:: text

   tree/shift  pass  7280 clock pins
   SS hold: g_lane[1].u_lane.stage[3][3] to g_lane[0].u_lane.acc_im[1], clocked through
            g_lane[0].u_lane.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)      0.0337 slack (MET)
   FF hold: u_ingest.beat_data[41] to u_basis.partial_high_low[11], clocked through
            u_ingest.u_beat_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)         0.0113 slack (MET)

OpenROAD's timer, reading the same constraints for the project's clock
check, gave no arrival at 5,319 register clock pins, because a gate whose
test enable is held at 1 by case analysis passes no clock there. Any
other reading of those constraints, such as the top's flat timing with the
block's SDC view, would have left their shift hold untimed. The case
analysis now sits on the scan flops' SE pins, and the clock check of this
run found an arrival at all 7,270 register and 10 SRAM clock pins in both
modes at SS, TT and FF. Sign-off's shift-mode slacks did not change
(hold +8.0 ps at FF, +30.1 ps at SS).

5 Placement
===========

The density picture below was drawn from the final DEF of this run by
``make -f flow/flow.mk layout-picture``. Logic cells, buffers and taps
cover 8,184 um2 (8,028 um2 without the taps), 32.9% of the 24,912 um2 of
core outside the macros. Of the 1,085 bins of 5 um drawn, 41% hold less
than 10% and 38% lie between 50% and 70%, near the placement density of
0.62. The highest bin, 87%, is in the reciprocal just east of the
regressor macro, and 25 bins reach 70%. The channels between CAP0 and
CAP1 and between P2 and P3, and the west strip under CAP0, hold few cells.

.. image:: closing_density.png
   :width: 720
   :alt: Placement density in 5 um bins, with the SRAM macros in grey

The README's picture shows the cells of the same layout by unit. Logic
cells are coloured by the registers that they feed, and the registers
alone show the same groups. The placement departs from the data-flow
order of the specification (section 9.2) in three ways:

- Each lane stands in several groups. Of lane 0's 12,713 cells, 6,428
  are in the channel between CAP3 and P0 and 3,639 under P1 to P3. Lane
  1's 12,322 cells spread from under CAP1 and CAP2 (3,763) through the
  channels west of P1 to under P1 to P3 (3,178). Both lanes read all four
  P banks, one entry of each word each.
- Of the 283 ingest registers, 112 stand at the west edge beside the
  ``s_axis_`` pins and 137 east of the regressor, more than 137 um away.
- The quadratic form is split between both sides of the regressor and
  the channel between CAP2 and CAP3.

Trial t02 held the lanes and the quadratic form in a region under the P
banks. It lengthened the wires by 36 to 58% and cost up to 382 ps of setup
at global route, so the layout keeps no region.

6 Not checked
=============

The DRC deck ran on 85 of the die's 425 windows, which sign-off draws at
random; the other windows were not checked in this run (section 7 gives
the runs with other draws). The SRAMs have no layout and are taken as
their LEF pins in DRC and LVS, and asap7 has no LVS deck, so LVS traced the
GDS's metal and vias to the cells' pins. Equivalence compared the routed
netlist with ``scan_en`` at 0 and without the scan outputs, and 1,091 of
23,332 compare points of the RTL check rest on 20,000 random cycles, not
on a proof. Mutants 91 and 103 were set aside by the check's own rule and
redrawn; survivors 10, 16, 22, 97 and 102 change no port
(``doc/verification.rst``, section 2).

7 Other DRC draws
=================

Sign-off's DRC check runs the deck on 85 of the die's 425 windows, drawn
at random. Four more draws of the same GDS ran with
``signoff run signoff/dpd_estimator.toml --only drc --seed N`` for N = 2
to 5, each with its own output folder, and each passed:

.. code-block:: text

   seed 2  PASS  drc  3 of 3 items passed, 458 s
   seed 3  PASS  drc  3 of 3 items passed, 452 s
   seed 4  PASS  drc  3 of 3 items passed, 466 s
   seed 5  PASS  drc  3 of 3 items passed, 462 s

The five draws hold 425 windows between them, but they can overlap, and
which windows each drew was not worked out, so some windows may still be
unchecked.

8 Repeat at a later commit
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran again from a clean checkout
of commit 6fa61da, which differs from b843839 only in documents and run
records, in 30.6 minutes. It printed the same verdict, ``SIGNOFF PASS
dpd_estimator: 30 passed; not applicable: frozen, antenna, levels,
faults``, the same figures line, the same mutant counts (27 of 30 and 18
of 20), and a pass of every own check, on the same final DEF byte for
byte. CI (``.ci/run`` with an empty HOME) passed its 8 steps in 5.3
minutes at the same commit.
