# autofocus

`autofocus` is the eigenvector phase-gradient autofocus estimator of a synthetic aperture sonar imaging processor. It takes the range lines of an image tile on a 24-bit AXI4-Stream, centres and windows each line on its brightest sample, sums the lines' outer products into a 64x64 Hermitian covariance in four multiply-accumulate lanes, finds the dominant eigenvector by power iteration, carries it to the phase-history domain by a DFT and sends 64 phase-error words on a 16-bit AXI4-Stream. A configuration ring on its own clock sets window width, tile length and iteration count and reads status. The block is one flat level on sky130_fd_sc_hd with ten SRAM macros, at 80 MHz.

![placement](runs/placement_release2.png)

The picture is the legalized placement of commit 078b259 (`scripts/unit_map`): macros in grey, and every cell a dot in the colour of its unit (lanes 0 to 3 red, green, blue and purple, CORDIC orange). The floorplan with its power grid is in runs/floorplan.png, the overflow of that placement's global route in runs/congestion_release2.png, and the detailed router's remaining violations on it in runs/violations_release2_route.png (second release run) and runs/violations_clock_first.png (clock-first run, same placement).

**Status: not signed off.** The RTL is frozen and the outline fixed (core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um). Two RTL changes followed freeze: the CORDIC runs one iteration a cycle, for routing (60,376 to 53,353 cells), and the phase output registers the end of a tile's last word before it reaches `ingest`, for timing. Both keep the phase words and the testbench figures (doc/plan.rst, RTL freeze).

The latest complete sign-off is the clock-first run (runs/clock_first.rst): the second release run's clock tree (commit 078b259) taken through the global-route stage of commit 1fb41d5, which routes the clock trunk alone before the signals, then the detailed route, the final stage, the views, `signoff run` and the own checks. `signoff run` ended in SIGNOFF OPEN: 22 checks pass, and routing, antenna, drc, lvs, slack, clocks and electrical are open and on the pending list. Its figures are in `runs/signoff.csv`. Hold is met in every mode and corner. Of the own checks, insertion delay (worst sink 3.251 ns), scan shift, the four-state reset and the floorplan check pass, and RC correlation and the margin rule fail.

The route is what keeps the block from sign-off. Two full routes of the current floorplan (the second release run and the clock-first run) end the flow's eight detailed-route iterations at 41,619 and 45,205 violations, mostly met1 and met2 shorts, on global routes of 325 and 452 overflow. The first release run's placement overflowed by 9,390, and a trial with narrower halos started its detailed route 6.6% worse than the release run. The violations sit where lanes 0 to 2, about 110,000 um2 each after placement, spill out of channel 1 into the gaps, channel 2 and the east strip (runs/detailed_route.rst). The lanes are about twice the plan's estimate. A fix needs a change to the plan after freeze (a floorplan that gives each lane room beside its banks, or smaller lanes) and a new review, and it has not been started.

