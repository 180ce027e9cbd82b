=====================================
Genesee-SDM specification
=====================================

1. Design
=========

Genesee-SDM is the receive soft demapper and LLR interleaver of one
10GBASE-T port. It takes the equalizer's precoded PAM16 samples of four
pairs, returns the slicer error to the equalizer, demaps every DSQ128 point
into four max-log LLRs and sixteen candidate indices, reorders the LLRs for
the LDPC decoder and turns the decoded bits back into 7-bit labels for the
PCS. The chip carries four instances, one per port.

The block is one flat level, ``sdm`` (top module ``sdm``), in ASAP7. It is
signed off at 1.15 GHz and then taken to 1.2 GHz by a timing ECO on the
routed database. The code, constellation and precoding follow IEEE Std
802.3, Clause 55 (Physical Coding Sublayer, Physical Medium Attachment and
baseband medium, type 10GBASE-T).

Sizes in this document use these symbols.

======  ========================================================  =========
Symbol  Meaning                                                   Value
======  ========================================================  =========
T       frame period in ``clk`` cycles                            368 at 1.15 GHz, 384 at 1.2 GHz
N       points in a frame                                         512
LANES   demapper lanes                                            2
q       point number within a frame, ``4b + p`` for pair ``p``    0 to 511
        of input beat ``b`` (0 to 127)
p       pair number                                               0 to 3
======  ========================================================  =========

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks from one source. ``aclk`` runs at half the
``clk`` frequency and its rising edges coincide with every second rising
edge of ``clk``. Paths between the two are ordinary synchronous paths.
Because ``aclk`` is divided outside the block, its pin can lead or lag the
``clk`` pin by up to 30 ps, so paths between the two clocks carry 30 ps of
uncertainty beyond their own, for setup and hold alike.

The clock ports are listed in the table below.

=========  ===============================  ============  ============  =====
Port       Function                         Period, base  Period, ECO   Side
=========  ===============================  ============  ============  =====
``clk``    core clock                       869.565 ps    833.333 ps    south
``aclk``   AXI clock, ``clk``/2, aligned    1739.13 ps    1666.67 ps    south
=========  ===============================  ============  ============  =====

2.2 Modes
---------

Two modes are timed. In ``func`` both clocks run at their periods. In
``shift`` the input ``scan_en`` is held at 1 and both clocks run at 10 ns.
Setup uncertainty is 3% of the period, hold uncertainty 8 ps. Timing is
signed off at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also
at FF.

2.3 Resets
----------

Each clock has its own active-low reset, synchronous to it: ``rst_n`` for
``clk`` and ``aresetn`` for ``aclk``. Inside, each reset is retimed through
two register stages (``s1`` and ``s2``). Internal state is reset by
``s2``. Port handshake registers are reset by the pin, ``s1`` and ``s2``
together, so that they are low from the first edge at which the reset is
sampled until internal state runs again.

The edges of a core reset are given in the table below. Edge ``e`` is the
first ``clk`` edge at which ``rst_n`` is sampled low, edge ``r`` the first
at which it is sampled high again.

=====================================================  =============
Event                                                  Edge
=====================================================  =============
``dec_llr_valid``, ``dec_bit_ready``, ``pcs_valid``,    ``e``
``err_valid`` low; ``eq_valid`` ignored
Interleaver and resolver cleared                       ``e``
Frame state, FIFOs, estimators, counters, status       ``e + 2``
cleared
Core registers held from AXI (``aclk`` edges)          ``e + 1`` to
                                                       ``r + 1``
First ``eq`` beat accepted (its input register loads)  ``r + 2``
``dec_bit_ready`` high at the earliest                 ``r + 2``
=====================================================  =============

The interleaver and the resolver hold the handshake registers of the
decoder and PCS ports, so they take the port reset and are cleared from
edge ``e``. Their state can only reach the rest of the block through
frame control, which is itself cleared at ``e + 2``.

A transfer that completes on edge ``e`` itself is discarded by the block
on an input channel, and is not repeated on an output channel.

A core reset clears all frame state, the point FIFO, the estimators, the
counters and the status, and keeps the AXI configuration. It also clears
the slips and commands that have reached the core, so a command written
before a core reset has no effect after it, and the reset itself issues
none. After a core reset the noise estimate of every pair starts at the
value that gives the smallest LLR scale (section 5.2). The first beat accepted after the reset
starts frame 0, in interleaver buffer 0 and candidate slot 0.

An AXI reset returns the configuration registers to their defaults. The
edges of an AXI reset are counted on ``aclk`` as for the core reset. While
it is active every AXI ready and valid output is low. The core goes on, and
takes the default configuration from the next frame that starts after it.
An AXI reset never issues a command to the core.

