=========================
Run 09: release 1.0
=========================

Release 1.0 was built from a clean clone of commit ``e3ee555`` (tag
``v1.0``), with an empty build folder, by ``make release``. That target
runs ``make signoff`` with both whole sign-offs at the release bars
(``--release``, under which nothing may be open), then builds the views
of both databases and checks the committed pin order against the routed
databases. Every part passed, and the whole target took 45 min 58 s.

1. Verdicts
===========

The verdicts and checks of the run are listed below.

=================================================  ==========  =====================================
Part                                               Time        Result
=================================================  ==========  =====================================
Synthesis to GDS of the base                       1 min 57    built
Whole sign-off of the base, release bars           15 min 33   SIGNOFF PASS, 29 passed, lock PASS
Sign-off's extraction of the base                  3 min 6     PASS
Clock check, scan shift, four-state (base)         2 min 32    PASS, and the failing cases fail
ECO round, GDS, equivalence, round record          51 s        5 buffers, equivalent, PASS
Whole sign-off of the ECO database, release bars   16 min 29   SIGNOFF PASS, 30 passed, lock PASS
Sign-off's extraction of the ECO database          2 min 35    PASS
Clock check, scan shift, four-state (ECO)          2 min 2     PASS
Views of both databases                            38 s        both sets and their manifests
Pin order of both databases                        2 s         690 pins, same in both, equal to
                                                               the committed document
=================================================  ==========  =====================================

The clone stood beside the locked limits, so the lock check ran and passed
in both sign-offs. The SLVT share of the base's final netlist was taken by
``scripts/check_vt_share.py`` on the release build after the run (14.4%),
because ``make release`` runs it only for the ECO database.

2. Databases and views
======================

The release's databases are those of run 08, byte for byte, as listed
below.

================================  ==========  ===========
File                              sha256      Run 08
================================  ==========  ===========
``build/sdm/synth/synth.v``       b7f90e6c    equal
``build/sdm/6_final.def``         8f98cd37    equal
``build/sdm/6_final.gds``         6d16fa3c    equal
``build/sdm_eco/7_eco.def``       28be9e8c    equal
``build/sdm_eco/7_eco.gds``       0bb082c3    equal
================================  ==========  ===========

The views are in ``build/views/sdm/`` and ``build/views/sdm_eco/``, each
with a ``MANIFEST`` of sha256. Both sets have the same abstract LEF and
the same ``shift`` SDC. The netlists, SPEF, Liberty views and ``func``
SDCs differ, as they must, by the five hold buffers and the period. In
each set the SS and FF SPEF are the same file, because the kit has one
set of RC rules.

3. Figures against the README
=============================

Every figure of the README's table was read from this run and compared
with the README at commit ``e3ee555``. None differs. The figures are
listed below.

===========================  ==========================  ==========================  =======
Figure                       Base, 1.15 GHz              ECO, 1.2 GHz                README
===========================  ==========================  ==========================  =======
Setup, SS                    +62.8 ps                    +26.6 ps                    equal
Hold, SS and FF              +24.3 ps, +9.6 ps           +24.3 ps, +9.6 ps           equal
Shift mode                   setup +5.10 ns, hold +9.6   the same                    equal
                             ps
Frame period                 319.9999 ns                 319.9999 ns                 equal
Outline                      181.82 x 121.23 um, 56.2%   56.2%                       equal
Die area                     23,369.6 um2                23,369.6 um2                equal
SLVT share                   14.4%                       14.4%                       equal
Static IR drop, worst        1.61%                       1.66%                       equal
Macro power                  19.6 mW                     19.6 mW                     equal
Cells                        27,613 synthesized, 33,024  33,029 placed               equal
                             placed
Port register spread         21.7 ps (sign-off), 21.3    21.7 ps                     equal
                             ps (own script)
Scan chains                  6 x 881, 878, 183           the same                    equal
ECO extent                   \-                          5 buffers (0.02%), 0 flops  equal
Mutants                      29/30, 18/20                29/30, 18/20                equal
Coverage                     98.7% lines, 96.9%          the same                    equal
                             branches
DRC markers judged, LVS      0, clean                    0, clean                    equal
===========================  ==========================  ==========================  =======

The clock insertion delays of the integration notes, section 2.2, were
measured again by the clock checks of this run and equal those of run 08
in every digit.

4. Not checked
==============

The DRC deck ran on 50 of the die's 247 windows of 10 um, as sign-off does
on a die of this size. Macro power and IR drop rest on the stated macro
power, so they are estimates. The views were not read back into a chip
level, and no chip-level timing was run.
