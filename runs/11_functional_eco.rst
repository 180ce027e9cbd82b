======================================================
Run 11: functional ECO of release 1.1 at 1.2 GHz
======================================================

Release 1.1 adds the backlog rule for PCS stalls (Genesee-SDM
specification, section 9.5) to the routed 1.2 GHz database of release 1.0
by a functional ECO. ``make eco2`` applies ``eco/release_1_1.patch`` to
copies of the RTL and bench, synthesizes the patched RTL as the base was
synthesized, finds the changed logic, copies it into a copy of the ECO
database of release 1.0, and routes and repairs it. ``make eco2-signoff``
then signs the result off under ``signoff/sdm_eco2.toml``, which includes
the same locked limits, keeps the 833.333 ps period as its goal, and
freezes the start database in a ``[frozen]`` table.

1. Changed logic
================

The patched RTL synthesizes to 27,607 cells. Synthesis restructures logic
well away from the change, so the two netlists are compared by register.
``eco/functional_patch.py`` compares every input pin of every register,
clock gate and macro of the patched netlist with the same pin of the
release 1.0 netlist. Pins that read a new register or differ on random
values are changed, pins with cones of the same shape are not, and the
other 3,143 pins were decided by the equivalence checker's SAT solver on
miters of their two cones. The result is listed below.

=======================================  =====================================
Item                                     Count
=======================================  =====================================
Registers with a changed input           68 (59 pins in the AXI registers, 27
                                         in frame control, 6 in the resolver)
New registers                            22 flops and one clock gate
                                         (``BACKLOG_COUNT``, ``STATUS`` bit 7,
                                         its mask bit, the owed slots)
Pins whose cones were copied             92
Cells in the copied cones                495
=======================================  =====================================

An earlier version of the script took the changed registers from the
equivalence checker's diagnosis, which listed 111, 76 and 84 points in
three runs on the same pair of netlists. Random values alone missed one
register (``u_axi.u_aw.in_ready``) that only a rare address shows, and
the SAT miters found it.

2. Round
========

``eco/round2.tcl`` works on a copy of ``build/sdm_eco/7_eco.odb`` and
times it from sign-off's extraction of that database. Its steps and
counts, from ``build/sdm_eco2/8_eco.log``, are listed below.

=====================================================  ==========
Step                                                   Cells
=====================================================  ==========
Copied cells, new nets, new registers as scan flops    518
One buffer on each start net that the copy reads       323
Start cells left without a load, removed               278
New clock gate on the leaf net of the other counters'  1
gates, with their master (ICGx3, SLVT)
New flops on the leaf net of their neighbour in the    22
RTL under the same port or gate, stitched ahead of
the nearest flop of their clock
Hold buffers on the 36 new scan links                  36
Hold buffers on ends under the 10 ps margin            8
Repair: resized start cells                            1
=====================================================  ==========

Start cells are locked while the new cells are legalized, so no start
cell moved. 1,345 nets lost their wires and were routed again.

3. Before and after
===================

The figures below compare the start database with the result. Timing is
the layout tool's extraction of each database, one mode and corner a
session (``build/sdm_eco2/round2.rpt``). Sign-off's figures of run 11
follow in section 4.

=======================  ===================  ===================
Figure                   Start (release 1.0)  Release 1.1
=======================  ===================  ===================
Setup WNS, SS            +20.11 ps            +19.75 ps
Setup TNS, SS            0                    0
Hold, SS                 +24.83 ps            +24.93 ps
Hold, FF                 +9.93 ps             +9.95 ps
Instances                33,049               33,668
Flops                    6,347                6,369
SLVT share               14.4%                16.6%
Utilization (sign-off)   56.21%               56.46%
=======================  ===================  ===================

The worst paths through the new cells are listed below, from
``build/sdm_eco2/timing/new_paths_ss.rpt`` and ``new_paths_ff.rpt``.

