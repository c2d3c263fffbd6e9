.. ----------------------------------------------------------------------
.. t07_eco2_trial.rst
.. Release 1.5 trials: REVISION on spare cells
.. ----------------------------------------------------------------------

=============================================
Trials t07: REVISION as a Metal-Only Change
=============================================

1 The patch
===========

Release 1.5 adds REVISION at 0x1F (0x0105) to the routed 1.4 layout
(run r11, final DEF SHA-256 0b57695f...) with its spare cells. The RTL
change (``eco/rtl.patch``) makes four next values differ: response value
bits 0, 2 and 8 and STATUS bit 3. No 1.4 net carries the decode of
address 0x1F; the nearest one is address[1] & address[0], beside the
read multiplexer. A simulation of the 1.4 netlist found nets there that
carry address[2], address[3] and address[4] and ~op_read, nets further
west with address[5] and address[6], and address[7] only in the middle
of the die. The patch in ``flow/eco2.tcl`` builds the decode from those
nets in 9 gates and adds 8 at the four registers, 17 gates in the spare
cells' functions. ``scripts/eco_taps.py`` shows on the 1.4 netlist, over
4,096 patterns drawn around the decode, that each of the 13 taps carries
the function that the script names.

Each gate goes to the nearest group that can still build it, aiming at
the nearest pin of the nets that it taps, or at the registers that it
drives. The mapping of the final run (b) is given below, with each
group's distance from the aim.

================  ========  =======================  =============
Gate              Function  Spare cell               Distance (um)
================  ========  =======================  =============
not_value_0       nor2      spare_g06_nor2           10.5
value_0_new       inv       spare_g06_inv0           10.5
not_value_2       nor2      spare_g06_oai21 (B hi)   8.2
value_2_new       inv       spare_g06_inv1           8.2
not_value_8       nor2      spare_g07_nor2           5.7
value_8_new       inv       spare_g07_inv0           5.7
not_bad_command   inv       spare_g15_inv0           15.2
bad_command_new   aoi21     spare_g06_aoi21          8.5
not_address_2_0   nand2     spare_g06_nand2          7.3
not_address_4_3   nand2     spare_g15_nand2          14.0
address_low       nor2      spare_g07_oai21 (B hi)   15.7
not_address_low   inv       spare_g07_inv1           15.7
address_6_5       nor2      spare_g15_nor2           10.0
address_7_east    buf       spare_g21_buf            13.1
read_7            nor2      spare_g07_aoi21 (A2 hi)  19.0
not_high          nand2     spare_g07_nand2          15.7
revision_read     nor2      spare_g15_oai21 (B hi)   20.9
================  ========  =======================  =============

The stage starts from the rebuilt 1.4 database after checking its final
DEF against run r11's SHA-256; the check stopped the stage on a copy of
that DEF with one comment line added. It cuts and joins nets only. It holds the
wiring of every other net as special wiring, routes the changed nets on
M2 to M6 and gives the held nets their wires back, so no other wire
moves. It ran in 11 seconds at 8 threads.

2 Trial a: the first taps
=========================

The first mapping tapped the negated address bits, which the read
multiplexer already had, and placed the address[7] buffer beside its
driver. It routed 38 nets with no rule marker, but the setup slack at
``response_value[0]`` fell from +137.5 to +11.1 ps at the flow's SS
corner. The worst path ran through ``rebuffer1109``, an INVx1 with 12
loads that carries ~address[2] to the multiplexer:

::

    13   13.1  204.2  125.1  835.8 ^ rebuffer1109/Y (INVx1_ASAP7_75t_R)
     1    1.1   51.0   30.7 1312.1 v spare_g06_nor2/Y (NOR2x1_ASAP7_75t_R)
     1    3.2   36.2   31.0 1343.1 ^ spare_g06_inv0/Y (INVx2_ASAP7_75t_R)
                                11.1   slack (MET)

