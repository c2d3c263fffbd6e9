.. ----------------------------------------------------------------------
.. verification.rst
.. Testbench runs, mutants and known weaknesses
.. ----------------------------------------------------------------------

=========================================
DPD Coefficient Estimator: Verification
=========================================

1 Testbench
===========

The self-checking top-level testbench ``tb/tb_dpd_estimator.sv`` was
written from the specification and the interface specification by an
author other than the RTL's. It drives the west port from a list of beats
and bench controls, and compares every coefficient beat and read response,
in order, with the two streams that the reference model gives for the same
beats. ``tests/gen_cases.py`` writes the beats and the expected streams into
``tests/cases/<run>/`` and is run again whenever a case changes. Besides
the values, the bench checks the handshake rules of the interface (section
3). Every run starts from the simulator's start state with a reset of the
minimum length of 8 cycles, at the 1.110 ns clock period of the design
description.

The runs are listed in the next table, with the simulated time of each.
All twelve take 10 to 15 s together in Verilator, build excluded.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 10

   * - Run
     - Stimulus
     - Chains
     - Time (us)
   * - ``workload``
     - Two passes, the second capture set offered at once behind the first.
       Prints ``FIGURE update_cycles``, ``lanes`` and ``pass_cycles`` and
       gives the activity for power.
     - 1, 2, 3
     - 864
   * - ``config``
     - Registers at reset, written and read back; writes and restart during
       a pass change only the shadows.
     - 4
     - 290
   * - ``group_ends``
     - Both ends of the group, each with one neighbour.
     - 0, 7
     - 289
   * - ``malformed``
     - Short and long packets, a command inside a packet, unknown opcodes
       and addresses, writes to read-only registers.
     - 2
     - 146
   * - ``backpressure``
     - Random gaps in ``s_axis_tvalid`` and random ``m_axis_tready``;
       reads sent during the readout.
     - 4, 5
     - 289
   * - ``reset``
     - Resets of minimum length in mid-capture (tvalid high and low),
       mid-pass and mid-readout, each followed by a beat that must transfer
       at the first edge that the interface allows (f+3). Random start
       state.
     - 5
     - 330
   * - ``read_behind``
     - A read queued behind a data beat that waits for a pass.
     - 3
     - 149
   * - ``enable_later``
     - One pass of chain 0, then chains 0, 1, 4 and 7 without restart.
     - 0, 1, 4, 7
     - 720
   * - ``muted``
     - Lowest lambda, with a live and a muted chain.
     - 2, 7
     - 289
   * - ``enables``
     - Passes with every chain disabled, with and without init, then one
       chain.
     - 6
     - 150
   * - ``queue_full``
     - Response queue filled with ``m_axis_tready`` low, a fifth read held,
       other commands taken meanwhile.
     - none
     - 2
   * - ``saturation``
     - Full-scale samples, the largest order shifts and initial P.
     - 1
     - 145

1.1 Runs outside the sign-off bench
-----------------------------------

Two own checks of ``make signoff`` run the bench on the RTL beyond the
twelve runs, which sign-off holds to under 40 s together.

``full-pass`` (``scripts/full_pass_check.py``) runs ``full_pass`` in the
four-state simulator. The run enables all eight chains, so every crosstalk
fetch across the four capture banks is used, streams a second capture set
in behind the first, and lets ``m_axis_tready`` fall at random through both
readouts. All 256 coefficient beats are compared with the model. The
check fails when UPDATE_CYCLES x LANES exceeds 1,024, or when the streamed
pass takes more than 8 x 256 x 1,024 / LANES + 320 cycles (1,048,896 at
LANES = 2; specification section 6.4). It also fails on a missing,
repeated or unparsed figure, a crash or a time-out.

``reset-starts`` (``scripts/reset_starts.py``) builds the bench once in
two-state form with the RTL's assertions on and runs ``reset`` from the
random start states of seeds 1 to 24, four at a time. It passes only when
every start ends with BENCH PASS and no fault line; a build fault, crash,
time-out or log without a verdict counts as a failure. Seeds 25 to 200
also passed in a separate run.

1.2 Unit tests of the update engine
-----------------------------------

The lane, quadratic form and reciprocal of the update engine have unit
benches in ``tests/unit/``, which compare every result with vectors that
``tests/unit/engine_vectors.py`` writes from the model's step functions.
``make unit-engine`` (``tests/unit/run_engine.py``) runs them in the
four-state simulator, in CI and in ``make signoff``. The quadratic form
is run with one and with two lanes, the lane and reciprocal with two, and
each run must end with UNIT PASS and no failed value. Every bench is then
run again with its first expected value changed by one bit, and must end
with UNIT FAIL. A run that cannot start, a time-out or a log without a
verdict fails the target. The four runs check 5,589 values, and both
rounds take about 4 s together, vector generation included.

2 Mutants
=========

The mutants check draws 30 mutants over all modules and 20 in control
logic, and at least 26 and 14 of them must make a run fail. A surviving
mutant is answered with a better test, never with a change of the RTL or of
the draw. Each survivor of the default draw was simulated as a patched copy
of the RTL over all twelve runs, with every port logged in every cycle and
compared with the log of the unchanged RTL. Only survivor 98 changed a
port there, in the timing of ``s_axis_tready`` alone, and survivor 7 needs
an order of chains that no run had.

The survivors are listed in the next table with their effect at the ports
and the test that now catches them, or the reason why none can. Numbers and
places are those of the mutants report.

.. list-table::
   :header-rows: 1
   :widths: 6 24 46 24

   * - No.
     - Change
     - Effect at the ports
     - Test
   * - 7
     - Chip enable of P bank 2 stuck at 1 (``sram_256x128.sv:15``).
     - Every P write also lands in bank 2 at the same word, so chains 0, 2
       and 6 overwrite chain 4 (words 0 to 127) and chains 1, 3 and 7
       overwrite chain 5. The coefficients of chain 4 or 5 are wrong when
       such a chain ran before it without init in between, which no run
       did.
     - Caught by ``enable_later``, whose second pass now enables chains 0,
       1, 4 and 7 (coefficient beat 48, chain 4, differs).
   * - 10
     - Test enable of lane 0's clock gate stuck at 1 (``clock_gate.sv:15``).
     - Lane 0 is clocked in every cycle. Registers with a load condition
       keep it, and the pipeline registers change only while no valid token
       is there to read them. Power only.
     - None possible. Ports identical in all runs.
   * - 16
     - ``row_token`` inverted in the ``p_load`` decode
       (``dpd_sequencer.sv:537``).
     - ``p_load`` is low in pass A, which does not use the MR register, and
       high in every other cycle. Each MR value is still loaded in its own
       cycle and read at the next edge, so the extra loads are never read.
       The lane's clock gate opens more often. Power only.
     - None possible. Ports identical in all runs, including the updates
       with a pending right shift.
   * - 22
     - Reset value of ``op_diag[0]`` set to 1 (``dpd_sequencer.sv:552``).
     - ``op_diag`` is written in every cycle after reset. The value reaches
       a lane only as a flag without a valid token, and the P entry that it
       changes is captured only in pass C. A reset value that is always
       written before use.
     - None possible. Ports identical in all runs.
   * - 91
     - ``~init_count[7]`` stuck at 1 in the coefficient write enable
       (``dpd_sequencer.sv:802``).
     - The write enable is also high in the second half of init, while the
       chip enable is low. The top gates the write enable with the chip
       enable, and the read return flag is 0 either way. An idle RAM pin.
     - None possible. Set aside by the check's own rule in the final run.
   * - 97
     - ``coef_rdata_q`` loaded in every cycle (``dpd_sequencer.sv:602``).
     - The register also takes the memory output after a readout access or
       an idle cycle. Its two users, the error tokens and the coefficient
       update, read it at the edge after the sequencer's own read returns,
       before any other load. A read that no output uses.
     - None possible. Ports identical in all runs.
   * - 98
     - ``~(accept & port_is_read)`` stuck at 1 in ``any_fits``
       (``dpd_ingest.sv:330``).
     - ``s_axis_tready`` stays high in the cycle after a read is taken, so
       the beat behind it is taken at once. A read taken while three are
       unanswered is then followed by a fifth, which the interface says
       must wait with tready low (interface section 5), and a response is
       lost. Back-to-back reads into an empty queue pair up and stop at
       exactly four, which hid it.
     - Caught by ``queue_full``, whose second group now has a write between
       the third and fourth read. The held fifth read is taken at once.
   * - 102
     - ``state == COMPUTE`` stuck at 1 in the enable of the basis
       datapath clock gate (``dpd_basis.sv:160``).
     - The datapath is clocked in every cycle. Operand and product
       registers change outside COMPUTE, but every term is formed again from
       the captured sample before the row is written. Power only.
     - None possible. Ports identical in all runs.

The sign-off run ``--only design,bench,coverage,mutants`` after these
changes printed the lines below. Of the draw over all modules 27 of 30 were
caught, and 18 of 20 in control logic, against 26 of 30 and 16 of 20
before. Survivors 10, 16, 22, 97 and 102 remain, none of which changes a
port. The closing run (run record r06) gave the same figures and
survivors, with mutants 91 and 103 set aside by the check's own rule; in a
whole sign-off run of the same RTL on the working build, mutant 91 was
drawn instead and survived, giving 17 of 20.

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 160 s
   figures: bench_update_cycles=448 bench_lanes=2 bench_pass_cycles=3.441e+05

Gate-level simulation, equivalence and the layout checks were not part of
that run.

3 Checks seen to fail
=====================

