Run r4: the fourth ECO stage on r3's route
==========================================

Run r4 is the fourth ECO stage (``flow/eco_final.tcl``, ``make eco-final``)
on r3's final route (``eco_route.odb``), and the fill, GDS and sign-off
after it. Every stage before it is r3's, taken from its content stamp. The
figures in this record are the stage's own, printed by ``report_state`` and
``report_clock_pin_slew`` in ``build/flow/eco_final.log`` on parasitics
that it extracts as sign-off does (``runs/r3_eco.rst``), unless a line says
they are sign-off's. On r3's route the stage's first extraction read
sign-off's r3 figures again:

.. code-block:: text

   == eco_route
   slow     setup WNS  -1.159 TNS   -32.610  hold WNS   0.161 TNS    0.000
   typical  setup WNS   2.011 TNS     0.000  hold WNS   0.054 TNS    0.000
   fast     setup WNS   2.601 TNS     0.000  hold WNS   0.037 TNS    0.000
   slew violations 150, capacitance violations 17
   core_clk registers, eco_route: 3.713 to 4.788 ns at the slow corner, skew 1.076 ns
   core_clk register clock pins, eco_route: 164 over 150 ps at the typical corner, worst 0.244 ns at u_slice1/u_line_buffer/dout1_q\[3\]_reg/CLK

What was read on r3's route
---------------------------

The route and sign-off's parasitics of r3 were read in OpenROAD before the
stage was written (scripts kept out of the repository; the figures are at
ss unless a line says otherwise):

- Read clocks. Each ``clkinv_16`` stands beside its macro's ``clk1`` and
  drives its 33 to 41 sinks along 510 to 710 um of the macro's edge, wired
  mostly on met1 (``u_input_store/u_bank0``: 134 met1, 40 met2, 5 met3 and
  3 met4 wire paths). Its input slew is 0.13 ns at tt and its output
  0.11 to 0.16 ns; the farthest registers see 0.15 to 0.24 ns at tt.
- Trunk. ``clock_trunk`` (clkbuf_16 beside the south pin) drives its
  1,040 um of wire and the 37 root buffers, and an antenna diode, at the
  middle of the core logic: 0.50 ns of slew at its own output at ss
  (0.27 ns at tt), and 1.13 ns at the roots' inputs.
- Core tree branches. Grouped by root buffer, the registers' clock
  arrivals at ss spread by 0.11 to 0.66 ns within a branch
  (``clock_root_34``: 3.855 to 4.515 ns), and the branches' latest
  arrivals range from 4.057 to 4.788 ns. Balancing the roots alone
  therefore cannot bring the skew under 0.6 ns.
- Ring clock. ``ring_clk``'s port net holds ``ANTENNA_14`` at
  (1620, 1560) um, where ``clock_port_ring_clk`` stood before ``flow/eco.tcl``
  moved it beside its pin at (776, 2067) um. The outside driver therefore
  drives 0.39 pF of wire (met2 89, met3 43 paths) to a diode 1,353 um away,
  and the port buffer's input has 1.71 ns of slew at ss. The ring tree's
  second level drives its leaves with 0.40 to 0.79 ns of slew, and its
  registers' arrivals at ss run from 3.151 ns (one register,
  ``u_ring_node/line_data[62]``) and 3.627 ns to 4.114 ns.

The stage
---------

``flow/eco_final.tcl`` runs on ``eco_route.odb`` with seven threads (r4g:
14), pinned, since the router's result follows the thread count. Within a
started incremental global route (so that every net the edits make or
change is routed again):

1. **Stranded antenna diodes** (r4c to r4g). A diode more than 50 um from
   every other pin of its net is removed (r4c, r4d) or moved beside the
   nearest of them (r4e, r4g); the antenna rounds after the reroute add
   those that the new wires need.
2. **Trunk end.** A clkbuf_16 (``clock_trunk_end_0``) at the roots'
   centre drives the 37 root buffers, so that the trunk wire has that one
   input at its end.
3. **Read clocks.** Each inverter's sinks (``clk1`` among them) are
   clustered into groups of at most 8 within 130 um, each behind a
   clkbuf_8 at its centre. The clkbuf_4 leaf that drove the inverter alone
   is removed and the inverter takes its input, so that the branch keeps
   its number of stages.
4. **Repair** with ``scan_en`` free: ``repair_design`` (in r4c to r4f with
   20% slew and capacitance margins), ``repair_timing -setup -setup_margin 0.1
   -skip_buffer_removal``, ``repair_timing -hold -hold_margin 0.05``.
