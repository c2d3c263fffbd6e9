.. ----------------------------------------------------------------------
.. integration.rst
.. Datasheet of the estimator macro for chip integration
.. ----------------------------------------------------------------------

==============================================
DPD Coefficient Estimator: Integration Notes
==============================================

The estimator is one flat hard macro, ``dpd_estimator``, of 215.622 x
144.450 um on ASAP7, clocked at 900 MHz (1.110 ns) by ``clk``. It takes
capture sets on the west edge and sends coefficients on the east edge;
clock, reset and scan enter on the south edge. This document describes
release 1.6, a new layout of the 1.5 function in the outline, pins, pin
order, layers and M7 rule of releases 1.4 and 1.5, with less power and
cell area: a drop-in for both at the top, whose only difference at a
port is the value that REVISION reads (0x0106). Its figures come from
the sign-off run recorded in ``runs/r13_release_1_6.rst`` unless another
run is named. Release 1.5 (commit a5ef49c) and 1.4 (c939bb0) are the
compact block before it; release 1.3 stays the drop-in 900 MHz grade in
the 1.0 to 1.3 outline, and release 1.2 the 800 MHz grade. Section 10
gives what changed for integration since 1.0, section 11 the spare cells
and REVISION's tie cells, section 12 what the top took for release 1.5
and section 13 what it takes for release 1.6. Section 14 gives release
1.7, the wide-bank derivative with six SRAMs, which the same tree builds
as an option, section 15 release 1.8, its 1 GHz grade, section 16
release 1.9, the grade with a clock gate in front of its update engine,
and section 17 releases 1.10, 1.11 and 1.12, which are 1.6, 1.7 and 1.9
with the readout's boundary rule and which the tree builds today. Where
a section describes 1.6 to 1.9, its figures are those of that release;
section 17 gives those of 1.10 to 1.12.

1 Views
=======

``make views`` writes every view of the routed database into
``build/views/``. The eight text views are also kept in ``views/``, each
with a first line that says that it is generated and by which script, and
the sign-off run proves the kept copies equal to the ones that it has just
built (check ``rebuilt``). The GDS, netlist and SPEF are too large to keep
and are rebuilt by ``make views``.

The views are listed in the next table.

==================  =================================  ==============================================
View                File                               How it is built
==================  =================================  ==============================================
Layout              dpd_estimator.gds                  the flow's GDS merge of the routed layout
Abstract            views/dpd_estimator.lef            ``flow/abstract.tcl``: abstract of the routed
                                                       layout, M7 cut open on the kept tracks
Netlist             dpd_estimator.v                    the routed netlist, with fill and taps
Parasitics          dpd_estimator.spef                 extraction of the routed layout
Constraints         views/dpd_estimator_func.sdc,      ``scripts/write_views.tcl``: the constraints
                    views/dpd_estimator_shift.sdc      of each mode as the timer read them
Timing models       views/dpd_estimator_SS.lib,        ``scripts/write_views.tcl``: one session with
                    _TT.lib, _FF.lib                   one corner's libraries each
Vt count            views/dpd_estimator_vt.txt         ``scripts/vt_mix.py``: every cell master with
                                                       its count and Vt, and the mix
Spare cells         views/dpd_estimator_spares.txt     ``scripts/spare_list.py``: every spare cell
                                                       with its master, place, orientation and group,
                                                       and the 32 REVISION tie cells with their bits
==================  =================================  ==============================================

The views in ``views/`` are those of release 1.10, with the timing models
and constraints at 1.110 ns and the LEF of the compact outline, which
equals the 1.5 LEF but for its first line. The views of the earlier
releases stay at their commits (b843839: ``views/``; 8dee310:
``views/eco1/``; 6a1507d, 95770c6 and c939bb0: ``views/``; a5ef49c:
``views/eco2/``). The 1.5 LEF equals the 1.4 LEF, and the 1.3 LEF the
1.2 LEF, which equals the 1.1 LEF, each but for its first line; the 1.4
LEF has the compact outline and pin places.

Each timing model is written in a session with one corner loaded, so the
fast model carries the fast clock-to-output. The constraints for the
models leave out the clock port's driving cell, which the model would
otherwise add to every arc. The models are functional mode only; the
shift-mode constraints are given for the top's own scan timing.

The minimum period of ``clk`` in each model is the timer's least period
of the block's register-to-register paths in the same session, with the
tree propagated, the derates and uncertainty of the constraints and
common-path pessimism removed. The model generator's own figure kept part
of the clock path pessimism that the lanes share below the engine gate
and their own gates, and gave 1,003.7 ps at SS for release 1.9 (run
record t14). The models are held by ``make model-period`` to within 8 ps
of the least period that sign-off's parasitics of the same layout give
(``make signoff-periods``, figures in
``tests/cases/least_period_*.csv``). The next table gives each model's
minimum period beside that figure, and beside sign-off's own worst setup
slack at SS.

=====  ======  =========  ===========  ==========  ================
Build  Corner  Model      Sign-off's   Difference  Period less SS
                          parasitics               setup slack
=====  ======  =========  ===========  ==========  ================
1.10   SS      1,071.49   1,070.69     +0.80       1,070.2
1.10   TT        767.76     764.38     +3.38
1.10   FF        604.70     602.40     +2.30
1.11   SS      1,074.49   1,066.72     +7.77       1,066.6
1.11   TT        762.74     758.28     +4.46
1.11   FF        599.41     596.17     +3.24
1.12   SS        964.53     956.81     +7.72         964.3
1.12   TT        693.96     691.74     +2.22
1.12   FF        549.31     547.18     +2.13
=====  ======  =========  ===========  ==========  ================

All figures are in ps, the layouts those of runs r20, r21 and r22. The
remaining differences come from the extraction. The models are timed on
the flow's own extraction of the layout, and sign-off extracts the same
layout again with the kit's rules, which reads the slowest paths up to
7.8 ps faster at SS. The released 1.6 and 1.7 models gave 1,072.75 and
1,073.97 ps at SS, about 7 ps above sign-off's figure for the same
reason, and 1.6's also held 1.2 ps of the generator's pessimism. At SS,
TT and FF sign-off's own worst setup slack is that of a port path, so
the figure of sign-off's parasitics is the one used at every corner.

2 Placement
===========

The macro is placed in orientation R0, with the capture buffer against the
west edge and the coefficient path leaving from the east edge. It needs no
halo for its own rules: nothing of the block lies outside the die, and its
rows, taps and rails end 1.08 um inside it. The halo is the top's choice for
routing to the pins.

The next table gives the outline.

=========  ===============  ===============  ============
Box        Width (um)       Height (um)      Area (um2)
=========  ===============  ===============  ============
Die        215.622          144.450          31,146.6
Core       213.462          142.290          30,373.6
=========  ===============  ===============  ============

The LEF obstructs M1 to M6, M8 and M9 over the whole block, around the
pins, and M7 everywhere but on the kept tracks (section 4). The top's M9
supply straps must land on the block's M9 supply pins.

3 Pins
======