The checks of the bench listed below were each made to fail once on a
bad input. The faults were put into copies of the RTL or the vectors
outside the repository, built without the RTL's own assertions so that the
bench's message comes first. Mutants 7 and 98 are those of section 2.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Check
     - Bad input (run)
     - Message
   * - Coefficient beat value, tdest and tlast
     - Mutant 7 (``enable_later``)
     - ``coefficient beat 48: tlast 0 tdest 4 data ffff79c900136c2f,
       expected ... 0000014e0011e7ea``
   * - Coefficient beat beyond the expected count
     - Readout that ends only at chain 7 and so sends chain 1 again
       (``saturation``)
     - ``coefficient beat 16 not expected``
   * - Response data
     - Mutant 98 (``queue_full``)
     - ``response 11: data 0000000000000000, expected 0000000000200000``
   * - Beat that must wait
     - Mutant 98 (``queue_full``)
     - ``beat 02040000 taken 0 cycles after it was offered, while it must
       wait``
   * - Response inside the 16 beats of a chain
     - Responses allowed at every beat index (``backpressure``)
     - ``a read response split the 16 beats of a chain``
   * - Beat held until taken
     - Output valid cleared in the cycle after it rose (``backpressure``)
     - ``m_axis_tvalid fell before the beat was taken``
   * - No transfer during reset
     - ``s_axis_tready`` without the reset term (``reset``)
     - ``port active 3 cycles after rst_n fell``
   * - First beat after reset
     - ``s_axis_tready`` held low 15 cycles after reset (``reset``)
     - ``first beat after reset taken 18 cycles after rst_n rose``
   * - Pass time
     - Update interval 452 instead of 448 (``workload``)
     - ``pass time 347401 cycles outside 344064 to 344640``
   * - Data beat while the set is held
     - Data beats taken during a pass (``workload``)
     - ``data beat taken 343613 cycles before the pass can have ended``
   * - Configuration beat taken promptly
     - Commands other than reads never taken (``queue_full``)
     - ``configuration beat 01000000 not taken within 4 cycles``
   * - Watchdog
     - The same
     - ``watchdog, 0 of 0 coefficient beats and 4 of 30 responses received``
   * - Unknown ready or valid after reset
     - ``tready_q`` never reset nor loaded, in a four-state simulation
       (``queue_full``)
     - ``s_axis_tready or m_axis_tvalid unknown after reset``
   * - Run name and vectors
     - No ``+test``, and ``+test=absent``
     - ``no +test= given``, ``tests/cases/absent/stimulus.hex missing or
       unreadable``
   * - Stimulus format
     - An entry with op 0x0F
     - ``unknown stimulus op 0f at entry 2``

The project's own checks were also each seen to fail once, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Check
     - Bad input
     - Message
   * - ``reset-starts``
     - The RTL before its assertions waited for a reset (commit d5dc3da)
     - ``reset-starts: FAIL, 14 of 24 starts passed``, with
       ``a_shift_gaps`` and ``a_ring_limit`` failing at the first edge
   * - ``full-pass``
     - Saved logs with a figure removed, repeated or unparsable, a figure
       over its bound, a time-out, a simulator that exits 1
     - ``no FIGURE pass_cycles line``, ``update_cycles 513 x LANES 2
       exceeds 1024``, ``pass_cycles 1048897 exceeds 1048896``
   * - First beat after reset at f+3
     - A copy of the bench expecting edge f+4 (``reset``)
     - ``first beat after reset taken at edge 3 after rst_n rose``
   * - ``clock-check``, every clock pin clocked
     - The shift constraints that held ``scan_en`` at 1 on the port, at FF
     - ``5319 clock pins without an arrival, such as
       u_ingest.beat_data[32]$_DFF_P_/CLK``
   * - ``floorplan-final``, ``lef_m7``
     - A copy of the LEF with one M7 obstruction strip removed
     - ``2 of 2512 other M7 tracks open to the top, such as x 19.088``
   * - ``unit-engine``
     - A simulator command that does not exist, one that prints no verdict,
       and one that prints UNIT PASS whatever the vectors
     - ``lane_lanes2: broken, pass required`` for the first two, and
       ``lane_lanes2: pass, fail required`` in the run with changed values
   * - ``floorplan-check``, ``pin_layers``
     - A copy of the placed DEF with ``clk`` moved from M5 to M4
       (``tests/floorplan/faults.py``, in CI)
     - ``1 faults, such as clk on M4, kept on M5``
   * - ``floorplan-check``, ``spares``
     - Seven copies made by the same script: a group missing its XOR, a
       register 80 um from every group, a tie input moved to a logic net,
       a spare output given a load, a spare clock on ``clk``, a spare scan
       input on a chain flop's output, and no spare cells
     - ``count 1 (group 00 lacks spare_g00_xor2)``, ``spacing 1 (1 of 7278
       registers farther than 20 um from every group, worst ... at
       80.4 um)``, ``ties 1``, ``outputs 1``, ``clock 1``, ``chain 1``,
       ``no spare cells among the 56466 placed cells``
   * - ``ci-flow-check``, unclocked pins
     - A copy of the placement report with one listed pin renamed to a
       lane flop's clock
     - ``108 listed, 1 not spare flops, such as g_lane_x/CLK``

Note that Verilator has two states, so the check for unknown values can
fail only in a four-state simulation. The guards on the expected streams
(beats before a reset, no pass time before the UPDATE_CYCLES read, no
coefficient beat for a measured pass) and on the end of the stimulus were
not tried.

4 Release 1.1
=============

The RTL, model and bench changes of release 1.1 were first patches,
applied to a copy of the sources for the ECO, and are now part of the
sources. The bench changes were written from the interface and
specification (sections 4, 5 and 4.5) by an author other than the RTL
change's. The bench is locked in this form for release 1.2. Two of the
twelve runs check the new register:

- ``muted`` enables chains 0, 2 and 7 at the lowest lambda: chain 0 (a
  group end) and chain 2 take the indefinite branch 12 times each, the
  last time in chain 2's last update, and chain 7 never does. The bench
  reads 0x0B after reset (0), writes 0xFF to it and reads STATUS without
  BAD_COMMAND, and finds the set edge of a branch from STATUS.INDEFINITE,
  so that a read at the set edge returns 0x01 and one a cycle later 0x05.
  A clear of bit 2 one cycle after a set gives 0x01 and a clear in the
  set's own cycle leaves 0x05. A restart during the pass and a read
  behind the next set's waiting first beat give 0x05; after the pass that
  runs init, 0x0B still reads 0x04 after a write of 1 to bit 0, and after
  reset it reads 0.
- ``saturation`` reads 0x0B after its branches in chain 1.

Each response is compared with the patched model. The new case failed on
the 1.0 RTL and on eight faulty copies of the 1.1 RTL, kept outside the
repository: a clear that wins over a set, the bit of the next chain to
run, the bit of the chain pair (``chain[2:1]``, caught only by
``saturation``), the chain bit one edge after STATUS, STATUS one edge
after the chain bit, a restart that clears the register, a write to 0x0B
that still sets BAD_COMMAND, and a reset that leaves the register. The
patched model's tests (101) cover the same rules. The RTL assertion
``a_chain_at_event`` requires every reciprocal result to come between one
cycle after ``chain`` is loaded and the gain rewrite; the simulator runs
of the 1.1 bench, ``full-pass`` and ``reset-starts`` on the patched RTL
evaluate it.

At release 1.1 the ECO's netlist was proved equal to the synthesis of the
patched RTL by sign-off's ``equiv`` check (run record r07).

5 Release 1.2
=============

Release 1.2 keeps the function of 1.1 and changes the RTL only in the SRAM
wrappers, which clock each macro through a gate enabled by its ``ce``. The
register clock gates are made by synthesis from the registers' existing
load enables, so the RTL gains no enable expression. The locked bench
checks beats in order and the pass time within a window, so its runs
alone would not see a port that moves by a cycle. The port comparison
``scripts/port_compare.py`` therefore runs each bench run on the 1.1 RTL
(the RTL of commit 740b70c, unpacked from the repository's history) and on
the tree's RTL, with a probe (``tests/ports/port_probe.sv``) bound into
``dpd_estimator`` that records clk, rst_n and every AXI4-Stream port a
quarter period after each rising edge. It fails on the first edge at
which a port differs and names the run, the edge and the port; it also
fails if either run lacks BENCH PASS, if the two records differ in length
or if no edge was compared. The scan ports are left out, since the chains
change with the layout.

The comparison covers the twelve runs in CI (``make port-compare``) and,
in ``make signoff``, the full-activity run ``full_pass`` and the new case
``idle`` (``make port-compare-power``), which configures all eight
chains and then runs 20,000 cycles with no capture. The next table gives
the runs of the 1.2 RTL.

=====================================  ==========================
Run                                    Result
=====================================  ==========================
``make port-compare`` (twelve runs)    equal at 3,047,125 edges
``full_pass``                          equal at 1,837,978 edges
``idle``                               equal at 20,217 edges
=====================================  ==========================

``make port-compare-fault`` applies ``tests/faults/output_delay.patch``, a
deliberate one-cycle delay of ``s_axis_tready`` at the port, to a copy of
the RTL, and passes only when the comparison reports that port; it did, at
edge 12 of ``queue_full``. The check was also seen to fail on a missing
commit, on a shallow clone, on a kit cell without a model and on a run
that does not end.

Before the SRAM gates were adopted, the trial RTL ran sign-off's design,
bench, coverage and mutants: 27 of 30 mutants and 19 of 20 in control
logic were caught. The survivors are mutations of section 2, under new
numbers: lane 0's gate test enable stuck at 1 (10), ``row_token`` inverted
(17, formerly 16), the reset value of ``op_diag[0]`` (25, formerly 22) and
the basis datapath gate's enable (102). Sign-off set
aside, by its rules and without proof, ``p_ce[2]`` stuck at 1 at the
macro's ``ce_in`` (a RAM's idle pins) and ``scan_en`` stuck at 1 at an
SRAM gate's test enable (scan mode), and drew others in their place. The
synthesis gating changes no RTL and so no draw.

6 Release 1.3
=============

Release 1.3 runs the RTL of release 1.2 at 1.110 ns, so the bench, the
case data and every RTL check are those of 1.2, now at the grade's period
from the design description. The port comparison takes the 1.2 RTL
(commit 6a1507d) as its reference, and both sides run at 1.110 ns. The
next table gives the runs of the release layout's sign-off run (run
record r10).

