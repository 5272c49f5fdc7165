# autofocus

`autofocus` is the eigenvector phase-gradient autofocus estimator of a synthetic aperture sonar imaging processor. It takes the range lines of an image tile on a 24-bit AXI4-Stream, centres and windows each line on its brightest sample, sums the lines' outer products into a 64x64 Hermitian covariance in four multiply-accumulate lanes, finds the dominant eigenvector by power iteration, carries it to the phase-history domain by a DFT and sends 64 phase-error words on a 16-bit AXI4-Stream. A configuration ring on its own clock sets window width, tile length and iteration count and reads status. The block is one flat level on sky130_fd_sc_hd with ten SRAM macros, at 80 MHz.

![placement](runs/placement_release4.png)

The picture is the legalized placement of the fourth release build, commit 756f5ea (`scripts/unit_map`): macros in grey, and every cell a dot in the colour of its unit (lanes 0 to 3 red, green, blue and purple, CORDIC orange). The floorplan with its power grid is in runs/floorplan.png, and the detailed router's remaining violations on the routed releases in runs/violations_release2_route.png, runs/violations_release3.png and runs/violations_release4.png.

**Status: not signed off.** The RTL is frozen and the outline fixed (core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um). Two RTL changes followed freeze: the CORDIC runs one iteration a cycle, for routing (60,376 to 53,353 cells), and the phase output registers the end of a tile's last word before it reaches `ingest`, for timing. Both keep the phase words and the testbench figures (doc/plan.rst, RTL freeze).

The latest complete sign-off is the fourth release build (runs/release4.rst): a clean clone of commit 756f5ea taken through every stage to GDS, the views, `signoff run` and the own checks. `signoff run` passed 22 checks and left routing, antenna, drc, lvs, slack and electrical open, all on the pending list. The clock check passed every item and failed only because its pending row was still listed, so the row is removed, and `signoff run --only clocks` on the same layout then passes. Its figures are in `runs/signoff.csv`. Hold is met in every mode and corner. Of the own checks, insertion delay (3.274 ns), scan shift through all eight chains, the four-state reset and the floorplan check pass, while RC correlation (capacitance within 4.4%, slack 4.861 ns apart) and the margin rule (40 endpoints) fail.

The route is what keeps the block from sign-off. Four full routes of the current floorplan end the flow's eight detailed-route iterations at 41,619 to 58,527 violations, mostly met1 and met2 shorts, on global routes of 325 to 2,628 overflow. On the third release build the routed wire fills 51% of the channels' tracks and 59% of met2 (runs/detailed_route.rst, section "Tracks against wire"). Each lane is about 113,000 um2 after the tree, against about 95,000 um2 of channel 1 beside its bank column, so the lanes are drawn out along the channels and the gaps, and their own nets are 40% of the wire. A clean route needs lanes that fit beside their banks, by a new floorplan or smaller lanes. Both change the plan after freeze and need its review again, and neither has been started. The worst setup, recovery and slew misses are on nets that the router detoured, and repair on routed lengths and antenna repair are skipped because the global route overflows, and one ECO round on the third release build showed that the ECO stage cannot mend such a route (runs/eco.rst).

Commits after the fourth release build, not yet through a complete sign-off:

