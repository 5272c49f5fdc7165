# autofocus

`autofocus` is the eigenvector phase-gradient autofocus estimator of a synthetic aperture sonar imaging processor. It takes the range lines of an image tile on a 24-bit AXI4-Stream, centres and windows each line on its brightest sample, sums the lines' outer products into a 64x64 Hermitian covariance in four multiply-accumulate lanes, finds the dominant eigenvector by power iteration, carries it to the phase-history domain by a DFT and sends 64 phase-error words on a 16-bit AXI4-Stream. A configuration ring on its own clock sets window width, tile length and iteration count and reads status. The block is one flat level on sky130_fd_sc_hd with ten SRAM macros, at 80 MHz.

![placement](runs/placement_release2.png)

The picture is the legalized placement of commit 078b259 (`scripts/unit_map`): macros in grey, and every cell a dot in the colour of its unit (lanes 0 to 3 red, green, blue and purple, CORDIC orange). The floorplan with its power grid is in runs/floorplan.png, the overflow of that placement's global route in runs/congestion_release2.png, and the detailed router's remaining violations on it in runs/violations_release2_route.png.

**Status: not signed off.** The RTL is frozen and the outline fixed (core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um). One RTL change followed freeze, for routing: the CORDIC runs one iteration a cycle, which takes the netlist from 60,376 to 53,353 cells with the same phase words and figures (doc/plan.rst, RTL freeze).

The latest complete sign-off is the second release run (runs/release.rst): `make signoff` from a clean clone of 4f2ae93, continued at 078b259 from the tree stage, and at 5f0080e (which changes no stage input) from the detailed route, which ran the flow's eight iterations. `signoff run` ended in SIGNOFF OPEN: 22 checks pass, and routing, antenna, drc, lvs, slack, clocks and electrical are open and on the pending list. Its figures are in `runs/signoff.csv`. Of the own checks, scan shift, the four-state reset and the floorplan check pass, and insertion delay, RC correlation and the margin rule fail.

