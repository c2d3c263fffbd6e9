.. ----------------------------------------------------------------------
.. design_review.rst
.. Design review findings and their coverage
.. ----------------------------------------------------------------------

=========================================
DPD Coefficient Estimator: Design Review
=========================================

1 Result
========

The plan was reviewed against the requirements before design work, by
readers who had no part in it, and again later by a second reading of the
plan. Each finding below has its failing case, its severity, the fix now in
the specification or the reason for none, and the test or run that covers
it. Rows R1 to R11 come from the first review and rows B1 to B5 from the
second. Rows E1 to E4 come from the review of the release 1.1 plan, the
register INDEFINITE_CHAINS made as an ECO on the routed 1.0 layout. Rows P1
to P5 come from the review of the release 1.2 plan, a new layout of the 1.1
function with less power, pin for pin with 1.1. Rows G1 to G5 come from the
review of the release 1.3 plan, a 900 MHz grade of the 1.2 function, pin
for pin and cycle for cycle with 1.2. Rows H1 to H5 come from the review
of the release 1.4 plan, a compact derivative of the 900 MHz block at 80%
of its area, with spare cells for metal-only changes. Rows J1 to J3 come
from the review of the release 1.5 plan, the register REVISION made as a
metal-only change of the routed 1.4 layout with its spare cells. Rows K1
to K5 come from the review of the release 1.6 plan, a new layout of the
1.5 function in the same outline and pins with less power and cell area.
Rows L1 to L5 come from the review of the release 1.7 plan, the wide-bank
derivative, and are given in section 3. Rows M1 and M2 come from the
review of the release 1.8 plan, the 1 GHz grade of the derivative, and
are given in section 4. Rows N1 to N5 come from the review of the
release 1.9 plan, the grade's engine clock gate, and are given in
section 5. Rows Q1 to Q5 come from the review of the plan that finishes
release 1.9, and are given in section 6.

2 Findings
==========