The new branch, 19 um to a group east of the multiplexer, had slowed
that inverter by about 60 ps, and the NOR2 and inverter in front of the
register cost another 62 ps. The cause was the choice of tap, not the
route.

3 Trial b: taps with slack, short branches
==========================================

The taps became nets of the positive address bits and of address[1] &
address[0], each with at least 140 ps of setup slack in 1.4 (address[7]
107.8 ps), and each gate now aims at the nearest pin of the nets that it
taps, so each tap gains a short branch. The address[7] buffer went to
group 21 in the middle of the die, where that net ends, and drives the
rest of the way east. A tie net is routed again only if it loses or
gains a pin, which left 34 changed nets: the 17 new nets, 8 taps, the 4
cut D nets, the status register's QN net and 4 tie nets
(``spare_g06_hi``, ``spare_g07_hi``, ``spare_g15_hi`` and
``spare_g21_hi``). The router's check and the rule check found nothing,
and only those 34 nets differ from the 1.4 DEF.

The changed endpoints are listed below at sign-off (runs of the compact
configuration on the 1.4 layout and of the 1.5 configuration on the
trial b layout, extracted, 5% OCV), with the capture banks' write data of
address bit 7, whose path the address[7] tap loads.

==============================  ===============  ===============  ===============  ===============
Endpoint                        Setup SS, 1.4    Setup SS, 1.5    Hold FF, 1.4     Hold FF, 1.5
==============================  ===============  ===============  ===============  ===============
response_value[0]/D             +155.6           +63.1            +59.3            +87.0
response_value[2]/D             +157.8           +85.4            +57.1            +76.2
response_value[8]/D             +168.2           +105.8           +56.3            +69.8
status[3]/D                     +175.4           +80.6            +73.1            +55.1
u_cap0 wd_in[119]               +699.2           +699.2           +45.9            +45.9
u_cap1 wd_in[119]               +701.2           +701.2           +44.2            +44.2
Design, worst                   +43.2            +40.8            +19.8            +19.8
==============================  ===============  ===============  ===============  ===============

The flow's own timing of the changed endpoints read +40.9, +64.5, +95.3
and +62.6 ps of setup, 20 to 22 ps below sign-off's. The capture banks'
write data are unchanged. The design's worst setup moved from
``g_lane[1].u_lane.difference_im[13]`` (+43.2 ps) to
``u_qform.lambda_term[9]``, which had +44.1 ps in 1.4 and has +40.8 ps:
no clock wire moved, but the root buffer's load grew by 0.7 fF and
``clkbuf_5_7__f_clk``'s by 1.4 fF, coupling from the new wires beside
them, so the launch clock of ``u_sequencer.chain[2]`` arrives 3.8 ps
later. Hold at FF stays
+19.8 ps on the same scan link.

Power at full activity, net of the allowance, is 16.484 mW against
16.481 mW for 1.4 (goal 16.5 mW); the idle figure is in run record r12.

4 Spare cells left
==================

A later change of the value must gate the bits that it changes with
spare cells, since synthesis folded the constant. ``make spare-reach``
lists the free spare cells within 20 um of the response and status
registers (31 registers, spread from x = 23 to 180 um): 89 cells in 11
groups. Groups 03, 04, 08, 12, 18 and 19 are whole (each with two
inverters, a buffer, NAND2, NOR2, AOI21, OAI21, XOR2 and two flops);
groups 06 and 07 keep their buffer, XOR2 and flops, group 15 its AOI21,
buffer, an inverter, XOR2 and flops, group 21 all but its buffer, and
group 13 six cells at 19 to 20 um. A change of 0x0105 to 0x0106, for
example, would put bit 0's D pin back on its old net and OR revision_read
into bit 1's next value with a NOR2 and an inverter from group 03 or 04.

5 Not checked here
==================

The trial was judged by sign-off's slack and power checks and the
flow's own reports. The full sign-off of the layout, the mask comparison
and the project checks are in run record r12.
