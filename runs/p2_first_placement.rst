p2: first global placement of the full design
==============================================

The first placement of the complete RTL (commit b1f6951, flow scripts before
their first commit) on the designed floorplan: 3,105 by 2,070 um core, 45.5%
utilization after placement, 111,651 cells with taps. Placement ran without
timing repair, only ``repair_design``. Parasitics were estimated from the
placement.

Result
------

.. code-block:: text

   try/place_scratch, func mode, slow corner: utilization 45.5%
   clock         setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   core_clk         -3.210  -1374.695     1477      0.278      0.000        0
   rxbyte_clk0       4.086      0.000        0      0.310      0.000        0
   ring_clk          2.767      0.000        0      0.299      0.000        0

   try/place_scratch, shift mode, slow corner: utilization 45.5%
   core_clk         -5.832  -2584.332     1466      0.360      0.000        0
   ring_clk         -3.734  -1417.520      574      0.604      0.000        0

Failing ``core_clk`` endpoints by unit, worst slack:

==================================  =========  ==========
unit                                endpoints  worst (ns)
==================================  =========  ==========
``u_slice1/u_loop/u_rate_control``  72         -3.210
``u_slice1/u_loop`` (recon)         98         -3.060
``g_lane[1].u_lane_buffer``         11         -2.685
``u_slice1/u_loop/u_history_match`` 100        -2.251
``u_slice0/u_loop/u_predictor_choice``  16     -1.961
``u_slice1/u_loop/u_group_predictor``   95     -1.752
``u_input_store``                   103        -0.988
``u_register_file``                 394        -0.902
``u_lane_aligner``                  149        -0.712
==================================  =========  ==========

Diagnosis
---------

- The lane buffers' read side read the flop storage through the read pointer
  straight into the aligner, whose pop decision fed the read pointer. The path
  from a storage flop (``rxbyte_clk``) to ``rd_pointer_gray`` (``core_clk``)
  was therefore a crossing path of 8.5 ns against the 6.4 ns bound.
- The loop's stage L3 ran from the registered headroom of the last group
  through an 11-bit adder, the guard's compares, the mode choice and a
  fanout-12 mode net into the next QP and the size predictions: about 25 gate
  levels, several of them 1 ns stages of unsized cells.
- In shift mode the reset synchronizers are bypassed, so the three reset ports
  reached every flop's reset pin within the 6.4 ns crossing bound.

Fixes that followed
-------------------

- ``gray_fifo`` reads its storage only into a read-side output register
  (commit 1130ad3). The crossing paths are now storage to that register, Gray
  pointers to their first synchronizer flops, and resets. The lane alignment
  latency grew by one core cycle to 5.56 at worst, against 8.
- The resets are held released in ``shift`` mode by case analysis, as they
  must be for the chains to shift. A later placement on the same netlist gave
  shift-mode setup slack of +2.04 ns on ``core_clk``.
- The loop stages were restructured so that L3 only selects among values
  prepared in L2 (run p3).
- Timing repair was added to the placement stage.
