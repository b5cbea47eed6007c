Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. WNS and TNS are setup figures for ``core_clk`` at the slow corner
(ss, 100 C, 1.60 V) in ``func`` mode unless the row says otherwise; hold is
the worst hold slack over all clocks. Placement figures use parasitics
estimated from the placement; routed figures are sign-off's, from its own
extraction, with hold at the fast corner (ff, -40 C, 1.95 V). A dash means the stage did not produce the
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
   * - r1
     - e4217cb
     - GDS and the whole sign-off run; detailed route held to three
       iterations
     - -4.228 (extracted)
     - -156.1 (212 endpoints)
     - -0.014 (ff)
     - 0 (global route); 17,882 router violations
     - 4,504
     - 911,334 placed
     - `r1 <r1_first_full_pass.rst>`_
   * - e1
     - e4217cb netlist
     - experiments from r1's databases: placement, global route, router's
       first pass, clock trees
     - -1.96 (A2, placed, before setup repair)
     - -153.2
     - \-
     - 109 (A2)
     - 67,215 router violations after the first pass (A2)
     - \-
     - `e1 <e1_route_and_tree_experiments.rst>`_
   * - r2a
     - cd45134
     - global route, stopped
     - -8.85 (global route, before repair)
     - \-
     - -1.49
     - 656
     - \-
     - \-
     - `r2 <r2_second_pass.rst>`_
   * - r2b
     - 5ecc7db
     - antenna repair at global route, stopped after 30 minutes
     - -1.58 (global route, before repair)
     - \-
     - -0.88
     - 119
     - \-
     - \-
     - `r2 <r2_second_pass.rst>`_
   * - r2c
     - b48c009 (flow scripts of 1852d71 to the tree, 45119f3 for global route)
     - GDS and the whole sign-off run, again from the release commit 05d2fc4
       (``SIGNOFF OPEN``); ECO stage left out
     - -1.265 (extracted; 243 endpoints)
     - -88.56
     - -0.029 (tt), -0.024 (ff)
     - 0 (global route); 0 router violations
     - 0 (sign-off decks)
     - 928,662 placed cells (47.05% with the macros)
     - `r2 <r2_second_pass.rst>`_

   * - r3
     - d5b917a (ECO stages on r2c's route)
     - three ECO stages on the routed database, GDS and the whole sign-off
       run (``SIGNOFF OPEN``, 26 passed)
     - -1.159 (extracted; 77 endpoints)
     - -32.61
     - +0.037 (ff)
     - 0 (global route); 0 router violations
     - 0 (sign-off decks)
     - 950,936 placed cells (47.40% with the macros)
     - `r3 <r3_eco.rst>`_
   * - r4a
     - 42e6b0e (fourth ECO stage on r3's route)
     - trunk end, read-clock buffers and two repair rounds on the routed
       database, GDS and the whole sign-off run (``SIGNOFF OPEN``, 26
       passed)
     - -0.225 (extracted; 18 endpoints)
     - -1.643
     - +0.058 (ff)
     - 0 router violations
     - 0 (sign-off decks)
     - 952,211 placed cells (47.42% with the macros)
     - `r4 <r4_eco_final.rst>`_
   * - r4b to r4f
     - 42e6b0e and a22dca9, each from a copy of its script
     - tries of the fourth ECO stage, not signed off and not kept: r4b
       without the trunk end, r4c and r4d stopped on signal 11 in the
       antenna repair, r4e and r4f with repair margins
     - stage's own figures, in the record
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r4 <r4_eco_final.rst>`_
   * - r4g
     - c8f820f (fourth ECO stage on r3's route)
     - stranded diodes moved, trunk end, read-clock buffers, ring register
       moved, three repair rounds; GDS and the whole sign-off run
       (``SIGNOFF FAIL``, 26 passed; clocks failed only on its stale pending row)
     - -0.018 (extracted; 2 endpoints)
     - -0.030
     - +0.058 (ff)
     - 0 router violations
     - 0 (sign-off decks)
     - 952,276 placed cells (47.42% with the macros)
     - `r4 <r4_eco_final.rst>`_
   * - r5a, r5b
     - c0c694a's script in earlier forms, each from a copy
     - tries of the fifth ECO stage, not kept: r5a buffered every net within
       0.1 ns of its slew limit (496 buffers) and lost 6.6 ns to detours of
       the new nets; r5b routed the detouring violators again and they kept
       their detours
     - -6.585 (r5a), +0.001 (r5b), stage's own
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r5 <r5_eco_buffer.rst>`_
   * - r5c
     - c0c694a (fifth ECO stage on r4g's route); sign-off from 868049a
     - buffers on the 42 nets over their limits, later_reg behind a buf_16,
       five ``clk1`` buffers, two rounds; GDS and two whole sign-off runs
       (the first failed slack and electrical only on their stale pending
       rows)
     - +0.002 (extracted)
     - 0.000
     - +0.058 (ff)
     - 0 router violations
     - 0 (sign-off decks)
     - 953,203 (47.43% with the macros)
     - `r5 <r5_eco_buffer.rst>`_
   * - r6
     - 02aae38 from an empty build folder, resumed at 0fe1952 from the
       first ECO stage
     - the whole flow again, synthesis to GDS, then the whole sign-off run
       and our own checks; every database byte for byte r5c's (the GDS but
       for its date stamps); the fourth ECO stage first stopped on ODB-0269
       (router fault, fixed in 0fe1952); ``SIGNOFF PASS``, 29 passed; own
       core clock tree check misses as in r5c
     - +0.002 (extracted)
     - 0.000
     - +0.058 (ff)
     - 0 (global route); 0 router violations
     - 0 (sign-off decks)
     - 953,203 (47.43% with the macros)
     - `r6 <r6_clean_rebuild.rst>`_
   * - r7
     - 489c0d0 (release 1.0.1) from an empty build folder
     - the release run: the whole flow in one sitting, synthesis to GDS,
       then the whole sign-off run and our own checks; ``SIGNOFF PASS``, 28
       passed (lock not compared: no locked file beside the clone),
       ``runs/signoff.csv`` rewritten unchanged; own core clock tree check
       misses as in r5c; hand-off views written
     - +0.002 (extracted)
     - 0.000
     - +0.058 (ff)
     - 0 (global route); 0 router violations
     - 0 (sign-off decks)
     - 953,203 (47.43% with the macros)
     - `r7 <r7_release_run.rst>`_
   * - r8
     - cc3c331 from an empty build folder, resumed at 7682298, 1ae6b7f,
       722f5a7, be823cb and f5ea618; sign-off from a clean clone of
       3ea0132
     - the repaired RTL with the PPI inputs timed from their pins: route
       clean, six ECO stages (the sixth new at 1d7b5ea to f5ea618), GDS and
       the whole sign-off run (``SIGNOFF PASS``, 29 passed; two
       earlier runs at be823cb and 9bb89cd failed, record) and our own
       checks (only the core clock tree misses)
     - +0.109 (sign-off; route -1.321 on the stages' own extraction)
     - 0.000
     - +0.051 (ff)
     - 0 (global route); 0 router violations
     - 0 (sign-off decks)
     - 980,064 (47.85% with the macros)
     - `r8 <r8_repaired_layout.rst>`_

The ``p3_*.txt`` files are copies of the flow's own reports from run p3
(``build/flow/synth_cells.txt`` and ``build/flow/place_*_slack.txt``, written
by ``flow/synth.tcl`` and ``flow/report_timing.tcl``), and ``place.png`` is
``build/flow/place.png`` from ``flow/layout_image.py``.

The ``r1_*.txt`` files are excerpts of run r1's reports: sign-off's
summary lines, our own checks' logs from ``build/checks/``, and the SRAM
read paths from ``make sram-paths``.
``r1_final.png`` is ``build/flow/final_gds.png`` from ``make gds-image``
(``flow/gds_image.py``).

``r2c_place.png`` is ``build/flow/place.png`` of run r2c, the placement of
the closure flow: logic spread over the free core, line and rate buffers
300 um east, and the 100 um channel between the input banks.
``r2c_final.png`` is ``build/flow/final_gds.png`` of r2c from
``make gds-image``. The ``r2c_*.txt`` files are excerpts of r2c's reports:
sign-off's summary lines (``r2c_signoff.txt``, with the pending rows' text
cut), ``make clock-tree``, ``make gray-buses``, ``make sram-paths``,
``make skew-netlist`` and the list that ``make handoff`` writes.
``release_1.0_signoff.txt`` holds the summary lines of the release run.
``r3_final.png`` is ``build/flow/final_gds.png`` of r3 from
``make gds-image``. ``r3_signoff_partial.txt`` holds the summary lines of r3's sign-off run on
the second ECO stage's database, stopped after 21 checks, and
``r3_signoff.txt`` those of its whole run on the final database.
``r4a_final.png`` is ``build/flow/final_gds.png`` of r4a from
``make gds-image``; ``r4a_signoff.txt`` holds the summary lines of r4a's
sign-off run (pending rows' text cut), and ``r4a_own_checks.txt`` the
tables of ``make clock-tree`` (func mode), ``make gray-buses`` (one line
per bus), ``make sram-paths`` and ``make utilization`` that followed it.
``r4g_final.png``, ``r4g_signoff.txt`` and ``r4g_own_checks.txt`` are the
same for run r4g, and ``r5c_final.png``, ``r5c_signoff.txt`` and
``r5c_own_checks.txt`` for run r5c, the current build;
``r5c_skew_netlist.txt`` and ``r5c_handoff.txt`` hold what
``make skew-netlist`` and ``make handoff`` printed on r5c's database, and
``r5c_port_report.txt`` the lines of ``make port-report`` on it (the figures
of the MAC balance and port slack tables of the integration notes).
``r6_signoff.txt`` holds the summary lines of r6's sign-off run, the
verdict lines of our own checks and of their bad twins, and the SRAM read
report's, as ``make signoff`` printed them.
``r7_signoff.txt`` holds the same for the release run r7, and
``r7_handoff.txt`` what ``make handoff``, ``make port-report`` and
``make skew-netlist`` printed in r7's clone.

Function runs on the RTL are recorded apart from the flow runs:
`t1 <t1_bench_mutants.rst>`_ gives the bench tests that caught mutants 9 and
13, the lane skew span check, and the reasons for the mutants still alive.
`t2 <t2_mutant_proofs.rst>`_ gives the formal proofs (``make mutant-proofs``)
that mutants 2, 27 and 106 change no output of the module that holds them,
with their failing twins.
`t3 <t3_crossing_clear.rst>`_ checks the pointer clear of the crossing FIFOs
formally with a synchronizer that may resolve an edge late
(``make crossing-proofs``), with a failing twin whose clear comes too late
for the shortest reset.
`t4 <t4_ring_header_checks.rst>`_ gives the bench checks for the ring
node's framing of broken frames and after a ring reset, and for header
fields torn by a register write, failing on release 1.0.1's RTL and
passing on the repaired RTL.