::

    setup, SS
    u_resolver.slot_owed[1]$_SDFFE_PP0P_/D         slack  83.56 ps
    u_resolver.slot_owed[2]$_SDFFE_PP0P_/D         slack  89.25 ps
    u_frame.g_counter[7].count[1]$_DFFE_PP_/D      slack  93.55 ps
    u_axi.u_r.g_group[0].u_out_gate.u_icg/ENA      slack 224.54 ps (aclk)
    hold, FF
    u_axi.u_r.g_group[0].out_part[11]$_DFF_P_/D    slack  16.61 ps (aclk)
    u_frame.g_counter[7].count[15]$_DFFE_PP_/SI    slack  21.96 ps
    u_frame.g_counter[7].count[4]$_DFFE_PP_/SI     slack  28.34 ps

Hold at FF was +9.6 ps in release 1.0 at sign-off. A first version of the
round hung the new counter's clock gate on the leaf net of the nearest
gate, a lane's, and read +8.3 ps at sign-off on the new scan link from
``u_frame.g_counter[7].count[7]`` to ``u_frame.g_counter[3].count[5]``:
the 16 flops behind the new gate saw the clock 30 ps before the mean, and
the skew of ``clk`` at SS grew from 39.6 to 51.2 ps. One hold buffer on
each new scan link raised that to +8.6 ps. The round now hangs each new
register or gate on the leaf net of its neighbour in the RTL, here the
other counters' gates, which put the arrivals back within 0.5 ps of
release 1.0 at SS (39.3 ps of skew), and sign-off reads +9.7 ps at FF, on the path of release 1.0 (``s_axi_araddr[5]``
to ``u_axi.u_ar.g_entry[0].data[3]``).
The new cells no longer set the worst hold path.

The picture below shows the added cells in red over the routed database.
Most sit in the AXI register block at the south-west, where the read
multiplexer and the response logic were copied.

.. image:: eco2_changes.png

4. Sign-off
===========

``signoff run signoff/sdm_eco2.toml --record`` gave SIGNOFF PASS (29 passed), and
recorded the main figures in ``runs/signoff.csv``. The figures are listed
below, with those of release 1.0's ECO database (run 09).

=====================  ====================  ====================
Figure                 Release 1.0 (run 09)  Release 1.1 (run 11)
=====================  ====================  ====================
Setup, SS              +26.6 ps              +26.6 ps
Hold, SS and FF        +24.3, +9.6 ps        +24.4, +9.7 ps
Static IR drop, worst  1.66%                 1.67%
Power at the workload  33.8 mW               33.9 mW
Mutants                29/30, 18/20          29/30, 18/20
Coverage               98.7%, 96.9%          98.7%, 96.9%
frozen                 6 of 6 items          11 of 11 items
=====================  ====================  ====================

The project's checks on the result passed: the round's netlist is
equivalent to the patched netlist (``make eco2-equiv``), the clock check
holds the port register spread to 21.2 ps against 41.6 ps, the scan shift
simulation passes through all eight chains with their new lengths, and
the four-state run passes.

5. Repeatability
================

Two runs of the round from the same start gave the same files. The
second ran in its own build folder (``make eco2
ECO2_BUILD=build/sdm_eco2_rerun``) with the round before the scan link
buffers were added, and gave DEF ``ef4eb613`` both times. The release run
(run 12) rebuilds the final round from a clean clone and compares its
files with those of this run.

=================================  ==========
File                               sha256
=================================  ==========
``build/sdm_eco2/synth/synth.v``   56d75a1e
``build/sdm_eco2/8_eco.def``       b5342793
``build/sdm_eco2/8_eco.v``         08dfad76
``build/sdm_eco2/8_eco.gds``       ad252ab3
=================================  ==========

6. Checks seen to fail
======================

``scripts/eco_report.py`` failed with ``--max-touched 0.01`` on this
round (``FAIL repair touched 0.17% of instances, over 0.0%``), and ``make eco2-frozen-check`` failed on a copy
of the frozen table with one removed cell left out (``FAIL frozen table: signoff/sdm_eco2.frozen.toml differs from
build/sdm_eco2/frozen.toml``).

7. Not checked
==============

The worst paths are the layout tool's; sign-off times every path but
reports only the worst of each group. The copied logic is not optimized
against the logic that it replaces, so the patch is larger than a hand
edit would be.
