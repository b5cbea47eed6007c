Bagnoli-VENC specification
==========================

Bagnoli-VENC takes a 1080p60 YCbCr 4:2:2 camera stream from four MIPI D-PHY
lanes, codes it at 8 bits per pixel in two slice encoders, and sends the result
to the Ethernet MAC as IEEE 1722 compressed-video packets. The block is one
flat level, ``bagnoli_venc``, in sky130hd with eight SRAM macros. Its core runs
at 78.125 MHz (12.8 ns) and codes two pixels a cycle, 156 Mpixel/s, against the
124 Mpixel/s that 1080p60 needs.

This document is the specification. Ports, registers and what can be seen at
them are in the interface description (``interface.rst``). The numbers that
verification needs are given here once.

Data flow
---------

A line arrives on the lanes, is aligned, checked and split, waits in the input
store, is coded by the two slices in parallel, and leaves as two packets on the
east edge. Slice 0 codes pixels 0 to 959 of every line and slice 1 codes
pixels 960 to 1919. Each slice turns its 960 pixels (a half-line) into exactly
960 bytes, which the talker sends as one packet.

.. table:: Units

   ==================  ==================  =========================================
   unit                clock               job
   ==================  ==================  =========================================
   ``lane_rx`` x4      ``rxbyte_clk<n>``   PPI input register, write side of a
                                           16-entry elastic buffer
   ``lane_aligner``    ``core_clk``        read side of the four buffers, alignment
                                           on the sync word
   ``csi2_rx``         ``core_clk``        header ECC, payload CRC-16, line framing
   ``input_store``     ``core_clk``        two banks, half-line descriptors
   ``slice_encoder``   ``core_clk``        prediction, history, quantization, rate
   x2                                      control, entropy coding, substreams
   ``avtp_talker``     ``core_clk``        packet build, transmit buffers, MAC
                                           output stage
   ``ring_node``       ``ring_clk``        register ring node, request crossing
   ``register_file``   ``core_clk``        configuration, status and counters
   ==================  ==================  =========================================

``NUM_SLICES`` is the slice count. Two are built. One slice codes
78 Mpixel/s, which limits the product to 1080p30.

Clocks and resets
-----------------

.. table:: Clocks

   ================================  ==========  ============  ============
   clock                             source      ``func``      ``shift``
   ================================  ==========  ============  ============
   ``core_clk``                      chip PLL    12.8 ns       50 ns
   ``rxbyte_clk0`` to ``rxbyte_clk3``  PHY lanes   20 ns         50 ns
   ``ring_clk``                      controller  40 ns         50 ns
   ================================  ==========  ============  ============

The four lane clocks are frequency-locked to each other with unrelated phase.
A byte clock may stop between bursts, as a non-continuous D-PHY clock lane
does, but never while a reset is asserted. All three groups are asynchronous
to each other. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and all
six clocks run at 20 MHz.

There are three resets, all active low and asserted asynchronously. Each is
released in its own domain through a ``reset_sync``. In ``test_mode`` the
synchronizers pass the port reset straight through.

.. table:: Resets

   ==============  ===================  ==============  ======================================
   reset           domains              minimum length  what it clears
   ==============  ===================  ==============  ======================================
   ``rx_rst_n``    four lane domains    320 ns          lane registers, write sides of the
                                                        elastic buffers
   ``core_rst_n``  ``core_clk``         640 ns          everything on ``core_clk``, including
                                                        the register file
   ``ring_rst_n``  ``ring_clk``         640 ns          the ring node
   ==============  ===================  ==============  ======================================

Each minimum is 16 cycles of the slowest clock that the reset must clear: a
crossing FIFO's two sides are both cleared by either reset, so ``core_rst_n``
must also cover 16 ring cycles (640 ns) and ``rx_rst_n`` 16 lane cycles.

A crossing FIFO (``gray_fifo``) is cleared in two steps, so that neither side
ever sees the other's pointer jump while it is still moving data. A side stops
pushing or popping as soon as it sees either reset: its own at once, the other
through a two-flop synchronizer. Its pointers have no asynchronous reset. They
are cleared synchronously once the side has been in reset for longer than the
other side can still be moving data, which is three of the other side's cycles
plus one of its own: 4 cycles on the lane and ring sides, 6 core cycles against
a lane and 12 core cycles against the ring. The side stays stopped until both resets, as
seen in its own domain, are released. The synchronizer copies of the other
side's pointer settle to zero within the minimum reset length.