Every signal pin keeps the edge, layer and order along its edge of
releases 1.1 to 1.3, at a new position. Every signal pin is timed against
``clk``, and every functional port is cleared by ``rst_n``. The budgets count from the mean clock arrival at the
block's registers (section 6). The pins are listed by edge in the next
table; positions are the centres of the pin shapes, measured from the die
origin.

=======  ==================  =====  ====  =====  =================  ===========  ==================
Edge     Port                Width  Dir   Layer  Position (um)      Budget       Reset
=======  ==================  =====  ====  =====  =================  ===========  ==================
West     s_axis_tdata        128    in    M4     y 2.22 to 55.45    500 ps in    ignored
West     s_axis_tuser        1      in    M4     y 55.88            500 ps in    ignored
West     s_axis_tlast        1      in    M4     y 56.32            500 ps in    ignored
West     s_axis_tvalid       1      in    M4     y 56.70            500 ps in    ignored
West     s_axis_tready       1      out   M4     y 57.13            500 ps out   0
East     m_axis_tdata        64     out   M4     y 24.92 to 53.92   625 ps out   held
East     m_axis_tdest        3      out   M4     y 54.35 to 55.26   625 ps out   held
East     m_axis_tuser        1      out   M4     y 55.74            625 ps out   held
East     m_axis_tlast        1      out   M4     y 56.22            625 ps out   held
East     m_axis_tvalid       1      out   M4     y 56.65            625 ps out   0
East     m_axis_tready       1      in    M4     y 57.13            625 ps in    ignored
South    rst_n               1      in    M5     x 106.81           600 ps in    (the reset)
South    clk                 1      in    M5     x 107.82           clock        none
South    scan_en             1      in    M5     x 108.83           5 ns in      none
South    scan_in             16     in    M5     x 4.72 to 189.32   5 ns in      none
South    scan_out            16     out   M5     x 10.19 to 193.64  5 ns out     undefined
=======  ==================  =====  ====  =====  =================  ===========  ==================

The functional budgets are the specification's, in ps, and equal those of
the 800 MHz grade, so the block's port logic has 610, 485 and 510 ps of
the 1,110 ps cycle on the capture, coefficient and reset pins. The scan
budgets are half of the 10 ns shift period. In the Reset column, "0" means low from just
after edge t+2 to just after edge f+2, where t and f are the first edges
that sample ``rst_n`` low and high again. "Held" means that the value has
no meaning while ``m_axis_tvalid`` is 0, and "ignored" means that the
block takes no transfer during reset. The pins are 0.024 um wide and
0.084 um deep.

4 M7 over the block
===================

The top keeps every third M7 track over the block for its chain-to-chain
buses: the tracks at x = 0.016 + 0.192 k um. The block draws nothing on
those tracks, and the LEF leaves each of them open by a wire's spacing on
both sides over the whole block height. The top may route over the block
on these tracks only. Every other M7 track is obstructed in the LEF over
the whole block, because the block's supply via stacks pass M7 there and
its M6 wiring lies under every track.

The coupling check of ``make signoff`` puts a wire on each of the 1,123
kept tracks, extracts the copy with coupling, and times both modes at the
slow and fast corners with a Miller factor of 2 on late paths and 0 on
early paths. The next table gives its worst slacks on the 1.4 layout at
1.110 ns, from the check's own extraction, without and with the
aggressors.

=====  ======  =====  =============  ============
Mode   Corner  Check  Without (ps)   With (ps)
=====  ======  =====  =============  ============
func   SS      setup  46.0           45.5
func   FF      hold   19.9           20.0
shift  SS      setup  4,483.4        4,481.9
shift  FF      hold   19.9           20.0
=====  ======  =====  =============  ============

The floorplan check
``lef_m7`` holds the LEF to this rule: every kept track open and the other
2,246 tracks obstructed.

5 Power
=======

The block has one supply pair, VDD and VSS at 0.7 V nominal (0.63 V at
the slow corner). The supply pins are the M9 straps of the block's mesh,
117 shapes for VDD and 120 for VSS, which run the whole die height. The mesh is given in the
next table.

=====  ===========  ===========  ================  =========================================
Layer  Direction    Width (um)   Pitch a net (um)  Note
=====  ===========  ===========  ================  =========================================
M9     vertical     0.384        5.376             VDD and VSS alternate 2.688 um apart; pins
M8     horizontal   0.400        10.800            inside the core only
M1/M2  horizontal   0.018        row pitch         rails on every row
=====  ===========  ===========  ================  =========================================

Stacked vias join M8 to the rails and to the SRAM supply pins, on the M7
tracks that the top does not keep. The mesh is laid again on the compact
core with the pitches and widths of 1.3.

The block's power at TT is given in the next table for three runs of the
bench at 1.110 ns: full activity (``full_pass``, two streamed passes of
all eight chains with the readout stalled at random, counted from the
first pass's start into the second readout), idle (``idle``, all eight
chains configured and enabled, no capture) and the three-chain workload
of releases 1.0 and 1.1 (``workload``). The drop analysis counts 1.5 mW
for each SRAM, as the specification allows for IR analysis; sign-off adds
it to the macros' power, so each total includes 15.0 mW that the macros
do not draw. The table gives the power net of that allowance, the
allowance, the total with it, and the net power of release 1.3 on the
same runs.

=============  ==============  ==========  ===============  ==============
Run            Net 1.6 (mW)    Allowance   With it (mW)     Net 1.5 (mW)
=============  ==============  ==========  ===============  ==============
Full activity  15.94           15.0        30.94            16.48
Idle           3.27            15.0        18.27            3.34
=============  ==============  ==========  ===============  ==============

The three-chain workload of releases 1.0 and 1.1 (``workload``) was not
run on the 1.6 layout; 1.4 drew 16.52 mW net on it (run r11).

At full activity the net power splits into 3.70 mW in the SRAM macros
(2.41 mW of it from their clock and inputs, 1.29 mW of leakage) and
12.25 mW in the standard cells, 0.53 mW less than in 1.5: the clock tree
has 741 buffers drawing 2.46 mW (1.5: 715 and 2.69 mW) with BUFx4 and
BUFx8 at its leaves, the hold repair's 1,431 cells draw 0.06 mW (1.5:
5,731 and 0.21 mW), and the signal wire is 8.8% shorter (run record
r13, section 3). Idle, the ungated part of the clock tree is most of the
standard cells' 1.98 mW. The spare cells and the REVISION ties draw only
their leakage. The kit's SRAM views charge 1.345 pJ on each clock edge
whatever ``ce_in`` is, and are typical only, so the SRAM figures are
estimates.

At the full-activity power, with each net fed at its M9 pins, the
block's static drop is 0.46% on VDD (3.20 mV) and 0.56% on VSS
(3.89 mV). Of the 3% per rail, the top's grid and bumps therefore have
2.4% to spend.

6 Clocking
==========

``clk`` drives one register tree from the south centre. The block has no
generated clock and no other clock. Clock gates shut the clock of
registers and macros that hold:

- each SRAM macro is clocked through an ICGx5 of its own (in release 1.4
  its SLVT flavour, which keeps the macro's clock pin under 50 ps of
  transition at SS), placed at its clock pin in the bank channel, whose enable is the macro's chip enable
  ``ce`` and whose test enable is ``scan_en``. Each gate is fed from the
  tree one or two levels above the leaves, so that its delay takes the
  place of a leaf buffer's;
