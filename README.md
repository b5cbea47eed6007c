# Bagnoli-VENC

Bagnoli-VENC is the video encoder and IEEE 1722 talker of a zonal camera
bridge. It receives a 1080p60 YCbCr 4:2:2 stream on four MIPI CSI-2 D-PHY
lanes, codes each line in two DSC-style slice encoders at 8 bits per pixel, and
sends two compressed-video packets a line to the Ethernet MAC. The block,
`bagnoli_venc`, is one flat level in sky130hd with eight SRAM macros and a
78.125 MHz core clock.

![Routed layout](runs/r5c_final.png)

The picture is met1 to met4 of the GDS of run r5c (see [runs](runs/runs.rst)),
drawn by `flow/gds_image.py` (`make gds-image`), with the eight SRAM macros in
red. It is the route of release 1.0.1: run r6 built the same GDS again from
an empty build folder (the same records but for their date stamps), and the
release run r7 did so once more; `flow/gds_image.py` drew this picture from
r7's GDS byte for byte.

## Status

The RTL and constraints of this tree are newer than release 1.0.1's layout.
Commit cc3c331 repairs the ring node (a frame broken by an idle cycle is
removed, and after reset input bytes are discarded until an idle input
cycle) and the packet builder (every header field is taken from the
registers in one cycle), and times the PPI inputs against each byte clock
at its pin, as the renewed lock asks. The bench checks for the three RTL
faults fail on release 1.0.1's RTL and pass on the repaired RTL
([record](runs/t4_ring_header_checks.rst)). The layout of the repaired
design, run r8 ([record](runs/r8_repaired_layout.rst)), has not yet
reached sign-off: its record gives the stages reached. Until it has, the
layout figures in this README are those of release 1.0.1 (runs r5c to
r7), built from the RTL before cc3c331 and with the PPI inputs timed from
the mean clock arrival.

Sign-off passes from a clean checkout, but the block is **not signed
off**: our own core clock tree check still misses at ss. Run r6
([record](runs/r6_clean_rebuild.rst)) built the whole flow from an empty
build folder in a fresh clone (stages through the route at commit 02aae38,
the five ECO stages and everything after them again at 0fe1952 and
98987a6, after a fault of the global router stopped the fourth ECO stage):
`make signoff SIGNOFF_FLAGS=--record JOBS=14` ended in `SIGNOFF PASS` with
29 checks passed, and `--record` wrote `runs/signoff.csv` byte for byte as
committed. Every database of r6, from synthesis to the final one, is byte
for byte that of run r5c ([record](runs/r5_eco_buffer.rst)), which had
taken its stages from content stamps built in other folders, and the GDS
differs only in its date stamps. So r5c's figures below are r6's too:
release 1.0's route of run r2c, repaired by five ECO stages on the routed
database (`make eco`, `make eco-fix`, `make eco-route`, `make eco-final`,
`make eco-buffer`). The only check that fails is our own core clock tree
check, which `make signoff` reports with status 1.

Run r7 ([record](runs/r7_release_run.rst)) is the release run of release
1.0.1: in a clean clone of the release commit 489c0d0, with an empty build
folder, `make gds` built the whole flow in one sitting (284 minutes), and
`make signoff SIGNOFF_FLAGS=--record JOBS=14` ended in `SIGNOFF PASS` with
28 checks passed (the lock check found no locked file beside the clone and
printed N/A, as in CI) and rewrote `runs/signoff.csv` byte for byte as
committed. Its figures are r6's and r5c's, our own checks gave r6's
verdicts (only the core clock tree misses), and `make handoff`,
`make port-report` and `make skew-netlist` (5.62 core cycles) ran in the
same clone.

- Setup at ss is met by 0.002 ns (r4g missed by 0.018 ns, r3 by 1.159 ns,
  r2c by 1.265 ns), on `history_match`'s compare cone in slice 1. Hold is
  met at every corner (+0.058 ns at ff).
- No pin is over its slew or capacitance limit at any corner (r4g: 121
  slew and 13 capacitance pins at ss). The fifth ECO stage found that
  most of those nets detour round an SRAM or through full tiles, which
  `repair_design` does not see, and buffers them at the driver.
- A first sign-off run of the same database (clone of c0c694a) failed the
  slack and electrical checks only because their rows were still in
  `signoff/pending`; the rows were removed and the whole run repeated.