AXI accesses to registers that live in the core (``COMMAND``, ``STATUS``,
the counters and the estimates) are not answered while the core reset is
active, that is at the ``aclk`` edges from ``e + 1`` to ``r + 1``. The
access waits, and the channel's ready goes low once the skid buffer is
full. A read of ``STATUS`` is the exception. It is answered at once with
``core_reset`` set and the sticky bits 0, so that software can see the
reset. Accesses to configuration registers are answered during a core
reset, unless they are queued behind a held access on the same channel.

The decoder and the PCS must be reset with ``rst_n`` (section 9.3).

3. Interfaces
=============

3.1 Ports
---------

Every port is listed in the Genesee-SDM interface description, section 1. Port budgets are shares of
the period of the port's clock, measured from the mean clock arrival at the
registers.

=================  =====  =====  ======
Interface          Clock  Side   Budget
=================  =====  =====  ======
Equalizer in       clk    west   40%
Slicer error out   clk    west   50%
Decoder LLRs out   clk    east   45%
Decoded bits in    clk    east   45%
PCS labels out     clk    north  40%
AXI4-Lite          aclk   south  50%
Resets, scan       own    south  40%
=================  =====  =====  ======

Every input and output is registered directly behind its pin, with one
exception. A ready input (``dec_llr_ready``, ``pcs_ready``,
``s_axi_bready``, ``s_axi_rready``) drives the load enables of its
channel's output register and skid register directly. An input channel with
a ready output (``dec_bit``, AXI AW, W and AR) has a two-entry skid buffer,
because a beat can arrive in the cycle after ready falls.

3.2 Sample format
-----------------

Sample ``s`` (0 first in time) of pair ``p`` is
``eq_sample[24p + 12s +: 12]``, a 12-bit two's complement number. PAM16
levels are the odd multiples of 32 LSB, from -480 to +480. The precoder's
modulo interval is 1024 LSB. A beat carries one 2D point per pair. Beats
must be at least two ``clk`` cycles apart. At 1.15 GHz they come at
intervals of 2 and 3 cycles, at 1.2 GHz always 3.

4. Modulo slicer
================

Each of the eight samples of a beat is folded, decided and given an error.
All values are integers in LSB.

=============  =========================================================
Value          Definition
=============  =========================================================
folded ``f``   the low 10 bits of the sample, as a signed 10-bit number
               (-512 to +511)
decision       ``64 * floor(f / 64) + 32`` (-480 to +480)
error          ``f - decision`` (-32 to +31)
=============  =========================================================

``err_data[12p + 6s +: 6]`` is the error of sample ``s`` of pair ``p``,
6-bit two's complement. ``err_valid`` and ``err_data`` change at the second
``clk`` edge after the edge at which the beat is sampled into the input
register, so the error leaves two cycles after the input register, within
the limit of five. The slicer works on every beat sampled with
``eq_valid`` high outside reset, including a beat that a slip discards or
that the point FIFO erases.

5. Noise estimator
==================

5.1 Running mean
----------------

Each pair has a running mean of its squared slicer error. For a beat with
errors ``e0`` and ``e1`` of the pair, the sample is
``S = e0*e0 + e1*e1`` (0 to 2048). The accumulator ``A`` is 24 bits
unsigned and holds the mean with 12 fraction bits. At each beat

::

    A = A + (((S << 12) - A) >>> k)

with the subtraction signed and the shift arithmetic (floor). ``k`` is the
pair's time constant, 0 to 15, from ``NOISE_TC``. The value of ``k`` for a
beat is the one sampled at the first beat of the frame that the beat falls
in (section 8.2). A beat that a slip discards takes ``k`` as section 8.1
gives. After a core reset ``A = 2^23``.

5.2 Reciprocal table
--------------------

The LLR scale of a point is taken from ``A`` as it stood before the update
of the point's own beat, that is after the updates of every earlier beat.
With ``E = A[23:8]`` (the mean with 4 fraction bits; 1 where ``E`` is 0),
``m`` the position of the leading one of ``E`` (0 to 15), and ``u`` the
three bits below it (zeros fill in below bit 0), the scale is a mantissa
``R`` and a shift ``H``:

::

    R = RECIP[u]
    H = m + 5

``RECIP`` is the table below, ``round(2048 / (8.5 + u))``, 8 bits unsigned.

===  ===  ===  ===  ===  ===  ===  ===  ===
u    0    1    2    3    4    5    6    7
R    241  216  195  178  164  152  141  132
===  ===  ===  ===  ===  ===  ===  ===  ===

