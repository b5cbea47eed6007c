Run r5: the fifth ECO stage on r4g's route
==========================================

Run r5 is the fifth ECO stage (``flow/eco_buffer.tcl``, ``make
eco-buffer``) on r4g's final route (``eco_final.odb``), and the fill, GDS
and sign-off after it. Every stage before it is r4g's, taken from its
content stamp. The figures are the stage's own, printed by ``report_state``
in ``build/flow/eco_buffer.log`` on parasitics that it extracts as sign-off
does, unless a line says they are sign-off's. Its first extraction read
r4g's sign-off figures at ss again:

.. code-block:: text

   == eco_final
   slow     setup WNS  -0.018 TNS    -0.030  hold WNS   0.160 TNS    0.000
   typical  setup WNS   1.858 TNS     0.000  hold WNS   0.101 TNS    0.000
   fast     setup WNS   2.469 TNS     0.000  hold WNS   0.058 TNS    0.000

What was read on r4g's route
----------------------------

The violations of r4g's sign-off lie on 18 nets. They were read in
OpenROAD on ``eco_final.odb`` with sign-off's SPEF at ss (scripts kept out
of the repository):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - sinks
     - routed wire / half perimeter (um)
     - worst slew or load at ss
   * - ``net2445``
     - ``wire2444`` (buf_8)
     - 5 buf_16 of the later_reg tree, 2 diodes
     - 2,539 / 1,522
     - 1.866 ns at ``eco_tree2_7/A``
   * - ``u_input_store/bank_read_data[19]`` and ``[21]`` to ``[24]``
     - ``u_bank1/rd_data[n]_reg`` (sdfxtp_4), below ``u_bank1``
     - a scan input beside it, a nand2 and a nor2 above ``u_bank1``, 8 to
       22 diodes
     - 1,466 to 1,644 / 465 to 500
     - 1.734 ns, 360.1 fF against 341.5
   * - ``u_slice0/u_mux/_0644_``
     - nand2_8
     - one nand4_2, 2 diodes
     - 2,403 / 338
     - 1.660 ns
   * - ``u_slice0/g_substream[1].u_fifo/_1321_``, ``_1325_``
     - o21ai_4
     - 8 o21ai_1 about 250 um away
     - 600 / 332 (``_1321_``)
     - 1.613 ns, 149 fF against 137.3
   * - ``fanout_tree2_16_out``
     - buf_16 of the reset tree
     - 8 buf_16
     - 2,477 / 777
     - 1.510 ns
   * - nine SRAM ``dout1`` nets
     - the macro
     - one capture register and one diode, 98 to 136 um away
     - not measured
     - 28.6 to 33.6 fF against 27.56

Most of these wires go round something. The five input-store nets run
from registers below ``u_input_store/u_bank1`` (361 to 1,044 um by 579 to
996 um) to logic above it, and ``_0644_`` takes 2,403 um for 338 um inside
slice 0's logic under its rate buffer macro. Over the whole route, 442
signal nets have more than 1.5 times their half perimeter and 100 um of
wire. ``repair_design`` judges a net on its own estimate, which follows
the pins, so it saw nothing to mend on these nets in any round of r4a or
r4g.

The worst setup path starts at ``u_slice0/u_loop/u_history_match/later_reg``,
an sdfrtp_4 that drives 297 fF (7 sinks) in 1.58 ns at ss. Every setup
repair of r4 stopped on it with RSZ-0075 (``makeBufferedNet failed``).
The own clock check read 164 ps at tt at ``u_slice0/u_rate_buffer``'s
``clk1``, 95 um from the clkbuf_8 that it shares with two capture
registers.

The stage
---------

Each round starts an incremental global route, edits, legalizes with the
routed cells locked, and routes the changed nets again with up to three
antenna rounds, then extracts. Timing repair runs only when the round
starts with a miss. The rounds stop when the extraction shows no setup or
hold miss, no slew or capacitance violation, and no SRAM output within
5 fF of its limit.

