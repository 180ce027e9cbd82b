=====================================
Genesee-SDM verification
=====================================

1. Approach
===========

The block is verified at three levels. The reference model in ``model/``
states the arithmetic and the frame rules of the specification in Python,
and its tests check it against float max-log values and exhaustive
labeling. The self-checking testbench in ``tb/`` and its patches in
``eco/``, written from the specification alone, checks every output transaction of the RTL against
its own scoreboard, whose arithmetic is checked against the model's
vectors at the start of every run. The sign-off command then runs the
bench on the RTL and on the netlists, draws mutants, measures coverage
and proves the netlists equal to the RTL. The project's own scripts cover
what the sign-off command does not.

2. Testbench runs
=================

The runs of the bench are described in the testbench README. Sign-off
runs twelve of them, the last as ``+test=reset_ports +then=resolver``,
which carries the three runs of release 1.3. All twelve pass on the RTL,
on the synthesized netlist and on the final netlists of both databases,
from three random starts and from all ones (sign-off, run 15). The
workload run prints ``frame_ns`` at 319.9999 ns.

The ``expiry`` and ``reset_ports`` runs were added for the slot claim and
expiry rule and for ports held across each reset. On the RTL from
before the rule, the ``expiry`` run failed at edge 1658, where the blank
frame of the first lost frame was due, and then stalled until its watchdog
because no later frame was admitted. The first RTL with the rule failed
it too, at edge 4377, where a decoded frame that arrived after a claim went
ahead of the blank frame that the claim had queued. Both now pass. The
top module also asserts that no port completes a transfer while its
domain's internal reset is high, in every run.

The ``overrun`` run ends by taking ``OVERRUN_COUNT`` to 0xFFFF, holding it
there through 600 more beats and clearing it. This needs about 144,000
cycles, because every erased beat takes the lanes for two cycles. It was
placed in an existing run because the bench already has the twelve runs
that sign-off allows. The run failed on RTL whose counters wrap past
0xFFFF and on RTL whose counters stop at 0xFFFE. Its cost is listed below.
The gate-level figures come from one gate-level check of the base's
synthesized and final netlists, on which the extended run passed from
three random starts and from all ones. Sign-off's gate-level check runs
it on the netlists of every database, and did so in run 12.

===============================================  ==========  ==========
Measure                                          Before      After
===============================================  ==========  ==========
``overrun`` run, Verilator build                 0.44 s      3.1 s
All twelve runs, Verilator build                 3.1 s       5.7 s
``overrun`` run, one gate-level start            0.3-1.4 s   22-32 s
Gate-level check, whole                          308 s       387 s
===============================================  ==========  ==========

2.1 Release 1.2
---------------

Release 1.2 runs or proves what release 1.1 left unrun and changes no
logic of the block. The new runs join the patched bench of release 1.1 as
a second patch (``eco/release_1_2.patch``), so ``tb/`` keeps the bench of
release 1.0. Each item and the run or proof that covers it are listed
below. The figures come from run 13.

=====================================  ===========================================  ==========================
Item                                   Run or proof                                 Result
=====================================  ===========================================  ==========================
Decoder rule of section 9.5            ``stalls +seed=4`` with the dropping         no label of another frame
                                       decoder: ``4T``, ``8T``, ``100T``, random    at the PCS port, both
                                       stalls, a stall ending at a claim edge and   periods
                                       two beginning one and two edges before one
Decoder that keeps its frames          ``stalls +seed=4 +decoder=keep``             passes, both periods
                                       (``make stall-runs``)
End of backlog drops, ``19T`` and      ``backlog_end`` in both stall runs, every    last drop at ``r + 1823``
``22T``                                frame from ``r + NT`` on must be admitted    (1.2 GHz) and ``r + 1747``
                                                                                    (1.15 GHz), keeping decoder
Clear or ``STATUS`` write in the       ``meet_drop`` in ``stalls +seed=4``, trials  one trial of each met, both
cycle of a backlog drop (R30)          at ``A - 2`` to ``A + 2``                    periods
Every counter at 0xFFFF, a clear at    six saturation runs (``make saturation``)    pass
0xFFFF meeting an event                and ``overrun``
Counter logic                          proof ``counters``, unbounded, both RTLs     proved
Beat lost behind 127 erased beats      ``overrun``: ``STATUS.overrun_lost`` and     pass
                                       three frames after a core reset
Survivor 93                            proof ``ring_order`` of the assumption       proved, ``scan_en`` low
Survivor 10                            proof ``lane`` up to stage 6                 stages 7 and 8 argued
Random starts at 1.2 GHz               ``random-start-eco``                         6 of 6 runs
=====================================  ===========================================  ==========================

