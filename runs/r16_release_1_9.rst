.. ----------------------------------------------------------------------
.. r16_release_1_9.rst
.. Sign-off run of the first 1.9 layout
.. ----------------------------------------------------------------------

============================================
Run r16: Sign-off of the First 1.9 Layout
============================================

1 Run
=====

Release 1.9 is the 1 GHz grade of release 1.8 with a clock gate in front
of the update engine (specification section 9.12). Its function, ports,
outline, pins, macros and LEF are those of 1.8, and REVISION reads
0x0109. The layout is that of trial g on placement P1 (trial record
t13). It holds the grade's RTL of 73cbfa7 with ``DPD_ENGINE_GATE``
defined, synthesized under the gate rule of 8b41d69 and laid out with
the settings of d586e6f, which put the engine gate in its SLVT flavour
at the centre of the 6,670 registers behind it.
``make VARIANT=1000`` built it with the flow pinned at 4 threads, and its
final DEF equals that of trial g byte for byte (SHA-256 c5bf407f...). The
goals of 1.9 were committed in 95fe34a before any layout of 1.9. The
assertion of 903102f, which came later, adds only an RTL assertion and
leaves the synthesized netlist unchanged.

``make signoff VARIANT=1000 SIGNOFF_FLAGS=--record`` then ran on that
build, with the views of 9bd8a0b kept in ``views/1000/``, in 56.5
minutes. It ran ``signoff run signoff/dpd_estimator_1000.toml --record``,
the idle configuration's bench, placement, power, IR, goal and record
checks with ``--record``, the power breakdown and every project check of
that commit. The rows of both configurations in ``runs/signoff.csv``
were written by this run. ``equivalence-open`` and its fault run were
not yet project checks of that commit (section 8).

2 Results
=========

Sign-off gave the next line.

::

    SIGNOFF FAIL dpd_estimator_1000 (not signed off): 29 passed; failed: mutants; not applicable: antenna, levels, faults, record

The 29 items that passed are rebuilt, lock, placement, size, grid,
structure, design, coverage, bench, macros, crossings, frozen, equiv,
parasitics, electrical, slack (36 of 36, with the clock gating checks at
every corner in both modes), corners, lvs, routing, exceptions,
constrained, clocks, sdc, rtl, drc, gatesim (24 of 24), power, ir and
goals (4 of 4). The mutants item failed with 25 of 30 caught over all
modules against a bar of 26 (85%), while the control draw passed with 17
of 20 against 14 (section 7.1). The kit has no antenna rules, no macro
is a hardened block, the run lists no fault, and the record is not
compared on the run that writes it. The idle configuration passed bench,
placement, power, IR and goals (5 of 5). Every project check passed but
the global-route check, which found one edge over its adjusted capacity
by one track (section 7.2).

The main figures are listed in the next table against the locked limits
and the goals of 1.9, beside those of release 1.8 (run r15). The limits
and goals of both releases are the same but the idle goal, which was
2.40 mW for 1.8.

==================================  =====================  =================  =================
Figure                              Limit or goal          1.8 (r15)          1.9 (r16)
==================================  =====================  =================  =================
Setup, func, SS (ps)                at least 0             +40.4              +42.1
Setup, func, TT / FF (ps)           at least 0             +145.0 / +197.4    +154.0 / +202.8
Setup, shift, SS (ps)               at least 0             +4,537             +4,089.8
Hold, both modes, FF (ps)           at least +10 (own)     +14.5              +13.8
Hold, func, SS (ps)                 at least 0             +37.9              +42.8
Synthesized cells                   \-                     52,593             51,991
Placed cells                        at most 100,000        59,947             59,279
Registers                           \-                     7,601              7,603
Cell area (um2)                     at most 8,600 (goal)   8,495.5            8,414.1
SLVT / LVT / RVT share              SLVT at most 32%,      1.8% / 16.3% /     2.5% / 18.6% /
                                    RVT at least 30%       81.9%              78.9%
Signal wire, sign-off (um)          \-                     406,325            401,745
IR drop, full activity, VDD / VSS   at most 3%             0.35% / 0.75%      0.56% / 0.73%
Cell power, full (mW)               at most 14.0 (goal)    13.727             13.827
Cell power, idle (mW)               at most 1.20 (goal)    2.335              0.942
Power, full, net (mW)               none (estimate)        16.020             16.119
Power, idle, net (mW)               none (estimate)        3.108              1.715
Clock buffers                       \-                     977                958
Clock skew, SS / TT / FF (ps)       at most 50 (own)       40.0 / 29.5 /      43.2 / 26.6 /
                                                           25.0               22.6