The read side reads its flop storage only into an output register, from which
the FIFO's valid and data come. The crossing paths are therefore the storage
words into that register, the Gray pointer bits into their first synchronizer
flops, and the resets into their synchronizers. The output register is emptied
while its side is in reset.

What a reset of one domain alone does:

- ``rx_rst_n`` alone: the lanes and the core sides of the four elastic buffers
  stop and clear. The aligner drops the word it was building. A line in
  progress ends at once as a short line with its CRC marked as failed (it is
  padded and sent, see `Line framing`_). The next line after release is
  received normally from its sync word.
- ``core_rst_n`` alone: all core logic and the register file return to their
  reset values (``CONTROL.ENABLE`` is 0 again, so nothing is sent until the
  ring writes it). The lane sides of the elastic buffers clear. The ring node
  returns every request that it receives while the core is in reset as not
  accepted, and every request that it had already taken and not yet answered
  as lost in reset. ``mac_tx_valid`` is 0 from the reset's assertion until a
  whole new packet is ready, so a frame in progress on the MAC stream ends
  without ``mac_tx_last``. The integration notes require that ``core_rst_n``
  also resets the MAC's transmit side.
- ``ring_rst_n`` alone: the ring node clears, and the core sides of its two
  crossing FIFOs clear. Bytes in the node's delay line and bytes that arrive
  before the node's reset is released, at the second ``ring_clk`` edge after
  ``ring_rst_n`` rises, are lost. After the release the node discards input
  bytes until the first cycle with ``ring_in_valid`` low, and recognises frames
  from the next valid byte on. The register file keeps its contents. A request
  that was queued and not yet executed is lost with no response; the
  controller that reset the ring is expected to know this.

No port accepts a transfer while the logic behind it is in reset:
``mac_tx_valid`` is 0, ``ring_out_valid`` is 0, and lane words are dropped.

Lane front end
--------------

Each lane's PPI word (``ppi<n>_data``, 16 bits, low byte first in time) is
registered at the pin on its own byte clock. ``ppi<n>_valid[1:0]`` marks the
valid bytes (``01`` only for a final odd byte), ``ppi<n>_sync`` marks the
first word of a high-speed burst, and ``ppi<n>_active`` is high for the whole
burst. One CSI-2 packet is carried in each burst. Between bursts
``ppi<n>_active`` stays low for at least 295 ns + 10 UI, the D-PHY's least
THS-EXIT + TLPX + THS-PREPARE + THS-ZERO (LP-11, LP-01, LP-00 and HS-zero),
which is 307.5 ns (over 15 lane cycles) at 800 Mbit/s a lane.

``lane_rx`` writes each valid word into its lane's 16-entry elastic buffer with
its byte-valid bits and a start flag. When ``ppi<n>_active`` falls it writes one
more entry, an end marker with no valid bytes. A burst has at most one sync
word; words before it are discarded.

The CSI-2 lane distribution puts packet byte ``4k+n`` on lane ``n``. With
16-bit PPI words, word ``k`` of lane ``n`` holds bytes ``8k+n`` (low) and
``8k+n+4`` (high). The aligner therefore builds aligned word ``k``, 8 bytes,
from word ``k`` of each lane:

==========  =====  =====  =====  =====  =====  =====  =====  =====
byte        0      1      2      3      4      5      6      7
==========  =====  =====  =====  =====  =====  =====  =====  =====
lane, half  0 lo   1 lo   2 lo   3 lo   0 hi   1 hi   2 hi   3 hi
==========  =====  =====  =====  =====  =====  =====  =====  =====

The aligner waits until all four buffer heads are start words, then pops all
four together in every cycle in which all four heads hold data words. When a
head holds an end marker, the lanes with data are popped together and the
bytes of the ended lanes are marked invalid. When all four heads are end
markers they are popped together and the aligner tells ``csi2_rx`` that the
burst has ended. A start word at a head before the burst has ended ends the
burst too. Lane skew up to three words is absorbed this way. A start word that
has waited 15 core cycles (192 ns) without start words at all four heads is
dropped with the other waiting start words. A burst of fewer than 4 bytes
leaves such start words, and the next burst loses its alignment if its start
words arrive before they are dropped. The D-PHY gap between bursts, above, is
longer than that wait.

