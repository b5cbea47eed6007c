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
     - stopped after its first extraction (below)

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