The global route of that run ends at 325 overflow, and the detailed router falls from 161,667 violations to 41,619 in eight iterations and is still falling when the flow stops it. What is left sits where lanes 0 to 2, about 110,000 um2 each after placement, spill out of channel 1 into the gaps, channel 2 and the east strip, and where their nets cross the row B gaps (runs/detailed_route.rst). A trial with narrower halos did not improve the detailed route. Trials with denser row gaps or a higher placement density were stopped before the detailed route, and the density trials left the placed wire length unchanged. The clock trunk detours round the congested gap above the `clk` pin, so the latest sink is 4.641 ns extracted against the 3.5 ns limit.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| line throughput, `bench_line_cycles` | at most 546 cycles | 520 | signoff, second release run (5f0080e) |
| per-tile overhead at 8 passes | stated in the plan | 10,549 cycles (1,061 + 1,186 N) | signoff figures, second release run (5f0080e) |
| testbench on RTL and final netlist | 12 runs pass | pass (`bench`, `gatesim`) | signoff, second release run (5f0080e) |
| coverage of lines and branches | 90% | 99.6% of lines, 99.6% of branches | signoff `coverage`, second release run (5f0080e) |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (runs/mutants.rst) | signoff `mutants`, second release run (5f0080e) |
| cells | about 38,000 (estimate) | 53,353 cells, 479,933 um2 at four lanes (60,376 and 537,697 um2 at freeze; signoff `size` passes against the locked 76,000) | synthesis, second release run (078b259) |
| starting utilization | 45% | 45.03% at freeze; the current netlist fills 40.19% of the frozen outline | floorplan (9913bdd), `scripts/check_floorplan` (5f0080e) |
| outline | 1.5 wide to 1 tall, fixed at RTL freeze | core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um | floorplan (9913bdd), doc/floorplan.rst |
| supply grid | every macro on vccd1 and vssd1 | pass (`grid`, `macros`) | signoff, second release run (5f0080e) |
| core clock at ss, 1.60 V, 100 C with OCV | 12.5 ns; placement goal WNS -0.625 ns | placed WNS -0.578 ns (ideal clocks, goal met); after the tree -0.389 ns setup, +0.035 ns hold; -2.738 ns setup and -0.455 ns hold (ff) at global route | second release run, runs/global_route.rst (078b259) |
| clock insertion delay | at most 3.5 ns | 1.69 to 3.27 ns after the tree (met); 2.199 to 4.641 ns extracted, 3,684 of 9,154 sinks over 3.5 ns (open) | `scripts/insertion_delay.tcl`, second release run (5f0080e) |
| registers on port paths | within 300 ps of their mean | 2.96 to 3.26 ns after the tree at ss, 1.16 to 1.37 ns at ff; 1.122 ns of skew extracted at ss (open) | second release run (078b259); signoff `clocks` (5f0080e) |
| global route | no overflow | 325 after 100 extra iterations (open; 9,390 in the first release run) | second release run, runs/global_route.rst (078b259) |
| scan shift through every chain | full scan, 8 chains | 8 of 8 chains pass on the final netlist | `scripts/scan_shift`, second release run (5f0080e) |
| no control output unknown after reset | four-state simulation | passes on the synthesized and final netlists | `scripts/reset_sim`, second release run (5f0080e) |
| static IR drop | 3% per rail | 0.69% on vccd1, 0.67% on vssd1 at 152.3 mW (SRAMs at 4 mW each, an estimate) | signoff `ir`, second release run (5f0080e, route with open shorts) |
| DRC, LVS, antennas | clean | fail: 41,619 router violations after eight iterations, 12,054 shorts, 16 of 19 DRC rule items, 473 LVS shorts, 850 antenna nets (open) | signoff `routing`, `drc`, `lvs`, `antenna`, runs/release.rst (5f0080e) |
| timing on extracted parasitics | setup and hold met in every mode | setup -1.391 ns in func and -3.060 ns in shift (`ring_dout` to `scan_out[7]`), hold -0.198 ns (ss) and -0.206 ns (ff); port skew 1.122 ns; clock slew 711 ps at tt (open) | signoff `slack`, `clocks`, runs/release.rst (5f0080e) |
| requirements 4 and 5 | RC table within 10% and 500 ps; no endpoint lost after the tree | fail on the unrepaired route: capacitance 3 to 64% high, slack up to 1.556 ns apart; 58 endpoints lost (open) | `scripts/rc_correlation.tcl`, `scripts/margin_check.tcl`, runs/release.rst (5f0080e) |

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

- Routing: the global route of the second release run overflows by 325, and its detailed route ends the flow's eight iterations at 41,619 violations, still falling by 12% to 17% an iteration. The flow caps the detailed route at eight iterations while the global route overflows, and repair and antenna repair are skipped there, so the routed block carries the shorts and the unrepaired slews into sign-off. Lanes 0 to 2 need about 332,000 um2 after placement where channel 1 has about 306,000 um2 of rows, so they spill into the gaps, channel 2 and the east strip, and the violations sit there (runs/detailed_route.rst). Giving each lane room beside its banks, or smaller lanes, changes the plan's floorplan or the lane RTL after freeze and needs the review again. It has not been started.
- Timing and clocks: the clock trunk nets detour round the congested gap above the `clk` pin, so the latest sink reaches 4.641 ns extracted against 3.5 ns after the tree. Routed alone first, every trunk net keeps its straight length (probe in runs/global_route.rst). The flow has no such stage yet. The ECO stage (`make eco`) has not been run.
- Size: 53,353 cells at four lanes against the requirements' estimate of about 38,000; the locked limits plan 76,000 (pending row `planned_cells`). The lane count stays at four because the throughput goal (546 cycles a line) needs four lanes (two would give 1,040), and the band order and memory map are built for four.
- Mutants: the bars are met (26 of 30, 17 of 20); the survivors are described in runs/mutants.rst.
- The SRAM macros have a typical Liberty view only, so every timing figure that involves them is an estimate, derated 10% each way.