The bench found one fault, in the specification. The decoder advice of
release 1.1 could not be kept under the handshake rule, because a decoded
beat on offer cannot be withdrawn (design review, R33). Section 9.5 now
gives a rule that waits for such a frame, and the advice of release 1.1
is kept as ``+decoder=drop_only``, which must fail the own-label check.
A decoder that keeps the amended rule stops taking LLR frames during a PCS
stall, so later frames drop for a busy buffer and few slots become owed.
The sequences that need every slot owed make that decoder lose its
decoded frames until ``pcs_ready`` rises for good, and its own-label check
then judges the frames of the recovery alone.

The sign-off bench keeps its twelve runs. Sign-off's bench check timed
them at 10.1 s together in run 13, against 7.1 s in run 12 and a limit
of 40 s.

2.2 Release 1.3
---------------

Release 1.3 fixes three faults of the resolver and of release 1.0 (design
review, R34 to R36) and delivers both databases from the release 1.1 RTL.
Its bench patch (``eco/release_1_3.patch``) adds three runs and corrects
two predictions of the scoreboard, where the specification now states the
edge as the design keeps it. Each item and the run that covers it are
listed below. The results come from run 15.

=====================================  ===========================================  ==========================
Item                                   Run                                          Result
=====================================  ===========================================  ==========================
Claim at the last read of a closed     ``padding``: the failing input, and 36       passes; fails on both RTLs
frame's beat (R34)                     claims around frames closed after 1, 3       without the fix
                                       and 6 beats
Long decoded frame behind two more     ``long_tail``                                passes; fails on release
claims of its slot (R35)                                                            1.1 without the fix
Slow PCS port (R36)                    ``blank_order``: a ``2.9T`` stall, and a     passes on release 1.1;
                                       port that takes one beat in five at          fails on release 1.0
                                       1.15 GHz
Recovery behind blank frames of        ``blank_order``, first input                 slot free at ``r + 1430``
later claims (R37)                                                                  with two such frames
``pcs_last`` at ``t0`` ends the debt   ``stalls +seed=4``, in ``meet_drop``         frame admitted
before admission (section 8.3)
Slip between frames takes the          ``core_reset``, estimate read after a slip   passes
configuration at its own edge          that follows a ``NOISE_TC`` write
(sections 5.1 and 8.1)
=====================================  ===========================================  ==========================

Sign-off takes twelve runs at most, so the three runs join its bench as
parts of the twelfth entry, after ``reset_ports``, each after a restart of
both resets and of the bench. Sign-off timed the twelve entries at 11.9 s
together at 1.15 GHz and 8.5 s at 1.2 GHz, against a limit of 40 s. Each
new run fails on its bad input in ``make test-bench-checks``. The two
corrections of the scoreboard were seen to fail once, on a scratch copy of
the bench with the old order of admission and the old rule for a slip,
and have no case in that target.

3. Own scripts
==============

The project's own checks are listed below. Each fails on a missing tool,
file or report section, an unparsed line, a crash or a time-out, and each
was seen to fail on the bad input named in the last column.

====================================  ==============================================  =================================
Script (target)                       What it holds                                   Bad input that fails it
====================================  ==============================================  =================================
``scripts/check_floorplan.py``        placed DEF and flow settings against the        ``tests/cases/floorplan_bad.def``
(``check-floorplan``)                 outline, utilization, keep-outs, pin sides,     (``test-floorplan-check``)
                                      macro orientation and groups, 8 chains with
                                      chain 7 on ``aclk``, routing layers
``scripts/scan_shift.py``             traces every chain from ``scan_in`` through     a cut chain and a clock gate
(``scan-shift``)                      SI and QN, then shifts patterns through all     with its test enable tied low
                                      eight chains at 10 ns in the simulator          (``test-scan-shift``)
``scripts/four_state.py``             the final netlist from X through both resets:   a control register's reset cut
(``four-state``)                      no control output unknown after reset           (``test-four-state``)
``scripts/check_clock.py``            insertion and skew of both clocks at SS and     a bound of 1 ps, a database
(``clock-check``)                     FF, port registers within the 1.2 GHz bounds,   with no tree, a SPEF without
                                      no unannotated driver with a load               one loaded net
``scripts/pin_table.py``              the pin table of the flow is written from the   a pin order with one row taken
(``pin-table-check``)                 pin order and equals the committed one          out
``scripts/check_vt_share.py``         SLVT share at most 35%, of the synthesized      a bound of 5%
(``vt-share``, ``vt-share-final``,    netlist and of the routed netlist of each       (``test-vt-share``)
``eco-vt-share``)                     delivered database
``scripts/eco_report.py``             an ECO round touches at most 3% of instances,   a DEF with 7.8% touched and one
(``eco-record``)                      adds no flop, keeps SLVT under 35% and          flop added
                                      negative slack out