``R * 2^-H`` approximates ``8 / E``, so an LLR unit is one natural-log
unit of the max-log metric for the estimated noise. The reset value
``A = 2^23`` gives ``m = 15``, ``u = 0``, which is the smallest scale.

6. Demapper
===========

6.1 Constellation and labeling
------------------------------

A DSQ128 point has PAM16 levels ``x = 64i - 480`` and ``y = 64j - 480``
(``i``, ``j`` = 0 to 15) with ``i + j`` even. In rotated coordinates

::

    u = x + y = 128a - 960        a = (i + j) / 2,  0 to 15
    v = x - y = 128b              b = (i - j) / 2, -7 to 7

the 128 points form a square lattice of spacing 128 in ``u`` and ``v``.
The 16 cosets are the classes of ``(a mod 4, b mod 4)``. Each is a square
lattice of spacing 512. The precoder's modulo shifts ``(x, y)`` by
multiples of 1024, which in ``(a, b)`` are the lattice generated by
``(8, 8)`` and ``(8, -8)``, so every coset extended by the modulo is the
whole square lattice of spacing 512, and each coset holds 8 points per
modulo cell.

A 7-bit label is ``{w[2:0], c[3:0]}``. The four coded bits ``c`` name the
coset and the three uncoded bits ``w`` the point within it:

::

    c[1:0] = gray(a mod 4)      gray: 0->00, 1->01, 2->11, 3->10
    c[3:2] = gray(b mod 4)
    g = floor(a / 4),  h = floor(b / 4)
    w[0] = g[0]
    w[1] = g[1] ^ h[1]
    w[2] = h[0]

The index ``w`` depends only on the point's class modulo the precoder
lattice, so a point and its modulo images carry one label. Coded bit ``j``
of point ``q`` is codeword bit ``4q + j``. This labeling is the one that
the block, the reference model and the testbench implement. It is stated
here in full so that it can be compared, at chip integration, with the
DSQ128 mapping of IEEE Std 802.3, Clause 55.

6.2 Distances
-------------

A lane takes the folded samples ``(fx, fy)`` of a point and forms
``u = fx + fy`` and ``v = fx - fy`` (11 bits signed). For each ``a0`` and
``b0`` in 0 to 3, the residuals to the nearest lattice line of that class
are

::

    tu = u - 64 - 128*a0          ru = signed(tu[8:0])   (-256 to +255)
    tv = v - 128*b0               rv = signed(tv[8:0])

and the indices of the nearest lattice point, in the terms of 6.1, are

::

    g = ((tu - ru) >>> 9) + 2
    h =  (tv - rv) >>> 9

The 2 in ``g`` undoes the offset of 1024 in ``tu``. Taking the low 9 bits is the wrap of the modulo: a
point near the edge of the range sees the lattice on the far side. The
distance of coset ``(a0, b0)`` is ``D = ru*ru + rv*rv`` (0 to 131072, 18
bits), which is twice the squared Euclidean distance in ``(x, y)``. A
residual of exactly -256 is counted as -256, never +256.

6.3 Candidates
--------------

For coset ``c`` with classes ``(a0, b0)`` the candidate index is

::

    cand[c][0] = g[0]
    cand[c][1] = g[1] ^ h[1]
    cand[c][2] = h[0]

with ``g`` from ``a0`` and ``h`` from ``b0`` of that coset, as in 6.1.
A noiseless point, and each of its modulo images, gives its own label
through the candidate of its own coset.
The 16 indices of a point are 48 bits, coset ``c`` at bits ``3c +: 3``.

6.4 LLRs
--------

For each coded bit ``j`` the lane takes ``D0`` and ``D1``, the minimum of
``D`` over the eight cosets whose label has bit ``j`` equal to 0 and to 1.
With the point's scale ``(R, H)`` and the frame's clip level ``L`` (0 to
15):

::

    P   = (D1 - D0) * R              signed, 27 bits
    Q   = P >>> H                    arithmetic, floor
    LLR = min(max(Q, -L), L)         5-bit two's complement

A positive LLR favours bit value 0. The lane does not use the fact that
this labeling is separable in ``u`` and ``v``, so any labeling of the
cosets can be loaded into its tables.

6.5 Erasures
------------

An erased point (section 7.2) has all four LLRs 0 and all 16 candidate
indices 0.

7. Point FIFO and lanes
=======================

7.1 Dispatch
------------

