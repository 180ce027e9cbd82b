===============================================
Run 07: ECO round 1 on the run 06 base, 1.2 GHz
===============================================

The base database of run 06 was frozen and the ECO round of run 05
(``eco/round1.tcl``, ``make eco``) was run on a copy of it at 833.333 ps,
unchanged, with the base's sign-off parasitics. The round pads every hold
end under 10 ps at FF with one buffer, repairs setup below 10 ps by sizing,
Vt swap and buffering, and repairs hold at zero margin.

At 833.333 ps the start database already met setup (+26.3 ps by sign-off's
parasitics in the layout tool), so setup repair found nothing to do. One
end was under 10 ps of hold (``u_resolver.label_last``, +9.84 ps) and got a
buffer, and hold repair added four more. The round's record
(``build/sdm_eco/round1.rpt``, layout tool's extraction) is given below.

=========================  ===========  ===========
Figure                     Start        ECO
=========================  ===========  ===========
Setup WNS, func SS         +20.11 ps    +20.11 ps
Setup TNS                  0            0
Hold, func SS              +24.83 ps    +24.83 ps
Hold, func FF              +9.12 ps     +9.93 ps
Hold, shift FF             +9.12 ps     +9.93 ps
Instances touched          \-           5 of 33,044 (0.02%)
Registers added            \-           0
SLVT share                 14.4%        14.4%
=========================  ===========  ===========

The five added buffers are the only change: no cell was resized, moved or
removed. The ten changed nets were rerouted with no router violation, and
the ECO netlist was proved equivalent to the base netlist, register by
register (``make eco-equiv``).

The whole sign-off of the ECO database (``signoff/sdm_eco.toml``), run with
``--record`` at commit ``4b4758c``, gave SIGNOFF PASS with 29 checks
passed: setup +26.6 ps at SS, hold +24.3 ps at SS and +9.6 ps at FF, IR
drop 1.66%, mutants 29/30 and 18/20, and ``frozen`` showing no change to
logic, clock tree, ports, pin order or outline. Its excerpt is
``runs/signoff_eco.txt``. An earlier whole run on the same database, with
the bench of commit ``b6a1829``, also passed, with the two survivors that
run 06 describes. The project's clock check, scan shift and four-state run
passed on the ECO netlist.

Sign-off reads the worst FF hold end at +9.6 ps both before and after the
round, because it is another end than the one the layout tool padded. Hold
at FF stays the thinnest margin of the design, as in run 05.
