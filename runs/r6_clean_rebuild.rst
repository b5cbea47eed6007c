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
     - running
     - \-

When this record was last written the fourth ECO stage had started again
(05:04 UTC). The fifth ECO stage, the final database, the GDS, the sign-off
command and our own checks were still to run, so r6 has no sign-off figure
yet. The fourth stage takes about 40 minutes, the fifth about 25 and the
sign-off command with our own checks about 55.