The latency from the last lane's word at the pins to the aligned word at the
aligner's output register is at most 8 core cycles. Its parts, with the lane
word registered at the pin: one lane cycle (1.56 core cycles) to write the
buffer entry and its Gray pointer, at most 3 core cycles through the pointer's
synchronizer (with up to one cycle of phase), one cycle to load the word into
the buffer's output register, and one for the aligner to pop it and register
the aligned word, at most 6.6 cycles in all. The lane skew run measures 5.56
at worst. The 16 entries and the output register cover three words of skew,
the 3 to 4 lane words that are in flight during synchronization, and the rate
difference (the core reads 78 million words a second against 50 million
written).

Packet check
------------

``csi2_rx`` takes aligned words with their byte-valid bits.

- The first 4 bytes are the packet header: data identifier (virtual channel in
  bits 7:6, data type in 5:0), word count (2 bytes, low first) and ECC.
- The ECC is the CSI-2 6-bit Hamming code over the 24 header bits (bits 7:6
  of the ECC byte are not checked). A single bit error, in the data or in a
  parity bit, is corrected and counted in ``ECC_CORRECTED``. A double error is
  uncorrectable and counted in ``HEADER_ERRORS``. Every header is checked and
  counted, also those of short and ignored packets. A burst of fewer than 4
  bytes is ignored and not counted. Only the lanes that carry a byte of it
  (byte ``4k+n`` on lane ``n``) are active.
- A burst of exactly 4 bytes is a short packet; with an uncorrectable header
  it is ignored. Data type 0x00 (frame start)
  with the configured virtual channel resets the line number to 0 and marks
  the next line as the first of its frame. Other short packets are ignored.
- A longer burst is a long packet. It is a line when its corrected header
  carries the configured virtual channel and data type (``CONFIG.VC``,
  ``CONFIG.DT``, reset value 0x1E, YUV422 8-bit). A long packet whose header is
  uncorrectable is also taken as a line, marked with a header error, because
  dropping it would shift every later line of the frame. Other long packets are
  ignored.
- The payload is ``WC`` bytes (for a header error, the burst's length less 6).
  The CRC is the CSI-2 CRC-16 (polynomial x^16 + x^12 + x^5 + 1, initial value
  0xFFFF, bits in transmission order, LSB of each byte first) over the payload,
  compared with the two bytes that follow it (low byte first). A mismatch, or a
  burst that ends before them, is a CRC error, counted in ``CRC_ERRORS``.
  Bytes after the CRC are ignored.

The checker computes the CRC over up to 8 bytes a cycle.

Line framing
------------

A line's payload is a sequence of 32-bit pixel-pair words. Word ``j`` holds
bytes ``4j`` to ``4j+3`` of the payload, first byte in bits 7:0:

=========  ======  ======  ======  ======
bits       7:0     15:8    23:16   31:24
=========  ======  ======  ======  ======
sample     Cb      Y0      Cr      Y1
=========  ======  ======  ======  ======

Pixel ``2j`` is (Y0, Cb) and pixel ``2j+1`` is (Y1, Cr). A full line is 960
words. Words 0 to 479 belong to slice 0 and 480 to 959 to slice 1. Words past
959 are discarded. A line that ends before word 960 is short: each slice's half
is padded to 960 pixels with (Y, C) = (16, 128). A partial last word, from a
word count that is not a multiple of 4, is dropped, and the half-line is padded
as for a short line.

Each line carries a line number (0 for the first line after frame start or
after ``core_rst_n``, counting every line, 11 bits, wrapping), a first-line
flag (clear before the first frame start), and its header and CRC status,
which travel with both halves to the packets.

Input store
-----------

Four lanes deliver 64 bits every 20 ns, 3.2 Gbit/s during a line packet. One
32-bit write port at 78.125 MHz takes 2.5 Gbit/s, so a single slice FIFO
written with its whole half-line would fall 480 - 375 = 105 words behind by
the end of it. The two 512x32 input macros are therefore two banks of one
store. An aligned word holds two payload words (the 4-byte header shifts the
payload by one word: aligned word 0 has payload word 0 in its upper half, and
aligned word ``k`` has payload words ``2k-1`` and ``2k``), and these are
written to the two banks in the same cycle.

Each slice owns a circular region of 512 words: addresses 0 to 255 of both
banks for slice 0 and 256 to 511 for slice 1. Word ``i`` of a slice's region
is in bank ``i mod 2`` at address ``256 s + (i div 2)``. Every half-line starts
at an even position, so two payload words of one aligned word always go to
different banks.

Each bank's read port serves slice 0 in even cycles and slice 1 in odd
cycles. A slice therefore reads one word a cycle against the half word it
needs.

For each slice the store keeps a two-entry descriptor FIFO in flops. An
entry holds the half-line's line number, first-line flag, word count (0 to
480), header and CRC status, and a completion flag.

