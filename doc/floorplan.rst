..
   ----------------------------------------------------------------------------
   floorplan.rst: floorplan, clocking and scan of sdm
   ----------------------------------------------------------------------------

========================================
Genesee-SDM floorplan and clocking
========================================

1. Floorplan
============

The block is one flat level with 20 macros. The 16 interleaver banks stand
as an array against the east edge, where the 320-bit LLR bus leaves. The
four candidate macros stand along the north edge, west of the banks, and
the two groups share no x range. The lanes fill the band south of the
candidate store, the input stage and slicers sit against the west edge, and
the AXI registers along the south edge. Data flows from west to east, and
the label path turns north to the PCS pins.

1.1 Outline
-----------

The outline is given in the table below. Coordinates in this document are
die coordinates in microns.

==========================  ===============================
Item                        Value
==========================  ===============================
Core                        181.818 x 121.230 um
Sites x rows                3,367 x 449
Core aspect                 1.500 : 1
Core area                   22,042 um2
Margin, core to die         2.16 um on every side
Die                         186.138 x 125.550 um
Die area                    23,370 um2
Site, row height            0.054 um, 0.270 um
==========================  ===============================

1.2 Core size
-------------

The core is sized so that the routed database reads 56% utilization, with
utilization counted as standard cells (taps, clock tree, repair and hold
cells included, fill excluded) plus macros, over the core. It starts from
the placed scan netlist, that is after the scan flop swap, the stitching,
the port buffers and the repair of placement. An allowance on that cell
area covers the clock tree, hold buffers and repair after the tree.

The first outline was derived with an allowance of 30%, mostly for hold,
since each fakeram input needs about 50 ps of hold at every corner and the
macros have about 2,200 input pins. That database read 51.3% after
routing. The tree, about 2,500 hold buffers and the repair after the tree
took only 6.5% of the placed cell area, so the outline is derived with an
allowance of 6%.

The derivation is given in the table below.

==================================================  ===========
Item, um2                                           Value
==================================================  ===========
Standard cells of the placed scan netlist           4,658
Allowance for tree, hold and repair (6%)            279
Tap cells                                           125
Macros, 16 x 6.08 x 16.8 and 4 x 16.72 x 84         7,252
Total at routing                                    12,314
Core at 56%, 1.5 : 1                                21,989
Core as built, whole sites and rows                 22,042
Standard cells and taps after routing               5,139
Utilization after routing                           56.2%
==================================================  ===========

The outline must be derived again when the expected routed utilization
leaves 56 +/- 2%, which the floorplan check flags.

1.3 Interleaver banks
---------------------

The banks are ``fakeregfile_32x46`` macros of 6.08 x 16.8 um with all their
pins on the M4 left edge. They stand in four columns of four. The columns
form two pairs, and each pair faces a vertical channel of 20 um that holds
the write multiplexers and the read registers of its eight banks. The west
column of a pair is mirrored (MY) so that its pin edge faces east into the
channel, and the east column stands in R0. Bank ``b`` is in column
``b div 4`` and row ``b mod 4``.

The bank array is sized in the table below.

==========================================  ===============================
Item                                        Value
==========================================  ===============================
Pair width, 2 x 6.08 + 20                   32.16 um
Array width, 2 pairs                        64.32 um
Array height, 4 x 16.8                      67.20 um
Array, x                                    119.610 to 183.930
Array, y (centred in the core)              29.184 to 96.384
Channels, x                                 125.69 to 145.69, 157.85 to 177.85
==========================================  ===============================

The array stands flush with the east edge of the core, less the 0.048 um
that snapping to the site grid leaves. The LLR pins lie on the east edge
within the array's y range, and the decoded-bit pins north of it, so that
the decoder's two buses do not cross.

1.4 Candidate store
-------------------

The candidate macros are ``fakeram_256x128`` macros of 16.72 x 84 um, again
with their pins on the M4 left edge. They stand as two face-to-face pairs,
MY west of a 14 um channel and R0 east of it, with the packer and the read
multiplexers in each channel. The pairs abut back to back.

The candidate store is sized in the table below.

