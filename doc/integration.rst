Integration notes
=================

``bagnoli_venc`` is one flat sky130hd block with eight SRAM macros. It sits
between the D-PHY lanes on its west edge, the Ethernet MAC on its east edge
and the register ring on its north edge, and takes its core clock, resets and
test controls on the south edge. These notes give the chip team what it needs
to place, clock, power and test the block. Ports and what is seen at them are
specified in the interface description, and the design itself in the
specification.

Measured figures come from run r8, the current build: the RTL of commit
cc3c331 laid out from an empty build folder, its route repaired by six ECO
stages on the routed database (timing, slew and hold repair, clock root,
leaf and port-buffer changes, a buffer at the core trunk's end, clock
buffers on the SRAM read clocks, buffers on the nets over their limits,
and buffers at input ports with hold repaired against the interface
references that sign-off takes). The pins, the outline and the grid are
those of release 1.0. Run r8 passes the sign-off command
(``SIGNOFF PASS``, 29 checks, at commit 3ea0132), while our own core
clock tree check still misses at ss and tt (below). Every table of
measured figures names its run; where a figure of an earlier run is given
beside it, it says so.

Release 1.0.1 (commit 489c0d0, runs r5c to r7) is the previous released
version. Its RTL has the ring node and packet builder faults that commit
cc3c331 repairs, and its constraints timed the PPI inputs from the lane
trees' mean arrival rather than from the byte clocks at the pins. The
views that ``make handoff`` writes from this tree replace its views; pins,
outline and grid are unchanged.

Neighbors and pins
------------------

======  =====================  =====================================================
edge    neighbor               ports
======  =====================  =====================================================
west    D-PHY lanes            ``rxbyte_clk<n>``, ``ppi<n>_*`` (lane 0 northmost),
                               ``rx_rst_n``
east    Ethernet MAC           ``mac_tx_*``, ``mac_ptp_time``
north   ring, previous and     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
        next node              ``ring_out_*``
south   clock, reset, test     ``core_clk`` (middle of the edge), ``core_rst_n``,
                               ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
======  =====================  =====================================================

Pin orders
~~~~~~~~~~

The committed file ``flow/pin_order.cfg`` places the pins. It gives each group
of ports its edge, the position of its centre along that edge and the order of
its ports. ``make pin-orders`` reads the pins back from the final layout
database and writes one file per edge for the neighbors:

- ``build/handoff/pin_order_west.txt``
- ``build/handoff/pin_order_east.txt``
- ``build/handoff/pin_order_north.txt``
- ``build/handoff/pin_order_south.txt``

The west and east files list their pins from north to south, so lane 0 comes
first; the north and south files list them from west to east. Each pin has
its layer, centre coordinates in um and pitch to the previous pin. The target
fails when a pin lies off its edge or out of the configured order. To move
pins, edit ``flow/pin_order.cfg``, rerun the flow from the floorplan
(``make gds``) and then ``make pin-orders``. The files are generated and are
not kept in the repository.

Clocks
------

==================================  ===============================  ========  =========  ===============
clock                               source and pin                   ``func``  ``shift``  insertion limit
==================================  ===============================  ========  =========  ===============
``core_clk``                        chip PLL, middle of south edge   12.8 ns   50 ns      3.5 ns
``rxbyte_clk0`` to ``rxbyte_clk3``  PHY lanes, west edge, each       20 ns     50 ns      3.0 ns
                                    beside its lane's data
``ring_clk``                        system controller, north edge    40 ns     50 ns      none
==================================  ===============================  ========  =========  ===============

The four lane clocks are frequency-locked to each other with unrelated phases.
The lane clocks, ``core_clk`` and ``ring_clk`` are asynchronous to each other,
and every crossing goes through a Gray-coded FIFO inside the block, so the
chip needs no phase relation between them. Skew must stay within 0.6 ns in
every domain. The insertion limits apply at the slow corner (ss, 1.60 V,
100 C).

