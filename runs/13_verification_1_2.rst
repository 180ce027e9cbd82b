=========================================
Run 13: release 1.2 verification
=========================================

Release 1.2 runs or proves the function of release 1.1 where release 1.1
listed it as not run. The RTL and the databases are those of release 1.1.
The new runs are a second patch of the bench (``eco/release_1_2.patch``),
applied after the release 1.1 patch, so ``tb/`` and ``rtl/`` stay as
released. The proofs are in ``tests/proofs`` and read either RTL. This
record gives each item, the run or proof that covers it, its result and
what stays open.

1. Decoder rule
===============

The long stalls of ``stalls +seed=4`` were given a decoder that follows
the advice of release 1.1: it drops a decoded frame that it still holds as
soon as it accepts LLR beat 0 of a new frame with the same tag. An own-label
check was added to the observer. Every label of a PCS frame that is not
blank must be the label of one frame for that frame's own decoded bits, or
0 from an even point once that frame has expired.

That decoder failed the check as soon as it kept the handshake rule of the
interface description, section 2. A decoded beat on offer while
``dec_bit_ready`` is low cannot be withdrawn. Once it is taken after LLR
beat 31 of the new frame with its tag, it starts a decoded frame that is
resolved against the new frame. The first failures are listed below.

==========  ======  ===========================================================
Clock       Edge    First failing line (``+decoder=drop_only``)
==========  ======  ===========================================================
1.2 GHz     11261   PCS frame with the candidates of frame 13 (slot 3) carries
                    labels that are not its own from point 0, label 50 where
                    its own is 54
1.15 GHz    11447   PCS frame with the candidates of frame 14 (slot 0) carries
                    labels that are not its own from point 1, label 33 where
                    its own is 3e
==========  ======  ===========================================================

This is a fault of the specification, not of the RTL (design review, R33).
Section 9.5 now gives a rule that can be kept. The decoder accepts LLR
beat 0 of a new frame only in a cycle in which it offers no beat of a
decoded frame with the same tag and has none partly sent, and drops the
other decoded frames with that tag at that edge. The beats of the frame
that it completes are then accepted before the new frame's LLR beat 31.

The bench's dropping decoder now keeps that rule, and a hold check on its
``dec_bit`` beats fails a decoder that withdraws one. With it the long
stalls pass at both periods: ``4T``, ``8T`` and ``100T`` stalls, the random
pattern, a ``pcs_last`` taken exactly at the claim edge of its slot, stalls
of ``4T + 32`` from one and from two edges before a claim, ``backlog_end``,
``meet_drop``, and the core and AXI resets in mid-stall. The advice of
release 1.1 stays as ``+decoder=drop_only``, which must fail the check
(``make test-bench-checks``), and the decoder that keeps every frame runs
as ``+decoder=keep`` at both periods (``make stall-runs``) and passes.

A decoder that keeps the rule stops taking LLR frames while ``pcs_ready``
is low, so later frames drop for a busy buffer and few slots become owed.
The sequences that need every slot owed make it lose its decoded frames
until ``pcs_ready`` rises for good. The own-label check there judges the
frames of the recovery alone.

2. Ends of the backlog rule
===========================

The ``backlog_end`` sequence stalls ``pcs_ready`` for ``35T/4`` cycles, so
that four owners and four owed frames wait at ``r``, and then keeps it
high with the decoder at both allowances. Every frame first sampled at or
after ``r + 19T`` at 1.2 GHz, or ``r + 22T`` at 1.15 GHz, must be admitted,
and every sequence prints its last backlog drop against that bound. A
ninth waiting frame cannot be built, because a frame sampled at ``r`` is
admitted only into a slot that owes nothing. The last drops are listed
below.

=================================  ===============  ===============  ==============
Decoder, clock                     Last drop        Bound            Margin, cycles
=================================  ===============  ===============  ==============
keep, 1.2 GHz                      ``r + 1823``     ``r + 7296``     5473
keep, 1.15 GHz                     ``r + 1747``     ``r + 8096``     6349
drop, stalls of 8T to 9.25T,       ``r + 247``      as above         at least 7049
both clocks (sweep of 119)
=================================  ===============  ===============  ==============

