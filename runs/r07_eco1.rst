.. ----------------------------------------------------------------------
.. r07_eco1.rst
.. Release 1.1: the INDEFINITE_CHAINS ECO and its sign-off
.. ----------------------------------------------------------------------

============================================
Run r07: Release 1.1 ECO and Sign-off
============================================

1 Run
=====

The ECO stage (``flow/eco1.tcl``) applied the patch of
``scripts/eco_patch.py`` to the final database of release 1.0, as a flow
variant of its own, and the stock finishing steps wrote the DEF, the
netlist, the SPEF and the GDS. The method is the one that trials t03
settled, with the same patch. This record gives the run from the
project's build folder with
``signoff run signoff/dpd_estimator_eco1.toml --record``, which wrote the
1.1 rows of ``runs/signoff.csv``, and every own check on the 1.1 layout.

The stage log gives the edit::

    [INFO FLW-0988] Patch: 59 cells, 8 registers, 0 removed
    [INFO FLW-0980] _000361_     16 new loads up to  95.6 um away, behind eco1_tap_1
    [INFO FLW-0993] u_ingest.indefinite_chains[7]$_SDFF_PP0_ ends chain 12, 3.1 um from its old output buffer
    [INFO FLW-0997] 0 delay cells for hold
    [INFO FLW-0994] 53 1.0 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The new registers took leaves 96, 58, 94 and 86 of the register tree, and
ended chains 7, 8 and 10 to 15. Detailed routing of the touched nets
ended with no violation.

2 Results
=========

Sign-off gave ``SIGNOFF PASS dpd_estimator-eco1: 30 passed`` (antenna,
levels and faults not applicable; record not applicable on the run that
writes it). The frozen check against the 1.0 final DEF read::

    PASS  frozen       5 of 5 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes

The figures are compared with release 1.0 (run r06) in the next table.
Slacks are sign-off's, with extracted parasitics and 5% OCV.

==================================  ===============  ===============
Figure                              1.0 (r06)        1.1
==================================  ===============  ===============
Setup, func, SS (ps)                +59.5            +59.5
Setup, func, FF (ps)                +351.8           +347.5
Setup, shift, SS (ps)               +4,489.0         +4,489.0
Hold, func and shift, SS (ps)       +30.1            +29.7
Hold, func and shift, FF (ps)       +8.0             +7.8
Placed cells                        57,478           57,571
Cell area (um2)                     8,027.9          8,037.4
Wire length (um)                    461,721          464,380
Power, workload (mW)                49.6             49.7
IR drop, VSS / VDD                  0.47% / 0.41%    0.47% / 0.41%
Clock skew, sign-off (ps)           26.0             26.0
Port register skew (ps)             9.4              9.5
cells_added / moved / removed       n/a              93 / 0 / 0
cells_resized                       n/a              0
nets_rerouted                       n/a              176
==================================  ===============  ===============

The worst paths are those of 1.0: setup from ``u_reciprocal.k_held[39]``
to ``lower_q[36]`` at SS, and hold on the scan link from
``u_reciprocal.r10[7]`` to the SI pin of ``upper_i[36]`` at FF in both
modes, 0.2 ps less than in 1.0; the new flops on nearby clock leaves move
that leaf's arrival slightly. The ECO's own paths, from the flow's timing
session on the extracted layout (slow corner for setup, fast for hold):

==================================  =================  =================
Endpoints                           Setup, 1.0 / 1.1   Hold, 1.0 / 1.1
==================================  =================  =================
``response_value`` D (25 pins)      +273.0 / +235.7    +34.7 / +34.3
``status`` D (6 pins)               +304.3 / +216.9    +42.5 / +43.2
New registers, D and SI (16 pins)   n/a / +428.8       n/a / +27.4
==================================  =================  =================

3 Project checks on the 1.1 layout
==================================

Every own check of 1.0 ran on the 1.1 layout and the patched RTL, and
passed:

- floorplan and LEF: 16 chains of 454 to 455 flops, 7,278 flops in all;
  every kept M7 track open and the other 2,512 obstructed in the LEF;
- scan shift: chains 0 to 5, 7, 8 and 10 to 15 at 455 flops (inverting),
  6 and 9 at 454 (not inverting);
- four-state reset on the 1.1 synthesis and the routed 1.1 netlist;
- Vt mix: 57,571 cells, RVT 77.4%, LVT 15.4%, SLVT 7.2%;
- clock check in both modes at SS, TT and FF: 7,278 registers, skew
  32.5 ps at SS (1.0: 32.4), slew 49.9 ps at the worst clock pin at TT;
- M7 coupling: setup 61.3 to 60.6 ps and hold 12.9 to 13.2 ps at the
  worst corner, with aggressors on the 1,256 kept tracks;
- the streamed eight-chain pass on the patched RTL: update 448 cycles,
  pass 917,537 cycles against 1,048,896;
- the reset run from 24 random starts on the patched RTL: 24 passed.

The mutant draw of this run caught 27 of 30 and 17 of 20: mutant 91
survived as well as 10, 16, 23, 97 and 102, which are the same mutations
that survived in 1.0 (23 is 1.0's 22, one line lower).

4 Not checked
=============

DRC ran on 85 of the die's 425 windows, as sign-off draws them. The SRAM
views are typical only, so paths and power through the macros are
estimates. The flow's timing session, not sign-off, gives the slack of the
ECO's own endpoints in the second table.

5 Release run
=============

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 8dee310, beside the locked limits, rebuilt synthesis, the 1.0 layout
to GDS, the 1.1 sources, their synthesis, the patch, the ECO layout and the
views of both in 70.1 minutes, then ran sign-off on both configurations
with the release bars and every own check on both layouts::

    SIGNOFF PASS dpd_estimator: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dpd_estimator-eco1: 31 passed; not applicable: antenna, levels, faults

Every own check passed on both layouts, with the figures of sections 2
and 3. The 1.0 final DEF was byte for byte that of run r06 (SHA-256
48b7df88a4f8...), and the 1.1 final DEF that of the run above (SHA-256
3679171bf951...). The figures of both configurations equalled the
recorded ones; the mutant draw of 1.1 caught 27 of 30 and 18 of 20, with
mutant 91 set aside by sign-off's rule in this draw rather than
surviving. CI (``.ci/run`` with an empty HOME) passed its
10 steps at the same commit in 8.7 minutes.
