# autofocus

`autofocus` is the eigenvector phase-gradient autofocus estimator of a synthetic aperture sonar imaging processor. It takes the range lines of an image tile on a 24-bit AXI4-Stream, centres and windows each line on its brightest sample, sums the lines' outer products into a 64x64 Hermitian covariance in four multiply-accumulate lanes, finds the dominant eigenvector by power iteration, carries it to the phase-history domain by a DFT and sends 64 phase-error words on a 16-bit AXI4-Stream. A configuration ring on its own clock sets window width, tile length and iteration count and reads status. The block is one flat level on sky130_fd_sc_hd with ten SRAM macros, at 80 MHz.

![floorplan](runs/floorplan.png)

The picture is the floorplan with its macros and power grid (run `floorplan`, commit 3ce2a8d and later).

**Status: not signed off.** The RTL, the testbench, the model and the flow through placement are in place. Clock tree, routing, GDS and the full `signoff` run have not yet been run on this design, so no layout, timing, power or deck figure exists yet. Every open item is listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| line throughput, `bench_line_cycles` | at most 546 cycles | 520 | bench, signoff `--only lock,design,bench` (ef8d864) |
| per-tile overhead at 8 passes | stated in the plan | 10,549 cycles (1,061 + 1,186 N) | bench workload (ef8d864) |
| testbench on RTL | 12 runs pass | 12 of 12 pass, about 12 to 19 s | signoff `bench` (ef8d864) |
| coverage of lines and branches | 90% | passes | signoff `coverage` (ef8d864) |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 (open) | signoff `mutants` (commit of this change), runs/mutants.rst |
| cells | about 38,000 (estimate) | 63,132 at four lanes | signoff `size` on build/synth/autofocus.v (ef8d864) |
| starting utilization | 45% | 44.93% to 45.03% | floorplan, build/autofocus/outline.txt |
| outline | 1.5 wide to 1 tall | core 2508.38 x 1672.80 um | floorplan (doc/floorplan.rst) |
| core clock at ss, 1.60 V, 100 C with OCV | 12.5 ns | WNS -20.07 ns after legalization, ideal clocks (open) | place, runs/placement.rst (6517a75) |
| supply grid | every macro on vccd1 and vssd1 | vccd1 open at both line buffers (open) | place, runs/placement.rst (6517a75) |
| clock insertion delay | at most 3.5 ns | not yet measured on this design | |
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
| `scripts/` | the project's own checks (floorplan and scan targets, insertion delay, RC correlation, margin rule) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification (`plan.rst`), interface notes, floorplan, flow library, design review |
| `runs/` | run table and run records |

## Building and testing

The tools are the machine's: OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Only `signoff run ...` ending in SIGNOFF PASS counts as signed off. The kits are sky130A's sky130_fd_sc_hd and sky130_sram_macros from `$PDK_ROOT`.

Test command (what CI runs, through `.ci/run`):

    make ci

This takes the flow through global placement with the scan chains stitched, which stops on a supply pin on no net, an unconstrained endpoint or a constraint that matches nothing. It then checks every mode's constraints on that database, holds it to the floorplan and scan targets (`scripts/check_floorplan`: utilization, outline, macro orientation, grid and overlaps, pin sides, routing layers, chains), runs `signoff run signoff/autofocus.toml --only lock,design,bench,coverage,mutants`, and `signoff run --early` on the globally placed database. Cells are not yet legalized there, so the check that no cell sits in a macro's halo is printed as not judged, and it is judged on the legalized database of `make place`, which also checks the power grid.

Other targets: `make tech`, `make synth`, `make floorplan`, `make place`, then `make cts groute route final views` (defined in `flow/stages.mk`). `build/` holds every result and is rebuilt from the committed files.

Model and cases:

    model/make_cases.py                   # rewrites tests/cases
    model/autofocus_model.py tests/cases/workload.hex
    model/check_recovery.py               # floating-point recovery check

## Open items

- Clock tree, routing, fill, GDS and hand-off views have not been run on the full design; `make signoff` has not been run end to end.
- Placement: the legalized database misses the placement timing goal by far (WNS -20.07 ns against -0.625 ns), and the grid leaves vccd1 open at both turned line buffers. Both are in runs/placement.rst.
- Mutants: 25 of 30 caught against a bar of 26. The survivors are analysed in `runs/mutants.rst`.
- Size: 63,132 cells at four lanes against the requirements' estimate of about 38,000. The lane count stays at four because the throughput goal (546 cycles a line) needs four lanes (two would give 1,040), and the band order and memory map are built for four.
- The SRAM macros have a typical Liberty view only, so every timing figure that involves them is an estimate, derated 10% each way.