The derivation is far from reached. It counts every waiting frame at 256
cycles of the port in turn, while blank frames go ahead of decoded frames,
so the frames that expire after ``r`` leave the port sooner. The check
fails with ``+backlog_bound=4`` (a drop at ``r + 2591`` for a busy buffer).

``meet_drop`` measures the write response latency, then places the first
beat of a frame that is dropped for backlog at ``A - 2`` to ``A + 2``
around the ``aclk`` edge ``A`` at which a ``COMMAND.clear`` or a
``STATUS.backlog`` write is carried out, and judges each trial by the
edges seen. At both periods one trial of each kind met in the same cycle.
``BACKLOG_COUNT`` then read 0 and ``STATUS.backlog`` read 1, and the
trials one cycle apart behaved as the model predicts.

A sweep of the ``backlog_end`` stall from ``8T`` to ``9.25T`` in steps of
8 cycles passed all 119 stalls with the dropping decoder. With the keeping
decoder 117 passed. The two that failed (``+backlog_stall=3032`` and
``3400`` at 1.15 GHz, edges 109690 and 110058) have a decoded frame that
starts in the cycle its slot begins to wait, where section 9.3 leaves
resolved or stale free and the bench always resolves. This is a limit of
the bench, listed in its README, and was not traced further. The sweep
also found a tie at ``+backlog_stall=3151`` at 1.15 GHz, where a frame
closed partway and all 0 and a blank frame look alike at the port but free
their owed slots in the other order. The bench now follows both orders
there, and that stall passes.

3. Counters and the lost beat
=============================

Six runs take every counter to 0xFFFF through the ports, hold it there
through more events, clear it with a clear that meets an event of the
counter under test, and let it count again (``make saturation``, outside
sign-off and CI). ``OVERRUN_COUNT`` saturates in the sign-off run
``overrun``. The runs are listed below, at ``+period_ns=0.833333``.

=======  ==========================  ==========  ==========  ================================
Run      Counters                    Edges       Simulator   Clear at 0xFFFF meets
=======  ==========================  ==========  ==========  ================================
stale    ``STALE_COUNT``             66,591      5 s         an event in each of 8 edges
drop     ``DROP_COUNT``              16,845,021  728 s       a drop at ``t0 + 1``
backlog  ``BACKLOG_COUNT``           16,848,127  707 s       a backlog drop at ``t0 + 1``
expired  ``FRAME_COUNT``,            16,845,013  859 s       an expiry one edge after ``c``
         ``EXPIRED_COUNT``
short    ``FRAME_COUNT``,            20,991,157  1001 s      three one-beat frames in a row
         ``SHORT_COUNT``
long     ``FRAME_COUNT``,            20,989,855  765 s       an admission one edge after
         ``LONG_COUNT``                                      ``t0``
=======  ==========================  ==========  ==========  ================================

The times are of the four-state simulator with four runs at once on the
final bench; ``make saturation`` took 24 min 33 s. The specification gives the edge at which a count changes for
drops and backlog drops alone. The clears that meet admissions and
expiries rest on the bench's latency of one edge, and ``LONG_COUNT`` and
``OVERRUN_COUNT`` are cleared at 0xFFFF away from their events. The
proof ``counters`` (section 4) covers the clear against an event in every
cycle for all eight counters.

The ``overrun`` run now sends a burst of 640 beats one cycle apart, which
loses a beat behind 127 erased beats. ``STATUS.overrun_lost`` must be set,
and after a core reset three frames from ``r + 2`` are checked in full and
counted. Between the loss and the reset the bench follows only the
slicer, the estimator and the framing, because the specification leaves
the rest open there.

4. Proofs
=========

The proofs behind the mutation survivors were extended and run on both
RTLs (``prove-survivors``, ``prove-survivors-eco2``). They are listed
below, with the time of each on the release 1.1 RTL, four side by side.

==============  ======================================================  ============  ==========
Proof           Claim                                                   Engine        Result
==============  ======================================================  ============  ==========
estimator       survivor 10 gives the same or a related scale           pdr           7 s
fifo            related scales give the same points                     k-induction   3 s
lane            related scales give the same lane outputs but the       dprove        22 s
                LLR, and the same stage 6
lane_scale      stages 7 and 8 give the same LLR for one stage 6        SAT           1 s
interleaver     survivor 93 changes no output, under the ring order     k-induction   0 s
ring_order      frames complete at the interleaver in ring order        k-induction   53 s
counters        every counter equals a saturating reference, clear      k-induction   0 s
                winning over an event
