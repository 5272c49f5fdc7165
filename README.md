# autofocus

`autofocus` is the eigenvector phase-gradient autofocus estimator of a synthetic aperture sonar imaging processor. It takes the range lines of an image tile on a 24-bit AXI4-Stream, centres and windows each line on its brightest sample, sums the lines' outer products into a 64x64 Hermitian covariance in four multiply-accumulate lanes, finds the dominant eigenvector by power iteration, carries it to the phase-history domain by a DFT and sends 64 phase-error words on a 16-bit AXI4-Stream. A configuration ring on its own clock sets window width, tile length and iteration count and reads status. The block is one flat level on sky130_fd_sc_hd with ten SRAM macros, at 80 MHz.

![placement](runs/placement_release2.png)

The picture is the legalized placement of commit 078b259 (`scripts/unit_map`): macros in grey, and every cell a dot in the colour of its unit (lanes 0 to 3 red, green, blue and purple, CORDIC orange). The floorplan with its power grid is in runs/floorplan.png, the overflow of that placement's global route in runs/congestion_release2.png, and the detailed router's remaining violations on it in runs/violations_release2_route.png (second release run), runs/violations_clock_first.png (clock-first run, same placement) and runs/violations_release3.png (third release build).

**Status: not signed off.** The RTL is frozen and the outline fixed (core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um). Two RTL changes followed freeze: the CORDIC runs one iteration a cycle, for routing (60,376 to 53,353 cells), and the phase output registers the end of a tile's last word before it reaches `ingest`, for timing. Both keep the phase words and the testbench figures (doc/plan.rst, RTL freeze).

The latest complete sign-off is the third release build (runs/release3.rst): a clean clone of commit 2533c16 taken through every stage to GDS, the views, `signoff run` and the own checks. `signoff run` ended in SIGNOFF OPEN: 22 checks pass, and routing, antenna, drc, lvs, slack, clocks and electrical are open and on the pending list. Its figures are in `runs/signoff.csv`. Hold is met in every mode and corner, and of the own checks insertion delay (3.325 ns), scan shift, the four-state reset and the floorplan check pass, while RC correlation (capacitance within 6.0%, slack 3.314 ns apart) and the margin rule (18 endpoints) fail.

The route is what keeps the block from sign-off. Three full routes of the current floorplan end the flow's eight detailed-route iterations at 41,619, 45,205 and 50,714 violations, mostly met1 and met2 shorts, on global routes of 325 to 1,006 overflow. The violations sit where lanes 0 to 2, about 113,000 um2 each after the tree, spill out of channel 1 into the gaps, channel 2 and the east strip (runs/detailed_route.rst, runs/violations_release3.png). The lanes are about twice the plan's estimate, and their own nets are 40% of the wire. A fix needs a change to the plan after freeze (a floorplan that gives each lane room beside its banks, or smaller lanes) and a new review, and it has not been started. The remaining slack, electrical and antenna misses are on nets that the router detoured, where repair is skipped because the global route overflows.

Commits after the third release build, not yet through a complete sign-off:

