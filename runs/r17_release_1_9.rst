.. ----------------------------------------------------------------------
.. r17_release_1_9.rst
.. Sign-off run of release 1.9 with the capture keep-outs
.. ----------------------------------------------------------------------

============================================
Run r17: Release 1.9 Layout and Sign-off
============================================

1 Run
=====

Release 1.9 is the 1 GHz grade of release 1.8 with a clock gate in front
of the update engine (specification section 9.12). Its RTL, synthesis
and engine gate are those that run record r16 describes. The first
layout of 1.9, signed off in run r16, ran one global-route edge over its
adjusted capacity at the mouth of the channel between the capture
macros. Commit c9de9c8 therefore adds soft keep-outs 3 um wide along
both capture macros' facing pin edges, reaching 6 um below them, which
global placement leaves free and legalization may use. Every other
setting is that of d586e6f. The layout is that of trial j on placement
P1 (trial record t13, section 4), and its final DEF has the SHA-256
aaad24a86d0b88a2...

``make signoff VARIANT=1000 SIGNOFF_FLAGS=--record`` ran on that build,
with the views of 23da72b kept in ``views/1000/``, in 53.9 minutes. It
ran the whole ``signoff run`` of ``signoff/dpd_estimator_1000.toml``, the
idle configuration's bench, placement, power, IR, goal and record checks,
the power breakdown and every project check, ``equivalence-open`` and
its fault run included. The make run ended with exit code 0. The rows of
both configurations in ``runs/signoff.csv`` were written by this run,
and the record was committed in eb1cbda, the release candidate of 1.9.

2 Results
=========

Sign-off gave the next line.

::

    SIGNOFF OPEN dpd_estimator_1000 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

The 29 items that passed are those of run r16, slack (36 of 36) and
gatesim (24 of 24) included. The mutants item caught 25 of 30 over all
modules against a bar of 26, as in run r16, and sign-off marked it
open with the figure and cause that ``signoff/pending`` gives for it
(section 7). Run r16 had started before that row was written, so it
read the same miss as a failure. A release run (``--release``) takes
an open item as a failure too, as the release run of 32db1ce did (run
record r16, section 9). The control draw
caught 17 of 20 against 14. The idle configuration passed bench,
placement, power, IR and goals (5 of 5). Every project check passed,
the global-route check included, which found no edge over its adjusted
capacity. ``signoff/pending`` now holds the mutants row alone.

The main figures are listed in the next table against the locked limits
and the goals of 1.9, beside those of release 1.8 (run r15) and of the
first 1.9 layout (run r16). The idle goal of 1.8 was 2.40 mW.

==============================  ====================  ==================  ==================  ==================
Figure                          Limit or goal         1.8 (r15)           1.9 (r16)           1.9 (r17)
==============================  ====================  ==================  ==================  ==================
Setup, func, SS (ps)            at least 0            +40.4               +42.1               +41.9
Setup, func, TT / FF (ps)       at least 0            +145.0 / +197.4     +154.0 / +202.8     +163.0 / +205.4
Setup, shift, SS (ps)           at least 0            +4,537              +4,089.8            +4,107.9
Hold, both modes, FF (ps)       at least +10 (own)    +14.5               +13.8               +13.3
Hold, func, SS (ps)             at least 0            +37.9               +42.8               +35.4
Synthesized cells               \-                    52,593              51,991              51,991
Placed cells                    at most 100,000       59,947              59,279              59,449
Registers                       \-                    7,601               7,603               7,603
Cell area (um2)                 at most 8,600 (goal)  8,495.5             8,414.1             8,434.9
SLVT / LVT / RVT share (%)      SLVT at most 32,      1.8 / 16.3 / 81.9   2.5 / 18.6 / 78.9   2.5 / 18.3 / 79.2
                                RVT at least 30