- 12 ICGx1 gates of the RTL clock the lanes, the register files, the
  basis generator, the ingest and the readout entries;
- 187 ICGx1 gates made by synthesis clock the register bits that share
  a load enable in sets of eight or more, in the sequencer, reciprocal,
  quadratic form, readout, ingest and basis generator.

Every gate's test enable is ``scan_en``, so shift clocks every register.
The next table gives, for each corner, the mean insertion delay at the
registers from the ``clk`` pin, the spread of the register latencies, the
largest slew at a register clock pin and at an SRAM clock pin, and the
largest distance of an SRAM clock pin from the register mean.

======  ==============  =========  ===================  ================
Corner  Insertion (ps)  Skew (ps)  Clock-pin slew (ps)  SRAM offset (ps)
======  ==============  =========  ===================  ================
SS      323.5           38.3       46.7                 28.8
TT      225.2           29.0       32.7                 22.8
FF      170.7           24.8       25.3                 18.9
======  ==============  =========  ===================  ================

The figures are those of the project's clock check in run r13, which
measures every register and SRAM clock pin in both modes (the modes
agree); its targets are 60 ps of slew, 400 ps of insertion and 5% of the
period, 55.5 ps, of skew and SRAM offset. The tree is built with a skew
bound of 30 ps, BUFx4 and BUFx8 leaves and a leaf slew aim of 45 ps; its
insertion delay at SS is 41 ps shorter than in release 1.5 (364.8 ps)
with 2 ps more skew. The 108 spare flops have their clock pins tied low
and are not on the tree. The sign-off constraints drive ``clk`` from a
BUFx4_ASAP7_75t_R cell, which gives a transition at the pin of 42 ps at
SS, 28 ps at TT and 20 ps at FF; the top's clock should arrive with no
slower an edge. The timing models carry the insertion delay in their
arcs.

Hold inside the block is at least +10 ps at FF in both modes, which is
the block's floor for the top's flat timing. Release 1.6 has +13.0 ps,
on an SRAM data input, where 1.4 and 1.5 had +19.8 ps: the flow now
repairs hold to the floor plus the measured flow-to-sign-off difference
and no further.

7 Reset
=======

``rst_n`` is an active-low synchronous reset, timed with a 600 ps input
delay and registered at entry through three stages. Its minimum length is
8 cycles of ``clk``. While the logic is in reset, ``s_axis_tready`` and
``m_axis_tvalid`` are 0, so no transfer happens on either port. A reset
clears every state machine, the response queue, the capture state and the
status, loads every register with its reset value and sets restart
pending, so the first pass after reset runs init. The first beat after a
reset transfers at the third edge after ``rst_n`` is first sampled high.
The scan chains and the SRAM contents are not reset. The interface
specification (section 6) gives the cycle-exact behaviour.

8 Scan
======

Scan is full mux-D scan: every one of the 7,278 flip-flops is on one of 16
chains, stitched by location. ``scan_en`` high shifts every chain by one
flop per ``clk`` cycle, at up to 100 MHz. The chains are listed in the next
table, as traced in the routed netlist by the scan shift check. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``.

==========  ======  ==========
Chains      Flops   Inverting
==========  ======  ==========
0 to 13     455     yes
14, 15      454     no
==========  ======  ==========

The chain lengths and polarities are those of the 1.2 to 1.5 layouts,
which differ from those of 1.0 and 1.1 (section 10); the flops on each
chain follow the placement, and from release 1.6 the flops of one clock
gate follow each other along the chain. The 108 spare flops are on no chain
(section 11). The SRAMs are not on the chains. In functional mode the top must hold
``scan_en`` at 0: the functional constraints set it to 0 by case analysis.
In shift mode every clock gate, the SRAM gates included, is held open by
its test enable, which ``scan_en`` drives. Outside shift, ``scan_out`` shows the last flop of its
chain and has no defined value after reset.

9 Estimates
===========

The SRAM macros have typical timing views only. Sign-off derates their
delays by 10% at the slow and fast corners, and every path that starts or
ends at an SRAM pin is an estimate. So is every SRAM power figure of
section 5, and the 1.5 mW a macro that the drop analysis counts.
The timing models inherit this for the paths through the SRAMs.

10 Releases
===========

Release 1.0 is commit b843839 and release 1.1 is commit 8dee310. Release
1.1 added one register, INDEFINITE_CHAINS at address 0x0B, which tells the
host which chain took the indefinite branch (interface section 4). It was
made as an ECO on the routed 1.0 layout, with the ports, pin shapes, pin
order and outline of 1.0, and eight chains one flop longer.

Release 1.2 is a new layout of the 1.1 function with less power. For
integration it changes:

- nothing at the functional ports: the port comparison runs every bench
  run, the full-activity run and the idle run on the 1.1 RTL and the 1.2
  RTL and finds every functional port equal at every rising edge;
- nothing in the LEF but its first line, so the pin table of section 3,
  the M7 rule of section 4 and the power mesh of section 5 stand (sign-off's
  frozen check holds ports, pins, pin order and outline to the routed 1.1
  layout);
- the power (section 5), the clock gates and the clock tree (section 6),
  and the timing models, whose arcs follow the new tree;
- the scan chains, as the next table shows.

=======  ===============================  ===============================
Release  Chains of 455 flops, inverting   Chains of 454 flops, not
=======  ===============================  ===============================
1.0      0 to 5                           6 to 15
1.1      0 to 5, 7, 8, 10 to 15           6, 9
1.2      0 to 13                          14, 15
=======  ===============================  ===============================

The figures that moved are listed in the next table, from the sign-off
runs r07 (1.1) and r09 (1.2).

==============================  ===========  ===========
Figure                          1.1          1.2
==============================  ===========  ===========
Setup, functional, SS (ps)      +59.5        +22.6
Setup, functional, FF (ps)      +347.5       +374.8
Hold, functional, SS (ps)       +29.7        +30.9
Hold, both modes, FF (ps)       +7.8         +12.3
Placed cells                    57,571       58,363
Clock skew at SS (ps)           32.5         53.4
==============================  ===========  ===========

Release 1.3 is the 900 MHz grade of the 1.2 function, a new layout of the
1.2 RTL at 1.110 ns. For integration it changes:

- the clock: the top clocks the block at up to 900 MHz (1.110 ns), with
  the same uncertainty and the same port budgets in ps;
- the timing models and constraints in ``views/``, written at 1.110 ns,
  whose arcs follow the new tree;
- nothing at the functional ports: the port comparison runs every bench
  run, the full-activity run and the idle run on the 1.2 RTL and the 1.3
  RTL, each at 1.110 ns, and finds every functional port equal at every
  rising edge;
- nothing in the LEF but its first line, so the pins, the M7 rule and the
  power mesh stand, and the scan chains keep their lengths and polarities.

The figures that moved are listed in the next table, from the sign-off
runs r09 (1.2) and r10 (1.3).