A half-line is admitted when its first word arrives (or at the end of the
line, for a half with no words): it needs a free descriptor entry and 480
free words in its slice's region. Otherwise the whole half-line is dropped,
none of its words is written, and ``LINES_DROPPED`` counts it. A half-line is
never cut short by the store, so one bad or missing line never shifts the lines
after it. ``CONTROL.ENABLE`` = 0 makes the store ignore all lines (not counted).

The store completes the descriptor at the end of the line. A slice may start
coding a half-line as soon as its first words are in the store, but closes it
only after the descriptor is complete. The descriptor entry is freed once the
slice has read the half-line's end from the store, before its coding ends, and
each region word is freed as the slice reads it.

The talker sends packets in the order in which half-lines were admitted
(slice 0 before slice 1 of one line); the store passes that order to the talker
in a four-entry FIFO of slice numbers. An admission needs a free entry there
too.

Slice coding
------------

Each slice codes one pixel a cycle in groups of three pixels. A pixel has two
samples, Y and C, where C is Cb at even pixel positions and Cr at odd ones.
All samples are 8-bit. Positions ``x`` run from 0 to 959 within the half-line,
and group ``g`` (0 to 319) holds pixels ``3g``, ``3g+1`` and ``3g+2``.

State
~~~~~

At the start of every half-line:

- the quantizer ``QP`` is ``CONFIG.QP_INIT`` (0 to 14, reset value 4);
- the buffer model ``D`` is 0;
- the four size predictions are 0;
- the history has no valid entry;
- the substream bit counts ``U_s`` are 0;
- the predictor choice for groups 0 and 1 is MMAP.

The previous line ``prev[k][x]`` (k is Y or C) is the reconstructed half-line
that this slice coded last. For the first line of a frame, and for the first
half-line after reset, every ``prev`` sample is 128.

Prediction
~~~~~~~~~~

All three pixels of a group are predicted in parallel from the previous group
and the previous line, never from a pixel of the same group.

For a sample of pixel ``x`` in group ``g``:

- the left position ``p`` is ``3g-1`` for Y. For C it is whichever of
  ``3g-1`` and ``3g-2`` has the parity of ``x``, so that Cb is predicted from
  Cb and Cr from Cr;
- ``a`` is the reconstructed sample at ``p``, ``b = prev[x]``,
  ``c = prev[p]``. In group 0 there is no left position and ``a = c = b``;
- the modified-median predictor is
  ``MMAP = clamp(a + b - c, min(a, b), max(a, b))``;
- the block predictor with vector ``v`` (-2, 0 or +2) is ``prev[x + v]``,
  using ``prev[x]`` when ``x + v`` lies outside 0 to 959.

The choice between MMAP and block prediction, and the vector, for group
``g + 2`` are made from the reconstruction of group ``g``, which keeps this
decision off the loop. Over the six samples of group ``g``:

- ``SAD_M`` is the sum of ``|recon - MMAP|``, with the MMAP values that group
  ``g`` computed;
- ``SAD_v`` is the sum of ``|recon - prev[x + v]|`` for each vector, with the
  same edge rule.

If the smallest ``SAD_v`` is below ``SAD_M``, group ``g + 2`` uses block
prediction with that vector (the first of -2, 0, +2 on a tie). Otherwise it
uses MMAP. The choice applies to all six samples of the group.