1. **Heavy drivers.** On paths within 0.1 ns of their setup limit, a
   launching register with more than 0.15 pF, or a cell with more than
   0.1 pF and over 0.7 ns of stage delay, drives its sinks through a
   buf_16 beside it.
2. **Nets over their limits.** The sinks are grouped within 150 um, and a
   group within 60 um of the driver stays on it. Where the net detours
   (more than 1.5 times its half perimeter and 100 um of wire), each other
   group gets a buf_16 beside the driver, which takes the group's whole
   wire; elsewhere a buffer halfway between the driver and the group,
   sized from an estimate of its load. An SRAM output gets one buf_4
   beside the pin for all its sinks. Each antenna diode joins the nearest
   pin's net.
3. **Read clock pins** (first round). Where the clkbuf_8 that drives an
   SRAM's ``clk1`` stands more than 20 um from the pin, ``clk1`` gets a
   clkbuf_8 of its own beside it, on the same inverter output, so that the
   branch keeps its two stages.

Tries
-----

Each try ran from a copy of its script beside the development build, on
r4g's ``eco_final.odb``, with 14 threads.

.. list-table::
   :header-rows: 1

   * - try
     - what ran
     - what it gave
   * - r5a
     - buffers halfway on every net with a pin within 0.1 ns of its slew
       limit, repair_timing with a 0.15 ns margin in every round
     - 496 buffers and 1,000 changed nets in round a; setup -6.585 ns at
       ss, 203 slew and 28 capacitance violations; stopped
   * - r5b
     - violators only; a detouring net is routed again rather than
       buffered, with the global route's layer adjustments at 0
     - round a setup +0.001 ns, 96 slew and 4 capacitance violations:
       the rerouted nets kept their detours; stopped in round b
   * - r5c
     - commit c0c694a: as r5b, with a detouring net's far groups behind a
       buf_16 beside the driver
     - round a +0.001 ns, 10 slew and 1 capacitance violation; round b
       +0.002 ns, none; signed off below

