.. ----------------------------------------------------------------------
.. r02_clock_slew_and_overflow.rst
.. Clock slew at SRAM leaves and M6 overflow
.. ----------------------------------------------------------------------

===============================================
Run r02: Clock Slew and Overflow over a Macro
===============================================

1 Clock slew
============

Run r01 failed the clock slew limit of 60 ps at the typical corner on 67
register clock pins. A listing of those pins by driving net showed four
leaf nets, each driven by a BUFx8:

.. code-block:: text

   20 pins  clknet_leaf_54_clk   (u_p2, u_p3 clock pins also on it)
   20 pins  clknet_leaf_36_clk   (u_cap2)
   16 pins  clknet_leaf_45_clk   (u_cap0, u_cap1)
   11 pins  clknet_leaf_57_clk   (u_p0, u_p1)

These were the leaves on which the flow had hung the SRAM clock pins, up
to 30 um from the leaf buffer. The long wire to the macro slowed the edge
for every register on the leaf. The clock tree step now gives each SRAM
clock pin a buffer of its own, fed from the same net as the nearest leaf
buffer and placed at the macro, so the SRAMs keep the registers' insertion
delay and the register leaves keep their short wires.

2 Overflow
==========

Global routing in r01 left 216 edges over capacity; the congestion report
put 209 of them on M6, between x = 110 and 140 um and y = 0 and 40 um,
which is the regressor macro. M6 is the only horizontal routing layer over
a macro, and the basis generator's 256-bit write bus crosses the macro there
to its pins on the east edge, between the via stacks of the macro's supply
pins. The stacks already block their tracks in the router's grid, so the
25% margin on M6 counted them twice. The margin on M6 went to 5%.

3 Results
=========

=====================  ===========  ===========
Figure                 r01          r02
=====================  ===========  ===========
Clock slew, TT (ps)    95.3         26.4
Overflow (edges)       216          5
Setup WNS (ps)         +9.0         +5.1
Hold WNS, FF (ps)      +10.3        -3.2
DRC after routing      0            0
=====================  ===========  ===========

The 5 edges that remain over the adjusted capacity all have free tracks,
and detailed routing ended with no violation before the routed repair.
Sign-off (clocks, slack, electrical and routing only) then failed hold at
the fast corner, taken up in run r03:

.. code-block:: text

   fail hold/func/FF: -0.003163 ns (at least 0), u_sequencer.p_wdata[46]$_DFFE_PP_/QN to u_p1.u_ram/wd_in[46]; 4 of 15846 endpoints miss
