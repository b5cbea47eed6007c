Bagnoli-VENC interface
======================

This page gives what can be seen at the ports and registers of
``bagnoli_venc``, enough to verify the block from. The coding rules and the
packet layout are in the specification (``plan.rst``).

Ports
-----

=========================  ====  ===============  ======  ============================================
port                       dir   clock            edge    function
=========================  ====  ===============  ======  ============================================
``rxbyte_clk<n>``          in                     west    byte clock of lane ``n`` (0 to 3), 50 MHz
``ppi<n>_data[15:0]``      in    ``rxbyte_clk<n>``  west    RxDataHS, first byte in bits 7:0
``ppi<n>_valid[1:0]``      in    ``rxbyte_clk<n>``  west    RxValidHS, one bit a byte
``ppi<n>_active``          in    ``rxbyte_clk<n>``  west    RxActiveHS, high for the whole burst
``ppi<n>_sync``            in    ``rxbyte_clk<n>``  west    RxSyncHS, with the first word of a burst
``rx_rst_n``               in    async            west    resets the four lane domains
``mac_tx_data[31:0]``      out   ``core_clk``     east    packet bytes, byte ``4i`` in bits 7:0
``mac_tx_keep[3:0]``       out   ``core_clk``     east    byte enables, always 0xF here
``mac_tx_last``            out   ``core_clk``     east    last word of a packet
``mac_tx_valid``           out   ``core_clk``     east    word valid
``mac_tx_ready``           in    ``core_clk``     east    MAC takes the word; decoded combinationally
                                                          in the MAC
``mac_ptp_time[63:0]``     in    ``core_clk``     east    gPTP time in nanoseconds
``ring_clk``               in                     north   ring clock, 25 MHz
``ring_rst_n``             in    async            north   resets the ring node
``ring_in_valid``          in    ``ring_clk``     north   byte valid from the previous node
``ring_in_data[7:0]``      in    ``ring_clk``     north   frame byte from the previous node
``ring_out_valid``         out   ``ring_clk``     north   byte valid to the next node
``ring_out_data[7:0]``     out   ``ring_clk``     north   frame byte to the next node
``core_clk``               in                     south   core clock, 78.125 MHz
``core_rst_n``             in    async            south   resets the core domain and register file
``scan_en``                in                     south   scan shift enable
``test_mode``              in                     south   test mode: reset synchronizers bypassed
``scan_in[15:0]``          in                     south   scan chain inputs
``scan_out[15:0]``         out                    south   scan chain outputs
=========================  ====  ===============  ======  ============================================

All outputs are driven from flops, except ``mac_tx_keep``, which is tied to
0xF because every packet is a whole number of words. In the RTL the scan
outputs are 0; the
chains are stitched after placement, chain 0 to 3 on the lane clocks, chain 4
on ``ring_clk`` and chains 5 to 15 on ``core_clk``.

MAC stream
~~~~~~~~~~

A word moves in every ``core_clk`` cycle in which ``mac_tx_valid`` and
``mac_tx_ready`` are both high. While ``mac_tx_valid`` is high and
``mac_tx_ready`` low, data, keep, last and valid hold. Once a packet's first
word is valid, every following word of that packet is valid in the cycle
after the previous word moved; valid never falls inside a packet. Between
packets valid may stay high (the next packet's first word) or fall.

``mac_tx_ready`` may change in any cycle, also while valid is low. Its only
effect is on the enables of the output stage.

Register ring
~~~~~~~~~~~~~

The ring bytes are sampled and driven on the rising edge of ``ring_clk``.
The frame format and the forwarding rules are in the specification. The
latency from ``ring_in`` to ``ring_out`` of a passing byte is 8 cycles.

Registers
---------

Registers are 32 bits at word addresses 0x00 to 0x14. Reads of other
addresses return 0 and writes to them are ignored, with status 0.

=======  ================  ====  ===========  ================================================
addr     name              type  reset        fields
=======  ================  ====  ===========  ================================================
0x00     ``ID``            RO    0x42564531   block identifier
0x01     ``CONTROL``       RW    0x00000000   bit 0 ``ENABLE``: the store admits lines
0x02     ``CONFIG``        RW    0x1E000004   bits 3:0 ``QP_INIT`` (values over 14 act as 14),
                                              bits 15:8 ``SUBTYPE``, bits 17:16 ``VC``,
                                              bits 29:24 ``DT``
0x03     ``DEST_MAC_HI``   RW    0            bits 15:0: packet bytes 0 and 1
0x04     ``DEST_MAC_LO``   RW    0            bits 31:0: packet bytes 2 to 5
0x05     ``SRC_MAC_HI``    RW    0            bits 15:0: packet bytes 6 and 7
0x06     ``SRC_MAC_LO``    RW    0            bits 31:0: packet bytes 8 to 11
0x07     ``VLAN_TCI``      RW    0x00006000   bits 15:0: packet bytes 14 and 15
0x08     ``STREAM_ID_HI``  RW    0            bits 31:0: packet bytes 22 to 25
0x09     ``STREAM_ID_LO``  RW    0            bits 31:0: packet bytes 26 to 29
0x0A     ``PT_OFFSET_HI``  RW    0            bits 63:32 of the presentation-time offset
0x0B     ``PT_OFFSET_LO``  RW    0            bits 31:0 of the presentation-time offset
0x10     ``ECC_CORRECTED`` CNT   0            headers with a corrected single-bit error
0x11     ``HEADER_ERRORS`` CNT   0            headers with an uncorrectable error
0x12     ``CRC_ERRORS``    CNT   0            lines with a CRC error or cut short
0x13     ``LINES_DROPPED`` CNT   0            half-lines dropped by the store
0x14     ``PACKETS_SENT``  CNT   0            packets whose last word has moved
=======  ================  ====  ===========  ================================================

A field "bits 15:0" of a HI register is the most significant part: for
``DEST_MAC_HI`` = 0x0011 and ``DEST_MAC_LO`` = 0x22334455 the destination is
00:11:22:33:44:55. Unused bits read 0.

Counters (CNT) are 16 bits and wrap. A ring write sets a counter to the
written value; an event in the same cycle is added to the written value, so no
event is lost.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================  =====================================================
case                                       outcome
=========================================  =====================================================
ring write and counter event, same cycle   counter = written value + 1
ring write to a configuration register     takes effect at the next use: ``QP_INIT`` at the next
while a line is coded                      half-line start, ``VC`` and ``DT`` at the next CSI-2
                                           header, the packet fields and ``PT_OFFSET_LO`` in the
                                           cycle in which the last chunk word of the next packet
                                           is written, ``ENABLE`` at the next line start
ring read and counter event, same cycle    the read returns the value before the event
line-buffer read and write                 never on one address in one cycle; the read runs at
                                           least three words ahead of the write
store bank read port                       slice 0 in even cycles, slice 1 in odd cycles; the
                                           order of writes and reads is free, since a slice
                                           reads only words already written
MAC ready against the output stage         ready low holds the head word; a word moves only with
                                           valid and ready both high
rate buffer, talker read and slice write   a slice writes a chunk address only after the talker
                                           has read it from the previous chunk
request FIFO full, or core in reset        a read or write returns at once with status 1
core reset with requests outstanding       each returns with status 2
=========================================  =====================================================
