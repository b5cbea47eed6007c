Run t4: bench checks for the ring node and the header fields
=============================================================

Three faults of release 1.0.1 are covered by new checks in
``tb/bagnoli_venc_tb.sv`` (commit de10abb, written on release 1.0.1's RTL
and merged in f70a4ec) and repaired in ``rtl/ring_node.sv`` and
``rtl/packet_builder.sv`` (commit cc3c331). The bench keeps its twelve runs;
the checks sit in ``+test=ring`` and ``+test=reset_ring``.

Checks
------

- Every run of valid bytes at ``ring_out`` holds whole frames, since the
  next node frames by counting 7 bytes from an idle cycle. This holds in
  every run, and replaces an allowance of the earlier monitor for a broken
  frame that the node passed on.
- ``ring``: fragments of 1 to 6 bytes right behind a read of ``ID`` or a
  write of ``PT_OFFSET_HI``, with 0 to 3 idle cycles between and hop counts
  0 to 3 (24 cases). Each answer must arrive whole and exact, and the ring
  must then go quiet; ``PT_OFFSET_HI`` is read back at the end.
- ``reset_ring``: 14 rounds of back-to-back frames for other nodes (seven of
  ``05 01 0A 00 02 0A nn``, seven random), with ``ring_rst_n`` held for 16 to
  23 ring cycles and released on each byte position 0 to 6 of a frame. Every
  frame leaving the node must be a sent frame with its hop count reduced by
  one, no answer may appear without a request, and registers 0x00 to 0x14
  must read back as before.
- ``ring``: while a looped stream is packetised, ring writes go out back to
  back (one every 7 ring cycles) to ``DEST_MAC_LO``, ``STREAM_ID_HI``,
  ``STREAM_ID_LO`` and ``PT_OFFSET_LO``, each alternating between two values
  whose 16-bit halves differ from each other and from the configured one.
  Each field of each of the 126 packets must equal one of the values its
  register held (the timestamp: frame time plus one of the offsets). About
  one packet in 22 has a write land inside its header write.

Results
-------

``signoff run signoff/bagnoli_venc.toml --only lock,design,bench`` on the
tree of de10abb (release 1.0.1's RTL with the new checks):

.. code-block:: text

   FAIL  bench        17 of 20 items passed, 36 s

The failing runs and some of their lines:

.. code-block:: text

   test=ring,seed=13 (21 failures)
   BENCH FAIL request 7a8485f5000100 with a 1-byte fragment 0 cycles behind answered 56453100018000, expected 42564531000180 (at 1075744.4 ns)
   BENCH FAIL ring_out run of 8 bytes, not whole frames: 00 80 01 00 31 45 56 42 (at 1075784.4 ns)
   BENCH FAIL packet 0 bytes 26 to 29 read 0f1ff215, expected 43000004, 0f1f3039 or ca14f215 from STREAM_ID_LO (at 57062.6 ns)

   test=reset_ring,seed=23 (21 failures)
   BENCH FAIL ring reset of 22 cycles released at byte 0: 4 frames on ring_out match no frame sent, first 09 00 02 0a 05 05 01 (at 23458.8 ns)
   BENCH FAIL ring reset of 22 cycles released at byte 1: 4 answers to no request, first 80 02 0a 15 05 01 0a (at 28138.8 ns)

   test=reset_all,seed=29,sweep=both
   BENCH FAIL ring_out run of 5 bytes, not whole frames: 0c c3 f1 29 0f (at 29813.4 ns)

Frames print with byte 0 last. In ``ring`` 7 of the failures are torn
header fields (``DEST_MAC_LO``, ``STREAM_ID_HI``, ``STREAM_ID_LO`` and the
timestamp). ``reset_all`` fails because the old node, right after a ring
reset, passed the last five bytes of a probe request as a fragment.

Each check was also run on RTL with one repair left out: the repaired ring
node with the old packet builder fails only the header check; the old ring
node with the repaired builder fails only the ring checks; the fragment
removal alone fails ``reset_ring`` and passes ``ring``; the framing after
reset alone fails ``ring`` and passes ``reset_ring``.

On the repaired RTL with the new checks (de10abb's tree with cc3c331's two
RTL files, the RTL and bench of f70a4ec), the same command gave ``PASS bench 20 of 20``, and with mutants and coverage:

.. code-block:: text

   coverage   lines 99.17% (1672 of 1686), branches 98.80% (659 of 667)
   mutants    28 of 30 caught (93.3%, 1 set aside), control 19 of 20 (95%)

Mutant 20 (``framed`` in the ring node stuck at 1) is caught by
``reset_ring`` and mutant 96 (the ``fragment`` term stuck at 0) by
``ring``. The survivors are 2, 27 and 107; 107 is the mutant that release
1.0.1's draw numbered 106 (``go`` inverted in ``slice_loop.sv`` line 143),
and ``make mutant-proofs`` proves all three again on the repaired RTL.
The ``ring`` run now covers 1.1 ms of simulated time (100 us before) and
``reset_ring`` 566 us (435 us); the twelve runs took 10.4 s of simulation.
