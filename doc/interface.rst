.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, packets, registers and request outcomes
.. ----------------------------------------------------------------------

==========================================
DPD Coefficient Estimator: Interface
==========================================

1 Ports
=======

The block has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port is sampled or driven on the rising edge of ``clk``. The
ports are listed below (238 signal pins).

==================  ===  =====  ====  ===============================================
Port                Dir  Width  Edge  Use
==================  ===  =====  ====  ===============================================
clk                 in   1      S     core clock, 900 MHz (1.110 ns)
rst_n               in   1      S     synchronous reset, active low
scan_en             in   1      S     scan shift enable, 0 in functional mode
scan_in             in   16     S     scan chain inputs
scan_out            out  16     S     scan chain outputs (inverting chains)
s_axis_tdata        in   128    W     one sample index of one chain pair, or a command
s_axis_tuser        in   1      W     1 marks a configuration beat
s_axis_tlast        in   1      W     end of packet
s_axis_tvalid       in   1      W     beat valid
s_axis_tready       out  1      W     beat accepted when valid and ready
m_axis_tdata        out  64     E     one coefficient, or a read response
m_axis_tdest        out  3      E     chain index
m_axis_tuser        out  1      E     1 marks a read response
m_axis_tlast        out  1      E     16th beat of a chain, and every response
m_axis_tvalid       out  1      E     beat valid
m_axis_tready       in   1      E     beat taken when valid and ready
==================  ===  =====  ====  ===============================================

Both AXI4-Stream ports follow the usual rules: a beat transfers in a cycle
in which valid and ready are both 1, and ``m_axis_tvalid`` with its payload
holds until the beat transfers. ``s_axis_tready`` comes from a register.

2 Capture packets
=================

A capture set is one packet of 1,024 data beats (``tuser`` = 0) in
sample-major order. Beat b carries sample n = b / 4 of chain pair
p = b mod 4, laid out as the capture word of the specification (section
7.1): x and y of chain 2p in bits 63:0 and of chain 2p+1 in bits 127:64,
I in the low half of each 32-bit field. ``tlast`` is 1 on beat 1,023 alone.

Beats are taken in order. A data beat is accepted when no pass holds the
capture set. While a pass runs, the data beat at the head of the stream
waits with ``s_axis_tready`` low, and every beat behind it waits too, for up
to one pass. A capture set completes with its beat 1,023; a pass then starts
as soon as the previous readout has ended.

3 Configuration beats
=====================

A configuration beat is a one-beat packet with ``tuser`` = 1 (``tlast`` is
not checked). Outside reset, and unless it is a read that waits for a free
response entry (section 5), it is accepted within 4 cycles of reaching the
head of the stream, since ``s_axis_tready`` comes from a register. On a
free port, writes, restarts, bad commands and data beats are taken one a
cycle. Reads are taken at most one every 4 cycles. After a read accepted
at edge r, the next beat is taken at r + 2 at the earliest (r + 3 for a
data beat, r + 4 for a read), and the one after it at r + 4 at the
earliest. While a pass holds the capture set, configuration beats are
taken one every two cycles, and while the response queue is full, data
beats one every three and other configuration beats one every two. Its
fields are:

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
127:120    OPCODE      1 register write, 2 register read, 3 coefficient read,
                       4 restart
119:112    ADDRESS     register address, or 16 ch + i for a coefficient read
31:0       DATA        write data
=========  ==========  ======================================================

Bits 111:32 are ignored. A restart ignores ADDRESS and DATA.

Any other opcode, or a register address that the map does not hold, sets
BAD_COMMAND in STATUS and is otherwise ignored; a read of a bad address
still returns a response with data 0, so a host never waits for a lost
answer. Writes to read-only registers are ignored and set BAD_COMMAND.

4 Registers
===========

The registers are listed below. A write to a configuration register loads
its shadow, which takes effect at the next pass start; a read returns the
shadow. STATUS and INDEFINITE_CHAINS bits are sticky and cleared by writing
1 to them. INDEFINITE_CHAINS is new in release 1.1 and REVISION in release
1.5; every other register behaves as in release 1.0.

=======  ==================  ====  ============  ==============================================
Addr     Name                Bits  Reset         Meaning
=======  ==================  ====  ============  ==============================================
0x00     LAMBDA              24    0x7D70A4      forgetting factor, Q1.23 (0.98)
0x01     INV_LAMBDA          24    0x829CBC      1/lambda, Q1.23, below 2 (1/0.98)
0x02     P0_MANT             23    0x200000      initial diagonal mantissa of P; P0 =
                                                 P0_MANT x 2^(P0_EXP - 21) times the mean
                                                 squared norm of u should stay below
                                                 about 2^12 (specification section 4.4)
