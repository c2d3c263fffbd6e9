.. ----------------------------------------------------------------------
.. specification.rst
.. DPD coefficient estimator specification
.. ----------------------------------------------------------------------

=============================================
DPD Coefficient Estimator: Specification
=============================================

1 Design
========

The DPD coefficient estimator adapts the digital predistortion of eight
adjacent transmit chains of a massive-MIMO radio. It takes a capture set of
256 time-aligned samples per chain (the PA input x and the aligned feedback
y) on a west AXI4-Stream port, runs exponentially weighted RLS with indirect
learning for each enabled chain in turn, and returns 16 complex coefficients
per chain on an east AXI4-Stream port. Each chain's model is a dual-input
memory polynomial whose second input is the crosstalk sum c of its two
neighbours.

The block is one clock domain (``clk``, 900 MHz), hardened as one flat ASAP7
macro with ten single-port SRAM macros. The wide-bank derivative (section
9.10) holds the same function in six. The ports, packet formats, registers
and the outcome of every meeting of requests are given in the interface
specification (DPD Coefficient Estimator: Interface). This document fixes the
arithmetic, the schedule, the memories and the implementation plan. The
Python reference model in ``model/`` is bit-exact to sections 2 to 6.

2 Number formats and operators
==============================

2.1 Formats
-----------

The formats are listed in the next table. A complex quantity has an I and a
Q part of the same format. Integer values are given as stored; the real
value is the stored integer times the unit.

=====================  ========  ============  =================================
Quantity               Symbol    Bits (each)   Unit
=====================  ========  ============  =================================
Sample x, y            X, Y      16 signed     2^-15
Crosstalk sum          C         17 signed     2^-15
Basis term             U         16 signed     2^-15 (after the order shift)
P mantissa             M         24 signed     2^(E-21)
P exponent             E         6 signed      (-32 to 31)
Pending shift          S         6 signed      (-1 to 21)
k = P u                K         24 signed     2^(E-17)
Quadratic form         QA        48 signed     2^(E-32)
Denominator            D         49 unsigned   2^(E-32+DE)
Reciprocal mantissa    R         24 unsigned   Q1.23, in [0.5, 1]
Gain                   G         24 signed     2^(15-PD), PD = position + DE
Error                  EV        24 signed     2^-20
Coefficient w          W         24 signed     2^-20 (Q4.20)
lambda                 LAMBDA    24 unsigned   2^-23 (Q1.23)
1/lambda               INVLAM    24 unsigned   2^-23 (Q1.23), below 2
Accumulators                     48 signed
=====================  ========  ============  =================================

2.2 Operators
-------------

Every rounding point of the datapath uses the operators below, and no other
rounding happens. Products and sums between rounding points are exact.

=================  ==========================================================
Operator           Definition
=================  ==========================================================
``rhu(v, n)``      round half up: floor((v + 2^(n-1)) / 2^n) for n >= 1, v
                   for n = 0
``scale(v, s)``    rhu(v, s) for s > 0, v for s = 0, v * 2^(-s) for s < 0
``sat_N(v)``       clamp to [-2^(N-1), 2^(N-1) - 1]
``ssat_N(v)``      symmetric clamp to [-(2^(N-1) - 1), 2^(N-1) - 1]
``usat_N(v)``      clamp to [0, 2^N - 1]
``conj(a)``        (a.I, -a.Q), computed one bit wider
``a * b``          complex product (a.I b.I - a.Q b.Q, a.I b.Q + a.Q b.I)
``mag(a)``         max(abs(a.I), abs(a.Q))
``lead(v)``        position of the most significant one of v > 0 (lead(1) = 0)
=================  ==========================================================

Rounding and saturation of a complex value act on I and Q separately.
Round half up rounds a tie towards plus infinity for either sign, so
``rhu(-v, n)`` is not ``-rhu(v, n)``. The Hermitian rule of section 4.3
depends on this.

3 Regressor
===========

3.1 Basis terms
---------------

For chain ``ch`` and sample n the basis generator forms five terms from the
feedback Y of the chain and the crosstalk sum C of its neighbours. The order
shifts S1, S3 and S5 (0 to 7) are programmed.

.. code-block:: text

   C     = Y[ch-1] + Y[ch+1]              (zero for a neighbour past chain 0 or 7)
   MAG2  = rhu(Y.I^2 + Y.Q^2, 15)          0 to 65536, 17 bits unsigned
   MAG4  = rhu(MAG2^2, 15)                 0 to 131072, 18 bits unsigned
   B1    = sat_16(Y * 2^S1)
   B3    = sat_16(rhu(Y * MAG2, 15 - S3))
   B5    = sat_16(rhu(Y * MAG4, 15 - S5))
   BC1   = sat_16(C * 2^S1)
   BC3   = sat_16(rhu(C * MAG2, 15 - S3))

Here ``Y * MAG2`` is a complex value times a real one. The cross terms take
the shift of their order, and BC3 uses the chain's own MAG2.

3.2 Term order
--------------

The regressor u(n) holds 16 complex terms, in this order. A term of a sample
before n = 0 of the chain is zero, so the history is cleared at the start of
each chain in each pass.

=======  ==========================  =======  ==========================
Index    Term                        Index    Term
=======  ==========================  =======  ==========================
0 - 3    B1(n), B1(n-1) ... B1(n-3)  12, 13   BC1(n), BC1(n-1)
4 - 7    B3(n) ... B3(n-3)           14, 15   BC3(n), BC3(n-1)
8 - 11   B5(n) ... B5(n-3)
=======  ==========================  =======  ==========================

The coefficients w_0 to w_15 follow the same order.

4 RLS update
============

4.1 State
---------

Each chain ch holds a 16 x 16 complex P mantissa matrix M in its P bank, an
exponent E and a pending shift S in registers, and 16 coefficients W in the
coefficient memory. The real P is M times 2^(E-21). Init sets every chain to

.. code-block:: text

   M = P0_MANT * I      (imaginary parts and off-diagonal entries zero)
   E = P0_EXP
   S = 0
   W = 0

4.2 Steps of one update
-----------------------

One update of chain ch at sample n takes the regressor U (section 3), the
target X = x(n) of the chain, and the state. The steps below are exact
integer arithmetic with the rounding points given.

Step 1, read with the pending shift. Every entry is read as

.. code-block:: text

   shift(v, S) = v * 2^S          for S > 0
               = v                for S = 0
               = rhu(v, 1)        for S = -1
   MR_ij = shift(M_ij, S)                       for j >= i  (upper, diagonal)
   MR_ij = conj(shift(conj(M_ij), S))           for j <  i  (lower)

Step 2, k = P u (pass A). For each row i:

.. code-block:: text

   AK_i = sum over j of MR_ij * U_j             (48-bit accumulator)
   K_i  = sat_24(rhu(AK_i, 19))

Step 3, the quadratic form, accumulated as each K_i completes:

