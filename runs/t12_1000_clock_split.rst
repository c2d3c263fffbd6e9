Trial t12: clock power of the 1.8 layout by branch
===================================================

The clock of release 1.8 (run r15, commit 8206e5d) fans out from the port
``clk`` through a trunk of clock buffers to 245 clock gates and 550
ungated registers, and the gates feed the other 7,051 registers and the
six SRAMs. Idle, the standard cells draw 2.335 mW, and most of it is the
trunk, which runs in every cycle whatever the design does. This trial
splits the clock network of the routed layout by branch and by gated
domain, at full activity and idle, and estimates what the planned means
would save. No layout was built, and nothing was timed.

The split walks the routed netlist from ``clk`` through buffers and clock
gates (``CLK`` in, ``GCLK`` out) to every register ``CLK`` pin and SRAM
``clk`` pin, and takes each cell's power from the instance tables of
sign-off's two power runs of r15 (``dpd_estimator_1000``, cycles 1,040 to
1,837,680, and ``dpd_estimator_1000-idle``, cycles 120 to 20,080). A gate
is open in a cycle when its output rises, read from the runs' activity as
the ``GCLK`` toggle rate over that of ``clk``. It ran on copies of r15's
routed netlist and of the two run folders, whose DEF hash equals the
one that both runs record:

.. code-block:: text

   python3 scripts/clock_split.py --netlist <r15>/6_final.v \
       --idle <r15>/dpd_estimator_1000-idle --full <r15>/dpd_estimator_1000 \
       --out <r15>/clock_split.txt
   clock_split: PASS

The engine is the part whose clock could stop between passes: the lanes,
``u_basis``, ``u_qform``, ``u_reciprocal``, the U, K and G files, ``u_p``
with the P banks' gates, the regressor's gate, and 446 registers of
``u_sequencer`` matched by name (section 6). Everything else is free:
``u_ingest``, ``u_readout``, the rest of the sequencer, ``reset_stage``,
the capture and coefficient SRAM gates and the spare cells. Power is
sign-off's at TT, and standard cells are ``power_mw - macro_power_mw``.
The registers' clock pins have no power of their own in the instance
table, so a register's internal power stands for its clock pin. Idle this
is the clock pin alone, since no engine register toggles in the idle
run; at full activity it includes the data pins.

1 Clock network
---------------

The next table gives every standard cell of r15 once. The split sums to
sign-off's standard-cell power to the microwatt in both runs.

===============================  ======  =========  ==========
Item                             Cells   Idle (mW)  Full (mW)
===============================  ======  =========  ==========
Trunk buffers                       200      1.396       1.396
Clock gates                         245      0.095       0.141
Buffers behind gates                777      0.042       1.339
Registers (whole power)           7,601      0.761       4.753
Other standard cells             51,124      0.040       6.098
Standard cells                               2.335      13.727
===============================  ======  =========  ==========

The trunk is 60% of the idle power. Trial t11 counted the tree by cell
(111 BUFx12f for 0.944 mW); by position, 83 of those sit on the trunk
and draw all of the 0.944 mW, and the other 28 are behind gates.

2 Trunk
-------

The trunk holds 200 buffers and no inverter. The next table gives them by
cell and by fan-out: a buffer is engine or free when every gate and
ungated register below it is, and mixed otherwise. A free-running buffer
draws the same in both runs, and the trunk's leakage is under 0.001 mW.

=============  =====  =========  =========
Trunk buffers  Count  Idle (mW)  Full (mW)
=============  =====  =========  =========
BUFx12f           83      0.944      0.944
BUFx4            104      0.391      0.391
BUFx8             13      0.061      0.061
Engine only      101      0.605      0.605
Free only         23      0.098      0.098
Mixed             76      0.693      0.693
=============  =====  =========  =========

The next table gives the trunk by level, level 1 being the buffer on the
port.

=====  =======  ===============================  =========
Level  Buffers  Cells                            Idle (mW)
=====  =======  ===============================  =========
1            1  1 BUFx12f                            0.021
2            7  4 BUFx4, 3 BUFx8                     0.033
3            6  5 BUFx12f, 1 BUFx8                   0.078
4           18  10 BUFx12f, 3 BUFx4, 5 BUFx8         0.181
5           25  16 BUFx12f, 9 BUFx4                  0.169
6           34  23 BUFx12f, 9 BUFx4, 2 BUFx8         0.456
7           72  28 BUFx12f, 42 BUFx4, 2 BUFx8        0.329
8           37  37 BUFx4                             0.128
=====  =======  ===============================  =========

