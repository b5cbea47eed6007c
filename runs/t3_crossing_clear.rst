t3: pointer clear of the crossing FIFOs
=======================================

Each ``gray_fifo`` clears its pointer a fixed number of its own cycles after
its side enters reset (``WR_CLEAR_CYCLES``, ``RD_CLEAR_CYCLES``). The count is
meant to cover the time that the other side, which hears of the reset
through a two-flop synchronizer, may still move data. The bench cannot
test this margin (``runs/t1_bench_mutants.rst``, Not caught), because in
zero-delay simulation a synchronizer never resolves a cycle late. This run
checks the clear formally on the RTL of ``gray_fifo`` with a synchronizer
model that may resolve late, for the parameters of each of the three
instances.

The request and response FIFOs are proven. On the lane buffer, two of the
three assertions are proven and the third is not (see Results). A read side clear of 2 core cycles, the
smallest count that the RTL accepts, also proves on the request FIFO, with
the late synchronizer. A shortened clear does not break the crossing in this
model, and the section Twins gives the reason, which holds for every count.
What the clear needs is to finish early enough inside a reset of minimum
length, and a lane buffer whose read side clears after 30 core cycles
fails.

Model
-----

The harness ``tests/formal/crossing_clear.sv`` holds one ``gray_fifo`` from
``rtl/gray_fifo.sv`` and ``rtl/reset_sync.sv`` as written, with ``WIDTH`` 1
and ``test_mode`` 0. One bit of data is enough, since the FIFO never looks at
its data and the check follows one word chosen by the solver.

.. list-table::
   :header-rows: 1

   * - task
     - instance
     - ``DEPTH_LOG2``
     - clear counts, write / read
     - write clock / read clock
   * - ``lane``
     - ``u_lane_buffer``
     - 4
     - 4 / 6
     - lane / core
   * - ``request``
     - ``u_request_fifo``
     - 2
     - 4 / 12
     - ring / core
   * - ``response``
     - ``u_response_fifo``
     - 2
     - 12 / 4
     - core / ring

Clocks
~~~~~~

A step of the formal clock is one instant. In each step the solver decides
whether the write clock, the read clock, both or neither has an edge.
``tests/formal/crossing_clear.tcl`` turns every flop on ``wr_clk`` or
``rd_clk`` into a flop on the formal clock that loads only in a step with an
edge of its own clock. Asynchronous resets stay asynchronous and act in the
step in which the port changes. An edge samples the values of the step
before it, so a signal that changes in the same step as an edge is seen
either before or after it, as the solver chooses.

The clocks are tied to each other by edge counts. Every lane period holds
one or two core edges and every ring period two to four, where a core edge
at the same instant as the lane or ring edge that closes the period counts
in it. The phase of each clock and the length of each single period are
otherwise free. This contains every pair of clocks whose periods lie anywhere within 5% of nominal (core 12.16
to 13.44 ns, lane 19 to 21 ns, ring 38 to 42 ns) at any phase. For example, a
lane period of 19 to 21 ns holds at least 19 / 13.44 and at most 21 / 12.16
core periods, so one or two core edges. The model also allows long-run
ratios from 1 to 2 for lane against core (nominal 1.5625) and from 2 to 4
for ring against core (nominal 3.125), so the proofs cover far more
frequency error than 5%.

An earlier version of the harness measured time directly, in steps of
0.4 ns with each period within 5% of nominal. IC3 had proven none of its
assertions on the request FIFO after 8 minutes, so the edge-count model
replaced it.
Without any relation between the clocks, an early version of the harness
failed. The write side cleared its pointer, the read clock then stopped
while the write reset ended, and the read side left reset with a stale copy
of the write pointer and delivered a word. The clock relation is therefore
needed, and what it has to guarantee is that the pointer clear comes early
enough inside a reset for the other side's copy to settle before that side
leaves reset.

Synchronizer
~~~~~~~~~~~~

``tests/formal/crossing_clear_sync.sv`` replaces ``rtl/sync_2ff.sv`` in the
formal build only. It has the same ports, the same asynchronous reset and two
stages. At an edge where the first stage of a bit would change, the solver
may keep the old value once, and at the next edge the bit must take its
input. The output then follows a change after two or three edges, and each
bit of a pointer bus chooses on its own. A Gray count changes one bit
between two reads, so the bus shows the old or the new pointer. A pointer
clear changes several bits at once, and the model lets the other side see
any mix of old and new bits for one edge. The same model serves the two
reset synchronizers (``u_wr_seen_rd_reset``, ``u_rd_seen_wr_reset``). With
``SYNC_ON_TIME`` defined the first stage always takes its input.

Resets
~~~~~~