- fb4a0f1: chain 7 keeps the falling-edge `ring_dout` register inside it, so it ends on a rising-edge flop. At placement the shift-mode slack to `scan_out[7]` goes from -2.274 to +24.272 ns (runs/scan_and_reset.rst).
- 3c5a242 and 3bb615a: the scan ports are out of setup timing in `func`, where `scan_en` holds every flop on its D input. On the third release build's layout, port skew then passes in every mode and corner (0.441 ns at ss against 0.5).
- 54238e4: the placement stamps take the constraints and flow library that those stages read.
- c886aa6, 92114c6 and 39befdd: clock leaves held to a 150 um span, a buffer below each gate, gates copied by span, delay buffers in front of the early branches, and every net above the leaves routed with the trunk. On its global route (an estimate that came within 0.05 ns of extraction on two earlier runs) the clock spans 2.78 to 3.20 ns, the port registers sit within 0.03 ns of the mean, and 2 clock pins miss the 150 ps slew limit at tt (378 on 2533c16's global route, 501 extracted). The global route overflows by 2,628 (runs/clock_tree.rst).
- 2646cb6: the ECO stage's route stops after three iterations on a route that is not clean.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| line throughput, `bench_line_cycles` | at most 546 cycles | 520 | signoff, third release build (2533c16) |
| per-tile overhead at 8 passes | stated in the plan | 10,549 cycles (1,061 + 1,186 N) | signoff figures, third release build (2533c16) |
| testbench on RTL and final netlist | 12 runs pass | pass (`bench`, `gatesim`) | signoff, third release build (2533c16) |
| coverage of lines and branches | 90% | 99.6% of lines, 99.6% of branches | signoff `coverage`, third release build (2533c16) |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 (runs/mutants.rst) | signoff `mutants`, third release build (2533c16) |
| cells | about 38,000 (estimate) | 53,353 cells, 479,933 um2 at four lanes (60,376 and 537,697 um2 at freeze; signoff `size` passes against the locked 76,000) | synthesis, second release run (078b259) |
| starting utilization | 45% | 45.03% at freeze; the current netlist fills 40.19% of the frozen outline | floorplan (9913bdd), `scripts/check_floorplan` (1fb41d5) |
| outline | 1.5 wide to 1 tall, fixed at RTL freeze | core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um | floorplan (9913bdd), doc/floorplan.rst |
| supply grid | every macro on vccd1 and vssd1 | pass (`grid`, `macros`) | signoff, third release build (2533c16) |
| core clock at ss, 1.60 V, 100 C with OCV | 12.5 ns; placement goal WNS -0.625 ns | placed -0.120 ns (ideal clocks); after the tree +0.129 ns setup and +0.038 ns hold, at global route +0.170 ns and -0.041 ns hold at ff, extracted -2.885 ns on 18 detoured endpoints (2533c16); after the tree of 92114c6 +0.156 / +0.033 ns | third release build (2533c16), runs/release3.rst, runs/clock_tree.rst |
| clock insertion delay | at most 3.5 ns | 1.688 to 3.325 ns extracted, worst at `bank0_imag`'s clock pin (met); the tree of 39befdd is estimated at 2.78 to 3.20 ns on its global route | `scripts/insertion_delay.tcl`, third release build (2533c16); runs/clock_tree.rst |
| registers on port paths | within 500 ps of the mean arrival (3% of the period with macros) | 0.759 ns at ss, 2 of 78 over, both scan chain ends; 0.441 ns and none over with the constraints of 3bb615a (met) | signoff `clocks`, third release build (2533c16), runs/release3.rst |
| global route | no overflow | 1,006 after 100 extra iterations (open; 452 on the clock-first run, 325 on the second release run) | third release build (2533c16) |
| scan shift through every chain | full scan, 8 chains | 8 of 8 chains pass on the final netlist | `scripts/scan_shift`, third release build (2533c16) |
| no control output unknown after reset | four-state simulation | passes on the synthesized and final netlists | `scripts/reset_sim`, third release build (2533c16) |
| static IR drop | 3% per rail | 0.68% on vccd1, 0.67% on vssd1 at 151.9 mW (SRAMs at 4 mW each, an estimate) | signoff `ir`, third release build (2533c16) |
| DRC, LVS, antennas | clean | fail: 50,714 router violations after eight iterations, 13,265 shorts, 15 of 18 DRC rule items, 547 LVS shorts, 857 antenna nets (open) | signoff `routing`, `drc`, `lvs`, `antenna`, runs/release3.rst |
| timing on extracted parasitics | setup and hold met in every mode | setup -2.885 ns in func (18 endpoints behind a detoured net in lane 2) and -3.779 ns in shift (`ring_dout` to `scan_out[7]`, restitched since fb4a0f1); hold met; clock slew 273 ps at tt on 501 pins against 150 ps (open) | signoff `slack`, `clocks`, runs/release3.rst |
| requirement 4 | global-route capacitance within 10% and slack within 500 ps of extraction | capacitance within 6.0% on met1 to met4 of a route that the table was not fitted on (met); slack up to 3.314 ns apart on detoured nets (open) | `scripts/rc_correlation.tcl`, third release build (2533c16) |
| requirement 5 | no endpoint that met its margin after the tree fails at sign-off | 18 endpoints lost on the unrepaired route (open) | `scripts/margin_check.tcl`, third release build (2533c16) |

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

- Routing: three full routes of the current floorplan end the flow's eight detailed-route iterations with 41,619 to 50,714 violations, still falling by 10% to 17% an iteration. The flow caps the detailed route at eight iterations while the global route overflows, and repair and antenna repair are skipped there, so the routed block carries the shorts and the unrepaired slews into sign-off. Lanes 0 to 2 need about 332,000 um2 after placement where channel 1 has about 306,000 um2 of rows, so they spill into the gaps, channel 2 and the east strip, and the violations sit there (runs/detailed_route.rst, runs/release3.rst). After the tree the lanes are about 113,000 um2 each, 450,000 um2 of the block's 646,000, where the plan counted about half of 38,000 cells for all four. Giving each lane room beside its banks, or smaller lanes, changes the plan's floorplan or the lane RTL after freeze and needs the review again. It has not been started.
- Timing: on the third release build the func misses are on detoured nets, which only a clean route or the ECO stage can mend. The ECO stage (`make eco`) has not been run, because its route on a block with 50,000 violations would take hours even with its cap of three iterations. The shift-mode miss to `scan_out[7]` is answered by the new chain 7 order, measured at placement only.
- Clocks: the tree of 39befdd answers the clock slew at tt and keeps the insertion delay under 3.5 ns on its global route's estimate, but it has not been through a detailed route and extraction. Port skew passes on 2533c16's routed tree too, once the scan ports are out of timing.
- Requirement 4: the global-route table of ed63b5e holds capacitance within 6.0% of extraction on two routes that it was not fitted on, but slack on the routed block differs by up to 3.3 ns where the router detoured nets. It can be judged only on a clean route.
- Size: 53,344 cells at four lanes against the requirements' estimate of about 38,000; the locked limits plan 76,000 (pending row `planned_cells`). The lane count stays at four because the throughput goal (546 cycles a line) needs four lanes (two would give 1,040), and the band order and memory map are built for four.
- Mutants: the bars are met (26 of 30, 17 of 20); the survivors are described in runs/mutants.rst.
- The SRAM macros have a typical Liberty view only, so every timing figure that involves them is an estimate, derated 10% each way.
