================================
The same netlist in larger cores
================================

The records of the detailed route (runs/detailed_route.rst, section "Tracks against wire") put the cause of the unfinished routes in the channels' tracks: the routed wire fills half of them, and the router cannot finish there. Two probes test that cause directly. They place and route the netlist of the fifth release build (commit 85515cf, the same synthesis) with the flow of commit 6ec5ece in a larger core, and change nothing else: the floorplan script derives the rows, channels, gaps, pins, grid and placement regions from the core size as it always does.

These are probes, not candidates. The specification fixes the outline at RTL freeze at 45% starting utilization, and both cores lie far below it.

Cores
=====

========================================  =================  =================  =================
Figure                                    frozen outline     probe A            probe B
========================================  =================  =================  =================
core (um)                                 2530.00 x 1686.40  2651.90 x 1768.00  2770.12 x 1846.88
utilization as specified, frozen netlist  45.0%              33.3%              26.3%
channel 1 and channel 2 (um)              170.0 and 161.9    211.4 and 203.3    252.8 and 237.8
east strip beside rows A and B (um)       180.8              302.7              420.9
========================================  =================  =================  =================

Probe A is 80 um taller than the frozen outline and probe B 160 um, each 1.5 times as wide. The macros keep their sizes and halos, so nearly all of the growth goes to the channels, the gaps' height stays, and the placeable area grows by 35% (A) and 71% (B).

Probe B
=======

Run in ``/work/p7``, a clone of 6ec5ece with ``frozen_core`` changed. The synthesis was taken from the fifth release build's folder, whose inputs are the same, and ``make groute route THREADS=10`` ran the floorplan and every stage after it.

.. code-block:: text

   place: worst setup slack 0.071 ns, total 0.000 ns
   cts: worst setup slack 0.252 ns, total 0.000 ns
   groute: overflow 65 in the congestion report
   groute: routed in 695 s
   met1            540707        235239           43.51%             1 /  0 / 21
   met2            449899        213214           47.39%             0 /  1 / 34
   met3            450035        168756           37.50%             0 /  0 /  0
   met4            337636         86143           25.51%             0 /  1 / 10
   [INFO DRT-0199]   Number of violations = 57176.
   [INFO DRT-0199]   Number of violations = 27872.
   [INFO DRT-0199]   Number of violations = 21499.
   [INFO DRT-0199]   Number of violations = 6301.
   [INFO DRT-0199]   Number of violations = 1418.
   [INFO DRT-0199]   Number of violations = 632.
   [INFO DRT-0199]   Number of violations = 420.
   [INFO DRT-0199]   Number of violations = 328.
   route: 328 router violations, 914 antenna nets, 0 unrouted nets after 0 antenna rounds
   route: 1470 s

================================================  ======================  ======================
Figure                                            fifth release build     probe B
================================================  ======================  ======================
global route overflow                             20,861                  65
met1 and met2 use in the global route             68.0% and 80.8%         43.5% and 47.4%
router violations after iteration 0               134,046                 57,176
router violations after the flow's 8 iterations   34,420                  328
detailed route time                               6,853 s                 1,470 s
detailed wire                                     5.18 m                  4.99 m
================================================  ======================  ======================

The same scripts and settings that leave 34,420 violations in the frozen outline leave 328 in probe B, in a fifth of the time, and its global route nearly fits (65 overflow). The wire is a little shorter, not longer, although the die is 20% larger. The cells still fill channel 1 from halo to halo, and the lanes keep their shape. What changed is the number of tracks over them: channel 1 is 253 um tall instead of 170.

.. image:: larger_core_violations.png

The picture is probe B's tree (``scripts/unit_map`` with ``--violations``, the same colours as the release pictures) with the 328 markers. 140 of them lie within 45 um of the turned line buffers, 132 of those ``NS Metal`` on met4 at their pin edges, where the fifth release build has a row of markers too. 98 lie at the mouth of the gap between banks 1 and 2 in channel 1, where the clock trunk rises, and the other 90 are spread over the channels.