Signal wire, sign-off (um)      \-                    406,325             401,745             402,660
IR drop, full, VDD / VSS (%)    at most 3             0.35 / 0.75         0.56 / 0.73         0.25 / 0.38
Cell power, full (mW)           at most 14.0 (goal)   13.727              13.827              13.651
Cell power, idle (mW)           at most 1.20 (goal)   2.335               0.942               0.898
Power, full, net (mW)           none (estimate)       16.020              16.119              15.944
Power, idle, net (mW)           none (estimate)       3.108               1.715               1.672
Clock buffers                   \-                    977                 958                 916
Clock skew, SS / TT / FF (ps)   at most 50 (own)      40.0 / 29.5 / 25.0  43.2 / 26.6 / 22.6  46.1 / 32.2 / 24.8
Clock-pin slew, SS / TT (ps)    at most 60 (own)      47.7 / 33.7         48.9 / 32.6         47.1 / 32.9
Insertion, SS (ps)              at most 400 (own)     334.2               341.5               357.8
SRAM offset, SS (ps)            at most 50 (own)      21.3                12.9                16.7
Port register skew (ps)         at most 50            14.4                22.0                26.2
M7 coupling, setup / hold (ps)  met (own)             +40.9 / +17.4       +43.3 / +14.5       +42.7 / +15.1
Global route, edges over (own)  none                  0                   1, by 1 track       0
Update cycles x lanes           at most 1,024         896                 896                 896
Pass of 8 chains (cycles)       at most 1,048,896     917,537             917,537             917,537
Coverage, lines / branches (%)  at least 90           99.2 / 98.5         99.23 / 98.55       99.23 / 98.55
Mutants, all / control          26 of 30, 14 of 20    26, 19              25, 17              25, 17
==============================  ====================  ==================  ==================  ==================

Power is sign-off's at TT on the extracted layout, and the cell and net
power are derived from its totals as in run record r16. The SRAM figures
rest on typical-only views, so the net power is an estimate. The totals
with the allowance are 24.944 mW at full activity and 10.672 mW idle.
The clock network of the full-activity run draws 2.815 mW and leakage
0.804 mW. Sign-off's own clock skew figure is 48.7 ps. By the locked
bench alone the coverage is 99.2% of lines and 98.3% of branches.

Against run r16 the standard cells draw 0.044 mW less idle and
0.176 mW less at full activity, with 42 fewer clock buffers. The idle
goal holds with 0.302 mW of margin and the full-activity goal with
0.349 mW. The cell area rose by 20.8 um2 with 170 more placed cells.
Setup at SS is 0.2 ps lower, and hold at FF 0.5 ps lower, still 3.3 ps
above the floor of +10 ps. Hold at TT is +20.8 ps. The worst hold at FF runs from
``u_sequencer.p_wdata[71]`` into the second P macro's write data, a path
through an SRAM view and so an estimate. The worst output path at SS is
``m_axis_tvalid`` at +88.9 ps from ``reset_stage[2]``, and the worst
shift path runs from ``scan_en`` to the test enable of lane 1's gate.

The second placement of trial j (P2, density 0.60) drew 0.876 mW idle
in sign-off's idle run against this layout's 0.898 mW, so the two
placements lie within 2.5% of each other, inside the plan's 10%. Trial g's placements had been 10.7% apart (trial record
t13, section 3).

2.1 Port paths
--------------

The worst setup path of each port edge was read on this layout at SS
with ``make VARIANT=1000 trial-report TRIAL_STAGE=6_final
TRIAL_SLACK=40``, which times the final database with the layout
constraints on the flow's own extraction. ``scripts/trial_paths.tcl``
was then run again with the target's inputs and ``TRIAL_SPEF`` set to
sign-off's SS parasitics of the release run (section 8, Release run).
The report gave the following lines.

::

    # worst slack 35.0 ps, TNS 0.0 ps
    # 7603 register clock pins from 337.3 to 383.2 ps, mean 357.7, skew 45.9
    - west_in     +84.2 ps, s_axis_tvalid -> u_ingest.u_beat_gate.u_icg/ENA, arrives at 999.4 ps
    - west_out    +48.7 ps, reset_stage[2]$_DFF_P_/QN -> s_axis_tready, arrives at 719.0 ps
    - east_in     +82.9 ps, m_axis_tready -> u_readout.busy$_SDFFE_PP0P_/D, arrives at 1140.6 ps
    - east_out    +42.1 ps, reset_stage[2]$_DFF_P_/QN -> m_axis_tvalid, arrives at 600.6 ps
    - south_in   +134.4 ps, rst_n -> reset_stage[0]$_DFF_P_/D, arrives at 1115.9 ps
    - scan_in     +45.9 ps, scan_en -> g_lane[1].u_lane.acc_re[14]$_DFFE_PP_/SE, arrives at 1145.6 ps
    - scan_out   +151.9 ps, u_reciprocal.k_held[38]$_DFFE_PP_/QN -> scan_out[7], arrives at 627.1 ps