- 88bf6b7: the global-route stage repairs and reports in a new session, because the session that routed the clock trunk first held no routes for it and saw the trunk without wire (clk 1.435 to 2.377 ns in its own report, 2.784 to 3.195 ns in a new session, 2.728 to 3.274 ns extracted). The stage's database is unchanged while the route overflows. The route stage now reports the router's own violation count, which its report caps at 10,000 markers a type.
- a8fa4ff: the ECO stage reads sign-off's parasitics under their corner names and accepts the block's congestion in its incremental route (runs/eco.rst).

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| line throughput, `bench_line_cycles` | at most 546 cycles | 520 | signoff, fourth release build (756f5ea) |
| per-tile overhead at 8 passes | stated in the plan | 10,549 cycles (1,061 + 1,186 N) | signoff figures, fourth release build (756f5ea) |
| testbench on RTL and final netlist | 12 runs pass | pass (`bench`, `gatesim`) | signoff, fourth release build (756f5ea) |
| coverage of lines and branches | 90% | 99.6% of lines, 99.6% of branches | signoff `coverage`, fourth release build (756f5ea) |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 (runs/mutants.rst) | signoff `mutants`, fourth release build (756f5ea) |
| cells | about 38,000 (estimate) | 53,353 cells, 479,933 um2 at four lanes (60,376 and 537,697 um2 at freeze; signoff `size` passes against the locked 76,000) | synthesis, second release run (078b259) |
| starting utilization | 45% | 45.03% at freeze; the current netlist fills 40.19% of the frozen outline | floorplan (9913bdd), `scripts/check_floorplan` (1fb41d5) |
| outline | 1.5 wide to 1 tall, fixed at RTL freeze | core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um | floorplan (9913bdd), doc/floorplan.rst |
| supply grid | every macro on vccd1 and vssd1 | pass (`grid`, `macros`) | signoff, fourth release build (756f5ea) |
| core clock at ss, 1.60 V, 100 C with OCV | 12.5 ns; placement goal WNS -0.625 ns | placed -0.120 ns (ideal clocks); after the tree +0.277 ns setup and +0.034 ns hold; at global route -0.289 ns setup and +0.025 ns hold (new session); extracted -3.993 ns on 34 detoured endpoints | fourth release build (756f5ea), runs/release4.rst, runs/clock_tree.rst |
| clock insertion delay | at most 3.5 ns | 2.728 to 3.274 ns extracted, worst macro clock pin 3.224 ns (met) | `scripts/insertion_delay.tcl`, fourth release build (756f5ea) |
| registers on port paths | within 500 ps of the mean arrival (3% of the period with macros) | 0.054 ns at ss, none over (met) | signoff `clocks`, fourth release build (756f5ea) |
| global route | no overflow | 2,628 after 100 extra iterations (open; 1,006 on 2533c16, 325 on the second release run) | fourth release build (756f5ea) |
| scan shift through every chain | full scan, 8 chains | 8 of 8 chains pass on the final netlist, chain 7's falling-edge flop at 67 of 92 | `scripts/scan_shift`, fourth release build (756f5ea) |
| no control output unknown after reset | four-state simulation | passes on the synthesized and final netlists | `scripts/reset_sim`, fourth release build (756f5ea) |
| static IR drop | 3% per rail | 0.69% on vccd1, 0.72% on vssd1 at 155.8 mW (SRAMs at 4 mW each, an estimate) | signoff `ir`, fourth release build (756f5ea) |
| DRC, LVS, antennas | clean | fail: 58,527 router violations after eight iterations, 17 of 20 DRC rule items, 451 LVS shorts and 5,610 wires on SRAM met1, 890 antenna nets (open) | signoff `routing`, `drc`, `lvs`, `antenna`, runs/release4.rst |
| timing on extracted parasitics | setup and hold met in every mode | setup -3.993 ns in func (34 endpoints behind detoured nets in lane 2), recovery -0.996 ns (lane 3's reset pins); shift setup met; hold met; clock slew 131 ps at tt, none over 150 ps (slack open, clocks met) | signoff `slack`, `clocks`, runs/release4.rst |
| requirement 4 | global-route capacitance within 10% and slack within 500 ps of extraction | capacitance within 4.4% on met1 to met4 of a route that the table was not fitted on (met); slack up to 4.861 ns apart on detoured nets (open) | `scripts/rc_correlation.tcl`, fourth release build (756f5ea) |
| requirement 5 | no endpoint that met its margin after the tree fails at sign-off | 40 endpoints lost on the unrepaired route (open) | `scripts/margin_check.tcl`, fourth release build (756f5ea) |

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

- Routing: four full routes of the current floorplan end the flow's eight detailed-route iterations with 41,619 to 58,527 violations. The routed wire fills 51% of the channels' tracks, and the markers follow the logic at every cell density, so the channels hold more wire than the router can finish (runs/detailed_route.rst). Lanes 0 to 2 need about 332,000 um2 after placement where channel 1 has about 306,000 um2 of rows, so they spill into the gaps, channel 2 and the east strip. After the tree the lanes are about 113,000 um2 each, where the plan counted about half of 38,000 cells for all four. Giving each lane room beside its banks, or smaller lanes, changes the plan's floorplan or the lane RTL after freeze and needs the review again. It has not been started. The flow caps the detailed route at eight iterations while the global route overflows, and repair and antenna repair are skipped there, so the routed block carries the shorts and the unrepaired slews into sign-off.
- Global-route settings: heavier layer adjustments (0.30 on met1, 0.10 on met2) on the fourth release build's tree raise the global route's overflow from 2,628 to 13,406, yet the detailed route ends its eight iterations at 41,547 violations against 58,527, with 40% fewer met1 shorts (runs/detailed_route.rst, section "Heavier met1 adjustment"). The trial was not extracted or signed off, and the flow keeps its light adjustment until a route of that setting has been.
- Timing: the worst misses of the fourth release build are on detoured nets. One ECO round on the third release build took setup from -2.885 to -1.948 ns, but its re-routed reset net was detoured in turn, and on the fourth release build a re-routed net came back at 0.61 pF on an `a22oi_1` and setup fell to -21.654 ns. The ECO stage cannot close a route that is not clean (runs/eco.rst), and sign-off reads `6_final.odb`, not the ECO's output.
- Requirement 4: the global-route table of ed63b5e holds capacitance within 4.4% of extraction on routes that it was not fitted on, but slack on the routed block differs by up to 4.9 ns where the router detoured nets. It can be judged only on a clean route.
- Size: 53,344 cells at four lanes against the requirements' estimate of about 38,000; the locked limits plan 76,000 (pending row `planned_cells`). The lane count stays at four because the throughput goal (546 cycles a line) needs four lanes (two would give 1,040), and the band order and memory map are built for four.
- Mutants: the bars are met (26 of 30, 17 of 20); the survivors are described in runs/mutants.rst.
- The SRAM macros have a typical Liberty view only, so every timing figure that involves them is an estimate, derated 10% each way.
