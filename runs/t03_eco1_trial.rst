.. ----------------------------------------------------------------------
.. t03_eco1_trial.rst
.. Trial runs of the release 1.1 ECO on the 1.0 layout
.. ----------------------------------------------------------------------

============================================
Trial t03: Release 1.1 ECO on the 1.0 Layout
============================================

1 Trial
=======

Release 1.1 adds INDEFINITE_CHAINS (interface section 4) as a functional
ECO on the final database of release 1.0. The patch is computed by
``scripts/eco_patch.py`` from the synthesis of the patched RTL: 9 changed
registers (``response_value[7:0]`` and ``status[3]``), 8 new registers, 51
copied gates and 36 cut points on 1.0 nets, with no 1.0 cell left unread.
The same patch file served every trial below. The flow's own timing is a
session on the database after detailed routing, with the layout extracted
again (slow corner for setup, fast for hold). Before any edit the same
session read the 1.0 layout at setup +48.7 ps and hold +9.5 ps, the
response data at +273.0 ps setup and +34.7 ps hold, and the status
register at +304.3 ps setup.

2 Runs and fixes
================

Each trial ran the ECO stage from the 1.0 database to detailed routing.
The next table gives the flow's worst slacks after routing.

=====  ======================================================  ==========  ==========
Trial  Change                                                  Setup (ps)  Hold (ps)
=====  ======================================================  ==========  ==========
a      first run                                               -72.4       -16.9
b      clocks from leaf nets only                              -71.8       +9.1
c      a buffer for 1.0 nets with two or more new loads        -3.9        +9.3
d      that buffer beside the net's driver, also for one load  +27.7       +9.1
       farther than 10 um
e      new registers at the chain ends                         +48.9       +9.3
=====  ======================================================  ==========  ==========

In trial ``a`` the clock search took any clock net driven from the port
through buffers, and three new registers joined the trunk nets
``clknet_1_1__f_clk`` and ``clknet_4_17__f_clk``. Loading and rerouting a
trunk moves the arrival at every register below it. Only nets that clock
scan flops are taken since trial ``b``.

In trials ``a`` and ``b`` the worst path ran from the reset register to
``m_axis_tvalid``::

    Startpoint: reset_stage[2]$_DFF_P_
    Endpoint: m_axis_tvalid (output port clocked by clk)
     241.33  543.48 ^ reset_stage[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...
            -71.78   slack (VIOLATED)

The patch's reset cut point is that register's output net, which took 16
new loads. From trial ``c`` on, a 1.0 net that gains two or more new loads
feeds them through a new buffer. In ``c`` the buffer was still placed at
the mean of its loads, so the old net carried a wire of up to 96 um to it
(-3.9 ps on the same path). From ``d`` on it sits beside the driver, and a
single new load farther than 10 um gets one too: 26 buffers.

In trial ``d`` the worst path was ``u_reciprocal.k_held[9]`` to
``upper_i[30]`` (+27.7 ps), whose start register's output also fed a scan
input: a new register had been put in chain 8 just ahead of the flop after
``k_held[9]``, so that functional net took a 53.6 um link to it. From
trial ``e`` on each new register goes to the end of its chain, between the
chain's old output buffer and ``scan_out``, with a new output buffer beside
it; the long link then lies on the old buffer's scan-only net, and no
functional net of 1.0 gains a scan load. The hold pass found every new D
and SI pin above the 15 ps margin and added no delay cell.

3 Sign-off of the trial
=======================

The first sign-off run of trial ``e`` could not read the netlist: the ECO
stage had named each of its buffers and the buffer's output net alike
(``eco1_scan_out_10``), which a Verilog netlist cannot hold, so the
equivalence, structure, crossing, frozen, power and gate-level checks
stopped with a read error. Nets and cells now take distinct names, in the
stage and in the patch generator. The second run passed 29 checks and
failed only ``rebuilt`` (no 1.1 views were kept yet) and ``record`` (no
recorded row yet). Its figures, against the recorded 1.0 run:

==============================  ===========  ===========
Figure                          1.0          1.1 trial
==============================  ===========  ===========
Setup, func, SS (ps)            +59.5        +59.5
Setup, func, FF (ps)            +351.8       +347.5
Hold, func, SS (ps)             +30.1        +29.7
Hold, func and shift, FF (ps)   +8.0         +7.8
Setup, shift, SS (ps)           +4,489.0     +4,489.0
Placed cells                    57,478       57,571
Clock skew (ps, sign-off)       26.0         26.0
IR drop, VSS                    0.47%        0.47%
Power, workload (mW)            49.6         49.7
cells_added                     n/a          93
cells_moved, removed, resized   n/a          0, 0, 0
nets_rerouted                   n/a          176
==============================  ===========  ===========

The 93 added cells are the 59 of the patch, 26 buffers on 1.0 nets and 8
output buffers at the chain ends. The goals of the 1.1 configuration were
set from this run before the run that they judge: cells_added at most 119
(the patch's 59 cells, a buffer for each of its 36 cut points, an output
buffer and a delay cell on each D and SI pin of the 8 new registers), and
nets_rerouted at most 220, the trial's 176 with a margin of 25% for the
router's changes to neighbouring wires.

4 Not checked here
==================

The project's own checks ran on the final 1.1 run (record r07), not on
these trials. The trials were judged by the flow's timing session alone,
except trial ``e``, which sign-off judged twice.