=====================================  ==========================
Run                                    Result
=====================================  ==========================
``make port-compare`` (twelve runs)    equal at 3,047,125 edges
``full_pass``                          equal at 1,837,978 edges
``idle``                               equal at 20,217 edges
Sign-off mutants, all / control        27 of 30, 19 of 20
``make unit-engine``                   4 of 4, and 4 of 4 failing
                                       on corrupted vectors
=====================================  ==========================

No RTL changed, so no trial RTL ran design, bench and mutants on its
own. The project's clock check, whose targets follow the period (5%,
55.5 ps), was seen to fail on the first 900 MHz layout (register skew
63.5 ps at SS, run record t05) and passed on the release layout.

7 Release 1.4
=============

Release 1.4 lays out the RTL of release 1.2 at 1.110 ns in the compact
outline, so the bench, the case data and every RTL check are those of
1.3. The port comparison keeps the 1.2 RTL (commit 6a1507d) as its
reference. The next table gives the runs of the release layout's sign-off
run (run record r11).

=====================================  ==========================
Run                                    Result
=====================================  ==========================
``make port-compare`` (twelve runs)    equal at 3,047,125 edges
``full_pass``                          equal at 1,837,978 edges
``idle``                               equal at 20,217 edges
Sign-off mutants, all / control        27 of 30, 19 of 20
``make unit-engine``                   4 of 4, and 4 of 4 failing
                                       on corrupted vectors
``make scan-shift-check``              16 chains shift and flush,
                                       108 spare flops skipped
=====================================  ==========================

The spare cells are new logic with no function. Sign-off's equivalence
and RTL checks compare only what an output or a macro can see, so they
do not reach the spare cells, and its structure check flags constant
outputs only on ports. The floorplan check's ``spares`` item holds them
to their rules (count, reach, ties, open outputs, tied clocks, no chain),
and section 3 lists its failing copies. The clock, scan, scan shift and
CI flow checks skip ``spare_*`` by name, because the spare flops' clocks
and scan inputs are tied by design.

8 Release 1.5
=============

Release 1.5 adds REVISION at 0x1F. The 1.4 RTL, bench and cases stay as
they are; ``eco/`` holds the patches of the RTL, the model (with a model
test that a write leaves the register at 0x0105), the generator with the
``revision`` case and its data, and the design description, whose twelve
locked runs read the patched copy's cases. The case reads REVISION after
reset and after a reset in mid-run, reads 0x1E, 0x20 and the other
one-bit neighbours of 0x1F (0x1D, 0x1B, 0x0F, 0x3F, 0x5F, 0x9F), reads it
back to back with other registers, with BAD_COMMAND set and clear around
it, with the response queue full and the east port stalled, inside a
short data packet, and after a write to 0x1F, with STATUS read and
cleared around each step (1,317 cycles, 94 responses).

Sign-off's bench holds twelve runs, all locked, so the case runs as the
project's revision check with the locked bench (design review J1). The
next table gives the checks of release 1.5 and how each was seen to fail.

======================================  ======================================  =====================================
Check                                   Passes on                               Seen to fail on
======================================  ======================================  =====================================
``make revision-check``                 the patched RTL                         REVISION bit 8 stuck at 0 (data
                                                                                0x0005)
``make revision-check-base``            the 1.4 RTL, which must fail on         (a pass there fails it)
                                        response mismatches alone (10)
``make revision-check-gates``           the 1.5 routed netlist                  the 1.4 routed netlist; a synthesized
                                                                                netlist with D of response_value[8]
                                                                                tied low
``make cases-regenerate``               every locked case regenerated from      (byte comparison)
                                        the patched model and generator,
                                        byte for byte
``make eco-taps``                       13 taps of ``flow/eco2.tcl`` on the     a tap moved to another address bit;
                                        1.4 netlist, 4,096 patterns             a wrong function
``make floorplan-final`` (spares with   17 used cells built as the gate list    ``make patch-faults``: a changed
the gate list)                          says                                    function, a missing gate, an input
                                                                                back on its tie, an extra output
``make mask-compare``                   1.5 against 1.4: M1 to M6, V1 to V5     ``make mask-faults``: a cell moved
                                        differ                                  by one site, a shape on a base layer,
                                                                                two top cells, a cut file
======================================  ======================================  =====================================

The revision case is also an extra bench of the 1.5 configuration, so
sign-off's coverage and mutants count it while working; at a release
they count only the locked bench, whose branch coverage is then 98.3%
(run record r12, section 5), the new REVISION conditional being the
branch that it leaves. Sign-off's equivalence check proves the
1.5 routed netlist equal to the synthesis of the patched RTL, which
the project's equivalence step proves equal to the patched RTL. The port comparison runs the
patched RTL against the 1.2 RTL over every locked run and the
full-activity and idle runs. The engine unit tests run on the lane,
quadratic-form and reciprocal RTL, which the patch does not touch.

9 Release 1.6
=============

Release 1.6 builds the 1.5 function as a full implementation: the 1.5
patches of RTL, model, case generator and case data are part of the
tree, and REVISION reads 0x0106. Each REVISION bit comes from a tie cell
that the RTL instantiates (``rtl/dpd_revision.sv``); the simulator takes
the tie cells' models from ``models/``, sign-off from the kit. The model
test that a write leaves the register unchanged now expects 0x0106, and
the ``revision`` case regenerates from the model with 0x0106; no other
case changes. The twelve locked runs read the tree's cases again.

======================================  ======================================  =====================================
Check                                   Passes on                               Seen to fail on
======================================  ======================================  =====================================
``make revision-check``                 the 1.6 RTL                             release 1.5's RTL (the base check)
``make revision-check-base``            release 1.5's RTL (a5ef49c with its     (a pass there fails it)
                                        change), which must fail on response
                                        mismatches alone (10)
``make revision-check-gates``           the 1.6 routed netlist                  (as in release 1.5)
``make cases-regenerate``               every case regenerated from the model   (byte comparison)
                                        and generator, byte for byte
``make floorplan-final`` and CI's       the value that the netlist's ties give  ``make revision-ties-faults`` and
``floorplan-check`` (revision item)     equals specification section 9.9 and    CI: a swapped tie, a spare tie moved
                                        the RTL; 16 ties and 16 spare ties of   40 um, a missing spare tie, a bit
                                        the other kind within 20 um of their    joined to a port
                                        readers
``make grt-overflow``                   no edge of the final global route over  ``make grt-faults``: an added edge,
                                        its adjusted capacity (design review    a log that disagrees, a truncated or
                                        K5)                                     garbled report, no table, the wrong
                                                                                report, a stale report that matches
                                                                                no earlier one
``scripts/layout_split.py``,            (records t08)                           ``tests/split``: unknown masters,
``scripts/tree_wire_split.py``                                                  garbled components, missing power
                                                                                rows, a missing LEF; broken wiring
======================================  ======================================  =====================================

The port comparison runs the 1.6 RTL against the 1.2 RTL over every
locked run and the full-activity and idle runs; the streamed pass, the
24 random reset starts and the engine unit tests run on the 1.6 RTL. The
``revision`` case stays an extra bench of the 1.6 configuration for
coverage and mutants outside a release, and sign-off's equivalence check
sees the ties as constants.

10 Release 1.7
==============

Release 1.7, the wide-bank derivative, builds the 1.6 sources with the
define ``DPD_WIDE_BANKS``, which puts the capture set and the P matrices
into two 256 x 256 macros each (specification sections 7 and 9.10). The
define is set in the derivative's own design description
(``designs/dpd_estimator_wide.json``), which lists ``rtl/sram_256x256.sv``
and ``rtl/dpd_p_wide.sv`` in place of ``rtl/sram_256x128.sv`` and keeps
the bench and the twelve locked runs of 1.6. ``make VARIANT=wide``
selects it. Synthesis, sign-off and the project's checks take the RTL,
the defines and the macro models from the design description that the
build names, so the bench, coverage and mutants simulate the same map
that synthesis builds (design review L2). The function is that of 1.6
at every port, cycle for cycle, and REVISION reads 0x0107.

The locked bench and its case data run unchanged on the derivative's
RTL. Sign-off's lock, design and bench checks of ``dpd_estimator_wide``
passed there in 12 s.

10.1 REVISION by variant
------------------------

The model and the case generator take REVISION by build variant, 0x0106
for the default build and 0x0107 for the derivative. The generator
writes the ``revision`` case for the default and ``revision_wide`` for
the derivative from the same steps, and the two differ only in the 38
responses that read REVISION. ``make cases-regenerate`` regenerates
every case, the locked ones included, and finds each byte-equal (design
review L1).

Each revision check runs the case of the build that make names, as the
next table shows. On another release's RTL the case must fail on
response mismatches alone. The bench stops at its tenth error, so each
such run ends with 10.

==========================  ===================================  ===================================
Check                       Default build (``revision``)         Derivative (``revision_wide``)
==========================  ===================================  ===================================
``revision-check``          passes on the 1.6 RTL                passes on the derivative's RTL
``revision-check-other``    the derivative's RTL fails on        the 1.6 RTL fails on response
                            response mismatches alone (10)       mismatches alone (10)
``revision-check-base``     release 1.5's RTL fails on           release 1.5's RTL fails on
                            response mismatches alone (10)       response mismatches alone (10)
``revision-check-gates``    passes on the 1.6 routed netlist     passes on the derivative's routed
                                                                 netlist (run r14)
==========================  ===================================  ===================================

The floorplan check's REVISION item takes the variant too and reads the
value of the build from the specification, 0x0107 on the derivative.
``make revision-ties-faults`` passes the variant to its faulty copies.

10.2 Held half words
--------------------

On the derivative, ingest holds the first beat of each capture word
(beat 4n or 4n+2) in a register until the second is accepted
(specification section 7.1). No locked run puts a command or a reset
there. The commands and resets of the locked runs fall after beats
4n+3, and the sets with commands after beat 0 run with every chain
disabled. An ingest that loads the register on every accepted beat,
commands included, therefore passes all twelve runs. The case
``held_half`` was written for that gap (design review L3). It contains:

