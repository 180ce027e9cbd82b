=====================================
Genesee-SDM interface description
=====================================

1. Ports
========

The block's ports are listed in the table below. Widths are in bits.
Budgets are shares of the period of the port's clock, from the mean clock
arrival at the registers. Every port has a BUFx4 (RVT) driver and a 10 fF
load in the constraints.

====================  =====  ===  =====  =====  ======  ==========================================
Port                  Width  Dir  Clock  Side   Budget  Function
====================  =====  ===  =====  =====  ======  ==========================================
``clk``               1      in   \-     south  \-      core clock
``aclk``              1      in   \-     south  \-      AXI clock, ``clk``/2, rising edges aligned
``rst_n``             1      in   clk    south  40%     core reset, active low
``aresetn``           1      in   aclk   south  40%     AXI reset, active low
``eq_valid``          1      in   clk    west   40%     beat valid
``eq_sample``         96     in   clk    west   40%     4 pairs x 2 samples x 12 bits
``err_valid``         1      out  clk    west   50%     slicer error valid
``err_data``          48     out  clk    west   50%     4 pairs x 2 samples x 6 bits
``dec_llr_valid``     1      out  clk    east   45%     LLR beat valid
``dec_llr_ready``     1      in   clk    east   45%     LLR beat ready
``dec_llr_data``      320    out  clk    east   45%     64 LLRs x 5 bits
``dec_llr_last``      1      out  clk    east   45%     beat 31 of a frame
``dec_llr_tag``       2      out  clk    east   45%     candidate slot of the frame
``dec_bit_valid``     1      in   clk    east   45%     decoded beat valid
``dec_bit_ready``     1      out  clk    east   45%     decoded beat ready
``dec_bit_data``      64     in   clk    east   45%     64 decoded bits
``dec_bit_last``      1      in   clk    east   45%     last beat of a decoded frame
``dec_bit_tag``       2      in   clk    east   45%     candidate slot of the decoded frame
``pcs_valid``         1      out  clk    north  40%     label beat valid
``pcs_ready``         1      in   clk    north  40%     label beat ready
``pcs_label``         28     out  clk    north  40%     4 labels x 7 bits
``pcs_last``          1      out  clk    north  40%     label beat of points 508 to 511
``s_axi_awvalid``     1      in   aclk   south  50%     AXI write address
``s_axi_awready``     1      out  aclk   south  50%
``s_axi_awaddr``      8      in   aclk   south  50%
``s_axi_wvalid``      1      in   aclk   south  50%     AXI write data
``s_axi_wready``      1      out  aclk   south  50%
``s_axi_wdata``       32     in   aclk   south  50%
``s_axi_wstrb``       4      in   aclk   south  50%
``s_axi_bvalid``      1      out  aclk   south  50%     AXI write response
``s_axi_bready``      1      in   aclk   south  50%
``s_axi_bresp``       2      out  aclk   south  50%
``s_axi_arvalid``     1      in   aclk   south  50%     AXI read address
``s_axi_arready``     1      out  aclk   south  50%
``s_axi_araddr``      8      in   aclk   south  50%
``s_axi_rvalid``      1      out  aclk   south  50%     AXI read data
``s_axi_rready``      1      in   aclk   south  50%
``s_axi_rdata``       32     out  aclk   south  50%
``s_axi_rresp``       2      out  aclk   south  50%
``scan_en``           1      in   both   south  40%     scan shift enable, clock gate test enable
``scan_in``           8      in   both   south  40%     scan chain inputs (chain 7 on ``aclk``)
``scan_out``          8      out  both   south  40%     scan chain outputs, tied low in the RTL
====================  =====  ===  =====  =====  ======  ==========================================

2. Handshakes
=============

Every channel with a ready follows the valid/ready rule of AXI: a beat
transfers at a rising edge at which valid and ready are both high, valid
never waits for ready, and data and sideband hold while valid is high and
ready low. ``eq`` and ``err`` have no ready and transfer at every edge at
which valid is high.

3. Registers
============

3.1 Register map
----------------

The registers are 32 bits at byte addresses on ``s_axi_awaddr`` and
``s_axi_araddr``. Address bits 1:0 are ignored. Bits not listed read 0 and
ignore writes. Registers marked core live in the ``clk`` domain.

======  =============  ======  ====  ==========  ==============================================
Offset  Name           Access  Core  Reset       Fields
======  =============  ======  ====  ==========  ==============================================
0x00    CONFIG         RW      no    0x0000000F  [3:0] clip: LLR clip level L
0x04    NOISE_TC       RW      no    0x00006666  [4p+3:4p] tc_p: time constant k of pair p
0x08    COMMAND        WO      yes   -           [0] slip, [1] clear; reads 0
0x0C    STATUS         RW1C    yes   0x00000000  sticky bits below; [8] core_reset, read only
0x10    FRAME_COUNT    RO      yes   0           admitted frames
0x14    DROP_COUNT     RO      yes   0           dropped frames
0x18    OVERRUN_COUNT  RO      yes   0           erased beats
0x1C    STALE_COUNT    RO      yes   0           decoded frames consumed without a waiting slot
0x20    SHORT_COUNT    RO      yes   0           decoded frames padded
0x24    LONG_COUNT     RO      yes   0           decoded frames cut
0x28    EXPIRED_COUNT  RO      yes   0           frames whose slot was claimed before they ended
0x2C    BACKLOG_COUNT  RO      yes   0           frames dropped because their slot was owed
                                                 (release 1.1; unlisted in release 1.0)
