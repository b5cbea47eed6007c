Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who took no part in it and worked concrete cases through it. A
second set of cases came later from another reading of the plan. Each finding
below has its failing case, its severity, the fix now in the specification,
and the test or run that covers it. The README lists which of these tests and
runs exist and pass.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The line buffer was read only two words ahead of the write. A group
       starting at an even pixel needed a word that was addressed too late and
       entered one cycle late, 7 cycles per 6 pixels, 1.71 pixels a cycle for
       two slices.
     - high
     - Read three words ahead of the write, plus one word for each
       previous-line position right of the group; hold previous-line pixels
       from two left of the group in a shift register.
     - Bench run ``workload``, figure ``bench_pixels_per_cycle`` of at least
       1.95; an assertion in ``slice_loop`` that a line-buffer read and write
       never share an address in one cycle.
   * - R2
     - The transmit-buffer read took two stages while ``mac_tx_ready`` reached
       only the output register, so two words were lost at every stall.
     - high
     - Output stage FIFO at the east edge, head register on the pins, ready on
       its enables only, reads issued against a registered free count.
     - Bench run with random and long MAC stalls, every packet compared word
       for word.
   * - R3
     - With no line boundary in the store, a lane reset mid-line, a short or
       long line, or a dropped line made every later packet straddle two
       lines.
     - high
     - Per-slice half-line descriptors with word count and status; slices
       close at the count and pad short halves; words past 1,920 pixels are
       discarded; the store drops whole half-lines only.
     - Bench run ``errors`` (short and long lines, the next frame clean) and
       the reset run with ``rx_rst_n`` mid-line.
   * - R4
     - During ``core_rst_n`` alone, or with a full request FIFO, the ring node
       still took requests and lost them.
     - medium
     - The node takes no request it cannot queue and returns it as not
       accepted.
     - Reset run with ring traffic during ``core_rst_n``; back-to-back
       requests that fill the request FIFO.
   * - R5
     - Coding starts before a line's CRC is known, so a line with a bad CRC
       was sent as good.
     - medium
     - Header and CRC status travel with the line to the talker, which marks
       both packets and counts the line.
     - Bench run ``errors``: packets of the bad line marked, counter
       incremented, the next line clean.
   * - R6
     - ``core_rst_n`` during a packet ended the MAC frame without
       ``mac_tx_last``.
     - medium
     - The integration notes require that ``core_rst_n`` also resets the
       MAC's transmit side.
     - Reset run during a packet: no transfer while in reset, the first
       packet after reset complete with ``mac_tx_last``.
   * - R7
     - The SRAM read had half a cycle on a typical-only view, and the address
       and mask pins' 0.04 ns transition limit failed on 172 pins.
     - high
     - Read port on the inverted core clock, address half a cycle from a
       register beside the macro; the transition limit listed as a macro-pin
       exception with its reason.
     - Sign-off timing at the slow corner; the read paths reported in a run
       record and marked as estimates on a typical-only view.
   * - R8
     - History-array gates nested under slice gates put 3.66 ns into a clock
       path before wire, over the 3.5 ns insertion target.
     - medium
     - Every gate fed from the ungated tree, enables ANDed, at most one gate
       in any clock path.
     - Insertion-delay script at the slow corner.
   * - R9
     - The plan's macro pin sides were wrong: ``dout1`` is on the north face
       only.
     - low
     - Pin sides taken from the LEF; transmit buffers face each other across
       the centerline; line and rate buffers oriented so that both ports reach
       the loop core.
     - CI floorplan check of macro orientation; global route with no
       overflow.
   * - R10
     - The loop-stage budget left out the 0.6 ns core skew.
     - low
     - 10.0 ns of logic per loop stage.
     - Placed and routed setup at the slow corner with scan flops, OCV and
       uncertainty.
   * - R11
     - One buffer between the MAC output flops and the pins gives about
       0.30 ns of hold at the fast corner, against 0.55 ns needed.
     - low
     - Up to two delay cells on each MAC output.
     - Sign-off output hold in ``func`` at the fast corner.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At a word a cycle, a four-entry output FIFO runs empty inside a
       packet: a pop reaches the free count a cycle later and a read takes
       five cycles to land, so ``mac_tx_valid`` fell for two cycles every four
       words. A bench that compares only transferred words would not notice.
     - high
     - Eight-entry output FIFO (six is the least); ``mac_tx_valid`` stays high
       from a packet's first word to its last while ready is high.
     - Bench assertion in every run that valid never falls inside a packet
       while ready is high.
   * - S2
     - The macros hold ``dout1`` only until the next rising edge of ``clk1``.
       With the read port on the inverted clock, data captured a full cycle
       later had already gone.
     - high
     - ``dout1`` is captured by a register on the inverted clock at the next
       ``clk1`` rising edge and moved to a ``core_clk`` register half a cycle
       later.
     - Gate-level simulation with the kit's macro model; the half-cycle
       ``dout1`` path in sign-off timing.
   * - S3
     - An asynchronously asserted reset of one side of a crossing FIFO
       cleared its pointer while the other side was still reading, which could
       execute a corrupt or repeated register write.
     - high
     - Pointers have no asynchronous reset. Each side stops at once on its own
       reset and within a synchronizer delay on the other's, and clears its
       pointers after 4 of its own cycles.
     - Reset runs with each reset alone in mid-traffic and at its minimum
       length.
   * - S4
     - A request taken by the ring node before a core reset was lost without
       an answer, so the ring controller waited forever.
     - medium
     - The node keeps each outstanding request's command and address and
       answers it with status 2 (lost in reset) when the core enters reset.
     - Reset run with ring requests outstanding during ``core_rst_n``.