0x03     P0_EXP              6     0x08          initial exponent of P, signed; P0's range
                                                 as for P0_MANT
0x04     SHIFTS              11    0x000         S1 bits 2:0, S3 bits 6:4, S5 bits 10:8;
                                                 bits 3 and 7 read 0
0x05     ENABLE              8     0xFF          chain enable mask, bit ch = chain ch
0x08     STATUS              8     0x00          sticky status, write 1 to clear
0x09     UPDATE_CYCLES       16    0x0000        longest update interval of the last pass (RO)
0x0A     PASS_COUNT          16    0x0000        passes completed since reset (RO)
0x0B     INDEFINITE_CHAINS   8     0x00          bit ch: an update of chain ch took the
                                                 indefinite branch; write 1 to clear (1.1)
0x10+ch  EXPONENT            6     (undefined)   exponent E of chain ch, signed (RO)
0x1F     REVISION            16    0x010A        release, major in bits 15:8 and minor in
                                                 bits 7:0 (RO, 1.5)
=======  ==================  ====  ============  ==============================================

The STATUS bits are:

=====  ===============  =========================================================
Bit    Name             Set when
=====  ===============  =========================================================
0      SHORT_PACKET     a data packet ends (tlast) before its beat 1,023
1      LONG_PACKET      beat 1,023 of a data packet has no tlast
2      MIXED_PACKET     a configuration beat arrives inside a data packet
3      BAD_COMMAND      an unknown opcode or address, or a write to a read-only
                        register
4      EXP_SAT          an exponent saturated (specification section 4.4)
5      INDEFINITE       an update took the indefinite branch (section 4.5)
=====  ===============  =========================================================

A bit of INDEFINITE_CHAINS is set at the same clock edge as
STATUS.INDEFINITE, for the chain of the update that took the branch
(specification section 4.5), so the host can discard or hold back the
coefficients of that chain alone. STATUS.INDEFINITE keeps its 1.0
behaviour. A set and a clear of the same bit in one cycle leave the bit
set, in INDEFINITE_CHAINS as in STATUS. In release 1.0 address 0x0B was
unassigned, and a read or write of it set BAD_COMMAND and a read returned
0; from release 1.1 neither sets BAD_COMMAND.

REVISION returns the release that the block was built as: 0x0105 in
release 1.5, 0x0106 in release 1.6, 0x0107 in release 1.7, the
wide-bank derivative (section 7), 0x0108 in release 1.8, its 1 GHz
grade (section 8), 0x0109 in release 1.9, the 1 GHz grade with an
engine clock gate (section 8), and 0x010A, 0x010B and 0x010C in
releases 1.10, 1.11 and 1.12, the default build, the derivative and the
grade with the readout's boundary rule (section 9). At the same clock,
reading it is the only way in which releases 1.5 to 1.9 differ at a
port, and the only way in which releases 1.10 to 1.12 differ. Each bit is set by a
tie cell, with a tie of the other kind beside it, so that a later
metal-only change sets another value (specification sections 9.9 to
9.12). A read
of it is answered like any register read and leaves BAD_COMMAND as it
was. A write is ignored and sets BAD_COMMAND, as a write to any
read-only register does. Releases 1.0 to 1.4 have no register at 0x1F,
so a read there returns 0 and sets BAD_COMMAND, and firmware can take a
value of 0 as release 1.4 or earlier. Addresses 0x1E and 0x20 stay
unassigned.

PASS_COUNT and UPDATE_CYCLES change together when a pass's updates end,
before its readout; during a pass they hold the values of the pass
before. PASS_COUNT wraps at 65,536.

A register read returns the register as it stands in the cycle after the
read is accepted, so it shows every command accepted before it and none
after.

A read response is one beat with ``tuser`` = 1, ``tlast`` = 1, ``tdest`` = 0
for a register and ``tdest`` = ch for a coefficient read. A register read
returns the value zero-extended to 64 bits (EXPONENT sign-extended). A
coefficient read returns the coefficient beat of specification section 6.3.
A coefficient read of an address above 127 is a bad address and is answered
with ``tdest`` = 0.

5 Outcomes where requests meet
==============================

Every case in which two requests meet on one resource is listed below with
its outcome, or with the statement that the order is free.

