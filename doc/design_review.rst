=====================================
Genesee-SDM design review
=====================================

1. Scope
========

The plan was reviewed against the requirements alone, in three passes:
ordinary operation, limits, errors and mode changes, and budgets. Each
finding below was shown with a failing case. The table gives the fix that
the specification now carries, or the reason for none, and the test or run
that covers it. R18 was found later, in the bench runs of the trial
netlist, and is given in the same form. R19 to R22 came from a second
reading of the plan against the requirements, after both databases had
been signed off. R19 and R21 held for the plan but not for the design,
which already did what their fixes ask. Each now has a directed test.
R23 to R31 came from an independent reading of the rule of release 1.1
(Genesee-SDM specification, section 9.5) before the RTL change, R32 from
the bench runs of that change, and R33 from the bench runs of release 1.2,
which change only documents and the bench. R34 to R36 and R38 were found
in the delivered databases after release 1.2, each with a failing input,
and R37 by the bench runs of release 1.3.

2. Findings
===========

The findings are listed below by number.

====  ========  ==================================  ====================================  ==============================
ID    Severity  Failing case                        Fix                                   Covered by
====  ========  ==================================  ====================================  ==============================
R1    serious   Candidate macros on the north edge  The groups share no x range. The      Placed and routed base
                and a 4 x 4 bank array both in the  banks stand against the east edge     database with no overlap or
                east half leave about 11 um for     with 20 um channels and the           illegal macro (sign-off macros
                four channels at 205 x 137 um.      candidate store along the north edge  and placement, run 04) and the
                                                    west of them. The fit is derived in   floorplan check in CI (macro
                                                    the floorplan document.               positions, orientation,
                                                                                          channel widths).
R2    serious   The kit's fakeram Liberty charges   Sign-off reads build-time copies of   Base sign-off, run 04: macro
                1.345 pJ per clock edge, so the 20  both views with the power groups      power 19.6 mW, IR drop 1.66%.
                macros count 133.5 mW instead of    removed and the timing unchanged.
                19.6 mW and IR drop is judged at
                the wrong load.
R3    serious   The port-register skew bound is     The base tree is built and checked    Clock check on the base
                43.5 ps at the base period and      to the 1.2 GHz bounds (41.6 ps on     database with the 1.2 GHz
                41.7 ps at 1.2 GHz, and the tree    clk, 83.3 ps on aclk).                bounds, run 04: 25.4 ps on
                is frozen before the ECO.                                                 clk.
R4    serious   A decoder that takes a frame        The allowances are stated in port     Bench run allowance: at the
                within one frame period still       cycles from the block's own events,   bounds no drop, one cycle
                holds buffer 0 when frame 2         derived from two buffers and four     beyond them a drop counted.
                arrives, so half the frames drop.   slots (specification, section 8.4).