==============================  ===========  ===========
Figure                          1.2          1.3
==============================  ===========  ===========
Period (ns)                     1.250        1.110
Setup, functional, SS (ps)      +22.6        +49.0
Hold, functional, SS (ps)       +30.9        +30.6
Hold, both modes, FF (ps)       +12.3        +12.6
Placed cells                    58,363       60,706
Clock insertion at SS (ps)      312.5        337.8
Clock skew at SS (ps)           53.4         36.2
Power, full activity, net (mW)  14.07        16.01
Power, idle, net (mW)           3.02         3.32
==============================  ===========  ===========

Release 1.4 is the compact derivative of the 900 MHz block, a new layout
of the 1.2 RTL at 1.110 ns in a die of 215.622 x 144.450 um, 80% of the
1.0 to 1.3 outline. For integration it changes:

- the LEF: the outline of section 2 and the pin positions of section 3.
  Every pin keeps its edge, its layer and its order along the edge, so the
  top's buses keep their order; sign-off's frozen check holds ports and
  pin order to the routed 1.1 layout, and the floorplan check holds each
  pin's layer. The top places the block again from this LEF;
- the timing models and constraints in ``views/``, whose arcs follow the
  new tree, whose SRAM clock gates are SLVT;
- the power (section 5) and the supply pins, which are the straps of the
  mesh laid again on the new core;
- the spare cells (section 11) and their list in ``views/``;
- nothing at the functional ports: the port comparison runs every bench
  run, the full-activity run and the idle run on the 1.2 RTL and the 1.4
  RTL and finds every functional port equal at every rising edge. The
  scan chains keep their lengths and polarities.

Release 1.3 stays the drop-in 900 MHz grade where 1.2 stands. The figures
that moved are listed in the next table, from the sign-off runs r10 (1.3)
and r11 (1.4).

==============================  ===========  ===========
Figure                          1.3          1.4
==============================  ===========  ===========
Die area (um2)                  38,929.6     31,146.6
Setup, functional, SS (ps)      +49.0        +43.2
Hold, functional, SS (ps)       +30.6        +53.0
Hold, both modes, FF (ps)       +12.6        +19.8
Placed cells                    60,706       63,596
Clock insertion at SS (ps)      337.8        364.8
Clock skew at SS (ps)           36.2         36.5
Power, full activity, net (mW)  16.01        16.48
Power, idle, net (mW)           3.32         3.34
==============================  ===========  ===========

Release 1.5 adds the read-only register REVISION at 0x1F, which returns
0x0105 (interface section 4), so that firmware can tell the release
apart: 1.0 to 1.4 answer a read of 0x1F with 0 and BAD_COMMAND. It is a
metal-only change of the routed 1.4 layout with 17 of its spare cells.
For integration it changes:

- the GDS, whose metal and via masks M1 to M6 and V1 to V5 change, and
  the netlist, parasitics and timing models (section 12);
- the RTL for the top's simulations, which is the 1.4 RTL with
  ``eco/rtl.patch`` applied;
- nothing else: LEF, pins, outline, cells, clock tree, scan chains and
  the M7 rule are those of 1.4, and every functional port equals that of
  the 1.2 RTL at every rising edge in every locked bench run and in the
  full-activity and idle runs, since no locked case reads 0x1F.

Release 1.6 is a new layout of the 1.5 function in the outline, pins,
pin order, layers and M7 rule of 1.4 and 1.5, with less power and cell
area. REVISION reads 0x0106, set by tie cells (section 11). For
integration it changes:

- the GDS, netlist, SPEF, timing models and constraints, all new
  (section 13); the LEF is 1.5's but for its first line, and sign-off's
  frozen check holds ports, pins, pin order and outline to the routed
  1.5 layout;
- the power (section 5), the clock insertion delay and skew (section 6)
  and the hold floor's margin: +13.0 ps at FF against 1.5's +19.8 ps;
- the RTL for the top's simulations, which is the tree's, with
  ``rtl/dpd_revision.sv`` and the kit's tie cells;
- nothing else at the ports: every functional port equals that of the
  1.2 RTL at every rising edge in every locked bench run and in the
  full-activity and idle runs. The scan chains keep their lengths and
  polarities; the flops on them are ordered anew.

The figures that moved are listed in the next table, from the sign-off
runs r12 (1.5) and r13 (1.6).

==============================  ===========  ===========
Figure                          1.5          1.6
==============================  ===========  ===========
Setup, functional, SS (ps)      +40.8        +44.4
Hold, functional, SS (ps)       +52.3        +49.2
Hold, both modes, FF (ps)       +19.8        +13.0
Placed cells                    63,596       58,292
Cell area (um2)                 8,713        8,240
Clock insertion at SS (ps)      364.8        323.5
Clock skew at SS (ps)           36.3         38.3
Power, full activity, net (mW)  16.48        15.94
Power, idle, net (mW)           3.34         3.27
REVISION                        0x0105       0x0106
==============================  ===========  ===========

11 Spare cells
==============

Release 1.4 holds 648 spare cells for later metal-only changes, 1.0% of
its cells, in 54 groups on a grid of about 24 um, so that every register
lies within 20 um of a group's centre (16.5 um at most in release 1.4).
Each group ``spare_gNN_`` holds two INVx2, a BUFx2, a NAND2x1, a NOR2x1,
an AOI21x1, an OAI21x1, an XOR2x1 and two SDFHx1 scan flops, all RVT, and
its own TIEHIx1 and TIELOx1. The inputs of the gates are tied to the
group's net ``spare_gNN_hi`` and the D, SI, SE and CLK pins of the flops to
``spare_gNN_lo``; every output is open. ``views/dpd_estimator_spares.txt``
lists each spare cell with its master, place, orientation and group.

A metal-only change can use any spare cell of a group near the logic that
it changes. It cuts the tie of each input that it needs, connects that
input and the cell's output on the signal layers, and leaves the base
layers as they are. A spare flop so used gets its clock from the nearest
leaf of the register tree, and can join a chain by its SI and SE pins;
the change must then be timed again at every corner, hold included. The
tie cells can drive further inputs that the change must hold at 0 or 1.

Release 1.5 uses 17 spare cells in groups 06, 07, 15 and 21 for the
REVISION register (specification section 9.9). The spare-cell list marks
each of them ``used`` with the function that it builds and its gate, and
the floorplan check of a5ef49c holds them to the gate list of ``flow/eco2.tcl`` and
every other spare cell to the rules above. Groups 06 and 07 keep their
buffer, XOR2 and flops, group 15 an inverter, its buffer, AOI21, XOR2 and
flops, and group 21 all but its buffer. ``make spare-reach`` lists the
free spare cells within 20 um of the response and status registers, where
a later change of the value would gate its bits: 89 cells in 11 groups
(run record t07, section 4).