In r5a the new nets routed far worse than the ones they replaced: 62 signal
nets had more than three times their half perimeter and 200 um of wire
(22 on r4g's route), among them ``eco_buffer_2_out`` with 2,857 um for
225 um, and 1.87 ns at ``eco_tree2_7/A`` became 3.11 ns. Buffering every
net near its limit put hundreds of new cells and nets into the crowded
tiles under the SRAMs of slice 0 and the input store, so r5b and r5c touch
only the violators. In r5b the nine detouring violators were routed again
from a fresh global route and came back with the same wire (``eco_tree2_7``
kept 1.87 ns), so a detour here is the route round a macro or a full
region, not a fault of one route.

r5c
---

Round a buffered ``later_reg`` (297 fF, 7 sinks behind a buf_16), put 16
buf_16 beside the drivers of the nine detouring nets, one buf_4 halfway on
each of three other nets, and one buf_4 beside each of 30 SRAM ``dout1``
pins, and gave five ``clk1`` pins a clkbuf_8 of their own
(``u_input_store/u_bank0`` and ``u_bank1``, ``u_slice0``'s line and rate
buffers, ``u_talker/u_tx_buffer1``). Setup repair started from 4 endpoints
on the parasitics it had and resized one cell. The reroute took 118
changed nets and 1,334 with extension points.

.. code-block:: text

   == buffer_a
   slow     setup WNS   0.001 TNS     0.000  hold WNS   0.160 TNS    0.000
   typical  setup WNS   1.845 TNS     0.000  hold WNS   0.101 TNS    0.000
   fast     setup WNS   2.460 TNS     0.000  hold WNS   0.058 TNS    0.000
   slew violations 10, capacitance violations 1

The ten pins left were on nets that round a's reroute had lengthened
(``u_slice0/g_substream[1].u_fifo/_2764_``, 1.52 ns, and the read-reset
synchronizers of lane buffers 0 and 1, 1.53 ns). Round b buffered five
nets with eight cells, halfway, and needed no timing repair:

.. code-block:: text

   == buffer_b
   slow     setup WNS   0.002 TNS     0.000  hold WNS   0.158 TNS    0.000
   typical  setup WNS   1.841 TNS     0.000  hold WNS   0.101 TNS    0.000
   fast     setup WNS   2.457 TNS     0.000  hold WNS   0.058 TNS    0.000
   slew violations 0, capacitance violations 0
   core_clk registers, buffer_b: 3.543 to 4.666 ns at the slow corner, skew 1.123 ns

The stage added 63 cells. Setup at ss is met by 2 ps, on
``u_slice1/u_loop/u_history_match/match_shared[4]``, the same compare
cone as r4g's worst path in the other slice.

Sign-off of r5c
---------------

``make signoff SIGNOFF_FLAGS=--record JOBS=14`` ran in a clone of commit
c0c694a, its ``build/flow`` a copy of r4g's stages with r5c's
``eco_buffer.odb`` and its content stamp, so that only fill, the final
database and the GDS were made again. It ended in ``SIGNOFF FAIL`` with 27
checks passed: every item of slack and electrical passed, and each of the
two checks failed only on its own row in ``signoff/pending`` ("nothing
fails under the pending row"). Commit 868049a removed both rows, and the
same command in the same clone, pulled to that commit, ended in
``SIGNOFF PASS`` with 29 checks passed (``runs/r5c_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - r4g
     - r5c
   * - setup at ss, func
     - -0.018314 ns, 2 endpoints
     - +0.002176 ns (``u_slice1/.../later_reg`` to ``match_shared[4]``)
   * - hold at ff / tt / ss
     - +0.058 / +0.132 / +0.308 ns
     - +0.058 / +0.131 / +0.302 ns
   * - setup at ss, shift
     - +1.273 ns
     - +1.273 ns
   * - slew and capacitance
     - 121 and 13 pins over at ss, 2 and 1 SRAM pins at tt and ff
     - none over; worst 1.499 ns at ``ANTENNA_2221/DIODE`` and 81.46 fF
       against 81.49 at ss
   * - SRAM ``dout1`` load at tt
     - 31.51 fF against 27.56
     - 20.24 fF at most
   * - core port registers from the mean, ss
     - 0.341 ns
     - 0.341 ns
   * - cell area
     - 952,276 um2
     - 953,203 um2
   * - wire
     - 6,426,103 um
     - 6,428,662 um
   * - IR drop, power
     - 0.349%, 132.7 mW
     - 0.349%, 132.7 mW

The stage's own extraction and sign-off agree on setup to the picosecond
(+0.002 ns), as on r4g's route. The margins are thin: 2 ps of setup, 1 ps
of slew and 0.03 fF of capacitance.

Our own checks on that database (``runs/r5c_own_checks.txt``): the core
tree misses at ss as before (3.543 to 4.666 ns, skew 1.123 ns; r4g 1.106),
and passes at tt (0.589 ns) and ff (0.353 ns); no clock pin is over 150 ps
at tt, the SRAM ``clk1`` pins included (worst 0.141 ns; r4g 0.164 ns at
``u_slice0/u_rate_buffer``); the ring (0.500 ns) and lane trees, the Gray
buses (worst 1.682 ns, spread 1.108 ns at ss), the SRAM read paths (setup
slack 2.997 ns or more at ss, hold 6.740 ns or more at ff, capture clock at
most 0.095 ns after ``clk1``), scan shift through 16 chains, the four-state
reset checks and utilization (47.43%) pass, and each failing twin fails.

In the same clone, ``make handoff`` wrote the hand-off views and pin
orders from r5c's database (``runs/r5c_handoff.txt``; the pin order
matches ``flow/pin_order.cfg`` on every edge), and ``make skew-netlist``
ran the lane skew bench on r5c's final netlist: worst 5.62 core cycles
over 8 seeds against 8 (``runs/r5c_skew_netlist.txt``).

What was not run: the flow from a clean checkout (every stage up to
``eco_final`` came from its content stamp), and no view of r5c was
compared with release 1.0's.
