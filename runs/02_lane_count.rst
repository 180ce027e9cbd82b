==================
Run 02: lane count
==================

The plan sets ``LANES`` at the first synthesis to come nearest 50,000
cells, which would be three lanes (38,479 cells against 27,379 with two,
run 01). The top was built with three lanes and the testbench run on it
at commit ``8c39674``.

The results are listed below.

==========================  ========  ================  ===============
Build                       workload  spare             overrun
==========================  ========  ================  ===============
three lanes                 pass      pass              fail, 17 errors
three lanes, dispatch held  pass      fail, 164 errors  fail, 3 errors
to two points a cycle
two lanes                   pass      pass              pass
==========================  ========  ================  ===============

With three lanes and beats closer than two cycles, the lanes deliver
three points a cycle while the candidate store writes one word of two
points a cycle into the single-port macro of the frame. Its write queue
overflowed and candidates were lost. Holding the dispatch to two points a
cycle cured that but made the third lane idle, and at a beat every second
cycle it cost throughput through partly filled groups, so the spare run
overran.

``LANES`` is therefore 2. A third lane adds no sustained or burst
throughput, and adding it to reach a cell count would be logic that
serves no function. The plan's 50,000 cells was an estimate, and the
locked cell limit (100,000) holds either way. The finding is R18 in the
design review table.