The findings are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - P stored and rewritten in full loses Hermitian symmetry. Rounding of
       g = r k makes g_i conj(k_j) differ from conj(g_j conj(k_i)), and the
       anti-Hermitian part grows by 1/lambda each update; at lambda = 0.99 one
       unit reaches full scale in about 1,600 updates.
     - high
     - Lower entries are formed as the conjugate of the mirror's arithmetic,
       and the diagonal's imaginary part is written as zero (specification
       4.2 step 9, 4.3).
     - model test ``test_hermitian_over_twenty_passes``; bench runs
       ``workload`` and ``enable_later`` bit-exact to the model
   * - R2
     - Renormalization that only shifts left never raises the exponent. A
       muted chain gives P = P / lambda every update, a mantissa saturates,
       I and Q clip apart and d can reach zero.
     - high
     - Signed pending shift with one guard bit, right shift when a write
       reached 2^22, exponent saturating with a status bit (4.4).
     - model tests ``test_muted_chain_whole_pass``,
       ``test_muted_chain_lowest_lambda``; bench run ``muted``
   * - R3
     - Init wrote only the chains enabled at restart, so a chain enabled
       later without restart ran on unwritten P and coefficient words.
     - high
     - Init writes all eight chains whatever the mask (6.2).
     - bench run ``enable_later``; model test
       ``test_chain_enabled_after_restart``
   * - R4
     - Clock gates stop the synchronous reset: reset mid-packet with tvalid
       low leaves the ingest beat count at its old value.
     - high
     - The local reset is ORed into every clock gate's enable (8.3).
     - bench run ``reset`` (mid-capture with tvalid low, then a full pass);
       the reset-starts check of make signoff (24 random starts); sign-off
       gate-level runs from random starts
   * - R5
     - A pass-mean throughput figure hides a slow update.
     - medium
     - UPDATE_CYCLES holds the longest update interval of the pass; the
       bench checks the port-measured pass time (6.1, 6.4).
     - bench run ``workload`` (FIGURE update_cycles, lanes, pass_cycles);
       the full-pass check of make signoff (all eight chains)
   * - R6
     - Configuration beats "accepted at any time" contradict one in-order
       stream: a read behind a waiting capture packet cannot reach the port.
     - medium
     - Beats are taken in order; a waiting data beat holds every beat
       behind it for up to one pass (interface 2, 5).
     - bench run ``read_behind``
   * - R7
     - Holding scan_en at 1 in the flow's SDC stops every clock gate in the
       timer, so shift paths through gated clocks get no hold repair.
     - medium
     - The flow's SDC leaves scan_en free. The functional mode holds
       scan_en at 0; the shift mode holds the scan flops' SE pins at 1 and
       leaves the gates' test enables free, so every register stays
       clocked in the timer (specification 8.4).
     - sign-off hold in mode shift at the fast corner (runs r03 and r06);
       clock check of make signoff, which requires an arrival at all
       7,270 register clock pins in both modes and fails with the former
       shift constraints; scan shift check on the routed netlist
   * - R8
     - Supply via stacks through M7 would cover the tracks reserved for the
       top.
     - medium
     - Stacks pass M6 and M7 only on free tracks, in single-cut columns on
       the 0.192 um grid; the LEF leaves every reserved track open.
     - floorplan check in CI (placed DEF) and in make signoff (routed DEF
       and written LEF), seen to fail on tests/cases/bad_m7.def
   * - R9
     - The fused pass A/C fallback was costed as halving P traffic.
     - low
     - Fallback kept with its true cost (384 to 256 accesses, a second k
       file); not taken.
     - none, the fallback is not taken
   * - R10
     - The stage budget left out setup, clock-path derate and clock-to-Q.
     - low
     - About 1,000 ps of logic and wire per stage (specification 9).
     - sign-off setup slack at the slow corner (runs/)
   * - R11
     - The cell table counted synthesized cells as placed.
     - low
     - Allowance for hold buffers, scan hold buffers and the tree.
     - run record r01 (placed count and the lane count)
   * - B1
     - A pending right shift applied to a stored lower entry breaks the
       exact symmetry: imaginary parts +3 and -3 round to +2 and -1, and the
       difference grows by 1/lambda each rewrite.
     - high
     - The right shift acts on the conjugate of a lower entry, which is the
       mirror's bits, and is conjugated back (4.2 step 1).
     - model tests ``test_right_shift_reads_mirrors``,
       ``test_right_shift_stays_hermitian_over_passes``
   * - B2
     - The block sent w, but the actuator forms the sum of coefficient times
       basis term, so every coefficient with an imaginary part was applied
       conjugated.
     - high
     - The readout and coefficient reads send conj(w), saturated (6.3).
     - model test ``test_readout_is_conjugate``; every bench run compares
       readout beats
   * - B3
     - Rounding can make P indefinite, so d goes negative and the
       reciprocal gets an operand outside its range.
     - high
     - When QA < 0 or D = 0 the update holds w, re-initializes that chain's
       P and sets INDEFINITE (4.5).
     - model tests ``test_negative_quadratic_form_reinitializes``,
       ``test_zero_denominator_reinitializes``; bench run ``saturation``
       (18 indefinite updates); the full-pass run, in which each of the
       eight chains takes the branch once in its second pass
   * - B4
     - Reads are always accepted but their responses can be blocked, so a
       host could lose a response.
     - medium
     - A 4-entry response queue; a read at the head waits while it is full,
       other configuration beats do not (interface 5).
     - bench run ``queue_full``
   * - B5
     - Block timing is signed off with the reserved M7 tracks empty, but
       the top fills them, so coupling to every M7 wire of the block is
       left out.
     - medium
     - The block's signals and clocks stop at M6, and a copy of the routed
       layout with a wire on every kept M7 track is timed with worst-case
       coupling.
     - coupling check in make signoff (scripts/m7_coupling.py); the commit
       that moved signals off M7 records the failing case; floorplan check
       ``lef_m7``, which requires every other M7 track obstructed in the
       LEF, so the top can add no wire that the check leaves out
   * - E1
     - 1.0 has chains 0 to 5 at 455 flops and 6 to 15 at 454, and both scan
       checks allow one flop of imbalance. Eight new flops in the two
       nearest chains give 454 to 459; one each in chains 0 to 7 gives 454
       to 456.
     - high
     - One new flop at the end of each of eight different chains among 6
       to 15 (14 chains at 455, 2 at 454); lengths and scan_out polarities
       in the integration notes (section 10).
     - scan shift check and floorplan check ``scan`` on the 1.1 layout
   * - E2
     - Timing repair can't be held to chosen paths: it resizes and removes
       1.0 cells, and legalization then moves them, so the frozen
       placement and cells_moved = 0 fail. The 1.0 scan links already sit
       at the flow's 15 ps hold margin.
     - high
     - Every 1.0 cell is locked while the new cells are legalized; hold is
       met by delay cells on new nets only, and 1.0 nets that gain distant
       or several loads feed them through a new buffer.
     - sign-off ``frozen`` (placement) and goals cells_moved and
       cells_removed = 0 of the 1.1 configuration
   * - E3
     - nets_rerouted counts every changed shape, and the router also moves
       neighbouring wires and clock trunks, so a bound from the patch size
       alone fails.
     - medium
     - The bound is taken from a trial ECO run with a stated margin.
     - goals check of the 1.1 configuration; run record t03
   * - E4
     - Carrying the chain index through the quadratic form and reciprocal
       adds tag flops that always equal ``chain``, which changes only at an
       update start, while the branch event comes at about cycle 144.
     - medium
     - ``chain`` is decoded at the event in the sequencer; the
       specification (4.5) states the stability and an assertion holds it.
     - RTL assertion ``a_chain_at_event`` in every bench run of the 1.1
       RTL; bench runs ``muted`` (branches in chains 0 and 2, not 7) and
       ``saturation`` (chain 1)
   * - P1
     - An SRAM clock gate built like the others, from an ICGx1, drives the
       macro's 25 fF clock pin at about 220 ps of transition at TT (limit
       60 ps) and delays the macro clock by 78 to 184 ps from FF to SS,
       against a 62.5 ps register offset target, so hold into the SRAM
       inputs grows and read paths lose up to 184 ps.
     - high
     - The SRAM gate is an ICGx5, placed at the macro's clock pin and fed
       from the net that feeds the nearest leaf buffer, so it takes the
       place of a leaf buffer.
     - own clock check at every SRAM clock pin, both modes, SS, TT and FF;
       sign-off ``electrical`` and ``slack``
   * - P2
     - Sign-off adds the 1.5 mW a macro allowed for IR analysis to each
       SRAM's power, so 15.0 mW of every power figure is that allowance.
       Goals on the total, and an idle figure that can't fall below
       16.3 mW, would mostly measure it. Holding the SRAM inputs still is
       worth 0.1 mW.
     - high
     - Figures and goals are net of the allowance, with the allowance given
       beside them; the inputs are not held.
     - baseline and final power records (runs r08 and r09); power table of
       the integration notes
   * - P3
     - One configuration can't hold both the idle and the full-activity
       goals, since goal bounds take no variables, and an idle run added to
       the design description makes 13 bench runs where 12 are allowed.
     - high
     - A second configuration, ``dpd_estimator-idle``, with the same limits,
       the idle run in its power table and its own goal and record rows.
     - sign-off runs of both configurations on the 1.1 baseline and on 1.2
   * - P4
     - The locked bench checks beats in order and the pass time within a
       window, so a readout one cycle late or an SRAM input register that
       adds a cycle passes every run, and equivalence compares 1.2 only
       with its own RTL.
     - medium
     - An own check runs each bench run on the 1.1 RTL and on the 1.2 RTL
       and compares every functional port at every rising edge; scan chain
       lengths and polarities are given as changed.
     - ``make port-compare`` in CI (twelve runs) and in ``make signoff``
       with the full-activity and idle runs; ``make port-compare-fault``
   * - P5
     - 1.1 met the general mutant bar with one to spare, and its survivors
       are power-saving enables that change no port. Gates with their own
       enable expressions would add more mutants of that kind, which the
       locked bench can't answer.
     - medium
     - SRAM gate enables are the macros' own ``ce`` nets with no reset
       term; the register gates are made by synthesis from the registers'
       existing load enables, so the RTL gains no enable expression. The
       trial RTL ran design, bench and mutants before it was adopted.
     - mutant runs on the trial RTL (run r09) and on the release
   * - G1
     - Port budgets written as shares of the period (40%, 50%, 48%) shrink
       the outside delays to 444, 556 and 533 ps at 1,110 ps, although the
       capture buffer, the actuators and the reset need 500, 625 and
       600 ps, so the capture path at the top could take 500 + 667 ps in
       one cycle. ``s_axis_tready`` and ``m_axis_tvalid`` leave through the
       block-wide reset register, whose clock-to-output failed an output
       path once (run record t03).
     - high
     - The grade's limits and both modes' constraints keep the budgets in
       ps. Each edge's port logic may take a reset register of its own,
       which changes no port; the layout met the budgets without one.
     - sign-off ``slack`` (port budgets) in mode func at SS and FF on the
       release layout (run r10)
   * - G2
     - The plan counted the threshold-voltage cap as headroom, but 1.2's
       worst path becomes about -116 ps at 1,110 ps, its near-critical
       paths already held SLVT and LVT before recovery, and the known worst
       paths lie in the update loop, where no stage can be added (the
       locked ``muted`` case fixes the update at 448 cycles).
     - high
     - A placed trial at 1,110 ps is the gate. It reports the failing
       endpoints by unit and cause and the threshold-voltage shares before
       recovery; retiming, which must keep every port equal, follows only
       for paths that the other measures can't close.
     - trial record t05 (``make trial-report``); sign-off ``slack`` on the
       release layout (run r10)
   * - G3
     - Power goals of 1.25 times 1.2's figures leave about 1.5 and 0.4 mW
       unaccounted for, since SRAM leakage (1.29 mW) doesn't scale with
       frequency and SLVT leakage at TT adds only 0.1 to 0.2 mW.
     - medium
     - Goals are 9/8 of 1.2's power less SRAM leakage, plus that leakage,
       plus 5%: at most 16.5 mW at full activity and 3.4 mW idle, net of
       the allowance.
     - sign-off ``goals`` of ``dpd_estimator_900`` and
       ``dpd_estimator_900-idle`` (run r10)
   * - G4
     - At 1.111 ns the testbench's half period is off its 1 ps grid, so the
       simulated period is 1.110 or 1.112 ns, and a power window scaled
       from 1.2's in ns drifts by about 1,650 cycles, past the end of
       ``full_pass``.
     - medium
     - The period is 1.110 ns in the limits, the design description and
       the constraints, and each power window is 1.2's cycles times
       1.110 ns.
     - sign-off ``power`` of both configurations, with the windows and the
       event cycles of the port comparison in run record r10
   * - G5
     - Scaling the flow's measured hold and scan-hold margins with the
       period (15 and 20 ps to 13.3 and 17.8 ps) leaves about +3 ps of hold
       at FF, below the 4 to 6 ps that the top's flat timing can take.
     - medium
     - The margins stay at 15 and 20 ps. The scan links are checked again
       after the last setup repair, which had shortened some of them.
     - sign-off hold at FF in both modes against 1.2's +12.3 ps (run r10)
   * - H1
     - Scaling the 1.3 floorplan to the smaller core shrinks the 35.9 um
       gap between CAP3 and P0, under which the regressor stands open to
       the north, to 10.9 um. The horizontal tracks across the regressor's
       column fall from about 6,150 to 2,760, where the first layout of
       release 1.0 already had 209 of its 216 overflowed edges on M6.
     - high
     - The gap above the regressor stays at least the regressor's width
       with its halos (35.41 um). The four bank channels share the rest at
       10.8 um each, which leaves 36.1 um above the regressor.
     - placed trial's global-route overflow by layer and place, beside
       1.3's at the same stage (run record t06)
   * - H2
     - The requirements give the outline as 3:2 at 53% starting
       utilization. The synthesized cells and macros (20,244 um2) start at
       66.65% of the derivative's core, so no outline of 31,150 um2 meets
       that target.
     - high
     - None for the derivative, which is a second, denser outline of the
       same function by design. Releases 1.0 to 1.3 meet the target and
       build from their commits. The README's outline row states the
       derivative's start and that it departs from 53%.
     - README targets table; floorplan check with the derivative's start
       bar and its reason
   * - H3
     - The floorplan check fails its utilization item above 70% placed and
       off 53% at start, so the derivative, which places at about 71%,
       would fail ``make signoff`` while CI passes.
     - medium
     - The floorplan check takes the derivative's start (66.65%) and a
       placed ceiling of 74% from the trial (71.6% placed, overflow within
       free tracks), each with its reason.
     - floorplan check in CI and in ``make signoff``, seen to fail on
       corrupted copies (``tests/floorplan/faults.py``)
   * - H4
     - The project's clock check fails unless every flop is on the tree
       from ``clk``, and its scan item fails on flops on no chain, so about
       100 spare flops with tied clocks fail both checks. Plain spare flops
       would also put a register on no chain once a later change uses one.
     - medium
     - Spare flops are scan flops with data, scan input, scan enable and
       clock tied. The clock, scan, scan shift and CI flow checks skip
       ``spare_*`` by name with that reason, and the floorplan check adds
       the spare-cell rules.
     - clock check, floorplan check (spare rules seen to fail), scan shift
       check (runs t06, r11)
   * - H5
     - Hold of +12.6 ps at FF in 1.3 rested on nothing in the flow: trial a
       of 1.3 gave +11.8 ps, and the flow's 15 ps margin less its measured
       difference from sign-off guarantees only about +5 ps. The new
       floorplan rewires every SRAM input.
     - medium
     - Hold at FF at least +10 ps in both modes, stated in the integration
       notes as the block's floor for the top. The trial measured the
       flow's hold against sign-off's, found that the routed repair timed
       the wires by their placement estimates, and the repair now reads
       the extracted parasitics, so the hold margin of 15 ps holds at
       sign-off.
     - sign-off hold at FF in both modes; flow against sign-off in run
       record t06
   * - J1
     - The design description already holds twelve bench runs, sign-off's
       most, and all twelve are locked. A thirteenth run ``+test=revision``
       fails sign-off's design check; left out, no run reads 0x1F, so the
       new decode is seen by no bench, gate-level run, coverage or mutant.
     - high
     - The design description of 1.5 keeps the twelve locked runs. The
       ``revision`` case runs as a project check with the locked bench on
       the patched RTL, on the 1.5 routed netlist and on the 1.4 RTL, where
       it must fail on the responses, and it is an extra bench of the 1.5
       configuration for coverage and mutants, which sign-off does not
       count at a release.
     - ``make revision-check``, ``revision-check-base`` (CI and
       ``make signoff``) and ``revision-check-gates`` (``make signoff``);
       sign-off's lock, design and bench checks of
       ``dpd_estimator_compact-eco2`` (runs t07, r12)
   * - J2
     - A plan in which the top re-reads only the netlist, timing models and
       parasitics ships 1.4's metal if the top merges the 1.4 GDS, and the
       top's simulations on the 1.4 RTL read 0 with BAD_COMMAND at 0x1F where
       the 1.5 netlist answers 0x0105.
     - medium
     - The hand-off names the GDS with its changed masks, the netlist,
       Liberty, SPEF and the patched RTL. The LEF is that of 1.4 but for its
       first line.
     - ``make mask-compare`` (layers that differ, none a base layer) and
       ``mask-faults``; sign-off's ``rebuilt`` check of the LEF; integration
       notes section 12
   * - J3
     - Setting the value by tie connections cannot work: synthesis folds the
       constant, so only bits 0, 2 and 8 get a gate, and 0x0106 would need a
       new cut on bit 1 and a spare gate. Gating all sixteen bits would take
       about 32 spare cells from about 16 groups, few of them near the
       response register.
     - medium
     - A later change gates the bits that it sets with spare cells. The
       change's record lists the spare cells used and those left within
       20 um of the response and status registers.
     - run record t07
   * - K1
     - Hold repair to "the 10 ps floor and no more" ends at +10.0 ps in the
       flow, while sign-off reads hold 2.3 to 4.1 ps lower even on
       extracted parasitics (trial t06). Scan links, the block's worst hold
       paths, then read about +7 ps at FF, below the floor that the
       integration notes give the top.
     - high
     - The flow's hold target is the floor plus the measured difference:
       15 ps, and 20 ps on scan links, until a trial measures again. Hold
       is repaired once, on the routed and extracted layout, to that
       target through the clock's hold uncertainty, so that the repair adds
       no padding of its own above it.
     - sign-off hold at FF in both modes (run r13); trial record t09 with
       the flow-to-sign-off difference
   * - K2
     - A clock tree built "against 55.5 ps" fails the clock check: 1.3's
       trial a built 36.7 ps by the builder's figure and read 63.5 ps at SS.
       More skew also adds hold padding, against the hold-buffer saving
       counted beside it.
     - high
     - The tree's skew bound and leaf slew are set by a trial that reads the
       clock check at SS, TT and FF on the routed layout, with the hold
       buffers of the same layout.
     - ``make clock-check``; trial record t09 (tree, clock check and hold
       buffers of each trial); run r13
   * - K3
     - Design-repair limits "from the kit's tables" give back the 250 ps
       slew set after sign-off's electrical check failed at 349 ps against
       the cells' 320 ps on a net that the routed repair read as legal
       (trial t04).
     - high
     - The 250 ps design limit stays; no trial of 1.6 compared routed and
       sign-off slews, so none was eased.
     - sign-off's electrical check (run r13)
   * - K4
     - Goals fixed before the split don't rest on it: 16.0 mW needs 0.48 of
       the 0.49 mW standard-cell rise back, below 1.3's figure in a die with
       more wire; 3.30 mW idle needs twice the compact outline's idle
       penalty, which hold buffers barely touch; 8,500 um2 needs about
       215 um2, of which hold buffers give about 75 and clock buffers about
       28.
     - medium
     - The split sets the goals from its recoverable classes, with the
       clock tree's 0.06 mW spread as margin, before the runs that judge
       them: 16.2 mW at full activity, 3.34 mW idle and 8,600 um2 of cells.
     - trial record t08; sign-off goals of ``dpd_estimator_compact-lp`` and
       its idle twin (run r13)
   * - K5
     - A sign-off goal on global-route overflow can't run, since sign-off
       routes nothing globally and gives no overflow figure, so it fails;
       against the raw capacity 1.5 already passes, and against the
       adjusted one a smaller adjustment meets it for nothing.
     - medium
     - A project check reads the router's last global-route report and log
       and finds no edge over its adjusted capacity with 1.5's layer
       adjustments.
     - ``make grt-overflow`` and ``grt-faults`` (trial t08, run r13)

