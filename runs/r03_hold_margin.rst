.. ----------------------------------------------------------------------
.. r03_hold_margin.rst
.. Hold into the P banks and supply pins
.. ----------------------------------------------------------------------

=========================================
Run r03: Hold Margin and Supply Pins
=========================================

1 Cause and fix
===============

Four endpoints missed hold by up to 3.2 ps at the fast corner in run r02,
all on P bank data pins (u_sequencer.p_wdata to u_p1.u_ram/wd_in). The
routed repair had left them with 5.8 ps by the flow's own timing, which
read 9 ps above sign-off's on these paths; setup read 10 ps above. The
repair after routing now keeps 15 ps of setup and hold, and the threshold
recovery leaves 25 ps on every path that it touches.

The floorplan check also failed in r02 with the supply pins on M8 as well
as M9, because the M8 straps reached the die edge. They now end at the
core, and the M9 straps alone carry the pins (132 shapes a net).

2 Results
=========

The whole sign-off run on this layout passed every check but the record,
which needs a committed runs/signoff.csv:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.012267 hold_slack_ns=0.012138 power_mw=49.61 update_lane_cycles=896

=====================  ===========  ===========
Figure                 r02          r03
=====================  ===========  ===========
Setup WNS, SS (ps)     +5.1         +12.3
Hold WNS, FF (ps)      -3.2         +12.1
Supply pin layers      M8, M9       M9
Routed cells           57,072       57,072
SLVT / RVT of cells    0.2 / 93.2%  0.2 / 92.9%
=====================  ===========  ===========

The worst setup path runs from a lane accumulator
(g_lane[1].u_lane.acc_im[14]) to the quadratic form's input register
(u_qform.k_wr_data[47]), and the worst hold path from the ingest beat
register to the capture bank u_cap2.

3 Not checked in this run
=========================

The project's own checks ran separately on the same layout (README,
section on results). The coupling check on the reserved M7 tracks is
recorded in the README table.