These figures replace those of trial record t13, section 5, which were
read on run r16's layout. The next table gives each edge's worst slack
on run r16's layout, on this layout with either extraction, and
sign-off's own slack at the same endpoint in its functional run at SS.
Both extractions give each edge the same path.

========  ===========  ===========  ===============  ===============
Edge      r16, flow    r17, flow    r17, sign-off    Sign-off, func,
          SPEF (ps)    SPEF (ps)    SPEF (ps)        SS (ps)
========  ===========  ===========  ===============  ===============
west_in   +87.1        +84.2        +90.8            +92.1
west_out  +47.2        +48.7        +48.8            +99.9
east_in   +65.2        +82.9        +80.9            +82.2
east_out  +47.2        +42.1        +37.8            +88.9
south_in  +138.0       +134.4       +139.3           +140.7
scan_in   +87.4        +45.9        +62.6            not timed
scan_out  +141.8       +151.9       +156.6           +196.7
========  ===========  ===========  ===============  ===============

On sign-off's parasitics the input edges come within 1.4 ps of
sign-off's own slack. The output edges come 40.1 to 51.1 ps below it.
The report counts an output's required time from the early clock arrival
at the reference register of the port budgets (``u_basis.ring_row[0]``,
303.4 ps at SS, against a late arrival of 355.9 ps). The cause of the
difference in the timers was not traced further, and the output figures
of record are sign-off's. The worst endpoint of the report is
``g_lane[1].u_lane.k1_upper[31]`` at +35.0 ps (+37.8 ps on sign-off's
parasitics), where sign-off's worst setup slack is +41.9 ps.

The layout constraints time ``scan_en`` at the functional period with no
outside setup delay. Sign-off holds it at 0 in functional mode and times
it at 10 ns in shift mode, where its worst path, to the test enable of
lane 1's gate, has +4,107.9 ps. Its worst scan input path in functional
mode is ``scan_in[1]`` at +188.2 ps. Against run r16's layout
``east_in`` gained 17.7 ps, while ``east_out`` lost 5.1 ps and
``scan_in`` 41.5 ps, whose worst path now ends at a flip-flop's scan
enable rather than a gate's. The cause of that loss was not traced.

3 Floorplan and layout
======================

The floorplan is that of 1.8 with the keep-outs of section 1, which the
flow's log reports on the east pin edge of ``u_cap0.u_ram`` and the west
pin edge of ``u_cap1.u_ram``. The LEF equals 1.8's byte for byte, and
sign-off's frozen check passed 4 of 4 items. Placed utilization is
71.2%. The engine gate ``u_engine_gate.u_icg`` (ICGx5_ASAP7_75t_SL)
stands at x = 99.036 um, y = 54.000 um. The flow puts the reset copy and
the enable register in the rows above it, and legalization left
``engine_reset`` five rows (1.35 um) above the gate and
``u_sequencer.engine_enable`` four rows (1.08 um) below it and 3.3 um to
the west, centre to centre.

The router's DRC on the routed layout had no violation, and sign-off's
routing, DRC and LVS passed. The floorplan check passed 13 of 13 items
on the final layout, with REVISION 0x0109 from the ties, 16 ties and 16
spare ties within its 1.5 um of their readers, and 54 spare groups with
every register within 16.5 um of a group.

4 Clock tree
============

4.1 Clock check
---------------

The project's clock check measured every register and SRAM clock pin of
the final layout at 1.000 ns. Both modes agree, and the next table gives
its figures by corner, with those of run r16 at SS for comparison.

============  ==============  =========  ===================  ================
Corner        Insertion (ps)  Skew (ps)  Clock-pin slew (ps)  SRAM offset (ps)
============  ==============  =========  ===================  ================
SS            357.8           46.1       47.1                 16.7
TT            249.6           32.2       32.9                 15.5
FF            190.1           24.8       25.5                 13.9
SS, r16       341.5           43.2       48.9                 12.9
============  ==============  =========  ===================  ================