.. code-block:: text

   QA = sum over i of (U_i.I * K_i.I + U_i.Q * K_i.Q)     (48 bits)

Step 4, the denominator d = lambda + q, with SH = 9 - E:

.. code-block:: text

   SH > 23:        DE = SH - 23, D = rhu(QA, DE) + LAMBDA * 2^23
   0 <= SH <= 23:  DE = 0,       D = QA + LAMBDA * 2^SH
   SH < 0:         DE = 0,       D = QA + rhu(LAMBDA, -SH)

If QA < 0 or D = 0, P has lost positive definiteness. The update then takes
the indefinite branch (section 4.5) instead of steps 5 to 9.

Step 5, the reciprocal (section 5) gives R and PD = lead(D) + DE.

Step 6, the gain, one term a cycle:

.. code-block:: text

   G_i = sat_24(rhu(K_i * R, 23))        (complex times real)

Step 7, the a-priori error, computed by the lanes while the reciprocal runs.
W is the coefficient before this update.

.. code-block:: text

   AE = X * 2^20 - sum over j of conj(W_j) * U_j       (48 bits)
   EV = sat_24(rhu(AE, 15))

Step 8, the coefficient update:

.. code-block:: text

   DW_j  = sat_26(scale(G_j * conj(EV), PD - 15))
   W_j  := sat_24(W_j + DW_j)

Step 9, the P rewrite (pass C). For an upper or diagonal entry (j >= i):

.. code-block:: text

   T_ij  = sat_26(scale(G_i * conj(K_j), PD - 19))
   V_ij  = ssat_24(rhu((MR_ij - T_ij) * INVLAM, 23))
   M_ij := V_ij, with V_ii.Q replaced by 0 on the diagonal

For a lower entry (j < i) the mirror's arithmetic is used, then conjugated:

