# autofocus

`autofocus` is the eigenvector phase-gradient autofocus estimator of a synthetic aperture sonar imaging processor. It takes the range lines of an image tile on a 24-bit AXI4-Stream, centres and windows each line on its brightest sample, sums the lines' outer products into a 64x64 Hermitian covariance in four multiply-accumulate lanes, finds the dominant eigenvector by power iteration, carries it to the phase-history domain by a DFT and sends 64 phase-error words on a 16-bit AXI4-Stream. A configuration ring on its own clock sets window width, tile length and iteration count and reads status. The block is one flat level on sky130_fd_sc_hd with ten SRAM macros, at 80 MHz.

![placement](runs/placement_release6.png)

The picture is the placement after the clock tree of the sixth release build, commit 201f20f (`scripts/unit_map` on `3_cts.odb`): macros in grey, and every cell a dot in the colour of its unit (lanes 0 to 3 red, green, blue and purple, CORDIC orange). The fourth release build's placement, which the fifth kept, is in runs/placement_release4.png. The floorplan with its power grid is in runs/floorplan.png, and the detailed router's remaining violations in runs/violations_release4.png and runs/violations_release5.png.

**Status: not signed off.** The RTL is frozen and the outline fixed (core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um). Three RTL changes followed freeze: the CORDIC runs one iteration a cycle, for routing (60,376 to 53,353 cells); the phase output registers the end of a tile's last word before it reaches `ingest`, for timing; and the configuration handshake passes each capture through four staging flops that sampled copies of both resets clear, so that a reset asserted inside a capture or acknowledge edge's window can no longer tear the core's configuration or the ring's status copy (commit 201f20f, runs/reset_handshake.rst). All three keep the phase words and the testbench figures. The last one moves `img_tready` after `rst_n` from the third to the seventh `clk` edge of the transfer, which now opens at the fourth `ring_clk` edge (doc/plan.rst, RTL freeze; doc/interface.rst, Reset behaviour at the ports).

The latest complete sign-off is the sixth release build (runs/release6.rst): a clean clone of commit 201f20f, the mended handshake with the route stage's pin-joint patches and the `and2_0` padding, taken through every stage, the views, `signoff run` and the own checks, with the testbench of 1878c80. `signoff run` ends SIGNOFF FAIL: 22 checks pass, the RTL checks among them; routing, antenna, drc, lvs, slack and electrical are open and on the pending list; and the clock check fails on clock slew at tt (162 ps on 17 pins of one leaf net in channel 1, over the 150 ps limit), which passed on the fifth release build's tree and is now on the pending list too. Its figures are in `runs/signoff.csv`. The placement that followed the RTL change is worse than the fourth release build's, which the fifth kept: setup after extraction is -3.525 ns on 57 endpoints against -0.244 ns on 4, the worst on lane 2's write data behind a detoured net, and the router ends at 38,355 violations against 34,420. The m4.1 and npc.2 faults of the fifth release build's GDS are gone. No ECO round was run, since the ECO stage cannot mend a route with that many open violations (runs/eco.rst).