5. Legalization with the routed cells locked, the reroute of the changed
   nets and of those with extension points (``runs/r3_eco.rst``), up to
   three antenna rounds, a whole global route for any net left without a
   wire, and an extraction.

Repair and reroute (steps 4 and 5) then run again on each round's own
extraction: once more in r4a and r4b, twice more in r4c to r4g. From r4d
on, a register that the tree builder hung on a net above its leaf buffers
moves to the nearest of those leaves.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - what ran
     - what it gave
   * - r4a
     - commit 42e6b0e: trunk end, read clocks, two rounds
     - round a -2.130 ns at ss, round b -0.225 ns (TNS -1.643 ns), 103
       slew and 13 capacitance violations, no register clock pin over
       150 ps at tt, skew 1.094 ns; signed off below
   * - r4b
     - r4a without the trunk end, run beside it
     - round a -2.074 ns, round b -0.447 ns (TNS -3.925 ns), 97 and 13,
       skew 1.118 ns (3.679 to 4.796 ns); not kept
   * - r4c
     - stranded diodes, repair with margins, three rounds
     - below

r4a
---

Round a removed the eight read-clock leaf buffers and added 67 clkbuf_8.
Repair read 17 slew and 19 capacitance violations (nets), resized 6 cells
and inserted 8 buffers; setup repair went from -0.752 ns (59 endpoints) to
+0.044 ns on the parasitics it had, with 87 cells resized and one cloned.
The reroute took 383 changed nets and 1,349 with extension points and
converged to 0 violations; one antenna round (3 nets) left none. On the
round's own extraction:

.. code-block:: text

   == final_a
   slow     setup WNS  -2.130 TNS   -25.756  hold WNS   0.161 TNS    0.000
   typical  setup WNS   1.986 TNS     0.000  hold WNS   0.101 TNS    0.000
   fast     setup WNS   2.556 TNS     0.000  hold WNS   0.058 TNS    0.000
   slew violations 137, capacitance violations 15
   core_clk registers, final_a: 3.575 to 4.671 ns at the slow corner, skew 1.096 ns
   core_clk register clock pins, final_a: 0 over 150 ps at the typical corner, worst 0.141 ns at u_register_file/cfg_dest_mac\[11\]_reg/CLK

Its worst path (``u_slice1/u_loop/recon[18]_reg``, -2.130 ns) runs through
a hold delay cell, ``u_slice1/u_loop/u_history_match/_09395_``
(dlymetal6s2s_1), that drives 0.206 pF with 3.0 ns of slew (2.40 ns), and
a repair buffer behind it (1.43 ns). The trunk end now gives the roots
0.28 ns of slew at ss where r3 gave them 1.13 ns.

Round b repaired on that route:

.. code-block:: text

   == final_b
   slow     setup WNS  -0.225 TNS    -1.643  hold WNS   0.160 TNS    0.000
   typical  setup WNS   1.988 TNS     0.000  hold WNS   0.101 TNS    0.000
   fast     setup WNS   2.557 TNS     0.000  hold WNS   0.058 TNS    0.000
   slew violations 103, capacitance violations 13
   core_clk registers, final_b: 3.575 to 4.670 ns at the slow corner, skew 1.094 ns
   core_clk register clock pins, final_b: 0 over 150 ps at the typical corner, worst 0.141 ns at u_register_file/cfg_dest_mac\[11\]_reg/CLK

The 103 slew violations left are up to 0.37 ns over the 1.5 ns limit:
``ANTENNA_14`` and the ring port buffer (1.71 to 1.87 ns), nets of the
input store and their diodes, and a tree net of the first stage.

The stage stopped on its last line (``write_db``) with ``invalid command
name "ts,"``: its script file had been edited while it ran (the first
version of step 1 was added and taken out again), and ``ts,`` is a piece
of a comment (as in ``starts,``), which points to the interpreter reading
the edited file. Its database after round b had already
been written by the round's extraction (``eco_final_b.odb``), with nothing
changed after it, and sign-off of r4a took that file as ``eco_final.odb``.
From then on each try ran from a copy of its script.

Sign-off of r4a
---------------

``make signoff SIGNOFF_FLAGS=--record JOBS=6`` in a clone of commit 42e6b0e,
its ``build/flow`` a copy of the development build's stages with
``eco_final.odb`` as above, ended in ``SIGNOFF OPEN`` with 26 checks passed
and slack, clocks and electrical open. It read the stage's figures exactly:

- slack: setup at ss -0.22533 ns, 18 of 26,691 endpoints, TNS -1.643 ns,
  from ``u_slice0/u_loop/u_history_match/later_reg`` to ``match_shared[15]``;
  hold +0.058 ns at ff, +0.127 at tt, +0.309 at ss; shift setup +1.272 ns;
