=========================
Run 12: release 1.1
=========================

Release 1.1 was built from a clean clone of commit ``763af07`` (tag
``v1.1``), beside the locked limits and with an empty build folder, by
``make release``. That target runs ``make signoff`` with the three whole
sign-offs at the release bars (``--release``), then builds the views of
the three databases and checks the committed pin order against the routed
databases. Every part passed, and the whole target took 68 min 36 s.

1. Verdicts
===========

The parts of the run and their results are listed below. Times are taken
from the outputs' dates.

==================================================  ==========  =====================================
Part                                                Time        Result
==================================================  ==========  =====================================
Synthesis to GDS of the base                        2 min 0     built
Whole sign-off of the base, release bars            18 min 8    SIGNOFF PASS, 29 passed, lock PASS
Extraction, clock check, scan shift, four-state     5 min 3     PASS, and the failing cases fail
(base)
ECO round 1, GDS, equivalence, round record         55 s        5 buffers, equivalent, PASS
Whole sign-off of the ECO database, release bars    13 min 31   SIGNOFF PASS, 30 passed, lock PASS
Extraction, clock check, scan shift, four-state     4 min 3     PASS
(ECO)
Release 1.1 sources, synthesis, changed pins        4 min 22    68 changed and 23 new registers
Functional round, GDS, equivalence, round record    56 s        equivalent, record PASS
Whole sign-off of release 1.1, release bars         14 min 49   SIGNOFF PASS, 30 passed, lock PASS
Extraction, clock check, scan shift, four-state     3 min 52    PASS
(release 1.1)
Views of the three databases                        54 s        three sets and their manifests
Pin order of the three databases                    3 s         690 pins, same in all, equal to the
                                                                committed document
==================================================  ==========  =====================================

The release bars of release 1.1's sign-off judge ``record`` against
``runs/signoff.csv``, which run 11 wrote, so that sign-off passes 30
checks where run 11 passed 29.

2. Databases and views
======================

The databases of release 1.0 equal those of run 09 byte for byte, and
those of release 1.1 equal those of run 11, as listed below. Run 11 and
this run are two runs of the functional round from the same start, in
two build folders, and they gave the same files.

==================================  ==========  =============
File                                sha256      Equal to
==================================  ==========  =============
``build/sdm/synth/synth.v``         b7f90e6c    run 09
``build/sdm/6_final.def``           8f98cd37    run 09
``build/sdm/6_final.gds``           6d16fa3c    run 09
``build/sdm_eco/7_eco.def``         28be9e8c    run 09
``build/sdm_eco/7_eco.gds``         0bb082c3    run 09
``build/sdm_eco2/synth/synth.v``    56d75a1e    run 11
``build/sdm_eco2/8_eco.def``        b5342793    run 11
``build/sdm_eco2/8_eco.v``          08dfad76    run 11
``build/sdm_eco2/8_eco.gds``        ad252ab3    run 11
==================================  ==========  =============

The views are in ``build/views/sdm/``, ``build/views/sdm_eco/`` and
``build/views/sdm_eco2/``, each with a ``MANIFEST`` of sha256. The pins of
the three abstracts are the same (pin order check). The abstract of
release 1.1 differs from that of 1.0 in its obstructions, because the
round rerouted 1,650 nets. Its SDCs name another register as the
reference pin of the port delays, the one nearest the mean clock arrival,
which the new registers moved.

3. Figures against the README
=============================

Every sign-off figure of both release 1.0 databases equals that of run
09, and every figure of the release 1.1 database equals that of run 11,
which the README gives. The clock checks of this run gave the insertion
delays and skews of the integration notes, section 2.2, in every digit,
and the scan shift run the chain lengths of section 7.

4. Not checked
==============

The DRC deck ran on 50 of the die's 247 windows of 10 um, as sign-off does
on a die of this size. Macro power and IR drop rest on the stated macro
power, so they are estimates. The views were not read back into a chip
level, and no chip-level timing was run.