The check passed at every corner in both modes against 400 ps of mean
insertion, 50 ps of skew and SRAM offset and 60 ps of clock-pin slew at
SS and TT, and its two faults failed as required. The registers arrive
at SS from 337.3 to 383.3 ps. Against run r16 the mean insertion at SS
is 16.3 ps longer and the skew 2.9 ps larger, 3.9 ps under the limit.
The tree holds 916 buffers, 177 on the free side and 739 on the
engine's. The engine gate and the SRAM gates hang on the tree as in run
record r16, section 4.1.

4.2 Engine gate paths
---------------------

The engine gate and the paths into its enable were timed with
``make VARIANT=1000 engine-gate-paths GATE_RUN=<run>``, where ``<run>``
is sign-off's folder of the release run of eb1cbda (section 8, Release
run), whose layout is this run's. ``scripts/engine_gate_paths.tcl``
reads the final database, the functional constraints and sign-off's
extracted parasitics of the corner, one corner per timing session. Sign-off writes one
extraction for all three corners (its three SPEF files are equal byte
for byte), so the corners differ in their libraries alone. The gate's
clock arrival is given in the next table, beside the register clock
pins of the same session.

======  ==============  ==============  ===============  ===============
Corner  CLK rise (ps)   GCLK rise (ps)  Registers, max   Registers, min
        max / min       max / min       rise (ps)        rise (ps)
======  ==============  ==============  ===============  ===============
SS      28.6 / 24.1     77.1 / 66.1     335.9 to 383.7   284.2 to 333.5
TT      19.8 / 16.7     52.9 / 45.6     235.3 to 269.2   200.0 to 234.6
FF      15.8 / 13.3     40.5 / 34.9     178.3 to 204.9   152.5 to 178.3
======  ==============  ==============  ===============  ===============

The gate's clock pin is on the clock port's net, ahead of the first
trunk buffer. Its clock therefore rises 307.3 ps before the earliest
register clock pin at SS, 215.5 ps at TT and 162.5 ps at FF.

The worst path of each check from each of the two registers into the
gate's ``ENA`` pin is given in the next table, beside the wire share of
about 285 ps that specification section 9.12 leaves at SS.

==============================  =====  ==========  ==========  ==========
Path to ``ENA``                 Check  SS (ps)     TT (ps)     FF (ps)
==============================  =====  ==========  ==========  ==========
``u_sequencer.engine_enable``   setup  +288.5      +501.6      +621.9
``u_sequencer.engine_enable``   hold   +535.4      +366.8      +267.9
``engine_reset``                setup  +289.3      +502.4      +621.2
``engine_reset``                hold   +531.3      +366.4      +269.8
==============================  =====  ==========  ==========  ==========

The worst setup path at SS leaves the enable register, which is clocked
at 383.2 ps, and its slack fell by 125.0 ps from run r16's +413.5 ps.
It stays above the wire share that the specification leaves. The
report's lines of that path are the following.

::

                    30.2    0.6  383.2 ^ u_sequencer.engine_enable$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         1    1.0   34.6   88.6  471.8 v u_sequencer.engine_enable$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1    7.5   81.1   71.8  645.3 ^ _058887_/Y (NAND2x2_ASAP7_75t_R)
                    82.1    5.0  650.3 ^ u_engine_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)
                    58.2    8.0 1024.1 ^ u_engine_gate.u_icg/CLK (ICGx5_ASAP7_75t_SL)
                          -47.2  938.8   library setup time
                                 288.5   slack (MET)

The figures at SS and FF repeat those of the first timing run of these
paths, except for the setup row at FF. That run gave +621.3 ps there
under the enable register, but the worst setup path at FF comes from
``engine_reset`` (+621.2 ps here). The same script run in OpenROAD on
sign-off's own database and libraries gave +621.3 ps for ``engine_reset``
and +621.9 ps for the enable, and every other figure within 0.2 ps of
the table. The target reads the PDK's libraries, while sign-off reads
copies of the SEQ libraries without the ``when`` condition on the clock
gates' falling arc. Run with sign-off's library lists, the script gave
the same figures at all three corners. ``scan_en`` to the gate's test
enable is not timed in functional mode, and sign-off's slack item passed
in shift mode.