3 Review of release 1.7
=======================

The plan of release 1.7, the wide-bank derivative, was read once against
the requirements, the compact block's limits, the 1.6 specification, RTL
and run records, the kit's 256 x 256 and 256 x 128 views and the help of
the sign-off command. The reading looked for faults in ordinary
operation, at the limits, on errors and mode changes, and against the
budgets. It found none in the capture and P maps, the assembly of capture
words in ingest, the feed of P over two cycles, init, the crosstalk fetch
or the update interval of 448 cycles. Pass C reads P at cycles 2, 4, 6
and 8 of a row and writes it at cycles 11, 13, 15 and 17, so a read and a
write never meet at the P port. Two channels of 21.6 um beside the four
macros leave 37.3 um for the regressor's gap. The five faults that the
reading found are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The model fixed REVISION at 0x0106 and the generator wrote the
       ``revision`` case from it, which CI holds byte-equal. The
       derivative then reads 0x0107 where the case expects 0x0106 and
       fails, while the 1.6 RTL passes where it must fail. Edited case
       data would break the regeneration check instead, and the floorplan
       check's REVISION item reads one value, so it fails on the
       derivative's ties.
     - medium
     - The model, the case generator, the revision checks and the
       floorplan check's REVISION item take the value by build variant,
       and a ``revision_wide`` case is added.
     - Revision checks on both variants, each also failing on the other
       build's RTL (``make revision-check`` and ``revision-check-other``,
       also with ``VARIANT=wide``). Case regeneration
       (``make cases-regenerate``). The floorplan check's REVISION item
       with ``--variant``.
   * - L2
     - A top parameter that defaults to 1.6 and is set only in synthesis
       leaves sign-off's bench, coverage and mutants on the 1.6 map,
       because the bench overrides no parameter. Sign-off's RTL check then
       finds two 256 x 256 macros in the netlist against eight 256 x 128
       in the RTL. Signing the default again after a source change can
       also miss its idle goal, as trial t26 did at 3.54 mW with the tree
       settings of t24.
     - medium
     - A define, set in the derivative's design description and taken
       from there by synthesis, selects the map. CI holds the default's
       synthesized netlist byte-equal to that of 0a3485b.
     - CI's netlist comparison (``make release-netlist``, and
       ``release-netlist-fault``, which must fail on the derivative's
       netlist). Sign-off's design, bench and RTL checks of
       ``dpd_estimator_wide``.
   * - L3
     - No locked run puts a command or a reset where ingest holds a half
       word. They all fall after beats 4n+3, and the sets with commands
       after beat 0 run with every chain disabled. An ingest that loads
       its holding register on every accepted beat, commands included,
       passes all twelve runs and the port comparison. A register read
       after beat 4n then replaces sample n of chains 4m and 4m+1 with the
       command's bits.
     - high
     - The ``held_half`` case runs on both builds' RTL and on the
       derivative's netlist. It puts reads, writes and restarts after
       beats 4n and 4n+2 of running sets with every chain enabled, short
       packets that end on beat 4n+2 before a full set, and resets after
       beat 4n+2, and checks every coefficient bit-exact. The ingest unit
       bench also runs on the derivative.
     - ``held_half`` as a project check and as an extra bench.
       ``make held-half-fault``, in which the deliberate fault of
       ``tests/faults/held_half_load.patch`` fails ``held_half`` on 10
       coefficient mismatches while the twelve locked runs pass.
       ``make unit-ingest`` with ``VARIANT=wide``. Mutants of the
       derivative.
   * - L4
     - The CI steps added for the derivative (synthesis, placement, the
       floorplan check, equivalence and early sign-off) simulate nothing.
       A derivative whose x(n) select keeps the chain offset of 1.6 gives
       chain 4m+2 the x of chain 4m and passes every one of them.
     - medium
     - CI also runs sign-off's lock, design and bench items on
       ``dpd_estimator_wide``, the port comparison and the new cases, and
       the mutants when the 20 minutes allow them. Otherwise the mutants
       run in ``make signoff``.
     - CI on the derivative (the ``wide:`` steps of ``CI_STEPS``).
   * - L5
     - An idle goal of 1.6's standard-cell figure plus 0.05 mW is smaller
       than the spread of the tree over placements with one set of
       settings, which trial t09 measured as 606 to 848 buffers and 3.27
       to 3.98 mW idle. The derivative's placement must move, so a tree
       like that of t26 misses by about 0.22 mW with no cause in the
       design, while 1.6's own figure came from the trial that was chosen.
     - medium
     - The margin is 0.10 mW. Every trial records its tree's buffers and
       idle standard-cell power. A miss is fixed in the structure of the
       tree (the ungated trunk and its leaves), so that it no longer
       follows the placement, and not by choosing among placements.
     - The idle goal of ``dpd_estimator_wide-idle``. The tree table of
       trial record t10.

