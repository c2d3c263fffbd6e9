.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration of the estimator macro
.. ----------------------------------------------------------------------

==============================================
DPD Coefficient Estimator: Integration Notes
==============================================

1 Macro
=======

The estimator is delivered as one flat hard macro, ``dpd_estimator``, with
the views listed below. ``make views`` writes them into
``build/views/`` from the routed layout.

================================  ================================================
View                              File
================================  ================================================
Layout                            dpd_estimator.gds
Abstract                          dpd_estimator.lef
Netlist                           dpd_estimator.v
Parasitics                        dpd_estimator.spef
Timing models, SS, TT and FF      dpd_estimator_SS.lib, _TT.lib, _FF.lib
Constraints                       dpd_estimator.sdc (functional mode)
Threshold voltage count           build/checks/vt_mix.txt
================================  ================================================

Each timing model is written in a session with one corner loaded, so the
fast model carries the fast clock-to-output. The models are estimates for
paths through the SRAM macros, whose timing views are typical only.

2 Physical
==========

The outline is a 3:2 rectangle; the die and core sizes are given in the
README. Pins are on the west edge (``s_axis_``), the east edge (``m_axis_``)
and the south edge (``clk`` at the centre, ``rst_n``, ``scan_``). The
supply pins VDD and VSS are on M9 only, as the M9 straps of the block's
mesh, 132 shapes a net.

The block uses M1 to M6 for signals and clocks, and M8 and M9 for supply.
It draws no signal on M7. Its supply via stacks pass M6 and M7 only on the
two tracks of each 0.192 um group that the top does not keep, so every
third M7 track (offset 0.016 um from the die origin) is free over the whole
block, in the GDS and in the LEF, for the chain-to-chain buses. The top
may also route its own wires on the other M7 tracks over the block; the
block was timed with aggressors on the kept tracks only (section 4).

3 Timing at the boundary
========================

The port budgets are counted from the mean clock arrival at the block's
registers. The clock insertion delay inside the block is about 260 ps at
the slow corner (sign-off figure clock_latency_ns); the timing models
carry it.

================  =========  ==============================================
Ports             Budget     Note
================  =========  ==============================================
s_axis_*          500 ps     input delay; the capture buffer abuts the block
m_axis_*          625 ps     output delay; the actuators are across the die
rst_n             600 ps     synchronous reset, registered at entry
scan_*            50%        scan shift at 100 MHz
================  =========  ==============================================

4 Top-level wires over the block
================================

A copy of the routed layout with a wire on every kept M7 track, extracted
with coupling and timed with a Miller factor of 2 on late paths and 0 on
early paths, is the coupling check of ``make signoff``. Its result is in
the README.

5 Power
=======

Sign-off counts 1.5 mW for each SRAM on top of the workload's power for the
static IR drop. The block's own drop is part of the 3% limit per rail;
the top's share must be allotted from the same budget, since the drops of
the levels add.

6 Test
======

Scan is full mux-D scan with 16 chains of 454 or 455 flops, stitched by
location. ``scan_en`` high shifts every chain by one flop per ``clk``
cycle; the chains invert or not as traced in the netlist by the scan shift
check, since the ASAP7 scan flops have QN only. Outside shift, ``scan_out``
shows the last flop of its chain and has no defined value after reset.
