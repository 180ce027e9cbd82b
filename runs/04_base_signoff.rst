===================================================
Run 04: final outline and base sign-off at 1.15 GHz
===================================================

The first routed database read 51.3% utilization (run 03), because the
30% allowance for the tree, hold and repair cells was far more than they
took (6.5% of the placed cell area). The outline was derived again with a
6% allowance: 3,367 sites by 449 rows, a core of 181.818 x 121.230 um
(1.5:1). The flow was rebuilt from synthesis to GDS on it (``make gds``,
about 2 minutes on 8 threads) and the whole sign-off was run with
``--record`` at commit ``d88fda8``.

The verdict was SIGNOFF PASS: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge (the record was
written, ``runs/signoff.csv``). The main figures are listed below, with
run 03 for comparison.

=========================  ============  ============
Figure                     Run 03        Run 04
=========================  ============  ============
Core, um                   189.97 x      181.82 x
                           126.63        121.23
Utilization after routing  51.3%         56.2%
Setup slack, func SS       +66.4 ps      +62.8 ps
Hold slack, func SS        +27.2 ps      +26.2 ps
Hold slack, FF             +7.8 ps       +9.4 ps
Placed cells               32,513        33,008
SLVT share                 \-            12.3%
Power                      33.35 mW      33.64 mW
IR drop                    1.62%         1.66%
Clock skew                 35 ps         34.5 ps
Port-register spread       22.8 ps       25.4 ps
DRC, router violations     0, 0          0, 0
Mutants, all / control     28/30, 17/20  28/30, 18/20
Coverage, lines/branches   98.8/95.9%    99.1/96.7%
=========================  ============  ============

The project's own scripts passed on the same database: the scan shift
through all eight chains (seven of 874 flops on ``clk``, one of 182 on
``aclk``), the four-state run (22 control outputs known after reset), and
the clock check with the 1.2 GHz bounds (port registers within 41.6 ps on
``clk`` and 83.3 ps on ``aclk`` at SS and FF). Each was also seen to fail
on its bad input. The SLVT share was counted by
``scripts/check_vt_share.py`` on the final netlist.

Not checked by this run: the 1.2 GHz timing, which is the ECO's (run 05),
and DRC beyond the 56 of 280 windows that the deck samples.
