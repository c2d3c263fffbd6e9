.. ----------------------------------------------------------------------
.. r05_release.rst
.. Clean rebuild and whole sign-off
.. ----------------------------------------------------------------------

=========================================
Run r05: Clean Rebuild and Sign-off
=========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
2698360 with an empty build folder, in 30.6 minutes. It synthesized the
RTL, ran the layout flow from floorplan to GDS, wrote the hand-off views,
ran the whole sign-off and every check of the project, and wrote
``runs/signoff.csv``.

The first clean rebuild, of commit 535e69a, had missed setup by 3.9 ps at
two endpoints (g_lane[1].u_lane.acc_im[31] to u_qform.error_value[24]),
where the routed-design stage read +27 ps. That stage now extracts with
via resistance and repairs again after threshold recovery; the same
layout then read +59.5 ps at sign-off.

2 Results
=========

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.059533 hold_slack_ns=0.00801 power_mw=49.642 update_lane_cycles=896
   SIGNOFF PASS dpd_estimator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check_floorplan.py: PASS (0 of 10 checks failed)
   scan_shift_check: PASS 16 chains of 454 to 455 flops (7270 flops) shift and flush
   xprop_check: PASS 5 control outputs defined for 64 cycles after a reset of 8 cycles from an unknown state
   vt_mix.py: 57478 cells, RVT 77.4 %, LVT 15.4 %, SLVT 7.2 %
   check_clock.py: PASS
   m7_coupling: PASS setup and hold met in 2 modes at both corners with aggressors on 1256 reserved tracks

The lock check read N/A because the clone stood outside the project's
folder, with no copy of the locked limits beside it; the record check read
N/A because the run wrote the file that it compares. Global routing ended
with 8 edges over the adjusted capacity, all with free tracks, and
detailed routing with no violation.

3 Repeat at the final commit
============================

``make signoff`` then ran from a clean checkout of commit 93460f0 beside
the locked limits, in 30.6 minutes. Every figure equalled the recorded
ones, and the verdict included the lock and record checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dpd_estimator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path at the slow corner and the worst hold path at the
fast corner of that run were:

.. code-block:: text

   setup  func SS  u_reciprocal.k_held[39]$_DFFE_PP_  to  u_reciprocal.lower_q[36]$_DFFE_PP_   0.0595 slack (MET)
   hold   func FF  u_reciprocal.r10[7]$_DFFE_PP_      to  u_reciprocal.upper_i[36]$_DFFE_PP_   0.0080 slack (MET)

4 Not checked
=============

The clock tree check does not time the 5,319 register clock pins behind
clock gates in shift mode, which the timer treats as stopped while the
gates' test enable is held; sign-off's own clock check times them.
