.. ----------------------------------------------------------------------
.. t02_lane_region.rst
.. Placement trial with the lanes held under the P banks
.. ----------------------------------------------------------------------

==================================================
Trial t02: Lanes and Quadratic Form in a Region
==================================================

1 Trial
=======

The placed layout of run r05 spreads each lane over several groups and
splits the quadratic form (run r06, section 4), where the specification's
plan puts both under the P banks. The trial asked whether a placement
region that holds them there would shorten the wires and help timing.

A hook before global placement put the cells of both lanes and of the
quadratic form (28,222 cells, 4,048 um2; registers by name, other logic by
the registers that it feeds) into one group with an inclusive region built
from the boxes of the P banks and the regressor: the channels between the
P banks and a strip under the bank row. Three regions were tried, each
against a baseline of the unchanged flow, all at 4 threads and judged at
global route. Nothing went on to detailed routing.

2 Results
=========

The figures are compared in the next table. Slacks are those of a timing
session on each global-route database, worst over the slow and fast
corners. Runs ``a`` and ``b`` stopped in global routing (GRT-0116); the
slacks of ``a`` come from a rerun of its global route that allowed the
congestion.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Baseline
     - a: east half
     - b: strip
     - c: strip, regressor channel clear
   * - Region (um2 free)
     - none
     - 10,195
     - 8,114
     - 7,996
   * - Global placement HPWL (um)
     - 388,435
     - 513,018
     - 522,157
     - 489,066
   * - Largest legalization move (um)
     - 18.4
     - 121.3
     - 82.3
     - 105.1
   * - Global-route wire length (um)
     - 571,289
     - 900,777
     - 871,186
     - 777,952
   * - Global route
     - 8 edges over, free tracks
     - GRT-0116, 317% at worst
     - GRT-0116, 150% at worst
     - 1,263 edges over, free tracks
   * - Setup WNS / TNS (ps)
     - +20.3 / 0
     - -27.9 / -140
     - not timed
     - -362.1 / -22,150
   * - Hold WNS (ps)
     - +11.5
     - +0.2
     - not timed
     - -2.6
   * - Hold and rebuffer cells at global route
     - 3,114 and 3,323
     - 7,126 and 6,653
     - not timed
     - 4,263 and 4,581

3 Diagnosis and decision
========================

The placer treats the region as a fence for every cell outside the group,
so the free area left to the rest of the logic fell from 23,409 to
13,783 um2 in run ``a`` (GPL-1003). The lanes and the quadratic form are
53% of the logic, and the reciprocal, sequencer, readout and register
files were pushed west against the regressor's pin edge, where global
routing overflowed. Cells that landed inside the region were then moved
out by legalization, up to 122 um for the coefficient memory's tie cells.
The wire length grew by 36 to 58% and setup fell by 48 to 382 ps.

Since both lanes read all four P banks, one entry of each word each, the
placer's spread follows the data flow, and the layout keeps no region.
A guide that is removed after global placement was not tried.
