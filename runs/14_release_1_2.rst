=========================
Run 14: release 1.2
=========================

Release 1.2 was built from a clean clone of commit ``df7371c`` (tag
``v1.2``), beside the locked limits and with an empty build folder, by
``make release``. That target runs ``make signoff`` with the three whole
sign-offs at the release bars (``--release``) and the project's own
checks, then builds the views of the three databases and checks the
committed pin order against the routed databases. Every part passed, and
the whole target took 86 min 30 s.

1. Verdicts
===========

The parts of the run and their results are listed below.

==================================================  ==========  =====================================
Part                                                Time        Result
==================================================  ==========  =====================================
Synthesis to GDS of the base                        1 min 32    built
Whole sign-off of the base, release bars            16 min 27   SIGNOFF PASS, 29 passed, lock PASS
Extraction, clock check, scan shift, four-state     4 min 27    PASS, and the failing cases fail
(base)
ECO round 1, GDS, equivalence, round record         45 s        5 buffers, equivalent, PASS
Whole sign-off of the ECO database, release bars    16 min 16   SIGNOFF PASS, 30 passed, lock PASS
Extraction, clock check, scan shift, four-state     3 min 14    PASS
(ECO)
Random start of the ECO netlist, failing case       3 min 47    6 of 6 runs, the held register fails
Release 1.1 and 1.2 sources, synthesis, changed     3 min 49    68 changed and 23 new registers
pins
Functional round, GDS, equivalence, round record    51 s        equivalent, record PASS, frozen
                                                                table equal
Whole sign-off of release 1.1, release bars         27 min 37   SIGNOFF PASS, 30 passed, lock PASS
Extraction, clock check, scan shift, four-state     3 min 29    PASS
(release 1.1)
Random start of the release 1.1 netlist             3 min 14    6 of 6 runs
Views of the three databases                        55 s        three sets and their manifests
Pin order of the three databases                    3 s         690 pins, same in all, equal to the
                                                                committed document
==================================================  ==========  =====================================

Times are taken from the outputs' dates. The sign-off of release 1.1 took
27 min 37 s against 14 min 49 s in run 12, because the bench of release
1.2 is longer to build and run, and sign-off's gate-level check repeats
it eight times. Its twelve runs took 9.1 s against 7.1 s. The release
bars judge ``record`` against ``runs/signoff.csv``, which run 13 left as
it was.

2. Databases
============

Release 1.2 changes no input of a built database, and every database
equals that of run 12 byte for byte, as listed below.

==================================  ==========  =============
File                                sha256      Equal to
==================================  ==========  =============
``build/sdm/synth/synth.v``         b7f90e6c    run 12
``build/sdm/6_final.def``           8f98cd37    run 12
``build/sdm/6_final.gds``           6d16fa3c    run 12
``build/sdm_eco/7_eco.def``         28be9e8c    run 12
``build/sdm_eco/7_eco.gds``         0bb082c3    run 12
``build/sdm_eco2/synth/synth.v``    56d75a1e    run 12
``build/sdm_eco2/8_eco.def``        b5342793    run 12
``build/sdm_eco2/8_eco.v``          08dfad76    run 12
``build/sdm_eco2/8_eco.gds``        ad252ab3    run 12
==================================  ==========  =============

The views are in ``build/views/sdm/``, ``build/views/sdm_eco/`` and
``build/views/sdm_eco2/``, each with a ``MANIFEST`` of sha256.

3. Figures against the README
=============================

Every figure of the three sign-off reports equals that of run 12, and so
the README's, except the time of the bench runs, which is not a target.
The scan chains, clock checks and four-state runs gave the same lines as
in run 12. The random starts of both 1.2 GHz netlists ran with the bench
of each database's release (release 1.0's on ``7_eco.v``, release 1.2's
on ``8_eco.v``).

4. Not checked
==============

The DRC deck ran on 50 of the die's 247 windows of 10 um, as sign-off does
on a die of this size. Macro power and IR drop rest on the stated macro
power, so they are estimates. The views were not read back into a chip
level, and no chip-level timing was run. The saturation runs are outside
``make release``; run 13 records them.