- `make handoff` built the hand-off views from r5c's database in that
  clone, and the pin order matches `flow/pin_order.cfg` on every edge
  (`runs/r5c_handoff.txt`).

Our own core clock tree check misses (`make clock-tree`): insertion 3.543
to 4.666 ns and skew 1.123 ns at ss, against 3.5 and 0.6, with 0.589 ns at
tt and 0.353 ns at ff. Four attempts at the core tree were built (r1, r2c,
r3's third on the routed database, not kept, and r4's buffer at the
trunk's end); by root branch, the spread within branches and between them
each exceed what balancing at the roots can take up, so the row stays in
`signoff/pending`. Every clock pin, the SRAM `clk1` pins included, now
has at most 141 ps of slew at tt (r4g: 164 ps at one `clk1`). The ring
clock's skew is 0.500 ns at ss, and the lane trees, the Gray buses, scan
shift, the four-state reset checks, utilization and the SRAM read report
pass. Routing, antennas, DRC and LVS are clean.

The ECO stages time the routed design on parasitics that they extract with
the kit's own rules as sign-off does; on r4g's route they read exactly
sign-off's setup figure (-0.018314 ns), and on r5c's sign-off read the
stage's +0.002 ns again. Earlier tries of the fourth and fifth stages are
in their records.

The RTL last changed at commit cc3c331. The flow's synthesis gives 111,593
cells in run r8 (110,697 for release 1.0.1's RTL, which sign-off counted as
110,689); the statement of work estimated
37,000, the plan was corrected to 111,000 after the first synthesis (each
slice encoder is about 41,000 cells), and the locked ceiling is 222,000.

## Release 1.0.1

Release 1.0.1 is the design of the commit whose message starts with
"Release 1.0.1". It replaces release 1.0 (commit 05d2fc4, run r2c,
`SIGNOFF OPEN` with 27 checks passed): the RTL, the ports, the pin order,
the outline and the power grid are release 1.0's, and the route is release
1.0's repaired by the five ECO stages, so an integration set up for release
1.0 holds; the views to use are release 1.0.1's. Its figures are those of
run r6 above. The release run r7, `make gds` and `make signoff` from a
clean clone of the release commit 489c0d0 with an empty build folder, and
`make handoff`, `make port-report` and `make skew-netlist` from the same
clone, are recorded in [runs/r7_release_run.rst](runs/r7_release_run.rst). `FINAL_SOURCE=route` (`flow/flow.mk`) still builds
release 1.0's final database.

Release 1.0.1 is **not signed off**, because our own core clock tree check
misses at ss (above and in `signoff/pending`).

Closed: the sign-off command (`SIGNOFF PASS`, 29 checks: lock, design,
size, bench, structure, equivalence, coverage, mutants, gate simulation,
crossings, placement, macros, grid, antennas, power, parasitics,
electrical, corners, slack, constraints, clocks, exceptions, SDC, IR drop,
LVS, routing, DRC, goals); our own scan shift, four-state reset (RTL and
final netlist), lane and ring clock trees, clock-pin slew, Gray bus and
utilization checks; the SRAM read report; the lane skew bound on the RTL
and on the final netlist; the hand-off views.

Open, each with its reason in the runs named:

- The layout of the repaired RTL with the PPI inputs timed from their pins
  (run r8, `runs/r8_repaired_layout.rst`) has not reached sign-off. Its
  route is clean, and hold is met at every corner on the ECO stages' own
  extraction, the PPI inputs included (+0.081 ns at ss after the second
  ECO stage), but one root of the core tree came out 1.1 ns late and the
  setup figure at ss stood at -3.397 ns after the second ECO stage. Since
  commit 671f278 the first ECO stage gives such a root a `clkbuf_16`: run
  again, it brought the core registers to 3.441 to 4.931 ns at ss, with
  setup at -4.079 ns after that stage (-4.176 without the step). The
  second and later ECO stages have not run on it.

- The core clock tree: insertion up to 4.666 ns and skew 1.123 ns at ss
  against 3.5 and 0.6 ns, after four attempts (`signoff/pending`,
  `runs/r4_eco_final.rst`).
- The router's first pass left 109,853 violations against the aim of a few
  thousand (review finding V1); the route converged to none in 17 passes
  all the same, and run r6 repeated it exactly (`runs/r2_second_pass.rst`).
- Setup at ss is met by 0.002 ns only; any change of the route or of the
  parasitics should be timed again before the views are used.
- Mutants 2, 27 and 107 of sign-off's draw survive the bench (107 is the
  mutant that release 1.0.1's draw numbered 106; `tests/formal` keeps that
  number), and a bench may not look inside the design. `make mutant-proofs`
  proves on the RTL that each changes no output of the module that holds
  it, so that no bench can catch it (`runs/t2_mutant_proofs.rst`, and again
  on the current RTL in CI); the
  proofs rest on a model of the clock gate cell and on free SRAM read
  data, read sign-off's mutants from the RTL text rather than from its
  mutated netlists, and leave the RTL assertion in `rtl/line_window.sv`
  unproven.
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
  (`runs/t1_bench_mutants.rst`). Since release 1.0.1, `make
  crossing-proofs` checks the clear formally with a synchronizer that may
  resolve an edge late (`runs/t3_crossing_clear.rst`): the request and
  response FIFOs are proven, but on the lane buffer the assertion on the
  data and order of the words was not proven after 46 minutes (no failure
  in 48 steps), so `make crossing-proofs` fails at that task and is not
  in CI. In that model a read-side clear of 2 cycles also proves on the
  request FIFO, so a shortened clear is not the risk; a clear that comes
  too late for the shortest reset is, and its twin fails.