Findings during implementation
------------------------------

These came from the model, the testbench and the first placements, and
changed the specification the same way as the review findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - With unit ``k`` of group ``g`` on substream ``(k + g) mod 4``,
       substreams 0 and 2 always took the chroma units with two residuals,
       reached the guard first and forced 346 skip groups in the workload.
     - high
     - Substream ``(k + g + (g div 4)) mod 4``; the workload now has no skip
       group.
     - Reference model and every bench run compared word for word.
   * - I2
     - The crossing FIFO's read side read its flop storage straight into the
       aligner's pop logic: an 8.5 ns crossing path at placement against the
       6.4 ns bound.
     - high
     - A read-side output register; the lane alignment latency becomes 5.56
       core cycles at worst against 8.
     - Placement timing; lane skew run.
   * - I3
     - The four-cycle pointer clear of the plan is too short where the other
       clock is slow: the core side of a ring FIFO cleared before the ring
       side could have stopped.
     - medium
     - The clear waits three of the other side's cycles plus one of its own:
       6 core cycles against a lane, 12 against the ring.
     - Reset runs; the reasoning in the specification.
   * - I4
     - Clock gates closed during reset, so gated flops saw no clock edge while
       their reset was held from time zero and kept wrong values in a
       two-state simulation from a zero start.
     - medium
     - The slice and talker gates are open while reset is asserted.
     - Every bench run from a zero start; four-state reset check.
   * - I5
     - A short line brought the next line early enough that the store had to
       drop a half-line, which the reference model does not predict.
     - low
     - Test cases keep a full line's slot for every long packet, as a
       camera's fixed line period does.
     - Bench run ``errors``.

Findings from the first full pass
---------------------------------

These came from reading the reports and the layout picture of run r1 (first
route, clock trees and sign-off run). Figures after each fix are in the run
records named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Logic packed at a density of 0.5 round the middle with the core's
       corners empty, and global routing planning met1 at 80% of its tracks:
       126,805 violations after the router's first pass, 78,447 of them met1
       shorts, at 13 minutes an iteration.
     - high
     - Global placement at 0.35 with a site of padding on each side of every
       cell; line buffers moved 300 um east, clear of the input banks' read
       ports; the channel between the input banks widened from 62 to 110 um;
       buffer trees for nets of more than 200 loads; a full detailed route
       with antenna rounds after it.
     - The router's first-pass count and time; sign-off routing, DRC, LVS and
       antenna checks.
   * - V2
     - One gate at the root of each slice's 3,900 registers with six levels
       below it: core insertion 5.07 to 7.09 ns and 2.02 ns of skew at ss.
     - high
     - Each RTL gate copied once per cluster of at most 10 registers, every
       copy on the gate's enable and test enable; free registers behind clock
       buffers at the same depth; two levels of clkbuf_16 clusters and root
       buffers at the middle of the core logic; early branches sized down.
       On the routed database (run r4, ``flow/eco_final.tcl``) a clkbuf_16
       at the roots' centre ends the trunk, which had left 1.13 ns of slew
       at the 37 root inputs at ss. Skew is still over its limit (see
       ``signoff/pending``, ``clock_tree``).
     - ``make clock-tree`` at ss, tt and ff; ``make gray-buses``.
   * - V3
     - The SRAM read-clock inverter (clkinv_4) drove ``clk1`` and 32
       registers: 1.77 ns of slew at ``clk1`` at ss, 751 ps at tt on 258 clock
       pins, port registers 1.458 ns from the mean.
     - high
     - A clkinv_16 beside the macro's ``clk1`` pin, as a leaf of its own
       behind a gate copy or buffer that drives it alone. On the routed
       database (run r4, ``flow/eco_final.tcl``) the inverter drives one
       clkbuf_8 per group of at most 8 of its sinks within 130 um, ``clk1``
       among them, and takes the input of the leaf buffer that drove it
       alone, so that the branch keeps its number of stages: r3 had 164
       register clock pins over 150 ps at tt behind the inverters, r4a and
       r4g none. In r4g one ``clk1`` pin, 95 um from the buffer it shared,
       still had 164 ps at tt, so run r5 (``flow/eco_buffer.tcl``) gives
       ``clk1`` a clkbuf_8 of its own beside the pin wherever the shared
       buffer stands more than 20 um away (five macros).
     - Sign-off clock slew and port-register skew; ``make clock-tree`` clock-pin
       slew at tt; SRAM read report at ss and ff.
   * - V4
     - Macro inputs were held to the SDC's 1.5 ns, against a view whose
       tables end at 0.04 ns and whose default limit is 0.5 ns.
     - medium
     - The view's 0.04 ns limit becomes 0.5 ns in the run-time copy (OpenSTA
       takes no transition limit on a pin from the SDC), and every macro input
       has a buf_4 of its own beside its pin. SRAM timing is marked as an
       estimate.
     - Sign-off electrical check against the copy's limits.
   * - V5
     - The outline was recomputed from each netlist.
     - medium
     - Outline fixed at the freeze figures in the floorplan script.
     - Sign-off goal ``die_area_um2``; ``make utilization``.
   * - V6
     - CI took about 32 minutes, placement with setup repair alone 14.
     - medium
     - CI's flow stops at a legal global placement; bench, mutants and
       coverage run beside it.
     - CI time of each landing.
   * - V7
     - Resets were asserted at random points only.
     - medium
     - A sweep of each reset alone and of all three together over every cycle
       of one lane-buffer transfer and one ring request and response.
     - Bench reset runs.
   * - V8
     - No ``runs/signoff.csv``.
     - low
     - Written with ``--record`` from a whole sign-off run.
     - Sign-off record check.