The route is what keeps the block from sign-off. The full routes of the current floorplan end the flow's eight detailed-route iterations at 34,420 to 58,527 violations, mostly met1 and met2 shorts. On the third release build the routed wire fills 51% of the channels' tracks and 59% of met2 (runs/detailed_route.rst, section "Tracks against wire"). Reserving met1 and met2 in the global route gave the fewest violations and cut the timing misses from -3.993 to -0.244 ns, but its global route overflows by 20,861, and the router puts that overflow over the SRAMs, so the GDS carries more DRC markers and SRAM-edge faults than before (runs/release5.rst). Each lane is about 113,000 um2 after the tree, twice the plan's estimate, against about 95,000 um2 of channel 1 beside its bank column. A placement trial that gave each lane its own column routed worse (runs/detailed_route.rst, section "Gap fill and even columns"). Two probes then placed and routed the same netlist with the same scripts in larger cores (runs/larger_core.rst): 4.8% larger each way, at 33% utilization as the specification defines it, the flow's eight iterations end at 808 violations, and 9.5% larger, at 26%, at 328, against 34,420 in the frozen outline. In probe B's core the repaired route with the pin-joint patches left sign-off 17 router markers at two spots, 3 DRC markers and LVS shorts only at those markers (runs/larger_core.rst, section "Probe B through the final stage"). So the outline, fixed at 45%, is what the route misses. In it the lanes would have to lose roughly a third of their area, on the estimate that placeable area per cell is what counts, and the lane changes measured so far would take off about a tenth (runs/synthesis.rst, section "Area of one lane"). The choice between a larger outline and a smaller lane architecture is a change to the specification or to the plan, and neither has been made. Repair on routed lengths and antenna repair are skipped because the global route overflows, and the ECO stage cannot mend such a route (runs/eco.rst).

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| line throughput, `bench_line_cycles` | at most 546 cycles | 520 | signoff, sixth release build (201f20f) |
| per-tile overhead at 8 passes | stated in the plan | 10,549 cycles (1,061 + 1,186 N) | signoff figures, sixth release build (201f20f) |
| testbench on RTL and final netlist | 12 runs pass | pass (`bench`, `gatesim`) | signoff, sixth release build (201f20f) |
| coverage of lines and branches | 90% | 99.6% of lines, 99.6% of branches | signoff `coverage`, sixth release build (201f20f) |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 (runs/mutants.rst) | signoff `mutants`, sixth release build (201f20f) |
| cells | about 38,000 (estimate) | 53,454 cells, 479,630 um2 at four lanes (60,376 and 537,697 um2 at freeze; signoff `size` passes against the locked 76,000) | synthesis, sixth release build (201f20f) |
| starting utilization | 45% | 45.03% at freeze; the current netlist fills 40.17% of the frozen outline | floorplan (9913bdd), `scripts/check_floorplan` on the sixth release build (201f20f) |
| outline | 1.5 wide to 1 tall, fixed at RTL freeze | core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um | floorplan (9913bdd), doc/floorplan.rst |
| supply grid | every macro on vccd1 and vssd1 | pass (`grid`, `macros`) | signoff, sixth release build (201f20f) |
| core clock at ss, 1.60 V, 100 C with OCV | 12.5 ns; placement goal WNS -0.625 ns | placed -0.557 ns (ideal clocks); after the tree -0.399 ns setup (CORDIC queue) and +0.034 ns hold; at global route -2.915 ns; extracted -3.525 ns on 57 endpoints, the worst on lane 2's write data behind a detoured net | sixth release build (201f20f), runs/release6.rst |
| clock insertion delay | at most 3.5 ns | 2.762 to 3.219 ns extracted, worst macro clock pin 3.103 ns (met) | `scripts/insertion_delay.tcl`, sixth release build (201f20f) |
| registers on port paths | within 500 ps of the mean arrival (3% of the period with macros) | 0.156 ns at ss in func, none over (met); clock slew 162 ps at tt on 17 pins of one leaf net, over the 150 ps limit (fail) | signoff `clocks`, sixth release build (201f20f) |
| global route | no overflow | 21,829 after 100 extra iterations with 30% of met1 and met2 reserved (open; 20,861 on the fifth release build, 2,628 on 756f5ea with the lighter setting, 325 on the second release run) | sixth release build (201f20f) |
| scan shift through every chain | full scan, 8 chains | 8 of 8 chains pass on the final netlist, chain 7's falling-edge flop at position 32 of 93, counted from 0 | `scripts/scan_shift`, sixth release build (201f20f) |
| no control output unknown after reset | four-state simulation | passes on the synthesized and final netlists | `scripts/reset_sim`, sixth release build (201f20f) |
| no register torn by a reset at the configuration handshake | the specification's reset rules | 0 of 6,479 timed trials fail (21, 40 and 20 trials fail in the three cases on the RTL before the change) | `scripts/reset_window` on 201f20f and on 88b8001's RTL, runs/reset_handshake.rst |
| static IR drop | 3% per rail | 0.68% worst rail at 156.1 mW (SRAMs at 4 mW each, an estimate) | signoff `ir`, sixth release build (201f20f) |
| DRC, LVS, antennas | clean | fail: 38,355 router violations after eight iterations, 16 of 19 DRC rule items (no m4.1 or npc.2), 388 LVS shorts and 61,050 wires on SRAM met1, 919 antenna nets (open) | signoff `routing`, `drc`, `lvs`, `antenna`, runs/release6.rst |
| timing on extracted parasitics | setup and hold met in every mode | setup -3.525 ns in func (57 endpoints), recovery met, hold met (+0.025 ns); 802 pins over slew and 168 over capacitance at ss behind detoured nets (slack and electrical open) | signoff `slack`, `electrical`, runs/release6.rst |
| requirement 4 | global-route capacitance within 10% and slack within 500 ps of extraction | capacitance +13.7% to +40.8% off, because the overflowing global route's wire is longer than the routed wire (open; within 4.4% on 756f5ea's route); slack up to 1.074 ns apart (open) | `scripts/rc_correlation.tcl`, sixth release build (201f20f) |
| requirement 5 | no endpoint that met its margin after the tree fails at sign-off | 25 endpoints lost on the unrepaired route (open; 5 on the fifth release build, 40 on 756f5ea) | `scripts/margin_check.tcl`, sixth release build (201f20f) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `autofocus.sv` is the top |
| `tb/` | self-checking testbench, simulation models of the SRAM macros and the clock-gate cell |
| `model/` | bit-exact reference model, case generator, phase-recovery check |
| `tests/cases/` | case files written by `model/make_cases.py` |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, with a common file |
| `flow/` | the flow library (technology set-up, synthesis, stages, layer RC and margin tables) and the block's own files in `flow/autofocus/` |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, timed reset window, insertion delay, RC correlation, margin rule) and the placement picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification (`plan.rst`), interface notes, floorplan, flow library, design review |
| `runs/` | run table and run records |

