=====================================
Genesee-SDM integration notes
=====================================

1. Placement in the chip
========================

The chip carries four copies of Genesee-SDM, one per port. Each copy is a
hard block of 186.138 x 125.550 um with its supply pins on its M9 straps,
where the chip's grid lands. Signals and clocks use M1 to M7 inside the
block. The block's pins face its neighbours as listed below.

=====  ===============================================  =========================
Side   Interfaces                                       Neighbour
=====  ===============================================  =========================
west   ``eq_*`` in, ``err_*`` out                       equalizer
east   ``dec_llr_*`` out, ``dec_bit_*`` in              LDPC decoder
north  ``pcs_*`` out                                    PCS
south  ``s_axi_*``, ``scan_*``, clocks and resets        control bus, test, clocking
=====  ===============================================  =========================

Every pin, in order along its edge with its port, bit, layer and position,
is listed in the Genesee-SDM pin order. That document is generated from
both routed databases, whose pins are the same.

Two databases are delivered: the base, signed off at 1.15 GHz, and the
ECO database, signed off at 1.2 GHz. The ECO added five hold buffers and
changed nothing else, so its pins, outline, grid and clock trees are those
of the base. Each database comes with the views listed below, built by
``make views`` into ``build/views/sdm/`` and ``build/views/sdm_eco/``.

================================  ==============================================
View                              Contents
================================  ==============================================
``sdm.gds``                       layout, with the kit's cells merged and the
                                  two SRAM macros as empty cells
``sdm.lef``                       abstract with pins and obstructions
``sdm.v``                         routed netlist
``sdm_func.sdc``                  ``func`` mode at the database's period
``sdm_shift.sdc``                 ``shift`` mode, both clocks at 10 ns
``sdm_SS.spef``, ``sdm_FF.spef``  sign-off's extraction of the database
``sdm_SS.lib``, ``sdm_FF.lib``    timing views, one corner a session, from the
                                  functional SDC without the ports' driving cell
``MANIFEST``                      sha256 of every file
================================  ==============================================

The kit has one set of RC rules, so the SS and FF parasitics are the same
file. The corners differ in their cells alone.

2. Clocks
=========

2.1 Requirements
----------------

``clk`` and ``aclk`` must come from one source, with ``aclk`` at half the
frequency and its rising edges aligned to every second rising edge of
``clk``. The block has no synchronizer between them. Paths between the
two clocks are timed inside the block with edges aligned at the pins, plus
an allowance for skew between the pins. The allowance is added to the
setup and hold uncertainty of every path between the two clocks, in both
directions and in both modes. The chip's clock tree must keep the skew
between the two pins within the limit below, at every corner.

=====================================================================  ======
Limit                                                                  Value
=====================================================================  ======
``aclk`` pin against ``clk`` pin, early or late, in either mode         30 ps
=====================================================================  ======

The 30 ps is the block's stated limit. It must be confirmed against the
chip's clock plan.

2.2 Insertion delay and skew
----------------------------

The insertion delays from each clock pin to the clock pins of its
registers are given in the table below. They were measured by the clock
check of ``make signoff`` (``scripts/check_clock.py``) with sign-off's
extraction, in run 08. The ECO left the clock trees unchanged, and both
databases gave the same figures to 0.1 ps. Sign-off's ``clocks`` check
gave the same means in the same run.

=====  ======  =========  =========  =========  ==========  ============
Clock  Corner  Min, ps    Mean, ps   Max, ps    Skew, ps    Registers
=====  ======  =========  =========  =========  ==========  ============
clk    SS      188.0      205.8      227.5      39.6        6,164
clk    FF      110.1      120.6      129.3      19.2        6,164
aclk   SS      198.0      200.1      203.9      5.9         183
aclk   FF      116.6      117.9      120.5      3.9         183
=====  ======  =========  =========  =========  ==========  ============

The port budgets of section 4 count from the mean arrival at the port
registers, so the chip's tree should take the mean as the block's
insertion delay. At SS, the mean insertion delay of ``aclk`` is 5.7 ps
shorter than that of ``clk``. This difference is inside the block and
comes on top of the skew between the pins.

3. Power
========

3.1 Supply pins
---------------

The supply pins are the block's M9 straps, which run north to south over
the whole core, from y = 2.151 um to y = 123.399 um. Their x centres are
listed below.

=====  =====  ========  ========  ===========================================================
Net    Layer  Width     Pitch     x centres, um
=====  =====  ========  ========  ===========================================================
VDD    M9     1.600 um  21.6 um   16.96, 38.56, 60.16, 81.76, 103.36, 124.96, 146.56, 168.16
VSS    M9     1.600 um  21.6 um   6.16, 27.76, 49.36, 70.96, 92.56, 114.16, 135.76, 157.36,
                                  178.96
=====  =====  ========  ========  ===========================================================

3.2 Power and static drop
-------------------------

The power and drop figures of sign-off in run 08 are given in the table
below. Power is taken at the workload's activity at TT, with the stated
macro power of 2.5 mW for each ``fakeram_256x128`` and 0.6 mW for each
``fakeregfile_32x46``. The static drop is taken with ideal supplies on
every M9 strap. The limit of 3% per rail covers the block and the chip's
grid together, because the two drops add, so the chip's grid may use only
the share that is left.