==========================================  ===============================
Item                                        Value
==========================================  ===============================
Group width, 4 x 16.72 + 2 x 14             94.88 um
Gap to the bank array                       8.04 um
Group, x                                    16.686 to 111.566
Group, y (top on the north row)             39.168 to 123.168
Channels, x                                 33.406 to 47.406, 80.846 to 94.846
==========================================  ===============================

The core width is taken up from west to east by a west strip of 14.53 um,
the candidate store (94.88 um), the gap (8.04 um) and the bank array
(64.32 um). The 84 um macros leave a band of 37.0 um along the south edge
for the lanes.

1.5 Regions
-----------

The regions of free core and the standard cells placed in each are listed
in the table below, from the routed base database, counted by
``scripts/floorplan_regions.py`` (taps and fill excluded, a cell counted in
the region that holds its centre).

=====================  ==================  ========  ======  ==========  =======
Region                 Size, um            Area      Cells   Cell area   Density
=====================  ==================  ========  ======  ==========  =======
South band             117.45 x 37.01      4,347     13,787  2,087       48%
West strip             14.53 x 84.22       1,223     1,028   206         17%
Candidate channel 1    14.00 x 84.22       1,179     933     171         15%
Candidate channel 2    14.00 x 84.22       1,179     4,008   571         48%
Gap strip              8.04 x 84.22        677       1,252   185         27%
Bank channel 1         20.00 x 67.20       1,344     4,908   674         50%
Bank channel 2         20.00 x 67.20       1,344     3,734   602         45%
North-east             64.37 x 27.01       1,738     1,241   225         13%
South-east             64.37 x 27.02       1,739     2,117   291         17%
=====================  ==================  ========  ======  ==========  =======

1.6 Keep-outs
-------------

Rows are cut 1 um around every macro. Soft placement blockages 4 um deep
cover the mouths of the channels, both ends of each bank channel and the
south end of each candidate channel, because the routes into a channel
crowd there and the global placer would otherwise fill them.

1.7 Pins
--------

The pin sides are listed in the table below. Horizontal pins are on M4 and
vertical pins on M5, at least 5 um from the die corners. The pins were
first placed by the flow within these ranges. Since then every pin stays
at the place that the Genesee-SDM pin order gives it, so that a new run of
the block keeps the chip's routes to it. ``flow/pin_positions.tcl`` is
generated from that document by ``scripts/pin_table.py``.

=========================================================  =====  ============================
Ports                                                      Side   Range
=========================================================  =====  ============================
``eq_*``, ``err_*``                                        west   whole edge
``dec_llr_*``                                              east   y range of the bank array
``dec_bit_*``                                              east   north of the bank array
``pcs_*``                                                  north  east of the candidate store
``s_axi_*``, ``scan_*``, clocks and resets                 south  whole edge
=========================================================  =====  ============================

1.8 Power grid
--------------

The grid runs from the M1 and M2 rails to wide straps on M8 and M9, and the
block's supply pins are its M9 straps, where the chip grid lands. The M5
straps cross the macros and join their M4 supply bars. M7 carries sparse
straps only to link M6 to M8, and signals keep M1 to M7.

The straps are listed in the table below.

=====  ==========  =========  ========  ================================
Layer  Direction   Width, um  Pitch     Role
=====  ==========  =========  ========  ================================
M1     vertical    0.018      rows      cell rails
M2     horizontal  0.018      rows      cell rails
M5     vertical    0.120      5.4 um    straps over logic and macros
M6     horizontal  0.288      5.4 um    straps
M7     vertical    0.544      21.6 um   link from M6 to M8
M8     horizontal  1.600      21.6 um   top straps
M9     vertical    1.600      21.6 um   top straps, block supply pins
=====  ==========  =========  ========  ================================

The vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um and those
between M8 and M9 a cut pitch of 0.114 um, because the default via arrays
break the cut spacing rules there.

2. Clocking
===========

2.1 Clocks
----------

Both clocks enter on the south edge. ``aclk`` runs at half the ``clk``
frequency from its own port, with rising edges aligned, and paths between
the two are timed as ordinary synchronous paths. The clocks are listed in
the table below. The ECO period is the same constraint file with the
variable ``clk_period`` set to 833.333.

