.. ----------------------------------------------------------------------
.. r01_first_layout.rst
.. First layout of the full netlist and lane count
.. ----------------------------------------------------------------------

===========================================
Run r01: First Layout and the Lane Count
===========================================

1 Run
=====

The synthesized netlist at LANES = 2 (50,105 cells, 7,270 flops, 6,984 um2
of cells) went through the whole flow to GDS with 6 threads in about three
minutes, and through a whole sign-off in 15 minutes. The outline script
gave a core of 238.95 x 159.30 um at 52.9% starting utilization.

2 Results
=========

Every check passed except two. The sign-off report's lines:

.. code-block:: text

   FAIL  clocks   8 of 10 items passed
         fail slew/func/TT: 95.331 ps (at most 60), u_ingest.beat_count[1]$_SDFFE_PP0P_/CLK; 67 of 7270 pins over
   ERROR record   runs/signoff.csv has no row for dpd_estimator

Setup slack was +9.0 ps at the slow corner, hold slack +10.3 ps at the fast
corner, static IR drop 0.47% and power 49.6 mW on the workload. Global
routing ended with 216 edges over capacity, which detailed routing and the
routed repair cleared to no violation. The clock miss and the overflow are
taken up in run r02. The record row is written at the sign-off of the
frozen design.

3 Lane count
============

The lane count is set from the first placed cell count, to come nearest
50,000 placed cells. Trial t01 synthesized and placed the same RTL at
LANES = 1 through the same flow. Both counts below are placed cells without
taps and fill, read from the placed database.

=======  ===============  ============  ======================  ==============
LANES    Synthesized      Placed        Distance from 50,000    Update cycles
=======  ===============  ============  ======================  ==============
2        50,105           53,695        3,695                   448
1        37,058           39,925        10,075                  704
=======  ===============  ============  ======================  ==============

LANES stays at 2. Both meet the throughput goal (896 and 704 lane-cycles
against 1,024), and LANES = 2 lies nearer the planned size. The routed
block holds 57,072 cells in run r03, after scan hold buffers, the clock
tree and repair (design review R11).
