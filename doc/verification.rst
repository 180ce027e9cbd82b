=====================================
Genesee-SDM verification
=====================================

1. Approach
===========

The block is verified at three levels. The reference model in ``model/``
states the arithmetic and the frame rules of the specification in Python,
and its tests check it against float max-log values and exhaustive
labeling. The self-checking testbench in ``tb/``, written from the
specification alone, checks every output transaction of the RTL against
its own scoreboard, whose arithmetic is checked against the model's
vectors at the start of every run. The sign-off command then runs the
bench on the RTL and on the netlists, draws mutants, measures coverage
and proves the netlists equal to the RTL. The project's own scripts cover
what the sign-off command does not.

2. Testbench runs
=================

The twelve runs of the bench are described in the testbench README. All
of them pass on the RTL, on the synthesized netlist and on the final
netlists of both databases, from three random starts and from all ones
(sign-off runs 06 and 07). The workload run prints ``frame_ns`` at
319.9999 ns.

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
three random starts and from all ones. It was not run on the ECO database.

===============================================  ==========  ==========
Measure                                          Before      After
===============================================  ==========  ==========
``overrun`` run, Verilator build                 0.44 s      3.1 s
All twelve runs, Verilator build                 3.1 s       5.7 s
``overrun`` run, one gate-level start            0.3-1.4 s   22-32 s
Gate-level check, whole                          308 s       387 s
===============================================  ==========  ==========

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
(``clock-check``)                     FF, port registers within the 1.2 GHz bounds    with no tree
``scripts/check_vt_share.py``         SLVT share of the netlist at most 35%           a bound of 5%
(``vt-share``)                                                                        (``test-vt-share``)
``scripts/eco_report.py``             an ECO round touches at most 3% of instances,   a DEF with 7.8% touched and one
(``eco-record``)                      adds no flop, keeps SLVT under 35% and          flop added
                                      negative slack out
``scripts/eco_report.py --patch``     the functional round adds exactly the           a bound of 0.01% on the round of
(``eco2-record``)                     patch's flops, its timing repair touches at     run 11
                                      most 2.9% of instances, SLVT under 35%, no
                                      negative slack
``scripts/frozen_except.py``          the committed frozen table of release 1.1       the table with one removed cell
(``eco2-frozen-check``)               equals the one written from the round's         left out
                                      account
``tools/sim.mk``                      the workload and ``core_reset`` runs with       the point FIFO's scale assertion
(``random-start``)                    every register of ``sdm`` from three random     before it waited for the first
                                      starts, with no failed assertion or             reset (seed 3)
                                      ``BENCH FAIL``
====================================  ==============================================  =================================

The slicer error latency is held by an assertion in the bench (at most
five cycles, measured two).

4. Not verified
===============

The items below were not run or not reached:

* saturation of the counters other than ``OVERRUN_COUNT``, which share its
  code;
* ``pcs_ready`` held low for ``4T`` cycles or more in release 1.0, after
  which its specification leaves the labels open. Run 10 records what the
  1.0 RTL does then; release 1.1 specifies it and its bench checks it;
* in release 1.1, ``BACKLOG_COUNT`` at saturation, a ``COMMAND.clear`` or
  ``STATUS`` write in the cycle of a backlog drop, and the end of backlog
  drops at ``19T`` or ``22T``, which is derived only;
* the point at which an expired frame's labels turn to 0, which the ports
  cannot bound, so the bench accepts any even point;
* a beat lost behind 127 erased beats, whose outcome the specification
  leaves open until a core reset;
* three mutants that sign-off's bench does not catch. Survivor 10 is
  proved unobservable with one step argued by hand, survivor 93 is proved
  only under the ring order of completions, which is not proved, and
  survivor 105 is caught only by the bank contents bench, which reads
  inside the design and runs outside sign-off (testbench README, section
  4.1);
* the DSQ128 labeling of the specification against the table of IEEE Std
  802.3, Clause 55, of which no copy was at hand. The integration notes,
  section 8, give the check that chip integration must make;
* the simulations of the scan and four-state checks use the kit's RVT
  models for every flavour, since the kit ships RVT Verilog only.
