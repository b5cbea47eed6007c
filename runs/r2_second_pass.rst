Run r2: second full pass, with the closure fixes
================================================

Run r2 is the flow of the closure work, started three times in the
development build folder. Each try was stopped where it showed a fault, the
fault was fixed at its cause, and ``make`` resumed from the first stage whose
inputs changed. Figures are OpenROAD's own at the slow corner (setup) and the
fast corner (hold), with parasitics estimated from placement or global
routing. Synthesis is r1's (the RTL and synthesis script are unchanged).

r2a: spread placement, leaf-gated clock tree (commit cd45134)
-------------------------------------------------------------

Placement at density 0.35 with one site of padding, line buffers 200 um east.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - placement, after setup repair
     - -0.027 (1 endpoint)
     - 0.307
     - utilization 45.6%
   * - clock tree, after repair
     - 0.023
     - 0.047
     - 1,446 gate copies, 526 free leaves, 208 and 40 cluster buffers
   * - global route, before repair
     - -8.85
     - -1.49
     - overflow 656 after 50 rounds, at adjustments 0.3 and 0.2

The global route left 656 overflow in the channel between the input banks
(both of its ends), and its extra rounds took nets round the channel. Two
short global routes of the same clock-tree database, ten rounds each, told the
causes apart:

.. list-table::
   :header-rows: 1

   * - adjustments met1-met4
     - congested gcells
     - setup WNS (ns)
     - hold WNS (ns)
   * - 0.3, 0.2, 0, 0
     - 101
     - -1.82
     - -0.17
   * - 0.2, 0.15, 0, 0
     - 18
     - -1.66
     - -0.16

Both worst paths were the core reset's recovery check::

    u_core_reset/_7_/Y (sky130_fd_sc_hd__nand2_4)     22 loads   5.07
    load_slew976/X (sky130_fd_sc_hd__buf_16)          21 loads   5.64
    ...  15 buf_16 in series ...
    load_slew927/X (sky130_fd_sc_hd__buf_16)          29 loads  11.25

``repair_design`` had strung the reset's 2,194 loads along a chain across the
spread placement. Fix: every signal net of more than 200 loads gets a tree of
buf_16 clusters right after global placement (the core reset and
``scan_en``). The placed worst path before setup repair became an ordinary
data path (-2.08 ns). The line buffers moved a further 100 um east, and
global routing went back to 0.2 and 0.15.

r2b: high-fanout trees, line buffers 300 um east (commit 5ecc7db)
-----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - placement, after setup repair
     - 0.082
     - 0.296
     - utilization 46.0%
   * - clock tree, after repair
     - 0.07
     - 0.04
     - leaf outputs 3.29 to 4.02 ns after balancing (estimated)
   * - global route, before repair
     - -1.58
     - -0.88
     - overflow 119 (97 on met3) after 50 rounds

The overflow was now only at the two ends of the 62 um channel between the
input banks, 33 gcells in all. Antenna repair found 1,735 violations, placed
2,732 diodes, and then spent over 30 minutes on one core rerouting 24,655
nets through the congested gcells, where the run was stopped. Fix: the centre
channel is 110 um (100 um after row snapping). A ten-round global route of
the new global placement, before the clock tree, left 2 overflow on met4 and
none on met1 to met3.

r2c: centre channel 110 um (commit 45119f3)
-------------------------------------------

The stages up to the clock tree ran the scripts of commit 1852d71; global
route was restarted twice, at 1ac2ec4 and 45119f3, after ``repair_design``
stopped with ``[ERROR EST-0104] inconsistent parasitics state`` when it ran
after ``repair_antennas``. The repair round now comes before the diodes, as in
r1, and the ECO stage after detailed routing mends what the diodes' reroutes
stretch.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - placement, after setup repair
     - 0.080
     - 0.276
     - utilization 45.9%
   * - clock tree, after repair
     - 0.06
     - 0.05
     - 1,457 gate copies, 556 free leaves; leaf outputs 3.37 to 4.06 ns
       after balancing (estimated, ss)
   * - global route, before repair
     - -1.52
     - -0.05
     - overflow 0, in 2 min 32 s at 0.2 and 0.15
   * - global route, after repair and diodes
     - -0.55
     - -0.08
     - 2 nets left with an antenna violation for the router's rounds

A ten-round global route at 0.3 and 0.2 of the same clock-tree database left
96 overflow (57 on met2), so 0.2 and 0.15 stay. The router's first pass on the
global placement alone (no tree, no repair, ten-round global route at 0.2 and
0.15) left 89,844 violations in 14 minutes on 6 threads, against 67,215 at 0.3
and 0.2 on r1's floorplan: lighter adjustments plan more met1.