The lane alignment adds a fixed latency. In the lane skew run, with random
lane-clock phases and three words of skew, the aligned core word followed the
last lane's word at the pins by at most 5.56 core cycles on the RTL
(``make skew``, four seeds) and 5.62 on the final netlist of r8
(``make skew-netlist``, eight seeds; release 1.0.1's r5c also read 5.62), against the
specified 8 cycles.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the clock arrival at the register clock pins of each domain,
from the clock pin of the block, as ``make clock-tree`` measures it with
sign-off's parasitics in ``func`` mode.

.. table:: Insertion delay and skew, run r8 (ns)

   ===============  =======  =======  =======  =======  =======  =======  =======  =======
   clock            ss min   ss mean  ss max   ss skew  tt mean  tt skew  ff mean  ff skew
   ===============  =======  =======  =======  =======  =======  =======  =======  =======
   ``core_clk``     3.484    4.014    4.605    1.121    2.215    0.613    1.438    0.389
   ``rxbyte_clk0``  1.446    1.476    1.502    0.057    0.834    0.032    0.567    0.022
   ``rxbyte_clk1``  1.405    1.428    1.457    0.052    0.807    0.029    0.547    0.020
   ``rxbyte_clk2``  1.457    1.486    1.518    0.060    0.841    0.034    0.570    0.024
   ``rxbyte_clk3``  1.440    1.471    1.492    0.051    0.831    0.026    0.565    0.018
   ``ring_clk``     2.128    2.207    2.435    0.307    1.256    0.161    0.829    0.103
   ===============  =======  =======  =======  =======  =======  =======  =======  =======

The 16 SRAM clock pins on ``core_clk`` see 3.629 to 4.255 ns at ss. Run r8
misses both core limits at ss: insertion reaches 4.605 ns against 3.5 ns and
skew is 1.121 ns against 0.6 ns (release 1.0.1's r5c: 4.666 and 1.123 ns).
Core skew misses 0.6 ns at tt (0.613 ns) and meets it at ff (0.389 ns; r5c 0.589 and
0.353 ns). The lane trees meet their limits at every corner, and the ring
tree meets 0.6 ns of skew at ss (0.307 ns). The
record of run r2 gives the cause of the insertion delay: five buffer stages
of 0.5 to 1.7 ns each at ss, the slowest being root cells that balancing made
small. The record of run r4 gives that of the skew: by root branch, the
registers' arrivals spread by up to 0.66 ns within a branch and the
branches' latest arrivals by 0.73 ns, so balancing at the roots alone cannot
reach 0.6 ns. The chip must allow for the core's insertion delay in its own
balancing; the crossings need no phase relation.

Balancing the MAC
~~~~~~~~~~~~~~~~~

The MAC stream budgets assume that the MAC's clock pins see ``core_clk`` at
the mean arrival over all our ``core_clk`` registers, so the chip must balance
the MAC's clock to that mean. The registers behind the ``mac_*`` ports sit
close to it. ``make port-report`` (``flow/report_ports.tcl``) finds them by
their timed paths: the 74 registers that take ``mac_tx_ready`` and
``mac_ptp_time``, among which are the 34 output registers that drive
``mac_tx_data``, ``mac_tx_last`` and ``mac_tx_valid`` (``mac_tx_keep`` is
constant).

.. table:: core_clk arrival at the MAC port registers, run r8, ``make port-report`` (ns)

   ======  ===============  =========  =========  =========  ======  ==================
   corner  mean over all    MAC ports  MAC ports  MAC ports  spread  output registers
           registers        min        mean       max                only, mean
   ======  ===============  =========  =========  =========  ======  ==================
   ss      4.014            3.952      4.339      4.438      0.485   4.325
   tt      2.215            2.180      2.415      2.492      0.311   2.397
   ff      1.438            1.422      1.550      1.605      0.184   1.535
   ======  ===============  =========  =========  =========  ======  ==================

These are late arrivals of the rising edge, measured as ``make clock-tree``
measures them, in ``func`` mode with sign-off's parasitics of r8, one
session a corner. Sign-off reports clock arrival midway between the early
and late arrival: its mean for ``core_clk`` is 3.823 ns at ss, 2.110 ns at
tt and 1.369 ns at ff. The first column is the reference that the SDC
uses for the MAC budgets. If the chip balances the MAC to the mean of the
MAC port registers instead, 0.33 ns later at ss and 0.11 ns at ff, that
difference comes off the setup slack of ``mac_tx_ready`` (0.508 ns at ss)
and off the hold slack of the outputs (0.261 ns at ff).

Sign-off holds every port register of ``core_clk`` (85 in ``func``, SRAM
read-data registers among them) within 0.5 ns of their mean, and r8 meets it:

.. table:: core_clk port registers, run r8 sign-off (ns)

   ======  ==============================  ===============  ===============================================
   corner  mean over the port registers    worst from mean  worst register
   ======  ==============================  ===============  ===============================================
   ss      3.823                           0.403            ``u_input_store/ptp_time_q[9]_reg``
   tt      2.110                           0.274            ``u_slice0/u_line_buffer/dout1_q[5]_reg``
   ff      1.369                           0.200            ``u_slice0/u_line_buffer/dout1_q[5]_reg``
   ======  ==============================  ===============  ===============================================

In run r8 the sixth ECO stage moved the read-clock inverter of
``u_slice0/u_line_buffer`` to an earlier branch of the core tree; before
that step sign-off read that SRAM's ``dout1_q[5]_reg`` 0.709 ns after the
mean at ss and 0.575 ns at tt (``runs/r8_repaired_layout.rst``). Release
1.0.1's r5c read 0.341 ns at ss.

Resets
------

All resets are active low and may be asserted at any time. Each is released
in its own domain through a synchronizer, which ``test_mode`` bypasses.

==============  ===================  ==============
reset           domains              minimum length
==============  ===================  ==============
``rx_rst_n``    four lane domains    320 ns
``core_rst_n``  ``core_clk``         640 ns
``ring_rst_n``  ``ring_clk``         640 ns
==============  ===================  ==============

The minimum is 16 cycles of the slowest clock that the reset must clear, and
every clock must run while the reset is asserted. What a reset of one domain
alone does is given in the specification, section Clocks and resets. In short,
``rx_rst_n`` ends a line in progress as a short line marked with a CRC error,
``core_rst_n`` returns all core logic and the configuration to reset, and
``ring_rst_n`` clears the ring node but keeps the configuration. A request
that the node had queued before a ring reset gets no answer. No port accepts
a transfer while the logic behind it is in reset.

``core_rst_n`` must also reset the MAC's transmit side. A core reset in the
middle of a packet ends the MAC frame without ``mac_tx_last``, and the MAC
must discard that frame.

MAC stream
----------

The MAC takes words on ``mac_tx_valid`` and ``mac_tx_ready`` and may decode
ready combinationally. Inside the block ready drives only the enables of the
output stage. Once a packet has started, its words follow without a gap while
ready is high, so the MAC can send at line rate without an underrun.

Port budgets
------------

Input and output delays are set in ``flow/sdc/interfaces.sdc`` and held by
the limits in ``signoff/bagnoli_venc.limits.toml``. Each PPI lane counts from
its own byte clock at its pin, ``rxbyte_clk<n>``, where the PHY drives clock
and data together, so the lane tree's insertion inside the block is ours to
cover. Every other delay counts from the mean clock arrival over all
registers of its clock, for which the SDC takes the register nearest that
mean as the reference. The delays are the time that the neighbor takes, so a
MAC output delay of 8.3 ns leaves us 4.5 ns from the clock edge to the pin.

=================  ===================================  =================  ==================  ==================
interface          ports                                clock              input max / min     output max / min
=================  ===================================  =================  ==================  ==================
PPI, west          ``ppi<n>_*``                         ``rxbyte_clk<n>``  9.0 / 1.0 ns
MAC, east          ``mac_tx_ready``, ``mac_ptp_time``   ``core_clk``       8.3 / 0.5 ns
MAC, east          ``mac_tx_data``, ``mac_tx_keep``,    ``core_clk``                           8.3 / -0.5 ns
                   ``mac_tx_last``, ``mac_tx_valid``
ring, north        ``ring_in_*``                        ``ring_clk``       16.0 / 0.0 ns
ring, north        ``ring_out_*``                       ``ring_clk``                           16.0 / 0.0 ns
scan, ``func``     ``scan_in``, ``scan_out``            chain's clock      20% of period / 0   40% of period / 0
scan, ``shift``    ``scan_in``, ``scan_out``            chain's clock      10 / 0 ns           20 / 0 ns
=================  ===================================  =================  ==================  ==================

The SDC loads the MAC outputs with 50 fF and every other output with 20 fF,
and drives every input from a ``buf_4``. The resets are bounded at 6.4 ns from their pins to the
synchronizers, like the crossings.

The slack below is from ``make port-report`` on r8: the flow's SDC of each
mode with sign-off's parasitics of r8, read one corner and mode a session.
Each PPI lane counts from its byte clock at the pin, so the lane tree's
insertion (1.41 to 1.52 ns at ss, table above) comes off the hold budget.
The report reads the SDC before the parasitics (``checks/read_design.tcl``),
so its MAC, ring and scan references are the registers nearest the mean
arrival on unloaded wires, which need not be those that sign-off takes on
its extraction; sign-off's own figures are given beside them below.
Setup is taken at ss in ``func`` (in ``shift`` for the shift rows), and hold
is the worst of the three corners.

.. table:: Slack left at the ports, run r8, ``make port-report`` (ns)

   =================  =========  ================================  ======  =========================
   interface          setup      worst setup path                  hold    worst hold path
   =================  =========  ================================  ======  =========================
   PPI inputs         9.452      ``ppi3_data[1]``                  0.762   ``ppi0_data[15]``, tt
   MAC inputs         0.508      ``mac_tx_ready``                  0.079   ``mac_ptp_time[28]``, ss
   MAC outputs        0.278      ``mac_tx_data[23]``               0.261   ``mac_tx_last``, ff
   ring inputs        20.204     ``ring_in_valid``                 0.370   ``ring_in_data[3]``, ff
   ring outputs       20.790     ``ring_out_data[7]``              0.381   ``ring_out_data[6]``, ff
   scan in, func      0.581      ``scan_in[11]``                   0.180   ``scan_in[3]``, ff
   scan in, shift     11.741     ``scan_in[11]``                   0.180   ``scan_in[3]``, ff
   scan out, shift    25.366     ``scan_out[15]``                  0.612   ``scan_out[3]``, ff
   =================  =========  ================================  ======  =========================

Every port budget is met in r8. Each PPI lane, counted from its byte clock at the pin, keeps
0.762 ns of hold slack at worst (tt; 0.764 ns at ss, 0.822 ns at ff) and
9.452 ns of setup at ss, so a PHY that holds its data 1.0 ns after the
clock edge at our pins and launches it within 9.0 ns is captured at every
corner. Sign-off's own figures on the same layout: hold is met at every
corner (least +0.051 ns at ff, +0.078 ns at ss, the PPI inputs from their
pins included), and its least output setup slack is 0.277 ns at ``mac_tx_data[23]`` at ss. The MAC ready path has the least input setup
margin in this report, because ready reaches the enables of the whole
output stage. The scan input in ``func`` has the least of the scan rows,
since a chain that begins with a falling-edge register captures half a
cycle after the rising edge (Scan, below).
``scan_out`` is held low in ``func`` by an AND with ``scan_en``, so it has no
functional path.

Power
-----

The supply nets are ``VPWR`` and ``VGND``. The SRAMs' ``vccd1`` and
``vssd1`` are tied to the same pair. The block's supply pins are its met5
straps, a ``VPWR`` and ``VGND`` pair every 27.2 um running east to west
(1.6 um wide), with met4 straps north to south and met1 rails below. Every
met5 strap runs out to the die edge and is a pin at both ends, 152 pin shapes
per net. Chip integration must feed every strap at its west and east ends.

The specification allows a static drop of 3% of 1.8 V, 54 mV per rail, for
the chip as a whole, and the block's drop adds to the chip's own. The chip
therefore keeps what is left after the figures below.

.. table:: Static IR drop, run r8 sign-off

   ======  ==============  ===================  ==================
   rail    block drop      share of 54 mV       left for the chip
   ======  ==============  ===================  ==================
   VPWR    6.31 mV, 0.35%  11.7%                47.7 mV
   VGND    6.14 mV, 0.34%  11.4%                47.9 mV
   ======  ==============  ===================  ==================

Sign-off computed the drop at the workload's power of 134.5 mW at the typical
corner, of which 52.1 mW in the macros and 31.9 mW in the clock trees, with
every pin shape as an ideal supply (r5c: 132.7 mW, 6.28 mV). The worst
points are the clock root buffers in the middle of the core (``clock_root_0`` at (1702.92, 1079.84) um for ``VPWR``).
If the chip feeds only some of
the straps, the drop must be measured again.

Scan
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, every clock gate is
open, the reset synchronizers are bypassed and the resets must be held high.
All six clocks run at 20 MHz (50 ns). Each chain has one clock, and its ports
are ``scan_in[n]`` and ``scan_out[n]`` on the south edge.

.. table:: Scan chains, run r8 (``make scan-shift``, all 16 pass)

   ==========  ===================================  ==================  ========================
   chains      clock                                flops per chain     ports
   ==========  ===================================  ==================  ========================
   0 to 3      ``rxbyte_clk0`` to ``rxbyte_clk3``   350                 ``scan_in[0:3]``,
                                                                        ``scan_out[0:3]``
   4           ``ring_clk``                         341                 ``scan_in[4]``,
                                                                        ``scan_out[4]``
   5 to 15     ``core_clk``                         981 or 982          ``scan_in[5:15]``,
                                                                        ``scan_out[5:15]``
   ==========  ===================================  ==================  ========================

That is 12,536 scan flops in all. The longest chain takes 982 shift cycles,
49.1 us at 20 MHz, to load or unload. ``flow/stitch.tcl`` orders the flops of
each chain by location after placement and writes the chains to
``build/flow/scan_chains.json``, with each chain's clock and ports and its
flops in chain order, each with its clock edge. Test patterns must be built
from that file, and from the same layout run as the netlist, because the
chains are stitched again in every run.

Chains 5 to 15 begin with the falling-edge registers that capture the SRAM
read data (up to 64 per chain, 256 in all). Such a chain captures
``scan_in`` half a cycle after the rising edge, which is why the scan input
budget is only a fifth of the period. ``make scan-shift`` shifts a pattern
through every chain of the routed netlist.

SRAM macros
-----------

=============================================  =======================================  ================
instances                                      macro                                    use
=============================================  =======================================  ================
``u_input_store/u_bank0``, ``u_bank1``         ``sky130_sram_2kbyte_1rw1r_32x512_8``    input line store
``u_slice<s>/u_line_buffer``                   ``sky130_sram_2kbyte_1rw1r_32x512_8``    previous line
``u_slice<s>/u_rate_buffer``                   ``sky130_sram_1kbyte_1rw1r_32x256_8``    rate buffer
``u_talker/u_tx_buffer0``, ``u_tx_buffer1``    ``sky130_sram_2kbyte_1rw1r_32x512_8``    transmit packets
=============================================  =======================================  ================

Every macro writes on port 0 with the true ``core_clk`` and reads on port 1
with the inverted clock from an inverter beside it. The macros come with a
typical view only (tt, 1.8 V, 25 C), and every SRAM timing figure is an
estimate on that view, derated by 10% at every corner. These figures rest on
it:

- the read path, half a cycle from the address register to ``clk1`` and a
  full cycle from ``dout1`` to its capture register
- setup and hold of every other path into or out of a macro, at every corner
- the clock arrival at the macros' clock pins
- the input transition on the macro inputs, held to 0.5 ns (the view's own
  default limit) by a run-time copy of the view, because no cell meets its
  0.04 ns pin limit, and driven from a buffer beside each pin; in run r8
  no pin is over its slew limit at any corner
- the macro power in the IR drop analysis, where 2.5 mW per macro is assumed

.. table:: SRAM read paths at ss, run r8 (estimates, typical-only view)

   ===========================  ====================  ======================
   macro                        address to ``clk1``   ``dout1`` to register
   ===========================  ====================  ======================
   ``u_input_store/u_bank0``    3.678 ns              4.587 ns
   ``u_input_store/u_bank1``    3.736 ns              4.496 ns
   ``u_slice0/u_line_buffer``   3.889 ns              3.979 ns
   ``u_slice0/u_rate_buffer``   3.560 ns              3.698 ns
   ``u_slice1/u_line_buffer``   3.917 ns              3.811 ns
   ``u_slice1/u_rate_buffer``   3.052 ns              3.550 ns
   ``u_talker/u_tx_buffer0``    2.802 ns              4.585 ns
   ``u_talker/u_tx_buffer1``    3.281 ns              2.734 ns
   ===========================  ====================  ======================

The figures are slacks (``make sram-paths``). At ff the hold slack of
``dout1`` into its capture registers is 6.774 ns or more, and the capture
clock comes at most 0.203 ns after ``clk1`` (limit 0.3 ns, under the view's
smallest ``dout1`` delay of 0.339 ns, since the view has no arc for a change
of ``dout1`` at the rising edge of ``clk1``). A real slow-corner view would
be slower. The kit's older 32x256 macro, which has one, reads thirteen times
slower at 100 C than at its typical corner, which is why the read port has
half a cycle at the address and a full cycle at the data. Gate-level
simulation uses the macros' behavioural models, which return read data 3 ns
after the falling edge of ``clk1``.

What was run
------------

.. table:: Checks on run r8

   ==============================  =============================================  ========
   check                           result                                         verdict
   ==============================  =============================================  ========
   ``signoff run``, all checks     ``SIGNOFF PASS``, 29 checks passed             pass
   setup at ss, ``func``           +0.109 ns                                      pass
   hold at every corner            +0.051 ns at ff, +0.106 ns at tt               pass
   slew and capacitance            no pin over at any corner                      pass
   routing, DRC, LVS, antennas     clean                                          pass
   port skew                       0.403 ns at ss (limit 0.5)                     pass
   clock-pin slew at tt            141 ps (limit 150)                             pass
   static IR drop                  6.31 mV, 0.35%                                 pass
   ``make clock-tree``             ``core_clk`` insertion (4.605 ns) and skew     fail
                                   (1.121 ns at ss, 0.613 at tt, 0.389 at ff)
   ``make gray-buses``             worst 1.631 ns, spread 0.952 ns at ss          pass
   ``make scan-shift``             16 chains, 12,536 flops                        pass
   ``make reset-xcheck``           RTL and final netlist                          pass
   ``make skew``                   5.56 core cycles at worst, RTL                 pass
   ``make skew-netlist``           5.62 core cycles at worst, final netlist       pass
   ``make sram-paths``             8 wrappers, estimates on the typical view      pass
   ``make port-report``            every port budget met; PPI hold 0.762 ns       report
                                   from the pin at worst
   ==============================  =============================================  ========

The netlist lane skew run simulates r8's routed netlist in Icarus with the
PDK's cell models and no cell delays. It measures from each lane word at the
pins to the Q pins of the aligner's output register. It shows that the
function and the latency survive synthesis, scan insertion and layout, but
not the effect of the clock trees' delays, which the crossing constraints and
``make gray-buses`` cover.

The block is not signed off. The sign-off command passes on r8, but our own
core clock tree check misses its insertion and skew limits at ss, and its
skew limit at tt, and meets skew at ff (signoff/pending). Nothing has
been checked against a slow or fast view of the macros in use, since the
kit has none, and dynamic IR drop has not been
analysed. ``make handoff`` has not been run on r8, so the hand-off views
of this tree are not written yet; those of release 1.0.1 (run r7) are of
the earlier RTL and PPI constraints.