Both resets are asserted in the first step. The pointers, the storage, the
reset age counters and the output register have no reset and start from
values chosen by the solver. After that each reset port may fall or rise in
any step, alone, together with the other or overlapping it, and there is no
minimum time between resets. A reset is released only after it has spanned
15 edges of the slower clock and 23 core edges. The minimum lengths in the
specification (``rx_rst_n`` 320 ns, ``core_rst_n`` and ``ring_rst_n`` 640 ns)
give at least this with every period 5% long: 320 ns holds 15 lane periods
of 21 ns and 23 core periods of 13.44 ns, and 640 ns holds 15 ring periods of
42 ns. The clocks run throughout, as the integration notes require.

Properties
----------

The interface documentation and the specification (Clocks and resets) say
that a reset of either domain clears both sides of a crossing FIFO, that a
side stops as soon as it sees either reset, and that no port accepts a
transfer while the logic behind it is in reset. The harness keeps a count of
live words and follows one word that the solver picks among the pushes. A
word is live from its push until it is delivered or discarded.

- Every delivery finds a live word, so the read side never delivers more
  words than are live.
- The followed word is delivered with its own data exactly when every live
  word pushed before it has been delivered. Since the solver may follow any
  word, every word comes out in order, and no stale or duplicate word takes
  the place of a live one.
- While both sides are out of reset, the write pointer less the read
  pointer, plus one for a full output register, equals the number of live
  words. When both sides leave reset no word is live, so the FIFO is empty
  and the pointers agree, and the next push is the next word read.

The documents do not say exactly when the words of an interrupted transfer
disappear, so the harness uses the earliest and latest instants that the
design's description allows.

- All live words are discarded when the read side enters reset. The read
  side may deliver until then, because it stops only when it sees a write
  reset.
- All live words are also discarded when the write side enters reset while
  the read port reset is asserted. These are words pushed after a read reset
  began and before the write side saw it.
- If the write side enters a new reset while the read side is still in an
  older one, the live words become optional. The read side may deliver them
  in order if it leaves the older reset before it sees the new one. They are
  dropped when the write side leaves reset, because its pointer clear has
  removed them by then.

No assertion says that a live word is eventually delivered. The third
property gives this for the pointers, and the cover task below shows
deliveries after a reset in mid-traffic.

Results
-------

The engine is IC3 (``abc pdr``) through SymbiYosys, each run under ``nice``,
at most two at a time, beside a layout flow. The request FIFO's model has
106 state bits. Run times are wall-clock times.

.. list-table::
   :header-rows: 1

   * - task
     - clear counts
     - run time
     - verdict as printed
   * - ``request``
     - 4 / 12
     - 354 s
     - ``Proved output 1 in frame 2 (converged).``,
       ``Property proved.  Time =   353.73 sec``, ``DONE (PASS, rc=0)``
   * - ``response``
     - 12 / 4
     - 190 s
     - ``Property proved.  Time =   189.53 sec``, ``DONE (PASS, rc=0)``
   * - ``lane``
     - 4 / 6
     - stopped after 46 min
     - first and third assertions ``Proved output 0 in frame 0.``,
       ``Proved output 2 in frame 0.`` after 16 min, the second (data and
       order) not proven

IC3 proves the three assertions as separate outputs. In both ring FIFOs
the first and third (no stale word, and the pointers against the live
words) were proven within two minutes, and the data and order of the
followed word took the rest.

The lane buffer is not proven. Its run was stopped at the time limit with
the second assertion still open, after about 46 minutes. The first and third
were proven on their own, so the read side never delivers more words than
are live, and the pointers agree with the live words whenever both sides are
out of reset. What remains open is that the followed word comes out with its
own data in its place, which is what excludes a stale or duplicate word in
place of a live one. The likely cause is the relation between the followed
word and its storage entry, which IC3 has to find over 16 entries here
against 4 in the ring FIFOs. A bounded run of all three assertions
(``abc bmc3``, stopped after 18 minutes) found no failure, bounded to 48
steps. This takes in the first reset and the traffic after it, but not a
second reset, which needs at least 23 more steps.

Twins
-----

.. list-table::
   :header-rows: 1

   * - twin
     - change
     - verdict as printed
   * - ``lane_late_clear``
     - lane buffer, ``RD_CLEAR_CYCLES`` 30
     - ``FAIL``, ``crossing_clear.sv:263`` (pointers against live words) at
       step 27, found in 4 s
   * - ``request_short``
     - request FIFO, ``RD_CLEAR_CYCLES`` 2
     - ``Property proved.  Time =   306.71 sec``, ``DONE (PASS, rc=0)``
   * - ``lane_short``
     - lane buffer, ``RD_CLEAR_CYCLES`` 2
     - stopped after 1 min, to free a core for the bounded run of ``lane``
   * - ``lane_short_on_time``
     - as ``lane_short``, synchronizer always on time
     - not run