The global route stage skips repair while any overflow is left, so probe B's timing at global route stood at -6.507 ns, on a ``mux4_2`` in ``lane[1]`` that drives 1.389 pF into ``result_im[14]``, and its 914 antenna nets were not repaired.

Probe A
=======

Run in ``/work/p8`` the same way, on 4 threads to the global route and 5 for the detailed route:

.. code-block:: text

   place: worst setup slack -0.185 ns, total -1.558 ns
   cts: worst setup slack -0.191 ns, total -2.035 ns
   groute: overflow 876 in the congestion report
   met1            449273        254262           56.59%             2 /  1 / 278
   met2            373566        244233           65.38%             1 /  2 / 436
   met3            372403        169253           45.45%             1 /  1 / 54
   met4            279163         96549           34.59%             1 /  2 / 108
   [INFO DRT-0199]   Number of violations = 68210.
   [INFO DRT-0199]   Number of violations = 32709.
   [INFO DRT-0199]   Number of violations = 26053.
   [INFO DRT-0199]   Number of violations = 8571.
   [INFO DRT-0199]   Number of violations = 3194.
   [INFO DRT-0199]   Number of violations = 1565.
   [INFO DRT-0199]   Number of violations = 1005.
   [INFO DRT-0199]   Number of violations = 808.
   route: 808 router violations, 932 antenna nets, 0 unrouted nets after 0 antenna rounds
   route: 3289 s

=====================================  ===============  ===============  ===============
Figure                                 frozen outline   probe A          probe B
=====================================  ===============  ===============  ===============
placeable area (um2)                   1,194,037        1,616,004        2,043,450
global route overflow                  20,861           876              65
met1 and met2 use in the global route  68.0% and 80.8%  56.6% and 65.4%  43.5% and 47.4%
router violations after iteration 0    134,046          68,210           57,176
after the flow's 8 iterations          34,420           808              328
detailed wire (m)                      5.18             5.34             4.99
=====================================  ===============  ===============  ===============

A core 80 um taller, 4.8% larger each way, takes the route from 34,420 to 808 violations in the same eight iterations, still falling by a fifth an iteration at the end. Between the frozen outline and probe A the route changes character: the first iteration's count halves, and the fourth to sixth iterations each remove half or more of what is left, where in the frozen outline the same iterations remove 13 to 25%.

The repair path at global route
===============================

With 65 overflow the flow skips repair, as it must on the frozen outline. To see what a routable block meets next, probe B's global route stage was run again with repair allowed below 500 overflow (``flow/groute_repair.tcl`` and ``flow/droute.tcl`` changed in the probe's clone only). Repair on routed lengths took setup from -6.507 to +0.129 ns and hold to +0.006 ns (384 buffers, 108 cells resized), and the antenna repair inserted diodes on 1,611 nets. Two faults of that path showed, which no run of the frozen outline has reached, because its global route always overflows:

* The detailed router stopped in its first iteration with ``[ERROR DRT-1231] Pin lane\[0\].u_lane.cell1183/A1 does not have access point`` and 34 more pins like it, on nets without diodes. The same pins, or most of them, failed after ``optimize_mirroring`` (the repair's legalization had undone the mirroring of the place and tree stages), after clearing the 2,588 preferred access points that the repair left in the database, after legalizing again with one site of padding, after clearing the masters' 3,541 stored pin-access sets as well, and with ``repair_antennas -jumper_only``, which fixed none of its 1,608 violations and inserted nothing. With the same repair and no antenna repair at all, the router met no DRT-1231. Its route (10 threads, no iteration cap below 500 overflow) went as follows, 3 to 13 minutes an iteration, and was stopped after the fifteenth to land this record, so the antenna repair that the route stage runs on a clean route was not reached:

.. code-block:: text

   110567 73908 62679 28302 12364 7214 4634 3216 2598 2059 1146 710 480 419 376

So the antenna repair call leaves the database in a state that the detailed router cannot use, whether or not it adds diodes. The repair at global route also makes the route harder: the unrepaired database of probe B started at 57,176 and stood at 328 after eight iterations, the repaired one at 110,567 and 3,216. The lost mirroring is not the cause. With ``optimize_mirroring`` on the repaired database (26,056 cells mirrored, wire 1.6% shorter) the first iteration still ended at 105,978 (5 threads). What else in the repair doubles the first count was not found, and the next section narrows it down.
* After the repair, the tree's insertion delay read 2.134 to 3.252 ns at the slow corner (1.864 to 3.252 ns without the antenna repair), against 2.799 to 3.450 ns before it, although no cell whose name marks it as part of the tree changed its master. The next section gives the cause.

The restarted route of the fifth release build stopped with the same error in its seventh iteration (``u_cordic.cell291/S0``), see below, so the error is not only a matter of the diodes.

Causes of the repair path's faults
==================================

Probe B's global route stage was then run again from the same ``4_1_groute.odb``, changing one step at a time, in scratch folders (6 threads for the stage, 4 to 10 for the router). Three faults were found. Their fixes are in ``flow/groute_repair.tcl``, ``flow/antenna.tcl`` and ``flow/droute.tcl``.

* The antenna repair ran while the clock trunk nets held the detailed wires that ``flow/groute.tcl`` gives them, and it then took the whole block for routed:

  .. code-block:: text

     [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.

  After ``repair_antennas -jumper_only``, which inserted nothing, 51,201 signal nets and 1,522 clock nets carried wires made from the global route, where only the 817 trunk nets had wires before. The detailed router read those as routed nets and stopped with DRT-1231. In the same mode the stage's own antenna check covered only the wired nets. On the frozen outline's global route it reported 6 nets, and 947 nets (1,133 pins) once it sees the global route. The trunk wires are now detached while antennas are repaired and checked, and attached again after.
* The repair legalized with every cell free. On the run without antenna repair that flipped the mirrored cells back (half-perimeter wire 4,003,367 to 4,070,094 um) and moved clock sinks off their trunk wires, and the incremental route then dropped 649 of the 817 trunk wires. The cells that repair left alone are now locked around that legalization, as in the ECO stage, and all 817 wires stay.
* The antenna repair legalizes its diodes after each of its iterations. With the other cells free that moved or flipped 27,258 cells, and the router stopped on a trunk net whose driver had moved. With every cell locked it still flipped 673 cells in place. One of them was the trunk driver ``clk_tap_row_b_east_driver`` (MY to R0), whose output pin then lay 2.1 um off its wire:

  .. code-block:: text

     [ERROR DRT-1231] Pin clk_tap_row_b_east_driver/X does not have access point

  ``repair_antennas_in_place`` locks every cell for the repair and turns each cell that kept its place back to its orientation (672 on the probe). A trunk net with a pin on a cell that repair moved or flipped, a resized one, loses its wire to the detailed router (14 nets). The route stage's antenna round uses the same procedure.

Repair now runs below an overflow of 500 (``repair_overflow_limit`` in ``flow/groute_settings.tcl``), where before it needed none, and a repaired route is detail-routed without the iteration cap. The frozen outline's overflow of 20,861 is far over the limit, and its stage result is unchanged: from the fifth release build's ``4_1_groute.odb`` the new stage gives a DEF and route guides with the same MD5 as before.

=========================================  ==================  =========================  =========================
Figure, probe B                            no repair           repair, first try          repair with the fixes
=========================================  ==================  =========================  =========================
setup at global route (estimate)           -6.507 ns           +0.129 ns                  +0.190 ns
hold at global route, fast (estimate)      -0.038 ns           +0.006 ns                  +0.051 ns
antenna nets left                          914 (routed)        3 (router's count)         17
cells moved or flipped by the stage        0                   26,272                     84
trunk wires kept                           817                 168 (no antenna repair)    803
signal nets with wires before the router   0                   49,595                     0
router, first iteration                    57,176              DRT-1231 (110,567 without  104,055
                                                               antenna repair)
router, after eight iterations             328                 3,216 (no antenna repair)  2,717
=========================================  ==================  =========================  =========================

The fixed stage inserted 4,656 diodes and 632 jumpers. Its router ran without DRT-1231. The third column's router figures come from the run with the fixes in the form first tried, which restored orientations after the antenna check and left no antenna net (``flow/groute_repair.tcl`` as committed checks after restoring, and leaves 17). The committed stage was run too, and its router for its first iteration only (4 threads): 102,381 violations, no DRT-1231. The route of the first form ran on 10 threads without an iteration cap and was stopped after its twelfth iteration, 2 h 0 min in, when the iterations had grown to 17 and 27 minutes:

.. code-block:: text

   104055 64627 53068 20621 8113 4712 3290 2717 2373 2162 1407 1125

The route stage's antenna round, which runs once the route is clean, was therefore not reached with the new procedure.

Two points stay open:

* The repaired block still starts the detailed route at twice the count of the unrepaired one. Taken a step at a time (8 to 10 threads, first iteration only), electrical repair alone (384 buffers, 108 cells resized) gave 66,580, and electrical repair followed by the antenna repair 97,649, so most of the rise comes with the antenna repair, which inserted 4,679 diodes and 656 jumpers there. The diodes themselves are not the cause: without its 4,656 diodes the fully repaired database still gave 100,842. That leaves the jumpers and the nets that the antenna repair routes again, which were not separated. An incremental route in a new session is not the cause either: with nothing changed it left 57,176, as before. In one trial, master swaps in place made that incremental route re-route all 59,015 nets, and the first iteration then gave 27,858, half the count of the stage's own global route. The same re-route of every net did not help the repaired database (102,325 against 102,381) or the frozen outline's global route of the fifth release build (133,748 against 134,046), so it is no remedy, and why it helped the unrepaired probe is not known.
* The stage's insertion-delay figure after repair is an estimate that the repair's incremental route corrupts. The timer warns of ``EST-0026 Missing route to pin`` on 217 trunk nets, and the figure moved from 2.799-3.450 ns to 2.000-3.127 ns with no tree cell changed. Hold repair at global route works on those estimates. The insertion-delay figure of record stays that of ``scripts/insertion_delay.tcl`` on the extracted final block, which this probe has not reached.

Antenna repair at global route
==============================

The repaired block's doubled first count was traced to the antenna repair at global route. From probe B's ``4_1_groute.odb``, the stage's electrical and timing repair ran as committed, and then ``repair_antennas_in_place 5 30`` with one option added in a scratch copy, followed by the first detailed-route iteration (4 threads):

==========================================  ===========================  ====================
Antenna repair                              inserted                     first iteration
==========================================  ===========================  ====================
none (electrical repair alone)              \-                           66,580
``-jumper_only``                            nothing (1,162 violations)   68,804
``-diode_only``                             5,632 diodes                 99,284
both (the committed stage)                  4,679 diodes, 656 jumpers    97,649
==========================================  ===========================  ====================

The jumpers are not the cause, and the repair call itself, which changed nothing with ``-jumper_only``, is not either. The diodes' own cells were already ruled out. What is left is the global route of the nets that the repair routes again, and the route guides show it. Between the ``-jumper_only`` and ``-diode_only`` databases, 2,491 nets have different guides, 1,643 of them with a diode. For those nets the guides' area per layer moved down to met1, which is the block's most crowded layer, where the detailed router's shorts sit:

=====  =========================  =========================
Layer  guides before (um2)        guides after (um2)
=====  =========================  =========================
met1   3,241,663                  4,042,958
met2   2,541,825                  2,525,758
met3   2,941,131                  1,088,460
met4   1,484,100                  531,613
=====  =========================  =========================

So the antenna repair's incremental route takes about 2,500 nets off met3 and met4, and the first iteration grows by half. The global route stage now repairs timing and slews only. Antennas are repaired after a clean detailed route, where each round adds diodes to the nets that still break the rule and the router mends only what changed. The route stage runs up to three such rounds.

With antennas left to the route stage, probe B's repaired block (setup +0.190 ns and hold +0.050 ns at global route, as before) started the detailed route at 66,365 and came down quickly, then stalled (8 threads, no iteration cap):

.. code-block:: text

   66365 36869 29458 9728 3373 1764 763 507 450 428 211 178 178 170 168 148
   148 168 150 144 141 139 139 139 138 157 146 141 140 138 138 138 138 158 149 149 147 145 145

From the sixteenth iteration to the 39th, about 80 minutes, the count stayed between 138 and 168, so a repaired route now stops after 16 iterations and leaves what is left to the ECO stage. That route was stopped during its 40th iteration, so its markers were never written.

The same stage with the 16-iteration cap (7 threads) repeated those counts exactly and ended at 148. Its markers show what stalls the router: 131 of the 148 are ``NS Metal`` on met4, and every one lies within 1 um of a met4 pin of the two turned line buffers (67 on ``line1``, 64 on ``line0``). The rest are 14 met1 and met2 shorts, 2 met1 spacing markers and one met1 short to a supply. The fifth release build has the same fault: 152 ``NS Metal`` markers, all at the line buffers' met4 pins (73 and 79). Turned by 90 degrees, the macro's met4 pins (0.38 by 1.06 um upright) lie across met4's routing direction.
The router's options that allow vias inside pins (``-via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4``) changed nothing: from the same database, two iterations with and without them wrote identical marker reports, each with 138 such markers at the line buffers' pins (4 threads). No other remedy was tried.

The capped route then took its first antenna round: ``check_antennas`` found 1,063 violations, the repair inserted 3,195 diodes and flipped no cell, and the round's detailed route started at 58,246 violations after its first iteration, then 22,959 and 20,245, and 1,622 after its tenth, where the first route had stood at 428. That run ended with the session before the round finished.

Probe B through the final stage
===============================

The capped route was run again on probe B's repaired ``4_groute.odb`` without the antenna rounds (8 threads, a scratch script with the stage's router options), and its result was saved. It repeated the earlier counts exactly, from 66,365 to 148 in 16 iterations, in 5,779 s. The route stage's pin-joint patches (``flow/pin_joints.tcl``, runs/detailed_route.rst, section "Pin joints at the turned line buffers") then closed all 131 ``NS Metal`` joints at the turned line buffers. The router's checker over the box that holds them found 8 li1 spacing markers inside ``scan_en`` buffers, which sign-off's routing check does not count. The final stage of commit 21a839f, ``scripts/rc_correlation.tcl``, ``scripts/margin_check.tcl`` and ``signoff run --only placement,macros,grid,routing,antenna,drc,lvs`` followed, from a worktree of 21a839f with probe B's core size:

=======================  ===========================================================================
Check                    Probe B, patched route
=======================  ===========================================================================
placement, macros, grid  pass
routing                  open: 17 router markers, 10 met1 shorts, 5 met2 shorts and 2 met1 spacing,
                         16 of them within 8 x 4 um at lane 2's capture flops (x = 1669 to 1677 um,
                         y = 706 to 710 um) and one met1 short to ``vssd1`` at (2380.27, 549.44);
                         no opens
drc                      open: 3 markers, one m1.2 at the same spot (1673.13, 706.98) and two npc.2
                         at ``and2_0`` edges; no m4.1
lvs                      open: 10 of 11 items pass, 6 shorts, all at the router's markers
antenna                  open: 884 nets (the rounds were left out)
final stage timing       setup -0.623 ns, TNS -1.357 ns at ss; hold +0.034 ns; ``clk`` insertion
                         2.694 to 3.144 ns
requirement 4            capacitance met1 +3.4%, met2 -0.2%, met3 +10.2%, met4 +27.0%; slack up to
                         2.125 ns apart (fail)
requirement 5            3 endpoints fail (fail)
=======================  ===========================================================================

So on a route that the router can finish, the flow's GDS, fill and streaming hold: the kit's DRC deck finds three markers, and LVS finds nothing beyond the router's own shorts. The pin-joint patches leave no m4.1 fault (272 on the fifth release build). The npc.2 markers, like the three of the fifth release build, all sit at an ``and2_0`` edge (beside ``buf_1``, ``a311oi_1`` and ``a222oi_1``), so ``and2_0`` now gets the padding that ``conb_1`` has. Requirement 4 fails on met3 and met4 even on this route: the global route's met4 wire is 17% longer than the routed wire (453 mm against 388 mm). The margin rule fails on two of lane 1's result registers, which had 3.068 and 3.051 ns of slack after the tree and -0.623 and -0.359 ns extracted, and on lane 2's ``write_real_data[30]`` (0.569 to -0.375 ns). The layer RC table was not changed, because it is calibrated on the frozen outline's route, which does not finish.

An antenna round removes the wires of the nets that it repairs and no others: on the saved route 59,531 signal nets had wires before ``repair_antennas_in_place`` and 58,468 after, so the router's first count of 58,246 comes from 1,063 nets routed again among the rest. On the scratch design of the pin-joint trials, a wire put back on a net after a diode was added kept the router from touching the net, and the diode stayed unconnected, so keeping the old wires is no way round the cost.

The ECO stage (``flow/autofocus/eco.tcl`` of 21a839f) was then run on the probe's final database (6 threads; later attempts 8). It changed 80 instances and released 251 nets, and its detailed route stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_config_ring.status_ring\[5\]$_DFFE_PN0P_/RESET_B does not have access point

The pin (``sdfrtp_1``, x = 2652.825 to 2656.555 um) crosses the gcell line at x = 2656.5 um by 0.055 um, while its preferred access point lies west of it (x = 2656.27 um). The router raises this error when a worker's box holds a pin but none of its access points. Gcell line 385 (x = 2656.5 um) is a multiple of seven gcells, the worker size of the router's iteration table, so it is a boundary of the first iteration's workers, and in a route that starts from existing wires that iteration visits every worker, where the first route's later iterations visit only workers with markers. This fits the error, but it was not confirmed. On the scratch design a route in a new session after an incremental global route, with three nets' wires removed as the ECO stage does, ran without the error on the patched and the unpatched database, while a route restarted from the stored guides alone stopped with DRT-1231 at a turned macro pin. On the scratch design the error can be caught and the router called again in the same session after the named pin's net loses its wire and gets a new guide, but the second call started from 284 markers where the first had 61, as if the first call's wires stayed loaded in the router, so a retry needs a new session.

Every restart of the router on probe B's routed block stopped at this pin. An antenna round started in a new session on the saved route (1,063 violations, 3,195 diodes) stopped there in its first iteration. A restart with the cell moved one site west and its six nets released ran (91 markers after the first iteration and 18 after the second), and so did one with only the pin's own net (``net2057``) released and no cell moved (65, then 17, the route's own 17). The ECO stage (4e019b4) therefore writes the pin that the router names to ``7_eco.release`` and ends with code 3, and make runs it again with those pins' nets routed from their guides. On probe B the first attempt stopped at the pin as before, and the second routed its 252 nets (3,351, 572, 404 and 93 markers in its four iterations). It then stopped at ``check_placement``, because the stage now pads ``and2_0``, which the probe's placement was not made with (36 padding faults). A third attempt with the older padding, in the scratch worktree only, finished the stage:

====================================  ================  ================
Figure (ss, extracted)                final stage       ECO round
====================================  ================  ================
setup WNS                             -0.623 ns         -0.153 ns
setup TNS                             -1.357 ns         -0.272 ns
hold WNS                              +0.034 ns         +0.032 ns
router markers                        148 (17 after     93
                                      the patches)
====================================  ================  ================

The round took three quarters off the setup miss and left 76 more router markers than it found, because its capped route of four iterations does not finish the 252 nets that it released.

More iterations in the frozen outline
=====================================

Before the probes, the router was started again on the fifth release build's ``5_route.odb`` (12 threads, 40 iterations asked for), to see whether iterations beyond the flow's eight would finish that route. The restarted router repeats its schedule from the start, and its first three iterations leave the count where it was:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34444.
   [INFO DRT-0199]   Number of violations = 34452.
   [INFO DRT-0199]   Number of violations = 34444.
   [INFO DRT-0199]   Number of violations = 32416.
   [INFO DRT-0199]   Number of violations = 31074.
   [INFO DRT-0199]   Number of violations = 29961.
   [ERROR DRT-1231] Pin u_cordic.cell291/S0 does not have access point

Each later iteration took about 12 minutes and removed 4 to 6% of the violations, and the run stopped in its seventh iteration with the error above. At a steady 5% an iteration, 30,000 violations would need about 200 more iterations, some 40 hours, to reach zero.