========================================  ====================================================
Case                                      Outcome
========================================  ====================================================
Short capture packet                      The set is discarded, SHORT_PACKET is set, and the
                                          next data beat starts a new set at beat 0.
Long capture packet                       Beat 1,023 completes the set, LONG_PACKET is set,
                                          and the data beats after it up to and including
                                          the one with tlast are accepted and dropped, also
                                          while the pass of the set runs.
Configuration beat inside a capture       It is carried out at once, MIXED_PACKET is set, and
packet                                    the capture goes on with the next data beat. A
                                          STATUS read inside a data packet shows the
                                          MIXED_PACKET that it sets.
Data beat while a pass holds the set      It waits with tready low, and every beat behind it
                                          waits (design review R6).
Read behind a waiting data beat           It waits behind the data beat and is answered after
                                          the pass, in order.
Read with the response queue full         The response queue has 4 entries. A read at the head
                                          waits with tready low until an entry is free; beats
                                          behind it wait too. Other configuration beats are
                                          never held by a full queue.
Read responses and coefficient beats      A response never splits the 16 beats of a chain. At
on the east port                          the start of a readout and between chains a queued
                                          response goes first, however long m_axis_tready
                                          stays low there. A response queued before the next
                                          chain's first beat is fetched also goes first, so
                                          reads taken at the full rate of one every 4 cycles
                                          hold a boundary, or a readout's start, for as long
                                          as they come.
m_axis_tready low                         Beats and responses wait; nothing is dropped. The
                                          engine does not wait on the east port.
Coefficient read during a pass            It returns the value of that word at one cycle
                                          between acceptance and response; which update's
                                          value is returned is free.
Register write during a pass              The shadow changes; the running pass keeps the
                                          active values.
Restart during a pass                     Restart becomes pending; the running pass goes on,
                                          and init runs at the next pass start.
Write or restart near a pass start        It counts in the pass that starts next if it is
                                          accepted before the set's last beat, or before the
                                          edge at which the previous readout's last beat
                                          transfers, whichever is later; otherwise it counts
                                          from the pass after.
Enable change during a pass               Takes effect at the next pass start.
All chains disabled                       The pass runs init if pending, makes no update,
                                          sends no coefficient beat, and frees the capture set.
Chain enabled after restart               It starts from the state that init wrote for all
                                          eight chains (design review R3).
Set and clear of one INDEFINITE_CHAINS    The bit stays set (1.1).
bit in the same cycle
Read of INDEFINITE_CHAINS behind a        It waits behind the data beat, is carried out after
waiting data beat                         the pass has ended, and so shows every branch taken
                                          in that pass (1.1).
Restart, or the init that it starts       INDEFINITE_CHAINS keeps its bits; only reset and
                                          writes of 1 clear them, so a restart asked for
                                          before the host has read the register loses
                                          nothing, as in STATUS (1.1).
========================================  ====================================================

6 Reset
=======

Reset (``rst_n`` low) clears every state machine, the response queue, the
capture state and the status, loads every register with its reset value,
and sets restart pending, so the first pass after reset runs init. SRAM
contents are undefined until init; a capture set in progress is discarded.
No port accepts or offers a transfer while the logic behind it is in reset.
The reset reaches the logic through RESET_DEPTH = 3 register stages, so if
``rst_n`` is first sampled low at clock edge t and first sampled high again
at edge f, the logic is reset at edges t+3 to f+2, ``s_axis_tready`` and
``m_axis_tvalid`` are 0 from just after edge t+2 to just after edge f+2, and
the first beat can transfer at edge f+3. The minimum reset length is 8
cycles.

Beats can still transfer on the west port at edges t to t+2, and none of
them leaves a trace after reset. A data beat so accepted is discarded
with the capture set in progress, even when it completes the set, and the
first data beat after reset is beat 0 of a new set. A configuration beat
so accepted leaves every register and STATUS at its reset value, and a
read so accepted gets no response. A response or coefficient beat that
has not transferred by edge t+2 is never sent, so no read accepted at
edge t-3 or later is answered.

7 Wide-bank derivative
======================

Release 1.7, the wide-bank derivative, holds the capture set and the P
matrices in 256 x 256 SRAMs (specification section 9.10). Its ports, pins,
packet formats, registers, outcomes (section 5) and reset (section 6) are
those of release 1.6, cycle for cycle. The half of a capture word that
ingest holds between two beats of a set never shows at a port
(specification section 7.1). The next table lists its memories and
REVISION beside those of 1.6 and of its 1 GHz grade (section 8).