==============  ======================================================  ============  ==========

Every proof passed on both RTLs, and every control failed: a mutant that
the bench catches, a mutant that breaks the claim, or a wider bound. A
counter that wraps fails ``counters`` in its induction step only, since a
trace to 0xFFFF is beyond a bounded check. ``ring_order`` closes the open
step of survivor 93, with ``scan_en`` low. Survivor 10 stays open at one
step: that stages 7 and 8 form the LLR from stage 6 alone. A miter of
whole lanes by k-induction, dprove, pdr and an SMT solver, and the stage 7
and 8 properties with stage 6 assumed, found no answer within 7 to 15
minutes each.

5. Random starts at 1.2 GHz
===========================

``random-start-eco`` and ``random-start-eco2`` run the workload and
``core_reset`` runs on the routed netlists ``7_eco.v`` and ``8_eco.v`` in
the simulator, every cell of ``sdm`` started from the values of seeds 1 to
3. All six runs passed on each netlist, four at a time, in 8 min 8 s and
5 min 8 s. A netlist whose ``pcs_valid`` register is held at one value
fails (``test-random-start-gates``). Sign-off's own gate-level check also
runs every bench run on both netlists from three random starts and from
all ones.

6. Checks on bad inputs
=======================

``make test-bench-checks`` runs each new check on an input that it must
fail, and fails if a run passes or fails for another reason. All eight
failed as intended, with the lines below (first line of the class named).

===============================  ===============================================================
Case                             Failing line
===============================  ===============================================================
``decoder_advice``               PCS frame with the candidates of frame 13 (slot 3) carries
                                 labels that are not its own ... where its own is 54
``owed_ignored``                 3 of 33 frames that reached the decoder never reach the PCS
                                 port
``backlog_bound``                frame first sampled at r + 2591 dropped for a busy buffer, at
                                 or after r + 4T = r + 1536
``event_beats_clear``            COMMAND.clear ... in the cycle of the backlog drop ...
                                 BACKLOG_COUNT reads 3, expected 0
``status_clear_last``            STATUS.backlog written 1 ... in the cycle of the backlog drop
                                 ...: reads 0, expected 1
``counter_wrap``                 STALE_COUNT at saturation: register 0x1c reads 00000002,
                                 expected 0000ffff
``saturated_event_beats_clear``  STALE_COUNT reads 0000ffff after the clear
``lost_beat_unflagged``          STATUS.overrun_lost not set by a beat lost behind 127 erased
                                 beats
===============================  ===============================================================

7. Sign-off of release 1.1 with the new bench
=============================================

``signoff run signoff/sdm_eco2.toml --record`` signed off the release 1.1
database with the bench of release 1.2 on the patched copies: SIGNOFF
PASS, 29 passed, in 26 min 55 s. The bench passed its 16 items, sign-off's
gate-level check its 24 on the synthesized and final netlists from three
random starts and all ones, coverage 98.7% of lines and 96.9% of
branches, and mutants 29 of 30 and 18 of 20 with the same survivors (10,
93 and 106). The twelve runs took 10.1 s together, against 7.1 s in run
12. Every figure that ``runs/signoff.csv`` holds for the database came out
the same, so the file did not change. The main figures are listed below.

=============================  ============  ============
Figure                         Run 12        Run 13
=============================  ============  ============
Setup, SS                      +26.6 ps      +26.6 ps
Hold, SS and FF                +24.4, +9.7   +24.4, +9.7
IR drop                        1.67%         1.67%
Power                          33.9 mW       33.9 mW
Bench, twelve runs             7.1 s         10.1 s
Gate-level check               24 of 24      24 of 24
=============================  ============  ============

8. Open
=======

* Survivor 10 at stages 7 and 8 of the lane (section 4).
* The worst case of the end of backlog drops is not reached (section 2).
* The decoder of the rule with every slot owed (section 1).
* A ``STATUS`` write in the cycle of any event but a backlog drop, and
  clears that meet admissions, expiries, long frames and erasures at
  0xFFFF exactly (section 3).
* The free choice of section 9.3 within 4 cycles, which the bench
  resolves one way (section 2).
