# autofocus

`autofocus` is the eigenvector phase-gradient autofocus estimator of a synthetic aperture sonar imaging processor. It takes the range lines of an image tile on a 24-bit AXI4-Stream, centres and windows each line on its brightest sample, sums the lines' outer products into a 64x64 Hermitian covariance in four multiply-accumulate lanes, finds the dominant eigenvector by power iteration, carries it to the phase-history domain by a DFT and sends 64 phase-error words on a 16-bit AXI4-Stream. A configuration ring on its own clock sets window width, tile length and iteration count and reads status. The block is one flat level on sky130_fd_sc_hd with ten SRAM macros, at 80 MHz.

![placement](runs/placement_handshake.png)

The picture is the changed block's placement (`scripts/unit_map` on `7_handshake.odb`, build of commit 832b8cd): macros in grey, and every cell a dot in the colour of its unit (lanes 0 to 3 red, green, blue and purple, CORDIC orange, `config_ring` olive at the north edge). The floorplan with its power grid is in runs/floorplan.png, and the detailed router's open violations in runs/violations_release5.png.

**Status: not signed off.** The RTL is frozen and the outline fixed (core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um). Three RTL changes followed freeze: the CORDIC runs one iteration a cycle, for routing (60,376 to 53,353 cells); the phase output registers the end of a tile's last word before it reaches `ingest`, for timing; and the configuration handshake passes each capture through four staging flops that sampled copies of both resets clear, so that a reset asserted inside a capture or acknowledge edge's window can no longer tear the core's configuration or the ring's status copy (runs/reset_handshake.rst). All three keep the phase words and the testbench figures. The last one moves `img_tready` after `rst_n` from the third to the seventh `clk` edge of the transfer, which opens at the fourth `ring_clk` edge (doc/plan.rst, RTL freeze; doc/interface.rst, Reset behaviour at the ports).

The handshake change is an ECO on the frozen block. `rtl/`, `tb/` and the flow's stages are the fifth release build's (commit 85515cf), and make rebuilds that block, with the same figures in every stage and in sign-off. The change is `eco/config_handshake.patch`, which make applies to a copy of the RTL and testbench. The ECO stage keeps 335 of `config_ring`'s 348 cells, removes 13 and adds 100 (the patched synthesis's 97 and three select inverters). It routes the 174 nets whose pins changed and 11 frozen nets whose met1 runs across or beside a new cell, in a router session that holds every other net as a special net, and then, in three more rounds, the nets that the router still met at a marker. Every other net keeps its frozen wires (doc/flow.rst, section "Functional ECO"). The changed block is the one handed off, with its own sign-off configuration, `signoff/autofocus_handshake.toml`.

The figures below come from one build (runs/eco_shorts.rst): the frozen block rebuilt from commit 0fb1a70, whose stages repeated the fifth release build line for line (runs/macro_drc.rst), and the ECO stage, its views, its sign-off and the changed block's own checks run from commit 25cdc12. `signoff run signoff/autofocus_handshake.toml` ends SIGNOFF OPEN: 24 checks pass, among them every RTL check on the patched RTL (bench, gatesim, coverage, mutants, equiv, rtl, crossings), the clock check and the frozen-layout check, and routing, antenna, drc, lvs, slack and electrical are open on the pending list. Against the frozen block, which is the fifth release build, the changed block is equal on setup (-0.244 ns), hold (+0.039 ns), pins over slew and capacitance (878 and 140), LVS shorts (342), routing shorts (6,215), wires on the SRAMs' inner met1 (55,490 and 2,763), the margin rule (5 endpoints) and global-route overflow (20,861), and better on recovery (-0.5400 against -0.5404 ns in func, -0.9919 against -0.993 ns in shift and capture), antenna nets (867 against 871), sign-off's router count (26,501 against 26,686) and DRC markers (16,239 against 16,513, m4.1 from 278 to 2). It is worse on m1.2 markers (8,689 against 8,685), at two via pads beside held clock leaves and a notch of one routed net that the held route's router does not mark, on the low end of requirement 4's capacitance range (+13.0% against +12.9% on met2) and on the latest clock arrival (3.261 against 3.254 ns, under the 3.5 ns limit).