Points enter a FIFO of four beats (16 points) with their scale and their
frame's clip level. In each cycle the FIFO hands the next ``LANES`` points
in frame order, one to each lane, unless it is empty. Point ``q`` goes to
lane ``q mod LANES``. A lane takes one point a cycle and never stalls, so
the points in flight in one cycle lie in distinct interleaver banks.

``LANES`` is 2. The candidate store writes one word of two points a cycle
into one single-port macro per frame, so no more than two points a cycle
can leave the lanes of one frame, and a third lane would add no
throughput. Beats two cycles apart bring exactly two points a cycle.

A beat takes a FIFO entry at the second edge after its input register
edge. Its scale arrives at the fifth edge, and its first points can be
loaded into the lane registers at the sixth. A group of ``LANES`` points
is handed out only when all its points are present. The one exception is
the last group of a frame, which is shorter when 512 is not a multiple of
``LANES`` (points 510 and 511 with three lanes). An entry stays taken until
the edge at which the last of its points, and of the erased beats queued
behind it, is loaded into the lane registers.

7.2 Overrun
-----------

A beat that arrives while the FIFO holds four beats is replaced by an
erased beat: four erased points that keep the frame's length. A beat
arrives in this sense at the second edge after its input register edge,
and it finds the FIFO full if four entries are taken just before that
edge, including an entry that is given up at that edge. Erased beats
are issued in point order through the lanes' write slots after the beat
that was last in the FIFO when they arrived. Each erased beat counts in
``OVERRUN_COUNT`` and sets ``STATUS.overrun``. Erased beats count in every
frame, admitted or dropped. Up to 127 erased beats can wait behind one FIFO
entry. A beat beyond that is lost and sets ``STATUS.overrun_lost``. The
contents and the order of the frame that held it, and of every later
frame, are then not specified until the next core reset, which the host
must issue. A lost last beat, for example, leaves its buffer incomplete,
so every later frame is dropped. Beats at least two cycles apart never
overrun.

8. Frames
=========

8.1 Framing and slip
--------------------

The first beat accepted after a core reset starts frame 0. Each frame is
128 beats. A slip command (``COMMAND.slip``) discards the next beat sampled
after it reaches the core, so every later frame boundary moves by one beat.
The discarded beat still goes to the slicer and the estimator.

A slip reaches the core at the ``aclk`` edge at which its ``COMMAND``
write is carried out (section 10). It discards the first beat whose input
register edge is that edge or a later one. Up to 15 slips can wait for
beats, and any further slip is ignored. A discarded beat updates the
estimator with the time constants of the frame it falls in. Between two
frames, and before frame 0, it uses the configuration at its own edge.

8.2 Configuration
-----------------

The clip level ``L`` and the four time constants ``k`` are sampled from the
configuration registers at the edge at which a frame's first beat is
sampled into the input register. They hold for every beat and point of
that frame. A write that lands during a frame takes effect from the next
frame. A write carried out (section 10) at the edge that samples a frame's
first beat is not seen by that frame and takes effect from the next one.

8.3 Admission
-------------

Frames use the two interleaver buffers and the four candidate slots in
rings, in the order in which frames are admitted. A frame is admitted at
the edge ``t0`` at which its first beat is sampled into the input register,
if the buffer next in the ring is free. It is free if it was never used
since reset, or if beat 31 (``dec_llr_last``) of the frame that last used it
was accepted at an edge before ``t0``.

Otherwise the whole frame is dropped. It writes neither store, the rings
do not move, ``DROP_COUNT`` counts it and ``STATUS.drop`` is set. The
decoder sees only admitted frames.

An admitted frame takes the slot next in the ring in every case. The frame
that last used the slot has ended if its last PCS beat (``pcs_last``) was
accepted at an edge before ``t0 + 2``. If it has not ended, it expires
(section 9.4). A slot therefore never holds up admission, and a decoded
frame that never returns costs only its own frame. Because the buffer ring
is shorter than the slot ring, every LLR beat of the frame that last used
the slot has been accepted by then.

**Release 1.1.** A frame is admitted only if, in addition, the slot next in
the ring is not owed (section 9.5). The slot is not owed at ``t0`` if it was
never owed since reset, or if the ``pcs_last`` that ended its debt was
accepted at ``t0`` or an edge before it. A frame that finds its buffer free
and its slot owed is dropped whole in the same way, but counts in
``BACKLOG_COUNT`` and sets ``STATUS.backlog`` in place of ``DROP_COUNT`` and
``STATUS.drop``. A frame whose buffer is busy counts as a drop, whether or
not its slot is owed, so each dropped frame counts in exactly one of the
two counters. A slot can hold up admission only while the PCS port owes the
last beat of a frame that expired in it (section 9.5). A decoded frame that
never returns costs its own frame, and its blank frame then takes the PCS
port for 256 cycles, which the next frames must absorb within their own
allowances.