Clock-pin slew, SS / TT (ps)        at most 60 (own)       47.7 / 33.7        48.9 / 32.6
Insertion, SS (ps)                  at most 400 (own)      334.2              341.5
SRAM offset, SS (ps)                at most 50 (own)       21.3               12.9
Port register skew (ps)             at most 50             14.4               22.0
M7 coupling, setup / hold (ps)      met (own)              +40.9 / +17.4      +43.3 / +14.5
Global route, edges over (own)      none                   0                  1, by 1 track
Update cycles x lanes               at most 1,024          896                896
Pass of 8 chains (cycles)           at most 1,048,896      917,537            917,537
Coverage, lines / branches          at least 90%           99.2% / 98.5%      99.23% / 98.55%
Mutants, all / control              26 of 30, 14 of 20     26, 19             25, 17
==================================  =====================  =================  =================

Power is sign-off's at TT on the extracted layout. Cell power is its
total less the SRAM macros and the 1.5 mW a macro that it adds to them
for IR analysis, and net power the total less that allowance (9.0 mW for
six SRAMs). The SRAM figures rest on typical-only views, so the net power
is an estimate. The full-activity window is cycles 1,040 to 1,837,680 of
``full_pass`` and the idle window cycles 120 to 20,080 of ``idle``. The
totals with the allowance are 25.119 mW at full activity and 10.715 mW
idle, and the clock network of the full-activity run draws 2.953 mW.
Coverage counts the ``revision_1000`` and ``held_half`` cases as extra
benches. By the locked bench alone it is 99.2% of lines and 98.3% of
branches.

Idle, the standard cells draw 1.393 mW less than 1.8's, and the idle
goal holds with 0.258 mW of margin. At full activity they draw 0.100 mW
more, since the engine runs in all but 0.09% of that window and the
gate saves nothing there.
The cell area fell by 81 um2 with 668 fewer placed cells. The setup
slack in shift mode fell by 447 ps, and its worst path runs from
``scan_en`` to the test enable of lane 0's gate. The worst output path at SS is ``m_axis_tvalid`` at
+100.4 ps from ``reset_stage[2]`` through the block-wide reset net. The
worst hold at FF is +13.8 ps, from ``u_sequencer.p_wdata[77]`` into
the first P macro's write data, a path through an SRAM view and so an
estimate.

3 Floorplan and layout
======================

The floorplan is that of 1.8. The LEF equals 1.8's byte for byte, and
sign-off's frozen check against the 1.5 pins passed 4 of 4 items. The
engine gate ``u_engine_gate.u_icg`` (ICGx5_ASAP7_75t_SL) stands at
x = 98.172 um, y = 55.890 um. The reset copy ``engine_reset`` stands
0.81 um (three rows) above it and the enable register
``u_sequencer.engine_enable`` 1.35 um (five rows) above it. The router's
DRC on the routed layout had no violation, and sign-off's routing, DRC
and LVS passed. The floorplan check passed 13 of 13 items on the final
layout, with REVISION 0x0109 from the ties, 16 ties and 16 spare ties
within 1.3 um of their readers, and 54 spare groups with every register
within 16.8 um of a group.

4 Clock tree
============

4.1 Clock check
---------------

The project's clock check measured every register and SRAM clock pin of
the final layout at 1.000 ns. Both modes agree, and the next table gives
its figures by corner, with 1.8's at SS for comparison.

============  ==============  =========  ===================  ================
Corner        Insertion (ps)  Skew (ps)  Clock-pin slew (ps)  SRAM offset (ps)
============  ==============  =========  ===================  ================
SS            341.5           43.2       48.9                 12.9
TT            238.8           26.6       32.6                 7.3
FF            181.7           22.6       25.3                 5.6
SS, 1.8 r15   334.2           40.0       47.7                 21.3
============  ==============  =========  ===================  ================

The check passed at every corner in both modes against 400 ps of mean
insertion, 50 ps of skew and SRAM offset and 60 ps of clock-pin slew at
SS and TT, and its two faults failed as required. The tree holds 958
buffers. The engine gate sits on the clock port's net, and the
engine's branch below it feeds 555 gates and registers. The P and regressor gates hang on
leaves of the engine's branch, and the capture and coefficient gates on
leaves of the free branch, each driving its macro's clock pin with no
buffer between.

4.2 Engine gate paths
---------------------

The paths into the engine gate's enable were timed on sign-off's layout
and SPEF in functional mode, in a timing session of their own. The next
table gives them beside the wire share of about 285 ps that
specification section 9.12 leaves at SS.

==========================================  ======  ===============  ==============
Path                                        Corner  Setup (ps)       Hold (ps)
==========================================  ======  ===============  ==============
``u_sequencer.engine_enable`` to ``ENA``    SS      +413.5           +426.1
``u_sequencer.engine_enable`` to ``ENA``    FF      +677.0           +219.4
``engine_reset`` to ``ENA``                 SS      +420.4           \-
==========================================  ======  ===============  ==============