- Two sets cut by a reset after beat 4n+2 (beats 150 and 246), with
  reads, writes or a restart after beats 4n and 4n+2 before it. The
  first reset offers the next set's first beat while ``rst_n`` is low.
  The second keeps ``s_axis_tvalid`` low and is followed by a read in
  the first cycle after it.
- Two short packets that end on beat 4n+2 (beats 38 and 602), each
  followed at once by a full set.
- Reads, writes and restarts after beats 4n and 4n+2 of both full sets,
  from beat 0 to beat 1,022 in the first. Every chain is enabled, so
  every capture beat reaches the coefficients. The second set is sent
  with random gaps in ``s_axis_tvalid``.
- Reads of STATUS, PASS_COUNT, the exponents of chains 0, 1, 4 and 5 and
  two coefficient words at the end.

The bench compares all 256 coefficient beats of the two passes
bit-exact with the model, and the 26 responses. ``make held-half-check``
runs the case with the locked bench on the RTL of the build that make
names, and ``make held-half-check-gates`` on its routed netlist. The case
passes on the RTL of both builds and on the 1.6 routed netlist. On the
derivative's routed netlist it passed in run r14 (82.6 s). In the
derivative's sign-off configuration ``held_half`` is an extra bench
beside ``revision_wide``, so sign-off's coverage and mutants count it
outside a release. At a release they count only the locked bench, and
the project's checks run both cases.

``make held-half-fault`` applies ``tests/faults/held_half_load.patch``,
a deliberate fault that loads the holding register on every accepted
beat, to a copy of the derivative's RTL. The target passes only when
``held_half`` then fails on data mismatches alone. It fails on 10
coefficient mismatches, the bench's error limit, from coefficient beat 0
of the first pass. The
twelve locked runs all pass on the same faulty copy, which is why
``held_half`` exists.

10.3 Ingest unit bench
----------------------

The unit bench ``tests/unit/tb_ingest_readout.sv`` drives ingest and
readout together against a model of the registers and the capture set,
with a stand-in sequencer that takes the coefficient port at random. On
both builds it checks every register, response and coefficient beat and
the rules of both ports. It compares each complete set with the banks
before it releases the set, as a pass end would, and fails a capture
write while the set is held or to two banks at once. ``make unit-ingest``
builds it with the defines of the build's design description and runs
seeds 1 to 3, each of which must end with PASS. CI runs it on every
build, and ``make signoff`` on the build that make names. On the 1 GHz
grade it expects REVISION to read 0x0109, and read 0x0108 in release
1.8.

Under ``DPD_WIDE_BANKS`` the bench checks every capture write as it
comes. Each must write the whole word of one macro, at the macro and
word of its pair of beats, with the second beat in bits 255:128 and the
held first beat in bits 127:0, and no write of a set may be missing.
The bench also compares the holding register (``u_ingest.first_beat``)
with the last data beat 4n or 4n+2 at every falling edge from the second
after that beat is accepted. It reads the register inside the unit because a dropped beat
can never fall between the two beats of a word at the ports. Beats are
dropped only after beat 1,023 of a long packet, and beat 0 of the next
set loads the register before any write uses it, so a register that
dropped beats also load writes no wrong word. The derivative's stimulus
adds commands between the two beats of a word, a short packet that ends
on a first beat right before a full set, a long packet and a reset with
a first beat held.

The bench then drives eleven resets behind beats accepted at edges t to
t+2, where t is the first edge that samples ``rst_n`` low (interface
section 6), in the task ``reset_behind_beats``. The unit's reset is
raised for edge t+3, where the reset stages would deliver it. Four data
resets put beat 4n+3, 4n, 4n+1 or 4n+2 at edge t+2, so the derivative
completes a word or loads the held half there, and two put beat 1,023 at
edge t+2 or t+1. The other five put writes, register and coefficient
reads, a bad command, data beats around a command and the end of a short
packet at those edges. The bench then requires both ports closed, no
capture write or response push after edge t+3, on the derivative every
capture write that was due before it, every register at its reset value,
no response to a read of the window and a full set from beat 0.

The last section checks where a read meets a chain boundary on the east
port (interface section 5). Each case records the transfers at the port
and compares the order of responses and chains with the order that the
rule gives. Every item is also checked against the model as elsewhere in
the bench, so none may be lost or sent twice. The sequencer leaves the
coefficient port free here, so that the readout can fetch each chain's
first beat as early as it allows. The cases are listed in the next table.

=======================  =========================================  ==================
Case                     Stimulus                                   Order required
=======================  =========================================  ==================
Register read in a       chains 0 and 4, ``m_axis_tready`` low for  chain 0, response,
stall on beat 15         40 cycles from the first offer of beat 15  chain 4
                         of chain 0, a read two cycles in
Coefficient read in a    the same with a coefficient read           chain 0, response,
stall on beat 15                                                    chain 4
Second read in a stall   a read during chain 0 answered at the      chain 0, response,
on a response            boundary, the stall from that response's   response, chain 4
                         first offer, a second read two cycles in
Two reads ahead of the   a response held at the stalled port as a   response,
first chain              readout of chain 2 starts, a second read   response, chain 2
                         10 cycles after ``pass_done``, the port
                         released 30 cycles later
=======================  =========================================  ==================

The next table gives the runs of the current RTL. The 1 GHz grade gives
the derivative's figures.

==============  ====  ========  =========  ===========  ==============
Build           Seed  Beats in  Responses  Coefficient  Capture writes
                                           beats        checked
==============  ====  ========  =========  ===========  ==============
Default         1     23,586    255        352          (not checked)
Default         2     23,586    255        354          (not checked)
Default         3     23,586    254        351          (not checked)
Derivative      1     30,574    1,206      354          13,989
Derivative      2     30,512    1,120      352          13,989
Derivative      3     30,508    1,143      356          13,989
==============  ====  ========  =========  ===========  ==============

``make unit-ingest-fault`` applies ``tests/faults/reset_beat_keep.patch``,
a beat register that keeps its beat through reset, to a copy of the
unit's sources. It passes only when each seed reports no error before
the beats ahead of a reset and then ends with FAIL, so that those checks
alone catch the fault. The bench fails on both builds, with 6,221 errors
for each seed on the default and 36,514, 36,569 and 36,506 on the
derivative, and the target also passes with ``VARIANT=1000``. CI runs it
on the default and the derivative, and ``make signoff`` on the build
that make names.

``make unit-readout-boundary-fault`` applies
``tests/faults/readout_boundary_early.patch`` in the same way. With it
the readout fetches a chain's first beat while the previous item still
waits at the port. The target passes only when each seed reports no
error before the reads at chain boundaries and then ends with FAIL.
Each seed fails with 4 errors on every build, one order mismatch in
each case. CI runs it on all three builds, and ``make signoff`` on the
build that make names.

With the fault of ``tests/faults/held_half_load.patch`` the bench fails
on the derivative with all three seeds (24,523, 24,272 and 24,174
errors), on capture words whose held half is wrong and on the register
itself.

10.4 Checks on the build's design description
---------------------------------------------

The port comparison, the streamed pass, the reset starts, the engine
unit tests, the scan shift check, the four-state checks and the clock
check read the RTL, the defines and the macro models of the design
description that the build names. The port comparison runs the
derivative's RTL against the 1.2 RTL (commit 6a1507d), as it does for
1.6, so it holds the derivative to the 1.6 function at every port and
edge. The next table gives the results on the derivative.

=========================================  ===================================
Run                                        Result
=========================================  ===================================
``make port-compare`` (twelve runs)        equal at 3,047,125 edges
``full_pass``                              equal at 1,837,978 edges
``idle``                                   equal at 20,217 edges
``make full-pass``                         917,537 cycles, against 1,048,896
``make reset-starts``                      24 of 24
``make unit-engine``                       4 of 4, and 4 of 4 failing on
                                           corrupted vectors
``make scan-shift-check``, first layout    16 chains of 475 to 476 flops
                                           shift and flush
``make xprop-check`` and                   pass on the first layout's
``xprop-check-synth``                      netlists
Scan shift, four-state and clock checks    pass (run r14): chain 0 of 476
on the final layout                        flops not inverting, chains 1 to 15
                                           of 475 inverting; clock within its
                                           limits at SS, TT and FF
Sign-off coverage                          99.2% of lines, 98.5% of branches
                                           with the extra benches; 99.2% and
                                           98.3% by the locked bench (run r14)
Sign-off mutants, all / control            26 of 30, 19 of 20 (run r14);
                                           survivors 10, 13, 18, 26 and 102
=========================================  ===================================

10.5 Continuous integration
---------------------------

CI keeps the steps of 1.6 on the default build and adds ``unit-ingest``,
``release-netlist``, ``revision-check-other``, ``held-half-check`` and
``held-half-fault`` there. The steps marked ``wide:`` in ``CI_STEPS``
run with ``VARIANT=wide`` on the derivative, as the next table shows
(design review L4).

======================================  ======================================
Step                                    Runs
======================================  ======================================
``wide:ci-signoff``                     sign-off's lock, design, bench,
                                        coverage and mutants of
                                        ``dpd_estimator_wide``
``wide:unit-ingest``                    the ingest unit bench under
                                        ``DPD_WIDE_BANKS``
``wide:synth``,                         synthesis, and the release netlist
``wide:release-netlist-fault``          comparison, which must fail
``wide:place``, ``wide:ci-flow-check``  the flow through global placement
                                        and its checks
``wide:equivalence-place``              the placed netlist against the RTL
``wide:ci-early``                       sign-off's early checks on the placed
                                        DEF
``wide:floorplan-check``                the floorplan and scan targets,
                                        with the REVISION item at 0x0107
