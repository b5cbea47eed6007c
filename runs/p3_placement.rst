p3: placement after the crossing and loop fixes
================================================

The flow through global placement as CI runs it, on a clean clone of commit
4f1eb1c (``.ci/run``, 1,906 s for all seven steps). Setup repair now runs at
placement. Parasitics are estimated from the placement, clocks are ideal, and
the macros are timed on their typical view with a 10% derate.

.. code-block:: text

   Cells 721144 um2, 12319 scan flops add 77145 um2, macros 2088656 um2
   Core 3102.24 x 2067.20 um, 45.0% utilization; die 3124.32 x 2088.96 um

   place, func mode, slow corner: utilization 45.5%
   clock         setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   core_clk         -0.044     -0.044        1      0.260      0.000        0
   ring_clk          3.795      0.000        0      0.278      0.000        0
   rxbyte_clk0       4.106      0.000        0      0.340      0.000        0

   place, shift mode, slow corner: utilization 45.5%
   core_clk          1.784      0.000        0      0.353      0.000        0

Before and after
----------------

==========================  ===========  ===========
figure                      p2           p3
==========================  ===========  ===========
core_clk WNS, func (ns)     -3.210       -0.044
core_clk TNS, func (ns)     -1374.7      -0.044
failing endpoints, func     1477         1
core_clk WNS, shift (ns)    -5.832       +1.784
worst lane crossing (ns)    -2.685       +1.881
==========================  ===========  ===========

The one failing endpoint is ``u_input_store/deliver_position[9]_reg``
(11.58 ns of arrival). The worst crossing path is now a lane buffer's storage
word into its read-side output register, 3.98 ns against 6.4 ns. The figure is
inside the 5% of the period asked of placement (-0.64 ns). It is not a
sign-off figure: scan chains are not stitched (each scan flop's SCD takes its
own D, so some worst endpoints are SCD pins), there is no clock tree, and the
wires are estimated.

Not yet checked
---------------

Global routing is not a flow stage yet. Run by hand on the same placement
with layer adjustments of 0.45, 0.35, 0.1 and 0.1, it left an overflow of 531,
at the transmit buffers' centre channel, the west band at the centre line and
the mouths of the gaps between the input banks and the line buffers. This is
the next work, with the clock tree.