.. code-block:: text

   T'_ij = sat_26(scale(G_j * conj(K_i), PD - 19))
   V'_ij = ssat_24(rhu((conj(MR_ij) - T'_ij) * INVLAM, 23))
   M_ij := conj(V'_ij)

``(MR - T) * INVLAM`` is a complex value times a real one. Saturating T to 26
bits before the difference changes no result that the 24-bit saturation
would not change anyway, as long as INVLAM is at least 1.0. Steps 2 to 9 use
the exponent E as stored; the rewrite does not change it.

4.3 Hermitian construction
--------------------------

P is kept exactly Hermitian by construction, because rounding would
otherwise leave an anti-Hermitian error that every rewrite multiplies by
1/lambda (design review R1). The whole matrix is stored and rewritten, and
the lower entries are formed by step 9's mirror rule. Step 1 applies the
right shift to the conjugate of a lower entry, that is to the bits of its
mirror, because ``rhu`` is not odd and a shift of the stored lower value
would differ from the shift of its mirror by one unit (design review case
B1). With both rules, M_ij = conj(M_ji) holds bit for bit after every
update, and the imaginary part of every diagonal entry is zero. The
symmetric saturation ``ssat_24`` keeps the conjugate of every stored value
representable.

4.4 Renormalization
-------------------

Pass C records MX, the largest ``mag`` of every value that it writes. At the
end of the update the next pending shift and exponent are set:

.. code-block:: text

   MX >= 2^22:   S := -1, E := E + 1
   MX  = 0:      S := 0
   otherwise:    L := 21 - lead(MX);  S := L, E := E - L

The exponent saturates at both ends. When E + 1 would pass 31, S := 0 and E
is unchanged. When E - L would pass -32, L := E + 32. Either case sets the
status bit EXP_SAT. After the shift of the next update's step 1, the largest
magnitude lies in [2^21, 2^22), one guard bit below the 2^22 that the right
shift catches. Since INVLAM is below 2, one rewrite cannot reach the
saturation limit 2^23 - 1 (design review R2). This holds while P stays
positive semidefinite.

Since P holds one exponent per chain, its resolution is set by its largest
entry. A weakly excited basis term lets that entry grow by about 1/lambda
per update, so E rises by about log2(1/lambda) per update while the small
eigenvalues of P stay near their steady value. Once the smallest
eigenvalue is a few tens of mantissa units, the rounding of P in step 9 and
of K in step 2 can make QA negative, and the update takes the indefinite
branch of section 4.5. In a model run with the capture sets of the bench
run ``full_pass`` (SHIFTS = 0, so B5 is about 30 LSB rms, eight chains, no
restart), each chain took the branch about every 70 updates at
lambda = 0.9, about every 280 at 0.98 (first at n = 22 to 47 of the second
pass) and not within three passes at 0.999. A restart before each pass
avoided it for lambda of 0.98 or more. With SHIFTS = 0x420, which raises
B3 and B5 toward B1, the same capture sets took the branch 3 to 22 times a
pass for lambda of 0.96 or less, once in three passes at 0.99, and never
at 0.98, 0.995 or 0.999, while the capture sets of the model tests ran
clean over three passes for lambda from 0.9 to 0.999. SHIFTS should
therefore be set so that the three orders have similar magnitudes. A muted
chain
raises the exponent by about log2(1/lambda) per update, so from
P0_EXP = 8 a whole muted pass stays below the exponent limit only for
lambda of about 0.94 or more; beyond that E holds at 31 and EXP_SAT is set.

The initial P is limited for the same reason. An update shrinks P along
u to about the inverse of u's squared norm, while the directions that u
has not yet reached keep P's largest entries, and so E, near P0. In the
first updates the directions already reached hold only about 2^21
mantissa units divided by P0 times that norm, what their rounding loses
stays in P, and later updates take the indefinite branch, after which W
need not converge. P0 = P0_MANT x 2^(P0_EXP - 21) times the mean squared
norm of u should therefore stay below about 2^12; the reset value, P0 =
2^8, gives about 2^9 for y of 0.25 rms per component. In model runs of
48 chains (``scripts/initial_p_range.py``: Gaussian y, SHIFTS = 0x420,
lambda = 0.98), the first branch came at a product of 2^12.3, 2^13.7 and
2^15.1 for y of 0.125, 0.25 and 0.5 rms per component. Below those,
every coefficient ended within 0.008 of double-precision RLS on the same
terms; above, up to 9.5 away at P0 = 2^16, against coefficients of at
most 1.2.

4.5 Indefinite branch
---------------------

When QA < 0 or D = 0, the update holds W, writes M = P0_MANT * I in pass C,
sets E := P0_EXP and S := 0 for the chain, and sets the status bit
INDEFINITE. P0_MANT and P0_EXP are the values active for the pass. The update
takes its normal number of cycles.

From release 1.1 the branch also sets bit ch of INDEFINITE_CHAINS for the
chain ch of the update, at the same clock edge as STATUS.INDEFINITE. The
sequencer's chain index ``chain`` is loaded only at an update start and
holds until the next start, at least INTERVAL cycles later (448 at
LANES = 2). The branch event of an update comes 144 cycles after ``chain`` is
loaded (one cycle after the reciprocal's result), well before the next
start, so the bit is decoded from ``chain`` at the event and no chain
index travels with the update through the quadratic form and the
reciprocal. An RTL assertion requires every reciprocal result to come at
least one cycle after the load and before the gain rewrite (cycle 155), which
uses it.

5 Reciprocal
============

The reciprocal unit takes D (section 4.2 step 4) and returns R, a Q1.23
mantissa of 2^lead(D) / D, by a table seed and two Newton steps. It has at
most 18 cycles from D to the first gain term G_0.

.. code-block:: text

   P   = lead(D)
   XM  = floor(D * 2^(23 - P))           Q1.23 in [2^23, 2^24), truncated
   Y0  = TABLE[XM bits 22:17]            Q1.10
   T1  = XM * Y0                         Q2.33
   Y1  = rhu(Y0 * (2^34 - T1), 20)       Q1.23
   T2  = XM * Y1                         Q2.46
   A2  = rhu(2^47 - T2, 23)              Q2.23
   R   = usat_24(rhu(Y1 * A2, 23))       Q1.23
   PD  = P + DE

The seed table has 64 entries of 11 bits, the reciprocal of the midpoint of
each interval:

.. code-block:: text

   TABLE[i] = floor((2^18 + 129 + 2i) / (2 * (129 + 2i)))     i = 0 to 63

so TABLE[0] = 1016 and TABLE[63] = 514. The real reciprocal is
1/d = R * 2^-23 * 2^(32 - E - PD). The exponent E cancels in G, so the gain
needs only PD.

6 Pass, init and readout
========================

6.1 Pass
--------

A pass runs the enabled chains in ascending order. Each chain makes 256
updates, n = 0 to 255, back to back. At LANES = 2 an update starts exactly
UPDATE_CYCLES = 448 cycles after the one before, across chain boundaries too;
at LANES = 1, UPDATE_CYCLES = 704. The status register UPDATE_CYCLES holds
the longest interval between update starts that the last pass measured.

A pass starts when a complete capture set is held and the readout of the
previous pass has ended. Pass start loads the shadow registers into the
active ones; the interface specification (section 5) gives which pass
counts a command accepted near a pass start. If restart is pending, init runs first (section 6.2). A pass
with no enabled chain runs init if pending, makes no update and sends no
coefficient beat. It counts in PASS_COUNT, and since it measures no interval
it sets UPDATE_CYCLES to 0.

6.2 Init
--------

Init writes the state of section 4.1 for all eight chains, whatever the
enable mask, so a chain enabled later starts from defined state (design
review R3). It writes the four P banks in parallel, 256 words each, and the
128 coefficient words, in 256 cycles, and clears restart pending.

On the wide-bank derivative init writes the two P macros in parallel, 256
words each, in the same 256 cycles. Each macro word is written whole, with
P0_MANT in its diagonal entry where it holds one and zero in every other
field (section 7.2).

6.3 Readout
-----------

After the pass, the readout sends 16 beats for each enabled chain in
ascending order, beat i carrying conj(w_i) of that chain: tdata[31:0] is the
sign-extended W.I and tdata[63:32] the sign-extended sat_24(-W.Q). The
actuator applies the plain sum of coefficient times basis term.

Read responses go out between chains only. The readout fetches a chain's
first beat only once every earlier beat and response has transferred, so
a response queued at a chain boundary, or before the first chain, goes
ahead of that chain, however long ``m_axis_tready`` stays low.

6.4 Pass time
-------------

The pass time is counted at the ports from the acceptance of the last
capture beat (or from the end of the previous readout, whichever is later)
to the first coefficient beat offered. It is
N * 256 * UPDATE_CYCLES + OVERHEAD, with N enabled chains and OVERHEAD at
most 320 cycles, plus 256 cycles when init runs. Responses sent ahead of
the first beat add to it as they add to a boundary below.

The readout that follows sends 16 beats per enabled chain. Its output
register is loaded only while empty, which keeps ``m_axis_tready`` off the
data path, so with ``m_axis_tready`` high a chain's beats go out one every
two cycles. The first beat of the next enabled chain, d chains further
on, transfers max(4, d) cycles after the last beat of the chain before.
With N adjacent chains enabled, the readout takes 34 * N - 4 cycles from
its first transfer to its last: 30 for one chain, 64 for two and 268 for
eight. Each response sent between chains adds 2 cycles, or up to 4 when
it is queued after the item before it was sent, so reads taken at the
full rate of one every 4 cycles hold a boundary, or the readout's start,
for as long as they come. Each cycle in which a beat or response is
offered while ``m_axis_tready`` is low adds one cycle; a low cycle in
which nothing is offered adds none.

7 Memories
==========

Every memory is a single-port SRAM behind a wrapper. A read returns its word
in the cycle after the access; the output is not defined in other cycles.
The users of each port and their priority are given below; the update engine
is first.

==============  ====================  ======  ==================================
Memory          Macro                 Count   Users, in priority order
==============  ====================  ======  ==================================
Capture         fakeram_256x128       4       sequencer (x), basis (y), ingest
P               fakeram_256x128       4       sequencer and lanes
Regressor       fakeram7_64x256       1       sequencer (reads), basis (writes)
Coefficients    fakeram7_128x64       1       sequencer and lanes, readout
==============  ====================  ======  ==================================

The capture banks are written only by ingest while no pass runs, and read
only during a pass.

On the wide-bank derivative each pair of capture banks and each pair of P
banks share one 256 x 256 macro, as the next table shows beside 1.6. The
users and their priority are those of the table above.

==============  ========================  ========================
Memory          1.6                       Wide-bank derivative
==============  ========================  ========================
Capture         4 x fakeram_256x128       2 x fakeram7_256x256
P               4 x fakeram_256x128       2 x fakeram7_256x256
Regressor       1 x fakeram7_64x256       1 x fakeram7_64x256
Coefficients    1 x fakeram7_128x64       1 x fakeram7_128x64
==============  ========================  ========================

The 256 x 256 macro has no write mask, so every write to it is a whole
word. Sections 7.1 and 7.2 give how ingest and the P matrices build their
words from the narrower words of 1.6.

7.1 Capture bank
----------------

Bank p (0 to 3) holds chains 2p and 2p+1. Word n is sample n of both:

=========  ============  =========  ============
Bits       Field         Bits       Field
=========  ============  =========  ============
15:0       x.I, ch 2p    79:64      x.I, ch 2p+1
31:16      x.Q, ch 2p    95:80      x.Q, ch 2p+1
47:32      y.I, ch 2p    111:96     y.I, ch 2p+1
63:48      y.Q, ch 2p    127:112    y.Q, ch 2p+1
=========  ============  =========  ============

The crosstalk fetch for chain 2p+h reads bank p and one neighbouring bank
(p-1 for h = 0, p+1 for h = 1) at the same address in one cycle.

On the wide-bank derivative, capture macro m (0 or 1) holds chains 4m to
4m+3. Word n is sample n of the four chains, laid out as the next table
shows, with the field order of the table above in each half.

=========  ===========================================
Bits       Contents
=========  ===========================================
127:0      word n of bank 2m (chains 4m and 4m+1)
255:128    word n of bank 2m+1 (chains 4m+2 and 4m+3)
=========  ===========================================

Beat 4n+b of a set still carries bank b's word n, so a macro word takes
two beats. Ingest holds the first of them (beat 4n or 4n+2) in a 128-bit
register and writes the whole word when the second is accepted, macro 0
at beat 4n+1 and macro 1 at beat 4n+3, with the held beat in bits 127:0.
Only data beats of the set load the register.

Banks 1 and 2 lie in different macros, so the crosstalk fetch of chains 3
and 4 reads both capture macros at one address in one cycle. For every
other chain both banks lie in one macro word.

Each outcome that the interface specification (sections 5 and 6) gives
for short and long capture packets, a configuration beat inside a capture
packet, restart, enable changes and reset stays that of 1.6 on the
derivative. The held half behaves as in the next table.

==========================  ================================================
Case                        Held half
==========================  ================================================
Short capture packet        A packet that ends on beat 4n or 4n+2 leaves a
                            held half that is never written. The set is
                            incomplete and is discarded as in 1.6, so no
                            pass reads the partial word, and beat 0 of
                            the next set loads the register again.
Long capture packet         Beat 1,023 writes word 255 of macro 1 with the
                            held beat 1,022. The dropped beats after it
                            do not load the register.
Configuration beat inside   The beat leaves the held half. Between the two
a capture packet            beats of a macro word it is carried out at
                            once, and the held half is written with the
                            next data beat of the set.
Restart                     Restart leaves the held half, and init writes
                            no capture memory.
Enable change               An enable change leaves the held half.
Reset                       The register has no reset and is left
                            undefined. The next set starts at beat 0,
                            which loads it before any write uses it.
==========================  ================================================

7.2 P bank
----------

Bank b holds chain 2b at words 0 to 127 and chain 2b+1 at words 128 to 255.
Row i of a chain is words 8i to 8i+7, and word 8i+v holds entries
j = 2v and 2v+1:

=========  =============  =========  =============
Bits       Field          Bits       Field
=========  =============  =========  =============
23:0       M_i,2v .I      71:48      M_i,2v+1 .I
47:24      M_i,2v .Q      95:72      M_i,2v+1 .Q
127:96     zero
=========  =============  =========  =============

On the wide-bank derivative, P macro m holds chains 4m to 4m+3, 64 words
each from word 64 (ch mod 4). Row i of a chain is words 4i to 4i+3, and
word 4i+v holds entries j = 4v to 4v+3, 48 bits each in the entry format
above (I in the low 24 bits). The fields are given below.

=========  =============  =========  =============
Bits       Field          Bits       Field
=========  =============  =========  =============
47:0       M_i,4v         143:96     M_i,4v+2
95:48      M_i,4v+1       191:144    M_i,4v+3
255:192    zero
=========  =============  =========  =============

Bits 255:192 are written zero and never read. Their write inputs are tied
low and their read outputs are left open.

The sequencer addresses P as on 1.6, and the P unit maps two of its words
onto one macro word. Words 8i+2v and 8i+2v+1 of a chain in the bank map
give bits 95:0 and 191:96 of word 4i+v. A read of the even word accesses
the macro, and its bits 95:0 are returned in the next cycle, as on 1.6.
Bits 191:96 are held and returned one cycle later for the read of the odd
word, which does not access the macro. In pass C the even word from the
lanes is held, and the odd word from the next lane cycle writes the whole
macro word with it.

7.3 Regressor ring
------------------

The regressor memory is a ring of 32 rows, two words a row. Row r holds u at
words 2r (terms 0 to 7) and 2r+1 (terms 8 to 15); term t of a word lies at
bits 32(t mod 8)+15 down to 32(t mod 8) (I) and 32(t mod 8)+31 down to
32(t mod 8)+16 (Q). The basis generator writes rows in update order, across
chain boundaries, up to 32 rows ahead of the update that reads them.

7.4 Coefficient memory
----------------------

Word 16 ch + i holds W_i of chain ch: bits 23:0 the I part, 47:24 the Q part,
63:48 zero.

8 Microarchitecture
===================

8.1 Units
---------

The units are listed below with their module names.

==================  ===================  =============================================
Unit                Module               Job
==================  ===================  =============================================
Top                 dpd_estimator        ports, reset pipeline, unit wiring, memories
Ingest              dpd_ingest           west port, capture writes, registers, reads
Basis generator     dpd_basis            u(n) of every update, regressor writes
Lane (x LANES)      dpd_lane             complex multiply-accumulate and rewrite
Quadratic form      dpd_qform            QA and D
Reciprocal, gain    dpd_reciprocal       R, PD and G_i
Readout             dpd_readout          coefficient beats and read responses
Sequencer           dpd_sequencer        pass, init, update schedule, u/k/g files
Wrappers            sram_256x128,        SRAM macros
                    sram_64x256,
                    sram_128x64
Clock gate          clock_gate           ICG cell, enable ORed with local reset
SRAM clock gate     sram_clock_gate      ICGx5 cell of one SRAM, enabled by its ce
==================  ===================  =============================================

LANES is 2. At placement it gave 53,695 cells against 39,925 at LANES = 1,
the nearer of the two to the planned 50,000.

On the wide-bank derivative the wrapper ``sram_256x256`` takes the place of
``sram_256x128``, and the two P macros stand in the P unit ``dpd_p_wide``,
which maps the sequencer's P words onto them (section 7.2).

8.2 Update schedule
-------------------

One update at LANES = 2 follows this schedule. Each P word holds two complex
entries, and each lane takes one.

==========  ===============================================================  ==========
Phase       Work                                                             Cycles
==========  ===============================================================  ==========
Fetch       regressor row (2 reads), x(n) (1 capture read)                   hidden
Pass A      128 P reads, K_i = row sums, QA accumulates row by row           128 + pipe
Reciprocal  D to G_0; the lanes compute EV from 16 coefficient reads          18
Pass C      per row 8 reads, then the 8 writes of the same row; W update in  256 + pipe
            the lanes' free slots
Total                                                                        448
==========  ===============================================================  ==========

At LANES = 1 one lane takes both entries of a word in two cycles, and the
update takes 704 cycles. The loop through the P banks, lanes, quadratic form,
reciprocal and gain fixes the update interval, so each stage added there
lengthens the update.

On the wide-bank derivative one macro access serves two P words of the
schedule above. Pass A reads the chain's P macro 64 times, and pass C
reads it 64 times and writes it 64 times, so a P macro is accessed 192
times an update instead of 384. The schedule is unchanged, the update
stays 448 cycles, and every port sees the cycles of 1.6.

8.3 Clock gating and reset
--------------------------

The reset input ``rst_n`` is registered at entry and distributed through a
pipelined tree of RESET_DEPTH = 3 register stages. The minimum reset length
is 8 cycles of ``clk``. Clock gates (the ICG cell behind ``clock_gate``, test
enable tied to ``scan_en``) gate each lane, the basis generator, the u, k and
g register files and the ingest stage. The local reset is ORed into the
enable of every clock gate, because a synchronous reset needs clock edges to
act (design review R4). Each SRAM wrapper clocks its macro through an
``sram_clock_gate`` whose enable is the macro's chip enable ``ce`` and whose
test enable is ``scan_en``, with no reset term, since the macro has no
reset; the kit's SRAM views charge every clock edge, whatever the chip
enable (design review P1, P2). The derivative's wrapper ``sram_256x256``
clocks its macro through an ``sram_clock_gate`` of its own in the same
way. Synthesis adds a clock gate to every set of eight or more register
bits that share a load enable and are not behind a gate of the RTL; its
gates take ``scan_en`` as test enable in the layout.

Ingest closes the west port only when the reset reaches it, so it still
accepts beats at edges t to t+2 (interface specification, section 6). A
beat accepted at edge t+2 is in the beat register at edge t+3, the first
edge in reset. Its capture write, or on the wide-bank derivative its load
of the held half, takes place at that edge because neither has a reset
term, while every register with a reset takes its reset value instead.
Nothing of the beat remains after reset, since the next set starts at
beat 0 and rewrites every capture word, and reloads the held half, before
a pass can read them.

8.4 Scan
--------

Scan is full mux-D scan with 16 chains balanced to one flop, swapped and
stitched by location in the flow; from release 1.6 the flops of one clock
gate follow each other within a chain, so that few scan links cross
between gated branches. The RTL declares ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]`` and ties the outputs low. ASAP7 scan
flops have QN only, so the chains invert.

In shift mode the constraints hold the SE pins of the scan flops at 1, not
the ``scan_en`` port. A clock gate whose test enable is held constant by
case analysis passes no clock in the timer, which would leave the shift
hold of the registers behind the gates untimed. The gates' test
enables are therefore timed as data from ``scan_en``.

9 Floorplan, clocking and budgets
=================================

9.1 Outline
-----------

The outline is a 3:2 rectangle (width to height) whose core holds the
synthesized cell area plus the macro area at 53% utilization. The macro
area is fixed:

====================  =====  ===============  ==========
Macro                 Count  Size (um)        Area (um2)
====================  =====  ===============  ==========
fakeram_256x128       8      16.72 x 84.00    11,235.8
fakeram7_64x256       1      33.25 x 46.80    1,556.1
fakeram7_128x64       1      16.72 x 21.60    361.2
Total                 10                      13,153.1
====================  =====  ===============  ==========

At the planned 50,000 cells (about 6,000 um2) the core is about
36,000 um2, or 233 x 155 um. The script that sizes the outline takes the
area of the first synthesis; the outline is fixed at RTL freeze.

9.2 Placement
-------------

The eight 256 x 128 macros stand in one row flush with the north core edge:
the capture banks CAP0 to CAP3 at the west and the P banks P0 to P3 at the
east. They form mirrored pairs whose pin edges face a shared channel, with
address and control pins at the south end, and the channels hold the SRAM
interface registers. The logic fills the south strip in data-flow order from
west to east: ingest at the west edge, the basis generator under the capture
banks, the regressor macro on the south edge between the basis generator and
the lanes, the lanes and the quadratic form under the P banks, the
reciprocal and sequencer beside them, and the coefficient macro and readout
at the east edge. Only the orientations R0, MX, MY and R180 are used, since
the macro pins are on M4.

The placer keeps this order from west to east for ingest, the basis
generator, the reciprocal and the readout, but not for the lanes and the
quadratic form. Each P word holds one entry for each lane (section 8.2),
so both lanes read all four P banks, and each lane stands in several
groups: in the channel between CAP3 and P0, under P1 to P3, and for lane 1
also under CAP1 to CAP3. Half of the ingest registers stand east of the
regressor macro, near the capture banks that they write. Timing closed
with this placement, so no region constrains the placer. The README's
picture shows the cells by unit. The placer puts the gates that read the
regressor's outputs west of it, so from release 1.6 its pins face west,
in the box that the east-facing macro had; facing east, its 513 read
connections crossed the macro on M6 (run record t09). The bank row of
the wide-bank derivative is derived in section 9.10.

9.3 Routing layers and supply
-----------------------------

Signals and clocks use M1 to M6. One M7 track in each group of three
(0.192 um) is kept free over the whole block for the top level's
chain-to-chain buses. Since every other M7 track lies next to a kept one,
a block wire on M7 would couple at minimum pitch to a switching top-level
bus; with wires on the kept tracks and worst-case coupling, setup missed by
124 ps while the block routed on M7 (design review B5), so the block routes
no signal there. The top may route over the block only on the kept tracks.
The block's LEF obstructs every other M7 track over the whole block, and
the coupling check of ``make signoff`` puts a wire on every kept track, so
the check covers every wire that the top can place on M7 there.
The supply mesh uses M8 (horizontal) and M9 (vertical) and reaches the
M1/M2 rails and the SRAM M4 pins through via stacks, which pass M6 and M7
only on the two free tracks of each group. The block's supply pins are on
M9. Static IR drop is at most 3% per rail, with 1.5 mW counted for each
SRAM.

9.4 Clock
---------

The clock enters at the south centre and drives one register tree. Each
SRAM clock gate sits at its macro's clock pin and hangs on the register
tree one or two levels above the leaves, chosen so that the gate's delay
brings the macro within 15 ps of the mean register latency in the
placement estimate; the macros and the registers that feed them then share
one insertion delay. Clock buffers are RVT. Flops start as RVT and take a
faster threshold voltage or size only where timing repair needs it.

The tree build is bounded at 30 ps of skew, which it meets by balancing
the branches behind the 187 synthesized clock gates against the ungated
leaves. Each such branch hangs two buffer levels under a leaf of the
register tree. Without the bound the tree builder took a tenth of the
period as its limit, and those branches came 35 to 60 ps after the
ungated leaves (63.5 ps of routed skew at SS, run record t05). The clock
check's targets are 5% of the period, 55.5 ps, for the register skew and
for each SRAM's offset from the register mean.

9.5 Stage budget
----------------

One cycle is 1,110 ps (900.9 MHz), chosen so that the half period lies on
the testbench's 1 ps grid. At the slow corner (0.63 V, 100 C), the stage
budget is derived below, beside that of the 800 MHz grade of release 1.2.

==================================  ============  ============
Item                                900 MHz (ps)  800 MHz (ps)
==================================  ============  ============
Period                              1,110         1,250
Setup uncertainty                   -38           -38
Flop setup                          about -40     about -40
Clock-to-Q                          -85 to -100   -85 to -100
5% derate on data and clock path    about -55     about -60
Logic and wire                      about 880     about 1,000
==================================  ============  ============

The pipeline is that of release 1.2 at both periods. The longest stages
are the partial products and sums of the lanes, the quadratic form and
the reciprocal, 20 to 27 cells deep, which the layout meets at 1,110 ps
with faster threshold voltages and sizes on their cells and launching
flops (run record t05), so no stage boundary moved.

The SRAM clock-to-output is 218 ps in its typical-only view, 240 ps with
the 10% derate, so SRAM outputs are registered before further logic. The
25 x 25 multipliers of the lanes and the reciprocal take two stages.

9.6 Port budgets
----------------

The input delay on ``s_axis_`` is 500 ps, the output delay on ``m_axis_``
625 ps and the input delay on ``rst_n`` 600 ps, counted from the mean clock
arrival at the registers. They are those of the 800 MHz grade, since the
wires and registers beyond the pins do not speed up with the block's
clock, so the port logic keeps 610, 485 and 510 ps of the 1,110 ps cycle.

9.7 Frozen outline and RTL
--------------------------

The RTL was frozen at commit 883b94f. From then on an RTL change needs a
reason from a report, a review or a failing test. The outline is frozen
with it:

=========  ===============  ===============  ============
Box        Width (um)       Height (um)      Area (um2)
=========  ===============  ===============  ============
Die        241.110          161.460          38,929.6
Core       238.950          159.300          38,064.7
=========  ===============  ===============  ============

The core lies 1.08 um inside the die on every side.

One RTL change followed the freeze, at commit 25d690c. The bench's reset
run from random start states fired RTL assertions at the first clock edge,
before any reset had reached the logic. The assertions of the ingest,
basis generator, readout and sequencer are now held off until a reset has
acted, by flags that synthesis leaves out, and the synthesized netlist is
the same file as before.

Release 1.1 (INDEFINITE_CHAINS, section 4.5) leaves the frozen RTL, the
constraints and the layout scripts as they are. Its RTL, model and bench
changes are patches that the build applies to a copy of the sources, and
the layout is an ECO on the final database of release 1.0 that keeps the
outline, the pins and the place of every 1.0 cell. The RTL patch keeps the
1.0 next values of STATUS and of the read response as named wires, and
adds the 0x0B terms after them, so that the ECO can reuse the routed 1.0
logic of those registers whole. Since then those changes are part of the
sources.

Release 1.2 changes the RTL for power, with the baseline power report of
the 1.1 layout (run record r08) as its reason: the SRAM wrappers gain their
clock gates. The function, formats, rounding, latency and order of
operations are those of 1.1, and the model is unchanged. The layout is
new, on the frozen outline, with the pins and pin order of 1.1.

Release 1.3 is the 900 MHz grade of the 1.2 function and leaves the RTL
as it is: the placed trial at 1,110 ps (run record t05) showed every path
within reach of threshold voltage and sizing, so no retiming was needed.
Only the clock period of the constraints and the layout settings of
section 9.4 change.

9.8 Compact derivative
----------------------

Release 1.4 is a second outline for the same function: the RTL of 1.2, at
1,110 ps, with the ports, pin edges, pin layers and pin order of 1.1 to
1.3, the layers, the M7 rule, the port budgets and the scan structure
unchanged. The top holds four instances of the block, and a 1.3 instance
fills only a third of its core outside the macros, so the derivative's
die is held to 80% of the 1.0 to 1.3 outline. Its core is the largest 3:2
core on the row and site grid within that area:

=========  ===============  ===============  ============
Box        Width (um)       Height (um)      Area (um2)
=========  ===============  ===============  ============
Die        215.622          144.450          31,146.6
Core       213.462          142.290          30,373.6
=========  ===============  ===============  ============

The synthesized cells (7,091.1 um2) and the macros (13,153.1 um2) fill
66.65% of this core at the start, against the 53% of section 9.1, which
releases 1.0 to 1.3 keep. The derivative departs from that target by
design. The placed design fills 72.4% of the core (cells, taps and
macros) and its cells fill 51% of the rows outside the macros.

The floorplan keeps the structure of section 9.2. The bank pairs stand
10.8 um apart, and the gap between CAP3 and P0 takes the rest of the north
edge (36.1 um), which is more than the regressor's width with its halos
(35.41 um). The regressor therefore stays open to the north on every
layer, where the basis generator's 256-bit write bus crosses it on M6.
Scaled from 1.3, that gap would be 10.9 um, and the horizontal tracks
across the regressor's column would fall to less than half. The channels'
vertical buses also run on M5 over the banks. The west edge holds the 132
``s_axis_`` pins below the bank row, 0.42 um apart, and the east edge the
71 ``m_axis_`` pins between the coefficient memory and the bank row. The
supply mesh of section 9.3 is laid again on the new core with the same
pitches and via stacks. The SRAM clock gates of section 9.4 are the SLVT
flavour of the same ICGx5, which drives each macro's 25 fF clock pin at
under 50 ps of transition at SS, where the RVT gate reached 65 ps; the
clock buffers stay RVT.

Spare cells are designed in for later metal-only changes. They are added
after global placement in 54 groups on a 24 um grid over the core, and a
grid point on a macro moves to the nearest row that takes a group, so
that every register lies within 20 um of a group's centre. Each group
holds the RVT cells in the next table.

==================  ======  ==============================================
Master              Count   Connection
==================  ======  ==============================================
INVx2               2       input on the group's TIEHI net, output open
BUFx2               1       input on the TIEHI net, output open
NAND2x1, NOR2x1     1 each  inputs on the TIEHI net, output open
AOI21x1, OAI21x1    1 each  inputs on the TIEHI net, output open
XOR2x1              1       inputs on the TIEHI net, output open
SDFHx1              2       D, SI, SE and CLK on the TIELO net, QN open
TIEHIx1, TIELOx1    1 each  drive the nets ``spare_gNN_hi`` and
                            ``spare_gNN_lo``
==================  ======  ==============================================

The 648 spare cells are 1.0% of the placed cells. Their instances are
named ``spare_gNN_`` and the cell's role, they are kept through every
stage and left out of timing repair and threshold recovery, and their
list is a hand-off view. A change that uses a spare cuts the tie of each
input that it needs. A spare flop has no clock load and is on no chain
until a change connects its clock and scan pins.

9.9 Revision register
---------------------

REVISION at 0x1F (interface section 4) is read-only and returns the
release that the block was built as, major in bits 15:8 and minor in
bits 7:0, so that firmware can tell the release apart. Release 1.5 added
it, reading 0x0105, as a metal-only change of the routed 1.4 layout; the
1.5 RTL, model and case changes are those of its commit (a5ef49c), where
they are patches applied to a copy of the 1.4 sources.

From release 1.6 the register is part of the sources. It held 0x0106 in
release 1.6, and the default build now reads 0x010A, release 1.10
(section 9.13).
In the RTL the decoded read is ORed into the response value after the
read multiplexer, and BAD_COMMAND holds its value on such a read, as it
does on a command to INDEFINITE_CHAINS. Each of the 16 bits comes from a
tie cell of its own (``u_ingest.u_revision``), instantiated in the RTL and
kept through synthesis and layout, so that no bit is folded into the read
logic. The layout puts a tie cell of the other kind beside each one, its
output open (``u_ingest.u_revision.g_bit[N].u_spare_tie``), and keeps
both within 20 um of the gate that reads the bit. A later release sets
another value by a metal-only change that moves a bit's net from its tie
to the spare one, with no new gate. The spare-cell view lists the 32 tie
cells with the bit that each serves, and the floorplan check holds the
value that the ties give in the netlist to the one stated here.

9.10 Wide-bank derivative
-------------------------

Release 1.7, the wide-bank derivative, is a build option of the same
sources. The define ``DPD_WIDE_BANKS`` selects it, and is set in the
derivative's own design description, from which synthesis takes it. The
four capture banks go into two 256 x 256 macros and the four P banks into
two more (section 7), so the block holds six SRAMs instead of ten. The
function is that of 1.6, cycle for cycle at every port. The outline,
ports, pins and pin order are those of releases 1.4 to 1.6 (section 9.8).

On the derivative REVISION reads 0x010B, release 1.11 (0x0107 in release
1.7). As in 1.6, each bit comes from a
tie cell of its own with a spare tie of the other kind beside it (section
9.9), and the floorplan check holds the ties to this value.

The derivative's memories are listed below.

==============  ==================  =====  ===============  ======================
Memory          Macro               Count  Size (um)        Instances
==============  ==================  =====  ===============  ======================
Capture         fakeram7_256x256    2      33.25 x 84.00    ``u_cap0.u_ram``,
                                                            ``u_cap1.u_ram``
P               fakeram7_256x256    2      33.25 x 84.00    ``u_p.u_p0.u_ram``,
                                                            ``u_p.u_p1.u_ram``
Regressor       fakeram7_64x256     1      33.25 x 46.80    ``u_regressor.u_ram``
Coefficients    fakeram7_128x64     1      16.72 x 21.60    ``u_coef.u_ram``
==============  ==================  =====  ===============  ======================

The floorplan keeps the structure of sections 9.2 and 9.8. The bank row
stays flush with the north edge, with the capture macros at the west over
the basis generator and the P macros at the east over the lanes. A
256 x 256 macro is 33.25 x 84 um, against 16.72 x 84 um for the
256 x 128. All 512 of its data pins lie on its west edge, 0.144 um apart
on M4, which is twice the pin density of the 256 x 128. Each pair stands
R180 beside MX, so that both pin edges face one channel.

A channel of 1.6 is 10.8 um wide and carries the 512 data pins of two
256 x 128 pin edges. The derivative's channels therefore take 10.8 um for
every 512 pins that carry a signal. The channel between the capture
macros carries 1,024 and is 21.6 um wide. The channel between the P
macros carries 768, since bits 255:192 of the P macros carry none, and is
16.2 um wide. The four macros of 33.25 um and the two channels leave a gap
of 42.6 um between the capture and P macros for the regressor's column.
That is more than the 35.41 um that the regressor needs with its halos.

The regressor keeps its 1.6 place (x = 91.196 um), 2.7 um west of the
middle of the gap, because the scan pins are spread from its edges and
must stay where releases 1.4 to 1.6 have them. The via stacks of section
9.3 reach the macros' M4 supply pins by querying their shapes, as in 1.6.

These figures give the derivative's first floorplan. Run record t10
gives how it was judged at placement and global route against 1.6, and
a second floorplan with a P channel of 21.6 um that did no better.

9.11 1 GHz grade
----------------

Release 1.8, the 1 GHz grade of the wide-bank derivative, is built with
``make VARIANT=1000``. Its design description sets the define
``DPD_GRADE_1000`` beside ``DPD_WIDE_BANKS``, and in release 1.8 the
RTL was that of 1.7 but for REVISION, which the define selects. The
function, memories, outline, ports, pins and pin order are those of
release 1.7 (section 9.10), cycle for cycle, at a clock of 1,000 ps.
A pass of eight chains then takes 917,537 cycles, or 0.918 ms.

In release 1.8 REVISION read 0x0108 on the grade. As in 1.6 and 1.7,
each bit comes from a tie cell of its own with a spare tie of the other
kind beside it (section 9.9), and the floorplan check held the ties to
that value. Section 9.12 gives the value of release 1.9.

The stage budget at the slow corner is derived below as in section 9.5,
beside that of the 900 MHz builds.

==================================  ============  ============
Item                                1 GHz (ps)    900 MHz (ps)
==================================  ============  ============
Period                              1,000         1,110
Setup uncertainty                   -38           -38
Flop setup                          about -40     about -40
Clock-to-Q                          -85 to -100   -85 to -100
5% derate on data and clock path    about -50     about -55
Logic and wire                      about 780     about 880
==================================  ============  ============

The deepest stages (the lanes' partial products and sums, the quadratic
form and the reciprocal, 20 to 27 cells deep) must therefore be about 11%
faster than at 1,110 ps. No stage and no cycle is added, so
UPDATE_CYCLES stays 448.

The port budgets keep the outside delays of section 9.6 (500 ps on
``s_axis_``, 625 ps on ``m_axis_`` and 600 ps on ``rst_n``, from the mean
clock arrival), because the wires and registers beyond the pins don't
speed up with the block's clock. The port paths therefore lose the whole
110 ps, which is a larger share than the deep stages lose. The next table
gives what is left inside the block.

==============================================  ============  ============
Port path                                       1 GHz (ps)    900 MHz (ps)
==============================================  ============  ============
Output ``s_axis_tready``, less uncertainty      462           572
Outputs on ``m_axis_``, less uncertainty        337           447
Inputs on ``s_axis_``, less uncertainty, setup  422           532
Input ``m_axis_tready``, same                   297           407
Input ``rst_n``, same                           322           432
==============================================  ============  ============

The worst output path of the compact layout, from ``reset_stage[2]``
through the block-wide reset net to ``s_axis_tready``, took 488 ps in run
record r11 and would miss the grade's 462 ps. In the grade's layout the
same path takes 355 ps from the register at placement. The clock check
holds skew over every register and each SRAM's offset to 5% of the
period (50 ps), and mean insertion to 400 ps, at SS, TT and FF, and
clock-pin slew to 60 ps at SS and TT. Run record t11 gives how the first
layout with the settings of 1.7 met these budgets.

9.12 Engine clock gate (release 1.9)
------------------------------------

Release 1.9 is the 1 GHz grade with a clock gate in front of the update
engine. The engine computes only during a pass, yet in release 1.8 its
clock pins and the trunk buffers that feed it alone drew 1.136 mW of the
2.335 mW that the standard cells drew idle (trial record t12). The
function, ports, outline, pins, macros and abstract are those of release
1.8 (section 9.11), cycle for cycle at every port. The define
``DPD_ENGINE_GATE``, set in the grade's design description beside
``DPD_WIDE_BANKS`` and ``DPD_GRADE_1000``, adds the gate. Without it the
engine is clocked by ``clk`` and the RTL is that of 1.8.

The gate ``u_engine_gate`` (module ``engine_clock_gate``) is an ICGx5,
the strongest gate that fits between the supply via stacks, because it
drives a level of the clock trunk. The layout takes its SLVT flavour, as
for the SRAM gates, since its delay lies on every engine clock path and
the free branch is padded to match it. It is the first cell of the engine's
clock branch, on the net of the clock port, and its output
``engine_clk`` clocks the units in the next table. The layout places the
gate at the centre of the registers behind it, those behind the gates
below it included, and puts its enable register and the reset copy in
the rows above it. Legalization may move them a few rows, and on the
release layout the enable register ended four rows below the gate (run
record r17). Each SRAM clock gate is fed from the net of a
leaf buffer of its own branch (section 9.4). The P and regressor gates
hang on engine leaves, and the capture and coefficient gates on free
leaves.

==============  ==========================================================
Clock           Units
==============  ==========================================================
``engine_clk``  Lanes, basis generator, quadratic form, reciprocal and
                gain, U, K and G register files, the P unit with the P
                macros' gates, and the regressor macro's gate. In the
                sequencer, the update pipeline: lane tokens (``op_*``,
                ``p_load``), read indices, ``p_lower``, ``p_half``,
                ``p_returning``, ``coef_returning``, ``p_rdata_q``,
                ``coef_rdata_q``, exponents, pending shifts, the P port
                (``p_ce``, ``p_we``, ``p_addr``, ``p_wdata``),
                ``magnitude_bits`` and ``x_sample``.
``clk``         Ingest, readout, the capture and coefficient macros'
                gates, reset stages, reset copy, port registers,
                REVISION ties and spare cells. In the sequencer, the pass
                control (state, ``pass_start``, ``pass_done``, counters,
                configuration shadows and fetch), the coefficient port
                registers, the status events and the engine enable.
==============  ==========================================================

The readout reads the coefficient macro in any cycle that
``m_axis_tready`` allows, also after a pass has ended. That macro
therefore stays on ``clk`` with the readout.

The enable is one register of the sequencer, ``engine_enable``, loaded
with the OR of ``begin_pass``, a pass state other than idle and the
basis generator's ``busy``. No logic lies between the register and the
gate but the OR with the reset term. The enable rises in the cycle after
``begin_pass``, and the gate then passes the edge at which the basis
generator takes ``pass_start`` and init takes the P port. It falls in the
cycle after the pass state is idle and the basis generator is idle. The
busy term is there because the basis generator's scan of the chain
enables outlasts a pass with no chain enabled.

The reset term comes from ``engine_reset``, a copy of the last reset
stage, loaded from the stage before it and placed beside the gate. The
block-wide reset net would arrive too late for the gate's early clock.
Reset holds the gate open, so that the synchronous resets of the engine
act (section 8.3). The gate's test enable is ``scan_en``, as on every
other gate. The gate is therefore open in shift mode, and scan sees no
difference from 1.8.

Synthesis adds its load-enable gates as in section 8.3. Behind the
engine gate, however, every engine register counts as behind a gate of
the RTL, and the rule of 1.6 to 1.8 then leaves 71 of 1.8's 227
load-enable gates. The grade's synthesis therefore exempts by name only
the registers behind the units' own gates (the lanes, the register files
and the basis generator's datapath), and must keep at least the 227
gates of 1.8 below the engine gate.

On the grade with the engine gate REVISION reads 0x010C, release 1.12
(0x0109 in release 1.9). As in 1.6 to 1.8, each bit comes
from a tie cell of its own with a spare tie of the other kind beside it
(section 9.9), and the floorplan check holds the ties to this value.

The gate is clocked at the top of the tree, at least 0 ps after the port.
The enable register is clocked from the register tree, whose mean the
clock check holds to at most 400 ps of insertion and whose spread it
holds to 50 ps (section 9.11). The enable path therefore loses up to
450 ps of the period. Its budget at the slow corner is derived below.
The cell figures are read from the ASAP7 RVT tables at SS (0.63 V,
100 C), with 60 ps of clock slew, 3 fF on the register's output and
40 ps of slew into the OR and the gate. In the synthesized netlist the
OR is a NAND2x1 of the two registers' QN outputs.

==========================================  ============
Item                                        1 GHz (ps)
==========================================  ============
Period                                      1,000
Register mean after the port, at most       -400
Enable register within the skew, at most    -50
Gate after the port, at least               0
Setup uncertainty                           -38
Clock to QN of the register (SDFHx1)        about -110
OR with the reset term (NAND2x1)            about -30
Enable setup of the gate (ICGx5, rising)    about -75
5% derate on the data path                  about -10
Wire                                        about 285
==========================================  ============

The enable register and the reset copy stand a few rows from the gate,
and their wires take little of that share. On the release layout the
enable path has +288.5 ps of setup slack at SS (run record r17). Hold is met by the same
lead. The registers are clocked after the gate, and the gate's enable
hold in the tables is negative (-16 to -91 ps at SS, -9 to -53 ps at
FF). The reset copy takes the same path through the same OR and has the
same budget.

In the functional mode ``scan_en`` is held at 0 by case analysis, and the
gate's test enable is not timed there. In shift mode it is timed at the
10 ns shift period, with 5 ns of outside delay from the register mean,
which leaves about 4.5 ns to the gate. The flow times both modes at the
functional period with no case analysis on ``scan_en``. There, half the
period of outside delay from the register mean, against a gate clocked
up to 400 ps earlier, would leave about -10 ps before any wire from the
south edge. No mode has that path, so the grade's flow constraints give
``scan_en`` no outside setup delay and keep its hold bound of 0.

9.13 Readout boundary rule (releases 1.10 to 1.12)
--------------------------------------------------

Releases 1.10, 1.11 and 1.12 are releases 1.6, 1.7 and 1.9 with the
readout rule of section 6.3: a chain's first beat is fetched only once
the memory stage, the data register and the output register of the
readout are all empty. Before it, the readout fetched a chain's first
beat as soon as its pipeline had room, so a read accepted while the port
held the previous chain's last beat, or a response, waited for the whole
next chain. The rule costs 2 cycles at each boundary between adjacent
enabled chains (section 6.4) and a few gates in the readout. The
function is otherwise unchanged, and REVISION reads 0x010A, 0x010B and
0x010C. Sections 9.8 to 9.12 give the design of each build, which these
releases keep, with the figures and the cycle-for-cycle comparisons of
the releases that introduced it. Each build has a new layout with the
settings of the release that it follows.