The kit's DRC deck, run over each SRAM with the macro's own layout, which sign-off reads as a black box, finds 12,567 markers over the macros on the frozen block (19 of them via.1a and 18 via3.2) and 12,469 on the changed block, all on router wires and vias of nets that the overflowing global route sends across the SRAMs (`scripts/macro_drc`, runs/macro_drc.rst). Seven lane nets that `check_antennas` passes break the met1 antenna rule when measured on the GDS (up to a ratio of 1,081 against 400), because the GDS joins their met1 to other nets' at the router's open shorts. Routing such nets again with every other net held, as the ECO does, left more markers than before (runs/eco_shorts.rst), so these faults stay with the route, and no check of the project measures antennas on the GDS.

The route is what keeps the block from sign-off. The full routes of the frozen floorplan end the flow's eight detailed-route iterations at 34,420 to 58,527 violations, mostly met1 and met2 shorts. On the third release build the routed wire fills 51% of the channels' tracks and 59% of met2 (runs/detailed_route.rst, section "Tracks against wire"). Each lane is about 113,000 um2 after the tree, twice the plan's estimate, against about 95,000 um2 of channel 1 beside its bank column. Two probes placed and routed the same netlist with the same scripts in larger cores (runs/larger_core.rst): 4.8% larger each way, at 33% utilization as the specification defines it, the flow's eight iterations end at 808 violations, and 9.5% larger, at 26%, at 328. So the outline, fixed at 45%, is what the route misses. In it the lanes would have to lose roughly a third of their area, on the estimate that placeable area per cell is what counts, and the lane changes measured so far would take off about a tenth (runs/synthesis.rst, section "Area of one lane"). The choice between a larger outline and a smaller lane architecture is a change to the specification or to the plan, and neither has been made.

## Targets and results

Figures are the changed block's (`7_handshake`), from the build of commit 25cdc12 (runs/eco_shorts.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| line throughput, `bench_line_cycles` | at most 546 cycles | 520 | signoff `bench` on the patched RTL |
| per-tile overhead at 8 passes | stated in the plan | 10,549 cycles (1,061 + 1,186 N) | signoff figures |
| testbench on RTL and final netlist | 12 runs pass | pass (`bench`, `gatesim`) | signoff |
| coverage of lines and branches | 90% | 99.6% of lines, 99.6% of branches | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 (runs/mutants.rst) | signoff `mutants` |
| cells | about 38,000 (estimate) | 53,444 cells in the patched synthesis (53,344 frozen, 60,376 at freeze); signoff `size` passes against the locked 76,000 | synthesis |
| starting utilization | 45% | 45.03% at freeze; the patched netlist fills 40.17% of the frozen outline | floorplan (9913bdd), `scripts/check_floorplan` |
| outline | 1.5 wide to 1 tall, fixed at RTL freeze | core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um | floorplan (9913bdd), doc/floorplan.rst |
| supply grid | every macro on vccd1 and vssd1 | pass (`grid`, `macros`) | signoff |
| core clock at ss, 1.60 V, 100 C with OCV | 12.5 ns | setup -0.244 ns on 4 endpoints (lane 2's write data behind detoured nets); recovery -0.540 ns in func, -0.992 ns in shift and capture; hold met (+0.039 ns) | signoff `slack` |
| clock insertion delay | at most 3.5 ns | 2.797 to 3.261 ns extracted, worst macro clock pin 3.201 ns (met) | `scripts/insertion_delay.tcl` |
| registers on port paths | within 500 ps of the mean arrival | 0.165 ns at ss, none over; clock slew 128 ps worst at tt (met) | signoff `clocks` |
| global route | no overflow | 20,861, the frozen block's (open) | global-route stage of the frozen block |
| scan shift through every chain | full scan, 8 chains | 8 of 8 chains pass on the final netlist, chain 7's falling-edge flop at position 66 of 93, counted from 0 | `scripts/scan_shift` |
| no control output unknown after reset | four-state simulation | passes on the patched synthesis and the final netlist | `scripts/reset_sim` |
| no register torn by a reset at the configuration handshake | the specification's reset rules | 0 of 6,479 timed trials fail on the patched RTL (21, 40 and 20 trials fail in the three cases on the frozen RTL) | `scripts/reset_window`, runs/reset_handshake.rst |
| static IR drop | 3% per rail | 0.72% worst rail at 155.6 mW (SRAMs at 4 mW each, an estimate) | signoff `ir` |
| DRC, LVS, antennas | clean | fail: 26,501 router violations in sign-off's count, 16 of 19 DRC rule items (16,239 markers), 342 LVS shorts and 58,253 wires on SRAM met1, 867 antenna nets (open) | signoff `routing`, `drc`, `lvs`, `antenna` |
| DRC over the SRAMs, which sign-off reads as black boxes | clean | fail: 12,469 markers over the macros on the changed block, among them 19 via.1a and 18 via3.2 (12,567, 19 and 18 on the frozen block) (open) | `scripts/macro_drc`, runs/macro_drc.rst |
| antennas measured on the GDS | clean | fail: 7 lane nets over the met1 limit (524 to 1,081 against 400) that `check_antennas` passes; not measured by any own check (open) | runs/macro_drc.rst |
| slew and capacitance | within the Liberty limits | 878 pins over slew and 140 over capacitance at ss (open) | signoff `electrical` |
| requirement 4 | global-route capacitance within 10% and slack within 500 ps of extraction | capacitance +13.0% to +37.4% off, because the overflowing global route's wire is longer than the routed wire; slack up to 3.936 ns apart (open) | `scripts/rc_correlation.tcl` |
| requirement 5 | no endpoint that met its margin after the tree fails at sign-off | 5 endpoints lost on the unrepaired route (open) | `scripts/margin_check.tcl` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog as frozen, one module per file; `autofocus.sv` is the top |
| `tb/` | self-checking testbench of the frozen RTL, simulation models of the SRAM macros and the clock-gate cell, benches of the own checks |
| `eco/` | the handshake change to the RTL and testbench as a patch, and the changed design's description for sign-off |
| `model/` | bit-exact reference model, case generator, phase-recovery check |
| `tests/cases/` | case files written by `model/make_cases.py` |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, with a common file |
| `flow/` | the flow library (technology set-up, synthesis, stages, ECO matching, layer RC and margin tables) and the block's own files in `flow/autofocus/`; `flow/repair_path/` keeps the reworked repair-path scripts, which make does not use |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, timed reset window, insertion delay, RC correlation, margin rule, the kit's DRC deck over the SRAMs) and the placement picture |
| `signoff/` | sign-off configurations of the frozen and the changed block, locked limits, pending items |
| `doc/` | specification (`plan.rst`), interface notes, floorplan, flow library, design review |
| `runs/` | run table and run records |

