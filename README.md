# Bagnoli-VENC

Bagnoli-VENC is the video encoder and IEEE 1722 talker of a zonal camera
bridge. It receives a 1080p60 YCbCr 4:2:2 stream on four MIPI CSI-2 D-PHY
lanes, codes each line in two DSC-style slice encoders at 8 bits per pixel, and
sends two compressed-video packets a line to the Ethernet MAC. The block,
`bagnoli_venc`, is one flat level in sky130hd with eight SRAM macros and a
78.125 MHz core clock.

![Routed layout](runs/r8_final.png)

The picture is met1 to met4 of the GDS of run r8 (see [runs](runs/runs.rst)),
drawn by `flow/gds_image.py` (`make gds-image`), with the eight SRAM macros in
red.

## Status

The design of this tree is laid out in run r8
([record](runs/r8_repaired_layout.rst)): the RTL of commit cc3c331, in which
the ring node removes a frame broken by an idle cycle and discards its input
after reset until an idle input cycle, and the packet builder takes every
header field from the registers in one cycle; the PPI inputs timed against
each byte clock at its pin; and the flow of commit f5ea618, whose six ECO
stages repair the route on parasitics extracted as sign-off extracts them.
The bench checks for the three RTL faults fail on release 1.0.1's RTL and
pass on this RTL ([record](runs/t4_ring_header_checks.rst)).

In a clean clone of commit 3ea0132 beside the locked limits, with the
build folder of run r8, `make signoff SIGNOFF_FLAGS=--record JOBS=14`
(started 06:05 UTC; the sign-off command printed its verdict at 07:04 UTC) ended in `SIGNOFF PASS` with 29 checks passed and the lock
compared ([excerpt](runs/r8_signoff.txt)); `--record` wrote
`runs/signoff.csv`. The PPI inputs are timed against each byte clock at
its pin, with no pending row for them. Two earlier sign-off runs of r8
failed: at be823cb on one SRAM read-data register's port skew and on the
shift-mode PPI budget of our configuration, and at 9bb89cd on that budget
alone; the sixth ECO stage's read-clock step and a shift-mode PPI entry
against the lanes' mean arrival repair them ([record](runs/r8_repaired_layout.rst)).
The last commit of the code, ab55ff1, raises that entry's minimum from
0.5 to 1.0 ns, so that CI's early check with ideal clocks holds too;
`signoff run --only sdc` on the same database passed with it
(`PASS  sdc  27 of 27 items passed`), and the whole run was not repeated.

The block is **not signed off**: our own core clock tree check misses at ss
and tt (`signoff/pending`, below).

- Setup at ss is met by 0.109 ns in `func` (release 1.0.1: 0.002 ns) and
  by 1.350 ns in `shift`; hold is met at every corner (+0.051 ns at ff,
  +0.106 ns at tt, +0.078 ns at ss), the PPI inputs timed from their pins
  included.
- No pin is over its slew or capacitance limit at any corner (worst
  1.497 ns at u_csi2_rx/_3011_/A (limit 1.5 ns) and 81.44 fF at g_lane[1].u_lane_buffer/_1629_/X (81.49 allowed) at ss).
- Routing, antennas, DRC and LVS are clean; the static drop is 0.35% on
  `VPWR` and 0.34% on `VGND`.
- Our own checks on the same database: scan shift, four-state reset (RTL and final netlist), lane and ring clock trees, clock-pin slew, Gray buses, utilization and the SRAM read report pass; the core clock tree check misses its insertion and skew limits at ss (3.484 to 4.605 ns and 1.121 ns, against 3.5 and 0.6 ns) and its skew limit at tt (0.613 ns), and meets skew at ff (0.389 ns).

The RTL last changed at commit cc3c331. The flow's synthesis gives 111,593
cells (sign-off counts 111,585); the statement of work estimated
37,000, the plan was corrected to 111,000 after the first synthesis (each
slice encoder is about 41,000 cells), and the locked ceiling is 222,000.

## Release 1.0.1