3 Gated domains
---------------

The 245 gates are 12 of the RTL's ``clock_gate``, 6 ``sram_clock_gate``
and 227 that synthesis made from register enables. A synthesized gate
takes the unit of its registers, and no gate feeds registers of two
units or of both engine and free. The next table gives each unit's gates,
the registers and buffers behind them, the mean share of cycles in which
the unit's gates are open, and the power of the whole domain (gates,
registers and buffers).

============  ======  =====  =========  =======  ========  ========  =========  =========
Unit          Class   Gates  Registers  Buffers  Open      Open      Idle (mW)  Full (mW)
                                                 idle (%)  full (%)
============  ======  =====  =========  =======  ========  ========  =========  =========
g_lane[0]     engine      1      1,124      120      0.00     90.77      0.000      2.411
g_lane[1]     engine      1      1,076       92      0.00     90.99      0.000      2.281
u_basis       engine      4        838       93      0.00      1.06      0.001      0.038
u_g_file      engine      1        768       80      0.00      3.57      0.000      0.048
u_k_file      engine      1        768       80      0.00      3.57      0.000      0.049
u_u_file      engine      1        512       42      0.00      0.45      0.000      0.005
u_p           engine     26        192       24      0.00     21.41      0.009      0.142
u_qform       engine     25        199       25      0.00      4.40      0.009      0.033
u_reciprocal  engine     70        524       75      0.00      1.82      0.024      0.055
u_regressor   engine      1          0        0      0.00      0.89      0.001      0.001
u_sequencer   both       62        474       67      3.37     25.13      0.056      0.356
u_ingest      free       31        356       48      0.00      0.02      0.011      0.011
u_readout     free       18        220       31     38.89     38.89      0.113      0.115
u_cap0        free        1          0        0      0.00      0.26      0.001      0.001
u_cap1        free        1          0        0      0.00      0.26      0.001      0.001
u_coef        free        1          0        0      0.00     10.72      0.001      0.002
Sum                     245      7,051      777                          0.230      5.550
============  ======  =====  =========  =======  ========  ========  =========  =========

Eleven gates open in the idle run, all synthesized and all free, as the
next table lists. The readout's second output stage and the sequencer's
interval count are clocked in every idle cycle, and the update cycle
count until it stops at 1,023. Together their domains draw 0.144 mW
idle, 0.110 mW of it the readout's. The split shows that their enables
are high while idle, not why.

=====================  ==============================  =====  ===========
Gates                  Registers                       Count  Idle cycles
                                                              open
=====================  ==============================  =====  ===========
clockgate$_26, _27     ``u_sequencer.interval_count``     16       19,960
clockgate$_39 to _44   ``u_readout.s2_word``              48       19,960
clockgate$_45          ``u_readout.s2_dest`` and           7       19,960
                       four stage flags
clockgate$_5, _6       ``u_sequencer.update_cycle``       10          914
=====================  ==============================  =====  ===========

4 Ungated registers
-------------------

The next table gives the 550 registers clocked from the trunk, by unit
and class. A register has a load enable when synthesis named it an
enabled flop, and then holds its value through a feedback mux; a hold
written as a mux in the RTL is not seen.

============  ======  =========  ======  =======  =========  =========
Unit          Class   Registers  Enable  Without  Idle (mW)  Full (mW)
============  ======  =========  ======  =======  =========  =========
g_lane[0]     engine         40       0       40      0.049      0.054
g_lane[1]     engine         43       0       43      0.052      0.057
u_basis       engine         16      10        6      0.019      0.019
u_p           engine          3       1        2      0.004      0.006
u_qform       engine        100       7       93      0.121      0.123
u_reciprocal  engine         22       5       17      0.027      0.027
u_sequencer   engine        166      97       69      0.202      0.205
u_sequencer   free           38      28       10      0.046      0.046
u_ingest      free           62       9       53      0.075      0.074
u_readout     free           57      21       36      0.069      0.069
(top)         free            3       0        3      0.004      0.004
Sum                         550     178      372      0.668      0.683
============  ======  =========  ======  =======  =========  =========