=======  ==============  ==============  =================  ================
Clock    Period, base    Period, ECO     Setup uncertainty  Hold uncertainty
=======  ==============  ==============  =================  ================
clk      869.565 ps      833.333 ps      26.1 ps            8 ps
aclk     1739.13 ps      1666.67 ps      52.2 ps            8 ps
=======  ==============  ==============  =================  ================

The setup uncertainties stay at their base values at the ECO period. In
the shift mode both clocks run at 10 ns, with a setup uncertainty of 300 ps,
and ``scan_en`` is held at 1 by case analysis. That case analysis is the
only timing exception.

2.2 Port budgets
----------------

Every port delay is a share of its clock's period, counted from the mean
clock arrival at the registers. The minimum delays are 0. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every port carries 10 fF. The budgets
are listed in the table below.

==================================================  =====  ============
Ports                                               Clock  Budget
==================================================  =====  ============
``eq_*``                                            clk    40%
``err_*``                                           clk    50%
``dec_*``                                           clk    45%
``pcs_*``                                           clk    40%
``s_axi_*``                                         aclk   50%
``rst_n``, ``scan_en``, scan chains 0 to 6          clk    40%
``aresetn``, scan chain 7                           aclk   40%
All ports in the shift mode                         own    40% of 10 ns
==================================================  =====  ============

``scan_en`` reaches the flops of both clocks but is timed on ``clk`` alone.
Given on ``aclk`` as well, its 40% of the ``aclk`` period would leave only
174 ps for the path into the ``clk`` flops.

2.3 Derates
-----------

Cell and net delays are derated by 5% early and late. The two fakeram
macros have typical views only and are derated by 10%.

2.4 Clock trees
---------------

Both trees are built from LVT buffers (``BUFx4``, ``BUFx8`` and
``BUFx12f``, with a ``BUFx16f`` root), with clock wires priced as M5 and a
skew limit of 30 ps. The limit keeps the port registers within the 1.2 GHz
bounds of 41.6 ps (``clk``) and 83.3 ps (``aclk``) around their mean,
because the tree is frozen before the ECO. The tree is built through the
RTL's clock gates, which stay where the RTL puts them. ``scan_en`` reaches
its 6,407 pins through a buffer tree of 427 cells in 12 levels, which the
repair of placement builds.

Each macro clock pin loads 25 fF, as much as fifty flops. The macros'
clock pins are therefore taken off ``clk`` before the tree is built, and
each macro then gets a ``BUFx12f`` of its own. That buffer hangs on the
ungated branch nearest the macro, two levels above the flops rather than
one, because it drives a larger load over a longer wire than a leaf buffer
does. The macro clock pins then arrive between 191 and 210 ps at SS,
against the flops' mean of 188 ps, and setup into the macros keeps over
200 ps.

``aclk`` has its own tree of 182 registers, far shorter than that of
``clk``. Buffers at the ``aclk`` root (``BUFx4_ASAP7_75t_L``) bring its mean
arrival to that of ``clk``. The placement estimate prices the trunks of
``clk`` about 15 ps slower than extraction does, so the gap is measured on
a trial route of the built tree and the buffers are counted by the
estimate. A buffer is added while the gap exceeds half the delay of the
last one.

The trees of the routed ``LANES = 2`` database are given in the table
below, from extraction of the final layout. Spread is the largest distance
of a port register from the mean arrival of all registers of its clock.

=======  =========  ============  ============  ============  =========  ===========================
Clock    Sinks      Buffers       Arrival, SS   Arrival, FF   Skew, SS   Port register spread, SS
=======  =========  ============  ============  ============  =========  ===========================
clk      6,118      307 + 20      188.0 ps      111.4 ps      35.0 ps    22.8 ps (bound 41.6 ps)
aclk     182        11 + 5        197.7 ps      116.6 ps      5.7 ps     3.8 ps (bound 83.3 ps)
=======  =========  ============  ============  ============  =========  ===========================

The second figure under Buffers counts the macro buffers of ``clk`` and the
root buffers of ``aclk``.

2.5 Repair after the tree
-------------------------