``wide:port-compare``                   the twelve runs against the 1.2 RTL
``wide:revision-check``,                ``revision_wide`` on the derivative's
``wide:revision-check-other``           RTL and on the 1.6 RTL
``wide:held-half-check``                ``held_half`` on the derivative's RTL
======================================  ======================================

The default's synthesized netlist must stay that of release 1.6 (commit
0a3485b), which run r13 laid out and signed off, so that its layout and
sign-off stand. ``make release-netlist`` holds it to that netlist's
SHA-256, and ``release-netlist-fault`` runs the same comparison on the
derivative's netlist and passes only when it fails there. The
comparison passed on the default's synthesized netlist and failed on
the derivative's.

11 Release 1.8
==============

Release 1.8, the 1 GHz grade of the derivative, builds the 1.7 sources
with ``DPD_GRADE_1000`` defined beside ``DPD_WIDE_BANKS`` in its own
design description (``designs/dpd_estimator_1000.json``), at a clock of
1.000 ns (specification section 9.11). ``make VARIANT=1000`` selects it.
The define changes REVISION alone, to 0x0108, so the bench, the twelve
locked runs and their case data are those of 1.7, run at the period of
the grade's design description. The model takes 0x0108 for the grade,
and the generator writes the case ``revision_1000`` from the steps of
``revision_wide``. ``make cases-regenerate`` holds it byte-equal with the
other cases.

11.1 Checks on the grade
------------------------

The checks that run on the grade are listed in the next table, with
their results in ``make signoff VARIANT=1000`` (run record r15).

==============================  ==================================  ==============================
Check                           Runs on                             Result
==============================  ==================================  ==============================
Sign-off ``bench``              the twelve locked runs on the       passed (run record t11)
                                grade's RTL
Sign-off ``gatesim``            the locked bench on the grade's     24 of 24 items pass (run
                                synthesized and routed netlists     record r15)
``make port-compare`` and       the grade's RTL against the 1.2     equal at 3,047,125 edges (12
``port-compare-power``          RTL (commit 6a1507d) in the         runs) and 1,858,195 edges
                                twelve runs, ``full_pass`` and      (two power runs)
                                ``idle``, both at 1.000 ns
``make revision-check``         ``revision_1000`` on the grade's    passes
                                RTL
``make revision-check-gates``   ``revision_1000`` on the grade's    passes
                                routed netlist
``make revision-check-other``   ``revision_1000`` on the 1.7 RTL    fails on response mismatches
                                                                    alone (10), as it must
``make revision-check-wide``    ``revision_wide`` (0x0107) on the   fails on response mismatches
                                grade's RTL                         alone, as it must
``make held-half-check`` and    ``held_half`` on the grade's RTL    passes on both (85.7 s on the
``held-half-check-gates``       and routed netlist                  netlist)
``make unit-ingest``            the ingest unit bench with both     seeds 1 to 3 pass (section
                                defines, reading 0x0108             10.3)
``make unit-engine``            the engine's unit benches           4 of 4, each failing on
                                                                    corrupted vectors
``make full-pass``              the streamed pass of eight chains   917,537 cycles
``make scan-shift-check``       every chain of the routed netlist   16 chains, 476 and 15 x 475
                                                                    flops, as in 1.7
``make xprop-check`` and        the four-state reset check on       5 control outputs defined
                                                                    after reset on both
``xprop-check-synth``           the routed and synthesized
                                netlists
``make reset-starts``           ``reset`` from 24 random starts     24 of 24
                                on the grade's RTL
==============================  ==================================  ==============================

Sign-off's coverage and mutants of ``dpd_estimator_1000`` run on the
grade in ``make signoff``, with ``revision_1000`` and ``held_half`` as
extra benches: 99.2% of lines and 98.5% of branches, 26 of 30 and 19 of
20 mutants, with the survivors of 1.7 (run record r15). They are
not in CI, nor is sign-off's bench of the grade, because the grade's RTL
is 1.7's but for REVISION, whose case runs on it in CI.

11.2 Continuous integration
---------------------------

The steps marked ``1000:`` in ``CI_STEPS`` run with ``VARIANT=1000`` on
the grade, as the next table shows.

======================================  ======================================
Step                                    Runs
======================================  ======================================
``1000:ci-signoff``                     sign-off's lock and design items of
                                        ``dpd_estimator_1000``
``1000:unit-ingest``                    the ingest unit bench with both
                                        defines
``1000:synth``,                         synthesis, and the comparison with
``1000:release-netlist-fault``          the 1.7 netlist, which must fail
``1000:place``, ``1000:ci-flow-check``  the flow through global placement
                                        and its checks
``1000:equivalence-place``              the placed netlist against the RTL
``1000:ci-early``                       sign-off's early checks on the placed
                                        DEF
``1000:floorplan-check``                the floorplan and scan targets,
                                        with the REVISION item at 0x0108
``1000:revision-check``,                ``revision_1000`` on the grade's RTL
``1000:revision-check-other``,          and on the 1.7 RTL, and
``1000:revision-check-wide``            ``revision_wide`` on the grade's RTL
======================================  ======================================

The synthesized netlists of the default and the derivative must stay
those of releases 1.6 (commit 0a3485b) and 1.7 (commit 8cfb2ae, SHA-256
beginning 7767b820), so that their layouts and sign-off stand. ``make
release-netlist`` holds each to its SHA-256, on the default and, with
``wide:release-netlist``, on the derivative. ``release-netlist-fault``
runs the comparison on another build's netlist and passes only when it
fails there. With ``VARIANT=wide`` it compares the derivative's netlist
with that of 1.6, and with ``VARIANT=1000`` the grade's with that of
1.7. CI also runs ``unit-ingest-fault`` on the default and the
derivative, and ``unit-readout-boundary-fault`` on all three builds
(section 10.3).

11.3 Clock check
----------------

From this release the clock check judges clock-pin slew against 60 ps at
SS as well as TT, on every build (design review M2). It takes each
mode's constraints from the build, the grade's functional constraints
at 1.000 ns among them, judges its 5% limits on the period that its
session reads, and fails when that period differs from the design
description's. ``make clock-faults`` (``tests/clock/faults.py``) runs it
on two faulty copies of the final layout, each of which must fail. In
the first, one leaf buffer is swapped to BUFx2, which on the grade reads
76.9 ps at SS and fails there, and 50.0 ps at TT, which the former
check, judged at TT alone, would have passed. The second sets a wrong
period. On the grade's layout the check passes with 47.7 ps of
clock-pin slew at SS and 33.7 ps at TT (run record t11).

12 Release 1.9
==============

Release 1.9 builds the grade's sources with ``DPD_ENGINE_GATE`` defined
beside ``DPD_WIDE_BANKS`` and ``DPD_GRADE_1000`` in the grade's design
description, which puts the update engine behind a clock gate of its own
(specification section 9.12). ``make VARIANT=1000`` selects it. The
function is that of 1.8 at every port, cycle for cycle, and REVISION
reads 0x0109. The bench, the twelve locked runs and their case data are
those of 1.8. ``make port-compare`` finds the grade's RTL equal to the
1.2 RTL at all 3,047,125 edges of the twelve runs, as in 1.8. The
grade's RTL is no longer 1.7's but for REVISION, so CI
now runs sign-off's bench of the grade, while its coverage and mutants
stay in ``make signoff``. The checks below hold the gated engine to the
ungated RTL, the synthesis under the gate to 1.8's load-enable gates,
and every build to the reset behaviour of interface section 6 at the top
level.

12.1 Engine lockstep
--------------------

``scripts/engine_lockstep.py`` simulates the grade's RTL twice in one
run. The design under test has the engine gate. The reference is a copy
of the same RTL whose module names take the prefix ``ref_`` and whose
gate define is renamed, so that it is built without the gate. The bench
``tb/tb_engine_lockstep.sv`` holds both beside the locked bench, drives
the reference from the inputs of the design under test and compares
the items below at every rising edge from the first reset on.

- The sequencer's pass and update state, and every engine register that
  holds a value, a state or a valid flag, in the sequencer's update
  pipeline, the P unit, the basis generator, the lanes, the quadratic
  form, the reciprocal and the U, K and G files.
- The pipeline data of the lanes and the quadratic form, and the
  sequencer's read indices, while the reference's valid flag is set.
- The ports.
- The contents of the P and regressor macros, at the end of each pass
  only.

An assertion also requires every P and regressor chip enable to be low
while the gate is closed. A run fails on the first differing register,
on a group of registers that was never compared, on a run in which the
gate never closed, and when the locked bench does not pass.

``make engine-lockstep`` runs the eleven locked runs that start a pass,
four side by side on one thread each. ``queue_full`` starts none, so the
engine's data groups would stay empty there, and it is left out. The
next table gives the runs on the current RTL.

================  ==============  ==================
Run               Edges compared  Edges with the
                                  gate closed
================  ==============  ==================
``malformed``            116,779               1,827
``reset``                263,829               4,124
``config``               232,381               2,483
``enables``              120,120               5,125
``read_behind``          119,271               4,309
``backpressure``         231,488               1,848
``group_ends``           230,949               1,309
``muted``                347,726               3,132
``saturation``           116,232               1,280
``enable_later``         576,170               2,439
``workload``             690,812               2,392
Total                  3,045,757              30,268
================  ==============  ==================

``make engine-lockstep-short`` runs ``saturation`` alone, the shortest
run with a pass through the engine. ``make engine-lockstep-fault``
applies ``tests/faults/engine_enable_late.patch`` to a copy of the RTL.
The fault drops ``begin_pass`` from the enable, so that it rises a cycle
late and the gate holds back the edge at which the basis generator takes
``pass_start`` and init takes the P port. The target passes only when
the lockstep stops on a differing register. It stops at rising edge
1,043 of ``saturation`` on ``u_sequencer.p_ce``, which reads 0 in the
design and 0xF in the reference. The locked bench alone also fails on
the fault, where 10 runs end on the watchdog, but it does not point to
the cause. The lockstep found the fault of the basis generator's busy
term before any layout (design review, section 5).

