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
both routed databases, whose pins are the same. The pins have stood at
these places since release 1.0.

Release 1.3 delivers two databases of the release 1.1 RTL (Genesee-SDM
specification, section 9.5) with the resolver's fixes: the base, signed
off at 1.15 GHz, and the ECO database, signed off at 1.2 GHz. The ECO
added seven hold buffers and changed nothing else, so its pins,
outline, grid and clock trees are those of the base. The databases of
releases 1.0 to 1.2 are replaced: their ports, pins, outline and grid are
the same, and their placement, trees and routes are new. Each database
comes with the views listed below, built by ``make views`` into
``build/views/sdm/`` and ``build/views/sdm_eco/``.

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
extraction, in run 15. The ECO left the clock trees unchanged, and both
databases gave the same figures to 0.1 ps.

=====  ======  =========  =========  =========  ==========  ============
Clock  Corner  Min, ps    Mean, ps   Max, ps    Skew, ps    Registers
=====  ======  =========  =========  =========  ==========  ============
clk    SS      180.7      190.8      210.0      29.3        6,186
clk    FF      101.0      111.6      126.1      25.1        6,186
aclk   SS      192.7      196.6      200.5      7.7         184
aclk   FF      113.5      116.1      118.2      4.8         184
=====  ======  =========  =========  =========  ==========  ============

The spread of the port registers, which sets the port budgets, is 16.4 ps
at SS, within its bound of 41.6 ps.

The port budgets of section 4 count from the mean arrival at the port
registers, so the chip's tree should take the mean as the block's
insertion delay. At SS, the mean insertion delay of ``aclk`` is 5.8 ps
longer than that of ``clk``. This difference is inside the block and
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

The power and drop figures of sign-off in run 15 are given in the table
below. Power is taken at the workload's activity at TT, with the stated
macro power of 2.5 mW for each ``fakeram_256x128`` and 0.6 mW for each
``fakeregfile_32x46``. The static drop is taken with ideal supplies on
every M9 strap. The limit of 3% per rail covers the block and the chip's
grid together, because the two drops add, so the chip's grid may use only
the share that is left.

===================================  ===================  ===================
Figure                               Base, 1.15 GHz       ECO, 1.2 GHz
===================================  ===================  ===================
Power at the workload                33.4 mW              33.7 mW
of which the macros                  19.6 mW              19.6 mW
Static drop on VDD                   1.32%                1.32%
Static drop on VSS                   1.56%                1.61%
Share left for the chip, VDD         1.68%                1.68%
Share left for the chip, VSS         1.44%                1.39%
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
(section 2.2), at both signed-off clocks. The minimum external delay is
0 on every port.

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
resolved. The outcome of every other ``pcs_ready`` pattern, stalls of any
length and a port that takes beats more slowly than frames arrive, is
specified (Genesee-SDM specification, section 9.5). A slot whose frame
expired owes the PCS that frame's last beat, and no new frame is admitted
into it until the beat has been accepted. Such a frame is dropped whole at
its first beat and counted, as listed below.

=====================================  ==========================================
Item                                   Outcome
=====================================  ==========================================
Frames at the PCS port                 always 128 beats, ``pcs_last`` on the
                                       128th; no frame split by another; labels
                                       as sections 9.3 and 9.4 give, or 0
Frames that wait for the port          8 at most: in each slot its owner and at
                                       most one expired frame
Frames dropped while a slot is owed    counted in ``BACKLOG_COUNT`` (0x2C),
                                       ``STATUS`` bit 7 set
Debts once ``pcs_ready`` is high       every slot owed at that edge is free
                                       1,288 cycles later, plus 256 for each
                                       blank frame of a later claim that goes
                                       ahead of it
Backlog drops end                      ``19T`` (1.2 GHz) or ``22T`` (1.15 GHz)
                                       after ``pcs_ready`` stays high, with the
                                       decoder within its allowances
Core reset                             not needed to recover
=====================================  ==========================================

A decoder that keeps decoded frames while ``dec_bit_ready`` is low may
return them after their slots have been claimed again. They are then
classed by their tags: a frame whose slot waits for a later frame with
the same tag is resolved against it. A decoder that must avoid this keeps
the decoder rule of the Genesee-SDM specification, section 9.5 (release
1.2). It accepts LLR beat 0 of a new frame only when it offers no beat of
a decoded frame with the same ``dec_llr_tag`` and has no such frame partly
sent, completing such a frame first with ``dec_llr_ready`` low, and it
drops every other decoded frame with that tag at that edge. Dropping alone,
the advice of release 1.1, is not enough: a beat on offer cannot be
withdrawn, and once taken after the new frame's LLR beat 31 it is resolved
against the new frame.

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
every clock gate. Six chains of 884 flops and one of 882 hold the
6,186 ``clk`` registers, and chain 7 holds the 184 ``aclk`` registers.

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
* Hold at FF has +7.3 ps of margin in the base and +7.5 ps in the ECO
  database, on the path from an ``eq_sample`` input to its input
  register, with the stated driver and a minimum external delay of 0.
  Flat timing of the chip, with the block's parasitics, should confirm
  it.
