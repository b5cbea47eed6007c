# Bagnoli-VENC

Bagnoli-VENC is the video encoder and IEEE 1722 talker of a zonal camera
bridge. It receives a 1080p60 YCbCr 4:2:2 stream on four MIPI CSI-2 D-PHY
lanes, codes each line in two DSC-style slice encoders at 8 bits per pixel, and
sends two compressed-video packets a line to the Ethernet MAC. The block,
`bagnoli_venc`, is one flat level in sky130hd with eight SRAM macros and a
78.125 MHz core clock.

![Placed layout](runs/place.png)

The picture is the cell density of the placed design of run p3 (see
[runs](runs/runs.rst)), with the eight SRAM macros in grey.

## Status

The design is **not signed off**. The RTL of every unit, the reference model,
the testbench and the flow through global placement are complete at full size
(two slices). `signoff run signoff/bagnoli_venc.toml --only lock,design,bench,mutants`
passes, and so does its early check of constraints and taps on the placed
database. Scan stitching, the clock trees, routing, GDS and the whole sign-off
run are the next work; every check that they need is listed as open in
`signoff/pending`. The RTL is not frozen.

The design is three times the planned size: 110,697 cells at synthesis against
37,000 planned and a ceiling of 74,000, because each slice encoder came to
about 41,000 cells (its history match alone about 8,000). Two slices are kept,
since one slice would limit the product to 1080p30 and miss the locked
throughput goal.

## Targets and measured results

Figures are from commit 4f1eb1c: the bench, mutant and lane skew figures from
`.ci/run` on a clean clone, the placement figures from run p3 of the same CI
run (slow corner ss 100 C 1.60 V, estimated wires, ideal clocks).

| target | limit | measured | source |
|---|---|---|---|
| throughput, `bench_pixels_per_cycle` | at least 1.95 | 1.9787 | bench run `workload` |
| last lane word to aligned word | at most 8 core cycles | 5.56 | `make skew`, 4 seeds |
| mutants caught, all / control | 85% / 70% | 86.7% (26 of 30) / 80% (16 of 20) | `make bench` |
| bench runs | at most 12, under 40 s | 12 runs, 20 s | `make bench` |
| starting utilization | 45% | 45.0% (45.5% after placement) | p3 floorplan |
| outline | 3:2 | 3,102.24 x 2,067.20 um core | p3 floorplan |
| cells at synthesis | about 37,000, ceiling 74,000 | 110,697 (missed) | p3 synthesis, `runs/p3_synth_cells.txt` |
| core_clk setup, func, placed | within 5% of 12.8 ns (-0.64 ns) | -0.044 ns, 1 endpoint | p3 |
| core_clk setup, shift, placed | no violation | +1.784 ns | p3 |
| lane and ring clocks setup, placed | no violation | +3.795 ns worst | p3 |
| crossing bound | 6.4 ns | worst lane storage path 3.98 ns | p3 |
| hold at ss, placed | no violation | +0.221 ns worst | p3 |
| setup and hold, every mode and corner, routed | no violation | not run | open |
| clock skew and insertion | 0.6 ns; 3.5 ns core, 3.0 ns lanes | not run (no tree) | open |
| Gray bus delay and spread | 6.4 ns, 1.5 ns | not run (no tree) | open |
| static IR drop | 3% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| four-state reset check | no unknown control output | pass | `checks/reset_xcheck.sh` |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench and mutant checks on the RTL, and the lane skew run |
| `make cases` | writes the testbench's inputs and expected packets from the reference model into `tests/cases/` |
| `make flow-place` | synthesis, floorplan, power grid, scan replacement and global placement into `build/flow/` |
| `make early` | sign-off's early check of the constraints and taps on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `.ci/run` | what CI runs on every landing: all of the above |

Each flow stage saves its database in `build/flow/` and reruns only when the
content of its inputs changes. `build/` is not part of the repository.

Tools the project needs, all on the `chip` machine image: the `signoff`
command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with
`read_slang`, OpenROAD with OpenSTA, KLayout, Python 3.11, GNU make, and the
sky130A PDK with its SRAM macros under `$PDK_ROOT` and the OpenROAD flow
platform files under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bagnoli_venc.sv` is the top |
| `tb/` | the self-checking testbench and the lane skew bench |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | generated test inputs and expected packets |
| `flow/` | synthesis, floorplan, power grid, scan and placement scripts, and the constraints in `flow/sdc/` |
| `checks/` | the project's own checks: four-state reset simulation, Gray bus report, clock tree report |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table, run records, report excerpts and the layout picture |