The router's first pass left 109,853 violations in 8 min 8 s on 12 threads,
against r1's 126,805 in 10 min 15 s: spreading and padding gained less at
0.2 and 0.15 than experiment A2 did at 0.3 and 0.2 (67,215), and far from the
few thousand aimed at. Unlike r1's, the route converges. The landing at
commit ab4ec59 left it running, and the session's end stopped it after the
seventh iteration, so it was run again from the same global route: it
repeated the same counts, and ended with no violation after 17 passes in
62 min 20 s on 12 threads (``route.log``).

====  ==========  =======
pass  violations  minutes
====  ==========  =======
0        109,853      8.8
1         75,565      8.6
2         70,798      8.5
3         12,308      7.5
4          3,679      3.3
5          1,945      2.5
6          1,314      2.2
7          1,128      1.7
8            908      3.3
9            650      4.0
10           287      4.9
11           157      2.8
12           110      1.4
13            52      1.4
14            48      0.4
15             6      0.7
16             0      0.0
====  ==========  =======

The detailed route then broke the antenna rules on 184 nets (236 pins),
mostly on via3 (140 reports) and via (73), at the inputs of small gates
(nand2_1, o21ai_0, inv_1). The global route's diodes had been sized for the
planned wiring. ``repair_antennas`` on the routed database inserted 391
diodes and 13 jumpers, and the incremental route that followed went from
12,648 violations back to none in 23 min 46 s. That left 20 nets (31 pins),
which took a second round.

After the third round no antenna violation and no routing violation were
left. The route stage took 1 h 55 min in all: 62 min for the route and 23,
13 and 9 minutes for the three antenna rounds.

The ECO stage's first try on r2c's route read -0.68 ns setup and -0.07 ns
hold on its own extraction, resized 413 cells and inserted 35 buffers for
426 slew and 51 capacitance violations, resized 93 more for setup (85
endpoints, not all mended, RSZ-0062), and inserted 40 hold buffers. Of the
nets it marked, 351 lost their wires. The reroute then stopped at once:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2239.97, 1010.65)
     end=(2240.43, 1010.31), layer met1 on net fanout_tree1_147_out

Such nets had kept their wires, since the net signature held each pin's
instance, place and orientation but not its master: a resized cell stays in
place and moves its pins, so the old wire ends missed them by a fraction of
a micron. The master is now part of the signature.

That did not cure it. The second try marked 1,680 nets and stopped on the
same error on the same nets. In a third, a scan of every signal and clock
wire by ``odb::dbWireDecoder`` found no diagonal step in ``route.odb``
(116,779 wires) nor after the repair, so the router misreads wires that are
orthogonal. Public reports of the router describe the same false error on
wires that begin or end in a via (OpenROAD issues 3385 and 3753). A fourth try
started the incremental global route ahead of the edits, as an ECO round
should, and stopped on DRT-1010 again, now also on nets such as
``fanout_tree1_65_out`` and ``ring_out_data[7]``. Inside the route stage's
own session the antenna rounds rerouted a routed database three times
without it, so the repair round is to move into that session, after the
antenna rounds, with its own extraction. That needs the route stage again
(about two hours) and was not done here: the final database takes the
route's, and the ECO stage stays out of the chain to the GDS
(``FINAL_SOURCE`` in ``flow/flow.mk``). Its repair figures above, on our own
extraction, show what is left for it: -0.68 ns of setup, -0.07 ns of hold,
426 slew and 51 capacitance violations.

The ECO stage (``flow/eco.tcl``) was tried on r1's routed database up to the
reroute: extraction, repair of 442 nets' slew and capacitance and of hold,
legalization with the routed cells locked, and 730 nets marked to be routed
again. Its first try stopped on ``[WARNING DPL-0011] Padding check failed``,
since r1 was placed without padding, so the stage asks for none.

Core clock tree: where the insertion goes
-----------------------------------------

The tree of r2c, traced at ss on estimated parasitics (``cts.odb``), spends
its time in five stages of 0.5 to 1.0 ns each. The slowest leaf (3.97 ns):

==========================  =============  ================  ==========  =======
stage                       cell           output (ns)       slew (ns)   fanout
==========================  =============  ================  ==========  =======
trunk, south pin            clkbuf_16      0.693             0.617       37
root, at the centre         clkbuf_16      1.625             0.595       1
level 2                     clkbuf_8       2.606             0.629       7
level 1                     clkbuf_8       3.423             0.472       16
gate copy                   sdlclkp_4      3.967             0.151       7
==========================  =============  ================  ==========  =======