- SRAM timing and power rest on the kit's typical-only views and are
  estimates; dynamic IR drop was not analysed; the hand-off views have not
  been read into a chip-level run.
- `flow/grt.tcl` still gives each global route call its own congestion
  report name, which the router keeps as a pointer (the fault that
  stopped run r6 in an ECO stage, `runs/r6_clean_rebuild.rst`). It writes
  through that pointer only when congestion is left, which it was not in
  any run since r2c; fixing it changes an input of the route and would
  repeat it.

## Targets and measured results

Unless a row says otherwise, figures are from run r5c: a clone of commit
868049a, `make signoff SIGNOFF_FLAGS=--record JOBS=14` with the flow's
stages taken from their content stamps (r2c's stages up to the route, r3's
three ECO stages, r4g's fourth, then r5c's fifth), and our own checks on
its database (sign-off's own extraction; ss 100 C 1.60 V, tt 25 C 1.80 V,
ff -40 C 1.95 V). Run r6, the whole flow from an empty build
folder, gave the same databases and the same sign-off and own-check
figures, and so did run r7, the release run (clean clone of 489c0d0). Runs r4g (commit c8f820f), r3 (commit d5b917a), r2c
(release 1.0, commit b48c009, again from 05d2fc4) and r1 (commit e4217cb)
are given where they show the change.