From release 1.6 the layout is new and no spare cell is used: the 648
cells stand in their 54 groups with the rules above. REVISION, which
reads 0x0106, needs no spare gate for a later value. Each of its 16 bits
comes from a tie cell of its own, ``u_ingest.u_revision.g_bit[N].g_high.u_tie``
(TIEHIx1, bits 1, 2 and 8) or ``...g_low.u_tie`` (TIELOx1, the others),
which drives the net ``u_ingest.revision_value[N]`` into the read logic,
and a tie of the other kind, ``u_ingest.u_revision.g_bit[N].u_spare_tie``,
stands beside it with its output open. Both lie within 20 um of the gate
that reads the bit. A later release sets another value by a metal-only
change that moves each bit that changes from its tie's output to its
spare tie's output, with no gate and no other net touched; the floorplan
check then needs its rule that the spare outputs are open changed with
it. The spare-cell list gives the 32 tie cells with the bit that each
serves and which one is in use.

12 Release 1.5 hand-off
=======================

The top takes the views in the next table for release 1.5. The layout and
netlist views are built by ``make eco2-views`` at a5ef49c and are not kept in the
repository.

=========================  ==============================================
View                       For release 1.5
=========================  ==============================================
GDS                        new: metal and via masks M1 to M6 and V1 to V5
                           differ from 1.4, every base layer is equal
                           (``make mask-compare`` at a5ef49c); on M1 only
                           the lower enclosures of 18 new V1 vias at the
                           joined pins, no M1 wire (run record r12,
                           section 6)
Netlist                    new: 17 spare cells take part in the logic
SPEF                       new
Timing models, SDC         new (``views/eco2/`` at a5ef49c), from the 1.5 extraction
LEF                        1.4's but for its first line
RTL                        the 1.4 RTL with ``eco/rtl.patch``
=========================  ==============================================

A top that merges the 1.4 GDS ships 1.4's metal, and a top that simulates
the 1.4 RTL reads 0 with BAD_COMMAND at 0x1F where the 1.5 netlist
answers 0x0105. Firmware reads REVISION once after reset: a value of
0x0105 means release 1.5, and 0 with BAD_COMMAND set means release 1.4
or earlier, after which it clears BAD_COMMAND.

13 Release 1.6 hand-off
=======================

The top takes the views in the next table for release 1.6. ``make
views`` builds them; the text views are kept in ``views/``.

=========================  ==============================================
View                       For release 1.6
=========================  ==============================================
GDS                        new: a new layout in the same outline
Netlist                    new, with the 16 REVISION ties and their 16
                           spare ties
SPEF                       new
Timing models, SDC         new (``views/``), from the 1.6 extraction
LEF                        1.5's but for its first line
RTL                        the tree's RTL (``rtl/``), REVISION 0x0106
Spare-cell list            the 648 spare cells and the 32 REVISION ties
=========================  ==============================================

A top that still merges the 1.5 GDS or netlist reads 0x0105 at 0x1F and
has 1.5's timing; the views of 1.6 go together. Firmware reads REVISION
once after reset: 0x0106 means release 1.6, 0x0105 release 1.5, and 0
with BAD_COMMAND set release 1.4 or earlier, after which it clears
BAD_COMMAND.

14 Release 1.7 hand-off
=======================

Release 1.7 is the wide-bank derivative (specification section 9.10),
built by ``make VARIANT=wide`` from the tree's sources with
``DPD_WIDE_BANKS`` defined. It is a drop-in for 1.6 at the top in its
outline, ports, pins, pin order, layers, M7 rule and port budgets, and
its function is that of 1.6 cycle for cycle at every port. It differs in
its macros, its REVISION value (0x0107) and its scan chains. Its figures
come from run r14 (``runs/r14_release_1_7.rst``).

The derivative holds six SRAMs. Their places are given in the next
table, as lower-left corners of the placed macros in um.

=====================  ==================  ========  ========  ===========
Instance               Macro               x         y         Orientation
=====================  ==================  ========  ========  ===========
``u_cap0.u_ram``       fakeram7_256x256    1.094     59.352    R180
``u_cap1.u_ram``       fakeram7_256x256    55.968    59.352    MX
``u_p.u_p0.u_ram``     fakeram7_256x256    131.798   59.352    R180
``u_p.u_p1.u_ram``     fakeram7_256x256    181.248   59.352    MX
``u_regressor.u_ram``  fakeram7_64x256     91.196    1.104     R0
``u_coef.u_ram``       fakeram7_128x64     197.808   1.104     R0
=====================  ==================  ========  ========  ===========

The regressor and coefficient memories stand where 1.6 has them. The LEF
of the derivative equals that of 1.6 byte for byte: the abstract obstructs
the whole block on M1 to M6 and keeps the same M7 tracks open, so the
moved macros show in it nowhere. The supply mesh, its M9 pins and the
M7 rule are those of 1.6.

The derivative's power at TT is given in the next table beside 1.6's,
for the same runs and windows as section 5. Cell power is the standard
cells alone. The allowance is the 1.5 mW a macro that the drop analysis
counts, 9.0 mW for six SRAMs and 15.0 mW for 1.6's ten, and the net
power is the total less that allowance.

=============  ==========  ==========  ==========  ==========  ==========
Run            Cell (mW)   Net (mW)    With it     1.6 cell    1.6 net
                                       (mW)        (mW)        (mW)
=============  ==========  ==========  ==========  ==========  ==========
Full activity  11.90       14.04       23.04       12.25       15.94
Idle           1.90        2.68        11.68       1.98        3.27
=============  ==========  ==========  ==========  ==========  ==========

At full activity the six SRAMs draw 2.14 mW net (1.6: 3.70 mW). The kit's
views charge every macro the same 128.9 uW of leakage and 1.345 pJ a
clock edge whatever its size, so the 1.56 mW that the SRAMs save comes
from four fewer macros and half the P banks' clock edges in the views,
and is an estimate. The static drop at full activity is 0.35% on VDD
and 0.38% on VSS.

