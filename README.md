# Bagnoli-VENC

Bagnoli-VENC is the video encoder and IEEE 1722 talker of a zonal camera
bridge. It receives a 1080p60 YCbCr 4:2:2 stream on four MIPI CSI-2 D-PHY
lanes, codes each line in two DSC-style slice encoders at 8 bits per pixel, and
sends two compressed-video packets a line to the Ethernet MAC. The block,
`bagnoli_venc`, is one flat level in sky130hd with eight SRAM macros and a
78.125 MHz core clock.

![Routed layout](runs/r4g_final.png)

The picture is met1 to met4 of the GDS of run r4g (see [runs](runs/runs.rst)),
drawn by `flow/gds_image.py` (`make gds-image`), with the eight SRAM macros in
red.

## Status

The block is **not signed off**. The current build is run r4g
([record](runs/r4_eco_final.rst)): release 1.0's route of run r2c, repaired
by four ECO stages on the routed database (`make eco`, `make eco-fix`,
`make eco-route`, `make eco-final`). `make signoff SIGNOFF_FLAGS=--record`
in a clone of commit c8f820f, with the flow's stages taken from their
content stamps, ended in `SIGNOFF FAIL` with 26 checks passed (clocks
failed on its own stale pending row, below; slack and electrical open),
and sign-off's record check wrote `runs/signoff.csv` from it (with
`--record` that check writes rather than compares). Two checks stay open,
each with its figure and cause in `signoff/pending`:

- slack: setup at ss misses by 0.018 ns (2 endpoints, TNS -0.030 ns), in
  the compare cone of `history_match`; r4a missed by 0.225 ns (18
  endpoints), r3 by 1.159 ns (77) and r2c by 1.265 ns (243). Hold is met at
  every corner;
- electrical: 121 pins over the slew limit and 13 over capacitance at ss
  (r4a 103 and 13, r3 150 and 17, r2c 4,484 and 498), on nets that the
  repair reads and cannot rebuffer, and 2 SRAM `dout1` pins over the macro
  view's capacitance limit at tt.