8.4 Decoder allowances
----------------------

A decoder that keeps within the two allowances below never causes a drop
or an expiry, when beats arrive at the specified cadence. Both are counted in ``clk``
cycles from events at the block's ports.

=========  ==================================================  ==========
Allowance  Bound                                               Cycles
=========  ==================================================  ==========
A_llr      from the first cycle in which dec_llr_valid is      T - K_llr
           high for beat 0 of a frame to the acceptance of
           its beat 31
A_bit      from the acceptance of a frame's LLR beat 31 to     2T - K_bit
           the acceptance of the last beat of its decoded
           frame
=========  ==================================================  ==========

``K_llr`` is 20 and ``K_bit`` is 35. Both follow from the latencies of
section 11, as derived below.

The buffer of a frame whose first beat is sampled at edge ``t0`` is next
needed at ``t0 + 2T``, so beat 31 must be accepted by ``t0 + 2T - 1``.
Beat 127 is sampled at ``t0 + T - 2`` at the latest, because beats are at
least two cycles apart, and ``dec_llr_valid`` rises for beat 0 of the frame
21 cycles after that. This leaves ``T - 20`` cycles for ``A_llr``.

The slot of the frame is next needed at ``t0 + 4T``, so its ``pcs_last``
must be accepted by ``t0 + 4T - 1``. With ``A_llr`` used in full, beat 31
is accepted at ``t0 + 2T - 1``, and ``pcs_last`` is accepted at most 35
cycles after the last decoded beat. This leaves ``2T - 35`` cycles for
``A_bit``. Both allowances assume that ``pcs_ready`` stays high while a
frame is resolved.

9. Interleaver, candidate store and resolver
============================================

9.1 LLR interleaver
-------------------

Sixteen banks of ``fakeregfile_32x46`` hold two frame buffers. Each word
holds 8 LLRs in two halves of 20 bits (bits 19:0 and 39:20); bits 45:40
are unused and written 0. Point ``q`` of a frame in buffer ``f`` is
written to

::

    bank = q mod 16
    word = 16f + (q div 32)
    half = (q div 16) mod 2

The write carries the point's four LLRs, coded bit ``j`` at ``5j +: 5``
within the half, in both halves, and masks off the other half.

Read beat ``k`` (0 to 31) of buffer ``f`` reads word ``16f + (k div 2)`` of
all banks and takes half ``k mod 2`` of each. Bank ``b`` gives
``dec_llr_data[20b +: 20]``, so LLR of codeword bit ``n`` lies at
``dec_llr_data[5(n - 64k) +: 5]``. ``dec_llr_last`` marks beat 31 and
``dec_llr_tag`` carries the frame's candidate slot on every beat. Writes
and reads of one bank use different buffers, so they never meet on one
word.

9.2 Candidate store
-------------------

Four ``fakeram_256x128`` macros hold one frame each. Word ``q div 2`` holds
point ``q`` in bits 47:0 when ``q`` is even and in bits 95:48 when odd.
Bits 127:96 are written 0.

9.3 Resolver
------------

The decoder returns each frame as 32 beats of 64 hard bits. Beat ``k``
carries codeword bits ``64k`` to ``64k + 63``, bit ``n`` at
``dec_bit_data[n - 64k]``, with ``dec_bit_tag`` naming the candidate slot on
every beat and ``dec_bit_last`` on beat 31.

A slot is waiting from the acceptance of its frame's LLR beat 31 until the
first beat of a decoded frame with its tag is accepted. A decoded frame
whose tag names a waiting slot is resolved. For point ``q`` the four
decoded bits form ``c``, and the label is ``{cand[c], c}`` from the
candidate word. ``pcs_label[7i +: 7]`` is the label of pair ``i`` of one
input beat, so a frame gives 128 PCS beats in beat order, and ``pcs_last``
marks the beat of points 508 to 511. The resolver reads one candidate word
a cycle, so it takes one decoded beat in eight cycles.

The table below gives the decoded-frame error rules.

====================================  ==========================================  ===================
Case                                  Action                                      Counted in
====================================  ==========================================  ===================
tag names a slot that is not waiting  frame consumed up to its last beat, one     ``STALE_COUNT``
(lost, repeated or stale)             beat a cycle, no PCS beats
``dec_bit_last`` before beat 31       remaining points resolved with ``c = 0``    ``SHORT_COUNT``
no ``dec_bit_last`` on beat 31        beats after 31 consumed up to the last one  ``LONG_COUNT``
====================================  ==========================================  ===================

