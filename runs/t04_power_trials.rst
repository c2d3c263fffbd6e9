.. ----------------------------------------------------------------------
.. t04_power_trials.rst
.. Release 1.2 trials: SRAM and register clock gates
.. ----------------------------------------------------------------------

============================================
Trials t04: Release 1.2 Layouts
============================================

1 Measures
==========

The baseline of run r08 put 21.5 mW of the 1.1 layout's 34.7 mW (net of
the IR allowance) in the SRAM clock pins and 1.9 mW of its idle 3.1 mW of
standard-cell power in registers that are clocked while they hold. Two
measures were taken from it, both before any layout:

- each SRAM wrapper clocks its macro through an ICGx5 enabled by the
  macro's ``ce``, with ``scan_en`` on its test enable;
- synthesis turns load enables shared by eight register bits or more into
  ICGx1 clock gates, where the registers are not already behind a gate of
  the RTL: 187 gates for 1,412 bits.

The trial RTL ran ``signoff run --only design,bench,coverage,mutants``
before the layout: all passed, with 27 of 30 and 19 of 20 mutants caught
(doc/verification.rst, section 5), and the port comparison found the
twelve runs equal to 1.1 at every edge. The gated netlist proved equal to
the RTL. Each trial below was built to GDS with the flow at 8 threads (the
third also at 6, with the same final DEF) and judged by sign-off.

2 Trials
========

The first SRAM gate was an ICGx8DC, the strongest in the kit, which drives
the 25 fF clock pin at about 30 ps of transition at TT. Detailed placement
could not place it anywhere (DPL-0036: "taps, blocks, ports or supply
wiring leave no place"): the DC gates have M2 shapes, which the supply via
stacks leave no room for. The ICGx5, the strongest gate with M1 pins only,
took its place.

Trial 0 was the first layout to GDS. The outline had been sized again
from the gated netlist, whose area is smaller, and came out 240.354 x
160.920 um, so every pin moved; the LEF view's difference from 1.1 showed
it. The floorplan now takes the core frozen with the RTL. Its sign-off was
stopped once the cause was known; up to then only ``frozen`` had failed,
since it could not run on a start DEF with no cell, so the start DEF now
also holds the ten macros.

Trial 1 rebuilt the layout on the frozen outline, and its whole sign-off
failed in ``electrical`` and ``record`` (the record still held 1.1's
figures). ``electrical`` read one net over the cells' slew limit::

    fail slew/func/SS: 3 pins over; worst rebuffer2421/A 0.3486 ns (at most 0.32),
         rebuffer2420/Y 0.3373 ns (at most 0.32)

A setup repair had left a 44 um wire behind an INVx1. The routed stage
read it under the limit, while the flow's own extraction of the final
layout reads 369 ps, close to sign-off. Worst hold at FF was +8.5 ps, on a
scan link between two gated branches of the tree, where the capture clock
came 26 ps later than the launch; the routed stage had given a delay cell
only to short links within one leaf (1,279 of them, under 25 ps).

Trial 2 kept trial 1's placement and reran the routed stage with a delay
cell on every scan input under 20 ps (1,130 cells) and slew repair with a
20% margin. Hold at FF rose to +11.7 ps and setup was +55.7 ps at SS, but
the same net still failed ``electrical``: the routed stage's slew repair
did not see it.

Trial 3 rebuilt the layout on the frozen outline with a slew limit of
250 ps in the flow's constraints, so that every stage's repair keeps slews
well inside the cells' 320 ps. ``slack`` and ``electrical`` passed, with
setup +56.8 ps at SS and hold +12.9 ps at FF; 1,204 scan inputs took a
delay cell. This is the layout of run r09.

The next table gives the trials, from sign-off's slack and electrical
checks.

=====  ===================================  ============  ============  =============
Trial  Change                               Setup (ps)    Hold FF (ps)  Slews over
=====  ===================================  ============  ============  =============
1      gates, frozen outline, leaf links    +51.1         +8.5          3 pins
2      every scan input under 20 ps         +55.7         +11.7         3 pins
3      slew limit of 250 ps in the flow     +56.8         +12.9         0
=====  ===================================  ============  ============  =============

Trial 1's whole sign-off also measured power on its layout: 13.991 mW net
of the allowance at full activity (28.991 mW with it), of which 3.436 mW
in the SRAMs and 10.555 mW in the standard cells, and 2.896 mW idle. The
register gates removed most of the reciprocal's (0.55 to 0.10 mW) and
much of the sequencer's and quadratic form's register power; the lanes,
whose registers were already behind their own gates, did not change.

3 Unchecked
===========

Trials 2 and 3 ran only ``slack`` and ``electrical``; their other checks
are those of run r09. Trial 0's sign-off was stopped, and trial 1's power
is not that of the release layout.