| target | limit | measured | source |
|---|---|---|---|
| throughput, `bench_pixels_per_cycle` | at least 1.95 | 1.9787 | r5c sign-off, goal |
| last lane word to aligned word | at most 8 core cycles | 5.56 (RTL, 4 seeds); 5.62 on r5c's final netlist, 8 seeds (r2c 5.62), and 5.62 on r7's | `make skew` in CI; `make skew-netlist` on r5c's and r7's `final.v` |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% (survivors 2, 27, 107, each proven to change no output of its module) | t4, `signoff run --only lock,design,bench,mutants,coverage` on the RTL and bench of f70a4ec (r5c: 93.3% / 95%; r1: 86.7% / 80%); proofs `make mutant-proofs` (`runs/t2_mutant_proofs.rst`) |
| coverage, lines / branches | 90% | 99.17% / 98.80% | t4, as above (r5c 99.16% / 98.79%) |
| bench runs | at most 12, under 40 s | 12 runs, 10.4 s of simulation | t4, as above (`runs/t4_ring_header_checks.rst`) |
| gate simulation, synthesized and final netlists | pass | pass, 24 of 24 | r5c sign-off |
| equivalence, RTL match, structure, crossings | pass | pass | r5c sign-off |
| cells at synthesis | about 111,000 (corrected plan), ceiling 222,000 | 110,689 | r5c sign-off |
| starting utilization | 45% | 45.02% | r5c, `make utilization` |
| final utilization (cells and macros over the core) | at most 70% | 47.43% | r5c, `make utilization` (r4g 47.42%, r3 47.40%, r2c 47.05%) |
| outline | 3:2, die at most 6,527,000 um2 | 3,102.24 x 2,067.20 um core, die 6,526,580 um2 | r5c sign-off, goal |
| setup, func, ss | no violation | +0.002 ns (r4g -0.018 ns, 2 endpoints; r4a -0.225 ns, 18; r3 -1.159 ns, 77; r2c -1.265 ns, 243; r1 -4.228) | r5c sign-off |
| setup, shift, ss | no violation | +1.273 ns | r5c sign-off |
| hold, func and shift | no violation | +0.058 ns at ff, +0.131 at tt, +0.302 at ss (r2c missed: -0.029 at tt, -0.024 at ff) | r5c sign-off |
| core_clk skew | 0.6 ns | 1.123 ns at ss (missed; r4g 1.106, r4a 1.094, r3 1.076, r2c 1.081, r1 2.022); 0.589 at tt, 0.353 at ff | r5c, `make clock-tree` |
| insertion delay, ss | 3.5 ns core, 3.0 ns lanes | core 3.543 to 4.666 ns (missed; r4g 3.551 to 4.657, r3 3.713 to 4.788, r2c 3.536 to 4.617, r1 7.09 max); lanes 1.521 max | r5c, `make clock-tree` |
| other domains' skew | 0.6 ns | lanes 0.031 to 0.087 at ss; ring 0.500 at ss (r4a 0.964, r3 0.963, r2c 0.952, missed) | r5c, `make clock-tree` |
| port registers from the mean clock arrival | 0.5 ns (core), 1.2 ns (ring) | core_clk 0.341 ns at ss (r4a 0.346; r1 1.458, missed); ring_clk 0.232 ns (r4a 0.684) | r5c sign-off |
| clock-pin slew, tt | 150 ps | 141.4 ps at registers, none over (r4a 231.9 ps at 1 pin, r3 244 ps at 165, r2c 232 ps at 251, r1 751 ps); 141 ps with the SRAM clock pins (r4g 164 ps at one `clk1`) | r5c sign-off; r5c, `make clock-tree` |
| slew and capacitance, every corner | none over | none over; worst 1.499 ns of slew and 81.46 fF against 81.49 at ss (r4g 121 and 13 pins over at ss, 2 and 1 SRAM `dout1` pins at tt and ff; r3 150 and 17, r2c 4,484 and 498) | r5c sign-off |
| port budgets, every interface | met | least setup 0.273 ns (`mac_tx_ready` at ss), least hold 0.197 ns (MAC outputs at ff); MAC port registers 0.13 ns after the mean of all core registers at ss (late arrivals) | r5c, `make port-report` (`runs/r5c_port_report.txt`) |
| Gray bus delay and spread | 6.4 ns, 1.5 ns | worst 1.682 ns, spread 1.108 ns (ss) | r5c, `make gray-buses` |
| SRAM read paths (estimates, typical-only view) | positive slack; capture clock at most 0.3 ns after `clk1` | setup slack 2.997 ns or more at ss; hold 6.740 ns or more and at most 0.095 ns late at ff | r5c, `make sram-paths` |
| static IR drop | 3% per rail | 0.35% VPWR (6.28 mV), 0.34% VGND | r5c sign-off |
| power, workload | | 132.7 mW at tt | r5c sign-off |
| global route overflow | none | none | r2c `grt.log` |
| router's first pass | a few thousand | 109,853 in 8.8 min (missed); the route then converges to 0 after 17 passes, 62 min | r2c `route.log`; r6 repeated it exactly from an empty folder |
| routing, DRC, LVS, antennas | clean | clean (r1: 17,882 router violations, 4,504 DRC markers, 1,050 LVS shorts, 197 antenna nets) | r5c sign-off |
| CI time | about 20 minutes | 665 s, 8 passed (the mutant proofs and their twins included) | clone of commit 5dc3733, `.ci/run` with an empty HOME at the lowest priority, beside the router of run r8 on 12 threads; later commits change records, documents and `flow/eco.tcl`, which CI does not run |
| scan shift through every chain | pass | pass, 16 chains | r5c, `make scan-shift` |
| four-state reset check, RTL and final netlist | no unknown control output | pass | r5c, `make reset-xcheck reset-xcheck-netlist` |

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