Every resolved frame gives exactly 128 PCS beats. Where the first beat of
a decoded frame is accepted within 4 cycles after the LLR beat 31 of its
slot, whether the frame is resolved or stale is free. The tag of a decoded
frame is taken from its first beat.

No decoded frame from before a core reset is paired with a frame admitted
after it. The block ensures its own part: the decoded-bit skid buffer and
the resolver are cleared by the reset, every slot leaves the reset free,
and a slot becomes waiting only once its new frame's LLRs have all been
accepted. The decoder's part is that it is reset with ``rst_n`` and so
holds no earlier frame when the first new LLR frame reaches it.

9.4 Expiry
----------

A frame expires when a new frame takes its slot before the frame's
``pcs_last`` has been accepted (section 8.3). The new frame claims the slot
at edge ``c = t0 + 2``. At that edge the expired frame stops waiting. It
counts in ``EXPIRED_COUNT`` and sets ``STATUS.expired`` at ``c + 1``. A
decoded beat belongs to the expired frame's decoded frame only if it was
accepted at an edge before ``c``.

The expired frame still gives exactly 128 PCS beats, and its ``pcs_last``
frees nothing. From the claim on, the resolver gives the frame's remaining
labels as 0 (all seven bits), because the new frame is writing the slot. At the ports, the labels of an expired frame are therefore the labels
that the rules of section 9.3 give, up to an even point, and 0 from there
to point 511. Each label of a PCS beat accepted before ``c`` follows the
rules of section 9.3.

The table below gives the PCS beats of an expired frame by the state of its
decoded frame at ``c``.

=====================================  ================================================================
Decoded frame at ``c``                 PCS beats of the expired frame
=====================================  ================================================================
not started                            128 beats of labels 0. They follow the PCS beats of at most one
                                       frame that had started to be resolved at ``c``, and come before
                                       every other frame.
started, no ``dec_bit_last`` yet       the beats of its accepted decoded beats, then beats of labels 0
                                       up to beat 127, with no beat of another frame between them
ended                                  its 128 beats, in order, with the labels that section 9.3 gives
                                       up to an even point and 0 from there to point 511
=====================================  ================================================================

A decoded frame starts to be resolved at the edge at which the resolver
takes up its first decoded beat. That edge comes at least two cycles after
the beat is accepted, and no earlier than the last candidate read of the
frame before, when at most three PCS beats of that frame are still to be
accepted. The frame's first candidate read follows one edge later, or
later while three PCS beats wait for the port, and its first PCS beat is
offered at least five cycles after it starts. A blank frame claimed at an
earlier edge goes first.

If the expired frame's decoded frame has started and not ended, it is
closed at ``c``. The next decoded beat starts a new decoded frame, which
the rules of section 9.3 class by its tag. The rest of a frame that stopped
partway is therefore consumed as a stale frame, unless its slot is waiting
again for the frame that claimed it (section 9.5).

Frames reach the PCS port in the order in which they are resolved. Where
several expired frames that had not started wait, they leave in the order
of their claims. With the rule of section 9.5 these rules hold for every
``pcs_ready`` pattern. Release 1.0 has no such rule and keeps them only
while the PCS port keeps pace with the frames. No limit on the length of a
stall ensures that, because a port that takes one beat in five at
1.15 GHz falls behind without any long stall. No database delivers
release 1.0.

9.5 Backlog (release 1.1)
-------------------------

This section is the change of release 1.1. It gives the outcome of every
``pcs_ready`` pattern and every length of stall. Release 1.2 amends the
decoder rule and changes no logic of the block.

**Owed slots.** A slot is owed from the claim edge ``c`` at which its frame
expires (section 9.4) until the edge at which that expired frame's
``pcs_last`` is accepted. A frame whose ``pcs_last`` is accepted at ``c``
itself still expires, but leaves its slot not owed. While a slot is owed, no
frame is admitted into it (section 8.3); frames that would be are dropped
whole and count in ``BACKLOG_COUNT``. The rings do not move for them, so
every later frame waits for the same slot until it is no longer owed.

**Why.** A slot is claimed again only after every PCS beat of the frame that
expired in it has been accepted. No slot therefore ever holds two expired
frames, and no beat of an expired frame is still inside the block when its
slot is claimed a second time. The resolver tells the two frames that may
share a slot apart by one generation bit (the frame that owns the slot, and
the one that expired in it). Without the rule, a port that falls behind
lets a slot be claimed twice while a beat of its first frame waits, so
that the bit wraps. A stall of a little over ``4T`` cycles begun just
before a claim does it, and so does a slow ``pcs_ready`` pattern with no
long stall. That beat could then read the candidates of a later
frame, an expired frame that had not started could be lost with no PCS
beats, and a late ``pcs_last`` could end a later frame's ownership, so that
the later frame neither expired nor was sent.

