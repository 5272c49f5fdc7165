====
Runs
====

One row for each run that decided something. Slacks are setup at ss, 1.60 V, 100 C with 5% OCV and 375 ps uncertainty, in ``func``. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - 3ce2a8d
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 525,155
     - synthesis.rst
   * - adder mapping
     - 593179c
     - synthesis, quick timing
     - -1.62 (ideal, unbuffered)
     - \-
     - \-
     - \-
     - \-
     - 502,308
     - synthesis.rst
   * - seeded regions (three runs)
     - 3ce2a8d and later
     - global placement, diverged
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - placement.rst
   * - plain global placement
     - 6517a75
     - global placement
     - -252.5 (unbuffered)
     - -170,628
     - \-
     - \-
     - \-
     - 779,073 (padded)
     - placement.rst
   * - mutants
     - ef8d864
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants.rst
   * - repair and legalization
     - 6517a75
     - placement, grid check failed
     - -20.07
     - -4,401
     - +0.103
     - \-
     - \-
     - \-
     - placement.rst
   * - per-instance synthesis, seeded global placement
     - 3019220
     - global placement
     - -56.13 (unbuffered)
     - -45,332
     - \-
     - \-
     - \-
     - 515,806 (synthesis)
     - placement.rst
   * - seeded placement, scan enable tree
     - 4b37f5a
     - placement
     - -7.585
     - -1,559
     - +0.147
     - \-
     - \-
     - 775,244
     - placement.rst
   * - first clock tree
     - 4b37f5a
     - clock tree
     - -7.048
     - -1,246
     - +0.031
     - \-
     - \-
     - 812,239
     - clock_tree.rst
   * - global route of the first tree
     - 4b37f5a
     - global route, not converged
     - \-
     - \-
     - \-
     - over 100 extra iterations
     - \-
     - \-
     - global_route.rst
   * - pipelined lanes, placement
     - 890e013
     - placement
     - -4.924
     - -430
     - +0.114
     - \-
     - \-
     - 773,772
     - placement.rst
   * - global route of the pipelined lanes
     - 890e013
     - global route, 30 extra iterations
     - \-
     - \-
     - \-
     - 66,220
     - \-
     - \-
     - global_route.rst
   * - setup repair at placement, with rebuffering
     - 890e013 (place stage edited)
     - placement
     - -11.881
     - -259
     - \-
     - \-
     - \-
     - \-
     - placement.rst
   * - setup repair without rebuffering
     - 890e013 (place stage edited)
     - placement
     - -2.120
     - -104
     - \-
     - \-
     - \-
     - \-
     - placement.rst
   * - reset tree, ring fence
     - f44f792
     - placement
     - -2.401
     - -154
     - +0.124
     - \-
     - \-
     - 770,702
     - placement.rst
   * - clock tree, no rebuffering
     - f44f792
     - clock tree
     - -2.698
     - -221
     - +0.043
     - \-
     - \-
     - 803,682
     - clock_tree.rst
   * - ABC script keeping the prefix adders
     - e06bd22
     - placement
     - -3.902
     - -42.2
     - \-
     - \-
     - \-
     - 836,442
     - synthesis.rst
   * - port register, CORDIC queue, 1.5 ns transition limit
     - 26a1424
     - placement
     - +0.063
     - 0
     - \-
     - \-
     - \-
     - 703,530
     - placement.rst
   * - stock tree on the timed placement
     - 26a1424
     - clock tree
     - +0.177
     - 0
     - +0.036
     - \-
     - \-
     - 725,227
     - clock_tree.rst
   * - global route of the timed placement
     - 26a1424
     - global route, 30 extra iterations
     - \-
     - \-
     - \-
     - 54,059
     - \-
     - \-
     - global_route.rst
   * - designed clock tree with leaf buffers
     - 8cb8476
     - clock tree
     - +0.324
     - 0
     - +0.041
     - \-
     - \-
     - 716,201
     - clock_tree.rst
   * - write registers at the port-0 corners, placement
     - b7287c5
     - placement
     - -0.180
     - -0.2
     - \-
     - \-
     - \-
     - 703,024
     - placement.rst
   * - same, clock tree
     - b7287c5
     - clock tree
     - +0.269
     - 0
     - +0.034
     - \-
     - \-
     - 715,563
     - placement.rst
   * - same, global route without a tree
     - b7287c5
     - global route, 30 extra iterations
     - \-
     - \-
     - \-
     - 46,584
     - \-
     - \-
     - global_route.rst
   * - route of the designed tree, light adjustments, no trunk rule
     - b7287c5
     - global route, 30 extra iterations
     - \-
     - \-
     - \-
     - 24,385
     - \-
     - \-
     - global_route.rst
   * - clean rebuild, probe route with guides read back
     - 7da1ba6
     - global route, 30 extra iterations
     - +0.269 (tree)
     - 0
     - +0.034 (tree)
     - 23,795
     - \-
     - 715,563
     - global_route.rst
   * - same, placed with the gaps at 50%
     - 5fa80ad and a copy of the placement script
     - global route, 30 extra iterations
     - -0.174 (tree)
     - -0.174
     - +0.039 (tree)
     - 15,706
     - \-
     - \-
     - global_route.rst
   * - gaps at 40%, north strip over the line buffers free
     - 026de6e
     - global route, 30 extra iterations
     - -0.284 (tree); -2.428 on global-route wires
     - -42.693 on global-route wires
     - +0.037 (tree); -1.365 on global-route wires
     - 9,914 (9,837 in the congestion report)
     - \-
     - \-
     - global_route.rst
   * - same, lanes 0 to 2 held below row B (not taken)
     - 026de6e and a copy of the placement script
     - global route, 30 extra iterations
     - -0.214 (tree)
     - -0.214
     - +0.039 (tree)
     - 7,999
     - \-
     - \-
     - global_route.rst
   * - placement without blockages, global-route stage with repair and antenna repair
     - 5fa80ad
     - stopped in antenna repair after 1 h 20 min of the stage
     - -11.864 on global-route wires, before repair
     - -1,494.847
     - -0.531
     - 23,795
     - \-
     - \-
     - global_route.rst
   * - first routed block, overflowing route, three detailed-route iterations
     - 1f784e3 (route), 9913bdd (final)
     - GDS and signoff run (SIGNOFF FAIL)
     - -1.719 (extracted)
     - -6.698
     - -0.635 (ss), -0.417 (ff)
     - 9,837
     - 159,254 router violations
     - \-
     - route.rst
   * - ring and write registers fixed in the second placement pass
     - eaa0b1e
     - global route, 30 extra iterations
     - -0.338 (placed), -0.490 (tree)
     - -0.490 (tree)
     - +0.039 (tree)
     - 9,390
     - \-
     - 710,181 (placed, with taps)
     - placement.rst, global_route.rst
   * - lane column regions, channel 1 at 58% of channels 1 and 2 (trials, not taken)
     - worktree copies of f7dbb3a and eaa0b1e
     - global route, 30 extra iterations
     - -0.199 to -2.142 (placed)
     - \-
     - \-
     - 8,503 to 15,534
     - \-
     - \-
     - global_route.rst
   * - release run, ``make signoff`` from a clean clone
     - eaa0b1e (to the route), 258e6b4 (final, views, signoff)
     - GDS and signoff run (SIGNOFF FAIL, 22 checks pass)
     - -9.101 (extracted)
     - -595.905
     - -2.088 (ss), -0.916 (ff)
     - 9,390
     - 163,053 router violations
     - 703,173 (signoff)
     - release.rst
   * - north strip blocked, CORDIC at one iteration a cycle, row gaps at 25% (trials from global placement)
     - trial worktrees of 324ce44 with the changes described in global_route.rst
     - global route, 30 extra iterations
     - -0.578 (placed), -0.388 (tree)
     - -0.451 (tree)
     - +0.035 (tree)
     - 765 (4,645 to 5,636 for the steps before)
     - \-
     - 479,933 (synthesis)
     - global_route.rst
   * - second release run, ``make signoff`` from a clean clone, detailed route run again to its end
     - 4f2ae93 to the placement, 078b259 from the tree stage, 5f0080e from the detailed route
     - GDS and signoff run (SIGNOFF OPEN, 22 checks pass)
     - -1.391 (func, extracted), -3.060 (shift)
     - -23.533 (final, ss)
     - -0.198 (ss), -0.253 (tt), -0.206 (ff)
     - 325
     - 41,619 router violations, 12,054 shorts
     - 640,258 (signoff)
     - release.rst, detailed_route.rst
   * - halo counting both layers along each edge (trial, not taken)
     - worktree of 5f0080e with the halo pitch changed
     - detailed route, first iteration
     - +0.195 (placed), +0.305 (tree), -4.220 (global route)
     - -278.816 (global route)
     - -0.687 (global route)
     - 809
     - 172,382 router violations (first iteration)
     - 479,933 (synthesis)
     - detailed_route.rst
   * - row gaps at 45%, placement density 0.72 and 0.80 (trials, not taken)
     - worktrees of 5f0080e
     - tree (gaps), placement (density)
     - -0.311 (placed, gaps), +0.190 (tree, gaps)
     - \-
     - \-
     - \-
     - \-
     - 479,933 (synthesis)
     - detailed_route.rst
   * - clock trunk routed first, from the second release run's tree
     - worktree of 1fb41d5 with that run's tree
     - GDS and signoff run (SIGNOFF OPEN, 22 checks pass)
     - -4.248 (func, extracted), -3.153 (shift)
     - -43.824 (final, ss)
     - +0.014 (met in every mode and corner)
     - 452
     - 45,205 router violations, 11,969 shorts
     - 640,258 (signoff)
     - clock_first.rst
   * - build of the phase output register, port buffers and tie cells from a clean clone
     - 666c30b
     - global route, 100 extra iterations
     - -0.120 (placed), +0.136 (tree), -4.317 (global route)
     - -4.475 (global route)
     - +0.034 (tree), -0.066 (ff, global route)
     - 376
     - \-
     - 479,958 (synthesis)
     - clock_first.rst
   * - the same build with leaf buffers under the clock gates
     - 2533c16
     - global route, 100 extra iterations; detailed route started
     - +0.129 (tree), +0.170 (global route)
     - 0.000 (global route)
     - +0.038 (tree), -0.041 (ff, global route)
     - 1,006
     - \-
     - 479,958 (synthesis)
     - clock_first.rst
   * - third release build, routed and signed off
     - 2533c16 (clean clone)
     - GDS and signoff run (SIGNOFF OPEN, 22 checks pass)
     - -2.885 (func, extracted), -3.779 (shift)
     - -21.249 (final, ss)
     - +0.016 (met in every mode and corner)
     - 1,006
     - 50,714 router violations, 13,265 shorts
     - 646,319 (signoff)
     - release3.rst
   * - ECO round on the third release build
     - a8fa4ff on 2533c16's ``6_final.odb``
     - ``7_eco.gds`` (no sign-off run)
     - -1.948 (flow's extraction)
     - -10.643
     - -0.026 (ff)
     - 1,006 (unchanged route)
     - 48,413 router violations
     - \-
     - eco.rst
   * - fourth release build, routed and signed off
     - 756f5ea (clean clone)
     - GDS and signoff run (22 checks pass; clocks pass in full, failed only on its stale pending row)
     - -3.993 (func, extracted); shift met
     - -49.327 (final, ss)
     - met in every mode and corner (sign-off); -0.007 at ff in the flow's own report
     - 2,628
     - 58,527 router violations
     - 659,264 (signoff)
     - release4.rst
   * - ECO round on the fourth release build
     - 3ae2f10 on 756f5ea's ``6_final.odb``
     - ``7_eco.gds`` (no sign-off run; not used)
     - -21.654 (flow's extraction)
     - -470.572
     - met
     - 2,628 (unchanged route)
     - 61,034 router violations
     - \-
     - eco.rst
   * - heavier met1 and met2 adjustment on the fourth release build's tree
     - 88bf6b7 with 0.30 and 0.10 in ``flow/groute_settings.tcl``
     - detailed route, 8 iterations (not extracted)
     - -0.323 (global route)
     - -1.098 (global route)
     - +0.024 (global route)
     - 13,406
     - 41,547 router violations
     - \-
     - detailed_route.rst
   * - heavier met1 adjustment, finish stage and layout and timing sign-off groups
     - 88bf6b7 with 0.30 and 0.10, on the trial's ``5_route.odb``
     - GDS and ``signoff run --only`` (routing, antenna, drc, lvs, parasitics, slack, clocks, electrical, ir, power)
     - -2.480 (func, extracted)
     - -12.900 (final, ss)
     - met (+0.045 at ff)
     - 13,406
     - 41,547 router violations
     - \-
     - detailed_route.rst
   * - adjustment probes, 0.45/0.25/0.05, 0.30/0.30/0.05 and 0.60/0.40/0.10, on the fourth release build's tree
     - 2a4853a with the settings in ``flow/groute_settings.tcl``
     - detailed route, first iteration (the last stopped at half)
     - -1.992, +0.101 and -3.443 (global route)
     - \-
     - +0.024, +0.020 and +0.022 (global route)
     - 21,775, 20,861 and 23,576
     - 149,235, 134,046 and not finished after the first iteration
     - \-
     - detailed_route.rst
   * - row gaps filled to 50% in the second placement pass
     - 2a4853a with ``gap_density`` 50 and the 0.30/0.10 adjustment
     - detailed route, first iteration
     - -0.733 (global route)
     - -2.548 (global route)
     - +0.027 (global route)
     - 11,326
     - 151,019 after the first iteration
     - \-
     - detailed_route.rst
   * - even bank columns (140 um gaps, 60 um east strip)
     - 2a4853a with ``row_gap`` 140, ``gap_density`` 50 and the 0.30/0.10 adjustment
     - detailed route, first iteration
     - -3.076 (global route)
     - -181.678 (global route)
     - +0.018 (global route)
     - 19,294
     - 197,246 after the first iteration
     - \-
     - detailed_route.rst
   * - fifth release build, routed and signed off
     - 85515cf (clean clone; stages to the tree from the fourth release build's folder, global route from the adjustment probe)
     - GDS and signoff run (23 checks pass, SIGNOFF OPEN)
     - -0.244 (func, extracted); recovery -0.540 (func), -0.993 (shift, capture)
     - -0.870 (final, ss)
     - met in every mode and corner (+0.039, sign-off)
     - 20,861
     - 34,420 router violations
     - 659,264 (signoff)
     - release5.rst
   * - met2 reserved in the channel and strip bands only (region adjustment)
     - 4602a29 with met2 0.05 and four region adjustments of 0.30 in ``flow/groute_settings.tcl``
     - global route; stopped in the first detailed-route iteration (the router's met2 resource read 101,449,271, not a valid test)
     - -1.327 (global route)
     - -19.976 (global route)
     - +0.020 (global route)
     - 22,564
     - \-
     - \-
     - detailed_route.rst
   * - router restarted on the fifth release build's route
     - 6ec5ece (``5_route.odb`` of 85515cf, 12 threads, 40 iterations asked for)
     - detailed route; stopped in its seventh iteration with DRT-1231
     - \-
     - \-
     - \-
     - \-
     - 29,961 router violations after the sixth iteration
     - \-
     - larger_core.rst
   * - one lane synthesized alone
     - c2bb6d0 (``TOP=mac_lane``, scratch copy)
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 96,694 (93,720 with 17-bit Booth rows)
     - synthesis.rst
   * - probe A, core 4.8% larger each way (2651.90 x 1768.00 um)
     - 6ec5ece with ``frozen_core`` changed
     - detailed route, the flow's eight iterations
     - -4.088 (global route, not repaired)
     - -43.360 (global route)
     - +0.033 (global route)
     - 876
     - 808 router violations
     - \-
     - larger_core.rst
   * - probe B, core 9.5% larger each way (2770.12 x 1846.88 um)
     - 6ec5ece with ``frozen_core`` changed
     - detailed route, the flow's eight iterations
     - -6.507 (global route, not repaired)
     - -60.815 (global route)
     - -0.038 at ff (global route)
     - 65
     - 328 router violations
     - \-
     - larger_core.rst
   * - probe B with repair at global route
     - 6ec5ece with ``frozen_core`` changed and repair allowed below 500 overflow
     - detailed route; stopped in its first iteration with DRT-1231 on 35 pins
     - +0.129 (global route, repaired)
     - 0.000 (global route)
     - +0.006 (global route)
     - 65
     - \-
     - \-
     - larger_core.rst
   * - probe B with repair at global route, no antenna repair
     - as above, with the antenna repair at global route left out
     - detailed route, fifteen iterations, stopped
     - +0.110 (global route, repaired)
     - 0.000 (global route)
     - +0.008 (global route)
     - 65
     - 376 router violations after the fifteenth iteration
     - \-
     - larger_core.rst
   * - probe B, repair at global route with the fixes to the repair path
     - the fixes of d51e872 on probe B's ``4_1_groute.odb``, in the first form described in larger_core.rst
     - detailed route, twelve iterations without DRT-1231, stopped
     - +0.190 (global route, repaired)
     - 0.000 (global route)
     - +0.051 (global route)
     - 65
     - 104,055 router violations after the first iteration, 2,717 after the eighth, 1,125 after the twelfth
     - \-
     - larger_core.rst
   * - probe B, antenna repair at global route with ``-diode_only`` and with ``-jumper_only``
     - the stage of 5fabc41 in scratch copies, on probe B's ``4_1_groute.odb``
     - detailed route, first iteration
     - +0.190 (global route, repaired)
     - 0.000 (global route)
     - +0.050 (global route)
     - 65
     - 99,284 (5,632 diodes) and 68,804 (nothing inserted) after the first iteration
     - \-
     - larger_core.rst
   * - sparser met4 straps, one pair in two and one in four (trials, not taken)
     - 5fabc41 on the fifth release build's ``3_cts.odb`` with straps removed by a scratch script
     - detailed route, first iteration
     - +0.123 and -0.335 (global route)
     - 0.000 and -0.568 (global route)
     - +0.018 and +0.017 (global route)
     - 20,400 and 19,119
     - 129,520 and 124,410 after the first iteration
     - \-
     - detailed_route.rst
   * - probe B, repair at global route without its antenna repair, route uncapped
     - 5fabc41 with antennas left to the route stage (the change of d8dba23), on probe B's ``4_1_groute.odb``
     - detailed route, stopped during its 40th iteration
     - +0.190 (global route, repaired)
     - 0.000 (global route)
     - +0.050 (global route)
     - 65
     - 66,365 after the first iteration, 148 after the sixteenth, 145 after the 39th
     - \-
     - larger_core.rst
   * - probe B, repaired route capped at 16 iterations, first antenna round
     - the route stage of aa51c0c on probe B's repaired ``4_groute.odb``
     - detailed route, 16 iterations; first antenna round still running
     - +0.190 (global route, repaired)
     - 0.000 (global route)
     - +0.050 (global route)
     - 65
     - 148 after 16 iterations (131 ``NS Metal`` at the line buffers' met4 pins); 58,246 after the antenna round's first iteration
     - \-
     - larger_core.rst
   * - pin joints patched after the route (scratch design, and the fifth release build's route)
     - ``patch_pin_joints`` of ``flow/pin_joints.tcl`` on a scratch design with one turned 1 KB SRAM, and on ``5_route.odb`` of 85515cf
     - detailed route, patched
     - \-
     - \-
     - \-
     - 20,861 (global route, release build)
     - scratch design 61 before, 1 after; release build 153 ``NS Metal`` patched, 4,744 markers before and 4,566 after in their box
     - \-
     - detailed_route.rst
   * - probe B, capped route with pin-joint patches, final stage and part of sign-off
     - 21a839f with probe B's core, on probe B's repaired ``4_groute.odb`` (route by a scratch script with the stage's options, no antenna rounds)
     - final stage; ``signoff run --only placement,macros,grid,routing,antenna,drc,lvs``
     - -0.623 (extracted, ss)
     - -1.357
     - +0.034
     - 65 (global route)
     - 148 router violations, 131 patched; sign-off: 17 router markers, 3 DRC markers (m1.2, 2 npc.2), 6 LVS shorts, 884 antenna nets
     - 660,820
     - larger_core.rst
   * - ECO stage on probe B's final database
     - 21a839f with probe B's core
     - ECO detailed route, stopped in its first iteration (DRT-1231 at a ``config_ring`` RESET_B pin)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - larger_core.rst
   * - ECO stage with the DRT-1231 retry, on probe B's final database
     - 4e019b4 with probe B's core (third attempt with the older npc padding, scratch worktree)
     - ECO round to ``7_eco.gds``
     - -0.153 (extracted, ss)
     - -0.272
     - +0.032
     - \-
     - 93 router violations after the round's four iterations (17 before it)
     - \-
     - larger_core.rst
   * - timed reset-window simulation of ``config_ring`` (RTL of 88b8001 and of 201f20f)
     - 88b8001 and 201f20f
     - gate-level simulation with SDF delays
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset_handshake.rst
   * - sixth release build (mended handshake), routed and signed off
     - 201f20f (clean clone; sign-off with the testbench of 1878c80)
     - GDS and signoff run (22 checks pass, SIGNOFF FAIL on clocks)
     - -3.525 (func, extracted); -0.557 placed, -0.399 after the tree, -2.915 at global route
     - -23.782 (final, ss)
     - met in every mode and corner (+0.025, sign-off)
     - 21,829
     - 38,355 router violations (146,532 after iteration 0)
     - 660,308 (signoff; 479,630 and 53,454 cells at synthesis)
     - release6.rst
   * - frozen block rebuilt (fifth release build's RTL and flow), routed and signed off
     - 85515cf (clean clone; sign-off from a0e82cf, whose frozen stages have the same inputs)
     - GDS and signoff run (the fifth release build's figures; clocks passes)
     - -0.244 (func, extracted); -0.540 recovery; -0.120 placed, +0.277 after the tree
     - -0.870 (final, ss)
     - met in every mode and corner (+0.039, sign-off)
     - 20,861
     - 34,420 router violations (134,046 after iteration 0)
     - 659,264 (signoff; 53,344 cells at synthesis)
     - handshake_eco.rst
   * - handshake ECO on the frozen block
     - a0e82cf
     - GDS and signoff run (24 checks pass; routing, antenna, drc, lvs, slack, electrical open)
     - -0.234 (func, extracted); -0.528 recovery in func, -1.184 in shift and capture
     - -0.848 (7_handshake, ss)
     - met in every mode and corner (+0.039, sign-off)
     - 20,861 (frozen; 203 nets routed by the ECO)
     - 26,539 in sign-off's count (26,686 on the frozen block); 358 LVS shorts
     - 660,966 (signoff; 53,444 cells at synthesis)
     - handshake_eco.rst
   * - handshake ECO with the frozen nets held in the route
     - 832b8cd
     - GDS and signoff run (24 checks pass; routing, antenna, drc, lvs, slack, electrical open)
     - -0.244 (func, extracted); -0.540 recovery in func, -0.992 in shift and capture
     - -0.869 (7_handshake, ss)
     - met in every mode and corner (+0.039, sign-off)
     - 20,861 (frozen; 174 nets routed by the ECO, 17 held nets routed again)
     - 26,502 in sign-off's count (26,686 on the frozen block); 351 LVS shorts
     - 660,936 (signoff; 53,444 cells at synthesis)
     - held_route.rst
   * - rebuild on a new machine, kit deck over the SRAMs
     - 0fb1a70
     - GDS of both blocks, signoff run on the changed block (same figures), ``scripts/macro_drc`` on both
     - -0.244 (func, extracted); -0.540 recovery in func, -0.992 in shift and capture
     - -0.870 (6_final, ss)
     - met in every mode and corner (+0.039, sign-off)
     - 20,861
     - 26,502 in sign-off's count; 12,567 markers of the kit's deck over the SRAMs (12,469 on the changed block), 19 via.1a and 18 via3.2 among them
     - 660,936 (signoff; 53,444 cells at synthesis)
     - macro_drc.rst
   * - handshake ECO with frozen wires beside new cells routed again, four held-route rounds
     - 25cdc12
     - GDS and signoff run (24 checks pass; routing, antenna, drc, lvs, slack, electrical open), ``make -k own-checks-handshake``
     - -0.244 (func, extracted); -0.540 recovery in func, -0.992 in shift and capture
     - -0.870 (7_handshake, ss)
     - met in every mode and corner (+0.039, sign-off)
     - 20,861 (frozen; 185 nets routed by the ECO, then 15, 4 and 2 in three more rounds)
     - 26,501 in sign-off's count (26,686 on the frozen block), 6,215 shorts; 342 LVS shorts; 8,689 m1.2 (8,685 frozen)
     - 660,939 (signoff; 53,444 cells at synthesis)
     - eco_shorts.rst