R5    serious   A registered ready input sends an   Each ready input drives the load      Bench runs stalls (seeds 3 and
                AXI read response twice, or loses   enables of its channel's output and   4).
                an LLR beat when ready falls for    skid registers. Inputs with a ready
                one cycle.                          output have two-entry skid buffers.
R6    serious   Pairing decoded frames by order     Tags carry the candidate slot.        Bench runs decoder_errors and
                mislabels every later frame after   Stale, repeated and lost frames are   core_reset.
                one lost, repeated or short         consumed and counted, short frames
                decoded frame.                      padded and long ones cut. The
                                                    decoder and PCS are reset with
                                                    rst_n.
R7    serious   A clock gate that opens only on a   Every gate's enable includes the      Bench run core_reset, gate-
                sample never passes the             reset of its own domain.              level runs from random starts
                synchronous reset, so the                                                 (sign-off gatesim) and the
                estimator stays unknown.                                                  four-state run, run 04.
R8    serious   A slip written during a core reset  Core-side accesses are held until     Bench run core_reset (slip
                gets OKAY and is lost, or shifts    the core reset ends, with ready low   during the reset and in the
                frame 0.                            once the skid buffer fills.           first aclk cycle after it).
R9    serious   The locked cell figure of 100,000   Not changed. The requirements give    First synthesis with two and
                admits up to 150,000 cells.         50,000 cells as an estimate. The      three lanes, both counts in
                                                    lane count was set by R18, not by     run 01.
                                                    the cell figure.
R10   minor     A one-cycle aclk strobe spans two   Counters and sticky bits live in      Bench run overrun (slip on
                clk edges and slips two beats.      clk. Commands cross as a toggle       both aclk phases).
                                                    turned into one clk cycle.
R11   minor     35 ps of base margin against a      The base is repaired with about 50    Base database timed at 833.3
                36.3 ps period cut leaves near-     ps of margin, and the endpoints       ps, run 03: no failing
                critical paths failing at 1.2 GHz.  failing at 833.3 ps are counted       endpoint (+22.1 ps).
                                                    before the freeze.
R12   minor     368 cycles at 0.8696 ns is 320.01   The constraints and the bench use     Bench run workload: frame_ns
                ns.                                 exactly 869.565 ps.                   319.9999.
R13   minor     A beat every second cycle passes    The workload drives the real cadence  Bench runs workload and spare.
                whatever happens.                   and fails on any overrun, erasure or
                                                    drop.
R14   minor     An outline sized from the placed    The outline is sized from the placed  Routed base database, run 04:
                scan netlist reads 58 to 63% after  netlist plus a stated allowance.      56.2% (the first outline, with
                tree and repair cells.                                                    too large an allowance, read
                                                                                          51.3% in run 03).
R15   minor     Erasures of a lost beat meet the    Erasures are issued in point order    Bench run overrun.
                lanes' writes in one bank and in    through the lanes' write slots.
                the single-port candidate macro.
R16   minor     With a two-stage reset, port        Port handshake registers are reset    Bench run core_reset.
                handshakes stay high for two edges  from the pin and both stages.
                after the reset is sampled.
R17   minor     A mean cleared to zero gives the    The estimate starts at the smallest   Bench run core_reset
                largest LLR scale after a reset.    scale (E = 0x8000).                   (NOISE_EST read right after
                                                                                          the reset, first frame after
                                                                                          it).
R18   serious   The plan sizes the block by LANES   LANES is 2. A third lane adds no      Synthesis with both values
                and states that three lanes finish  sustained or burst throughput and     (run 01) and the bench with
                a frame in 171 cycles. The          would be logic added only to reach a  three lanes (run 02).
                candidate store writes one word of  size.
                two points a cycle into the
                single-port macro of the frame, so
                three lanes overflow its write
                queue under overrun, and a
                throttle to two points a cycle
                makes the third lane idle.
R19   serious   One slip since reset leaves the     The command toggles are cleared by    Bench runs core_reset and
                AXI toggle and the core's copy at   the core reset, as the core's copy    axi_reset: odd and even numbers
                1. A reset of either domain alone   is, so neither reset alone makes      of slips, clears and STATUS
                clears one of the two, and the      them differ.                          writes before each reset
                core takes a false slip that moves                                        alone.
                every later frame boundary.
R20   serious   The decoder loses frame 0 and       Every admitted frame claims the next  Bench run expiry (a frame lost
                returns frames 1 to 3. Slot 0 is    slot. A frame that has not ended at   for good, four lost in a row, a
                never released, frame 4 and every   the claim expires: it is counted,     frame stopped partway, a frame
                later frame are dropped until a     its remaining PCS beats carry labels  held at the PCS port across
                core reset.                         0, a decoded frame stopped partway    the claim), model tests.
                                                    is closed and padded, and its last
                                                    beat frees nothing. One lost frame
                                                    costs one frame.
R21   serious   With handshake registers released   Port handshake registers are reset    Bench run reset_ports (every
                from the first reset stage, a       by the pin and both stages, so they   input valid held across each
                write waiting at ``aresetn``'s      open at the same edge as the logic    reset alone and its release),
                release is accepted while the       behind them. The RTL asserts that no  assertions in the top module.
                register logic is still in reset,   port completes a transfer while its
                and its response never comes.       domain's internal reset is high.
R22   minor     ``aclk`` reaches its pin 20 ps      The integration notes limit the skew  Base and ECO sign-off timing
                after ``clk``. A short ``clk`` to   between the pins to 30 ps, and the    with the added uncertainty
                ``aclk`` path signed off with 0 ps  constraints add it to the setup and   (runs 06 and 07).
                of hold slack fails in the chip.    hold uncertainty of every path
                                                    between the two clocks.
R23   serious   The first recovery bound of the     The bound of r + 1,288 is given for   Bench run stalls, seed 4:
                backlog rule counted only the four  the slots owed at r alone. The end    every slot owed at a rise of
                owed frames. After a stall of 8T    of all backlog drops is derived from  pcs_ready is free by r + 1,288
                or more the four owners behind      the port's lag of at most nine        (fails with the bound set to
                them expire in turn after           frames and its gain of T - 256        600). Its backlog_end sequence
                pcs_ready rises, so a frame         cycles a period: r + 19T at 1.2 GHz   checks r + 19T at 1.2 GHz and
                sampled after r + 1,288 can still   and r + 22T at 1.15 GHz.              r + 22T at 1.15 GHz (make
                be dropped for backlog.                                                   stall-runs); the last drop
                                                                                          came at r + 1,823 (run 13).
R24   serious   A decoded frame closed partway at   Section 9.4 classes the rest by its   Bench run stalls, seed 4 (the
                a claim resumes after the stall,    tag, as section 9.3 does: stale       8T stall closes a frame
                when its slot waits again for the   unless its slot waits again.          partway and the rest returns
                claiming frame. Section 9.4 called                                        after it).
                the rest stale, section 9.3
                resolves it against the new frame.
R25   serious   The first decoder advice (drop a    A decoder that must avoid it drops a  Bench run stalls, seed 4, with
                held frame 4T after its LLR beat    held decoded frame when it accepts    the decoder of section 9.5:
                31) still lets a late decoded       LLR beat 0 of a new frame with the    no label of another frame at
                frame be resolved against the next  same tag. Amended by R33.             the PCS port. The decoder that
                frame with its tag, in a window of                                        keeps its frames runs apart
                about 330 cycles.                                                         (make stall-runs).
R26   minor     A lost decoded frame's blank frame  Section 8.3 no longer says that a     Wording. Bench run expiry
                takes the port for 256 cycles, so   lost decoded frame costs only its     loses frames, but no case
                the next frame can expire although  own frame: the next frames must       places a neighbour at the edge
                its decoder keeps within A_bit.     absorb the 256 cycles within their    of its allowance.
                                                    allowances.
R27   minor     A stall of a little over 4T, begun  Section 9.5 gives the shorter stall.  Record of release 1.0 (run
                just before a claim, wraps the                                            10): 4T and 8T stalls.
                generation bit, not only one of
                8T.
R28   minor     Two decoded frames can be closed    The bound no longer counts closed     Wording.
                partway at once, one being padded   frames apart.
                while the next waits in the queue,
                against the bound's 'at most one'.
R29   minor     The recovery conclusion was stated  The premise stands in the sentence    As R23.
                without its premise about the       that gives r + 1,288.
                frame in progress.
R30   minor     The edge at which BACKLOG_COUNT     Both change at t0 + 1, as DROP_COUNT  Bench run stalls, seed 4: a
                and STATUS.backlog change was not   and STATUS.drop do.                   clear and a STATUS write in
                given, so a clear or status write                                         the cycle of a backlog drop;
                in the same cycle could not be                                            saturation run backlog: a
                timed.                                                                    clear at 0xFFFF in that cycle.
R31   minor     An AXI reset in mid-stall was said  Section 9.5 names the exception.      Bench run stalls, seed 4 (AXI
                to change nothing in the core, but                                        reset in mid-stall).
                the next frame takes the default
                configuration.
R32   serious   Found by the bench on the release   The release 1.1 RTL starts the        Bench run stalls, seed 4 (an
                1.1 RTL. Blank frames left in ring  search at the slot after the newest   8T stall after a 4T stall).
                order from the slot after the last  claim. Waiting blanks belong to the
                blank sent, not in the order of     last four claims, so they leave in
                their claims. In release 1.0 the    claim order.
                blanks are alike at the port, but
                in 1.1 the order decides when each
                owed slot is freed, and a frame
                that the rule admits was dropped.
R33   serious   Found by the bench of release 1.2.  Section 9.5 amends the rule (release  Bench run stalls, seed 4: the
                The decoder advice of R25 cannot    1.2). The decoder accepts LLR beat 0  long stalls with a decoder of
                be kept under the handshake rule:   of a new frame only while it offers   the amended rule give no label
                a decoded beat on offer cannot be   no beat of a frame with the same tag  of another frame. The advice
                withdrawn, and once taken after     and has none partly sent, and drops   of R25 alone fails the same
                the new frame's LLR beat 31 it      the rest of that tag's frames then.   check (make test-bench-checks).
                starts a decoded frame that is      The block is unchanged.
                resolved against the new frame.
R34   serious   Found in both releases. A claim's   The work stage sets the pad flag      Bench run padding: a claim at
                padding mark for the beat in the    whenever it extends a beat, in both   the last read of beat 5, and
                work stage, at the edge at which    RTLs.                                 claims around frames closed
                that beat finished its reads,                                             after 1, 3 and 6 beats. It
                extended the beat without setting                                         fails on both RTLs without the
                its pad flag. The closed frame                                            fix (make test-bench-checks).
                stopped after one padded beat with
                no pcs_last, and the PCS framing
                was lost.
R35   serious   Found in both releases. A claim     A flag set when a decoded frame's     Bench run long_tail. It fails
                closed the decoded frame in         first beat is classed, and cleared    on release 1.1 without the fix
                progress when its generation bit    by any claim of its slot, decides,    (make test-bench-checks).
                matched the slot's, which it does   in both RTLs.
                again after two claims. The tail
                of a long decoded frame that had
                ended was closed, and its extra
                beats were resolved against a
                later frame.
R36   serious   Release 1.0 broke the order and     Every delivered database carries the  Bench run blank_order, with a
                labels of section 9.4 inside its    owed-slot rule of release 1.1. The    2.9T stall and with a port
                PCS limit. No stall limit bounds    base and the ECO database come from   that takes one beat in five.
                how far a slow port falls behind,   a new run of the release 1.1 RTL,     It passes on release 1.1 and
                so a slot was claimed again while   and release 1.0 is delivered in no    fails on release 1.0 (make
                its expired frame still had beats   database (section 9.4).               test-bench-checks).
                to send.
R37   minor     Found by the bench of release 1.3.  Section 9.5 adds 256 cycles for each  Bench run blank_order: a slot
                The recovery bound of r + 1,288     such blank frame that starts while    owed at r was free at r +
                left out blank frames claimed       the slot is owed.                     1,430, behind two such blank
                after r, which section 9.4 sends                                          frames.
                ahead of a frame closed partway.
R38   minor     make signoff checked the SLVT       make signoff runs the share check on  make signoff, run 15.
                share of the synthesized netlist    the routed netlist of each delivered
                and of the ECO round, but not of    database.
                the routed base.

====  ========  ==================================  ====================================  ==============================