Quantization and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quantization levels are ``n_Y = QP div 2`` and ``n_C = (QP + 1) div 2``.
For a residual ``e = orig - pred`` and level ``n``, with ``R = 2^n div 2``:

- ``q = (e + R) >> n`` if ``e >= 0``, otherwise ``q = -((R - e) >> n)``;
- ``recon = clamp(pred + q * 2^n, 0, 255)``.

Indexed-color history
~~~~~~~~~~~~~~~~~~~~~

The history has 32 entries of one (Y, C) pair each, with a valid bit. Entry 0
is the newest. The match threshold is ``T = 2^(QP div 2) div 2``. Pixel ``i``
of a group matches entry ``j`` when the entry is valid and both
``|Y - Y_j| <= T`` and ``|C - C_j| <= T``. Its index is the lowest matching
``j``. Chroma kind is not compared.

After every group, whatever its mode, its three reconstructed pixels are
pushed: entries move up by three (entries 29 to 31 are lost), pixel 2 becomes
entry 0, pixel 1 entry 1 and pixel 0 entry 2, all valid.

Units and sizes
~~~~~~~~~~~~~~~

A group is coded as four units:

========  ======================================  ===========================
unit      P-mode content                          size prediction
========  ======================================  ===========================
U0        mode code, then YA: the Y residual of   ``ps_YA``
          pixel 0
U1        YB: the Y residuals of pixels 1 and 2   ``ps_YB``
U2        Cb unit: the Cb residuals of the group  ``ps_Cb``
U3        Cr unit: the Cr residuals of the group  ``ps_Cr``
========  ======================================  ===========================

An even group has Cb at pixels 0 and 2 and Cr at pixel 1. An odd group has Cr
at pixels 0 and 2 and Cb at pixel 1. Residuals are listed in pixel order.

The size of a quantized residual ``q`` is 0 for ``q = 0``, otherwise the
smallest ``s`` with ``-2^(s-1) <= q <= 2^(s-1) - 1`` (at most 9). For a unit
with prediction ``ps`` and largest residual size ``rs``, the coded size is
``cs = max(rs, ps)``. The unit is a prefix of ``cs - ps`` ones and a zero, then
each residual in ``cs`` bits, two's complement, most significant bit first.
After a P-mode group each prediction becomes that unit's ``rs``. ICH and skip
groups leave the predictions unchanged.

Modes
~~~~~

========  ==============  ============================================  =======
mode      code in U0      rest                                          bits
========  ==============  ============================================  =======
P         ``0``           U0 holds YA after the code; U1 to U3 as         varies
                          above
ICH       ``10``          5-bit index of pixel 0 in U0 after the code,  18
                          pixel 1 in U1, pixel 2 in U2, a single ``0``
                          bit in U3
skip      ``11``          a single ``0`` bit in each of U1, U2 and U3   5
========  ==============  ============================================  =======

The reconstruction of a P group is as above. An ICH group takes the matched
history entries as its reconstruction. A skip group takes the prediction, as
if every residual were zero.

Mode choice for group ``g``, with ``r = 319 - g`` groups left after it:

1. The candidate is ICH if all three pixels match and its 18 bits are at most
   the P-mode bits. Otherwise it is P.
2. Unit ``k`` of group ``g`` goes to substream ``s = (k + g + (g div 4)) mod 4``.
   The extra step every four groups matters: with ``(k + g) mod 4`` alone,
   substreams 0 and 2 always receive the chroma units that carry two
   residuals, fill first and force skip groups. If any substream would then
   hold more than ``1920 - 2 r`` bits, the group is coded as skip instead.
   Skip adds at most 2 bits to each substream, so the guard always leaves room
   for the rest of the half-line, and no substream exceeds 1920 bits.

Rate control
~~~~~~~~~~~~

The buffer model ``D`` is the number of bits coded so far less 24 for each
group (8 bits per pixel). After each group, with its chosen mode's bits ``B``:
``D = D + B - 24``, then the quantizer for the next group is
``QP = clamp(QP + d, 0, 14)``, where ``d`` is +2 if ``D >= 256``, +1 if
``D >= 96``, -1 if ``D < -96``, and 0 otherwise.