12.2 Load-enable gates
----------------------

``make gate-count`` counts the clock gates that synthesis made from load
enables in the grade's synthesized netlist (the instances named
``clockgate``), and requires at least 1.8's 227. The grade's netlist has
227, beside the 19 gates of the RTL. ``make gate-count-fault``
synthesizes the grade with the rule of 1.6 to 1.8, which leaves every
register behind a gate of the RTL ungated, and passes only when the
count then fails. It fails at 71 gates.

12.3 Top-level reset beats
--------------------------

The bench ``tb/tb_reset_beat.sv`` drives the whole design through 15
resets of the minimum length of 8 cycles. The first is the power-on
reset, and the other 14 come with beats offered at edges t to t+2, where
t is the first edge that samples ``rst_n`` low (interface section 6). A golden second copy
of the design gets the same ports but never the beats offered as the
reset falls, and every port of the two must agree at every edge, but
``s_axis_tready`` at edges t+1 and t+2. The resets put data beats 4n,
4n+1, 4n+2 and 4n+3 at edge t+2, beat 1,023 completing a set, writes,
reads and restarts in the window, resets inside a set, during a pass and
during a held readout, and a restart alone at edges t+1 and t+2. The
bench fails unless every kind of beat (data beats 4n to 4n+3, a write, a
read and a restart) transfers at edge t+2 of some reset. It also
requires both ports closed while the logic is in reset and no answer to
a read accepted at edge t-3 or later. After each reset a clean run reads
the registers at their reset values, REVISION included, runs a pass of
one chain on a new set and compares every east beat with the golden
copy.

``make reset-beat`` runs the bench on the RTL of the build that make
names, and CI runs it on every build. It passes on all three, each in
1,871,930 edges. ``make reset-beat-fault`` applies
``tests/faults/reset_beat_keep.patch``, the beat register that keeps its
beat through reset, and passes only when the bench passes its power-on
scenario and then fails. It fails with 502 errors on each build. The
bench does not catch ``tests/faults/held_half_load.patch``, with which it
passes on the derivative and the grade, and ``held_half`` covers that
fault (section 10.2).

12.4 REVISION
-------------

The model, the case generator, the revision checks, the floorplan check
and the ingest unit bench take 0x0109 for the grade. The generator
writes ``revision_1000`` with that value, and no other case changed. The
revision checks of the grade are listed in the next table.

==============================  ==================================  ==============================
Check                           Runs on                             Result
==============================  ==================================  ==============================
``make revision-check``         ``revision_1000`` on the grade's    passes
                                RTL
``make revision-check-other``   ``revision_1000`` on release 1.8's  fails on response mismatches
                                RTL, taken from commit 8206e5d      alone (10), as it must
``make revision-check-wide``    ``revision_wide`` (0x0107) on the   fails on response mismatches
                                grade's RTL                         alone (10), as it must
``make unit-ingest``            the ingest unit bench with the      seeds 1 to 3 pass
                                grade's three defines, reading
                                0x0109
==============================  ==================================  ==============================

The floorplan check reads the grade's value from specification section
9.12. On the final layout of run r17 its REVISION item read 0x0109 from
the ties, with 16 ties and 16 spare ties within 1.5 um of the cells that
read their bits, and its four REVISION faults each failed as required.
``revision_1000`` also passes on the grade's final netlist.

12.5 Equivalence with release 1.8
---------------------------------

``make VARIANT=1000 equivalence-open`` proves that the grade with its
engine clock always on equals release 1.8, register by register. It
copies the grade's RTL with three patches (the engine gate's enable tied
high, REVISION set back to 0x0108, and the readout's boundary rule of
release 1.12 taken out, so that the readout is 1.8's), synthesizes the
copy as the grade is synthesized, and takes release 1.8's RTL from
commit 8206e5d.
The proof takes two paired steps through 1.8's RTL synthesized without
clock gates, whose flip-flops name the registers on both sides. The
first proves that netlist against 1.8's RTL as read, and the second
proves it against the copy's netlist, with the 227 load-enable gates of
synthesis read as enables. ``tools/equivalence_registers.py`` fails
the proof unless every register of the reference pairs and the copy
leaves out only the gate's unread enable and reset registers. One paired
run from 1.8's RTL straight to the copy's netlist had no answer after 30
minutes. The target passed at commit 5a12f7b in 141 s, the two steps
taking 81 s and 43 s, and at 9024db1, on the 1.12 RTL, with steps of
128 s and 102 s beside a sign-off run. With the rule patched into 1.8's
RTL instead, the first step had no answer in its 600 s, twice, so the
proof keeps 1.8's RTL as it is and takes the rule out of the copy. The
rule is held by the unit bench (section 10.3) and the port comparison,
whose reference gets it.

``make VARIANT=1000 equivalence-open-fault`` applies
``tests/equivalence/p_read_load.patch`` to the copy as well, which
inverts the load condition of ``u_sequencer.p_rdata_q``, and passes only
when the second step finds the difference at that register.

12.6 Results of run r17
-----------------------

The results of the sign-off and project checks of run r17 on the release
layout, the layout of c9de9c8, are given in the next table (run record
r17). Run r16 on the first 1.9 layout gave the same figures, with the
mutants item failed rather than open, and did not run
``equivalence-open``.

==============================  ==================================  ==============================
Check                           Runs on                             Result
==============================  ==================================  ==============================
Sign-off ``bench``              the twelve locked runs on the       15 of 15 items pass
                                grade's RTL
Sign-off ``gatesim``            the locked bench on the grade's     24 of 24 items pass
                                synthesized and routed netlists
Sign-off ``coverage``           the locked bench with               99.23% of lines, 98.55% of
                                ``revision_1000`` and               branches (99.2% and 98.3% by
                                ``held_half`` as extra benches      the locked bench alone)
Sign-off ``mutants``            30 mutants over all modules and     25 of 30 (bar 26), open,
                                20 in control logic                 17 of 20 (bar 14), passed
``make port-compare`` and       the grade's RTL against the 1.2     equal at 3,047,125 edges (12
``port-compare-power``          RTL in the twelve runs,             runs) and 1,858,195 edges
                                ``full_pass`` and ``idle``          (two power runs)
``make reset-starts``           ``reset`` from 24 random starts     24 of 24
``make scan-shift-check``       every chain of the routed netlist   16 chains of 475 to 476 flops,
                                                                    7,603 flops
``make xprop-check`` and        the four-state reset check on       5 control outputs defined
``xprop-check-synth``           the routed and synthesized          after reset on both
                                netlists
``make engine-lockstep``        the eleven runs with a pass         11 of 11, 3,045,757 edges
``make gate-count``             the synthesized netlist             227 gates, and the fault run fails
                                                                    at 71
``make reset-beat``             the top-level reset bench on the    15 resets with no error, the
                                grade's RTL                         fault run fails
``make equivalence-open``       release 1.9 with the engine clock   passes, and the fault run
                                always on against release 1.8       finds the difference at
                                                                    ``u_sequencer.p_rdata_q``
==============================  ==================================  ==============================

The survivors of the draw over all modules are 5, 11, 13, 18 and 26, and
those of the control draw 91, 97 and 102. Mutants 5 and 11 are new in
1.9. Mutant 5 holds ``engine_reset`` at 0, so the reset no longer holds
the engine gate open. A reset during a pass still reaches the engine,
and no port shows the mutant from any state that the ports can reach
(section 12.8). The assertion
``a_engine_open_in_reset`` fails every locked run with this mutant, but
the mutant runs build the RTL without assertions. Mutant 11 holds the
test enable of lane 0's gate at 1, which changes only power, since every
lane register that holds has its own load enable. Sign-off's proofs of
mutants 5 and 11 ended undecided, also at patience 8. The miss stands in
``signoff/pending``.

12.7 Continuous integration
---------------------------

CI adds the steps in the next table. The full lockstep runs in
``make signoff`` on the grade, with ``engine-lockstep-fault``,
``gate-count``, ``gate-count-fault``, ``equivalence-open`` and
``equivalence-open-fault``.

======================================  ======================================
Step                                    Runs
======================================  ======================================
``1000:ci-signoff``                     sign-off's lock, design and bench
                                        items of ``dpd_estimator_1000``
``1000:gate-count``,                    the load-enable gate count, and its
``1000:gate-count-fault``               failure with the rule of 1.8
``1000:engine-lockstep-short``,         the lockstep on ``saturation``, and
``1000:engine-lockstep-fault``          its stop with the late enable
``1000:equivalence-open``               release 1.9 with the engine clock
                                        always on against release 1.8
``reset-beat``, ``reset-beat-fault``    the top-level reset bench and its
with ``wide:`` and ``1000:``            fault on every build
======================================  ======================================

12.8 Survivors of release 1.9
------------------------------