Release 1.0.1 is the design of commit 489c0d0, whose message starts with
"Release 1.0.1", laid out in runs r5c to r7
([release run](runs/r7_release_run.rst)): `SIGNOFF PASS`, not signed off
for the core clock tree. Its RTL holds the three faults that commit
cc3c331 repairs, and its constraints count the PPI minimum input delay
from the lane trees' mean arrival rather than from the byte clock at the
pin, which asks the PHY to hold its data about 1.4 ns longer at ss than
the requirement grants. This tree keeps release 1.0.1's ports, pin order,
outline and power grid; the hand-off views that `make handoff` writes
from it replace release 1.0.1's (not yet written for r8, below).

Closed: the sign-off command (lock, design, size, bench, coverage, structure, equiv, placement, crossings, mutants, rtl, antenna, gatesim, grid, parasitics, electrical, slack, corners, power, macros, exceptions, clocks, constrained, sdc, ir, routing, lvs, drc, goals); our own scan shift,
four-state reset (RTL and final netlist), lane and ring clock trees,
clock-pin slew, Gray bus and utilization checks; the SRAM read report; the
lane skew bound on the RTL and on the final netlist.

Open, each with its reason in the runs named:

- The core clock tree: insertion 3.484 to 4.605 ns and skew 1.121 ns at
  ss against 3.5 and 0.6 ns, and skew 0.613 ns at tt; skew is met at ff
  (0.389 ns) (`signoff/pending`; four attempts at the tree
  in runs r1 to r4, `runs/r4_eco_final.rst`). Run r8's tree came out of
  the tree builder with one root 1.1 ns late on the routed wires, which the
  first ECO stage now mends (`runs/r8_repaired_layout.rst`); the spread
  within and between root branches still exceeds what balancing at the
  roots can take up.
- The router's first pass left 111,180 violations against the aim of a
  few thousand (review finding V1); the route converged to none in 17
  passes all the same (`runs/r8_repaired_layout.rst`).
- Setup at ss is met by 0.109 ns only; any change of the route or of the
  parasitics should be timed again before the views are used. The route
  of r8 detours widely (nets with up to ten times their pins' half
  perimeter of wire), which the fifth ECO stage buffers at the driver.
- The first five ECO stages read the constraints before their extraction,
  so that the interfaces' mean-arrival reference is chosen on unloaded
  wires and their hold figure at ports is not sign-off's; only the sixth
  stage reads them again (`runs/r8_repaired_layout.rst`).
- Our own checks and `make port-report` read the SDC before the
  parasitics (`checks/read_design.tcl`), so the MAC, ring and scan
  references they time against are chosen on unloaded wires and need not
  be sign-off's; their interface figures are reports, and sign-off's slack
  check is the one that binds.
- The shift-mode PPI budget of `signoff/bagnoli_venc.toml` (1.0 / 7.5 ns
  against the lanes' mean arrival) is the functional budget from the pin
  translated by the lane insertion that run r8 measured; a change of the
  lane trees needs it recomputed. The lock gives no shift-mode PPI
  budget, and a file that is not locked may not count from the pin.
- Mutants 2, 27 and 107 of sign-off's draw survive the bench (107 is the
  mutant that release 1.0.1's draw numbered 106; `tests/formal` keeps that
  number), and a bench may not look inside the design. `make mutant-proofs`
  proves on the RTL that each changes no output of the module that holds
  it, so that no bench can catch it (`runs/t2_mutant_proofs.rst`, and again
  on the current RTL in CI); the proofs rest on a model of the clock gate
  cell and on free SRAM read data, read sign-off's mutants from the RTL
  text rather than from its mutated netlists, and leave the RTL assertion
  in `rtl/line_window.sv` unproven.
- A burst of 1 to 3 bytes leaves start words in the aligner that it drops
  after 15 core cycles, and a simulation of the lane units alone (outside
  the bench, not kept) lost the next burst's alignment with up to 10 lane
  cycles of `ppi<n>_active` low between the bursts, 13 with three words of
  lane skew. The D-PHY's least gap between bursts, about 15.4 lane cycles at
  800 Mbit/s a lane, is longer, but by only about 1.4 lane cycles with full
  skew.