At SS the enable register is clocked at 321.3 ps and the gate at
22.1 ps, so the path loses 299.2 ps of the period to the tree against
the 450 ps that the specification allows. ``scan_en`` to the gate's
test enable is not timed in functional mode, where case analysis holds
it at 0. In shift mode it is timed at 10 ns, and sign-off's slack item
passed there.

4.3 Idle power by branch
------------------------

``scripts/clock_split.py`` split the standard cells of the final layout
by branch from the instance tables of this run's two power runs, and its
split sums to sign-off's standard-cell power in both. The next table
gives it beside the split of 1.8's layout (trial record t12).

===========================  =====  =========  =========  =====  =========  =========
Item                         1.8    1.8 idle   1.8 full   1.9    1.9 idle   1.9 full
                             cells  (mW)       (mW)       cells  (mW)       (mW)
===========================  =====  =========  =========  =====  =========  =========
Trunk buffers                200    1.396      1.396      79     0.529      0.529
Clock gates                  245    0.095      0.141      246    0.038      0.157
Buffers behind gates         777    0.042      1.339      879    0.038      2.266
Registers (whole power)      7,601  0.761      4.753      7,603  0.291      4.771
Other standard cells         \-     0.040      6.098      \-     0.046      6.103
Standard cells                      2.335      13.727            0.942      13.827
===========================  =====  =========  =========  =====  =========  =========

The trunk, the buffers between the port and the first gate or register,
now holds 79 buffers against 200. Its 29 BUFx12f draw 0.293 mW against
0.944 mW from 83 in 1.8. Of the trunk buffers, 73 feed free sinks alone
and 6 feed both sides (0.072 mW). The 6,670 engine registers behind the
gate draw nothing idle, and the engine's branch stops with them. What runs between passes is the free trunk, the
clock pins of 162 free registers and one engine register on the trunk
(0.197 mW), the free gates' domains that the idle run opens, and the
engine gate's own clock pin.

5 Project checks
================

Every project check of the run passed but the global-route check. Their
results on the grade are given in the next table.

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
Global route                       FAIL, 1 edge over by 1 track (section 7.2)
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
                                   (86.7 s), and fails on the derivative with the
                                   deliberate fault
Spare cells near the response      31 registers, 117 free cells within 20 um in
and status registers               13 groups
Top-level reset beats              15 resets with no error on the grade, and the
                                   fault run fails
Load-enable gates                  227 (at least 227), and 71 with the rule of 1.8,
                                   which fails as required
Engine lockstep                    11 of 11 runs with a pass, 3,045,757 edges, and
                                   the late enable stops at edge 1,043 on
                                   ``u_sequencer.p_ce``
=================================  ==================================================

6 Three-chain workload
======================

The bench's ``workload`` run (chains 1 to 3 over two passes, with the
waits between capture sets, 690,817 ns) was run for power on both
releases with ``signoff run signoff/dpd_estimator_1000_workload.toml``,
on this run's layout and on 1.8's layout built at 8206e5d. That
configuration is judged by no goal. The next table gives its figures.

====================================  ==========  ==========
Figure                                1.8         1.9
====================================  ==========  ==========
Total with the allowance (mW)         25.017      25.107
Standard cells (mW)                   13.724      13.814
Net of the allowance (mW), estimate   16.017      16.107
====================================  ==========  ==========

The engine gate is closed in 2,392 of the run's 690,812 edges (engine
lockstep), so it saves nothing on this workload, and the standard cells
of 1.9 draw 0.090 mW more than 1.8's, as they do at full activity.

7 Misses
========

7.1 Mutants
-----------

Sign-off's draw on the grade caught 25 of 30 mutants over all modules,
against a bar of 26. The survivors are given in the next lines from the
sign-off report.