**Frames that wait.** At any edge, at most eight admitted frames have PCS
beats that have not all been accepted: in each of the four slots its owner
and at most one expired frame that it owes. Of the expired frames, at most
four are blank frames waiting to start (one per slot, section 9.4). The
others were closed partway or had ended their decoded frames before their
claims. The bound follows from the rule: a slot that owes a
frame takes no new owner, so it cannot gain a second expired frame.

**PCS port.** For every ``pcs_ready`` pattern:

- every frame that reaches the PCS port, resolved, expired or blank, gives
  exactly 128 beats, with ``pcs_last`` on the 128th and on no other;
- frames arrive in the order of section 9.4: a frame's 128 beats are never
  split by a beat of another frame, blank frames start only between frames,
  in the order of their claims, ahead of decoded frames that wait;
- every label is the one that section 9.3 gives, or 0 where section 9.4
  gives 0; no label is looked up in the candidate word of a frame other than
  its own;
- no admitted frame reaches the port twice, and each reaches it once its
  decoded frame has been resolved or its slot has been claimed again, unless
  a core reset comes first; every frame that is not admitted counts in
  ``DROP_COUNT`` or ``BACKLOG_COUNT``.

**Decoded frames after a stall.** While ``pcs_ready`` is low the resolver
fills, ``dec_bit_ready`` falls, and the decoder can return nothing. Decoded
frames that the decoder still holds when their slots are claimed are classed
by their tags, as section 9.3 gives: one whose slot is not waiting is
consumed as stale; one whose slot waits again for a later frame with the
same tag is resolved against that later frame, because a tag of two bits
cannot tell them apart. ``STALE_COUNT``, ``SHORT_COUNT`` and
``EXPIRED_COUNT`` show such frames.

**Decoder rule (release 1.2).** A decoder that must not have its frames
resolved against later ones accepts LLR beat 0 of a new frame only in a
cycle in which it offers no beat of a decoded frame with the same
``dec_llr_tag`` and has no such frame partly sent. It therefore completes
such a frame first, with ``dec_llr_ready`` low meanwhile. At the edge at
which it accepts LLR beat 0 it drops every decoded frame with that tag
that it still holds. The beats of a frame completed in this way are
accepted before the new frame's LLR beat 31, when the slot does not wait
for the new frame, so sections 9.3 and 9.4 class them as beats of their
own frame: resolved while it waits, closed with it if it expired, and
stale otherwise. Both parts are needed, because the handshake rule
(Genesee-SDM interface description, section 2) does not let the decoder
withdraw a beat on offer. A decoder that only drops what it holds has the
beat on offer taken after the new frame's LLR beat 31, and that beat then
starts a decoded frame that is resolved against the new frame. The time
spent completing the frame counts against the new frame's ``A_llr``. While
``pcs_ready`` is low such a decoder soon takes no more LLR frames, so the
frames that follow are dropped for a busy buffer rather than for an owed
slot.

**Recovery.** Let ``pcs_ready`` be high from edge ``r`` on. Every frame owed
at ``r`` leaves before every decoded frame that starts after ``r``: blank
frames start at the first frame boundary, ahead of waiting decoded beats, a
closed frame is padded by the resolver alone, and an expired frame whose
decoded frame had ended has all its beats inside the block. Ahead of them
stand the frame in progress at ``r`` and the blank frames of claims after
``r``, which section 9.4 sends ahead of a frame closed partway whose decoded
beats wait. If the frame in progress has expired, or the decoder offers the
rest of its decoded frame without pause, it ends within 256 cycles of
``r``. The resolver gives one PCS beat every two cycles (section 9.3), so
the owed frames, at most four of 128 beats, take at most ``4 x 256 =
1,024`` cycles more, and 8 cycles pass between the candidate read and the
port. Every slot owed at ``r`` is therefore free by ``r + 1,288``, plus 256
cycles for each blank frame claimed after ``r`` that starts while the slot
is still owed. Such a blank frame belongs to a frame that was waiting at
``r``, so the bound on backlog drops below counts it.