==============  ======================  ======================  ======================
Item            1.6                     Wide-bank derivative    1 GHz grade
==============  ======================  ======================  ======================
Capture         4 x fakeram_256x128     2 x fakeram7_256x256    2 x fakeram7_256x256
P               4 x fakeram_256x128     2 x fakeram7_256x256    2 x fakeram7_256x256
Regressor       1 x fakeram7_64x256     1 x fakeram7_64x256     1 x fakeram7_64x256
Coefficients    1 x fakeram7_128x64     1 x fakeram7_128x64     1 x fakeram7_128x64
REVISION        0x0106                  0x0107                  0x0108 (1.8),
                                                                0x0109 (1.9)
==============  ======================  ======================  ======================

The derivative's capture macros are ``u_cap0.u_ram`` and ``u_cap1.u_ram``
and its P macros ``u_p.u_p0.u_ram`` and ``u_p.u_p1.u_ram``, in place of
the eight 1.6 instances ``u_cap0.u_ram`` to ``u_cap3.u_ram`` and
``u_p0.u_ram`` to ``u_p3.u_ram``. The derivative is a drop-in for 1.6 at
the top, with the same outline, pins and pin order, except for its SRAM
macros and the value of REVISION.

8 1 GHz grade
=============

Release 1.8 is the 1 GHz grade of the wide-bank derivative
(specification section 9.11). Its ports, pins, packet formats,
registers, outcomes (section 5) and reset (section 6) are those of
release 1.7, cycle for cycle, and so are its memories and their
instances (section 7). Its clock period is 1.000 ns, and REVISION reads
0x0108.

The port budgets keep the outside delays of 1.7 in ps, 500 ps on
``s_axis_``, 625 ps on ``m_axis_`` and 600 ps on ``rst_n``, counted from
the mean clock arrival at the registers. The wires and registers at the top beyond the
pins therefore keep the time that they had with 1.7, and the block's port
logic has 110 ps less of the cycle (specification section 9.11). The next
table lists what the top sees change from 1.7.

==================  ======================  ======================
Item                1.7                     1 GHz grade
==================  ======================  ======================
Clock period        1.110 ns (900 MHz)      1.000 ns (1 GHz)
Pass of 8 chains    917,537 cycles,         917,537 cycles,
                    1.018 ms                0.918 ms
REVISION            0x0107                  0x0108 (1.8),
                                            0x0109 (1.9)
Timing models       1.7's, at 1.110 ns      new, at 1.000 ns
==================  ======================  ======================

The grade is a drop-in for 1.7 at the top, with the same outline, pins,
pin order and SRAM macros, except for its clock and the value of
REVISION. Firmware that must tell the two apart reads REVISION.

Release 1.9 is the 1 GHz grade with a clock gate in front of its update
engine, which stops the engine's clock between passes (specification
section 9.12). Its ports, pins, pin order, outline, SRAM macros, port
budgets and timing budgets are those of release 1.8, and so is its
behaviour at every port, cycle for cycle, in every case of sections 5
and 6. Only REVISION differs, which reads 0x0109 where 1.8 reads
0x0108. Release 1.9 is therefore a drop-in for 1.8 at the top.

9 Releases 1.10 to 1.12
=======================

Releases 1.10, 1.11 and 1.12 are releases 1.6, 1.7 and 1.9 with the
readout's boundary rule: a chain's first beat is fetched only once every
earlier beat and response has left the port, so a response queued at a
chain boundary, or before a readout's first chain, goes ahead of that
chain (section 5). In 1.6 to 1.9 a read accepted while ``m_axis_tready``
held a chain's last beat, or a response at a boundary, or while a
readout had not yet offered its first beat, was answered after the next
whole chain.

The rule costs the readout 2 cycles at each boundary between adjacent
enabled chains: with ``m_axis_tready`` high, eight chains take 268 cycles
from the first coefficient transfer to the last, against 254 in 1.6 to 1.9
(specification section 6.4). At every port the three releases behave as
the releases that they follow, cycle for cycle, except at a chain boundary
and at a readout's start. There a response can go ahead of the next chain
where the earlier releases sent it after that chain: in the cases above,
and while reads are taken at the full rate (section 5). A readout then
takes the cycles that the rule and those responses add, and every later
event moves with it. The three are alike cycle for cycle but for REVISION,
which reads 0x010A, 0x010B and 0x010C. Their ports, pins, pin order,
outline, SRAM macros, registers and reset are those of the releases that
they follow.