``tools/sim.mk``                      the workload and ``core_reset`` runs with       the point FIFO's scale assertion
(``random-start``)                    every register of ``sdm`` from three random     before it waited for the first
                                      starts, with no failed assertion or             reset (seed 3)
                                      ``BENCH FAIL``
``scripts/bench_runs.py``             the workload and ``core_reset`` runs on the     a netlist whose ``pcs_valid``
(``random-start-eco``)                routed netlist of the 1.2 GHz database from     register is held at one value
                                      three random starts                             (``test-random-start-gates``)
``scripts/bench_runs.py``             the stall runs and saturation runs outside      each new check on its failing
(``stall-runs``, ``saturation``)      sign-off, in the simulator, each ending in      copy or plusarg, twelve cases
                                      ``BENCH PASS``                                  (``test-bench-checks``)
====================================  ==============================================  =================================

The twelve failing cases of ``test-bench-checks`` are listed below. Each
must fail for the reason given, or the target fails.

===============================  ======================================  ================================
Case                             Bad input                               Failing check
===============================  ======================================  ================================
``decoder_advice``               ``+decoder=drop_only``                  own label (observer)
``owed_ignored``                 slots never owed                        frames lost (observer)
``backlog_bound``                ``+backlog_bound=4``                    end of backlog drops
``event_beats_clear``            an event wins over ``COMMAND.clear``    clear in the cycle of a drop
``status_clear_last``            a ``STATUS`` write clears a new event   write in the cycle of a drop
``counter_wrap``                 counters wrap past 0xFFFF               ``STALE_COUNT`` at saturation
``saturated_event_beats_clear``  an event at 0xFFFF wins over a clear    clear at saturation
``lost_beat_unflagged``          a lost beat sets no status bit          ``STATUS.overrun_lost``
``claim_pad_unset``              the resolver without the fix of R34     framing (``padding``)
``claim_pad_unset_1_0``          the same on the release 1.0 RTL         framing (``padding``)
``close_by_generation``          the resolver without the fix of R35     labels (``long_tail``)
``release_1_0_slow_port``        the release 1.0 RTL                     labels (``blank_order``)
===============================  ======================================  ================================

The slicer error latency is held by an assertion in the bench (at most
five cycles, measured two).

4. Not verified
===============

The items below were not run or not reached:

* stages 7 and 8 of the lane for survivor 10. The proof ``lane`` reaches
  stage 6, and that stages 7 and 8 form ``out_llr`` from stage 6 alone is
  argued (testbench README, section 4.1.1). No proof of that step closed
  within 15 minutes. The connection of the estimators, the point FIFO and
  the lanes at the top level is read, not checked by a tool;
* the proofs ``ring_order`` and ``counters`` with ``scan_en`` high, where
  their claims do not hold;
* the worst case from which section 9.5 derives the end of backlog drops.
  The bench reaches eight waiting frames at ``r``, not nine, and the last
  drop came at ``r + 1823`` against ``r + 19T = r + 7296``;
* a decoder that keeps the decoder rule with every slot owed. It stops
  taking LLR frames during a stall, so later frames drop for a busy buffer;
  the sequences that need every slot owed make it lose its decoded frames;
* a ``STATUS`` write in the cycle of any event but a backlog drop, and a
  ``COMMAND.clear`` in the cycle of an erasure or a long decoded frame at
  0xFFFF. The clears that meet admissions and expiries rest on the bench's
  latency of one edge, which the specification does not state;
* the frames between a lost beat and the next core reset, which the
  specification leaves open;
* a decoded frame whose first beat is taken within 4 cycles after LLR beat
  31 of its slot, which section 9.3 lets the design resolve or consume. The
  bench resolves it, and its keeping-decoder run fails at 1.15 GHz with
  ``+backlog_stall=3032`` and ``3400``, stall lengths outside the runs;
* release 1.0 beyond its own bench. No database delivers it, and its RTL
  in ``rtl/`` is run by its bench and the proofs alone. Run 10 records what
  it does under the stalls of release 1.1, and ``blank_order`` shows it
  failing behind a slow port;
* the point at which an expired frame's labels turn to 0, which the ports
  cannot bound, so the bench accepts any even point;
* survivor 105, caught only by the bank contents bench, which reads inside
  the design and runs outside sign-off (testbench README, section 4.1);
* the DSQ128 labeling of the specification against the table of IEEE Std
  802.3, Clause 55, of which no copy was at hand. The integration notes,
  section 8, give the check that chip integration must make;
* the simulations of the scan and four-state checks and of the random
  starts of the routed netlists use the kit's RVT models for every
  flavour, since the kit ships RVT Verilog only.