Frames that wait at ``r`` without owing anything can still expire after
``r`` and make their slots owed again, so drops for backlog end later. Let
the decoder also keep within the allowances of section 8.4 for every frame
admitted after ``r``. At ``r`` at most nine frames wait for the port: the
eight of the bound above and the frame whose first beat is being sampled.
Each needs 256 cycles of the port, whether it is resolved or blank, and a
frame that expires instead of being resolved costs the port no more. The
port is thus behind by at most ``9 x 256 = 2,304`` cycles at ``r``, and it
gains ``T - 256`` cycles in each frame period, 128 at 1.2 GHz and 112 at
1.15 GHz. After 18 frame periods at 1.2 GHz, or 21 at 1.15 GHz, it is no
longer behind. A frame first sampled one further period later, at
``r + 19T`` or ``r + 22T``, finds no slot owed and is admitted under the
rules of section 8.3 as in release 1.0, and the allowances of section 8.4
again keep it from drops and expiry. Frames between ``r`` and that edge can
still be dropped for backlog or expire, and each such frame is counted. No
core reset is needed.

**Counter and status.** ``BACKLOG_COUNT`` and ``STATUS.backlog`` change at
``t0 + 1``, as ``DROP_COUNT`` and ``STATUS.drop`` do, and behave as the other
counters and sticky bits (Genesee-SDM interface description, section
3): the counter stops at 0xFFFF, ``COMMAND.clear`` in the cycle of a backlog
drop wins and the drop is not counted, and a write of 1 to ``STATUS.backlog``
in the cycle of a backlog drop leaves the bit 1. A core reset in mid-stall
clears the counter, the sticky bit, every owed slot and every frame in the
block, and the next frame after it is frame 0 in an empty block. An AXI reset
in mid-stall changes nothing in the core but the configuration, which the
next frame to start takes at its default (section 2.3): frames, owed slots
and counts go on, and the next read of ``BACKLOG_COUNT`` gives the core value
at its edge.

10. Control and status
======================

The AXI4-Lite register map, the counters and the outcome of requests that
meet on one register are given in the Genesee-SDM interface description,
section 3. Counters and
sticky status bits live in the ``clk`` domain and are read whole from
``aclk``. A command written over AXI reaches the core as a toggle, which
the core turns into exactly one ``clk`` cycle, whichever phase of ``aclk``
it was written in.

A write is carried out at the ``aclk`` edge at which its response is
queued for the B channel. That is the edge at which ``s_axi_bvalid`` rises,
unless an earlier response is still waiting. Configuration registers change
at that edge. Commands and ``STATUS`` clears act in the core at the next
``clk`` edge, so every read answered after the write sees their effect.
A read is answered at the ``aclk`` edge at which its response is queued
for the R channel, and takes its value at that edge. That is the edge at
which ``s_axi_rvalid`` rises, unless an earlier response is still waiting.
When a write and a read could both be carried out at one edge, the write
is, and the read follows at the next ``aclk`` edge.

11. Latencies
=============

The pipeline latencies in ``clk`` cycles are listed below, with the
condition under which each holds.

==========================================================  =============================================  ==========
Path                                                        Condition                                      Cycles
==========================================================  =============================================  ==========
input register to ``err_data``                                                                             2
input register to point FIFO entry                                                                         2
input register to scale at the point FIFO                                                                  5
input register to first lane registers of the beat          FIFO empty                                     6
lane registers to lane output                                                                              8
input register of beat 127 to ``dec_llr_valid`` for beat 0  interleaver idle, that is every beat of        21
                                                            earlier LLR frames accepted by the edge at
                                                            which beat 127 is sampled
last decoded beat accepted to ``pcs_last`` accepted         ``pcs_ready`` high                             35 at most
``aclk`` edge of a command write to its action in the core                                                 1
==========================================================  =============================================  ==========

The latencies are the same with two and three lanes.

12. Floorplan and outline
=========================

The outline was fixed at RTL freeze from the placed scan netlist with an
allowance of 6% for the clock tree, hold and repair cells, so that the
routed base database reads 56% utilization (standard cells with taps,
tree, repair and hold cells, fill excluded, plus macros, over the core).
The derivation, the macro positions and the cell area of each region are
given in the Genesee-SDM floorplan and clocking document, section 1.

The outline is given in the table below.

====================  ==========================
Item                  Value
====================  ==========================
Core                  181.818 x 121.230 um
Core area             22,042 um2
Core aspect           1.5 : 1
Die                   186.138 x 125.550 um
Die area              23,370 um2
Utilization, routed   56.2%
====================  ==========================

The 16 interleaver banks stand against the east edge as four columns of
four, each pair of columns facing a 20 um channel, and the four candidate
macros stand along the north edge west of them as two face-to-face pairs
around 14 um channels. The lanes fill the band south of the candidate
store. Signals route on M2 to M7, and M8 and M9 carry the power straps,
with the block's supply pins on M9.