In ``lane_late_clear`` the read side stays in reset for 27 core edges at
the first release. Its pointer keeps the value it started with, since the
clear would come only at the 31st edge, and both sides leave reset with the
pointers 10 words apart and no word live. A ``rx_rst_n`` of the
minimum 320 ns holds at most 26 core periods, so a count this high fails in
silicon too.

The short clear twin of the request FIFO passes rather than fails. Its run
ends exactly as the proof with the real count does, and the lane buffer's
short twins give no verdict, since the lane buffer's own proof had not
closed.
A read side that clears early can let the write side see a mixed read
pointer and push over unread words, but only while the read side is
already in reset. Those words are discarded anyway, and the write side
clears its own pointer once it sees the reset. The write side's clear has
the same property in the other direction. The read side's copy of the write
pointer passes through a synchronizer as deep as the one that carries the
write reset, so the cleared pointer never arrives before the reset does.
When the reset resolves late and the pointer on time, the read side loads a
wrong word into its output register at the edge at which it enters reset,
and the register is emptied before the word is offered. Twin
``lane_short_on_time`` was to show that the late resolution is what a short
clear misses. Since the short clear does not fail with late resolution,
there is nothing for it to show. A synchronizer that is always on time only
removes behaviours, so a proof with late resolution covers it.

The margin of the clear count is therefore on the other side. On the
request FIFO a read side clear of 2 cycles, the smallest count that the RTL
takes (``rd_reset_age[RD_CLEAR_CYCLES-2:0]``), proves. The other counts were
not run at 2, and the argument above applies to them alike. The upper bound
is set by the shortest reset, since the clear has to come early enough for
the other side's copy of the pointer to settle before that side leaves
reset. Against a 320 ns ``rx_rst_n`` the read side of the lane buffer
can count about 22 core edges in reset, and 6 leaves a wide margin. The
upper bounds were not searched.

Cover
-----

Task ``lane_cover`` runs the lane buffer's harness with three cover
statements (smtbmc yices, depth 100, 18 s), and reaches each of them. In step 31
the followed word is delivered while it is optional. The write side left
the first reset, pushed two words and entered a new reset while the read
side was still in the first one, and the read side left that reset and
delivered them before it saw the new one. A word pushed after a reset of
both ports in mid-traffic is delivered in step 59, and one pushed after a
``core_rst_n`` alone in mid-traffic in step 57. Together with the failing
twin this shows that the assumptions leave the FIFO working and that the
assertions can fail.

Commands
--------

``tests/formal/crossing.mk`` provides ``make crossing-proofs``, which runs the
``lane``, ``request``, ``response`` and ``request_short`` proofs and the
``lane_cover`` task, and ``make crossing-proofs-bad``, which runs
``lane_late_clear`` and requires ``FAIL``. Each task writes its log beside its
folder in ``build/formal/``, and a task that ends in any other way than
required, a time-out of one hour included, stops make.
``make crossing-proofs-bad`` printed:

.. code-block:: text

   crossing_clear_lane_late_clear: DONE (FAIL, rc=2), 4 s
       engine_0 (abc pdr) returned FAIL
       counterexample trace: build/formal/crossing_clear_lane_late_clear/engine_0/trace.vcd
         failed assertion crossing_clear._witness_.check_316 at crossing_clear.sv:263.13-263.45 step 27

``make crossing-proofs`` was not run end to end, and it will stop at its
first task, the lane buffer, until that proof closes. Its figures above come
from the same ``sby`` commands run one by one, the ``request`` and ``lane``
runs from a scratch copy of the same sources.

Not checked
-----------

- The second assertion on the lane buffer (data and order of the followed
  word), which is bounded to 48 steps only, and the lane buffer's short
  clear twins.
- The reset synchronizers ``u_wr_reset`` and ``u_rd_reset`` are the RTL and
  release at the first edge after the port rises. A release that misses
  recovery time and resolves an edge late is not modelled.
- The synchronizer model covers a late first stage, not a first stage that
  is still unresolved when the second samples it.
- Scan (``test_mode`` 1) and the reset lengths that scan applies.
- The timing of the crossing paths themselves. The proof assumes, as the
  6.4 ns and 1.5 ns bounds of the specification (Crossings) require, that a
  Gray bus never shows more than one bit changing between two edges while it
  counts, and that a storage word is stable when the read side loads it.
- Eventual delivery, beyond the pointer property and the cover task.
