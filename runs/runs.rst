================
Genesee-SDM runs
================

Each run that decided something is listed below, with the stage it
reached and its figures at the slow corner. WNS and TNS are setup figures
at the base period of 869.565 ps, hold is the worst of SS and FF, and area
is the core area. A record of each run stands beside this table. Runs 04
and 05 are the databases before the slot expiry rule. Runs 06 and 07 are
the current databases. Run 08 rebuilt both from a clean clone with the
same result, and run 09 is release 1.0, built the same way at the release
bars, with the views of both databases. Run 10 records release 1.0 under
the PCS stalls that release 1.1 specifies, run 11 is the functional ECO
of release 1.1 on the 1.2 GHz database, with its sign-off, and run 12 is
release 1.1, built by ``make release`` from a clean clone. Run 13 is the
verification of release 1.2 with the sign-off of the release 1.1 database
under the new bench, and run 14 is release 1.2, built by ``make release``
from a clean clone. Run 15 builds both databases anew from the release 1.1
RTL with the resolver's fixes, with the pins of release 1.0, and records
their figures. Run 16 is release 1.3, built by ``make release`` from a
clean clone.

===  ========================  ==========  ========  =====  ========  ========  =====  ========  ====================
Run  What                      Stage       WNS, ps   TNS    Hold, ps  Overflow  DRC    Area um2  Verdict
===  ========================  ==========  ========  =====  ========  ========  =====  ========  ====================
01   trial netlist             placement   +45.7     0      -10.2     1 track   \-     24,056    placed, early PASS
02   lane count                bench       \-        \-     \-        \-        \-     \-        LANES = 2
03   first routed database     GDS         +42.7 to  0      +2.8 to   0         0      24,056    FAIL, then record
                                           +66.4            +7.8                                 only
04   outline at 56%            GDS         +62.8     0      +9.4      0         0      22,042    SIGNOFF PASS
05   ECO to 1.2 GHz, round 1   GDS         +26.5 at  0      +10.0     0         0      22,042    SIGNOFF PASS
                                           833.3
06   slot expiry, pin skew     GDS         +62.8     0      +9.6      0         0      22,042    SIGNOFF PASS
07   ECO round 1 on run 06     GDS         +26.6 at  0      +9.6      0         0      22,042    SIGNOFF PASS
                                           833.3
08   clean rebuild, both       GDS         +62.8,    0      +9.6      0         0      22,042    SIGNOFF PASS,
     databases                             +26.6 at                                              both
                                           833.3
09   release 1.0, make         GDS,        +62.8,    0      +9.6      0         0      22,042    SIGNOFF PASS,
     release                   views       +26.6 at                                              both, release
                                           833.3                                                 bars
10   release 1.0 under PCS     bench       \-        \-     \-        \-        \-     \-        mixed labels and lost
     stalls                                                                                      frames from 8T
11   functional ECO, release   GDS         +26.6 at  0      +9.7      0         0      22,042    SIGNOFF PASS
     1.1                                   833.3
12   release 1.1, make         GDS,        +62.8,    0      +9.6,     0         0      22,042    SIGNOFF PASS, all
     release                   views       +26.6,           +9.7                                 three, release bars
                                           +26.6 at
                                           833.3
13   release 1.2               bench,      +26.6 at  0      +9.7      0         0      22,042    SIGNOFF PASS, one
     verification              proofs,     833.3                                                 fault of the
                               GDS                                                               specification
14   release 1.2, make         GDS,        +62.8,    0      +9.6,     0         0      22,042    SIGNOFF PASS, all
     release                   views       +26.6,           +9.7                                 three, release bars,
                                           +26.6 at                                              equal to run 12
                                           833.3
15   release 1.3, new run of   GDS         +62.1,    0      +7.3,     0         0      22,042    SIGNOFF PASS, both,
     both databases                        +25.9 at         +7.5                                 figures recorded
                                           833.3
16   release 1.3, make         GDS,        +62.1,    0      +7.3,     0         0      22,042    SIGNOFF PASS, both,
     release                   views       +25.9 at         +7.5                                 release bars, equal
                                           833.3                                                 to run 15
===  ========================  ==========  ========  =====  ========  ========  =====  ========  ====================