===================================  ===================  ===================
Figure                               Base, 1.15 GHz       ECO, 1.2 GHz
===================================  ===================  ===================
Power at the workload                33.6 mW              33.8 mW
of which the macros                  19.6 mW              19.6 mW
Static drop on VDD                   1.43%                1.46%
Static drop on VSS                   1.61%                1.66%
Share left for the chip, VDD         1.57%                1.54%
Share left for the chip, VSS         1.39%                1.34%
===================================  ===================  ===================

The macros' power is the stated figure, and the kit's SRAM abstracts have
no internal grid, so both figures are estimates.

4. Ports
========

4.1 Drivers and loads
---------------------

The block is signed off with every input driven by ``BUFx4_ASAP7_75t_R``
and every output loaded with 10 fF. A neighbour that drives harder or
loads less is safe, while a weaker driver or a heavier load must be timed
at the chip.

4.2 Budgets
-----------

Each interface's budget is a share of its clock's period, given to the
neighbour as external delay. The rest is the block's. The values below
count from the mean arrival of the clock at the block's port registers
(section 2.2), at both signed-off clocks. The minimum external delay is 0
on every port.

=================================  =====  =====  ==================  ==================
Ports                              Clock  Share  Neighbour, ps       Block, ps
                                                 1.15 / 1.2 GHz      1.15 / 1.2 GHz
=================================  =====  =====  ==================  ==================
``eq_valid``, ``eq_sample`` in     clk    40%    347.8 / 333.3       521.7 / 500.0
``err_*`` out                      clk    50%    434.8 / 416.7       434.8 / 416.7
``dec_bit_*``, ``dec_llr_ready``   clk    45%    391.3 / 375.0       478.3 / 458.3
in
``dec_llr_*``, ``dec_bit_ready``   clk    45%    391.3 / 375.0       478.3 / 458.3
out
``pcs_ready`` in                   clk    40%    347.8 / 333.3       521.7 / 500.0
``pcs_*`` out                      clk    40%    347.8 / 333.3       521.7 / 500.0
``s_axi_*`` in and out             aclk   50%    869.6 / 833.3       869.6 / 833.3
``rst_n`` in                       clk    40%    347.8 / 333.3       521.7 / 500.0
``aresetn`` in                     aclk   40%    695.7 / 666.7       1,043.5 / 1,000.0
=================================  =====  =====  ==================  ==================

5. Decoder and PCS
==================

5.1 Decoder allowances
----------------------

A decoder that takes each LLR frame and returns its decoded frame within
the allowances below never causes a dropped or an expired frame
(Genesee-SDM specification, section 8.4). ``T`` is the frame period of
320 ns in ``clk`` cycles.

=========  ========================================  ============  ============
Allowance  From, to                                  1.15 GHz      1.2 GHz
                                                     (T = 368)     (T = 384)
=========  ========================================  ============  ============
A_llr      ``dec_llr_valid`` high for beat 0 to      348 cycles,   364 cycles,
           beat 31 accepted                          302.6 ns      303.3 ns
A_bit      LLR beat 31 accepted to the last          701 cycles,   733 cycles,
           decoded beat accepted                     609.6 ns      610.8 ns
=========  ========================================  ============  ============

The decoder must return ``dec_llr_tag`` on ``dec_bit_tag`` with every beat
of the decoded frame, and may return frames in any order. A decoded frame
that never returns costs its own frame alone. Its slot expires when the
next frame claims it, and the PCS receives 128 beats of labels 0 in its
place (section 9.4).

5.2 PCS stalls
--------------

Both allowances assume that ``pcs_ready`` stays high while a frame is
resolved. ``pcs_ready`` must never be held low for ``4T`` cycles or more,
that is for 1,472 cycles at 1.15 GHz or 1,536 cycles at 1.2 GHz (1,280 ns
at either clock). After a longer stall the labels of the frames admitted
during it are not specified.

6. Resets
=========

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain.
Both are active low and synchronous to their own clocks, and each may be
asserted alone. Each must meet its port budget of section 4.2, so it must
come from a register on its own clock. The block's reaction is given edge
by edge in the Genesee-SDM specification, section 2.3.

The decoder and the PCS must be reset with ``rst_n``. The block clears its
own decoded-frame state on a core reset, and relies on the decoder holding
no frame from before the reset when the first new LLR frame reaches it
(Genesee-SDM specification, section 9.3).

7. Test
=======

The block has eight scan chains. Chains 0 to 6 hold ``clk`` registers and
chain 7 holds the ``aclk`` registers, so no chain crosses clocks. ASAP7's
scan flop has only an inverted output, so every chain inverts at each
flop. Shift runs at 10 ns with ``scan_en`` held at 1, which also opens
every clock gate. Chains 0 to 5 hold 881 flops, chain 6 holds 878 and
chain 7 holds 183.

8. Checks left to the chip
==========================

The checks below cannot be made inside the block and must be made at
chip integration.

* The DSQ128 labeling of the Genesee-SDM specification, section 6.1, must
  be compared with the DSQ128 mapping of IEEE Std 802.3, Clause 55. The
  block, the reference model and the testbench all implement section 6.1,
  so a difference would go unseen by every test of the block. Each of the
  128 labels must be checked against the point that the standard assigns
  to it, the coset bits ``c`` and the uncoded bits ``w`` separately.
* The skew between the ``clk`` and ``aclk`` pins must stay within 30 ps
  (section 2.1).
* The chip's grid drop must stay within the share of section 3.2.
* Hold at FF has +9.6 ps of margin inside the block. Flat timing of the
  chip, with the block's parasitics, should confirm it.