The next table sums the registers' internal power, the clock pins, by
class and by whether a gate is above them.

=========================  =====  =========  =========
Registers                  Count  Idle (mW)  Full (mW)
=========================  =====  =========  =========
Engine, ungated              390      0.474      0.478
Engine, gated              6,281      0.000      3.421
Free, ungated                160      0.194      0.192
Free, gated                  770      0.089      0.103
=========================  =====  =========  =========

5 SRAM gate feeds
-----------------

Each SRAM gate hangs on the trunk and drives its macro's ``clk`` pin
with no buffer between. The next table gives the trunk net into each
gate and the buffers on the path from the port, each of which also feeds
other gates or registers. Only the last buffer of each P bank's path and
of the regressor's feeds engine sinks alone.

========================  ==================  ==============================  =========
Gate                      Trunk net           Buffers from the port           Path idle
                                                                              (mW)
========================  ==================  ==============================  =========
u_cap0.u_gate.u_icg       clknet_leaf_28_clk  4 BUFx12f, 2 BUFx8                  0.075
u_cap1.u_gate.u_icg       clknet_leaf_28_clk  the same as ``u_cap0``              0.075
u_coef.u_gate.u_icg       clknet_leaf_55_clk  4 BUFx12f, 1 BUFx8, 1 BUFx4         0.070
u_p.u_p0.u_gate.u_icg     clknet_5_10__f_clk  4 BUFx12f, 1 BUFx4                  0.076
u_p.u_p1.u_gate.u_icg     clknet_5_11__f_clk  4 BUFx12f, 1 BUFx4                  0.077
u_regressor.u_gate.u_icg  clknet_leaf_12_clk  3 BUFx12f, 1 BUFx4                  0.068
========================  ==================  ==============================  =========

The paths share ``clkbuf_0_clk`` (0.021 mW, 795 sinks below), and the P
banks and the regressor also share ``clkbuf_2_2_0_clk`` and
``clkbuf_3_0__f_clk`` (148 sinks).

6 Savings of the planned means
------------------------------

The sequencer's registers are counted with the engine by name. The next
table gives the count matched for each name; ``p_half`` matched no
register of the netlist.

==============  =======  ==============  =======  ==============  =======
Register        Matched  Register        Matched  Register        Matched
==============  =======  ==============  =======  ==============  =======
op_valid              2  g_rd_index            8  pending              48
op_mode               2  p_lower               2  forced                1
op_first              2  p_half                0  p_ce                  4
op_last               1  p_returning           1  p_we                  1
op_lower              2  coef_returning        1  p_addr                8
op_diag               2  p_rdata_q            96  p_wdata              96
p_load                2  coef_rdata_q         48  magnitude_bits       23
u_rd_index            8  exponents            48  x_sample             32
k_rd_index            8
==============  =======  ==============  =======  ==============  =======

**Engine gate.** While no pass runs, an engine gate would stop the engine
registers' clock pins, the engine gates' own clock pins and the trunk
buffers that feed the engine alone. The next table gives what they draw
in r15. Idle the engine waits in every cycle, and at full activity in
0.09% of them (``u_sequencer.running`` low), so the full column is the
idle power times 0.0009. With the tree kept as built, a new gate would
sit above each of the 42 highest engine-only trunk buffers, each costed
at the mean idle power of the six SRAM gates (ICGx5, 0.001 mW).

=======================================  ======  =========  =========
Item                                     Cells   Idle (mW)  Full (mW)
=======================================  ======  =========  =========
Engine-only trunk buffers                   101      0.605      0.001
Engine gates (clock pins)                   166      0.057      0.000
Buffers behind engine gates                 666      0.000      0.000
Engine register clock pins, ungated         390      0.474      0.000
Engine register clock pins, gated         6,281      0.000      0.000
Stopped                                              1.136      0.001
42 new gates                                        -0.032     -0.032
Saving                                               1.105     -0.031
=======================================  ======  =========  =========

Idle, the standard cells would draw about 1.23 mW against 2.335 mW. At
full activity the engine runs in nearly every cycle, so the gate saves
nothing and costs its own cells. The estimate leaves out the gate's
enable logic, any trunk buffer the gates would need, and the leakage,
which stays.

