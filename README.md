# autofocus

`autofocus` is the eigenvector phase-gradient autofocus estimator of a synthetic aperture sonar imaging processor. It takes the range lines of an image tile on a 24-bit AXI4-Stream, centres and windows each line on its brightest sample, sums the lines' outer products into a 64x64 Hermitian covariance in four multiply-accumulate lanes, finds the dominant eigenvector by power iteration, carries it to the phase-history domain by a DFT and sends 64 phase-error words on a 16-bit AXI4-Stream. A configuration ring on its own clock sets window width, tile length and iteration count and reads status. The block is one flat level on sky130_fd_sc_hd with ten SRAM macros, at 80 MHz.

![placement](runs/placement.png)

The picture is the legalized placement of commit eaa0b1e (`scripts/unit_map`): macros in grey, and every cell a dot in the colour of its unit (lanes 0 to 3 red, green, blue and purple, CORDIC orange). The floorplan with its power grid is in runs/floorplan.png, and the routed layout of the release run in runs/release_route.png.

**Status: not signed off.** The RTL is frozen and the outline fixed (core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um). `make signoff` has run from a clean clone (runs/release.rst: commit eaa0b1e to the detailed route, then 258e6b4, which changed only the final stage, for the final stage, the views, `signoff` and the own checks). The placement meets its timing goal and the clock tree its insertion limit, but the global route overflows (9,390), so the detailed route is not clean and `signoff` ends in SIGNOFF FAIL with 22 checks passing and routing, antenna, drc, lvs, slack, clocks and electrical open, each listed in `signoff/pending`. That verdict was FAIL rather than OPEN because the pending list still held a row for the record check, which that run's own record made stale. With the row removed, a second `signoff run` on the same build at commit 5628c96 ends in SIGNOFF OPEN: 23 checks pass, record included, and every failing check is on the pending list. The run's figures are recorded in `runs/signoff.csv`. Of the own checks, scan shift and the four-state reset pass, insertion delay, RC correlation and the margin rule fail on the overflowing route, and the floorplan check failed on scan chains with repair buffers in them; the script now follows chains through buffers and passes on that build's placement. The placement trials in runs/global_route.rst show that the channels of the plan's floorplan do not hold this netlist's wiring on met1 to met4, so a clean route needs a change to the floorplan.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| line throughput, `bench_line_cycles` | at most 546 cycles | 520 | signoff, release run (258e6b4) |
| per-tile overhead at 8 passes | stated in the plan | 10,549 cycles (1,061 + 1,186 N) | signoff figures, release run (258e6b4) |
| testbench on RTL and final netlist | 12 runs pass | pass (`bench`, `gatesim`) | signoff, release run (258e6b4) |
| coverage of lines and branches | 90% | passes | signoff `coverage`, release run (258e6b4) |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (runs/mutants.rst) | signoff `mutants`, release run (258e6b4) |
| cells | about 38,000 (estimate) | 60,376 cells, 537,697 um2 at four lanes (signoff `size` passes against the locked 76,000) | synthesis, release run (eaa0b1e) |
| starting utilization | 45% | 45.03% | floorplan, build/autofocus/outline.txt (9913bdd) |
| outline | 1.5 wide to 1 tall, fixed at RTL freeze | core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um | floorplan (9913bdd), doc/floorplan.rst |
| supply grid | every macro on vccd1 and vssd1 | pass (`grid`, `macros`) | signoff, release run (258e6b4) |
| core clock at ss, 1.60 V, 100 C with OCV | 12.5 ns; placement goal WNS -0.625 ns | placed WNS -0.338 ns (ideal clocks, goal met); after the tree -0.490 ns setup, +0.039 ns hold; -6.696 ns on the overflowing global route | release run, runs/placement.rst (eaa0b1e) |
| clock insertion delay | at most 3.5 ns | 1.78 to 3.31 ns after the tree (met); 6.725 ns at the worst sink when extracted (open) | release run, `scripts/insertion_delay.tcl` (eaa0b1e, 258e6b4) |
| global route | no overflow | 9,390 after 30 extra iterations (open) | release run, runs/global_route.rst (eaa0b1e) |
| scan shift through every chain | full scan, 8 chains | 8 of 8 chains pass on the final netlist | `scripts/scan_shift`, release run (258e6b4) |
| no control output unknown after reset | four-state simulation | passes on the synthesized and final netlists | `scripts/reset_sim`, release run (258e6b4) |
| static IR drop | 3% per rail | 0.76% on vccd1, 1.28% on vssd1 at 157.7 mW (SRAMs at 4 mW each, an estimate) | signoff `ir`, release run (258e6b4, overflowing route) |
| DRC, LVS, antennas | clean | fail on the overflowing route: 163,053 router violations, 1,441 shorts, 996 antenna nets (open) | signoff `routing`, `drc`, `lvs`, `antenna`, runs/release.rst (258e6b4) |
| timing on extracted parasitics | setup and hold met in every mode | setup -9.101 ns, hold -2.088 ns (ss) and -0.916 ns (ff); port skew 2.967 ns (open) | signoff `slack`, `clocks`, runs/release.rst (258e6b4) |
| requirements 4 and 5 | RC table within 10% and 500 ps; no endpoint lost after the tree | fail on the overflowing route: capacitance 12 to 62% high, slack up to 2.82 ns apart; 201 endpoints lost (open) | `scripts/rc_correlation.tcl`, `scripts/margin_check.tcl`, runs/release.rst (258e6b4) |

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

Other targets: `make tech`, `make synth`, `make floorplan`, `make global`, `make place`, then `make cts groute route final views` (defined in `flow/stages.mk`). `make signoff` builds everything to the views, runs `signoff run signoff/autofocus.toml` and then the project's own checks (`own-checks`: insertion delay, RC correlation, margin rule, scan shift, four-state reset, floorplan targets), and fails if any of them fails. `make signoff SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv`. `build/` holds every result and is rebuilt from the committed files.

Model and cases:

    model/make_cases.py                   # rewrites tests/cases
    model/autofocus_model.py tests/cases/workload.hex
    model/check_recovery.py               # floating-point recovery check

## Open items

- Routing: the global route overflows (9,390 in the release run, 8,477 to 15,534 in the placement and router trials). Signals may use met1 to met4 only and every macro blocks all four, so the whole wiring must fit in the channels, gaps and strips. About 90% of the overflow is 150 to 180 nets that the router takes over a macro where the channel or gap beside it is full. Lane regions, a taller channel 1, more rip-up iterations and an area-oriented mapping (3.5% less cell area) each moved the overflow by less than the spread between near-identical runs (runs/global_route.rst), so the next step is a floorplan with more channel area, which needs the plan's floorplan reviewed again. On an overflowing route the flow skips repair and antenna repair at global route and stops the detailed route after three iterations.
- Timing and clocks: every miss on the routed block comes from the detours of the overflowing route, including the clock nets (insertion 3.31 ns after the tree, 7.2 ns on the global route). The ECO stage (`make eco`) has not been run, since its incremental route would follow the same guides.
- Size: 60,376 cells at four lanes against the requirements' estimate of about 38,000; the locked limits plan 76,000 (pending row `planned_cells`). The lane count stays at four because the throughput goal (546 cycles a line) needs four lanes (two would give 1,040), and the band order and memory map are built for four.
- Mutants: the bars are met (26 of 30, 17 of 20); the survivors are described in runs/mutants.rst.
- The SRAM macros have a typical Liberty view only, so every timing figure that involves them is an estimate, derated 10% each way.
