Run r8: layout of the repaired ring node and packet builder
===========================================================

The layout of the RTL repaired at commit cc3c331 (ring node framing of
broken frames and after reset, header fields taken in one cycle) with the
PPI inputs timed against each byte clock at its port, as the renewed lock
asks. In a fresh clone of cc3c331, with ``build/`` linked to an empty
folder, ``make gds JOBS=14`` ran every stage from synthesis. The thread
counts are those pinned in the scripts (8, the router 12, the last two ECO
stages 14).

Stages
------

Times are from the stage logs' dates.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures
   * - synthesis
     - 2.4
     - 111,593 cells with the macros (``synth_cells.txt``), against
       110,697 before the repair; the talker has 4,665 (3,785) and the
       ring node 530 (565)
   * - floorplan, grid, scan swap, global placement, placement with
       repair, scan stitching
     - 5.3
     - placed, ``func`` at ss on estimated parasitics: ``core_clk`` setup
       +0.099 ns, hold +0.283 ns; utilization 46.2%
   * - clock tree with repair
     - 12.3
     - ``core_clk`` setup +0.092 ns at ss, hold +0.045 ns at ff; lane
       clocks' hold +0.059 to +0.122 ns at ff; 161 hold buffers
   * - global route with repair
     - 13.1
     - no overflow; 8,400,846 um of global route
   * - detailed route with antenna rounds
     - 124.4
     - the router's first pass left 111,180 violations (release 1.0.1:
       109,853); none after 17 passes, then two antenna rounds, each
       routed to none again; no antenna violation left
   * - first ECO stage
     - \-
     - stopped after its first extraction (below); with 7682298, 60.0
   * - second ECO stage
     - 32.5
     - \-

The first ECO stage timed the route on its own extraction at each corner,
then stopped:

.. code-block:: text

   == route
   slow     setup WNS  -1.321 TNS   -80.974  hold WNS   0.096 TNS    0.000
   typical  setup WNS   1.970 TNS     0.000  hold WNS   0.007 TNS    0.000
   fast     setup WNS   2.583 TNS     0.000  hold WNS   0.007 TNS    0.000
   slew violations 4321, capacitance violations 495
   core_clk registers, route: 3.400 to 5.936 ns at the slow corner, skew 2.535 ns
   Error: eco.tcl, 53 invalid command name "NULL"

Release 1.0.1's route of run r2c read -1.265 ns at ss before its ECO
stages. The hold figure at ss, +0.096 ns, includes the PPI inputs timed
from their pins. The stage's search for buffer chains took any cell whose
name matched a buffer's as a buffer; the clock tree of this design has 23
``bufinv_16`` dummy loads, which have no X pin. Commit 7682298 requires
the X pin, and ``make gds JOBS=14`` resumed in the same clone at 22:15 UTC
from the first ECO stage, every earlier stage being kept by its content
stamp.

ECO stages on the repaired design
---------------------------------

Each stage prints the route's figures on its own extraction, ``func`` mode,
setup and hold per corner:

.. code-block:: text

   == repair   (first stage, after its repair and reroute)
   slow     setup WNS  -4.176 TNS  -319.377  hold WNS   0.203 TNS    0.000
   typical  setup WNS   2.139 TNS     0.000  hold WNS   0.073 TNS    0.000
   fast     setup WNS   2.733 TNS     0.000  hold WNS   0.045 TNS    0.000
   slew violations 407, capacitance violations 43
   core_clk registers, repair: 3.425 to 6.124 ns at the slow corner, skew 2.699 ns

   == fix      (second stage)
   slow     setup WNS  -3.397 TNS  -101.772  hold WNS   0.081 TNS    0.000
   typical  setup WNS   2.073 TNS     0.000  hold WNS   0.085 TNS    0.000
   fast     setup WNS   2.649 TNS     0.000  hold WNS   0.050 TNS    0.000
   slew violations 212, capacitance violations 27
   core_clk registers, fix: 3.428 to 5.924 ns at the slow corner, skew 2.496 ns

Release 1.0.1's route read -6.995 ns after the first stage and -1.060 ns
after the second (``r3_eco.rst``), with the core tree at 3.539 to 4.615
ns. Hold is met at every corner on these extractions, the PPI inputs from
their pins included.

The core tree
-------------

The core tree of this route reaches its registers 3.400 to 5.936 ns after
the edge at ss, against 3.536 to 4.617 ns on release 1.0.1's route. A
trace of the clock paths on ``route.odb`` with the first ECO stage's
extraction at ss (a session outside the flow, not kept) gave:

- 7,302 registers between 3.5 and 4.0 ns and 3,361 between 4.0 and 4.5 ns,
  but 201 between 5.0 and 6.0 ns, all of ``u_slice0/u_loop`` (the group
  and result registers and the line window's read address among them);
- the latest registers traced run through ``clock_root_6``, a ``clkbuf_4``
  whose output slew is 2.532 ns (over the 1.5 ns limit of the SDC) and
  which is 1.1 ns later than the other roots (1.78 to 2.41 ns), then
  ``clock_level2_29`` (out at 4.833 ns, the other level-2 buffers at 2.64
  to 3.59 ns).

``flow/cts.tcl`` gives each root and level buffer the cell that balances
its branch on parasitics estimated from the placement, and chose a
``clkbuf_4`` for ``clock_root_6``; on the routed wire that cell is far
slower than the estimate. In the same session, with
``clock_root_6`` replaced by a ``clkbuf_16`` on the same wires and
extraction, the core registers read 3.418 to 4.493 ns (the root's output
at 1.948 ns, ``clock_level2_29``'s at 3.237 ns); the setup figure of the
route itself was unchanged (-1.324 ns), its worst path lying elsewhere.
None of the later ECO stages resizes a root, so the run was stopped by
hand at 23:56 UTC in the third ECO stage, and commit 671f278 adds to the
first ECO stage a step that makes every root or level-2 buffer over the
SDC's 1.5 ns slew limit at ss a ``clkbuf_16``. ``make gds JOBS=14`` then
resumed from the first ECO stage, the route being kept.

The first ECO stage with the root step (commit 671f278) printed, after
``1 root and level-2 buffers now clkbuf_16: clock_root_6
(sky130_fd_sc_hd__clkbuf_4, 2.532 ns)``:

.. code-block:: text

   == repair
   slow     setup WNS  -4.079 TNS  -341.064  hold WNS   0.204 TNS    0.000
   typical  setup WNS   2.144 TNS     0.000  hold WNS   0.073 TNS    0.000
   fast     setup WNS   2.734 TNS     0.000  hold WNS   0.046 TNS    0.000
   slew violations 449, capacitance violations 45
   core_clk registers, repair: 3.441 to 4.931 ns at the slow corner, skew 1.490 ns

The stage took 62 minutes (23:57 to 00:59 UTC). The late branch is gone
(skew 1.490 ns against 2.699 ns without the step), but the setup figure
after this stage is about that of the stage without it (-4.176 ns), so
the root was not what held setup here; release 1.0.1's route read
-6.995 ns at this point and the second stage brought it to -1.060 ns.
The second ECO stage had started when the run was stopped at 01:00 UTC,
at the end of this session; its database and the later ones are not
built, and the stages from the second ECO stage on have to run again.