Sign-off's mutants check of the grade catches 25 of 30 mutants over all
modules and 17 of 20 in control logic, in run r17 on a clean clone of
eb1cbda and again, with the same draw, in a run of the check alone on
c71ddc3. Mutant 103 is set aside by the check's own rule. The check's
netlist of the RTL holds every mutant behind a selector, and it was
built in Verilator as the check builds it, with the port probe of the
port comparison and a second probe of the nets named below bound into
the top. Each survivor was then selected by hand in the twelve locked
runs, and ``reset`` was also run from the random starts of seeds 1 to 24,
with the records compared edge by edge with those of the same build with
no mutant selected. The next table gives each survivor, the first
register or pin at which it differs from the RTL, the answer of the
by-hand runs and the reason why no sequence at the ports shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 19 26 18 32

   * - No.
     - Place and change
     - First difference
     - By-hand runs
     - Test
   * - 5
     - ``engine_reset`` stuck at 0 (``dpd_estimator.sv:64``), the reset
       term of the engine gate.
     - Pin ENA of ``u_engine_gate.u_icg`` is low in reset while
       ``engine_enable`` is low, so the engine clock stops there (8 edges
       of each such reset, 40 edges in ``reset``).
     - Ports equal in all 12 runs and in all 24 random starts.
     - None possible at the ports. A reset during a pass still resets
       the engine at its first edge, since ``engine_enable`` is high
       then. While the gate is closed, every engine register with a reset
       holds its reset value but three, which the next pass reloads before
       use (the basis generator's ``chain`` and ``step``, and the
       quadratic form's ``partial_upper``, read only with
       ``partial_valid``). A check bound into the RTL found no other in
       the twelve runs. Only a start state with the gate closed and an
       engine register off its reset value shows the mutant. A copy of
       the RTL with the mutant and ``u_reciprocal.fetch_count`` starting
       at 5 fails ``saturation`` and ``workload`` with 10 errors from
       coefficient beat 0, and the unchanged RTL with the same start
       passes. The bench cannot set a start state, and only the assertion
       ``a_engine_open_in_reset``, which the mutant runs leave out,
       catches it.
   * - 11
     - Test enable of lane 0's clock gate stuck at 1
       (``clock_gate.sv:15``).
     - Pin SE of ``g_lane[0].u_lane.u_gate.u_icg``, so lane 0 is clocked
       in every engine cycle (10,754 more edges in ``saturation``).
     - Ports equal in all 12 runs and in all 24 random starts.
     - None possible. The lane registers that hold a value (the stage 0
       operands, MR, the accumulators and the coefficient sum) have load
       enables that are also terms of the gate's enable. Every other lane
       register is a pipeline stage, clocked at each edge while a token is
       in stages 0 to 7, so the extra loads are overwritten before a token
       reads them. Power only.
   * - 13
     - Clock inverted at pin CLK of ``u_p.u_p1.u_gate.u_icg``
       (``sram_clock_gate.sv:18``).
     - The gated clock of P macro 1 rises at the falling edge, half a
       cycle early, with the enable of the same cycle.
     - Ports equal in all 12 runs. The macro's output, read a quarter
       period after each rising edge, equals the RTL's at every edge. In
       the same runs without the mutant, none of the 860,486 macro reads
       of P is followed by an access to the same macro in the next cycle.
     - None possible in simulation without delays. The early read data
       stand until the edge that takes them unless the macro is accessed
       in the cycle after the read. A macro is read only at even words,
       in every second cycle of pass A and of each row of pass C, and
       written only at odd words, eight cycles after the reads of the
       row, so the cycle after a macro read is always an odd-word read
       from the held upper half. Only timing analysis sees the change.
   * - 18
     - ``row_token`` inverted in the ``if`` of ``load_valid``
       (``dpd_sequencer.sv:562``).
     - In the check's netlist the inverted condition feeds
       ``load_valid[0]`` alone, so ``u_sequencer.p_load[0]`` is low in row
       cycles without a rewrite load and high in every other cycle. Lane
       0's MR register and clock gate follow it. ``load_lower`` and
       ``p_lower`` keep the unchanged condition, so no P entry is rounded
       where the RTL truncates it.
     - Ports equal in all 12 runs and in all 24 random starts. MR equals
       the RTL's at all 860,425 reads by a rewrite token.
     - None possible. MR is read only by a pass C token in stage 5, at the
       edge after its own load, which the mutant keeps. The extra loads
       come after that edge, and the missing ones fall in row cycles,
       where no token reads MR.
   * - 26
     - Reset value of ``op_diag[0]`` set to 1 (``dpd_sequencer.sv:577``).
     - ``u_sequencer.op_diag[0]`` is 1 from reset to the first engine edge
       of the next pass (1,038 edges in ``saturation``), and then enters
       stage 0 of lane 0 as a diagonal flag without a valid token.
     - Ports equal in all 12 runs and in all 24 random starts.
     - None possible. The flag passes the stages without a token, so the
       lane clock stays closed for it, and the zero that it selects is
       written only for a valid pass C token.
   * - 91
     - ``~init_count[7]`` stuck at 1 in the coefficient write enable
       (``dpd_sequencer.sv:837``).
     - ``u_sequencer.coef_we`` is also high in the second half of init
       (128 cycles of each init), while ``coef_en`` is low.
     - Ports equal in all 12 runs.
     - None possible. The macro's write enable is ``coef_en & coef_we``
       and the read return flag is ``coef_en & ~coef_we``, so neither
       changes. The check's proof did not end within its time.
   * - 97
     - ``coef_returning`` stuck at 1 as the load condition of
       ``coef_rdata_q`` (``dpd_sequencer.sv:627``).
     - ``u_sequencer.coef_rdata_q`` loads at every engine edge and follows
       the coefficient macro's output, readout reads included.
     - Ports equal in all 12 runs. The register equals the RTL's at all
       215,124 reads by error tokens and coefficient updates.
     - None possible. Each user takes the register at the edge after the
       sequencer's own read returns, where the mutant loads the same
       word.
   * - 102
     - ``state == COMPUTE`` stuck at 1 in the enable of the basis
       datapath gate (``dpd_basis.sv:171``).
     - ``u_basis.u_datapath_gate`` is open in every engine cycle, so the
       operand, product, rounding and term registers also load outside
       CAPTURE and COMPUTE, where ``step`` is 15, or 0 after reset.
     - Ports equal in all 12 runs and in all 24 random starts.
     - None possible. Every term of a row is formed from the sample taken
       in CAPTURE, and the loads at step 0 after reset are overwritten at
       step 0 of COMPUTE before the row is written. Power only.

No survivor changes a port, so the bench and its cases are unchanged.
Sign-off's design and bench items of the grade, run again on this tree,
pass 15 of 15 bench items with 5.3 s of simulation for the twelve runs.
The by-hand runs used the grade alone. No gate-level run, proof or
sign-off run of the other two builds was made for these survivors, and
the 24 random starts did not reach a start that shows mutant 5.

``make engine-start`` runs the testbench ``tb/tb_engine_start.sv`` on
the RTL of the build that make names. Before the first edge it deposits
a power-on state: the reset stages at 0, the sequencer, the ingest and
the basis generator idle with no set held, ``u_reciprocal.fetch_count``
at 5 and, on the grade, the engine enable and the gate's reset term at
0, so that the gate is closed. It then applies a reset of the minimum
length of 8 cycles and plays ``saturation`` at the ports, checking every
coefficient beat and response against the case's expected files. The
target passes on all three builds in 116,237 edges, and took 1.3 to
2.3 s on each build in two runs of the three.

``make VARIANT=1000 engine-start-fault`` applies
``tests/faults/engine_reset_lost.patch``, which holds ``engine_reset``
at 0 as mutant 5 does, builds the copy without assertions and passes
only when the bench fails from coefficient beat 0 and on the east port
alone. It fails with 17 errors in 1.4 to 1.5 s: all 16 coefficient beats, and
response 1, whose low bits read unknown. With the assertions left in,
``a_engine_open_in_reset`` also fails from edge 3. In a trial run with
every register started at 0 rather than unknown, the fault gave the same
first coefficient beat as the by-hand run above (0xffc2704b007f4091),
and it passed without the start value of ``fetch_count``. ``make
signoff`` runs ``engine-start`` on every build and the fault target on
the grade, and CI runs neither. The check is the project's own and lies
outside sign-off's bench, so sign-off's mutant count of the grade stays
25 of 30.

The count that binds a release is that of the twelve locked runs alone,
since the extra benches (``revision_1000`` and ``held_half``) count only
outside a release. The release run of eb1cbda caught 25 of 30 over all
modules (survivors 5, 11, 13, 18 and 26) and 17 of 20 in control logic
(survivors 91, 97 and 102, with 103 set aside), the same as run r17 with
the extra benches, and its mutants item failed with the note that the
design's own bench binds at a release. The release run of this work's
last commit gives the count after it (run record r18).

The check's proofs of mutants 5 and 11 end at their CPU limit of 20 s
with empty logs, and its set-aside analyses, which look for a change
that shows only at idle RAM pins or when a gate's test pin rises, end at
15 s. Their command lines were run by hand on the check's own files with
longer limits. The proofs end in 25 s of CPU with a counterexample
(mutant 5 in frame 3, mutant 11 in frame 0), so more time would not prove
either equivalent. The set-aside analysis of mutant 11 proves its
property in 752 s, while that of mutant 5 was still open when its limit
of 1,800 s ran out. Runs of the check with ``patience`` at 4 and at 60,
from configurations that were not committed, wrote the same limits of
20 s and 15 s into the command lines, although sign-off's help says that
``patience`` multiplies every tool's time-out. Raising ``patience``
would therefore change nothing, so it was not committed, and the mutants
item stands in ``signoff/pending`` as a fault of the command.

13 Known weaknesses
===================

These weaknesses are known and are not held by any bar.

- With SHIFTS = 0, the fifth-order terms are weakly excited and P's shared
  exponent rises until rounding makes QA negative. In ``full_pass`` at
  lambda 0.98 each of the eight chains takes the indefinite branch once in
  its second pass (first at update 22 to 47), and ``workload`` ends with
  STATUS.INDEFINITE set. The RTL matches the model bit for bit there, and
  the branch re-initializes the chain as specified; the rates measured
  with the model are in specification section 4.4.
- Sign-off's bench builds the RTL without its assertions, so only the
  simulator runs of ``make sim``, ``full-pass`` and ``reset-starts``
  evaluate them.
- ``reset-starts`` cannot see whether the random start is active: with the
  random option dropped, all 24 starts would be equal and still pass.
- The assertions are enabled by the first edge on which the local reset is
  1, even when the random start leaves it at 1 for a single edge, which is
  shorter than the minimum reset of 8 cycles.
- Five mutants survive the closing run's draw, and mutant 91 in another
  draw; section 2 shows that none changes a port.
