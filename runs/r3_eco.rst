Run r3: the ECO stage on r2c's route
====================================

Run r3 is the ECO stage (``flow/eco.tcl``, with ``flow/eco_common.tcl`` and
``flow/extract.tcl``) on the routed database of run r2c (``route.odb``), and
the fill, GDS and sign-off after it. Every stage before it is r2c's, taken
from its content stamp. The figures in this record are the stage's own,
printed by ``report_state`` in ``build/flow/eco.log``, unless a line says
they are sign-off's.

Parasitics as sign-off extracts them
------------------------------------

The stage extracts the routed database three times side by side with the
kit's own OpenRCX rules, read in place: the maximum rules for the slow
corner, the nominal ones for the typical corner and the minimum ones for
the fast corner. Each cut layer gets the resistance per cut of the kit's
typical interconnect model (ngspice r+c, ``res_typical__cap_typical``:
mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm), since the
technology LEF gives the cuts none. On r2c's route the stage then read
exactly sign-off's figures of r2c:

.. code-block:: text

   == route
   slow     setup WNS  -1.265 TNS   -88.559  hold WNS   0.101 TNS    0.000
   typical  setup WNS   2.018 TNS     0.000  hold WNS  -0.029 TNS   -0.032
   fast     setup WNS   2.595 TNS     0.000  hold WNS  -0.024 TNS   -0.122
   slew violations 4484, capacitance violations 498
   core_clk registers, route: 3.536 to 4.617 ns at the slow corner, skew 1.081 ns

The earlier stage extracted with the platform's nominal rules for both
corners, and read -0.68 ns where sign-off read -1.265 ns. The flow's
estimate after global routing (-0.55 ns) was as far off. That is why repair
before the route left so much for sign-off to find.

DRT-1010 found and avoided
--------------------------

r2c's ECO stopped four times on ``[ERROR DRT-1010] Unsupported
non-orthogonal wire`` after its edits (``runs/r2_second_pass.rst``). This
run traced the cause:

- A reroute of ``route.odb`` read afresh, with no edits
  (``global_route -start_incremental``, ``-end_incremental``,
  ``detailed_route``), met no DRT-1010.
- All 106 nets that the fourth try named hold an extension point: a path
  end that the router wrote with an explicit extension of 0 (opcode
  ``POINT_EXT`` of ``odb::dbWireDecoder``). 1,384 of the 116,779 routed nets
  hold one. The error's two ends are the extension point and the end of the
  next path, which starts where the first one ends. Only 2 of the 106 nets
  carry an antenna diode, so the diodes are not the cause.

The stage therefore routes again, from their guides, the nets that hold such
a point as well as the nets it changed. In the first try of r3 (r3a) the router
reran 94 changed nets and 1,364 with extension points, with no DRT-1010 and
no violation after 12 passes:

.. code-block:: text

   round a: 94 changed nets and 1364 nets with extension points to route again
   [INFO DRT-0199]   Number of violations = 8329.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Two more tool stops were met on the way, each fixed in the script:

- ``[ERROR GRT-0232] Routing congestion too high`` in the antenna repair
  after the reroute. The global routes of an ECO session carry some
  overflow, and ``repair_antennas`` reroutes without allowing it unless told
  to. It now runs with ``-allow_congestion``.
- ``[ERROR GRT-0703] No segment was found in the routing that connects to
  the pin position`` when buffers were removed with the incremental global
  route started: the merged net's routes missed the pins it gained. The
  chains are now removed, with the nets' wires, before the incremental
  global route starts, and ``repair_timing`` runs with
  ``-skip_buffer_removal``.

High-fanout chains
------------------

Synthesis buffered wide nets as chains of buffers of ten loads each. The
worst path of r2c ran from ``history_match``'s ``later`` register through
12 of them, 7.5 ns at ss. A walk of the buffer trees of ``route.odb`` found
17 nets whose buffers lie five or more deep, ``later`` 15 deep in each slice
(62 buffers for 573 and 560 loads). The stage removes those buffers and
gives each net a tree of buf_16 clusters of at most 16 loads, as the
placement does for nets of over 200 loads:

