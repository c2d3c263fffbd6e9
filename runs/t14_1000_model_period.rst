Trial t14: the minimum period of the 1.9 timing models
=======================================================

The SS timing model of release 1.9 (views of 23da72b, layout of run r17)
gave the ``clk`` pin a minimum period of 1,003.7 ps, above the 1.000 ns
clock, while sign-off's setup slack at SS was +41.9 ps, so that a model
consistent with sign-off would give at most 958.1 ps. The released 1.6
and 1.7 models were about 7 ps above their own figures (1,072.75 against
1,065.6 ps, and 1,073.97 against 1,067.0). This trial traced both
differences on the routed databases of runs r13, r14 and r17 and on
sign-off's parasitics of the same layouts. No layout was built.

1 Runs
------

Each run below is one session of the layout tool's timer at SS with the
corner's libraries, the routed database, a parasitics file and the
grade's functional constraints read as the view script reads them
(propagated tree, no clock port driver). The timer's least period is its
own search over register-to-register setup paths, the figure that
``report_clock_min_period`` prints. The model is the one that
``write_timing_model`` writes in the same session.

==========================================================  ===========  ==========
Session on the 1.9 layout at SS                             Timer (ps)   Model (ps)
==========================================================  ===========  ==========
Flow's parasitics, as the views are written                 965.02       1,003.72
Same, common-path pessimism removal off                     1,009.39     1,010.80
Same, sign-off's copies of the sequential libraries         965.02       1,003.72
Same, clock derates set to 1.0                              959.73       973.01
Same, lane endpoints given a false path                     963.79       999.65
Same, basis generator endpoints given a false path          965.02       1,003.72
Same, lanes' ``k1_upper`` endpoints given a false path      964.09       1,003.72
Sign-off's parasitics                                       957.60
Sign-off's parasitics, removal off                          1,003.08
==========================================================  ===========  ==========

On the 1.6 layout the same session gave 1,071.58 ps from the timer and
1,072.75 ps from the generator, and 1,111.69 and 1,116.97 ps with the
removal off.

2 Diagnosis
-----------

The generator's minimum period is not the timer's least period on the
1.9 layout. It is set by the lanes' paths: with the lane endpoints out of
the search it falls by 4.1 ps, while the basis generator's endpoints, the
worst without pessimism removal, do not move it. Its 1,003.7 ps lies
within 0.3 ps of the lanes' worst path timed without removal (the
multiplier path into ``k2_upper[27]`` of lane 0, 1,003.5 ps, whose
removal is 39.5 ps). The launch and capture clocks of such a path share
the engine gate, a leaf buffer, the lane gate and the buffers below it. So the generator
keeps most of the pessimism of the clock path that the lanes share below
the engine gate and the lane gates. In 1.6, where the lanes sit below
their own gates alone, it stays within 1.2 ps of the timer. With the
clock derates at 1.0 the generator is still 13.3 ps above the timer,
which the removal alone does not explain. The generator's source was
not read, so the rule by which it treats the gated branches was not
established further.

The rest of the difference is the extraction. The views are timed on
the flow's own extraction of the layout (``6_final.spef``), which a new
extraction in the layout tool with the flow's via resistances reproduces.
Sign-off extracts the layout again with the kit's rules and via
resistances in the open extractor, and its parasitics read the 1.9
layout 7.4 ps faster at SS. On the 1.6 and 1.7 layouts that difference
is 5.5 and 6.6 ps, which with 1.6's 1.2 ps of generator pessimism is
the excess of about 7 ps of the released models.

3 Fix
-----

``scripts/write_views.tcl`` now writes each model and then sets its
minimum period of ``clk`` to the timer's least period of the same
session. The views of all three builds were rebuilt by ``make views``,
``make VARIANT=wide views`` and ``make VARIANT=1000 views`` from their
release layouts, which each rebuild reached byte for byte (final DEF
SHA-256 297fa08c..., dfaa6206... and aaad24a8...). Only the minimum
period lines changed.

``make signoff-periods`` times sign-off's parasitics of each release
layout (``scripts/least_period.tcl``) and writes the figures into
``tests/cases/least_period_*.csv``, and ``make model-period`` holds
every committed model to within 8 ps of them. The next table gives the models before and after.

=====  ======  ===========  ==========  =============
Build  Corner  Before (ps)  After (ps)  Sign-off's
                                        parasitics (ps)
=====  ======  ===========  ==========  =============
1.6    SS      1,072.75     1,071.58    1,066.11
1.6    TT        764.08       764.08      761.16
1.6    FF        599.72       599.72      597.28
1.7    SS      1,073.97     1,073.97    1,067.42
1.7    TT        765.38       765.38      761.42
1.7    FF        599.88       599.88      597.27
1.9    SS      1,003.72       965.02      957.60
1.9    TT        721.79       696.78      692.89
1.9    FF        563.93       556.99      554.66
=====  ======  ===========  ==========  =============

``make model-period-fault`` reads the SS model of 23da72b in place of the
committed one and fails on it alone:

.. code-block:: text

   FAIL 1000     SS  model  1003.72 ps  sign-off   957.60 ps  difference +46.12 ps (bound 8.0)
   model_period.py: FAIL (3 failed)
   model-period-fault: the check fails on the SS model of 23da72b

At that point the committed TT and FF models of 1.9 also failed (+28.90
and +9.27 ps); with the rebuilt views only the replaced SS model fails.

4 Not checked
-------------

- The generator's treatment of gated branches was read only from its
  results; its 13.3 ps above the timer without clock derates was not
  explained.
- Why the flow's extraction reads slower than sign-off's was not traced
  beyond the two extractors and their via resistances.
- At TT and FF sign-off's worst setup slack is that of a port path, and
  sign-off's report gives each endpoint's worst path only, so its worst
  register-to-register slack at those corners is not printed. The figures
  come from the project's timer on sign-off's parasitics, which at SS
  gives 957.6 ps against sign-off's 958.1 ps.