## Building and testing

The tools are the machine's: OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Only `signoff run ...` ending in SIGNOFF PASS counts as signed off. The kits are sky130A's sky130_fd_sc_hd and sky130_sram_macros from `$PDK_ROOT`.

Test command (what CI runs, through `.ci/run`):

    make ci

This takes the frozen flow through global placement with the scan chains stitched, which stops on a supply pin on no net, an unconstrained endpoint or a constraint that matches nothing. It then checks every mode's constraints on that database, holds it to the floorplan and scan targets (`scripts/check_floorplan`: utilization, outline, macro orientation, grid and overlaps, pin sides, routing layers, chains), and runs `signoff run signoff/autofocus.toml --only lock,design,bench,coverage,mutants` and `signoff run --early` on the globally placed database. It then applies the handshake patch to a copy of `rtl/` and `tb/` in `build/eco/src/`, runs the same RTL checks on it through `signoff/autofocus_handshake.toml`, and runs `scripts/reset_window` on the patched RTL, a timed simulation of `config_ring`'s own netlist with the cells' SDF delays in which each reset falls in 25 ps steps across the window of every edge of a transfer. Cells are not yet legalized there, so the check that no cell sits in a macro's halo is printed as not judged, and it is judged on the legalized database of `make place`, which also checks the power grid.

Other targets: `make tech`, `make synth`, `make floorplan`, `make global`, `make place`, then `make cts groute route final views` (defined in `flow/stages.mk`) for the frozen block, and `make eco-synth handshake handshake-views` (defined in `flow/autofocus/eco.mk`) for the handshake ECO on it. `make signoff` builds everything to both sets of views, runs `signoff run signoff/autofocus.toml` and the project's own checks (`own-checks`: insertion delay, RC correlation, margin rule, scan shift, four-state reset, floorplan targets, the kit's DRC deck over the SRAMs) on the frozen block, then `signoff run signoff/autofocus_handshake.toml` and the same checks with the timed reset window on the changed block (`own-checks-handshake`, results in `build/checks_handshake/`), and fails if any of them fails. `make signoff SIGNOFF_ARGS=--record` also writes the runs' figures to `runs/signoff.csv`. `build/` holds every result and is rebuilt from the committed files.