Review of the leaf-gated clock tree
-----------------------------------

The clock structure of V2 and V3 was read against the requirements, the plan
and the limits before it was built, with the cell views and a small tree-builder
experiment. The findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 24 registers on a sdlclkp_4 (about 45 fF with wire) give 145 to 200 ps
       of slew at tt, against 150 ps.
     - high
     - At most 10 registers within 60 um on a leaf.
     - ``make clock-tree`` clock-pin slew at tt.
   * - C2
     - The read inverter under a shared leaf is one stage late (0.2 to 0.3 ns
       at ss) and its registers are port registers for sign-off.
     - high
     - Each inverter is a leaf of its own, behind a cell that drives it alone.
     - ``make clock-tree``; sign-off port-register skew.
   * - C3
     - The view has no arc from the rising edge of ``clk1`` to ``dout1``
       changing, so the hold of the capture register after ``clk1`` rises is
       not timed.
     - medium
     - The inverter drives ``clk1`` and the capture registers from one net
       beside the macro; the arrival difference is reported with the SRAM
       read paths as an estimate.
     - ``make sram-paths`` fails when a capture clock comes more than
       0.3 ns after ``clk1`` at ff, under the smallest ``dout1`` delay the
       view gives (0.339 ns). On r1's database the latest was 0.061 ns, and
       ``make sram-paths-bad`` (two delay cells ahead of line buffer 0's
       capture flops, 0.963 ns) fails it.
   * - C4
     - A stage costs 0.44 to 0.65 ns at ss, not 0.3, and the builder's binary
       H-tree needs five or six levels over about 1,300 leaf inputs.
     - medium
     - Own levels of 16 and 8 with root buffers in parallel, so five cells
       from the pin to a register.
     - ``make clock-tree`` insertion at ss.
   * - C5
     - Unequal clusters give unequal leaf loads.
     - medium
     - Clusters are cut at the median count.
     - ``make clock-tree`` skew.
   * - C6
     - No clock buffer matches sdlclkp_4 exactly (57 ps at ss, 45 fF).
     - low
     - Carried in the skew budget; early branches are sized down.
     - ``make clock-tree`` skew.
   * - C7
     - The builder skips a net whose loads are its own buffer types, and
       leaves unplaced loads off.
     - medium
     - Leaf cells are made with odb and placed before the builder runs; the
       builder is given the lane and ring nets only.
     - CTS log.
   * - C8
     - ``clk0`` could join a gated cluster.
     - low
     - Sinks are clustered within their own net, gated or free.
     - Sign-off equivalence.
   * - C9
     - Clock power rises with the always-running tree above the gates.
     - low
     - Measured in the workload run.
     - Sign-off power figure.

Cases that held
---------------

The input store's bank split and read sharing, the 105-word shortfall of a
single FIFO, three words of lane skew, Gray pointers across resets, the reset
minimum lengths, the outline, the 3.4 mm clock distance and the static IR drop
with met5 fed at both ends were worked through and held.
