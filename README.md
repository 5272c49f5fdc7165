# autofocus

`autofocus` is the eigenvector phase-gradient autofocus estimator of a synthetic aperture sonar imaging processor. It takes the range lines of an image tile on a 24-bit AXI4-Stream, centres and windows each line on its brightest sample, sums the lines' outer products into a 64x64 Hermitian covariance in four multiply-accumulate lanes, finds the dominant eigenvector by power iteration, carries it to the phase-history domain by a DFT and sends 64 phase-error words on a 16-bit AXI4-Stream. A configuration ring on its own clock sets window width, tile length and iteration count and reads status. The block is one flat level on sky130_fd_sc_hd with ten SRAM macros, at 80 MHz.

![placement](runs/placement.png)

The picture is the legalized placement of commit b7287c5 (`scripts/unit_map`): macros in grey, and every cell a dot in the colour of its unit (lanes 0 to 3 red, green, blue and purple, CORDIC orange). The floorplan with its power grid is in runs/floorplan.png.

**Status: not signed off.** The RTL, testbench, model and the flow through placement and the clock tree are in place and run. Placement and the clock tree meet timing in `func` at the slow corner, and the designed clock tree meets the insertion limit on placement parasitics. The global route still overflows (runs/global_route.rst), so no detailed route, GDS, extracted timing, power, IR or deck figure exists, and `make signoff` has not been run end to end. Every open item is listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| line throughput, `bench_line_cycles` | at most 546 cycles | 520 | signoff `--only lock,design,bench` (e867396; CI on 8cb8476) |
| per-tile overhead at 8 passes | stated in the plan | 10,549 cycles (1,061 + 1,186 N) | bench workload (e867396) |
| testbench on RTL | 12 runs pass | 12 of 12 pass | signoff `bench` (CI on 8cb8476) |
| coverage of lines and branches | 90% | passes | signoff `coverage` (CI on 8cb8476) |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (a new draw after RTL changes, runs/mutants.rst) | signoff `mutants` (e867396; CI on 8cb8476) |
| cells | about 38,000 (estimate) | 60,386 cells, 537,697 um2 at four lanes (signoff `size` passes against the locked 76,000) | synthesis (26a1424), signoff `--only size` (72b3065) |
| starting utilization | 45% | 45.03% | floorplan, build/autofocus/outline.txt (26a1424) |
| outline | 1.5 wide to 1 tall | core 2530.00 x 1686.40 um | floorplan (26a1424), doc/floorplan.rst |
| supply grid | every macro on vccd1 and vssd1 | both nets connected at every macro (check_power_grid) | floorplan and place (every run since 4b37f5a) |
| core clock at ss, 1.60 V, 100 C with OCV | 12.5 ns; placement goal WNS -0.625 ns | placed WNS -0.180 ns (ideal clocks); after the tree +0.269 ns setup, +0.034 ns hold, placement parasitics | place and cts, runs/placement.rst (b7287c5) |
| clock insertion delay | at most 3.5 ns | 1.45 to 3.21 ns at the slow corner on placement parasitics; not yet on extracted parasitics (open) | cts and `scripts/insertion_delay.tcl`, runs/clock_tree.rst, runs/placement.rst (b7287c5) |
| global route | no overflow | 46,584 after 30 extra iterations (open) | runs/global_route.rst (b7287c5's placement) |
| scan shift through every chain | full scan, 8 chains | 8 of 8 chains pass (10,002 flops) on the clock tree database | `scripts/scan_shift`, runs/scan_and_reset.rst (b7287c5) |
| no control output unknown after reset | four-state simulation | passes on the synthesized netlist and the clock tree database | `scripts/reset_sim`, runs/scan_and_reset.rst (b7287c5) |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `autofocus.sv` is the top |
| `tb/` | self-checking testbench, simulation models of the SRAM macros and the clock-gate cell |
| `model/` | bit-exact reference model, case generator, phase-recovery check |
| `tests/cases/` | case files written by `model/make_cases.py` |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, with a common file |
| `flow/` | the flow library (technology set-up, synthesis, stages, layer RC and margin tables) and the block's own files in `flow/autofocus/` |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, insertion delay, RC correlation, margin rule) and the placement picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification (`plan.rst`), interface notes, floorplan, flow library, design review |
| `runs/` | run table and run records |

## Building and testing

The tools are the machine's: OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Only `signoff run ...` ending in SIGNOFF PASS counts as signed off. The kits are sky130A's sky130_fd_sc_hd and sky130_sram_macros from `$PDK_ROOT`.

Test command (what CI runs, through `.ci/run`):

    make ci

This takes the flow through global placement with the scan chains stitched, which stops on a supply pin on no net, an unconstrained endpoint or a constraint that matches nothing. It then checks every mode's constraints on that database, holds it to the floorplan and scan targets (`scripts/check_floorplan`: utilization, outline, macro orientation, grid and overlaps, pin sides, routing layers, chains), runs `signoff run signoff/autofocus.toml --only lock,design,bench,coverage,mutants`, and `signoff run --early` on the globally placed database. Cells are not yet legalized there, so the check that no cell sits in a macro's halo is printed as not judged, and it is judged on the legalized database of `make place`, which also checks the power grid.

Other targets: `make tech`, `make synth`, `make floorplan`, `make global`, `make place`, then `make cts groute route final views` (defined in `flow/stages.mk`). `make signoff` builds everything to the views, runs `signoff run signoff/autofocus.toml` and then the project's own checks (`own-checks`: insertion delay, RC correlation, margin rule, scan shift, four-state reset, floorplan targets), and fails if any of them fails. `build/` holds every result and is rebuilt from the committed files.

Model and cases:

    model/make_cases.py                   # rewrites tests/cases
    model/autofocus_model.py tests/cases/workload.hex
    model/check_recovery.py               # floating-point recovery check

## Open items

- Routing: the global route overflows (46,584 after 30 extra iterations on the placement with the write registers at the port-0 corners, two thirds of every channel track in use). Signals may use met1 to met4 only and every macro blocks all four, so the whole wiring must fit in the channels, gaps and strips. Even with no layer adjustment a legalized placement overflows by about 9,600, most of it over the macros. No placement or route setting tried freed enough tracks (runs/global_route.rst), so the channels of this outline do not hold this netlist's wiring. Detailed routing, fill, GDS, extraction, views, the RC correlation and margin rules, power, IR, DRC, LVS and `make signoff` have therefore not been run.
- Clock insertion delay: 1.28 to 3.27 ns on placement parasitics with the designed tree, under the 3.5 ns limit with 0.23 ns to spare; it has not been measured on extracted parasitics.
- Size: 60,386 cells at four lanes against the requirements' estimate of about 38,000; the locked limits plan 76,000 (pending row `planned_cells`). The lane count stays at four because the throughput goal (546 cycles a line) needs four lanes (two would give 1,040), and the band order and memory map are built for four.
- Mutants: the bars are met (26 of 30, 17 of 20) on the draw of the current RTL; the draw moved with the RTL's text, and the survivors are the same kinds that earlier draws left (runs/mutants.rst).
- The SRAM macros have a typical Liberty view only, so every timing figure that involves them is an estimate, derated 10% each way.
