=========================
Run 16: release 1.3
=========================

Release 1.3 was built from a clean clone of commit ``8fe35e2``, beside the
locked limits and with an empty build folder, by ``make release``. That
target runs ``make signoff`` with both whole sign-offs at the release bars
(``--release``) and the project's own checks, then builds the views of
both databases and checks the committed pin order against the routed
databases. Every part passed, and the whole target took 91 min 59 s.

1. Verdicts
===========

The parts of the run and their results are listed below.

==================================================  ==========  =====================================
Part                                                Time        Result
==================================================  ==========  =====================================
Synthesis to GDS of the base                        2 min 7     built
Whole sign-off of the base, release bars            38 min 29   SIGNOFF PASS, 29 passed, record PASS
Extraction, clock check, scan shift, four-state,    3 min 48    PASS, and the failing cases fail
SLVT share (base)
ECO round 1, GDS, equivalence, round record         40 s        7 buffers, equivalent, PASS
Whole sign-off of the ECO database, release bars    38 min 35   SIGNOFF PASS, 30 passed, record PASS
Extraction, clock check, scan shift, four-state,    3 min 16    PASS
SLVT share (ECO)
Random start of the ECO netlist, failing case       4 min 22    6 of 6 runs, the held register fails
Views of both databases                             42 s        two sets and their manifests
Pin order of both databases                         2 s         690 pins, same in both, equal to the
                                                                committed document
==================================================  ==========  =====================================

Times are taken from the outputs' dates. A continuous-integration run of
the same commit went on beside the base's sign-off for its first
21 minutes, so the base's sign-off took longer than the ECO database's.
The release bars judge ``record`` against ``runs/signoff.csv``, which run
15 renewed.

2. Databases
============

Every database equals that of run 15 byte for byte, as listed below.

==================================  ==========  =============
File                                sha256      Equal to
==================================  ==========  =============
``build/sdm/synth/synth.v``         681ddd9a    run 15
``build/sdm/6_final.def``           a37dfac9    run 15
``build/sdm/6_final.gds``           a047324d    run 15
``build/sdm_eco/7_eco.def``         509bfc88    run 15
``build/sdm_eco/7_eco.gds``         d6fcbd22    run 15
==================================  ==========  =============

The views are in ``build/views/sdm/`` and ``build/views/sdm_eco/``, each
with a ``MANIFEST`` of sha256.

3. Figures against the README
=============================

Every figure of both sign-off reports equals that of run 15, and so the
README's, except the time of the bench runs, which is not a target. The
clock checks, scan chains, four-state runs and SLVT shares gave the same
lines as in run 15. The excerpts of both reports are in
``runs/signoff_base.txt`` and ``runs/signoff_eco.txt``.

4. Not checked
==============

The DRC deck ran on 50 of the die's 247 windows of 10 um, as sign-off does
on a die of this size. Macro power and IR drop rest on the stated macro
power, so they are estimates. The views were not read back into a chip
level, and no chip-level timing was run. The saturation runs are outside
``make release``, and were not run on the bench of release 1.3.
