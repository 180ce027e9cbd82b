=====================================
Genesee-SDM integration notes
=====================================

1. Placement in the chip
========================

The chip carries four copies of Genesee-SDM, one per port. Each copy is a
hard block with its supply pins on its M9 straps, where the chip's grid
lands. Signals and clocks use M1 to M7 inside the block. The block's pins
face its neighbours as listed below.

=====  ===============================================  =========================
Side   Interfaces                                       Neighbour
=====  ===============================================  =========================
west   ``eq_*`` in, ``err_*`` out                       equalizer
east   ``dec_llr_*`` out, ``dec_bit_*`` in              LDPC decoder
north  ``pcs_*`` out                                    PCS
south  ``s_axi_*``, ``scan_*``, clocks and resets        control bus, test, clocking
=====  ===============================================  =========================

The pin order of each side is written from the placed database by the
flow (``make pin-order``) into ``build/sdm/pin_order.csv``, one row per
pin with side, layer and position, for the equalizer, decoder and PCS
owners.

2. Clocks
=========

``clk`` and ``aclk`` must come from one source, with ``aclk`` at half the
frequency and its rising edges aligned to every second rising edge of
``clk``. The block has no synchronizer between them. The block's clock
trees are balanced to each other, and the insertion delays that the
chip's tree must allow for are given in the run records of the routed
database.

Paths between the two clocks are timed inside the block with edges
aligned at the pins, plus an allowance for skew between the pins. The
chip must keep the skew at the pins within the limit below, at every
corner. The allowance is added to the setup and hold
uncertainty of every path between the two clocks, in both directions
(``constraints/sdm_func.sdc`` and ``constraints/sdm_shift.sdc``).

=====================================================================  ======
Limit                                                                  Value
=====================================================================  ======
``aclk`` pin against ``clk`` pin, early or late, in either mode         30 ps
=====================================================================  ======

3. Resets
=========

The decoder and the PCS must be reset with ``rst_n``. The block clears its
own decoded-frame state on a core reset, and relies on the decoder holding
no frame from before the reset when the first new LLR frame reaches it
(Genesee-SDM specification, section 9.3). Both resets are synchronous to
their clocks and may be asserted alone.

4. Decoder timing
=================

A decoder that takes each LLR frame and returns its decoded frame within
the allowances of the Genesee-SDM specification, section 8.4, never causes
a dropped or an expired frame. A decoded frame that never returns costs its
own frame alone: its slot expires when the next frame claims it, and the
PCS receives 128 beats of labels 0 in its place (section 9.4). The decoder must return ``dec_llr_tag`` on
``dec_bit_tag`` with every beat of the decoded frame, and may return
frames in any order.

5. Test
=======

The block has eight scan chains. Chains 0 to 6 hold ``clk`` registers and
chain 7 holds the ``aclk`` registers, so no chain crosses clocks. ASAP7's
scan flop has only an inverted output, so every chain inverts at each
flop. Shift runs at 10 ns with ``scan_en`` held at 1, which also opens
every clock gate.