- The bench catches mutants 9 and 13 with one generated frame (picture
  seed 147, the only one of 359 seeds tried whose flush order reaches
  mutant 13's case); another frame may not.
- A crossing FIFO whose pointer clear is shortened passes every bench run,
  since zero-delay simulation cannot resolve a synchronizer a cycle late
  (`runs/t1_bench_mutants.rst`). `make crossing-proofs` checks the clear
  formally with a synchronizer that may resolve an edge late
  (`runs/t3_crossing_clear.rst`): the request and response FIFOs are
  proven, but on the lane buffer the assertion on the data and order of
  the words was not proven after 46 minutes (no failure in 48 steps), so
  `make crossing-proofs` fails at that task and is not in CI. In that
  model a read-side clear of 2 cycles also proves on the request FIFO, so
  a shortened clear is not the risk; a clear that comes too late for the
  shortest reset is, and its twin fails.
- `make handoff` has not been run on r8, so the hand-off views of this
  tree are not written; it did not fit in the time left for this landing.
- SRAM timing and power rest on the kit's typical-only views and are
  estimates; dynamic IR drop was not analysed; no hand-off view has been
  read into a chip-level run.
- `flow/grt.tcl` still gives each global route call its own congestion
  report name, which the router keeps as a pointer (the fault that
  stopped run r6 in an ECO stage, `runs/r6_clean_rebuild.rst`). It writes
  through that pointer only when congestion is left, which it was not in
  any run since r2c; fixing it changes an input of the route and would
  repeat it.

## Targets and measured results

Unless a row says otherwise, figures are from run r8: a clean clone of
commit 3ea0132, `make signoff SIGNOFF_FLAGS=--record JOBS=14` with the
flow's stages taken from their content stamps (every stage of r8 up to the
fifth ECO stage built from an empty build folder in a clone of cc3c331 and
its later commits, the sixth at f5ea618 in a copy of that folder), and our
own checks on its database (sign-off's own extraction; ss 100 C 1.60 V, tt 25 C 1.80 V, ff
-40 C 1.95 V). Release 1.0.1's figures (run r5c, repeated by r6 and r7)
are given where they show the change.