.. code-block:: text

   u_slice0/u_loop/u_history_match/later_reg/Q: 15 deep, 62 buffers removed, 573 loads in 2 levels
   u_slice0/_46_/Y: 5 deep, 11 buffers removed, 631 loads in 2 levels
   u_csi2_rx/in_first_reg/Q: 7 deep, 10 buffers removed, 92 loads in 1 levels

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - what ran
     - what stopped it or what it gave
   * - r3a
     - one stage: the clock edits below with the tree's long nets moved to
       met3 and met4, balancing, chains and repair
     - the reroute of the clock edits converged to 0 violations, then the
       antenna repair stopped on GRT-0232
   * - r3b
     - the clock edits as a stage of their own (``eco_clock``), then
       balancing, chains and repair
     - ``eco_clock`` ended with skew 1.730 ns at ss (below); the second
       stage was stopped after its first balancing level (1.792 ns)
   * - r3c
     - ``flow/eco.tcl``: chains, leaf drive, read-clock inverters split
       beside the old ones, port buffers, repair
     - routed clean with no antenna violation; setup -6.995 ns at ss, hold
       -0.990 ns, behind the read clocks (below)
   * - r3d
     - ``flow/eco_fix.tcl`` on r3c: the read clocks made whole again, then
       repair on r3c's parasitics
     - routed with no violation and no antenna violation: setup -1.060 ns
       at ss (TNS -27.4 ns), hold met at every corner, 126 slew and 17
       capacitance violations; but 157 nets without a wire (below)
   * - r3e
     - ``flow/eco_route.tcl`` of commit 205223f on r3d: each net without a
       wire marked for the incremental global route and routed
     - the router took the 1,386 nets with extension points and none of the
       157; the stage stopped on its own check
       (``157 nets are still without a wire``)
   * - r3f
     - ``flow/eco_route.tcl`` of commit d5b917a on r3d: a whole global route,
       which gives every net a guide, then the router, which keeps the
       wires it finds and routes the rest
     - all 157 routed, no router violation, two antenna rounds (20 nets,
       then 1) left none: the final database of r3

Core clock tree, third attempt
------------------------------

The third attempt at the core tree's targets was made on the routed
database with the parasitics above (r3b). It did not reach them and is not
part of the flow; this is what it did and measured.

- The trunk reaches the 37 root cells 0.53 ns after the trunk cell with
  1.13 ns of slew at ss, routed mostly on met1 and met2 (by the wire's
  paths: met1 102, met2 44, met3 70, none on met4). The trunk, root and
  second-level nets (75) were given the trunk's wide rule, marked for the
  incremental global route with the clock layers set to met3 and met4, and
  routed again. The router again used met1 to met3 (trunk paths: met1 111,
  met2 58, met3 72), and the roots' input arrival and slew stayed at
  0.98 ns and 1.14 ns. The clock layer range did not reach the detailed
  route of these nets; why was not found.
- The read-clock registers were split over new inverters placed at their
  groups' centres. Their leaf then drove the long input wires, and those
  registers came at 5.13 to 5.24 ns, the latest of the tree.
- Result at ss: 3.513 to 5.242 ns, skew 1.730 ns (r2c 1.081 ns). Without
  the read-clock registers the other registers stayed within r2c's range.