## Building and testing

The tools are the machine's: OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Only `signoff run ...` ending in SIGNOFF PASS counts as signed off. The kits are sky130A's sky130_fd_sc_hd and sky130_sram_macros from `$PDK_ROOT`.

Test command (what CI runs, through `.ci/run`):

    make ci

This takes the flow through global placement with the scan chains stitched, which stops on a supply pin on no net, an unconstrained endpoint or a constraint that matches nothing. It then checks every mode's constraints on that database, holds it to the floorplan and scan targets (`scripts/check_floorplan`: utilization, outline, macro orientation, grid and overlaps, pin sides, routing layers, chains), runs `signoff run signoff/autofocus.toml --only lock,design,bench,coverage,mutants`, `signoff run --early` on the globally placed database, and `scripts/reset_window`, a timed simulation of `config_ring`'s own netlist with the cells' SDF delays in which each reset falls in 25 ps steps across the window of every edge of a transfer. Cells are not yet legalized there, so the check that no cell sits in a macro's halo is printed as not judged, and it is judged on the legalized database of `make place`, which also checks the power grid.

Other targets: `make tech`, `make synth`, `make floorplan`, `make global`, `make place`, then `make cts groute route final views` (defined in `flow/stages.mk`). `make signoff` builds everything to the views, runs `signoff run signoff/autofocus.toml` and then the project's own checks (`own-checks`: insertion delay, RC correlation, margin rule, scan shift, four-state reset, timed reset window, floorplan targets), and fails if any of them fails. `make signoff SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv`. `build/` holds every result and is rebuilt from the committed files.

Model and cases:

    model/make_cases.py                   # rewrites tests/cases
    model/autofocus_model.py tests/cases/workload.hex
    model/check_recovery.py               # floating-point recovery check

## Open items