The clocks check passed all its 40 items in that run, and failed only
because its pending row was still in `signoff/pending` (sign-off fails a
row under which nothing fails); the row is removed, and `signoff run
--only clocks` on the same database then read `PASS` (40 of 40), with the
other checks not run again. The SRAM read-side
registers (164 pins over 150 ps at tt in r3) now sit behind a clock buffer
per group, and the ring register that the tree builder hung above its
leaves (r4a's last pin) is moved to a leaf.

Our own core clock tree check misses too (`make clock-tree`): insertion
3.551 to 4.657 ns and skew 1.106 ns at ss, against 3.5 and 0.6, and one
SRAM `clk1` pin is at 164 ps at tt. Four attempts at the core tree were
built (r1, r2c, r3's third on the routed database, not kept, and r4's
buffer at the trunk's end); by root branch, the spread within branches and
between them each exceed what balancing at the roots can take up. The ring
clock's skew is now 0.500 ns at ss (r4a 0.964), and skew at tt and ff, the
lane trees, the Gray buses, scan shift, the four-state reset checks,
utilization and the SRAM read report pass. Routing, antennas, DRC and LVS
are clean.

Earlier tries of the fourth ECO stage (r4a, whose sign-off run read setup
-0.225 ns, and r4b to r4f, which were not signed off) are in the record.

The ECO stages time the routed design on parasitics that they extract with
the kit's own rules as sign-off does; on r2c's route they read exactly
sign-off's figures. The DRT-1010 stop of r2c's ECO is found and avoided:
every net it named holds a wire end with an explicit extension point, and
such nets are routed again from their guides.

Release 1.0 (commit 05d2fc4, run r2c, `SIGNOFF OPEN` with 27 checks passed)
stays the released version; `FINAL_SOURCE=route` (`flow/flow.mk`) builds its
final database again.

The RTL is frozen at commit 414806f (no file in `rtl/` has changed since).
The design is 110,689 cells at synthesis; the statement of work estimated
37,000, the plan was corrected to 111,000 after the first synthesis (each
slice encoder is about 41,000 cells), and the locked ceiling is 222,000.

## Targets and measured results

Unless a row says otherwise, figures are from run r4g: a clone of commit
c8f820f, `make signoff SIGNOFF_FLAGS=--record JOBS=14` with the flow's
stages taken from their content stamps (r2c's stages up to the route, r3's
three ECO stages, then r4g's fourth), and our own checks on its database
(sign-off's own extraction; ss 100 C 1.60 V, tt 25 C 1.80 V, ff -40 C
1.95 V). Runs r4a (commit 42e6b0e), r3 (commit d5b917a), r2c (release 1.0,
commit b48c009, again from 05d2fc4) and r1 (commit e4217cb) are given
where they show the change.

| target | limit | measured | source |
|---|---|---|---|
| throughput, `bench_pixels_per_cycle` | at least 1.95 | 1.9787 | r4g sign-off, goal |
| last lane word to aligned word | at most 8 core cycles | 5.56 (RTL, 4 seeds); 5.62 on r2c's final netlist, 8 seeds | `make skew` in CI; `make skew-netlist` on r2c's `final.v` |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% (survivors 2, 27, 106) | r4g sign-off (r1: 86.7% / 80%) |
| coverage, lines / branches | 90% | 99.16% / 98.79% | r4g sign-off |
| bench runs | at most 12, under 40 s | 12 runs, 11.1 s of simulation | `signoff run --only lock,design,bench,mutants,coverage` on the tree of b459799 |
| gate simulation, synthesized and final netlists | pass | pass, 24 of 24 | r4g sign-off |
| equivalence, RTL match, structure, crossings | pass | pass | r4g sign-off |
| cells at synthesis | about 111,000 (corrected plan), ceiling 222,000 | 110,689 | r4g sign-off |
| starting utilization | 45% | 45.02% | r4g, `make utilization` |
| final utilization (cells and macros over the core) | at most 70% | 47.42% | r4g, `make utilization` (r3 47.40%, r2c 47.05%) |
| outline | 3:2, die at most 6,527,000 um2 | 3,102.24 x 2,067.20 um core, die 6,526,580 um2 | r4g sign-off, goal |
| setup, func, ss | no violation | -0.018 ns, 2 endpoints, TNS -0.030 ns (missed; r4a -0.225 ns, 18 endpoints; r3 -1.159 ns, 77; r2c -1.265 ns, 243; r1 -4.228) | r4g sign-off |
| setup, shift, ss | no violation | +1.273 ns | r4g sign-off |
| hold, func and shift | no violation | +0.058 ns at ff, +0.132 at tt, +0.308 at ss (r2c missed: -0.029 at tt, -0.024 at ff) | r4g sign-off |
| core_clk skew | 0.6 ns | 1.106 ns at ss (missed; r4a 1.094, r3 1.076, r2c 1.081, r1 2.022); 0.592 at tt | r4g, `make clock-tree` |
| insertion delay, ss | 3.5 ns core, 3.0 ns lanes | core 3.551 to 4.657 ns (missed; r4a 3.575 to 4.670, r3 3.713 to 4.788, r2c 3.536 to 4.617, r1 7.09 max); lanes 1.521 max | r4g, `make clock-tree` |
| other domains' skew | 0.6 ns | lanes 0.031 to 0.087 at ss; ring 0.500 at ss (r4a 0.964, r3 0.963, r2c 0.952, missed) | r4g, `make clock-tree` |
| port registers from the mean clock arrival | 0.5 ns (core), 1.2 ns (ring) | core_clk 0.341 ns at ss (r4a 0.346; r1 1.458, missed); ring_clk 0.232 ns (r4a 0.684) | r4g sign-off |
| clock-pin slew, tt | 150 ps | 141.4 ps, none over (r4a 231.9 ps at 1 pin, r3 244 ps at 165, r2c 232 ps at 251, r1 751 ps) | r4g sign-off |
| slew and capacitance, ss | none over | 121 pins over slew (worst 1.866 ns at a tree buffer behind `later_reg`), 13 over capacitance (missed; r4a 103 and 13, r3 150 and 17, r2c 4,484 and 498); at tt and ff 2 and 1 SRAM `dout1` pins over capacitance | r4g sign-off |
| Gray bus delay and spread | 6.4 ns, 1.5 ns | worst 1.682 ns, spread 1.106 ns (ss) | r4g, `make gray-buses` |
| SRAM read paths (estimates, typical-only view) | positive slack; capture clock at most 0.3 ns after `clk1` | setup slack 2.997 ns or more at ss; hold 6.783 ns or more and at most 0.103 ns late at ff | r4g, `make sram-paths` |
| static IR drop | 3% per rail | 0.35% VPWR (6.27 mV), 0.34% VGND | r4g sign-off |
| power, workload | | 132.7 mW at tt | r4g sign-off |
| global route overflow | none | none | r2c `grt.log` |
| router's first pass | a few thousand | 109,853 in 8.8 min (missed); the route then converges to 0 after 17 passes, 62 min | r2c `route.log` |
| routing, DRC, LVS, antennas | clean | clean (r1: 17,882 router violations, 4,504 DRC markers, 1,050 LVS shorts, 197 antenna nets) | r4g sign-off |
| CI time | about 20 minutes | 324 s, 7 passed | clone of commit 74be78f, `.ci/run` with an empty HOME (the next commit changes only this row) |
| scan shift through every chain | pass | pass, 16 chains | r4g, `make scan-shift` |
| four-state reset check, RTL and final netlist | no unknown control output | pass | r4g, `make reset-xcheck reset-xcheck-netlist` |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, mutant and coverage checks on the RTL, and the lane skew run |
| `make cases` | writes the testbench's inputs and expected packets from the reference model into `tests/cases/` |
| `make flow-gpl` | synthesis, floorplan, power grid, scan replacement and a legal global placement into `build/flow/` (where CI stops) |
| `make flow-place` | the same, then slew, capacitance and setup repair of the placement |
| `make early` | sign-off's early check of the constraints and taps on the globally placed database |
| `make check-floorplan` | holds the globally placed design to the floorplan and scan targets |
| `make gds` | the rest of the flow: scan stitching, clock tree, global and detailed route with antenna rounds, the four ECO stages, fill, final database and GDS |
| `make eco` | the first ECO stage on the routed database (`flow/eco.tcl`): parasitics extracted as sign-off extracts them, high-fanout chains rebuilt as trees, clock leaf and port-buffer fixes, timing and electrical repair, the changed nets routed again |
| `make eco-fix` | the second ECO stage (`flow/eco_fix.tcl`): the read clocks made whole again and repair on the first stage's route |
| `make eco-route` | the third ECO stage (`flow/eco_route.tcl`): a whole global route, then the router for the nets that the first stage left without a wire |
| `make eco-final` | the fourth ECO stage (`flow/eco_final.tcl`): antenna diodes left far from their nets moved beside their pins, a buffer at the core trunk's end, a clock buffer per group of each read clock's sinks, a ring register moved down to a leaf, then three rounds of repair and reroute, each on the parasitics of the route before it; its database is the final one (`FINAL_SOURCE` in `flow/flow.mk`) |
| `make signoff` | `make gds`, then `signoff run signoff/bagnoli_venc.toml`, then our own checks, the SRAM read report and their failing twins; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the views for chip integration into `build/handoff/`, after `make signoff`: GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supplies, SPEF and SDC per mode |
| `make skew-netlist` | the lane skew run on the final netlist with the kit's cell models |
| `make own-checks` | our own checks on the final database: scan shift, four-state reset (RTL and netlist), clock trees, Gray buses, utilization |
| `make own-checks-bad` | each own check on a deliberately bad design, passing only if the check fails |
| `make sram-paths` | the SRAM read paths on sign-off's parasitics: setup at ss, and at ff the hold of the read data and how late the capture clock comes after `clk1` (review findings R7, V3, C3); `make sram-paths-bad` must fail on a late capture clock |
| `make pin-orders` | the pin order of each edge for the neighbours, from the final database, in `build/handoff/pin_order_<edge>.txt` |
| `.ci/run` | what CI runs on every landing: cases, `make test`, the flow through global placement and its checks |

Each flow stage saves its database in `build/flow/` and reruns only when the
content of its inputs changes. `build/` is not part of the repository.

Tools the project needs, all on the `chip` machine image: the `signoff`
command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with
`read_slang`, OpenROAD with OpenSTA, KLayout with its Python module, Python
3.11, GNU make, and the sky130A PDK with its SRAM macros under `$PDK_ROOT` and
the OpenROAD flow platform files under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bagnoli_venc.sv` is the top |
| `tb/` | the self-checking testbench and the lane skew bench |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | generated test inputs and expected packets |
| `flow/` | one script per flow stage, from synthesis to GDS, and the constraints in `flow/sdc/` |
| `checks/` | our own checks and their make rules (`checks/checks.mk`), with the scripts that make their bad designs |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table, run records, report excerpts and the layout picture |
