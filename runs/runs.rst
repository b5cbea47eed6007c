Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. WNS and TNS are setup figures for ``core_clk`` at the slow corner
(ss, 100 C, 1.60 V) in ``func`` mode unless the row says otherwise; hold is
the worst hold slack over all clocks. Placement figures use parasitics
estimated from the placement. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - p2
     - b1f6951
     - global placement, no setup repair
     - -3.210
     - -1374.7
     - 0.278
     - 370 (global route by hand)
     - \-
     - 726,915 synthesized
     - `p2 <p2_first_placement.rst>`_
   * - p3
     - 4f1eb1c
     - global placement with setup repair
     - -0.044
     - -0.044
     - 0.221
     - \-
     - \-
     - 721,454 synthesized
     - `p3 <p3_placement.rst>`_

The ``p3_*.txt`` files are copies of the flow's own reports from run p3
(``build/flow/synth_cells.txt`` and ``build/flow/place_*_slack.txt``, written
by ``flow/synth.tcl`` and ``flow/report_timing.tcl``), and ``place.png`` is
``build/flow/place.png`` from ``flow/layout_image.py``.