Of the 10,657 core registers, the median is clocked at 3.74 ns, 1% before
3.45 ns and 95% before 3.97 ns (the 256 SRAM read-side flops, clocked half a
period later, are in the last 5%). The root wires run up to 1.9 mm from the centre, so the wire was
suspected first. Experiment c3 put a clkbuf_16 at the trunk's end to drive
the 37 root buffers and a repeater halfway along each root wire longer than
500 um (33 of them), and balanced as before. The leaf outputs came out at
3.90 to 4.52 ns, against 3.37 to 4.06 ns. Two more stages on most paths
cost about 0.5 ns, and splitting the wires saved little, since the wires
themselves are fast (met3 at 0.16 ohm/um, so a 1.3 mm root wire has an RC of
about 25 ps). The insertion is set by the
number of stages and their slews. Balancing by smaller cells on early
branches raised the slews on them (0.9 ns behind a root clkbuf_4) and moved
the latest leaf from 3.76 to 4.06 ns. This experiment is not a third attempt
at the target: that needs fewer stages or faster ones (clock inverters, whose
delay at ss is about half a buffer's, and balancing without downsizing), and
was not built.

Sign-off of r2c
---------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
b48c009, its ``build/`` linked to r2c's, so that every flow stage was taken
from its content stamp and nothing was rebuilt. ``signoff run`` took 37
minutes on 12 jobs and ended in ``SIGNOFF FAIL``: routing, antenna, DRC, LVS
and record failed only because their pending rows were still there with
nothing under them failing (``remove the row``). Slack, clocks and
electrical stayed open (``runs/r2c_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - check
     - r1
     - r2c
   * - routing (router's own check)
     - 17,882 violations
     - clean
   * - DRC (sign-off deck)
     - 4,504 markers
     - clean
   * - LVS
     - 1,050 shorts
     - clean
   * - antennas
     - 197 nets
     - clean
   * - setup, func, ss
     - -4.228 ns, 212 endpoints
     - -1.265 ns, 243 endpoints, TNS -88.56 ns
   * - hold, tt and ff
     - -0.014 ns (ff), 4 endpoints
     - -0.029 ns (tt, 2), -0.024 ns (ff, 8)
   * - slew and capacitance over, ss
     - 4,008 and 468 pins
     - 4,484 and 498 pins
   * - core_clk port registers from the mean, ss
     - 1.458 ns
     - 0.344 ns
   * - clock-pin slew, tt
     - 751 ps
     - 232 ps, 251 pins over
   * - core_clk insertion and skew, ss (``make clock-tree``)
     - 5.07 to 7.09 ns, 2.022 ns
     - 3.536 to 4.617 ns, 1.081 ns
   * - ring_clk skew, ss
     - 0.413 ns
     - 0.952 ns
   * - static IR drop, VPWR
     - 0.33%
     - 0.34% (6.14 mV)

The worst setup path starts at ``u_slice1/u_loop/u_history_match/later_reg``,
whose 120 loads ``repair_design`` had served with a chain of twelve buffers
(7.5 ns, one of them a hold delay cell), since the placement's buffer trees
start at 200 loads. (Run r3 corrected this: the buffers carry synthesis
names, and the chain is synthesis's buffering of the register's 573 loads
through buffers of ten loads each, 15 deep and 62 in all; see
``r3_eco.rst``.)

.. code-block:: text

   4.0970 ^ u_slice1/u_loop/u_history_match/later_reg/CLK
   4.8481 ^ u_slice1/u_loop/u_history_match/later_reg/Q
   5.1920 ^ .../_10540_/X (buf_6)        10 loads
    ...    ten buffers in series, 10 loads each
  12.3042 ^ .../_10551_/X (dlymetal6s4s_1) 10 loads
  16.9517 ^ u_slice1/u_loop/u_history_match/match_last[25]_reg/D
  -1.2651   slack (VIOLATED)

The fix is a buffer tree for every net above about 60 loads in the placement
stage. The hold misses are on transmit buffer 0's scan inputs from
``u_talker/u_builder/wr_offset_q[3]_reg``, and the slew and capacitance
misses are where the ECO stage would have repaired; both wait for the repair
round inside the route's session.

The core clock's launch in the worst path shows where the insertion goes on
extracted parasitics: a root clkbuf_4 (chosen by balancing) takes 1.72 ns to
drive 173 fF of root wire, against 0.5 to 0.8 ns for each stage below it.
Balancing by smaller root cells is what makes the latest leaves late, as the
estimates showed (section above). The SRAM read-side registers now sit at
up to 221 ps of clock slew at tt behind their clkinv_16, against 751 ps, and
need their 32 flops split over two inverters or a leaf level of their own.

Release run
-----------

``make signoff`` in a clean clone of the release commit 05d2fc4, with the
rows for routing, antenna, DRC, LVS and record removed from
``signoff/pending``, took every flow stage from its content stamp again and
ended in ``SIGNOFF OPEN``: 27 checks passed, and slack, clocks and electrical
stayed open with the same figures as above. The record check passed all 18
of its items against ``runs/signoff.csv`` (``runs/release_1.0_signoff.txt``).
``make handoff`` in the same clone wrote all 20 views
(``runs/r2c_handoff.txt``).
