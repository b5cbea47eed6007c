t1: bench tests for the surviving mutants
=========================================

Sign-off's mutant run at commit bc1a55d left five mutants alive: 2, 9, 13 and
27 of the whole draw and 106 of the control draw. The bench of commit b459799
adds one case and one check. The figures below come from
``signoff run signoff/bagnoli_venc.toml --only lock,design,bench,mutants,coverage -j 3``
on the working tree of that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - before (bc1a55d)
     - after (b459799)
   * - mutants caught, all
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%, one set aside)
   * - mutants caught, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lines / branches covered
     - 99.16% / 98.79%
     - 99.16% / 98.79%
   * - bench simulation, 12 runs
     - 12.2 s
     - 11.1 s

Caught now
----------

The content case now opens with a two-line frame sent at one lane word in
eight (stream entry ``0x04`` sets the pace of the next burst), so the slices
wait on input and each group enters the loop as soon as it is complete. The
model's generator writes it (``make cases``).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
     - what the bench reports
   * - 9
     - ``u_slice1.u_loop.u_pixel_fetch.move`` inverted in the logic of
       ``line_buffer_loaded``
     - ``test=content,seed=5,line_gap=128``
     - ``packet 3 word 11 reads 09002d7f, expected 127e9003``
   * - 13
     - ``turn + 2'(i)`` with bit 0 of the constant inverted in
       ``u_slice0.u_mux.selected_valid``
     - ``test=content,seed=5,line_gap=128``
     - ``0 packets received, expected 12``

Mutant 9 needs the first line short (3,828 bytes), so that slice 1 gets 477
words and its last two groups enter the loop in consecutive cycles. Mutant 13
deadlocks the chunk's end only when the substream that wrote the last word
before the final group also crosses a word boundary in it. Picture seed 147
was found by running the flush order of the model's substream bit counts over
359 seeds, of which it was the only one.

Still alive
-----------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 2
     - ``u_talker.u_builder.region_offset`` never reset
     - Every copy starts with ``start``, which clears the offset. Before the
       first ``start`` the read address rests at its reset value and the
       offset reaches only the transmit buffer's data pins with write enable
       low.
   * - 27
     - slice 0's clock gate enable stuck at 1
     - Every register behind the gate holds through its own enable while the
       slice is idle, so only power changes.
   * - 106
     - ``go`` inverted as the load condition of ``stage_flat``
     - ``stage_flat`` is read only in the cycle after a group's last loop
       stage. The mutant then holds the flag of group g or g+1, which match
       except for the last group of a half-line, whose choice is discarded.

Each was applied by hand to a scratch copy of the RTL, and all 12 runs passed
on each. A white-box assertion in the bench is not possible here: sign-off's
design check fails a bench that reaches inside the design
(``fail bench/inside: ... dut.u_slice0``, tried on a scratch copy of the
repository). The arguments above are reasoning from the RTL, not proofs.

Lane skew span
--------------

Every run now checks at the pins that each burst reaches the four lanes
exactly as far apart as the run claims: three words in the skew and content
runs, none elsewhere (the errors run is left out, since its runt bursts reach
only some lanes). The check failed on the bench as it stood, with
``burst 0 reaches the lanes 2 words apart, the run claims 3``: the content run
drew skews ``3 1 2 3`` because a later draw could overwrite the early lane.
The draw now keeps the early lane at zero, and every skew and content run
measures a span of three words over all its bursts.

Not caught
----------

A crossing FIFO whose pointer clear is shortened (lane 6 to 2 core cycles,
ring 12 to 2, or every FIFO to 2 on both sides) passes all 12 runs and 30
further reset runs. The other side receives the reset through its own two
flop synchronizer, and the cleared pointer arrives through an equal one only
after the sender's clear count, so in zero-delay simulation it always arrives
after that side has stopped. The clear count's margin is for a synchronizer
that resolves a cycle late in silicon, which the RTL bench cannot produce.