The tree has BUFx4 leaves alone, 899 clock buffers, and a mean insertion
delay at SS of 370.5 ps (1.6: 323.5 ps), with 28.7 ps of skew, 50.1 ps
of slew at a register clock pin and the SRAM clock pins within 15.3 ps
of the register mean (project's clock check, both modes). Hold at FF is
+12.9 ps in both modes. The clock-pin slew and insertion are nearer the
check's 60 ps and 400 ps than in 1.6.

REVISION reads 0x0107 from 16 tie cells, each with a spare tie of the
other kind beside it, all within 2.3 um of the gates that read them, as
in section 11. The spare-cell view lists them with the 648 spare cells,
whose groups stand on the same grid as in 1.6. Firmware reads 0x0107 for
release 1.7 and 0x0106 for 1.6.

Scan has 16 chains of 7,601 flops in all: chain 0 holds 476 flops and
does not invert, and chains 1 to 15 hold 475 flops each and invert (scan
shift check). The top's scan patterns must take these lengths and
polarities, which differ from 1.6's (section 8).

The top takes the views in the next table for release 1.7. ``make
VARIANT=wide views`` builds them in ``build/wide/views``, and the text
views are kept in ``views/wide/``.

=========================  ==============================================
View                       For release 1.7
=========================  ==============================================
GDS                        new, with the six SRAMs
Netlist                    new, with the REVISION ties at 0x0107
SPEF                       new
Timing models, SDC         new (``views/wide/``)
LEF                        1.6's, byte for byte
RTL                        the tree's RTL with ``DPD_WIDE_BANKS`` defined,
                           from ``designs/dpd_estimator_wide.json``
Spare-cell list            the 648 spare cells and the 32 REVISION ties
=========================  ==============================================

A top that merges the 1.6 views reads 0x0106 and has 1.6's macros and
chains; the views of 1.7 go together. The top's memory test reaches six
SRAMs: two 256 x 256 capture macros, two 256 x 256 P macros whose bits
255:192 are written zero and never read (their write inputs are tied low
and their read outputs left open), the regressor and the coefficient
memory.

15 Release 1.8 hand-off
=======================

Release 1.8 is the 1 GHz grade of the wide-bank derivative
(specification section 9.11), built by ``make VARIANT=1000`` from the
tree's sources with ``DPD_WIDE_BANKS`` and ``DPD_GRADE_1000`` defined.
Its function, memories and memory map are those of 1.7 cycle for cycle
at every port, and it is a drop-in for 1.7 at the top in its outline,
ports, pins, pin order, layers, M7 rule and port budgets in ps. It
differs in its clock (1.000 ns), its REVISION value (0x0108) and its
timing views. Its figures come from sign-off on the grade's first
layout (run record t11), which is the layout of the release candidate,
and the full sign-off run of that layout is run record r15.

The six SRAMs stand where 1.7 has them (section 14), placed by the same
floorplan settings. The LEF of the grade equals that of 1.7 byte for
byte, and so equals 1.6's as well. The supply mesh, its M9 pins and the
M7 rule are those of 1.7. The coupling check of section 4 met setup
and hold on the grade's layout at 1.000 ns with aggressors on the 1,123
kept tracks, at +40.9 ps of setup and +17.4 ps of hold in functional mode
(run record r15). The static drop at full activity is 0.35% on VDD and
0.75% on VSS.

The top clocks the block at 1 GHz (1.000 ns), with the uncertainty of
1.7 and the same outside delays on the ports, so the block's port logic
keeps 110 ps less of the cycle than in 1.7 (specification section 9.11).
The next table gives the slack of the worst output path of each group
against its budget, at SS in functional mode.

=================  ==========
Output             Slack (ps)
=================  ==========
m_axis_tuser       +85.8
m_axis_tvalid      +86.2
s_axis_tready      +95.1
m_axis_tdata       +97.6
m_axis_tlast       +131.0
m_axis_tdest       +139.2
scan_out           +227.7
=================  ==========

The worst path to ``m_axis_tvalid`` starts at ``u_readout.out_valid``
and that to ``s_axis_tready`` at ``reset_stage[2]``, through the
block-wide reset net. It meets its budget, so the grade has no copy of
the reset register for its port logic (design review M1).

Setup in functional mode is +40.4 ps at SS (1.7: +43.0 ps at
1.110 ns), +145.0 ps at TT and +197.4 ps at FF, and in shift mode
+4,537 ps at SS. Hold at FF is +14.5 ps (1.7: +12.9 ps), above the
block's floor of +10 ps for the top (section 6).

The next table gives the tree's figures from the project's clock check,
in the same form as section 6. The check measures every register and
SRAM clock pin in both modes, which agree. Its limits at 1.000 ns are
400 ps of mean insertion and 50 ps (5% of the period) of register skew
and SRAM offset at SS, TT and FF, and 60 ps of clock-pin slew at SS and
TT.

======  ==============  =========  ===================  ================
Corner  Insertion (ps)  Skew (ps)  Clock-pin slew (ps)  SRAM offset (ps)
======  ==============  =========  ===================  ================
SS      334.2           40.0       47.7                 21.3
TT      231.1           29.5       33.7                 10.4
FF      173.3           25.0       26.3                 10.7
======  ==============  =========  ===================  ================

The tree is built with the settings of 1.7 and has 977 clock buffers
(1.7: 899). Its mean insertion delay at SS is 36.3 ps shorter than
1.7's 370.5 ps, with 11.3 ps more skew. The timing models carry the
insertion delay in their arcs.

The timing models are written at SS, TT and FF
(``views/1000/dpd_estimator_SS.lib``, ``_TT.lib`` and ``_FF.lib``) in
functional mode at 1.000 ns, as in section 1. The constraints as the
timer read them are ``views/1000/dpd_estimator_func.sdc`` at 1.000 ns
and ``views/1000/dpd_estimator_shift.sdc``, whose shift clock is the
10 ns of every build.

Fill, decap and taps aside, the grade holds 59,947 standard cells:
49,095 RVT (81.9%), 9,755 LVT (16.3%) and 1,097 SLVT (1.8%), against
87.3%, 11.8% and 0.9% of 58,370 in 1.7. The grade's limits allow at most 32% SLVT and require at least
30% RVT. ``views/1000/dpd_estimator_vt.txt`` gives every master with its
count and Vt. Cell area is 8,495.5 um2 (1.7: 8,340.5 um2).

The grade's power at TT is given in the next table beside 1.7's, for the
runs and cycle windows of section 5 at 1.000 ns a cycle. Cell power is
the standard cells alone. The allowance is the 1.5 mW a macro that the
drop analysis counts, 9.0 mW for the six SRAMs, and the net power is the
total less that allowance. The net and total figures hold the SRAM
views' own power, 2.29 mW at full activity and 0.773 mW idle, which
rests on typical-only views, so they are estimates.

=============  ==========  ==========  ==========  ==========  ==========
Run            Cell (mW)   Net (mW)    With it     1.7 cell    1.7 net
                                       (mW)        (mW)        (mW)
=============  ==========  ==========  ==========  ==========  ==========
Full activity  13.73       16.02       25.02       11.90       14.04
Idle           2.335       3.108       12.108      1.904       2.68
=============  ==========  ==========  ==========  ==========  ==========

The goals of the grade's standard cells are 14.0 mW at full activity and
2.40 mW idle. Idle, the 977 clock buffers draw 1.438 mW (1.7:
1.106 mW) and the clock pins of 7,709 flops 0.761 mW (1.7: 0.685 mW),
most of the standard cells' power. Standard-cell leakage at TT is
0.026 mW in the full-activity run and 0.037 mW in the idle run.

REVISION reads 0x0108 from 16 tie cells, TIEHIx1 on bits 3 and 8 and
TIELOx1 on the others, each with a spare tie of the other kind beside
it, all within 1.9 um of the gates that read them, as in section 11. The
spare-cell view lists them with the 648 spare cells, which stand in 54
groups with every register within 16.6 um of a group (floorplan check
of the placed layout). Firmware reads 0x0108 for release 1.8, 0x0107
for 1.7 and 0x0106 for 1.6.

Scan keeps the structure of 1.7, with 16 chains stitched by location
with the settings of 1.7 and neither the SRAMs nor the 108 spare flops
on a chain. The grade's flops are those of 1.7, since its RTL differs
only in REVISION's ties.
As in 1.7, chain 0 holds 476 flops and does not invert, and chains 1 to
15 hold 475 each and invert, as the scan shift check traced them in the
grade's routed netlist (run record r15).

The top takes the views in the next table for release 1.8. ``make
VARIANT=1000 views`` builds them in ``build/1000/views``, and the text
views are kept in ``views/1000/``.

=========================  ==============================================
View                       For release 1.8
=========================  ==============================================
GDS                        new, with the six SRAMs where 1.7 has them
Netlist                    new, with the REVISION ties at 0x0108
SPEF                       new
Timing models, SDC         new (``views/1000/``), at 1.000 ns
LEF                        1.7's, byte for byte
RTL                        the tree's RTL with ``DPD_WIDE_BANKS`` and
                           ``DPD_GRADE_1000`` defined, from
                           ``designs/dpd_estimator_1000.json``
Vt count                   new (``views/1000/dpd_estimator_vt.txt``)
Spare-cell list            the 648 spare cells and the 32 REVISION ties
=========================  ==============================================

A top that merges the 1.7 views reads 0x0107 and has 1.7's timing at
1.110 ns, so the views of 1.8 go together. The top's memory test is that
of 1.7 (section 14).

16 Release 1.9 hand-off
=======================

Release 1.9 is the 1 GHz grade with a clock gate in front of the update
engine (specification section 9.12), built by ``make VARIANT=1000`` from
the tree's sources with ``DPD_ENGINE_GATE`` defined beside
``DPD_WIDE_BANKS`` and ``DPD_GRADE_1000``. Its function, memories and
memory map are those of 1.8 cycle for cycle at every port, and it is a
drop-in for 1.8 at the top in its outline, ports, pins, pin order,
layers, M7 rule and port budgets. It differs in its REVISION value
(0x0109), its clock tree, its scan chains, its timing views and its
power. Its figures come from run r17 on the layout of c9de9c8 (run
record r17). Release 1.9 is not signed off, since sign-off's mutants
missed in that run. The miss stands in ``signoff/pending`` and changes
no view.

The top takes the views in the next table for release 1.9. ``make
VARIANT=1000 views`` builds them in ``build/1000/views``, and the text
views are kept in ``views/1000/``. Sign-off's ``rebuilt`` check proved
the kept copies equal to those rebuilt from the layout of run r17.

=========================  ==============================================
View                       For release 1.9
=========================  ==============================================
GDS                        new, with the six SRAMs where 1.8 has them
Netlist                    new, with the engine gate and the REVISION
                           ties at 0x0109
SPEF                       new
Timing models, SDC         new (``views/1000/``), at 1.000 ns
LEF                        1.8's, byte for byte
RTL                        the tree's RTL with ``DPD_WIDE_BANKS``,
                           ``DPD_GRADE_1000`` and ``DPD_ENGINE_GATE``
                           defined, from ``designs/dpd_estimator_1000.json``
Vt count                   new (``views/1000/dpd_estimator_vt.txt``)
Spare-cell list            the 648 spare cells and the 32 REVISION ties
=========================  ==============================================

The six SRAMs stand where 1.7 and 1.8 have them (section 14). The supply
mesh, its M9 pins and the M7 rule are those of 1.8. The coupling check
of section 4 met setup and hold at 1.000 ns with aggressors on the 1,123
kept tracks, at +42.7 ps of setup at the slow corner and +15.1 ps of
hold at the fast corner in functional mode. The static drop at full
activity is 0.25% on VDD and 0.38% on VSS.

16.1 Clock tree and engine gate
-------------------------------

``clk`` still drives the whole block, and the block has no generated
clock. The engine gate ``u_engine_gate.u_icg`` is an ICGx5 in its SLVT
flavour on the clock port's net, placed at x = 99.036 um, y = 54.000 um,
the centre of the 6,670 registers behind it. Its output clocks the
lanes, the basis generator, the quadratic form, the reciprocal, the U, K
and G files, the P unit with the P macros' gates, the regressor macro's
gate and the sequencer's update pipeline. The free branch, which feeds
ingest, readout, pass control and the capture and coefficient macros'
gates, is padded to the engine's latency. The P and regressor gates
hang on leaves of the engine's branch, and the capture and coefficient
gates on leaves of the free branch. The tree has 916 clock buffers (1.8:
977), 67 of them on the trunk above the first gate or register (1.8:
200).

The next table gives the tree's figures from the project's clock check
in the form of section 6. The check measures every register and SRAM
clock pin in both modes, which agree, against 400 ps of mean insertion,
50 ps of register skew and SRAM offset, and 60 ps of clock-pin slew at
SS and TT.

======  ==============  =========  ===================  ================
Corner  Insertion (ps)  Skew (ps)  Clock-pin slew (ps)  SRAM offset (ps)
======  ==============  =========  ===================  ================
SS      357.8           46.1       47.1                 16.7
TT      249.6           32.2       32.9                 15.5
FF      190.1           24.8       25.5                 13.9
======  ==============  =========  ===================  ================

Against 1.8 (section 15) the mean insertion at SS is 23.6 ps longer and
the skew 6.1 ps larger, while the SRAM clock pins lie 4.6 ps nearer the
register mean. The timing models carry the insertion delay in their
arcs. The capacitance of the ``clk`` pin in the SS model is 12.57 fF
(1.8: 8.07 fF), since the engine gate now loads the port's net.

The engine gate's enable comes from one register, ``engine_enable``,
through an OR with the reset term from ``engine_reset``, and
specification section 9.12 leaves about 285 ps of the period at SS for
the wire. The next table gives the worst path of each check at each
corner, as timed on the layout and SPEF of run r17 in functional mode.

==================================  =====  =======  =======  =======
Path to ``ENA``                     Check  SS (ps)  TT (ps)  FF (ps)
==================================  =====  =======  =======  =======
from ``u_sequencer.engine_enable``  setup  +288.5   +501.6   +621.9
from ``u_sequencer.engine_enable``  hold   +535.4   +366.8   +267.9
from ``engine_reset``               setup  +289.3   +502.4   +621.2
from ``engine_reset``               hold   +531.3   +366.4   +269.8
==================================  =====  =======  =======  =======

The figures come from ``make VARIANT=1000 engine-gate-paths`` on the
layout and sign-off's parasitics of run r17 (run record r17, section
4.2). The gate's clock pin is reached at 28.6 ps at SS (late, rise) and
its output at 77.1 ps.