4 Review of release 1.8
=======================

The plan of release 1.8 runs the 1.7 function and its six-SRAM memory
map at 1.000 ns, cycle for cycle with 1.7 at every port, in the compact
outline and the pins of releases 1.4 to 1.7, with REVISION at 0x0108.
The grade is a drop-in for 1.7 at the top except for its clock and
REVISION. Its RTL is that of 1.7 but for REVISION, which the define
``DPD_GRADE_1000`` in the grade's design description selects, and the
outside delays of the port budgets stay as they are. The review of the
plan found the two faults listed in the next table. The grade's first
layout, with the settings of 1.7, met every limit, so no
threshold-voltage, arithmetic or reset-copy change was made (run record
t11).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The plan's budget names only the deep stages, but the fixed
       outside delays take the whole 110 ps from the port paths.
       ``s_axis_tready`` keeps 462 ps (572 ps at 1.110 ns) and the
       ``m_axis_`` outputs 337 ps (447 ps). The compact block's worst
       output path, from ``reset_stage[2]`` through the block-wide reset
       net to ``s_axis_tready``, took 488 ps (run record r11, +83.9 ps at
       1.110 ns), so it would fail by about 26 ps. Neither faster
       threshold voltages on the deep stages nor changes of the
       arithmetic reach it.
     - medium
     - The port paths join the budget with their own figures
       (specification section 9.11), and the trial record gives each
       edge's worst port path. A copy of the last reset stage for each
       edge's port logic, behind the grade's define, is the means if a
       port path fails.
     - Sign-off's port budgets at SS in both modes. In functional mode
       ``s_axis_tready`` meets its budget with +95.1 ps from
       ``reset_stage[2]`` and ``m_axis_tuser`` with +85.8 ps (run record
       t11), so no reset copy was made. The
       port paths of trial record t11 at placement, after the tree and
       at global route (``make trial-report``, which now prints each
       edge's worst port path). The four-state reset check and the 24
       random reset starts on the grade.
   * - M2
     - The plan held clock-pin slew to 60 ps at SS, TT and FF, but the
       clock check judged 60 ps at TT alone, which is sign-off's bar, and
       no constraint limits the slew of clock paths. A tree with 65.9 ps
       at SS (trial a of run record t05) therefore passed the check while it
       failed the plan's limit.
     - low
     - The limit is sign-off's 60 ps at TT, and the tree is built to
       60 ps at SS as well. From this release on the clock check judges
       the slew at SS and TT, for every build.
     - The clock check at SS and TT (``make clock-check``).
       ``tests/clock/faults.py`` (``make clock-faults``), which fails the
       check on a leaf buffer weakened to BUFx2 (76.9 ps at SS on the
       grade and 50.0 ps at TT, which the former check would have
       passed) and on a wrong period.

5 Review of release 1.9
=======================

The plan of release 1.9 puts a clock gate in front of the update engine
of the 1 GHz grade, so that the engine's clock stops between passes. It
keeps the function, ports, outline, pins, macros and abstract of 1.8,
cycle for cycle at every port, with REVISION at 0x0109. The define
``DPD_ENGINE_GATE`` in the grade's design description adds the gate,
and the engine's units, the P and regressor macros and the sequencer's
update pipeline take its clock. The review of the plan found the five
faults listed in the next table. Specification section 9.12 gives the
design that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - Synthesis adds load-enable gates only to registers that are not
       behind a gate of the RTL. Behind the engine gate every engine
       register counts as behind one, and the grade's synthesis kept 71
       of 1.8's 227 load-enable gates. Each other bit became a flop with
       a feedback multiplexer, clocked in every cycle of a pass, which
       raises the power at full activity and the cell area.
     - high
     - The grade's synthesis names the registers behind the units' own
       gates (the lanes, the register files and the basis generator's
       datapath) in place of the rule that skips every register behind a
       gate.
     - ``make gate-count``, which requires at least 227 load-enable
       gates, and ``gate-count-fault``, which must fail on the grade
       synthesized with the rule of 1.6 to 1.8 (71 gates). Sign-off's
       full-activity power and area goals (run record r17).
   * - N2
     - The flow hangs each SRAM clock gate beside an ungated leaf of the
       register tree. With the engine gate only the free leaves are
       ungated, so the P and regressor gates would be reconnected to the
       free clock. Their macros would then be clocked outside the engine
       gate, unlike the RTL, and timed against the free registers instead
       of the engine registers that feed them.
     - high
     - Each SRAM gate hangs on a leaf of its own branch. The P and
       regressor gates take engine leaves below the engine gate, and the
       capture and coefficient gates take free leaves.
     - The clock check's offset of each SRAM from the register mean (run
       record r17). The flow's log line for each SRAM gate,
       which names its branch.
   * - N3
     - The readout reads the coefficient macro in any cycle that
       ``m_axis_tready`` allows, also after the pass has ended. A
       coefficient macro on the engine clock would lose those reads once
       the gate closes, and a readout held back by ``m_axis_tready``
       would send wrong coefficients.
     - high
     - The coefficient and capture macros, the readout and the pass
       control stay on ``clk``. Only the engine's units, the P and
       regressor macros and the sequencer's update pipeline take the
       gated clock.
     - The port comparison against the 1.2 RTL over every locked run
       (``make port-compare``). The lockstep, which compares the ports
       at every edge (``make engine-lockstep``).
   * - N4
     - A closed gate hides a late enable from the RTL's assertions. An
       enable that rises a cycle late holds back the edge at which the
       basis generator takes ``pass_start`` and init takes the P port.
       The engine's registers then keep their values, no assertion on
       them fires, and the locked bench sees the fault only as a pass
       that does not end.
     - high
     - The gated engine runs in lockstep with the same RTL built without
       the gate, and its registers and the ports are compared at every
       edge. A deliberate fault drops ``begin_pass`` from the enable, so
       that it rises a cycle late and its whole lead is lost.
     - ``make engine-lockstep`` (11 runs) and ``engine-lockstep-fault``,
       which stops at rising edge 1,043 of ``saturation`` on
       ``u_sequencer.p_ce``. The locked bench also fails on the same
       fault, with 10 runs ending on the watchdog.
   * - N5
     - The engine gate is the first cell of its branch, so it is clocked
       up to 400 ps before the registers, while its enable comes from
       logic clocked at the register mean. Enable logic several cells
       deep, an enable register where the placer put it, or the
       block-wide reset net as the reset term would leave the enable path
       short of the period. A gate too weak for a level of the trunk
       would slow the whole branch.
     - high
     - The gate is an ICGx5 at a fixed site, the centre of the engine's
       registers. Its enable comes from one register with no logic but
       the OR with the reset term, which comes from a copy of the last
       reset stage, and both registers are placed beside the gate.
       Specification section 9.12 derives the budget from the clock
       check's limits.
     - The clock check's insertion and skew (run record r17).
       Sign-off's setup and hold in the functional and shift modes (run
       record r17).