- Five mutants survive the derivative's draw in run r14 (10, 13, 18 and
  26 over all modules, 102 in control logic). Mutant 13 inverts the
  clock of the second P macro's gate, so the macro acts half a cycle
  early. The derivative's schedule never accesses a P macro in the cycle
  after a read of it, so the early read data still stands when the
  engine takes it, and no zero-delay simulation sees the change; only
  timing does. It is the one survivor in the derivative's memory map, and
  no test at the ports can catch it. Mutant 18 inverts ``row_token`` in
  the lanes' P load enable and, applied by hand, left the workload,
  config and saturation runs passing on both builds' RTL. Mutant 26
  inverts the reset value of ``op_diag`` bit 0, which ``op_valid`` masks
  until the register is loaded. Mutants 10 and 102 survived on 1.6 too.
  None was proved equivalent.
- The SRAM views are typical only, so paths and power through the macros
  are estimates.
- The units in the README's picture are inferred for cells without a unit
  name, from the registers that they feed.
- The 1.1 bench's exact-edge checks rest on three things that the
  interface does not state: a register read returns the value from before
  its own edge, a configuration beat is taken a fixed number of cycles
  after it is offered (the bench measures this for reads and assumes it
  for writes), and the branch event sits at a fixed cycle of every update.
  Were one of them wrong, the bench would fail rather than pass.
- The decode of the chain pair instead of the chain is caught by one read
  in ``saturation`` only, since the branching chains of ``muted`` are both
  even; the decode of the next chain is caught only because seed 945 puts
  a branch in a chain's last update (the case generator refuses data
  without one).
- In ``muted`` the pass time of the first pass is no longer checked,
  because reads behind the waiting data beat may go ahead of the first
  coefficient beat. Other runs still check pass time.
- The port comparison runs the simulator with four-state values, so the
  random start of the ``reset`` run has no effect there; before reset
  acts both records hold unknown values and compare equal as text.
- The port comparison reads the 1.2 RTL from the repository's history and
  fails in a clone that lacks commit 6a1507d.
- The port comparison samples once a cycle, a quarter period after the
  rising edge; a glitch between samples, or a difference on the scan
  ports, is not seen.
- Sign-off's mutant draw of the 1.1 RTL holds one mutant of the new logic
  (``op_read`` stuck at 0 in the 0x0B read decode, caught by
  ``saturation`` in every run). The rest of the new logic is held by the
  bench cases and the faulty copies of section 4, not by drawn mutants.
- The spare-cell rules were seen to fail on corrupted copies of a placed
  DEF, one of which moves a register outside the die to put it beyond
  every group. No metal-only change has been made with the spare cells.
- The checks that skip ``spare_*`` do so by name. A logic cell given that
  prefix would be skipped too; the floorplan check fails any
  ``spare_*`` name outside the agreed group naming.
- No locked bench run reads 0x1F, so sign-off's release bench, gate-level
  runs, coverage and mutants do not see the REVISION decode. Only the
  project's revision checks do; the 0xFF read in ``malformed`` is the one
  locked read that a decode of five address bits would answer wrongly.
- The revision case's coefficient read of word 0x1F checks only tdest
  and BAD_COMMAND, since its data is undefined before init, so REVISION
  leaking into a coefficient response would not be seen.
- Reads are taken at most one every 4 cycles, and any command follows a
  read by at least 2 (interface section 3), so a REVISION read followed
  by a bad command on the next edge cannot reach the port. A bad command
  followed by a REVISION read on the next edge can, and no case was
  checked for it.
- The gate-level revision run uses the simulator's default seed only.
- The ingest unit bench checks the order of responses and chains at the
  east port in its four boundary cases alone, each with the coefficient
  port free. Its random readouts check that no response falls inside a
  chain, but not that a queued response goes first, because the
  interface gives no bound on the time from a read's acceptance to its
  place in the response queue.
- Release 1.5's checks of its change (``eco_taps.py``, the mask
  comparison, the patch rules of the floorplan check) stay at a5ef49c.
  ``eco_taps.py`` simulated and proved nothing, and the mask comparison
  worked cell by cell and ignored names.
- The floorplan check's revision item requires each spare tie's output
  to be open, so a later metal-only change that moves a bit to its spare
  tie must change that rule with it.
- The global-route check reads the router's own messages (its overflow
  summary and its warning that a route stored no markers), through
  ``tools/router_log.py``; a router that words them otherwise fails the
  check rather than passing it.
- In trial t09 (t7) sign-off read hold at FF 7.6 ps below the flow's on
  the path from a scan input port to its chain's first register, since
  the port budget counts from the mean register latency, which the flow
  estimates. The released layout's worst hold is elsewhere (run r13); the
  flow keeps no extra margin on port paths.
- The ingest unit bench reads an internal register
  (``u_ingest.first_beat``), so it must change with that register's
  name or form.
- The first reset of ``held_half``, after beat 4n+2, offers the next beat
  while ``rst_n`` is low. The RTL takes such a beat at edges t to t+2 and
  then drops it (interface section 6), which the ingest unit bench
  checks since release 1.8, not ``held_half`` itself.
- No make target ran the ingest unit bench before release 1.7, and its
  default run was failing until this release mended it, with the
  INDEFINITE_CHAINS input left unconnected and REVISION expected as 0.
- The ingest unit bench drives the unit's reset input directly, not
  through the reset stages. Since release 1.9 the top-level reset-beat
  bench (section 12.3) covers the stages on every build.
- The grade's idle standard-cell power (2.335 mW, run record t11) has
  0.065 mW of margin under its 2.40 mW goal. A second placement drew
  2.141 mW, so as in 1.7 the tree follows the placement, and any change
  that moves the placement must judge the idle goal again.
- The engine lockstep compares the contents of the P and regressor
  macros only at the end of each pass. A wrong word that is written and
  then rewritten within one pass is seen only through the registers that
  read it.
- No deliberate fault moves the falling edge of the engine enable.
  ``engine_enable_late.patch`` delays its rising edge, so the lockstep
  has not been seen to fail on an enable that falls a cycle early or
  late.
- Sign-off's mutants catch 25 of 30 on the grade against a bar of 26
  (run records r17 and r18). Survivors 5 (``engine_reset`` stuck at 0)
  and 11 (lane 0's gate test enable stuck at 1) change no port in any
  run, and the assertion that catches mutant 5 is left out of the mutant
  runs. Neither is equivalent, and the check's analysis that would set
  mutant 11 aside stops at its CPU limit, which ``patience`` does not
  raise (section 12.8), so the miss stands in ``signoff/pending``.
  Mutant 5 is not a power change alone. From a
  power-on state with the engine gate closed it leaves the engine
  unreset, and a start with ``u_reciprocal.fetch_count`` off zero then
  gives wrong coefficients (section 12.8). Sign-off's bench does not see
  that, and ``engine-start`` now covers it from such a start.
- ``equivalence-open`` proves the copy's netlist, not its RTL. The link
  from the patched RTL to that netlist is the self-check of synthesis
  alone, since equivalence refuses a clock gate with a constant enable
  in a paired run, and a run like the ``equivalence`` target's had no
  answer on the copy after 8 to 10 minutes. The released RTL itself,
  with the gate working, is held to 1.8 only by simulation (the
  lockstep and the port comparison).
- In the reset-beat bench the resets whose beat at edge t+2 is a restart
  (scenarios 11 and 13) cannot show the fault of
  ``reset_beat_keep.patch``, because a kept restart only sets restart
  pending, which reset sets anyway. Scenario 12, with no beat at edge
  t+2, reports no error on the fault either. The other eleven resets
  after power-on catch it.

14 Releases 1.10 to 1.12
========================

Releases 1.10, 1.11 and 1.12 add the readout's boundary rule to the
three builds (specification section 9.13). This section gives what was
added or changed for them, and the results of their record runs r20,
r21 and r22 (run record r19).

14.1 The rule
-------------

The ingest unit bench's last section (section 10.3) holds the rule in
four cases and fails on the readout without it in all four, on all
three builds and seeds 1 to 3 (4 order mismatches a seed, 0 before the
section). ``unit-readout-boundary-fault`` applies
``tests/faults/readout_boundary_early.patch`` and must see that failure;
it runs in CI on all three builds.

The port comparison now applies ``tests/ports/readout_boundary.patch``
to release 1.2's RTL, whose ``dpd_readout.sv`` is the tree's without the
rule. With the patch every build is equal to it in the twelve locked
runs (3,047,122 edges) and the two power runs (1,858,210 edges). Without
it, 4 of the twelve runs differ (``backpressure``, ``muted``,
``enable_later`` and ``workload``) at the first chain boundary of a
readout, where the tree offers the next chain's first beat later. The
comparison therefore says that the rule is the only change at the ports
since 1.2 outside REVISION, but it does not test the rule; the unit
bench does.

The readout's rate and the cost of responses between chains
(specification section 6.4) were measured with a scratch bench on the
readout alone, and the west port's rates (interface section 3) with one
on the whole RTL. Neither bench is kept, and no bench of the project
checks these figures.

The grade's proof against release 1.8 takes the rule out of its copy
(section 12.5). REVISION moved to 0x010A, 0x010B and 0x010C in the RTL,
the model, the REVISION cases, the reset-beat bench and the unit bench.

14.2 Results
------------

==============================  ==================  ==================  ==================
Check                           1.10 (r20)          1.11 (r21)          1.12 (r22)
==============================  ==================  ==================  ==================
Sign-off                        PASS, 30 passed     FAIL: goals (cell   OPEN: mutants
                                                    area)
Sign-off ``bench``              15 of 15            15 of 15            15 of 15
Gate-level bench                24 of 24            24 of 24            24 of 24
Coverage, lines / branches      99.20 / 98.48%      99.23 / 98.55%      99.23 / 98.55%
Mutants, all                    27 of 30            26 of 30            25 of 30
Mutants, control                18 of 20            18 of 20            18 of 20
Port comparison, 14 runs        equal               equal               equal
Reset from 24 random starts     24 of 24            24 of 24            24 of 24
Project checks on the layout    pass                pass, after the     floorplan
                                                    specification's     utilization and
                                                    REVISION fix        global route fail
==============================  ==================  ==================  ==================

The survivors of the draws are in run record r19; none lies in the
rule's code.