At SS the enable register is clocked at 383.3 ps, the latest register
arrival of the tree. The gate's test enable is ``scan_en``, which the
functional constraints hold at 0 and the shift mode times at 10 ns. The
gate is therefore open in shift mode.

16.2 Timing
-----------

Setup in functional mode is +41.9 ps at SS (1.8: +40.4 ps), +163.0 ps
at TT and +205.4 ps at FF, and in shift mode +4,107.9 ps at SS. Hold is
+13.3 ps at FF in both modes (1.8: +14.5 ps), above the block's floor of
+10 ps for the top (section 6). The worst output path at SS is
``m_axis_tvalid`` at +88.9 ps from ``reset_stage[2]``, through the
block-wide reset net.

The timing models are written at SS, TT and FF
(``views/1000/dpd_estimator_SS.lib``, ``_TT.lib`` and ``_FF.lib``) in
functional mode at 1.000 ns, as in section 1. The constraints as the
timer read them are ``views/1000/dpd_estimator_func.sdc`` at 1.000 ns
and ``views/1000/dpd_estimator_shift.sdc``, whose shift clock is the
10 ns of every build. The SS model gives the ``clk`` pin a minimum
period of 965.0 ps, 7.4 ps above the least period of sign-off's
parasitics (section 1). The views of 23da72b gave 1,003.7 ps, above the
1.000 ns period, from the generator's own figure (run record t14).