Substreams and rate buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each substream is a bit sequence, packed most significant bit first into
32-bit words. The chunk of a half-line is 240 words, 60 for each substream:
words ``60 s`` to ``60 s + 59`` hold substream ``s``. After the last group
each substream's last partial word is padded with zeros, and the words of a
region that the substream did not reach are zero. Chunk word ``w`` gives the
packet bytes ``w[31:24]``, ``w[23:16]``, ``w[15:8]`` and ``w[7:0]``, in that
order.

Each substream has a balance FIFO in flops that collects its units and
releases whole words. The substream multiplexer writes one word a cycle into
the slice's rate buffer at the word's chunk address. The rate buffer holds one
chunk. A slice writes address ``a`` of a new chunk only after the talker has
read address ``a`` of the previous one.

The loop
~~~~~~~~

The loop core takes one group every three cycles in three one-cycle stages.
A group's reconstructed pixels and the quantizer for the next group are due
three cycles after the group enters.

=====  ===========================================================================
stage  work
=====  ===========================================================================
L1     MMAP and block predictions, residuals, history compares of pixel 0 and
       half of pixel 2, substream headroom and QP bounds brought up to date
L2     quantization, inverse quantization, reconstruction, unit sizes, history
       compares of pixel 1 and the rest of pixel 2, the next QP of an ICH or
       skip group
L3     mode choice and guard, next QP of a P group, selection of the
       reconstruction by mode, history push, size predictions
=====  ===========================================================================

L3 does only small selects by mode among values that L1 and L2 prepared, so
that no adder follows the mode choice. The predictor choice for a group is
computed from the group two places back in two cycles beside the loop: the
first compresses the six differences of each candidate into sum and carry
words, the second adds and compares them. The entropy coder, balance FIFOs and
multiplexer follow the loop and can stall it only when a balance FIFO is full.

The reconstructed line buffer is read three words ahead of the word being
written, plus one word for each previous-line position to the right of the
group that the block predictor uses, so a read and a write never meet on one
address and no group waits for its previous-line pixels. Previous-line pixels
from two left of the group onward, back to the positions that the predictor
choice for a later group still needs, are held in a short shift register,
because their words are overwritten before the loop has finished with them.

Talker and packet
-----------------

The talker copies each finished chunk from its slice's rate buffer into that
slice's transmit-buffer macro (``u_tx_buffer0`` for slice 0,
``u_tx_buffer1`` for slice 1). Each macro holds two packets, so one can be
sent while the next is filled. The talker writes the 11 header words and the
240 chunk words, and sends the packet only once it is complete, because the
MAC cannot pause inside a frame. Packets leave in the order in which the store
admitted their half-lines.

A packet is 1004 bytes, 251 words on the MAC stream. Byte ``4i`` of the packet
is ``mac_tx_data[7:0]`` of word ``i``; every word has ``mac_tx_keep`` = 0xF
and the last has ``mac_tx_last``. Multi-byte fields are big-endian.

=======  =====  ==========================================================
bytes    size   field
=======  =====  ==========================================================
0-5      6      destination MAC address (``DEST_MAC``)
6-11     6      source MAC address (``SRC_MAC``)
12-13    2      0x8100 (VLAN tag)
14-15    2      tag control (``VLAN_TCI``)
16-17    2      0x22F0 (AVTP)
18       1      subtype 0x03 (compressed video format)
19       1      0x81: stream ID valid, version 0, timestamp valid
20       1      sequence number
21       1      0x00
22-29    8      stream ID (``STREAM_ID``)
30-33    4      AVTP timestamp: low 32 bits of the presentation time
34       1      format 0x02 (RFC payload)
35       1      format subtype (``CONFIG.SUBTYPE``)
36-37    2      0x0000
38-39    2      stream data length, 962 (0x03C2)
40-41    2      0x0000
42-43    2      line field (below)
44-1003  960    the chunk
=======  =====  ==========================================================

The line field: bit 15 is the slice, bit 14 a header error, bit 13 a CRC
error, bit 12 the first line of a frame, bit 11 is 0, and bits 10:0 the line
number.