The lockstep found one more fault, in the RTL, before any layout. After
a pass with no chain enabled the sequencer ends the pass at once, while
the basis generator still scans the chain enables. The enable then fell
two edges into the scan and left the basis generator selecting chain 1,
where the RTL without the gate reaches idle six edges later. The enable
now also holds while the basis generator is busy.
``make engine-lockstep`` found the fault in the runs ``enables`` and
``read_behind``.

6 Review of the release 1.9 sign-off plan
=========================================

The plan for signing off release 1.9 keeps its RTL, layout and REVISION
0x0109. It reads each surviving mutant of sign-off's draw to its cause,
adds a test where a port can show one, and traces the SS timing model's
minimum period of 1,003.7 ps, above the 1.000 ns clock. The review of the
plan found the five faults listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - A new case that begins with a locked case byte for byte adds no
       traffic. Entry 0 of every case holds its cycle limit and expected
       totals (479,990 cycles, 32 coefficient beats and 40 responses for
       ``config``), and every case closes with the end operation, which
       waits for those totals, idles 200 cycles, checks for a pending pass
       and ends the run. Traffic after it never runs, and a changed entry
       0 no longer matches the locked case.
     - high
     - No case is appended to a locked case. A new case enters the bench
       itself, played after a run's locked case has ended and passed its
       end checks, or as an added check, and the bench's lock item then
       stands in ``signoff/pending`` until the locked copy is renewed.
     - No survivor changes a port from a state that a reset reaches
       (verification plan section 12.8), so the bench and its cases are
       unchanged and no lock item is open. Sign-off's design and bench
       items on the unchanged bench.
   * - Q2
     - A 'tool:' row leaves the mutants item open, a release run counts an
       open item as a failure, and a project proof does not change
       sign-off's count, so a release declared after the project's own
       tests and proofs would be one that sign-off gives as FAIL. The
       extra benches count outside a release only, and run r17 gave no
       figure for the release run's own draw.
     - high
     - The count that binds is sign-off's own at a release, recorded
       before and after the work, and a release needs 26 of 30 from the
       twelve runs of the bench.
     - The release run of eb1cbda: 25 of 30 and 17 of 20 (verification
       plan section 12.8). The release run of the last commit (run
       record r18).
   * - Q3
     - Sign-off's mutants check already tries to prove each survivor
       equivalent, so a project proof of a survivor copies that check,
       and the check's documented behaviour on a large design (the
       analysis may not finish, and the bars allow for survivors) is not
       a fault of the command.
     - high
     - The project writes no proof of a survivor. Each cause is given in
       the verification plan, and a 'tool:' row stands only where a
       fault of the command itself is shown.
     - The survivor table of verification plan section 12.8, each with
       its by-hand run. The check's own proof and set-aside commands run
       by hand with longer limits, and the check run with ``patience`` at
       4 and 60, which left its limits at 20 s and 15 s (section 12.8).
   * - Q4
     - A guard for a proof, a mutant at the same place that a port does
       show, cannot exist. Reading clock gates as load enables removes
       mutant 13's inverted clock by construction, a stuck
       ``engine_reset`` changes only the gate's clock, and lane 0's test
       enable stuck at 0 is the normal function.
     - medium
     - No such proof is written. Mutant 13 is listed as acting in timing
       only, with the schedule's reason, and mutant 11 as power only.
     - Verification plan section 12.8. Its by-hand runs found that
       mutant 5 is not power only: from a power-on state with the gate
       closed the engine stays unreset, which ``make engine-start`` now
       covers on every build, and whose fault run fails on the mutant's
       change.
   * - Q5
     - A bound of "no greater than the period" passes a model still
       37 ps above what sign-off's slack implies. At SS a model
       consistent with sign-off gives at most 1,000 less 41.9, or
       958.1 ps, and 1.9's gives 1,003.7 ps, while the released 1.6 and
       1.7 models exceed their figures by about 7 ps and both pass the
       loose bound.
     - medium
     - The models may differ by 8 ps at most from the least period that
       sign-off's parasitics give at SS, TT and FF, in all three builds,
       and the cause of the 7 ps of 1.6 and 1.7 is given.
     - ``make model-period`` on the committed views, in CI, which fails
       on the SS model of 23da72b (``make model-period-fault``). Run
       record t14, and integration notes section 1.