**Planned trunk.** The trunk holds 200 buffers for 1.396 mW, of which the
76 mixed buffers draw 0.693 mW. If a trunk split into engine and free
branches drew in proportion to the sinks below each buffer, the engine
share of the mixed buffers would stop with the engine gate as well:
0.418 mW idle, on top of the engine gate's 1.105 mW, and 0.000 mW at full
activity.

**Synthesized gates under the engine gate.** Of the 227 synthesized
gates, 156 are engine and 71 free, as the next table gives. The engine
ones close in the idle run already, and draw 0.057 mW through their clock
pins, which is counted in the engine gate's figure above.

============  ======  ====  =========  =========  =========
Unit          Engine  Free  Registers  Idle (mW)  Full (mW)
============  ======  ====  =========  =========  =========
u_reciprocal      70     0        524      0.024      0.026
u_sequencer       35    27        474      0.023      0.041
u_qform           25     0        199      0.009      0.011
u_p               24     0        192      0.008      0.021
u_basis            2     0         13      0.001      0.001
u_ingest           0    30        226      0.010      0.010
u_readout          0    14        104      0.012      0.012
Sum              156    71      1,732      0.086      0.121
============  ======  ====  =========  =========  =========

**Leaf sizing.** A leaf is a buffer that drives register clock pins. All
806 leaves are BUFx4 but 20 BUFx8 behind gates, and they drive 9.4
registers on average. The 85 leaves on the trunk drive fewer (6.1 to 7.1)
and draw 0.340 mW idle. The next table gives them by cell, class and
place.

=====  ======  ======  ======  =========  ========  =========  =========
Cell   Class   Place   Leaves  Registers  Per leaf  Idle (mW)  Full (mW)
=====  ======  ======  ======  =========  ========  =========  =========
BUFx4  engine  gated      606      6,187      10.2      0.000      1.042
BUFx4  engine  trunk       52        319       6.1      0.205      0.205
BUFx4  free    gated       95        697       7.3      0.028      0.035
BUFx4  free    trunk       13         92       7.1      0.053      0.053
BUFx4  mixed   trunk       20        139       7.0      0.082      0.082
BUFx8  engine  gated       12         94       7.8      0.000      0.002
BUFx8  free    gated        8         63       7.9      0.014      0.014
Sum                       806      7,591       9.4      0.383      1.433
=====  ======  ======  ======  =========  ========  =========  =========

The saving of resized leaves was not estimated, since it needs the
library's pin power and a rebuilt tree.

7 Check
-------

The split fails unless every register clock pin is reached from ``clk``,
except spare flops whose clock is tied low, and unless it sums to
sign-off's standard cells within 1%. In r15 it reached all 7,601
registers, 245 gates and six SRAMs, and the 108 spare flops are tied low.
``tests/split/clock_faults.py`` runs the split on r15's inputs and on
three copies made in a temporary folder, and each copy failed:

.. code-block:: text

   cut_leaf: output of clkbuf_leaf_0__008947_ renamed from clknet_leaf_0__008947_; exit 1 as required:
     clock_split: FAIL: 7 register clock pins are not reached from clk (e.g. u_readout.g_entry[0].stored[12]$_DFF_P_)
   raised_total: full-activity power_mw times 1.02; exit 1 as required:
     clock_split: FAIL: the full split sums to 13.727 mW, sign-off's standard cells to 14.227 mW, over 1% apart
   lost_activity: idle activity of clockgate$_1.GCLK left out; exit 1 as required:
     clock_split: FAIL: .../lost_activity: no activity for the pin clockgate$_1.GCLK
   clock_faults.py: PASS (3 of 3 faults caught)

8 Not told or not checked
-------------------------

The instance table gives no power by pin, so the registers' clock-pin
power at full activity is not separated from their data pins, and the
gated engine registers' 3.421 mW is an upper bound for their clock pins.
Load enables are read from synthesis's register names. Which of the 160
free ungated registers could take a gate, and why the readout's stage
gates stay open idle, is not judged here. ``p_half`` matched no register,
and the 195 registers of ``u_p`` (its held read and write words and
three flags) were
counted with the engine along with the P banks' gates. The savings assume
the tree as built, with no rebuild, timing, slew or placement of the new
gates, and the planned trunk's share assumes buffer power in proportion
to the sinks below. The SRAMs' own clock power is part of the macro power
on typical-only views and was not split. The DEF was not read; the walk
uses the routed netlist alone.