The sequence number starts at 0 after ``core_rst_n`` and increases by one for
each packet sent, wrapping at 256. The presentation time is the frame time plus
the 64-bit ``PT_OFFSET``. The frame time is ``mac_ptp_time`` sampled when the
first payload word of a frame's first line reaches the store, also when the
store drops that line for lack of room, and 0 after reset until then. A first
line that is ignored because ``CONTROL.ENABLE`` is 0, or that has no payload
word, sets none, so the frame's packets carry the previous frame time. Every
packet of a frame carries the same timestamp. Only the low 32 bits of the sum
are sent, so only the low 32 bits of the time and the offset take part. The
register fields of the header and ``PT_OFFSET_LO`` are all taken in the cycle
in which the packet's last chunk word is written, so every field of a packet
comes from one state of the registers.

Packets of a line whose header or CRC failed are still sent, marked in the
line field, because coding must start before the line's CRC is known.

The MAC stream output stage is an eight-entry FIFO at the east edge whose head
register drives ``mac_tx_data``, ``mac_tx_keep``, ``mac_tx_last`` and
``mac_tx_valid``. ``mac_tx_ready`` drives only the enables of that stage.
Transmit-buffer reads are issued against a registered count of free entries,
which covers the words in flight from the macro. Eight entries keep the stream
full. The loop from a read issue back to the next issue is seven cycles (three
to the data register, one to store the word, one to reach the head, one for
the registered pop and one to return the credit), so seven entries are the
least that sustain a word every cycle and the eighth is a spare.
``mac_tx_valid`` stays high from a packet's first word to its last while
``mac_tx_ready`` is high.

Register ring
-------------

Ring frames are 7 bytes, one a ring cycle with ``ring_in_valid`` high; frames
may follow each other directly, and a cycle with valid low between the bytes
of a frame discards that frame: the node removes it from its delay line when
the idle cycle reaches the first stage, so nothing of it is acted on or leaves
the node.

======  ============================================================
byte    content
======  ============================================================
0       bit 7: response flag; bits 6:0: hop count
1       bits 1:0: command (1 read, 2 write); bits 3:2: ignored in a
        request, returned unchanged with status 1 or 3 and as 0 with
        status 0 or 2; bits 7:4: status
2       register address
3-6     data, least significant byte first
======  ============================================================

Every node passes bytes from ``ring_in`` to ``ring_out`` with a fixed latency
of 8 ring cycles. A response (flag set) passes unchanged. A request with a
nonzero hop count passes with the count reduced by one. A request whose hop
count is zero is for this node:

- a command other than read or write does nothing: the frame passes in place
  as a response (byte 0 = 0x80) with status 3, every other byte unchanged,
  whatever the number of outstanding requests or the state of the core, so its
  answer can overtake the answers to earlier requests;
- otherwise, if the node can queue it (fewer than 4 requests outstanding, and
  the core not in reset as seen in the ring domain), the node takes it: the
  frame's 7 bytes leave as idle cycles, and the request crosses to the register
  file;
- otherwise the frame passes in place as a response with status 1 (not
  accepted), all other bytes unchanged.

A taken request is answered by a response frame that the node sends when 7
idle output cycles are free in its delay line: flag set, hop count 0, the
command and address of the request, status 0, and the read data (for a read)
or the written data (for a write). Responses leave in request order.

The node keeps the command and address of every outstanding request in the
ring domain. When it sees the core enter reset, it answers each of them with
status 2 (lost in reset; a write may have taken effect), and the register
file's answers to them, if any, are discarded with the crossing FIFOs'
contents.

The crossings between ``ring_clk`` and ``core_clk`` are two 4-entry
``gray_fifo`` instances: requests (command, address, data) and responses
(data).

Crossings
---------

There are six crossing FIFOs: four lane buffers and two ring FIFOs, each with
two Gray pointer buses into two-flop synchronizers. Every crossing path is
bounded by ``set_max_delay -ignore_clock_latency`` of 6.4 ns with
``set_false_path -hold``, and no clock groups are declared. Each bit of a Gray
bus must reach its first synchronizer flop within 6.4 ns, and the arrivals
within one bus must lie within 1.5 ns of each other, so that the receiving
side never sees more than one bit change between two of its edges.

Memories
--------