Model and cases:

    model/make_cases.py                   # rewrites tests/cases
    model/autofocus_model.py tests/cases/workload.hex
    model/check_recovery.py               # floating-point recovery check

## Open items

- Routing: the frozen block's route ends the flow's eight detailed-route iterations at 34,420 violations in the router's count, over a global route that overflows by 20,861 and that the router lays over the SRAMs (runs/release5.rst). The routed wire fills about half of the channels' tracks, and the markers follow the logic at every cell density, so the channels hold more wire than the router can finish (runs/detailed_route.rst). A trial with even bank columns routed 29% worse in the first iteration, and thinning the grid's met4 straps took the first iteration down by only 3.4 to 7.2% (runs/detailed_route.rst). The router restarted on the frozen route removed 4 to 6% an iteration and stopped with DRT-1231 in its seventh. Repair on routed lengths and antenna repair are skipped while the global route overflows.
- Faults that sign-off does not show: router wires and vias over the SRAMs break the kit's rules against the macros' own shapes (via.1a where a router via1 overlaps a macro's via1, via3.2 beside the macros' supply via3, and met1 and met2 spacing), which `scripts/macro_drc` counts. They go with the route, since the overflowing global route is what sends nets across the macros. Seven lane nets break the met1 antenna rule on the GDS while `check_antennas` passes them, because the router's open met1 shorts join them to other nets' met1 in the GDS. Every input pin already carries a gate area in the LEFs that the flow reads. Routing the nets at the via faults, or the seven antenna nets, again with every other net held gave more router markers than they had (runs/eco_shorts.rst), and Magic's antenna check on the GDS did not finish in 50 minutes.
- The ECO's own misses: 4 m1.2 markers over the frozen block's 8,685, two via pads of routed nets 65 and 95 nm from held clock leaves' pads and two notches of `eco__35601_`, which the held route's router does not mark (sign-off's router count shows three of them as met1 spacing). The latest clock arrival rose from 3.254 to 3.261 ns at the sinks behind the two new leaf buffers, under the 3.5 ns limit (runs/eco_shorts.rst).
- Timing: the remaining setup and recovery misses are on nets with wire repeaters along detours, as on the frozen block. An ECO round of timing repair on the third and fourth release builds made other nets detour in turn (runs/eco.rst), and that stage has not run on the changed block.
- Repair at global route: the reworked repair path of the larger-core probes (repair at global route under 500 overflow, antenna rounds after a capped detailed route, the DRT-1231 fixes) is kept in `flow/repair_path/` as it ran at commit 201f20f. The frozen block never reached it, and its stages are back in the form that built the frozen block (runs/larger_core.rst, doc/flow.rst).
- Global-route settings: the global route reserves 30% of met1 and met2 and 5% of met3. Of five settings probed on one tree, it gave the fewest violations after the first iteration, but its overflow goes over the SRAMs, so the GDS has more DRC markers and SRAM-edge faults than with the old setting (runs/release5.rst). It should be judged again once the lanes fit.
- Requirement 4: the global-route table of ed63b5e held capacitance within 4.4% of extraction on the fourth release build's route, but with 30% of met1 and met2 reserved the overflowing global route's wire is 7.2 m against 5.2 m routed. It can be judged only on a clean route.
- Size: the patched synthesis has 53,444 cells at four lanes against the requirements' estimate of about 38,000; the locked limits plan 76,000 (pending row `planned_cells`). The lane count stays at four because the throughput goal (546 cycles a line) needs four lanes (two would give 1,040), and the band order and memory map are built for four.
- Not covered by any run: `clk` at 50 ns (design review H3), a release inside the other clock's first synchronizer window (H4), a word changed during an open transfer (H6), and metastability, which no simulator here models. The timed reset-window test uses the unplaced netlist of `config_ring` alone.
- Mutants: the bars are met (26 of 30, 17 of 20); the survivors are described in runs/mutants.rst.
- The SRAM macros have a typical Liberty view only, so every timing figure that involves them is an estimate, derated 10% each way.