0x30    NOISE_EST0     RO      yes   0x00008000  [15:0] E of pair 0
0x34    NOISE_EST1     RO      yes   0x00008000  [15:0] E of pair 1
0x38    NOISE_EST2     RO      yes   0x00008000  [15:0] E of pair 2
0x3C    NOISE_EST3     RO      yes   0x00008000  [15:0] E of pair 3
======  =============  ======  ====  ==========  ==============================================

The sticky bits of ``STATUS`` are listed below. Each is set by its event
and cleared by writing 1 to it.

===  ================  ===========================================
Bit  Name              Set by
===  ================  ===========================================
0    ``overrun``       an erased beat
1    ``overrun_lost``  a beat lost with no erasure
2    ``drop``          a dropped frame
3    ``stale``         a decoded frame without a waiting slot
4    ``short``         a padded decoded frame
5    ``long``          a cut decoded frame
6    ``expired``       an expired frame
7    ``backlog``       a frame dropped for an owed slot (release 1.1)
===  ================  ===========================================

Release 1.1 adds ``BACKLOG_COUNT`` and ``STATUS.backlog`` (Genesee-SDM
specification, section 9.5). In release 1.0 offset 0x2C is unlisted and
``STATUS`` bit 7 reads 0 and ignores writes.

Counters are 16 bits in bits 15:0 and stop at 0xFFFF. ``COMMAND.clear``
sets every counter to 0. ``COMMAND.slip`` discards the next beat
(Genesee-SDM specification, section 8.1). ``STATUS.core_reset`` reads 1
while the core reset is active, and is the only core bit that can be read
then.

Each counter counts at the ``clk`` edge given in the table below, and its
sticky bit is set at the same edge. Edge ``t0`` samples a frame's first
beat into the input register, and edge ``c = t0 + 2`` is the claim of a
slot by a new frame (Genesee-SDM specification, sections 8.3 and 9.4). A
clear or a write of 1 that acts at that edge meets the event, with the
outcome of section 3.3.

=================  ================  ===================================================
Counter            Sticky bit        Edge
=================  ================  ===================================================
``FRAME_COUNT``    \-                ``t0 + 1`` of the admitted frame
``DROP_COUNT``     ``drop``          ``t0 + 1`` of the dropped frame
``OVERRUN_COUNT``  ``overrun``       arrival of the erased beat, the second edge after
                                     its input register edge (Genesee-SDM
                                     specification, section 7.2)
\-                 ``overrun_lost``  arrival of the lost beat
``STALE_COUNT``    ``stale``         second edge after the first beat of the stale
                                     decoded frame is accepted
``SHORT_COUNT``    ``short``         second edge after the last beat of the short
                                     decoded frame is accepted
``LONG_COUNT``     ``long``          second edge after beat 31 of the long decoded frame
                                     is accepted
``EXPIRED_COUNT``  ``expired``       ``c + 1`` of the claim that expires the frame
``BACKLOG_COUNT``  ``backlog``       ``t0 + 1`` of the dropped frame (release 1.1)
=================  ================  ===================================================

3.2 Responses
-------------

A write that only some bytes of ``s_axi_wstrb`` enable changes only those
bytes. The responses are given below.

================================  ============  ============
Access                            ``bresp``     ``rresp``
================================  ============  ============
a listed register                 OKAY (00)     OKAY (00)
write to a read-only register     SLVERR (10)   \-
an unlisted offset                DECERR (11)   DECERR (11), data 0
================================  ============  ============

3.3 Requests that meet
----------------------

The outcome where two requests meet on one register or resource is given
below.

======================================================  ==============================================
Case                                                    Outcome
======================================================  ==============================================
AXI read and write of one register ready in one cycle   the write is served first; the read returns
                                                        the new value
write of ``STATUS`` bit to 1 in the cycle its event     the bit stays 1
sets it
``COMMAND.clear`` in the cycle a counter counts         the counter reads 0 afterwards; that event is
                                                        not counted
read of a counter or ``NOISE_EST`` as it changes        the value at one ``clk`` edge, all bits alike
counter at 0xFFFF and a further event                   stays 0xFFFF
``COMMAND`` with ``slip`` and ``clear`` both 1          both act, in the same ``clk`` cycle
two slip commands before a beat arrives                 two beats are discarded
core access during a core reset                         held; answered after the reset ends
read of ``STATUS`` during a core reset                  answered at once, with ``core_reset`` 1 and the
                                                        sticky bits 0
configuration write during a frame                      takes effect from the next frame
configuration write during an AXI reset                 not accepted (ready low)
core reset during an AXI write to ``COMMAND``           the write is held and acts after the reset
AXI reset during a held core access                     the access is abandoned; no response
transfer on the edge at which a reset is first sampled  discarded (inputs), not repeated (outputs)
``pcs_last`` taken at the edge at which a new frame     the frame expires (Genesee-SDM specification,
claims its slot                                         section 9.4)
decoded beat taken at the claim edge, while the         starts a new decoded frame
expired frame's decoded frame is in progress
first beat of a frame sampled at the edge at which the  the slot is no longer owed at that edge; the
``pcs_last`` that ends its slot's debt is accepted      frame is admitted if its buffer is free
(release 1.1)
buffer busy and slot owed at a frame's first beat       counts in ``DROP_COUNT`` only
(release 1.1)
core reset while ``pcs_ready`` is held low (release     every owed slot, counter and frame is cleared;
1.1)                                                    the next frame is frame 0
AXI reset while ``pcs_ready`` is held low (release      the core goes on; ``BACKLOG_COUNT`` keeps
1.1)                                                    counting and is read whole after the reset
======================================================  ==============================================
