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
corners); overflow is the global router's final count of gcell edges over
their adjusted capacity; DRC is the router's checker on the routed layout.
Paths into the SRAM macros rest on their typical-only views and are
estimates.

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
   * - t01
     - placement trial at LANES = 1, for the lane count
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,872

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
- ``signoff.csv``: the main figures of the last recorded sign-off run,
  written by the sign-off command.
