=======================================
Run 01: trial netlist through placement
=======================================

The whole RTL was synthesized at the slow corner with LVT, RVT and SLVT
allowed, registers kept and polarity preserved, then placed on the first
outline (189.97 x 126.63 um) with scan flops swapped after the floorplan
and stitched into eight chains after global placement. The flow ran with
``make ci`` at commit ``b483c8a``.

The synthesized sizes for both lane counts are listed below.

==========  ======  =========  ==========
``LANES``   Cells   Registers  SLVT share
==========  ======  =========  ==========
2           27,379  6,300      13.6%
3           38,479  8,102      12.0%
==========  ======  =========  ==========

Placement reached the figures below at the slow corner, with scan flops,
clock gates, 5% derates and the locked uncertainty, clocks ideal.

=====================  ==============
Figure                 Value
=====================  ==============
WNS at 869.6 ps        +45.7 ps
WNS at 833.3 ps        +9.5 ps
TNS                    0
Worst hold, SS / FF    -7.95 / -10.2 ps (no hold repair yet)
Global route usage     11.2%, 1 track over on one gcell edge
Utilization, placed    49.9%
=====================  ==============

The worst ``clk`` path runs inside a lane, from the coset sums to the
per-bit minimum (about 27 cells deep), followed by the estimator's
accumulator loop. No path failed because of the RTL, so the RTL was left
as it was. Early sign-off passed (lock, placement, sdc, constrained,
exceptions) and the placed netlist was proved equal to the RTL.
