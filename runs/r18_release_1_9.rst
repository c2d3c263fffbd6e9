.. ----------------------------------------------------------------------
.. r18_release_1_9.rst
.. Release run of 1.9 after the survivor and model work
.. ----------------------------------------------------------------------

=============================================
Run r18: Release 1.9 Sign-off after t14
=============================================

1 Run
=====

This run signs off release 1.9 again after the work that read each
surviving mutant to its cause (verification plan section 12.8) and
traced the timing models' minimum period (trial record t14). The RTL,
the layout and REVISION 0x0109 are those of run r17. What changed is the
view script, whose models now carry the timer's least period of ``clk``,
the views rebuilt with it, the new project checks ``model-period``,
``engine-start`` and ``floorplan-faults`` with their fault runs, three
CI steps moved into ``make signoff``, and the mutants row of
``signoff/pending``.

``make signoff VARIANT=1000 SIGNOFF_FLAGS=--release`` ran from a clean
clone of commit 31d0850 beside the lock, with an empty build folder, at
4 threads for the layout stages. It rebuilt synthesis, the layout to GDS
and the views, ran the whole ``signoff run`` of
``signoff/dpd_estimator_1000.toml`` with the release bars, the idle
configuration's checks with its record, the power breakdown and every
project check. It took 60.6 minutes, with CI beside it for the first
20 minutes, and the make run ended with exit code 2, with
``signoff: failed: signoff-run`` as its only failed step.

2 Results
=========

Sign-off gave the next lines for the two configurations.

::

    SIGNOFF FAIL dpd_estimator_1000 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults
    SIGNOFF PARTIAL dpd_estimator_1000-idle (not signed off): 6 passed; not run: lock, design, coverage, ...

Every item but mutants passed, the lock (3 of 3), rebuilt views (8 of 8),
slack (36 of 36), gatesim (24 of 24) and the record (20 of 20) included,
so the run's figures equal those recorded in run r17. The final DEF is
run r17's byte for byte (SHA-256 aaad24a86d0b88a2...). The idle
configuration passed bench, placement, power, IR, goals and its record
(11 of 11). The power breakdown and every project check passed, among
them ``model-period`` and its fault run, ``engine-start`` and
``engine-start-fault``, ``floorplan-faults``, ``equivalence-open`` and
its fault run, the engine lockstep, the clock check and the global-route
check.

3 Mutants at a release
======================

The release bars count the twelve locked runs alone. The draw is that of
run r17 and of the release run of eb1cbda, mutant for mutant, and the
next table gives the count before this work and after it.

============================  ===================  ===================
Draw                          Release run of       This run (31d0850)
                              eb1cbda
============================  ===================  ===================
All modules (bar 26 of 30)    25 of 30             25 of 30
Survivors                     5, 11, 13, 18, 26    5, 11, 13, 18, 26
Control logic (bar 14 of 20)  17 of 20             17 of 20
Survivors                     91, 97, 102          91, 97, 102
Set aside by the check        103                  103
============================  ===================  ===================

No survivor changes a port from a state that a reset reaches, so the
bench and its cases were not changed and the lock holds no open item.
The miss stands in ``signoff/pending`` as a fault of the command. The
check's set-aside analysis of mutant 11 ends at a CPU limit of 15 s
whatever ``patience`` is set to (runs at 1, 4 and 60), while the same
command run by hand proves its property in 752 s (verification plan
section 12.8). The release bars count the open row as a failure, as they
did at eb1cbda.

4 Continuous integration
========================

``.ci/run`` with an empty HOME passed 60 of 60 steps at 31d0850 in
1,185 s of steps (19.8 minutes with the package installs), beside this
run. At 53ad2a9, with the same steps and no release run beside it, it
passed 60 of 60 in 953 s (15.9 minutes). An earlier release candidate,
838b3c2, failed ``cases-regenerate`` in CI, since the figures of
``model-period`` then stood in a folder of ``tests/cases`` that the case
generator does not write; 31d0850 keeps them as files beside the case
folders, and the release run of 838b3c2 was stopped.

5 Releases 1.6 and 1.7 with the new views
=========================================

The views of 1.6 and 1.7 changed in their minimum period lines, and
their ``make signoff`` gained ``floorplan-faults``, ``model-period`` and
``engine-start``. Each was therefore signed off again from a clean clone
of d90675a beside the lock, one after the other.

.. list-table::
   :header-rows: 1
   :widths: 34 44 11 11

   * - Command
     - Verdict
     - Time (min)
     - Exit code
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS dpd_estimator_compact-lp: 31 passed``
     - 46.5
     - 0
   * - ``make signoff VARIANT=wide SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS dpd_estimator_wide: 31 passed``
     - 60.1
     - 0

Both compared their records (19 of 19 and 20 of 20) and rebuilt views
(8 of 8), their idle configurations passed 6 checks each with their
records, every project check passed, and the final DEFs equal runs
r13's and r14's byte for byte (297fa08c... and dfaa6206...).

6 Not run or not checked
========================

- Release 1.9 is not signed off. The mutant count at a release is 25 of
  30 against 26, before and after this work.
- The release runs of 1.6 and 1.7 ran at d90675a, a documents-only
  commit after 31d0850.