::

    survivor 5 (all): rtl/dpd_estimator.sv:64: engine_reset stuck at 0
    survivor 11 (all): rtl/clock_gate.sv:15: g_lane[0].u_lane.u_gate.scan_en stuck at 1 at pin SE of g_lane[0].u_lane.u_gate.u_icg
    survivor 13 (all): rtl/sram_clock_gate.sv:18: g_lane[0].u_lane.u_gate.clk inverted at pin CLK of u_p.u_p1.u_gate.u_icg
    survivor 18 (all): rtl/dpd_sequencer.sv:562: u_sequencer.row_token inverted in 'if (row_token) begin', in the logic of u_sequencer.load_valid
    survivor 26 (all): rtl/dpd_sequencer.sv:577: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_sequencer.op_diag (Yosys's $mux, pin B, bit 0 of 2)

Mutants 13, 18 and 26 survived the draws of 1.7 and 1.8 (run record
r14, section 5). Mutants 5 and 11 are new, and no port shows either.
With mutant 5 the reset no longer holds the engine gate open, so the
engine's synchronous resets do not act during a reset. Every reset is followed by init,
however, and every pass re-initialises the engine, so no engine value
from before the reset reaches a port. With mutant 11 lane 0's gate is
always open. Every lane register that holds has its own load enable, so
only the power changes. The control draw caught 17 of 20, above its bar
of 14, with survivors 91, 97 and 102, each a survivor of an earlier draw
(verification plan, section 2).

Three means were tried for the miss. The assertion
``a_engine_open_in_reset`` (903102f) states the specification's rule that
the reset term holds the gate open while the block is in reset. Every
locked run fails with mutant 5 applied and passes without it, but the
mutant runs build the RTL without its assertions, so the draw does not
count it. The reset run from 24 random starts, without the assertions,
passes with mutant 5. Sign-off's equivalence proofs of mutants 5 and 11
ended undecided, also at patience 8, so neither was proved equivalent.
The miss stands in ``signoff/pending`` with these figures. The design was
not changed to remove a mutant.

7.2 Global route
----------------

The global-route check read the stage's last route, after the power
recovery, and reported the next lines.

::

    full route      congestion.rpt: 2 edges, 2 tracks (log table: M3 2, total 2)
    final route     congestion_post_recover_power.rpt: 1 edges over their adjusted capacity, 1 tracks
    worst           +1 (capacity 17, usage 18) at (38.19, 53.58) - (38.76, 54.15) um, layer -
    FAIL: 1 edges over their adjusted capacity by 1 tracks

The edge is vertical, at the mouth of the 21.6 um channel between the
capture macros, among signal nets of the logic there. The routed layouts
of trial t13 read 0 (f, P1), 1 (f, P2), 1 (g, P1) and 2 (g, P2) such
edges at the same channel, so the count follows the placement and the
tree. Detailed routing ended with no violation, and sign-off's routing
and DRC passed. No layout change was tried for it in release 1.9, and
the miss stands in ``signoff/pending``.

8 Not run or not checked
========================

- Sign-off failed on mutants (25 of 30), and the global-route check on
  one edge, so release 1.9 is not signed off. Both misses stand in
  ``signoff/pending``, with the idle spread of 10.7% between placements
  P1 and P2 (trial record t13), which exceeds the plan's 10%.
- ``equivalence-open`` and ``equivalence-open-fault`` were not part of
  this run, since they became project checks in 5a12f7b, after it
  started. ``equivalence-open`` passed at that commit in 141 s in two
  paired steps. Its link from the patched RTL to that RTL's netlist is
  the self-check of synthesis, not an equivalence proof.
- The engine gate's enable paths were timed in a session of their own,
  outside sign-off. Sign-off's slack item covers the gate's clock gating
  checks but gives no figure for them.
- The three-chain workload power was judged by no goal, and 1.8's figure
  comes from its layout rebuilt at 8206e5d, whose DEF the workload run
  did not record.
- The IR drops' worst points were read from sign-off's voltage maps
  only. The VSS worst point is the engine branch's leaf buffer
  ``clkbuf_leaf_8__008954_`` (BUFx12f) at x = 166.8 um, y = 78.8 um, at
  the west end of a row in the 16.2 um channel between the P macros, at
  5.1 mV, in the place of 1.8's worst point. The VDD worst point, 3.9 mV,
  is the trunk buffer ``clkbuf_leaf_3_clk`` (BUFx12f) at x = 126.1 um,
  y = 27.3 um. No layout change was tried for either.
- Sign-off's RTL comparison of the layout rests 1,082 of 24,294 compare
  points on 20,000 random cycles, and its DRC ran on 66 of the die's 330
  windows.
- Full-activity power was measured on ``full_pass`` alone, in which the
  engine waits in 0.09% of the cycles, so the gate's saving shows only
  in the idle run.

9 Outcome
=========

This layout was not released. The global-route miss of section 7.2 was
one of the project's own checks, so ``make signoff`` on it could not
pass. Commit c9de9c8 then added soft keep-outs along the capture
macros' facing pin edges (trial record t13, section 4). Run r17 found
no edge over on the new layout, and release 1.9 took that layout (run
record r17).

``make signoff VARIANT=1000 SIGNOFF_FLAGS=--release`` from a clean clone
of 32db1ce, this run's record commit, gave the next lines in 63.5
minutes. The idle configuration passed its six checks, its record
included, and of the project's checks only the global-route check
failed.

::

    SIGNOFF FAIL dpd_estimator_1000 (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults
    signoff: failed: signoff-run grt-overflow