| target | limit | measured | source |
|---|---|---|---|
| throughput, `bench_pixels_per_cycle` | at least 1.95 | 1.9787 | r8 sign-off, goal |
| last lane word to aligned word | at most 8 core cycles | 5.56 (RTL, 4 seeds); 5.62 on r8's final netlist, 8 seeds (r5c 5.62) | `make skew` in CI; `make skew-netlist` on r8's `final.v` (`runs/r8_skew_netlist.txt`) |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% (survivors 2, 27, 107, each proven to change no output of its module) | r8 sign-off (t4 on f70a4ec: 93.3% / 95%); proofs `make mutant-proofs` (`runs/t2_mutant_proofs.rst`) |
| coverage, lines / branches | 90% | 99.17% / 98.80% | r8 sign-off (t4: 99.17% / 98.80%) |
| bench runs | at most 12, under 40 s | 12 runs, 10.4 s of simulation | t4 (`runs/t4_ring_header_checks.rst`) |
| gate simulation, synthesized and final netlists | pass | pass, 24 of 24 | r8 sign-off |
| equivalence, RTL match, structure, crossings | pass | pass | r8 sign-off |
| cells at synthesis | about 111,000 (corrected plan), ceiling 222,000 | 111,585 | r8 sign-off |
| starting utilization | 45% | 45.17% | r8, `make utilization` |
| final utilization (cells and macros over the core) | at most 70% | 47.85% (sign-off: 48.97%) | r8, `make utilization` (r5c 47.43%) |
| outline | 3:2, die at most 6,527,000 um2 | 3,102.24 x 2,067.20 um core, die 6,526,580 um2 | r8 sign-off, goal |
| setup, func, ss | no violation | +0.109 ns (r5c +0.002 ns) | r8 sign-off |
| setup, shift, ss | no violation | +1.350 ns | r8 sign-off |
| hold, func and shift | no violation | +0.051 ns at ff, +0.106 at tt, +0.078 at ss (r5c: +0.058 at ff) | r8 sign-off |
| PPI inputs from the byte clock at the pin | 9.0 ns max, 1.0 ns min; hold at ss and ff | hold 0.762 ns at worst (tt; 0.764 at ss, 0.822 at ff), setup 9.452 ns at ss, each lane from its byte clock at the pin | r8, `make port-report` |
| core_clk skew | 0.6 ns | 1.121 ns at ss (missed; r5c 1.123); 0.613 at tt (missed; r5c 0.589), 0.389 at ff (met; r5c 0.353) | r8, `make clock-tree` |
| insertion delay, ss | 3.5 ns core, 3.0 ns lanes | core 3.484 to 4.605 ns (missed; r5c 3.543 to 4.666); lanes 1.518 max | r8, `make clock-tree` |
| other domains' skew | 0.6 ns | lanes 0.051 to 0.060 at ss; ring 0.307 at ss (r5c 0.500) | r8, `make clock-tree` |
| port registers from the mean clock arrival | 0.5 ns (core), 1.2 ns (ring) | core_clk 0.403 ns at ss, 0.274 at tt, 0.200 at ff (before the read-clock step: 0.709 at ss, missed; r5c 0.341); ring_clk 0.217 ns at ss | r8 sign-off |
| clock-pin slew, tt | 150 ps | 141 ps at registers, none over (r5c 141 ps); 141 ps with the SRAM clock pins in `make clock-tree` | r8 sign-off; r8, `make clock-tree` |
| slew and capacitance, every corner | none over | none over; worst 1.497 ns at u_csi2_rx/_3011_/A (limit 1.5 ns) and 81.44 fF at g_lane[1].u_lane_buffer/_1629_/X (81.49 allowed) | r8 sign-off |
| port budgets, every interface | met | every budget met; least setup 0.278 ns (`mac_tx_data[23]` at ss), least hold 0.079 ns (`mac_ptp_time[28]` at ss), both against the report's references (see Open); PPI as above | r8, `make port-report` (`runs/r8_port_report.txt`) |
| Gray bus delay and spread | 6.4 ns, 1.5 ns | worst 1.631 ns, spread 0.952 ns (ss; r5c 1.682 and 1.108) | r8, `make gray-buses` |
| SRAM read paths (estimates, typical-only view) | positive slack; capture clock at most 0.3 ns after `clk1` | setup slack 2.802 ns or more (address) and 2.734 ns or more (data) at ss; hold 6.774 ns or more and capture clock at most 0.203 ns late at ff | r8, `make sram-paths` |
| static IR drop | 3% per rail | 0.35% `VPWR`, 0.34% `VGND` | r8 sign-off |
| power, workload | | 134.5 mW at tt (r5c 132.7) | r8 sign-off |
| global route overflow | none | none | r8 `grt.log` |
| router's first pass | a few thousand | 111,180 (missed); the route then converges to 0 after 17 passes | r8 `route.log` |
| routing, DRC, LVS, antennas | clean | clean | r8 sign-off |
| CI time | about 20 minutes | 8 passed, 0 failed, 626 s | clean clone of the code of this landing (commit ab55ff1), `.ci/run` with an empty HOME at the lowest priority beside r8's sign-off run, started 06:25 UTC |
| scan shift through every chain | pass | pass, 16 chains, 12,536 flops | r8, `make scan-shift` |
| four-state reset check, RTL and final netlist | no unknown control output | pass | r8, `make reset-xcheck reset-xcheck-netlist` |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, mutant and coverage checks on the RTL, and the lane skew run |
| `make cases` | writes the testbench's inputs and expected packets from the reference model into `tests/cases/` |
| `make flow-gpl` | synthesis, floorplan, power grid, scan replacement and a legal global placement into `build/flow/` (where CI stops) |
| `make flow-place` | the same, then slew, capacitance and setup repair of the placement |
| `make early` | sign-off's early check of the constraints and taps on the globally placed database |
| `make check-floorplan` | holds the globally placed design to the floorplan and scan targets |
| `make gds` | the rest of the flow: scan stitching, clock tree, global and detailed route with antenna rounds, the six ECO stages, fill, final database and GDS |
| `make eco` | the first ECO stage on the routed database (`flow/eco.tcl`): parasitics extracted as sign-off extracts them, high-fanout chains rebuilt as trees, clock root, leaf and port-buffer fixes, timing and electrical repair, the changed nets routed again |
| `make eco-fix` | the second ECO stage (`flow/eco_fix.tcl`): the read clocks made whole again and repair on the first stage's route |
| `make eco-route` | the third ECO stage (`flow/eco_route.tcl`): a whole global route, then the router for the nets that the first stage left without a wire |
| `make eco-final` | the fourth ECO stage (`flow/eco_final.tcl`): antenna diodes left far from their nets moved beside their pins, a buffer at the core trunk's end, a clock buffer per group of each read clock's sinks, a ring register moved down to a leaf, then three rounds of repair and reroute, each on the parasitics of the route before it |
| `make eco-buffer` | the fifth ECO stage (`flow/eco_buffer.tcl`): buffers for the nets over their slew or capacitance limits on its own extraction (beside the driver where the wire detours), a buffer behind heavily loaded drivers on the worst setup paths, and a clock buffer beside SRAM `clk1` pins, in rounds until none is left |
| `make eco-close` | the sixth ECO stage (`flow/eco_close.tcl`): the constraints read again on its extraction, so that the interfaces' mean-arrival references are those sign-off takes; a read-clock inverter on a late branch moved to an earlier level-1 clock net; a buffer beside the pin of each input port whose net is near its slew limit; hold repair with 0.05 ns of margin; its database is the final one (`FINAL_SOURCE` in `flow/flow.mk`) |
| `make signoff` | `make gds`, then `signoff run signoff/bagnoli_venc.toml`, then our own checks, the SRAM read report and their failing twins; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the views for chip integration into `build/handoff/`, after `make signoff`: GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supplies, SPEF and SDC per mode |
| `make skew-netlist` | the lane skew run on the final netlist with the kit's cell models |
| `make crossing-proofs` | formal check of the crossing FIFOs' pointer clear with a synchronizer that may resolve an edge late, per instance; it fails at the lane buffer, whose proof does not close within its hour (listed under Open); `make crossing-proofs-bad` must fail on a clear that comes too late |
| `make mutant-proofs` | formal proofs (SymbiYosys) that the mutants which the bench leaves alive change no output of their module; `make mutant-proofs-bad` must fail on a changed copy of each |
| `make own-checks` | our own checks on the final database: scan shift, four-state reset (RTL and netlist), clock trees, Gray buses, utilization |
| `make own-checks-bad` | each own check on a deliberately bad design, passing only if the check fails |
| `make sram-paths` | the SRAM read paths on sign-off's parasitics: setup at ss, and at ff the hold of the read data and how late the capture clock comes after `clk1` (review findings R7, V3, C3); `make sram-paths-bad` must fail on a late capture clock |
| `make port-report` | for the integration notes, after `make signoff`: `core_clk` arrival at the MAC port registers against all registers, and the worst setup and hold slack of each interface's ports, one session a corner and mode, into `build/handoff/port_report.txt` |
| `make pin-orders` | the pin order of each edge for the neighbours, from the final database, in `build/handoff/pin_order_<edge>.txt` |
| `.ci/run` | what CI runs on every landing: cases, `make test`, the mutant proofs and their failing twins, the flow through global placement and its checks |

Each flow stage saves its database in `build/flow/` and reruns only when the
content of its inputs changes. `build/` is not part of the repository.

Tools the project needs, all on the `chip` machine image: the `signoff`
command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with
`read_slang`, SymbiYosys (`sby`) with Yices and ABC, OpenROAD with OpenSTA, KLayout with its Python module, Python
3.11, GNU make, and the sky130A PDK with its SRAM macros under `$PDK_ROOT` and
the OpenROAD flow platform files under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bagnoli_venc.sv` is the top |
| `tb/` | the self-checking testbench and the lane skew bench |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | generated test inputs and expected packets |
| `tests/formal/` | the crossing clear check and the mutant proofs: miters, the facts they rest on, models of the clock gate and SRAMs, and the scripts that write the mutated copies |
| `flow/` | one script per flow stage, from synthesis to GDS, and the constraints in `flow/sdc/` |
| `checks/` | our own checks and their make rules (`checks/checks.mk`), with the scripts that make their bad designs |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table, run records, report excerpts and the layout picture |