- Routing: the full routes of the current floorplan end the flow's eight detailed-route iterations with 34,420 to 58,527 violations. The routed wire fills about half of the channels' tracks, and the markers follow the logic at every cell density, so the channels hold more wire than the router can finish (runs/detailed_route.rst). After the tree the lanes are about 113,000 um2 each, where the plan counted about half of 38,000 cells for all four, and lanes 0 to 2 spill out of channel 1 into the gaps, channel 2 and the east strip. A trial with even bank columns put each lane over its own banks and routed 29% worse in the first iteration, with the same half-perimeter wire. In cores 4.8% and 9.5% larger each way the same flow routes to 808 and 328 violations (runs/larger_core.rst), so the route needs either a larger outline than the specification's 45% or lanes about a third smaller, which the RTL changes measured so far do not come near. Both are changes to the specification or the plan and wait for that decision. The router restarted on the fifth release build's route removed 4 to 6% an iteration and stopped with DRT-1231 in its seventh. The flow caps the detailed route at eight iterations while the global route overflows, and repair and antenna repair are skipped there, so the routed block carries the shorts and the unrepaired slews into sign-off. Thinning the grid's met4 straps, whose via stacks cut the channels' met2 and met3 tracks at every rail, took the first iteration down by only 3.4% (half the straps) and 7.2% (a quarter), so the grid was left as it is (runs/detailed_route.rst, section "Sparser met4 straps").
- Repair at global route: the flow repairs timing and slews at global route only when the overflow is under 500, which no run of the frozen outline has reached. Tried on the larger probe, that path first stopped the detailed router with DRT-1231. Three causes were found and fixed in the flow (runs/larger_core.rst, section "Causes of the repair path's faults"). The repaired block then started the detailed route at about twice the count of the unrepaired one, and the cause was the antenna repair at global route: its incremental route of the nets with new diodes moved about 2,500 nets from met3 and met4 down to met1 (first iteration 99,284 with diodes only, 68,804 with nothing inserted). Antennas are now only checked at global route and repaired after the detailed route, in up to three rounds, on a repaired route (runs/larger_core.rst, section "Antenna repair at global route"). Without it the repaired probe routes from 66,365 to 148 violations in 16 iterations and then stalls (145 after 39), so a repaired route now stops after 16 iterations. 131 of the 148 markers are `NS Metal` at the met4 pins of the two turned line buffers, and the fifth release build has 152 of them at the same pins, with 272 `m4.1` width faults in its GDS at the same four edges. The route stage now patches these joints after the router (`flow/pin_joints.tcl`), which cleared all 153 on the fifth release build's route with no marker type growing in their box (runs/detailed_route.rst, section "Pin joints at the turned line buffers"). Probe B's patched route, taken through the final stage without antenna rounds, gave sign-off 17 router markers at two spots, 3 DRC markers (one m1.2 there and two npc.2 at `and2_0` edges, now padded like `conb_1`), no m4.1, and LVS shorts only at the router's markers; its antennas (884 nets), requirement 4 (met4 capacitance +27%) and requirement 5 (3 endpoints) fail (runs/larger_core.rst, section "Probe B through the final stage"). The first antenna round on that probe inserted 3,195 diodes, and its detailed route, which routes the 1,063 repaired nets again, started at 58,246 violations and stood at 1,622 after ten iterations, so each round costs about a full route; no round has been finished. The stage's insertion-delay estimate after repair is unreliable (`EST-0026` on 217 trunk nets).
- Global-route settings: since commit 85515cf the global route reserves 30% of met1 and met2 and 5% of met3. Of five settings probed on one tree, it gave the fewest violations after the first iteration (134,046 against 179,312 for the old 0.10/0.05), and its full route 34,420 against 58,527. Its global route overflows by 20,861, which the router lays over the SRAMs, so the GDS has more DRC markers and SRAM-edge faults than with the old setting (runs/release5.rst). The setting is kept for the router's count and the timing, and should be judged again once the lanes fit.
- Timing: the remaining misses of the fifth release build are on nets with wire repeaters along detours (setup -0.244 ns, recovery -0.540 ns in func and -0.993 ns in shift and capture). One ECO round on the third release build took setup from -2.885 to -1.948 ns, but its re-routed reset net was detoured in turn, and on the fourth release build a re-routed net came back at 0.61 pF on an `a22oi_1` and setup fell to -21.654 ns. The ECO stage cannot close a route that is not clean (runs/eco.rst), and sign-off reads `6_final.odb`, not the ECO's output. On probe B's nearly clean route every restart of the router stopped with DRT-1231 at a `config_ring` reset pin that reaches 0.055 um across a worker's edge. The ECO stage now writes such a pin down and make runs it again with that pin's net routed from its guide; so run on probe B, the round took setup from -0.623 to -0.153 ns and left 93 router markers where the route had 17 (runs/larger_core.rst).
- Requirement 4: the global-route table of ed63b5e held capacitance within 4.4% of extraction on the fourth release build's route, but with 30% of met1 and met2 reserved the overflowing global route's wire is 7.2 m against 5.2 m routed, and capacitance reads 12.9% to 37.7% high. Slack differs by up to 3.9 ns where the router detoured nets. It can be judged only on a clean route.
- Size: 53,344 cells at four lanes against the requirements' estimate of about 38,000; the locked limits plan 76,000 (pending row `planned_cells`). The lane count stays at four because the throughput goal (546 cycles a line) needs four lanes (two would give 1,040), and the band order and memory map are built for four.
- Mutants: the bars are met (26 of 30, 17 of 20); the survivors are described in runs/mutants.rst.
- The SRAM macros have a typical Liberty view only, so every timing figure that involves them is an estimate, derated 10% each way.
