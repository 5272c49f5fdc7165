# autofocus

`autofocus` is the eigenvector phase-gradient autofocus estimator of a synthetic aperture sonar imaging processor. It takes the range lines of an image tile on a 24-bit AXI4-Stream, centres and windows each line on its brightest sample, sums the lines' outer products into a 64x64 Hermitian covariance in four multiply-accumulate lanes, finds the dominant eigenvector by power iteration, carries it to the phase-history domain by a DFT and sends 64 phase-error words on a 16-bit AXI4-Stream. A configuration ring on its own clock sets window width, tile length and iteration count and reads status. The block is one flat level on sky130_fd_sc_hd with ten SRAM macros, at 80 MHz.

![placement](runs/placement.png)

The picture is the legalized placement of commit b7287c5 (`scripts/unit_map`): macros in grey, and every cell a dot in the colour of its unit (lanes 0 to 3 red, green, blue and purple, CORDIC orange). The floorplan with its power grid is in runs/floorplan.png, and the route demand of the current placement, with the row gaps left to routing, in runs/route_demand_gaps.png.

**Status: not signed off.** The RTL is frozen and the outline fixed (core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um). The RTL, testbench, model and the flow through placement and the clock tree are in place and run, and every stage has run to GDS with `signoff run` over the result (runs/route.rst). The global route still overflows (9,914 on commit 026de6e's placement, runs/global_route.rst), so the detailed route is not clean: `signoff run` ends in SIGNOFF FAIL with routing, antenna, drc, lvs, slack, clocks, electrical and record failing, and 22 checks passing (among them bench and gatesim on the final netlist, equiv, rtl, crossings, power and IR). `make signoff` has not yet run end to end from a clean checkout; the routed run was made stage by stage on the commits that runs/route.rst names. Every open item is listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| line throughput, `bench_line_cycles` | at most 546 cycles | 520 | signoff `--only lock,design,bench` (e867396; CI on 1f784e3) |
| per-tile overhead at 8 passes | stated in the plan | 10,549 cycles (1,061 + 1,186 N) | bench workload (e867396) |
| testbench on RTL | 12 runs pass | 12 of 12 pass | signoff `bench` (CI on 1f784e3) |
| coverage of lines and branches | 90% | passes | signoff `coverage` (CI on 1f784e3) |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (runs/mutants.rst) | signoff `mutants` (e867396; CI on 1f784e3) |
| cells | about 38,000 (estimate) | 60,386 cells, 537,697 um2 at four lanes (signoff `size` passes against the locked 76,000) | synthesis (9913bdd), signoff `--only size` (72b3065) |
| starting utilization | 45% | 45.03% | floorplan, build/autofocus/outline.txt (9913bdd) |
| outline | 1.5 wide to 1 tall, fixed at RTL freeze | core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um | floorplan (9913bdd), doc/floorplan.rst |
| supply grid | every macro on vccd1 and vssd1 | both nets connected at every macro (check_power_grid) | floorplan and place (every run since 4b37f5a) |
| core clock at ss, 1.60 V, 100 C with OCV | 12.5 ns; placement goal WNS -0.625 ns | placed WNS -1.168 ns (ideal clocks); after the tree -0.284 ns setup, +0.037 ns hold; -2.428 ns on the overflowing global route (open) | place, cts and groute, runs/global_route.rst (026de6e) |
| clock insertion delay | at most 3.5 ns | 1.41 to 3.51 ns after the tree on placement parasitics (9 ps over at the latest sink), 1.51 to 5.37 ns on the overflowing global route (open) | cts and groute logs (026de6e) |
| global route | no overflow | 9,914 after 30 extra iterations (open) | runs/global_route.rst (026de6e) |
| scan shift through every chain | full scan, 8 chains | 8 of 8 chains pass on the final database | `scripts/scan_shift`, runs/route.rst (9913bdd) |
| no control output unknown after reset | four-state simulation | passes on the final database | `scripts/reset_sim`, runs/route.rst (9913bdd) |
| static IR drop | 3% per rail | 0.83% on vccd1, 1.62% on vssd1 at 157 mW (SRAMs at 4 mW each, an estimate) | signoff `ir`, runs/route.rst (9913bdd, overflowing route) |
| DRC, LVS, antennas | clean | fail on the overflowing route: 159,254 router violations, 1,467 shorts, 928 antenna nets (open) | signoff `routing`, `drc`, `lvs`, `antenna`, runs/route.rst (9913bdd) |
| timing on extracted parasitics | setup and hold met in every mode | setup -1.719 ns, hold -0.635 ns (ss) and -0.417 ns (ff); insertion delay up to 4.970 ns (open) | signoff `slack`, `scripts/insertion_delay.tcl`, runs/route.rst (9913bdd) |
| requirements 4 and 5 | RC table within 10% and 500 ps; no endpoint lost after the tree | fail on the overflowing route: capacitance 26 to 69% high, slack up to 3.04 ns apart; 12 endpoints lost (open) | `scripts/rc_correlation.tcl`, `scripts/margin_check.tcl`, runs/route.rst (9913bdd) |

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

- Routing: the global route overflows (9,914 after 30 extra iterations with the row gaps thinned to 40% in global placement, 23,795 without). Signals may use met1 to met4 only and every macro blocks all four, so the whole wiring must fit in the channels, gaps and strips, and the vertical tracks of the row gaps run out (runs/global_route.rst). Holding lanes 0 to 2 below row B lowered it to 7,999 in a trial that is not yet in the flow. On an overflowing route the flow skips repair and antenna repair at global route (each change re-routes with the rip-up iterations, which ran for over an hour) and stops the detailed route after 2 iterations.
- Timing: with the gaps thinned the placed slack is -1.168 ns, outside the placement goal of -0.625 ns, and the tree leaves the latest clk sink at 3.509 ns, 9 ps over the insertion limit. The overflowing global route detours clock and data nets, so insertion delay reaches 5.37 ns and setup -2.428 ns on its wires.
- Size: 60,386 cells at four lanes against the requirements' estimate of about 38,000; the locked limits plan 76,000 (pending row `planned_cells`). The lane count stays at four because the throughput goal (546 cycles a line) needs four lanes (two would give 1,040), and the band order and memory map are built for four.
- Mutants: the bars are met (26 of 30, 17 of 20) on the draw of the current RTL; the draw moved with the RTL's text, and the survivors are the same kinds that earlier draws left (runs/mutants.rst).
- The SRAM macros have a typical Liberty view only, so every timing figure that involves them is an estimate, derated 10% each way.