- clocks: one register clock pin over 150 ps at tt, 231.9 ps at
  ``u_ring_node/line_data[62]_reg`` (r3: 165 pins, 244 ps); core port
  registers 0.346 ns from the mean at ss;
- electrical: at ss 103 pins over slew (worst 1.872 ns at ``ANTENNA_14``)
  and 13 over capacitance (worst ``ring_clk``, 397.8 fF against 353.4);
  at tt no slew violation and 2 capacitance violations, at ff 1, both at
  ``dout1`` pins of ``u_slice1``'s line buffer macro (31.3 fF against
  27.56 at tt);
- DRC, LVS, routing (0 router violations), antennas, parasitics, IR drop
  (0.348% VPWR), power (132.7 mW) and the rest passed; sign-off's
  utilization figure 48.53% (``make utilization``: 47.42%).

``line_data[62]_reg`` hangs on a second-level net of the ring tree
(``clknet_2_2_0_clock_port_ring_clk_out``) beside ten leaf buffers and a
dummy load; it is also the ring clock's earliest register. ``ring_clk``'s
capacitance is the stranded diode's wire.

Later tries (r4c to r4f)
------------------------

Each ran from a copy of its script beside the development build, on
``eco_route.odb``, with seven threads. r4e's script is commit a22dca9; r4c,
r4d and r4f differ from it as the table says.

.. list-table::
   :header-rows: 1

   * - try
     - what ran
     - what it gave
   * - r4c
     - r4a's edits, the 40 stranded diodes removed after the incremental
       global route started, ``repair_design`` with 20% slew and
       capacitance margins, three rounds
     - stopped in round a's first antenna repair (65 violations) on
       ``Signal 11`` in ``grt::RepairAntennas::setDiodeLoc``, at
       ``odb::dbInst::getBBox``
   * - r4d
     - as r4c, the diodes and the read-clock leaves removed before the
       incremental global route started, and the ring register moved
     - the same stop at the same place (66 violations)
   * - r4e
     - as r4d, the stranded diodes moved beside their nets' nearest pins in
       place of being removed (commit a22dca9)
     - round a passed its antenna repair (68 violations, then none); see
       below
   * - r4f
     - r4e without the diode step, run beside it
     - see below
   * - r4g
     - r4a with the diode step and the ring register from r4e, no margins,
       three rounds (commit c8f820f)
     - setup -0.018 ns at ss; signed off below; the current build

The stranded diodes were 40, on 22 nets; the farthest were ``ANTENNA_14``
on ``ring_clk`` (1,353 um), the four lane clock ports' diodes (185 to
309 um) and six on one net (``net2406``, 291 to 350 um).
Since r4e moved what r4c and r4d removed and passed the antenna repair
that stopped them, the stop follows the removal of the diodes; why the
repair then reached a removed instance was not found.

With the margins, ``repair_design`` in round a read 1,607 slew and 131
capacitance violations (nets, within 20% of their limits), resized 1,500
cells and inserted 134 buffers, and the reroute took 4,751 changed nets.
Those new nets, repaired on estimates, came out long once routed: round a
of r4e read -2.896 ns at ss (TNS -41.19 ns), 403 slew and 47
capacitance violations, and 5 register clock pins over 150 ps at tt; r4f
-2.852 ns, 347 and 38, with up to 11 ns of slew at the slice gate copies'
test enable behind a repair buffer (``load_slew2061``). Round b of r4f
read -1.366 ns (TNS -2.06 ns), 189 and 11. r4a, without the margins, had
read -2.130 ns and 137 after round a and -0.225 ns and 103 after round b.
r4e was stopped in its round b and r4f in its round c, to give the machine
to r4g. The margins are left out from then on.

r4g
---

r4g is r4a's stage with the steps that r4e showed to run: the stranded
diodes moved beside their nets' nearest pins, the ring register moved to
its nearest leaf, and a third round; repair without margins, as in r4a, on
14 threads (commit c8f820f). From ``eco_final.log``:

.. code-block:: text

   40 stranded diodes moved beside their nets' pins
   trunk end: 37 root buffers behind clock_trunk_end_0 at (1623.9, 1063.8) um
   read clocks: 67 clkbuf_8 behind the inverters, 8 leaf buffers removed
   u_ring_node/line_data\[62\]_reg moves from clknet_2_2_0_clock_port_ring_clk_out to clknet_leaf_26_clock_port_ring_clk_out, 222 um away
   round final_a: 407 changed nets and 1344 nets with extension points to route again
   round final_b: 115 changed nets and 1368 nets with extension points to route again
   round final_c: 66 changed nets and 1367 nets with extension points to route again

