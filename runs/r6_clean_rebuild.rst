Run r6: the whole flow from an empty build folder
=================================================

Run r5c passed the sign-off command, but its stages up to the route, and
the first four ECO stages, were taken from their content stamps, built at
earlier commits and in other folders. Run r6 builds every stage again:
``make signoff SIGNOFF_FLAGS=--record JOBS=14`` in a fresh clone of commit
02aae38, with ``build/`` linked to an empty folder. The thread counts are
pinned in the scripts (8, the router 12, the last two ECO stages 14), so a
stage whose inputs match should give the same database.

Stages and their databases
--------------------------

Each database was compared byte for byte (``cmp``) with the one of the same
stage in r5c's build.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - database against r5c's
   * - synthesis
     - 2.5
     - ``synth.v`` identical
   * - floorplan, grid, scan swap
     - 0.4
     - identical
   * - global placement
     - 1.4
     - identical
   * - placement with repair
     - 1.9
     - identical
   * - scan stitching
     - 0.6
     - identical, ``scan_chains.json`` too
   * - clock tree
     - 7.5
     - identical
   * - global route
     - 8.0 (after the tree's reports)
     - identical, guides too
   * - detailed route with antenna rounds
     - 108
     - identical (r2c's route); the router's first pass again left 109,853
       violations and reached none after 17 passes
   * - first ECO stage (``eco``)
     - 43
     - identical
   * - second (``eco_fix``)
     - 19
     - identical
   * - third (``eco_route``)
     - 22
     - identical
   * - fourth (``eco_final``)
     - stopped in its second round
     - \-

So the flow is repeatable from the committed files up to the third ECO
stage, including the 108 minutes of detailed routing.

The fourth ECO stage stopped
----------------------------

The fourth stage printed exactly r4g's lines up to its second repair round,
and then stopped as the incremental global route began:

.. code-block:: text

   round final_b: 115 changed nets and 1368 nets with extension points to route again
   [ERROR ODB-0269] Unable to open u_slice1/unit_bits\[108\] to write markers
   Error: eco_final.tcl, 301 ODB-0269

The file name is a net's name. The global router keeps the name of its
congestion report as a pointer to the string that the command was given
(``const char* congestion_file_name_`` in OpenROAD's global router), and
that string is freed when the command returns. When a later incremental
route leaves congestion, the router writes its markers through the stale
pointer. What the freed memory holds depends on the session's history, so
r4g's run of the same script in another folder got past it. The stray files
named after nets that appeared in the working folder during earlier ECO
tries probably came from the same fault; that was not checked.

The fix keeps one report name alive for the whole session
(``congestion_report`` in ``flow/eco_common.tcl``), and every global route of
the ECO stages names it (commit 0fe1952). The name does not reach the
routing, so the ECO stages should give the same databases as before. The
global route stage (``flow/grt.tcl``) still gives each call its own name; it
writes markers only when congestion is left, which it was not in r2c or r6
(no report file), and changing it would repeat the route.

The clone was moved to commit 0fe1952 and ``make signoff`` was started
again. The stages through the route kept their content stamps, and the ECO
stages run again, since ``flow/eco_common.tcl`` is an input of each.

Resumed at 0fe1952
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - database against r5c's
   * - first ECO stage (``eco``)
     - 41
     - identical
   * - second (``eco_fix``)
     - 18
     - identical
   * - third (``eco_route``)
     - 24
     - identical
   * - fourth (``eco_final``)
     - 35
     - identical; it passed the incremental global route of its second
       round where attempt 1 had stopped
   * - fifth (``eco_buffer``), the final database
     - 22
     - identical, ``final.odb``, ``final.def`` and ``final.v`` too
   * - GDS with the macros merged
     - 0.4
     - identical but for the date stamps of the library and its 498
       structures (the GDS's records compared with those fields cleared)
   * - sign-off command
     - 37
     - ``SIGNOFF PASS``, the same figures
   * - our own checks, their bad twins, SRAM read report
     - about 25
     - the same tables

The sign-off command printed

.. code-block:: text

   PASS  slack        42 of 42 items passed, 983 s
   PASS  electrical   19 of 19 items passed, 980 s
   PASS  clocks       40 of 40 items passed, 1245 s
   PASS  lvs          11 of 11 items passed, 1359 s
   PASS  routing      6 of 6 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 2228 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bagnoli_venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the ``runs/signoff.csv`` that ``--record`` wrote is the committed one
byte for byte (setup +0.002176 ns, hold +0.058334 ns, 132.72 mW, cell area
953,200 um2). Our own checks gave r5c's tables line for line (the lines that
name a parasitics file or a build folder left out of the comparison): scan
shift, the four-state reset checks on the RTL and the final netlist, Gray
buses (worst 1.682 ns, spread 1.108 ns), utilization (45.02% and 47.43%)
and the SRAM read report pass; every bad twin failed as it should. The
clock tree check failed as in r5c and only there:

.. code-block:: text

   core_clk     registers  10657    3.543    4.069    4.666    1.123  FAIL skew, FAIL insertion
   ring_clk     registers    362    2.070    2.322    2.571    0.500  ok
   CLOCK TREE FAIL at ss_100C_1v60 func, ss_100C_1v60 shift

so ``make signoff`` ended with status 1, which is the open row in
``signoff/pending``.

Outcome
-------

One ``make signoff`` from a clean checkout gives ``SIGNOFF PASS`` for
``bagnoli_venc``, and every database, the netlists and the GDS are the
ones r5c signed from. The run was made in two sittings: the stages through
the route ran at 02aae38, and after the fix of 0fe1952 (an input of the
five ECO stages only) ``make`` ran the ECO stages and everything after
them again at 0fe1952 and then at 98987a6, whose later commits change no
flow input. Each stage was judged by the content of its inputs, never by
dates. The core clock tree check is the only miss; it stays open in
``signoff/pending`` after four attempts.