The target stops with a non-zero exit code when it finds no gate, no
single register of either name or no path of a check. It was run once
with ``GATE_CELL=u_engine_gate.u_gate``, and make stopped with an exit
code of 2 after the following line.

::

    Error: engine_gate_paths: no gate u_engine_gate.u_gate in 6_final.odb

4.3 Idle power by branch
------------------------

``scripts/clock_split.py`` split the standard cells of the final layout
by branch from the instance tables of this run's two power runs, and its
split sums to sign-off's standard-cell power in both. The next table
gives it beside the split of run r16.

=====================================  =====  ======  ======  =====  ======  ======
Item                                   r16    r16     r16     r17    r17     r17
                                       cells  idle    full    cells  idle    full
                                              (mW)    (mW)           (mW)    (mW)
=====================================  =====  ======  ======  =====  ======  ======
Trunk buffers                          79     0.529   0.529   67     0.481   0.481
Clock gates                            246    0.038   0.157   246    0.038   0.160
Buffers behind gates                   879    0.038   2.266   849    0.041   2.175
Registers (whole power)                7,603  0.291   4.771   7,603  0.291   4.761
Other standard cells                   \-     0.046   6.103   \-     0.048   6.074
Standard cells                                0.942   13.827         0.898   13.651
=====================================  =====  ======  ======  =====  ======  ======

The trunk now holds 67 buffers against 79 in run r16 and 200 in 1.8.
Its 22 BUFx12f draw 0.230 mW against 0.293 mW from 29. Of the trunk
buffers, 60 feed free sinks alone and 7 feed both sides (0.060 mW). No
engine register and no buffer behind the engine gate draws power idle.
What runs between passes is the free trunk, the clock pins of 162 free
registers and one engine register on the trunk (0.197 mW), the free
gates' domains that the idle run opens, and the engine gate's own clock
pin.

5 Project checks
================

Every project check of the run passed. Their results on the grade are
given in the next table.

=================================  ==================================================
Check                              Result
=================================  ==================================================
Floorplan, final layout            13 of 13 items, REVISION 0x0109 from the ties,
                                   and 4 of 4 REVISION faults caught
Scan shift                         16 chains of 475 to 476 flops (7,603 flops),
                                   chains 0 to 2 of 476 not inverting, 3 to 15
                                   of 475 inverting
Four-state reset                   5 control outputs defined after reset, on the
                                   synthesized and the final netlist
Clock check, and its faults        as in section 4.1, and 2 of 2 faults as required
M7 coupling                        met in both modes at both corners with
                                   aggressors on the 1,123 kept tracks
Global route                       no edge over its adjusted capacity
Global-route check faults          9 of 9 cases as required
Streamed pass                      917,537 cycles against 1,048,896
Reset from random starts           24 of 24
Ports against 1.2                  equal at 3,047,125 edges (12 runs) and at
                                   1,858,195 edges (full_pass and idle)
Engine and ingest unit benches     4 of 4, each failing on corrupted vectors, and
                                   seeds 1 to 3, failing with a beat kept through
                                   reset
Model tests, cases regenerated     114 passed, every case byte for byte
REVISION checks                    ``revision_1000`` passes on the RTL and on the
                                   final netlist, and fails on 1.8's RTL and on
                                   release 1.5's on 10 response mismatches alone,
                                   while ``revision_wide`` fails on the grade
held_half                          passes on the RTL and on the final netlist
                                   (92.4 s), and fails on the derivative with the
                                   deliberate fault
Spare cells near the response      31 registers, 104 free cells within 20 um in
and status registers               11 groups
Top-level reset beats              15 resets with no error on the grade, and the
                                   fault run fails
Load-enable gates                  227 (at least 227), and 71 with the rule of 1.8,
                                   which fails as required
Engine lockstep                    11 of 11 runs with a pass, 3,045,757 edges, and
                                   the fault run stops as required
Equivalence with release 1.8       ``equivalence-open`` passes, and its fault run
                                   finds the difference at
                                   ``u_sequencer.p_rdata_q``
=================================  ==================================================

6 Three-chain workload
======================