=================================  ========================================  ========
instance                           macro                                     role
=================================  ========================================  ========
``u_input_store/u_bank0``, ``1``   ``sky130_sram_2kbyte_1rw1r_32x512_8``     input store banks
``u_slice<s>/u_line_buffer``       ``sky130_sram_2kbyte_1rw1r_32x512_8``     previous line, 480 words
``u_slice<s>/u_rate_buffer``       ``sky130_sram_1kbyte_1rw1r_32x256_8``     one chunk, 240 words
``u_talker/u_tx_buffer0``, ``1``   ``sky130_sram_2kbyte_1rw1r_32x512_8``     two packets each
=================================  ========================================  ========

Each macro sits behind a wrapper (``sram_512x32``, ``sram_256x32``) and writes
through port 0 and reads through port 1. The macros have only a typical view,
in which read data comes 0.4 ns after the falling edge of ``clk1``, and hold it
only until the next rising edge of ``clk1`` starts a new precharge. The wrapper
therefore clocks ``clk1`` from ``core_clk`` through a clock inverter. The read
address register beside the macro gives the address half a cycle. ``dout1`` is
captured at the next rising edge of ``clk1`` by a register on the same inverted
clock, half a cycle after the data appears, and moved into a ``core_clk``
register half a cycle later. From the read request to the data is three
cycles: request registered, macro read, data register. The write port
``clk0`` is on the true clock.

Physical design
---------------

Outline
~~~~~~~

The outline was fixed at RTL freeze and does not follow the netlist. The
frozen netlist held 721,144 um2 of cells, the scan flops that replace its
12,319 plain flops add 77,145 um2, and the eight macros take 2,088,656 um2.
At a starting utilization of 45% that is 6.41 mm2 of core, which as a 3:2
rectangle on the site grid is 3,102.24 by 2,067.20 um. The die adds four rows
(10.88 um, rounded up to 11.04 um of sites in x) on every side for the pins,
so it is 3,124.32 by 2,088.96 um, or 6,526,580 um2. ``flow/floorplan.tcl``
holds these figures, and ``make utilization`` reports the starting and final
utilization that they give for the current netlist.

Standard cells fill about a fifth of the core outside the macros, and signals
have only met1 to met4, with met1 mostly taken by rails and pin access. We
therefore spread the logic over the free core rather than pack it around the
middle, and global routing plans met1 and met2 with the reductions that the
detailed router can honour.

Core clock tree
~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge and clocks about 12,300
registers, eight macros and the five RTL clock gates (one per slice, one per
slice history and one in the talker). The tree is built in four parts, from
the leaves up:

1. **Gate clones.** After placement each RTL gate (``sdlclkp_4``) is cloned
   into one copy per cluster of its gated registers. The clusters are formed by
   cutting the registers' bounding box in half along its longer side until at
   most 24 sinks remain. Every copy shares the RTL gate's ``CLK``, ``GATE``
   and ``SCE`` nets and is placed at the centre of its cluster. The RTL gate
   itself serves the first cluster, so its name stays in the netlist.
2. **Free leaves.** The ungated registers are clustered the same way, and each
   cluster gets a clock buffer whose delay matches a gate copy's at the same
   load, so that gated and free registers sit at the same depth.
3. **SRAM read clocks.** Each wrapper's read-clock inverter becomes a
   ``clkinv_16`` placed beside its macro's ``clk1`` pin. It drives ``clk1`` and
   the 32 read-side registers and joins the cluster of its own clock, gated or
   free, as one sink. The macros' ``clk0`` pins join the cluster nearest them
   in the same way.
4. **Tree over the leaves.** A ``clkbuf_16`` beside the pin drives a trunk up
   the centre channel to the middle of the core logic. The tree builder then
   grows one balanced H-tree from the trunk over the inputs of all leaf cells
   (gate copies, free-leaf buffers and read inverters), and is given no other
   net, so it neither rebuilds the leaves nor adds a tree below a gate copy.

Each Gray pointer bus is kept on one leaf at each end, as before, so that its
bits see the same clock arrival. The depth budget at the slow corner is about
0.3 ns a stage: the trunk buffer, the root, three or four H-tree and cluster
stages, and the leaf cell (a gate copy or a free-leaf buffer), about 2.5 to
3.3 ns in all, against the 3.5 ns limit. The SRAM read registers add one
inverter behind their leaf.

The lane and ring clocks each get a ``clkbuf_16`` beside their pin and a tree
of the builder's own, since they have no gates.