- Balancing by cell size was measured on r2c's route and its parasitics,
  without routing: from the roots down towards one target for the whole
  tree, skew went from 1.081 to 1.568 ns; level by level from the leaves
  up, each cell against its siblings, level 1 gave 1.101 ns and the roots
  1.886 ns (37 root cells share the trunk, so a root's delay depends on the
  input slew that the other roots' load leaves it). Every root cell drives
  a single level-2 cell, so level 2 has nothing to balance.

Read clocks
-----------

r3c split each read clock's 32 registers into groups of at most 12 within
200 um, the group nearest ``clk1`` on the old clkinv_16 and each other group
on a new clkinv_16 beside it, on the same leaf. On the route the leaf's net
to its four inverters, all within 35 um of each other, came out with
0.74 pF of wire (``clock_leaf_0_out``: 148 met2 paths), so the leaf clkbuf_4
gave 3.97 ns of slew and those registers were clocked up to 7.31 ns after
the edge at ss. r3d moves every split group back to its old inverter and
removes the new ones; ``flow/eco.tcl`` still makes the split, and r3d undoes
it, since changing ``flow/eco.tcl`` would have rerun r3c. The read-side
registers therefore keep r2c's single clkinv_16 and its clock-pin slew.

Clock edits kept
----------------

- Leaf buffers of clkbuf_4 with a register clock pin over 140 ps of slew at
  the typical corner become clkbuf_8 (25 on r2c's route).
- The clkbuf_16 at each lane and ring clock pin goes back beside its pin.
  On r2c's route they stood 150 to 1,370 um away (``clock_port_ring_clk``
  at (1621.5, 1558.6) um, its pin at (779.9, 2087.0) um), so the outside
  driver drove the long wire, with 1.18 ns of slew at ss.

Repair
------

r3c: ``repair_design``, ``repair_timing -setup -setup_margin 0.1
-skip_buffer_removal`` and ``repair_timing -hold -hold_margin 0.05`` at the
three corners, with ``scan_en`` free, then legalization with the routed
cells locked, the reroute (4,376 changed nets and 1,344 with extension
points) and two antenna rounds (41 nets, then 2), and a last extraction.
Repair read 545 slew and 67 capacitance violations (nets), resized 524
cells and inserted 55 buffers for them; setup repair went from -2.005 to
+0.044 ns on the parasitics it had (798 cells resized), and hold repair
inserted 31 buffers. The new nets carried no parasitics while it repaired
(EST-0027).

.. code-block:: text

   == repair
   slow     setup WNS  -6.995 TNS  -304.662  hold WNS  -0.990 TNS   -0.990
   typical  setup WNS   2.168 TNS     0.000  hold WNS  -1.012 TNS   -1.012
   fast     setup WNS   2.719 TNS     0.000  hold WNS  -0.745 TNS   -0.745
   slew violations 310, capacitance violations 38
   core_clk registers, repair: 3.536 to 7.314 ns at the slow corner, skew 3.778 ns

r3d repeats the repair with a setup margin of 0.05 ns on r3c's parasitics,
after the read clocks are made whole.

r3d (``eco_fix.log``): the repair read 39 slew and 32 capacitance
violations (nets) and 147 setup endpoints, from -1.738 ns; it resized 946
cells and reached -0.488 ns on the parasitics it had, and hold repair
inserted 5 buffers. The reroute took 2,451 changed nets and 1,366 with
extension points, converged to 0 violations, and one antenna round (12
nets) left none.

.. code-block:: text

   == fix
   slow     setup WNS  -1.060 TNS   -27.378  hold WNS   0.153 TNS    0.000
   typical  setup WNS   1.942 TNS     0.000  hold WNS   0.068 TNS    0.000
   fast     setup WNS   2.540 TNS     0.000  hold WNS   0.048 TNS    0.000
   slew violations 126, capacitance violations 17
   core_clk registers, fix: 3.539 to 4.615 ns at the slow corner, skew 1.076 ns

The worst path at ss is now the compare cone of ``history_match``: from
``later_reg`` (1.58 ns into its seven tree buffers), through 22 gates, to
``match_shared[13]_reg``, with the capture clock 0.33 ns earlier than the
launch. Its slowest steps are a ``buf_1`` with ten loads (1.20 ns) and
``o21ai`` gates with up to 1.79 ns of slew. A further repair round was not
run, for lack of time in the session; the stage's own figures say it would
start from -1.060 ns with 126 slew violations left.

Sign-off of r3d
---------------

``make signoff SIGNOFF_FLAGS=--record JOBS=12`` ran in a clone of commit
8dc9528, its ``build/flow`` linked to the development build, with the final
database taken from ``eco_fix.odb``. It was stopped after 21 of its checks
(``runs/r3_signoff_partial.txt``); routing, DRC, LVS, IR drop, clocks, goals,
the record and the rest did not run, and ``runs/signoff.csv`` was not
renewed. What it read:

- slack: setup at ss -1.0602 ns, 54 of 26,689 endpoints, TNS -27.38 ns, the
  stage's own figure; hold and every other timing item passed (41 of 42);
- electrical: at ss 126 pins over slew (worst 5.26 ns at an antenna diode)
  and 17 over capacitance; at tt 9 and 7, at ff 5 and 3;
- parasitics: **FAIL**, 157 of 117,189 loaded nets with no or partial
  parasitics, all of them ``eco_tree*`` nets, the rebuilt chain trees;
- antenna, equivalence, gate simulation (24 of 24), crossings, the grid and
  power passed.

The 157 nets are those that ``flow/eco.tcl`` made for the trees. It made them
before the incremental global route started, so as to avoid GRT-0703; the
incremental route therefore never took them as changed, gave them no
guides, and the router left them without a wire. The slack and electrical
figures above count them as wires of no length and are optimistic. The
third stage (r3e) marked each such net by disconnecting and connecting its
first pin under a started incremental global route; that did not make the
route take them either.

Routing the tree nets (r3f)
---------------------------

A whole global route was first tried by hand on ``eco_fix.odb``
(``global_route -allow_congestion`` after the wires of the nets with
extension points were removed, then ``detailed_route``): no net was left
without a wire, the router converged to 0 violations, and 16 nets broke the
antenna rule. ``flow/eco_route.tcl`` now does that, with the antenna rounds
and a last extraction (``eco_route.log``):

.. code-block:: text

   157 nets without a wire to route
   1386 nets with extension points lose their wires
   0 antenna violations left
   == open nets routed
   slow     setup WNS  -1.159 TNS   -32.610  hold WNS   0.161 TNS    0.000
   typical  setup WNS   2.011 TNS     0.000  hold WNS   0.054 TNS    0.000
   fast     setup WNS   2.601 TNS     0.000  hold WNS   0.037 TNS    0.000
   slew violations 150, capacitance violations 17
   core_clk registers, open nets routed: 3.713 to 4.788 ns at the slow corner, skew 1.076 ns

With the tree nets routed, setup at ss is 0.10 ns worse than r3d read
without them. The core tree came about 0.17 ns later everywhere: the clock
nets among the 1,386 with extension points were routed again from the new
global route.

Sign-off of r3f
---------------

``make signoff SIGNOFF_FLAGS=--record JOBS=12`` ran in a clone of commit
d5b917a, its ``build/flow`` linked to the development build, so that every
stage was taken from its content stamp and only the final database, the GDS
and the checks were made; our own checks ran beside it on the same database
and parasitics. ``signoff run`` ended in ``SIGNOFF OPEN``, 26 checks passed
(``runs/r3_signoff.txt``):

- slack: setup at ss -1.1591 ns, 77 of 26,691 endpoints, TNS -32.61 ns,
  the stage's own figure; hold met at every corner (+0.037 ns at ff,
  +0.054 ns at tt); shift setup +1.272 ns;
- electrical: 150 pins over slew at ss (worst 5.29 ns at antenna diodes
  ANTENNA_968 and 969) and 17 over capacitance; at tt 9 and 5, at ff 5
  and 2;
- clocks: clock-pin slew at tt 244 ps at 165 of 12,483 pins; every port
  register within its bound;
- parasitics, routing, antennas, LVS, DRC, IR drop, equivalence, gate
  simulation and crossings pass.

Our own checks on it: ``make clock-tree`` fails as before (core_clk 3.713 to
4.788 ns, skew 1.076 ns at ss; ring_clk 0.963 ns), and the Gray buses (worst
1.682 ns, spread 1.106 ns at ss), the SRAM read report, scan shift, the
four-state reset checks and utilization (47.40% final) pass.

For the next run:

- create the tree buffers and nets of the rebuilt chains after the
  incremental global route has started (the buffers of the old chains are
  removed before it, which is what GRT-0703 needs), so that the first stage
  routes them itself;
- drop the read-clock split from ``flow/eco.tcl`` instead of undoing it in
  ``flow/eco_fix.tcl``;
- a further repair round on the routed trees, since the worst path runs
  through them.
