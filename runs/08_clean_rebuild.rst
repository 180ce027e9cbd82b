=======================================
Run 08: clean rebuild of both databases
=======================================

Both databases were rebuilt from a clean clone of commit ``91a27ef``, with
an empty build folder, by ``make signoff`` alone. Both give SIGNOFF PASS,
now with the outline held as a goal (``die_area_um2`` at most 23,370 um2).
The whole target took 45 min 10 s on this machine.

1. What changed before the run
==============================

The commits since run 07 change how the databases are built, not what is
built.

* The three-lane outline and its synthesis target left the flow, so the
  flow builds only the delivered two-lane design.
* The ECO round always starts from sign-off's own extraction of the base,
  made by ``signoff run signoff/sdm.toml --only parasitics`` as a
  prerequisite of the round. Before, the round took sign-off's SPEF if its
  file date was newer than the routed DEF, and the layout tool's
  extraction otherwise. The clock checks read the same extraction.
* ``make signoff`` names its parts as prerequisites and runs with
  ``--keep-going``, so every part runs even where one fails, and the
  target then fails. No recipe calls make, so ``make -n signoff`` printed
  its 115 command lines and ran none (the build folder was unchanged).
* The point FIFO's assertion waits for the first reset, and the
  ``overrun`` run saturates ``OVERRUN_COUNT``. Neither changes a netlist.

2. Parts and times
==================

The parts of ``make signoff`` and their times, taken from the time stamps
of the make log, are listed below.

=================================================  =========  ================
Part                                               Time       Result
=================================================  =========  ================
Synthesis to GDS of the base                       1 min 50   built
Whole sign-off of the base                         16 min 33  SIGNOFF PASS
Sign-off's extraction of the base                  2 min 52   PASS
Clock check, scan shift, four-state (base)         1 min 58   PASS, and the
                                                              failing cases
                                                              fail
ECO round, GDS, equivalence, round record          47 s       5 buffers,
                                                              equivalent
Whole sign-off of the ECO database                 16 min 47  SIGNOFF PASS
Sign-off's extraction of the ECO database          2 min 37   PASS
Clock check, scan shift, four-state (ECO)          1 min 33   PASS
=================================================  =========  ================

The lock check was N/A in both runs, because the locked copy of the
limits is found only beside the working checkout, not beside the clone.
``signoff lock`` passed in the working checkout on the same limits file.

3. Same databases
=================

The rebuilt files and their sha256 are listed below.

====================================  ==========  ========================================
File                                  sha256      Compared with
====================================  ==========  ========================================
``build/sdm/synth/synth.v``           b7f90e6c    the working checkout before and after
                                                  the flow changes: equal
``build/sdm/6_final.def``             8f98cd37    the working checkout: equal
``build/sdm/6_final.v``               6d1efe02    the working checkout: equal
``build/sdm_eco/7_eco.def``           28be9e8c    two ECO rounds in the working checkout
                                                  from the same base: both equal
``build/sdm_eco/7_eco.v``             f635ddf3    the same two rounds: both equal
====================================  ==========  ========================================

The DEFs of runs 06 and 07 were not kept, because their build folder was
on another machine, so they cannot be compared byte by byte. Two indirect
comparisons were made. The picture of the rebuilt base, drawn by ``make
picture`` and reduced to 64 colours, equals the committed picture of run
06 in every pixel (``compare -metric AE`` gives 0). Every figure of both
sign-offs equals that of runs 06 and 07 to the printed digit, apart from
branch coverage, which the saturation test raised. The sign-off
extractions of the base differ only in their date line, and the ECO
round, which starts from them, gave the same DEF and netlist each time.

4. Figures
==========

The figures of the README's table from this run are listed below.

=========================  ==========================  ==========================
Figure                     Base, 1.15 GHz              ECO, 1.2 GHz
=========================  ==========================  ==========================
Setup, SS                  +62.8 ps                    +26.6 ps
Hold, SS and FF            +24.3 ps, +9.6 ps           +24.3 ps, +9.6 ps
Shift mode, SS and FF      setup +5.10 ns, hold +9.6   the same
                           ps
Frame period               319.9999 ns                 319.9999 ns
Die area (goal)            23,369.6 um2                23,369.6 um2
Utilization                56.21%                      56.21%
Cells                      27,613 synthesized, 33,024  33,029 placed
                           placed
Port register spread       21.7 ps                     21.7 ps
Static IR drop, worst      1.61% (VSS)                 1.66% (VSS)
Power at the workload      33.6 mW                     33.8 mW
Mutants                    29/30, 18/20                29/30, 18/20
Coverage                   98.7% lines, 96.9%          the same
                           branches
DRC markers judged         0                           0
=========================  ==========================  ==========================

The sign-off excerpts are in ``runs/signoff_base.txt`` and
``runs/signoff_eco.txt``.

5. Not checked
==============

The DRC deck ran on 50 of the die's 247 windows of 10 um, as sign-off does
on a die of this size. The three surviving mutants were those of run 06.
