============================
Run 05: ECO round 1, 1.2 GHz
============================

The base database of run 04 was frozen and the first ECO round
(``eco/round1.tcl``, ``make eco``) was run on a copy of it at 833.333 ps,
with the base's sign-off parasitics, in both modes at SS and FF. The
locked setup uncertainty (26.1 ps on ``clk``, 52.2 ps on ``aclk``) was
kept, and the port budgets scale with the period.

No endpoint failed at 833.333 ps before the round: the base had been
repaired with 50 ps of setup margin, which left +14.6 ps by the layout
tool's extraction and +22.4 ps by sign-off's. Setup repair, limited to
sizing, Vt swap and buffering, found nothing to do. The round then gave
each end below 10 ps of hold one buffer, and repaired hold at zero
margin. A hold repair with a 10 ps margin was tried and dropped, because
it took 953 buffers and 129 resized cells for nine ends, over the 3%
budget of the ECO.

The round's record (``build/sdm_eco/round1.rpt``, layout tool's
extraction) is given below.

=========================  ===========  ===========
Figure                     Start        ECO
=========================  ===========  ===========
Setup WNS, func SS         +14.57 ps    +14.57 ps
Setup TNS                  0            0
Hold, func SS              +26.48 ps    +29.12 ps
Hold, func FF              +9.71 ps     +9.89 ps
Hold, shift FF             +9.71 ps     +9.89 ps
Instances touched          \-           14 of 33,028 (0.04%)
Registers added            \-           0
SLVT share                 12.3%        12.3%
=========================  ===========  ===========

The 14 added buffers are the only change: no cell was resized, moved or
removed, and the clock tree, macros, pins and grid are as in the base.
The 28 changed nets were rerouted with no router violation. The ECO
netlist was proved equivalent to the base netlist, register by register
(``make eco-equiv``).

The whole sign-off of the ECO database (``signoff/sdm_eco.toml``), run
with ``--record``, gave SIGNOFF PASS with 29 checks passed: setup +26.5 ps
at SS, hold +28.7 ps at SS and +10.0 ps at FF, port register spread
25.4 ps against 41.7 ps, IR drop 1.71%, and ``frozen`` showing no change
to logic, clock tree, ports, pins, pin order or outline (14 cells added,
28 nets rerouted). Its excerpt is ``runs/signoff_eco.txt``. The project's
clock check, scan shift and four-state run passed on the ECO netlist.

A first version of the round, which changed nothing on an earlier base,
could not be signed off against its start: ``frozen`` reported that the
start is the final layout itself. The hold buffers on the ends under
10 ps are the round's only change, and they raise the thinnest hold
margin at FF from +9.71 to +9.89 ps.
