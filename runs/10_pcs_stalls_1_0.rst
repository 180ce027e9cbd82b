=====================================
Run 10: release 1.0 under PCS stalls
=====================================

Release 1.0 specifies nothing once ``pcs_ready`` has been held low for
``4T`` cycles or more. This run records what its RTL does then, and is the
reason for the rule of release 1.1 (Genesee-SDM specification, section
9.5). ``make stall-record`` runs the stall sequence of the release 1.1
bench (run ``stalls``, seed 4) on the release 1.0 RTL, in the simulator,
at both clock periods. Under ``+observe`` the bench prints each difference
from the release 1.1 rule as an ``OBSERVE`` line instead of failing. The
bench's decoder behaves as in the workload, so it keeps taking LLR frames
while its own output is stalled.

1. Sequences
============

The run drives the sequences below, one after another, with traffic at
the specified cadence around each stall.

===========  ====================================================================
Sequence     Stimulus
===========  ====================================================================
stall_4T     ``pcs_ready`` low for ``4T`` cycles in mid-traffic
stall_8T     ``pcs_ready`` low for ``8T`` cycles
stall_100T   ``pcs_ready`` low for ``100T`` cycles
random       eight low stretches of ``T/2`` to ``6T`` cycles in a random pattern
core_reset   a core reset while ``pcs_ready`` is low and every slot is owed
axi_reset    an AXI reset while ``pcs_ready`` is low
===========  ====================================================================

2. Outcome at 1.2 GHz
=====================

The classes of the observer are counted below for ``+period_ns=0.833333``.
Length counts frames with more or fewer than 128 PCS beats, foreign counts
PCS frames with labels of another frame, lost counts frames that reached
the decoder and never reached the PCS port, twice counts frames sent
twice, and stuck counts ports still busy long after the traffic ends.

===========  ======  =======  ====  =====  =====  =====================================
Sequence     Length  Foreign  Lost  Twice  Stuck  Counters against the release 1.1 rule
===========  ======  =======  ====  =====  =====  =====================================
stall_4T     0       0        0     0      0      equal
stall_8T     0       1        2     0      0      4 differ
stall_100T   0       0        94    0      1      4 differ
random       0       0        18    0      0      4 differ
core_reset   0       0        0     0      0      equal
axi_reset    0       0        6     0      0      4 differ
===========  ======  =======  ====  =====  =====  =====================================

The lines below are taken from ``build/stall_record/at_833.log``.

::

    OBSERVE stall_8T foreign: edge 17645: PCS frame with the labels of frame 9 up to point -1, then labels of frame 1
    OBSERVE stall_8T lost: edge 21477: 2 of 17 frames that reached the decoder never reach the PCS port
    OBSERVE stall_100T stuck: edge 66495: ports still busy 3072 cycles after the stream: 40 decoded frames at the decoder, pcs_valid 0, dec_bit_ready 1
    OBSERVE stall_100T lost: edge 66591: 94 of 109 frames that reached the decoder never reach the PCS port

After the ``8T`` stall, frame 9 reached the PCS port with the label of
point 0 taken from the candidates of frame 1, which had used the same slot
two claims before, and two admitted frames never reached the port. These
are the outcomes that the specification, section 9.5, traces to a slot
claimed twice while a beat of its first frame waits. The run does not
trace which internal state acted in each case.
After the ``100T`` stall, 40 decoded frames were still held by the bench's
decoder when the observer's wait of ``8T`` cycles ran out, with
``pcs_valid`` low and ``dec_bit_ready`` high. The run does not show
whether they would leave later, so the lost count of 94 is an upper
bound. ``FRAME_COUNT``, ``EXPIRED_COUNT`` and ``STATUS`` differ from the
release 1.1 rule in the expected way, since release 1.0 admits the frames
that 1.1 drops for backlog, and ``BACKLOG_COUNT`` does not exist in 1.0
(offset 0x2C answers DECERR).

At ``+period_ns=0.869565`` the classes and counts are the same except for
``stall_100T``, with 94 of 110 frames lost and 44 decoded frames held, and
``random``, with 15 of 51 frames lost. No sequence at either period gave a
frame of the wrong length or a frame sent twice, and no core reset was
needed to resume admission: after each sequence, the three frames sampled
after ``r + 1,288`` were admitted.

3. Not checked
==============

The run is one seed of one run. It shows that release 1.0 mixes labels and
loses frames without a count after stalls of ``8T`` cycles, which is what
release 1.1 changes. It does not bound what 1.0 can do after other
patterns.