Setup repair went from -0.752 to +0.044 ns in round a (87 cells resized,
one cloned), from -0.311 to -0.123 ns in round b (24 resized) and from
-0.143 to +0.058 ns in round c (18 resized), each on the parasitics it
had; every reroute converged to 0 violations and one antenna round (7, 1
and 1 violations) left none. After each round's own extraction:

.. code-block:: text

   round     setup WNS / TNS at ss   hold WNS at ff   slew / capacitance pins   core skew at ss
   final_a   -2.067 / -24.593        0.058            140 / 15                  1.104 (3.551 to 4.655)
   final_b   -0.143 / -0.378         0.058            104 / 13                  1.105 (3.552 to 4.656)
   final_c   -0.018 / -0.030         0.058            121 / 13                  1.106 (3.551 to 4.657)

No core register clock pin is over 150 ps at tt after any round.

Round c's ``repair_design`` read 11 slew and 19 capacitance violations
(nets) and changed nothing for them; setup repair printed
``RSZ-0075 makeBufferedNet failed`` for the drivers it could not rebuffer,
``later_reg`` among them. The pins still over the slew limit at ss are on
the same nets in r4a and in each round: the first-level tree buffers
behind ``history_match``'s ``later_reg`` (``eco_tree2_7`` to ``_9``, up to
1.87 ns), nets of the input store with their diodes (up to 1.73 ns), a
net of ``u_slice0``'s substream FIFO (1.61 ns), and new diodes that each
round's antenna repair adds to a net; the capacitance violations are
registers of the input store's bank 1 and SRAM ``dout1`` pins, up to
0.01 pF over.

Sign-off of r4g
---------------

``make signoff SIGNOFF_FLAGS=--record JOBS=14`` in a clone of commit
c8f820f, its ``build/flow`` a copy of the development build's stages with
r4g's ``eco_final.odb``, ended in ``SIGNOFF FAIL`` with 26 checks passed,
slack and electrical open, and clocks failed on one item alone: ``nothing
fails under the pending row bagnoli_venc:clocks: remove the row``. Its 40
other items passed, and the row was removed (commit 45d30c7). It read the
stage's figures again:

- slack: setup at ss -0.018314 ns, 2 of 26,691 endpoints, TNS -0.030 ns,
  from ``later_reg`` to ``match_shared[15]`` of slice 0's
  ``history_match``; hold +0.058 ns at ff, +0.132 at tt, +0.308 at ss;
  shift setup +1.273 ns;
- clocks: the worst register clock pin at tt 141.4 ps, none over 150;
  core port registers 0.341 ns from the mean at ss, ring port registers
  0.232 ns (r4a 0.684 ns: the ring clock's mean arrival at ss fell from
  3.668 to 2.218 ns once ``ANTENNA_14`` left the port net);
- electrical: at ss 121 pins over slew (worst 1.866 ns at
  ``eco_tree2_7/A``) and 13 over capacitance (worst
  ``u_input_store/u_bank1/rd_data[21]_reg/Q``, 360.1 fF against 341.5);
  at tt no slew violation and 2 capacitance violations, at ff 1, at
  ``dout1`` pins of ``u_slice1``'s line buffer macro (31.51 fF against
  27.56 at tt);
- DRC, LVS, routing, antennas, parasitics, IR drop (0.349% VPWR), power
  (132.7 mW) and the rest passed.

With the row removed, ``signoff run signoff/bagnoli_venc.toml --only clocks
--out build/signoff_clocks -j 4`` in the same clone, at commit 45d30c7,
read ``PASS  clocks  40 of 40 items passed``; the other checks were not run
again.

Our own checks after it (``runs/r4g_own_checks.txt``): ``make clock-tree``
reads core_clk at ss 3.551 to 4.657 ns, skew 1.106 ns (fails, as in r4a:
3.575 to 4.670 ns, 1.094 ns), 0.592 ns at tt and 0.354 ns at ff, and one
SRAM ``clk1`` pin at 164 ps at tt (``u_slice0/u_rate_buffer``); ring_clk
2.077 to 2.577 ns, skew 0.500 ns at ss (r4a 0.964 ns), and the lanes 1.415
to 1.521 ns (r4a up to 1.715 ns, before their port nets' stranded diodes
moved), skew 0.031 to 0.087 ns. The Gray buses (worst 1.682 ns, spread
1.106 ns), the SRAM read report (setup 2.997 ns or more at ss, hold
6.783 ns or more and at most 0.103 ns late at ff), scan shift (16
chains), the four-state reset checks and utilization (47.42%) pass, and
each failing twin fails.
