.. ----------------------------------------------------------------------
.. r04_m7_coupling.rst
.. Coupling to the top's wires on kept M7 tracks
.. ----------------------------------------------------------------------

==================================================
Run r04: Coupling to Wires on the Kept M7 Tracks
==================================================

1 Run
=====

The coupling check (``scripts/m7_coupling.py``) took the routed layout of
run r03, put a wire on each of the 1,256 kept M7 tracks, extracted it with
coupling and timed both modes at the slow and fast corners, with a Miller
factor of 2 on late paths and 0 on early ones (design review B5).

2 Cause
=======

Each group of three M7 tracks holds one kept track, so every M7 track of
the block lies next to one. The block routed 32,900 um of signal and clock
wire on M7, and 2,177 nets coupled to the aggressors, 3,975 fF in all:

.. code-block:: text

   mode   corner check   baseline ps   coupled ps  change ps  failing
   func   slow   setup          14.8       -124.1     -139.0      184
   func   fast   hold           12.7         -4.1      -16.8        2
   fault: setup in func at slow: -124.1 ps at 184 endpoints (g_lane[0].u_lane.difference_im[21]$_DFF_P_/D ...)

3 Fix
=====

M7 carried 4% of the routing demand, so the block's signals and clocks
now stop at M6 (flow/route.tcl, MAX_ROUTING_LAYER). The supply stacks still
pass M7 on the free tracks, and the top keeps the use of the kept tracks.
Global routing stayed at 8 edges over the adjusted capacity, all with free
tracks, and detailed routing ended with no violation. Sign-off then found
one setup miss of 4.8 ps on a lane multiplier stage
(g_lane[1].u_lane.k2_upper[8] to product_im[49]) where the flow read
23.8 ps, so the routed repair now keeps 35 ps of setup and the threshold
recovery 40 ps; sign-off slack then passed (+10.9 ps setup, +8.1 ps hold).

=======================  ===========  ===========
Figure                   r03          r04
=======================  ===========  ===========
Coupled nets             2,177        below 1 fF each
Coupled setup, SS (ps)   -124.1       -2.3 (before the margin change)
Coupled hold, FF (ps)    -4.1         +9.1
Change of setup (ps)     -139.0       -0.3
=======================  ===========  ===========

The coupled check on the final layout is part of make signoff, and its
figure stands in the README.
