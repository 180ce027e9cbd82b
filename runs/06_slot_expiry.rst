===============================================
Run 06: slot expiry and pin skew, base sign-off
===============================================

A second reading of the plan found two faults that the design still had
(design review R20 and R22). A decoded frame that never returned held its
candidate slot until a core reset, so every later frame was dropped. The
clock pins had no skew allowance between ``clk`` and ``aclk``. The RTL now
claims a slot for every admitted frame and expires the frame that still
holds it (Genesee-SDM specification, sections 8.3 and 9.4). The constraints
add 30 ps of pin skew to the setup and hold uncertainty of every path
between the two clocks, in both modes. The bench gained the ``expiry`` and
``reset_ports`` runs. The outline, floorplan, grid and flow settings are
those of run 04.

The first RTL with the expiry rule failed the new ``expiry`` run at edge
4377: a decoded frame that arrived after a claim went ahead of the blank
frame that the claim had queued, because the resolver saw the frame
boundary one edge late. It was fixed before this run.

The flow was rebuilt from synthesis to GDS (``make gds``, about 2 minutes
on 8 threads) and the whole sign-off was run with ``--record``. The
verdict was SIGNOFF PASS, with 28 checks passed. The main figures are
listed below, with run 04 for comparison.

=========================  ============  ============
Figure                     Run 04        Run 06
=========================  ============  ============
Synthesized cells          27,156        27,613
Registers                  6,300         6,347
Placed cells               33,008        33,024
Utilization after routing  56.2%         56.2%
Setup slack, func SS       +62.8 ps      +62.8 ps
Hold slack, func SS        +26.2 ps      +24.3 ps
Hold slack, FF             +9.4 ps       +9.6 ps
Power                      33.64 mW      33.63 mW
IR drop                    1.66%         1.61%
Clock skew                 34.5 ps       39.6 ps
Port-register spread       25.4 ps       21.7 ps
DRC, router violations     0, 0          0, 0
Mutants, all / control     28/30, 18/20  29/30, 18/20
Coverage, lines/branches   99.1/96.7%    98.7/96.5%
=========================  ============  ============

A first whole run on this database, with the bench of commit ``b6a1829``,
also passed, but with two survivors that the ports can show: a read
decode of ``EXPIRED_COUNT`` that leaked its bit 7 into ``SHORT_COUNT``
(``rtl/sdm_axi_regs.sv:283``), and the last beat of a blank frame freeing
the slot it had lost (``rtl/sdm_resolver.sv:397``). The bench gained a
test for each, which failed with the mutant applied to a copy of the RTL,
and the run above repeats the whole sign-off with that bench (commit
``4b4758c``). The survivors left are the three argued in the testbench
README.

The project's own scripts passed on the same database: the scan shift
through all eight chains (six of 881 flops and one of 878 on ``clk``, one
of 183 on ``aclk``), the four-state run (22 control outputs known after
reset), and the clock check with the 1.2 GHz bounds (port registers within
21.3 ps on ``clk`` against 41.6 ps, and 3.9 ps on ``aclk`` against
83.3 ps). Each was seen to fail on its bad input in the same run.

Not checked by this run: the 1.2 GHz timing, which is the ECO's (run 07),
DRC beyond the 56 of 280 windows that the deck samples, and ``pcs_ready``
held low for 4T cycles or more.