Fill, decap and taps aside, the block holds 59,449 standard cells:
47,057 RVT (79.2%), 10,877 LVT (18.3%) and 1,515 SLVT (2.5%), against
81.9%, 16.3% and 1.8% of 59,947 in 1.8. Cell area is 8,434.9 um2 (1.8:
8,495.5 um2).

16.3 Power
----------

The power at TT is given in the next table beside 1.8's, for the runs
and cycle windows of section 5 at 1.000 ns a cycle and for the bench's
three-chain ``workload`` run (690,817 cycles). Cell power is the
standard cells alone. The allowance is the 1.5 mW a macro that the drop
analysis counts, 9.0 mW for the six SRAMs, and the net power is the
total less that allowance. The net and total figures hold the SRAM
views' own power, 2.29 mW at full activity and 0.773 mW idle, which
rests on typical-only views, so they are estimates.

=====================  =========  =========  ==========  =========  =========
Run                    Cell (mW)  Net (mW)   With it     1.8 cell   1.8 net
                                             (mW)        (mW)       (mW)
=====================  =========  =========  ==========  =========  =========
Full activity          13.651     15.944     24.944      13.727     16.020
Idle                   0.898      1.672      10.672      2.335      3.108
Three-chain workload   13.639     15.935     24.935      13.724     16.017
=====================  =========  =========  ==========  =========  =========

The goals of the standard cells are 14.0 mW at full activity and
1.20 mW idle. Idle, the 67 trunk buffers draw 0.481 mW and the registers
0.291 mW, while the engine's registers and the buffers behind the gate
draw nothing. The engine runs in all but 0.09% of the full-activity
window and in all but 2,392 of the workload's edges, so the gate saves
nothing there, and the standard cells of 1.9 draw 0.08 to 0.09 mW less
than 1.8's.

16.4 REVISION, spare cells and scan
-----------------------------------

REVISION reads 0x0109 from 16 tie cells, TIEHIx1 on bits 0, 3 and 8 and
TIELOx1 on the others, each with a spare tie of the other kind beside
it, all within 1.5 um of the gates that read them, as in section 11. The
spare-cell view lists them with the 648 spare cells, which stand in 54
groups with every register within 16.5 um of a group. Firmware reads
0x0109 for release 1.9 and 0x0108 for 1.8.

Scan keeps 16 chains, but the grade now holds 7,603 flops, the engine
enable and the reset copy being new. Chains 0 to 2 hold 476 flops and
do not invert, and chains 3 to 15 hold 475 each and invert, as the scan
shift check traced them in the routed netlist (run record r17). The
top's scan patterns must take these lengths and polarities, which differ
from 1.8's (section 15).

16.5 What the top must know
---------------------------

Nothing changes at the ports. A top that merges the 1.8 views reads
0x0108 and has 1.8's chains, so the views of 1.9 go together. The top's
memory test is that of 1.7 (section 14). Inside the block the engine's
clock stops between passes. The enable rises in the cycle after a pass
begins and falls in the cycle after the pass has ended and the basis
generator is idle. The standard cells then
change within a cycle between their idle and full-activity levels
(0.898 and 13.651 mW on average). The drop figures above are static, at
the average power of full activity, and that step was not analysed.

17 Releases 1.10 to 1.12 hand-off
=================================

Releases 1.10, 1.11 and 1.12 are releases 1.6, 1.7 and 1.9 with the
readout's boundary rule (specification sections 6.3 and 9.13, interface
section 9), built by ``make``, ``make VARIANT=wide`` and ``make
VARIANT=1000``. Each has a new layout from its own netlist, with the
floorplan, pins, power grid, M7 rule and settings of the release that it
follows, and the default build's tree takes BUFx4 leaves alone, as the
derivative's does (run record r19). The LEF of each build is that of
the release that it follows, byte for byte but for its first line, so
the outline, pins, pin order and blockages do not change at the top.

=========================  ==============================================
View                       For releases 1.10, 1.11 and 1.12
=========================  ==============================================
GDS, netlist, SPEF         new, from ``make views`` on each build
Timing models, SDC         new (``views/``, ``views/wide/``,
                           ``views/1000/``), at the release's period
LEF                        unchanged
Vt count, spare cells      new; the 648 spare cells and 32 REVISION ties
                           stay in their groups
RTL                        the tree's RTL with the build's defines
=========================  ==============================================

17.1 What the top must know
---------------------------

- The east port follows interface section 5 at chain boundaries: a read
  accepted while ``m_axis_tready`` holds a chain's last beat, or a
  response at a boundary, is answered before the next chain, and reads
  taken at the full rate hold a boundary or a readout's start for as
  long as they come. A readout takes 2 cycles more at each boundary
  between adjacent enabled chains (268 cycles from the first coefficient
  transfer to the last for eight chains, against 254), so every later
  event of a run moves with it. Logic at the top that counted readout
  cycles must be checked against specification section 6.4.
- REVISION reads 0x010A, 0x010B and 0x010C. Firmware that must know
  whether the rule is present reads REVISION.
- The timing figures, models and power of each build are those of the
  next table, from runs r20, r21 and r22.

==============================  ==============  ==============  ==============
Figure                          1.10 (r20)      1.11 (r21)      1.12 (r22)
==============================  ==============  ==============  ==============
Setup, func SS (ps)             +39.8           +43.4           +35.7
Setup, func TT (ps)             +235.6          +195.8          +166.4
Setup, func FF (ps)             +306.3          +263.0          +207.3
Hold, FF (ps)                   +12.1           +15.6           +12.0
Hold, SS (ps)                   +41.7           +44.5           +20.6
Setup, shift SS (ps)            +4,485.8        +4,488.4        +4,063.4
Model minimum period, SS (ps)   1,071.49        1,074.49        964.53
Least period at SS from         1,070.69        1,066.72        956.81
sign-off's parasitics (ps)
Clock insertion, SS (ps)        353.4           337.9           346.2
Clock skew, SS (ps)             40.5            37.5            37.6
Placed cells                    57,916          59,112          60,334
Cell area (um2)                 8,212.2         8,407.1         8,502.1
RVT / LVT / SLVT (%)            87.1 / 12.2 /   88.0 / 11.2 /   80.5 / 17.3 /
                                0.7             0.8             2.2
IR drop, VDD / VSS (%)          0.53 / 0.57     0.40 / 0.74     0.34 / 0.61
==============================  ==============  ==============  ==============

Release 1.11 misses its cell-area goal by 7.1 um2 and release 1.12
carries sign-off's mutant miss of 1.9, a start utilization over its
band and one global-route edge over its adjusted capacity
(``signoff/pending``); neither changes a view or a limit that the top
reads. Releases 1.7, 1.8 and 1.9, without the rule, stay at their
commits 8cfb2ae, 8206e5d and 31d0850 with their views.
