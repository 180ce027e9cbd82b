=========================================
Run 15: release 1.3, fixes and a new run
=========================================

Three faults were found in the delivered databases after release 1.2
(design review, R34 to R36). Two are in the resolver of both releases. A
claim whose padding mark met the last candidate read of a closed frame's
beat left the frame without its ``pcs_last``, and a claim closed the tail
of a long decoded frame once the slot's generation bit had wrapped. The
third is release 1.0 itself, which breaks the order and labels of section
9.4 behind a slow PCS port inside its stated limit. Both RTLs were fixed,
and the base and the ECO database were built again from the release 1.1
RTL, so that every delivered database carries the owed-slot rule.

1. First pass, pins placed by the flow
======================================

The first pass ran the unchanged flow on the new RTL. Synthesis gave
28,134 cells, and the base and the timing round closed (round record:
+20.8 ps of setup at 833.3 ps before the round, 9 hold buffers). Its
sign-off passed every check that it could run. ``drc`` and ``lvs`` found
no GDS, because only ``make eco`` had run, and ``record`` failed on the
cell area (5,114.6 um2 against 5,011.1). The pin order of that base
differed from the committed document in most of its rows. The flow
places pins by the placement, so the new netlist moved them: the east
range of the decoder pins ended at 120.4 um instead of 115.9 um, and the
test and clock pins moved along the south edge. A chip built around the
pins of releases 1.0 to 1.2 would lose its routes to the block.

The flow now places every pin from ``flow/pin_positions.tcl``, which
``scripts/pin_table.py`` writes from the committed pin order, and no
longer places pins again after global placement. The pins of the new
databases equal those of release 1.2, and the pin order changes only in
its table of DEFs.

2. Second pass, pins frozen
===========================

With the pins frozen, the placed base read +32.5 ps at SS against +62.3 ps
in the first pass, and both read +58.0 ps after the clock tree. The timing
round on sign-off's extraction then started at +16.3 ps of setup at
833.3 ps, added 7 hold buffers (0.02% of the instances) and left hold at FF
at +10.4 ps, by the layout tool's own timing. Its netlist is equivalent to
the base's.

The clock check failed on the base's clean extraction. It compared the
number of unannotated drivers (273) with the number of nets that have one
terminal (269), and four full-adder outputs of the new netlist have no net
at all. The check now lists the unannotated drivers and fails on any that
has a load. It passes on both databases and fails on a SPEF without the
net of ``scan_en`` or of one internal net.

The three new bench runs could not join sign-off as runs of their own,
because sign-off takes twelve runs at most. They run after ``reset_ports``
in its entry, ``+test=reset_ports +then=resolver``, each after a restart
of both resets and of the bench.

3. Sign-off
===========

``signoff run signoff/sdm.toml --record`` and ``signoff run
signoff/sdm_eco.toml --record`` renewed ``runs/signoff.csv``. The figures
are listed below against release 1.2 (run 14).

===================================  ===============  ===============  ===============  ===============
Figure                               Base, run 14     Base, run 15     ECO, run 14      ECO, run 15
===================================  ===============  ===============  ===============  ===============
Verdict                              PASS             PASS, 28 and     PASS             PASS, 29 and
                                                      record written                    record written
Setup at SS                          +62.8 ps         +62.1 ps         +26.6 ps         +25.9 ps
Hold at SS                           +24.3 ps         +24.4 ps         +24.3 ps         +30.7 ps
Hold at FF                           +9.6 ps          +7.3 ps          +9.6 ps          +7.5 ps
Scan shift setup                     +5.10 ns         +5.23 ns         +5.10 ns         +5.23 ns
Power at the workload                33.6 mW          33.4 mW          33.8 mW          33.7 mW
Static drop, VDD and VSS             1.43%, 1.61%     1.32%, 1.56%     1.46%, 1.66%     1.32%, 1.61%
Synthesized and placed cells         27,613, 33,024   28,134, 34,090   33,029 placed    34,097 placed
Mutants caught                       29/30, 18/20     29/30, 18/20     29/30, 18/20     29/30, 18/20
Lines and branches covered           98.7%, 96.9%     99.2%, 97.6%     same             99.0%, 97.3%
===================================  ===============  ===============  ===============  ===============

Sign-off's twelve bench runs took 11.9 s together on the base (8.5 s
on the ECO database), against a limit of 40 s. The worst hold path at FF
of the base is now an input port,
``eq_sample[37]`` to its input register, at +7.3 ps with the minimum
external delay of 0 and the stated driver. The base's clock check, scan
shift, four-state run and SLVT share passed (15.6% of the routed cells),
and so did the ECO database's (15.6%) and its random starts, 6 of 6 runs.

4. Not checked
==============

The DRC deck ran on 50 of the die's 247 windows of 10 um, as sign-off does
on a die of this size. Macro power and IR drop rest on the stated macro
power, so they are estimates. The parts of ``+then=resolver`` after the
first start with the RAMs and unreset registers that the part before
left. The first pass's layout was not kept.
