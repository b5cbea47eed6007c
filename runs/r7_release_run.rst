Run r7: release 1.0.1 from a clean clone
========================================

The release run of release 1.0.1. In a fresh clone of the release commit
489c0d0, with ``build/`` linked to an empty folder, ``make gds`` built the
whole flow, and ``make signoff SIGNOFF_FLAGS=--record JOBS=14`` then ran the
sign-off command and our own checks on it in one sitting, with every flow
stage kept by its content stamp. It repeats run r6 (commit 02aae38 resumed at
0fe1952 and 98987a6) a second time from nothing; the commits between
98987a6 and 489c0d0 change no input of a flow stage.

Stages
------

Times are from the stage logs. The thread counts are pinned in the scripts
(8, the router 12, the last two ECO stages 14). A CI run at the lowest
priority and formal proof runs on up to three cores ran beside the ECO
stages.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures
   * - synthesis
     - 1.8
     - 110,697 cells with the macros (``synth_cells.txt``), as in run p3
       and since
   * - floorplan, grid, scan swap, global placement, placement with
       repair, scan stitching
     - 5.3
     - \-
   * - clock tree
     - 7.7
     - \-
   * - global route (after the tree's reports)
     - 10.4
     - \-
   * - detailed route with antenna rounds
     - 103.6
     - the router's first pass left 109,853 violations, as in r2c and r6,
       and the route ended with none
   * - first to fifth ECO stages
     - 44.8, 22.0, 25.0, 38.0, 24.5
     - \-
   * - final database and GDS
     - 1.0
     - \-
   * - sign-off command
     - 35.6
     - ``SIGNOFF PASS``, 28 passed, r6's figures
   * - our own checks, their bad twins, SRAM read report
     - 24
     - r6's verdict lines, value for value; only the core clock tree
       check fails

The whole flow took 284 minutes (08:14 to 12:58 UTC).

Sign-off
--------

The sign-off command printed, as its last lines (``runs/r7_signoff.txt``
has them all):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 926 s
   PASS  electrical   19 of 19 items passed, 922 s
   PASS  clocks       40 of 40 items passed, 1182 s
   PASS  lvs          11 of 11 items passed, 1282 s
   PASS  routing      6 of 6 items passed, 1475 s
   PASS  drc          3 of 3 items passed, 2146 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bagnoli_venc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures line is r6's digit for digit (setup +0.002176 ns, hold
+0.058334 ns, 132.72 mW, cell area 953,200 um2, wire length 6.4287e+06 um as printed,
55,935 timed endpoints), and ``git status`` in the clone showed
``runs/signoff.csv``, which ``--record`` wrote, unchanged. ``flow/gds_image.py``
drew from r7's GDS a picture byte for byte ``runs/r5c_final.png``.

Acceptance checks and hand-off
------------------------------

``make skew-netlist`` on the final netlist (with the kit's cell models,
Icarus, eight seeds) printed ``SKEW NETLIST PASS``, worst 5.58 to 5.62
core cycles against the bound of 8, as on r5c's and r2c's netlists. It
was run with ``SKEW_NETLIST`` naming a byte-identical copy of
``build/flow/final.v`` outside the build folder (see below).

``make handoff`` wrote every view into ``build/handoff/`` with its list
(``runs/r7_handoff.txt``): the GDS, the LEF abstract (3124.32 by 2088.96
um, 244 signal pins on met2 and met3, the supply pins on met5), the
netlists with and without supply pins, Liberty and SPEF at ss, tt and ff,
and the SDC of each mode at each corner, each Liberty view in a session of
its own. The pin order matches ``flow/pin_order.cfg`` on every edge. Every
file of the list has the byte count of r5c's list (``runs/r5c_handoff.txt``)
but the three SPEF files, which are 2 bytes longer each; r5c's files are no
longer on the machine, so the contents were not compared.

A race between two makes
------------------------

``make skew-netlist`` was first started in the same clone 5 seconds after
``make signoff``, and a make of the GDS, abstract and pin order hand-off
views beside them. Each make computes the flow's content stamps again, and
two of them wrote and compared the same temporary stamp at once:

.. code-block:: text

   mv: cannot stat 'build/flow/floorplan.inputs.new': No such file or directory
   make: *** [flow/flow.mk:69: build/flow/floorplan.inputs] Error 1

That make stopped. The stamp's content was unchanged (its checksums
matched the inputs), but it had been written again, so the hand-off make
ran the floorplan stage once more; the database came out with the same
checksum, since the grid stage's stamp, which holds it, was not rewritten,
and no later stage ran. ``make signoff`` had already passed its stamps and
was not affected. The lane skew run was repeated on a copy of the netlist,
outside make's stamps. Makes that build flow targets must not run side by
side in one build folder.

Lock
----

The clone's folder has no locked limits file beside it, so sign-off's lock
check printed ``N/A`` and compared nothing, as in CI. The copy in
``signoff/`` was compared with the locked file by ``diff`` on the day of the
run, with no difference.

Outcome
-------

Our own checks printed r6's verdict lines with the same values
(``runs/r7_signoff.txt`` keeps the whole output of ``make signoff``): scan
shift through 16 chains, the four-state reset checks on the RTL and the
final netlist, the Gray buses, utilization and the SRAM read report (setup
2.997 ns or more at ss, hold 6.740 ns or more and the capture clock at most
0.095 ns after ``clk1`` at ff) pass, and every bad twin failed as it
should. The clock tree check failed as in r5c and r6, and only there
(core insertion 3.543 to 4.666 ns, skew 1.123 ns at ss), so the recipe
ended with status 1 and make with 2. ``make port-report`` printed r5c's
MAC balance and port slack lines line for line.

The release commit 489c0d0 gives ``SIGNOFF PASS`` from a clean clone and
an empty build folder in one sitting, with r6's figures, the two
acceptance checks (Gray buses, lane skew on the final netlist) pass on its
database, and ``make handoff`` builds every view. The block is not signed
off, since our own core clock tree check misses at ss
(``signoff/pending``).