The bench's ``workload`` run (690,817 ns) was run for power on this
run's layout with ``signoff run
signoff/dpd_estimator_1000_workload.toml``, as in run record r16,
section 6. That configuration is judged by no goal. The next table gives
its figures beside those of 1.8 and of run r16.

====================================  ==========  ==========  ==========
Figure                                1.8         1.9 (r16)   1.9 (r17)
====================================  ==========  ==========  ==========
Total with the allowance (mW)         25.017      25.107      24.935
Standard cells (mW)                   13.724      13.814      13.639
Net of the allowance (mW), estimate   16.017      16.107      15.935
Energy of the run (nJ)                17,281.9    17,344.2    17,225.3
====================================  ==========  ==========  ==========

The engine gate is closed in 2,392 of the run's 690,812 edges, so it
saves nothing on this workload. The standard cells of this layout draw
0.085 mW less than 1.8's, as they do at full activity, while those of
run r16 drew 0.090 mW more.

7 Mutants
=========

Sign-off's draw on the grade caught 25 of 30 mutants over all modules
against a bar of 26, with survivors 5, 11, 13, 18 and 26, and the
control draw 17 of 20 with survivors 91, 97 and 102. The draws and
survivors are those of run r16, whose section 7.1 gives each survivor
and the three means tried for the miss. The miss stands open in
``signoff/pending``. The design was not changed to remove a mutant.

8 Not run or not checked
========================

- Sign-off is open on mutants (25 of 30), and a release run counts an
  open item as a failure, so release 1.9 is not signed off.
- The trial report at ``6_final`` puts the output edges 40.1 to 51.1 ps
  below sign-off's on the same parasitics (section 2.1), and the cause
  in the timers was not traced. Its ``scan_in`` edge is timed by the
  layout constraints alone, in no mode of sign-off.
- The SS timing model of the views of 23da72b gives ``clk`` a minimum
  period of 1,003.7 ps, above the 1.000 ns period, while sign-off's
  setup slack at SS is +41.9 ps. Trial record t14 traces it to the model
  generator, and the views rebuilt at 53ad2a9 give 965.0 ps.
- The engine gate's clock arrival and enable paths were timed by
  ``engine-gate-paths`` outside sign-off, on the one extraction that
  sign-off gives all three corners (section 4.2). The target is not one
  of the project checks of ``make signoff``, and it fails on a missing
  gate, register or path, not on a slack.
- The clock skew at SS is 46.1 ps, 3.9 ps under the clock check's
  limit, and the tree follows the placement (trial record t13).
- The three-chain workload power was judged by no goal, and 1.8's figure
  comes from its layout rebuilt at 8206e5d.
- The IR drops' worst points were read from sign-off's voltage maps
  only. The VSS worst point, 2.69 mV, is the engine branch's leaf buffer
  ``clkbuf_leaf_29__008954_`` (BUFx12f) at x = 172.6 um, y = 109.1 um,
  in the 16.2 um channel between the P macros. The VDD worst point,
  1.74 mV, is the engine branch's leaf buffer ``clkbuf_leaf_26__008954_``
  (BUFx12f) at x = 150.4 um, y = 45.1 um, below the first P macro. No
  layout change was tried for either.
- Sign-off's RTL comparison of the layout rests 1,082 of 24,294 compare
  points on 20,000 random cycles, and its DRC ran on 66 of the die's 330
  windows.
- Full-activity power was measured on ``full_pass`` alone, in which the
  engine waits in 0.09% of the cycles, so the gate's saving shows only
  in the idle run.

Release run
-----------

``make signoff VARIANT=1000 SIGNOFF_FLAGS=--release`` ran from a clean
clone of eb1cbda, with the build folder empty, in 53.7 minutes, beside
CI. Sign-off gave the next lines, the release bars taking the open
mutants item as a failure.

::

    SIGNOFF FAIL dpd_estimator_1000 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults
    SIGNOFF PARTIAL dpd_estimator_1000-idle (not signed off): 6 passed
    signoff: failed: signoff-run

The record was compared (20 of 20 figures, and 11 of 11 for the idle
configuration). Every project check passed. The final DEF equals run
r17's byte for byte (SHA-256 aaad24a8...). CI (``.ci/run`` with an
empty HOME) passed 58 of 58 steps at eb1cbda in 24.1 minutes beside it.