Once the tree is built, the constraints are read again so that every port
budget counts from the registers' mean arrival. Setup is then repaired at
SS with a margin of 50 ps, because the ECO to 833.3 ps starts from this
database, and hold at SS and FF with a margin of 10 ps. The steps of setup
repair that move the tree are left out. A hold buffer can land in front of
a fakeregfile mask bus of 15 pins at 5 fF each, so the slew and load limits
are repaired again after hold. After global routing the same repair runs
again, on parasitics estimated from the global routes. After detailed
routing, hold is checked once more on the extracted routes. The estimates
miss some hold paths into the candidate macros and from the ports by a few
ps, so ends under 5 ps get buffers, which are placed and routed
incrementally.

The results are given in the table below. No endpoint fails at 833.3 ps.

==================================  ===============  ===============
Item                                After the tree   Routed, extracted
==================================  ===============  ===============
Setup slack, SS, 869.6 ps           57.1 ps          66.4 ps
Setup slack, SS, 833.3 ps           20.8 ps          22.1 ps
Hold slack, SS                      25.7 ps          27.2 ps
Hold slack, FF                      9.6 ps           7.8 ps
Hold buffers added                  1,367            1,100
==================================  ===============  ===============

The routed figures at 869.6 ps are sign-off's. The others are the flow's
own, estimated from the placement after the tree and extracted after
routing. The tables of sections 2.4 and 2.5 come from the first routed
database of two lanes. The figures of the delivered databases are given in
the integration notes, section 2.2, and in run 15.

3. Scan
=======

Every flop is a scan flop. The flops are swapped after the floorplan,
``DFFHQNx1`` to ``DFFHQNx3`` to ``SDFHx1`` to ``SDFHx3`` of the same Vt.
``SDFH`` has only an inverted output, so each chain inverts at every stage.
``DFFHQx4``, which has no scan twin, is kept out of synthesis. The clock
gates take ``scan_en`` as their test enable in the RTL.

The chains are stitched by location after the first global placement.
The flops of each clock are ordered along a serpentine of horizontal bands
10.8 um high, and the ``clk`` order is cut into seven chains of equal
length. No chain crosses clocks. Each chain ends on a flop with a
synchronous reset, so that its ``scan_out`` is known once the block is
reset with ``scan_en`` low. Where the last flop of a chain has no reset, it
trades places with the nearest reset flop that ends no chain. The chains are listed in the table below.

=========  ========  ==================  ==================
Chains     Clock     Flops per chain     Ports
=========  ========  ==================  ==================
0 to 6     clk       874                 ``scan_in[i]``, ``scan_out[i]``
7          aclk      182                 ``scan_in[7]``, ``scan_out[7]``
=========  ========  ==================  ==================

Until the chains are stitched, the scan input of each flop is tied to its
own output, which keeps every scan input timed.

4. Routing
==========

Signals are routed on M2 to M7 and the clock trees on M4 to M7, and M8 and
M9 carry only the grid. Global routing derates every layer by 25%. At that
derating the congestion map shows two horizontal gcell edges one track
over, at the east wall of the first candidate channel where the macro pins
enter it, both with free tracks left, and detailed routing clears them.
The overall use is 11.5% of the derated tracks, and 18.7% on M6, the
fullest layer, so no layer gets a derating of its own. Global routing stops on any overflow, and detailed routing starts
only when the repaired slack at global routing is within 10 ps of closure.
The kit has no antenna rules and no diode cell, so the antenna check must
find nothing.

The routed ``LANES = 2`` database is summarized in the table below.

==================================  ===================================
Item                                Value
==================================  ===================================
Wire length                         197,935 um
Vias                                310,733
M2 to M7                            32,755 / 52,936 / 42,562 / 25,873 /
                                    33,631 / 10,178 um
Router violations                   0, after 6 iterations
==================================  ===================================

5. Final views
==============

Every gap in the rows is filled with filler and decap cells of the Vt of
its neighbours. The decaps draw M1 inside the cell, which never meets a
route because the router reaches the pins by vias alone. The final
netlist is written without taps and fill.

The GDS is merged from the final DEF and the kit's cell layouts of all
three Vts. The kit ships no layout of ``fakeram_256x128`` and
``fakeregfile_32x46``, so they stay empty cells, which sign-off takes as
black boxes by their LEF pins. The port labels are written on the pins'
own layers.