Four commits after the clock-first run have not yet been through a detailed route: the phase output register (bfe499e), a layer RC table of its own for global-route estimates (ed63b5e), buffered ports, one tie cell per tied pin and electrical repair with `scan_en` and `test_mode` free (666c30b), and leaf buffers under the clock gates (2533c16). A build from a clean clone met setup after the tree for the first time (+0.136 ns and hold +0.034 ns at 666c30b, +0.129 ns and +0.038 ns at 2533c16), against -0.389 ns on the release run's tree, and kept the clock at 1.17 to 2.53 ns at global route, where setup is met at 2533c16 (+0.170 ns). Its detailed route started 5% above the clock-first run's and was not finished when these figures were written (runs/clock_first.rst, What follows).

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| line throughput, `bench_line_cycles` | at most 546 cycles | 520 | signoff, clock-first run (1fb41d5); bench on bfe499e |
| per-tile overhead at 8 passes | stated in the plan | 10,549 cycles (1,061 + 1,186 N) | signoff figures, clock-first run (1fb41d5); bench on bfe499e |
| testbench on RTL and final netlist | 12 runs pass | pass (`bench`, `gatesim`) | signoff, clock-first run (1fb41d5) |
| coverage of lines and branches | 90% | 99.6% of lines, 99.6% of branches | signoff `coverage`, clock-first run (1fb41d5) and bfe499e |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (runs/mutants.rst) | signoff `mutants`, clock-first run (1fb41d5) and bfe499e |
| cells | about 38,000 (estimate) | 53,353 cells, 479,933 um2 at four lanes (60,376 and 537,697 um2 at freeze; signoff `size` passes against the locked 76,000) | synthesis, second release run (078b259) |
| starting utilization | 45% | 45.03% at freeze; the current netlist fills 40.19% of the frozen outline | floorplan (9913bdd), `scripts/check_floorplan` (1fb41d5) |
| outline | 1.5 wide to 1 tall, fixed at RTL freeze | core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um | floorplan (9913bdd), doc/floorplan.rst |
| supply grid | every macro on vccd1 and vssd1 | pass (`grid`, `macros`) | signoff, clock-first run (1fb41d5) |
| core clock at ss, 1.60 V, 100 C with OCV | 12.5 ns; placement goal WNS -0.625 ns | placed -0.120 ns (ideal clocks), after the tree +0.136 ns setup and +0.034 ns hold (666c30b); after the tree +0.129 / +0.038 ns and at global route +0.170 ns setup, -0.041 ns hold at ff (2533c16, not yet routed in detail); on the release run's tree -0.389 ns, and -3.812 ns setup at global route with the trunk routed first (1fb41d5) | runs/clock_first.rst |
| clock insertion delay | at most 3.5 ns | 1.658 to 3.251 ns extracted, worst macro clock pin 3.196 ns (met) | `scripts/insertion_delay.tcl`, clock-first run (1fb41d5) |
| registers on port paths | within 300 ps of their mean | 0.790 ns of skew extracted at ss, 29 of 88 registers over 0.5 ns (open) | signoff `clocks`, clock-first run (1fb41d5) |
| global route | no overflow | 452 after 100 extra iterations (open; 325 on the second release run, 9,390 on the first) | clock-first run (1fb41d5) |
| scan shift through every chain | full scan, 8 chains | 8 of 8 chains pass on the final netlist | `scripts/scan_shift`, clock-first run (1fb41d5) |
| no control output unknown after reset | four-state simulation | passes on the synthesized and final netlists | `scripts/reset_sim`, clock-first run (1fb41d5) |
| static IR drop | 3% per rail | 0.69% on vccd1, 0.67% on vssd1 at 152.0 mW (SRAMs at 4 mW each, an estimate) | signoff `ir`, clock-first run (1fb41d5, route with open shorts) |
| DRC, LVS, antennas | clean | fail: 45,205 router violations after eight iterations, 11,969 shorts, 17 of 20 DRC rule items, 476 LVS shorts, 860 antenna nets (open) | signoff `routing`, `drc`, `lvs`, `antenna`, runs/clock_first.rst (1fb41d5) |
| timing on extracted parasitics | setup and hold met in every mode | setup -4.248 ns in func (`phase_tready` to `ingest`, registered since bfe499e) and -3.153 ns in shift (`ring_dout` to `scan_out[7]`); hold met; clock slew 744 ps at tt against 150 ps (open) | signoff `slack`, `clocks`, runs/clock_first.rst (1fb41d5) |
| requirement 4 | global-route capacitance within 10% and slack within 500 ps of extraction | with the global-route table of ed63b5e on the clock-first route: capacitance within 2.5% on met1 to met4 (met); slack up to 3.396 ns apart on a route with open shorts (open) | `scripts/rc_correlation.tcl`, runs/clock_first.rst |
| requirement 5 | no endpoint that met its margin after the tree fails at sign-off | 26 endpoints lost on the unrepaired route (open) | `scripts/margin_check.tcl`, clock-first run (1fb41d5) |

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

- Routing: both full routes of the current floorplan end the flow's eight detailed-route iterations with over 40,000 violations (41,619 and 45,205), still falling by 11% to 17% an iteration. The flow caps the detailed route at eight iterations while the global route overflows, and repair and antenna repair are skipped there, so the routed block carries the shorts and the unrepaired slews into sign-off. Lanes 0 to 2 need about 332,000 um2 after placement where channel 1 has about 306,000 um2 of rows, so they spill into the gaps, channel 2 and the east strip, and the violations sit there (runs/detailed_route.rst). After scan replacement the lanes are 108,000 um2 each, 432,000 um2 of the block's 537,000, where the plan counted about half of 38,000 cells for all four. Giving each lane room beside its banks, or smaller lanes, changes the plan's floorplan or the lane RTL after freeze and needs the review again. It has not been started.
- Timing: the worst setup path of the clock-first run (`phase_tready` to `ingest`, -4.248 ns) is registered in the RTL since bfe499e, which has placed and built its tree but has not been routed. The shift-mode path from the falling-edge `ring_dout` register to `scan_out[7]` (-3.153 ns) has 2.5 ns after the output budget and runs from the north-east corner to the south pins. The clock slew at the leaves (744 ps at tt against 150 ps) and the port skew (0.790 ns) are open. The ECO stage (`make eco`) has not been run, because its detailed route on a block with 45,000 violations would run for hours.
- Requirement 4: the global-route table of ed63b5e brings capacitance within 2.5% of extraction on an independent route, but slack on the routed block differs by up to 3.4 ns where the router detoured or shorted nets. It can be judged only on a clean route.
- Size: 53,353 cells at four lanes against the requirements' estimate of about 38,000; the locked limits plan 76,000 (pending row `planned_cells`). The lane count stays at four because the throughput goal (546 cycles a line) needs four lanes (two would give 1,040), and the band order and memory map are built for four.
- Mutants: the bars are met (26 of 30, 17 of 20); the survivors are described in runs/mutants.rst.
- The SRAM macros have a typical Liberty view only, so every timing figure that involves them is an estimate, derated 10% each way.
