===========================
Capacity of the channels
===========================

The second release run (commit 078b259) ends its global route with 325 overflow, and its detailed route still leaves 130,352 violations after three iterations, 62% of them met1 shorts (runs/global_route.rst). We looked for the cause on that run's databases and tried three changes at placement. None of them made the detailed route better. The lanes do not fit channel 1, and the violations sit where they spill out of it. Run to the flow's eight iterations, the route falls to 41,619 violations and is still falling.

Where the violations are
========================

A probe repeated the detailed route of the release run's ``4_groute.odb`` for two iterations on 8 threads. It gave the same 161,667 violations after the first iteration as the run, so the router repeats exactly at a fixed thread count. Its report (20,934 markers after the second iteration, 137,823 violations by the router's own count) was binned in squares of 25 um against the cell density of each square, counted as cell area over the area not covered by a macro:

==================  =======  ========  ===============
Cell density        Squares  Markers   Markers/square
==================  =======  ========  ===============
under 0.3           1,236    648       0.5
0.3 to 0.5          268      1,463     5.5
0.5 to 0.6          348      5,085     14.6
0.6 to 0.7          449      7,084     15.8
0.7 to 0.8          279      3,445     12.3
0.8 to 0.9          139      2,483     17.9
0.9 and more        57       616       10.8
==================  =======  ========  ===============

After two iterations the markers follow the logic, not its density. Every square that holds logic has 11 to 18 of them, whether it is half full or nearly full, so spreading the cells does not help by itself. The west halves of both channels have the most (30 to 300 markers a square), where lane 0, the sequencer, the shift unit and the CORDIC meet lane 3's west end.

.. image:: violations_release2.png

The picture (``scripts/unit_map`` with ``--violations``) draws the markers of that report over the placement, by 25 um square: yellow for 1 to 9, orange for 10 to 29 and red for 30 and more. The channels and the east strip are covered from end to end, and the gaps only where lanes 0 and 2 spill into them.

Where the wire is
=================

Half-perimeter wire length on the release run's tree is 3.80 m. Of that, 1.73 m lies in nets that repair has buffered because they are long, and 0.95 m of those are nets inside one lane:

=======  ==============================  ===================================================
Lane     Long buffered nets inside it     Cell area after the tree, by region (um2)
=======  ==============================  ===================================================
lane 0   396 nets, 228,792 um             channel 1 66,954; channel 2 west 21,794; gaps and strips 21,511
lane 1   382 nets, 180,764 um             channel 1 94,795; gaps and strips 17,610
lane 2   411 nets, 319,987 um             channel 1 28,959; east strip and gaps 81,134
lane 3   458 nets, 219,719 um             channel 2 105,469; gaps and strips 3,593
=======  ==============================  ===================================================

Channel 1 has 121 um of rows between the halos of rows A and B, about 306,000 um2 over the width of the core. Lanes 0 to 2 need 332,000 um2 after the tree, and channel 1 also holds 37,000 um2 of other logic. So lane 2 lives mostly in the east strip, which runs 1,000 um up the side of rows A and B, and lane 0 climbs the west gap into channel 2 and row C's west strip. Each lane's own high-fanout nets then span 500 to 800 um, and they cross the gaps that also carry the write buses.

Trials
======

Each trial changed one thing on the flow of commit 5f0080e, built on 3 or 4 threads from the same synthesis.

=====================================================  =========  =========  ==========  ===========  ============
Change                                                 Placed     Tree WNS   20 um       Global       Detailed
                                                       WNS (ns)   (ns)       squares     route        route, first
                                                                             over 0.8    overflow     iteration
=====================================================  =========  =========  ==========  ===========  ============
none (second release run)                              -0.578     -0.389     8.5%        325          161,667
halos counting both layers along each edge             +0.195     +0.305     2.8%        809          172,382
row gaps filled to 45% instead of 25%                  -0.311     +0.190     6.2%        not run      not run
placement density 0.72 (the placer raised it to 0.79)  not run    not run    \-          not run      not run
placement density 0.80                                 not run    not run    \-          not run      not run
=====================================================  =========  =========  ==========  ===========  ============

* The halo trial counted met1 and met3 beside a horizontal edge, and met2 and met4 beside a vertical one, since the halo keeps cells off met1 as well. The channel-facing halos fell from 24.48 and 27.20 um to 8.16 and 10.88 um, the south strip kept its 27.20 um, and channel 1 gained 39 um of rows. Timing improved by 0.77 ns at placement and the densest squares fell from 8.5% to 2.8%, but the detailed route had 6.6% more violations after its first iteration (172,382 against 161,667), and the global route had 809 overflow at the flow's light derating and -4.220 ns of setup. It was not taken, because it changes the specification's halo and starting utilization and did not help the route.
* At placement density 0.72 and 0.80 the global placement's wire length was 3.537 m and 3.516 m against 3.541 m, so packing the lanes tighter does not shorten their nets. Both runs were stopped in the place stage.
* A global route of the halo trial's tree with derating between the flow's and the heavy one (0.30, 0.15, 0.05 and 0 on met1 to met4, 50 extra iterations, 4 threads, 26 minutes) overflowed by 18,288, and 15,697 of the 18,235 overflow in its report lies over macros, where the router takes nets that the channels cannot hold:

.. code-block:: text

   met1            346592        233882           67.48%             3 /  1 / 7509
   met2            361035        279369           77.38%             1 /  4 / 7539
   met3            300934        163625           54.37%             4 /  1 / 2001
   met4            222684         91799           41.22%             1 /  3 / 1239
   Total          1231245        768675           62.43%             9 /  9 / 18288
   [INFO GRT-0018] Total wirelength: 7219173 um

The full route
==============

The release run's detailed route was then run to the end of the flow's eight iterations on 14 threads (2 hours 17 minutes for the stage). The counts repeat the 8-thread run's to the last digit, and after the third iteration the router's repair mode changes and the count keeps falling:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 161667.
   [INFO DRT-0199]   Number of violations = 137823.
   [INFO DRT-0199]   Number of violations = 130352.
   [INFO DRT-0199]   Number of violations = 84935.
   [INFO DRT-0199]   Number of violations = 66126.
   [INFO DRT-0199]   Number of violations = 54812.
   [INFO DRT-0199]   Number of violations = 47443.
   [INFO DRT-0199]   Number of violations = 41619.
   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Metal Spacing        0   6438      0   2856      0    477     17
   Short                0  22475      6   7890      3    965    135

.. image:: violations_release2_route.png

What is left (20,154 markers) sits in a few places: the west end of channel 1 under lane 0, the mouth of the gap between banks 1 and 2 in channel 1, where lanes 1 and 2 meet and the clock riser comes up, channel 2 beside the line buffers' read gap, and the east strip where lane 2 runs up the side of row A. The pin edges of the turned line buffers and of ``bank3_real`` carry a row of markers each.

A second probe ran the detailed router again on the saved ``5_route.odb`` (6 threads), which continues from the existing wires. Its first three iterations, which make only small repairs, left the count where it was, and the next two cut it by 8% and 6%:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41651.
   [INFO DRT-0199]   Number of violations = 41623.
   [INFO DRT-0199]   Number of violations = 41664.
   [INFO DRT-0199]   Number of violations = 38396.
   [INFO DRT-0199]   Number of violations = 36103.

The probe was stopped there to land this record.

Tracks against wire
===================

The third release build (commit 2533c16, runs/release3.rst) gives both sides of the balance in the tools' own figures. The global router's resource table counts the tracks of the area that the macros leave free, after the flow's adjustments, in tracks per gcell edge. At the router's gcell of 6.9 um that is 9.96 m of track. The detailed router's own wire lengths after its eighth iteration are:

=====  ==================  ==================  ==============
Layer  Tracks (m)          Detailed wire (m)   Share of tracks
=====  ==================  ==================  ==============
met1   3.21                1.72                54%
met2   2.89                1.72                59%
met3   2.31                1.08                47%
met4   1.54                0.52                34%
all    9.96                5.05                51%
=====  ==================  ==================  ==============

The router left 50,714 violations there, 70% of them met1 and met2 shorts. Half of every track in the channels is wire, and met2, which also carries every vertical pin escape and every crossing of the row gaps, is at 59%. The placement does not cause this by crowding alone: the markers follow the logic at every density (first table above). The cause is the wire itself, 4.09 m of half-perimeter length for 53,000 cells, because each lane is drawn out along a channel 121 um tall. A lane is about 97,000 um2 at synthesis (37,000 um2 of it flops, counted on the netlist of commit 756f5ea) and about 113,000 um2 after scan and the tree, so at the placer's density of 0.60 it would need 1,560 um of channel 1, twice its bank column.

The route can therefore only come clean with less wire in the same tracks: lanes that fit beside their own banks, by a floorplan that gives each lane a compact area or by smaller lanes. The outline is fixed by the specification's utilization, so a larger core is not open. Both remaining changes alter the plan after freeze and need its review again.

Heavier met1 adjustment
=======================

Most of the router's violations are met1 shorts, while met3 and met4 carry 42% and 28% of their tracks in the global route. The global route decides the layers, and with the flow's light adjustment (0.10 on met1) it gives met1 56% of its tracks, where the cells' pin access also lands. A trial raised the adjustment to 0.30 on met1 and 0.10 on met2 (``flow/groute_settings.tcl`` changed in a worktree of commit 88bf6b7) on the fourth release build's tree (``3_cts.odb`` of 756f5ea), 5 threads for the global route and the first two detailed-route iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            358518        236327           65.92%             3 /  2 / 5519
   met2            385666        279909           72.58%             1 /  5 / 6262
   met3            330844        166846           50.43%             4 /  1 / 936
   met4            220795         77234           34.98%             1 /  4 / 689
   groute: overflow 13406 in the congestion report
   groute: clk slow sinks 9063 insertion delay 2.784 to 3.215 ns, spread 0.431 ns
   groute: worst setup slack -0.323 ns, worst hold slack 0.024 ns

==================================  ====================  ====================
Figure                              flow (0.10, 0.05)     trial (0.30, 0.10)
==================================  ====================  ====================
global route overflow               2,628                 13,406
met1 demand in the global route     259,833               236,327
met3 and met4 demand                139,085 and 61,489    166,846 and 77,234
violations after iteration 0        179,312               152,584
violations after iteration 1        150,332               112,968
==================================  ====================  ====================

The router starts with a quarter fewer violations although the global route overflows five times as much. The same trial's full detailed route (9 threads, 8,962 s, the first iteration again 152,584) ran the flow's eight iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 74878.
   [INFO DRT-0199]   Number of violations = 59825.
   [INFO DRT-0199]   Number of violations = 51058.
   [INFO DRT-0199]   Number of violations = 45579.
   [INFO DRT-0199]   Number of violations = 41547.
   route: 41547 router violations, 868 antenna nets, 0 unrouted nets after 0 antenna rounds
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0   5243      0   2575      0   1943      0    665
   Short                0  17819      6   9111      2   2961      1    924

==================================  ====================  ====================
After 8 iterations                  flow (0.10, 0.05)     trial (0.30, 0.10)
==================================  ====================  ====================
router violations                   58,527                41,547
met1 shorts                         29,711                17,819
met3 and met4 shorts                1,472 and 414         2,961 and 924
detailed wire                       5.18 m                5.27 m
antenna nets                        890                   868
==================================  ====================  ====================

The heavier adjustment ends with 29% fewer violations on the same tree, because fewer guides put wire on met1 beside the cells' pin access, and it moves some of the shorts up to met3 and met4. It is the lowest count of any full route of this floorplan, and it is still 41,547. The overflow of the global route is therefore not a sufficient ranking of these settings, and the flow's choice of the lightest adjustment by overflow (``flow/groute_settings.tcl``) should be judged again by the detailed route. The setting is not in the flow, since the trial was neither extracted nor signed off, and the route stays far from clean either way.

Conclusion
==========

The detailed router converges, slowly: 12% to 17% fewer violations an iteration after the fourth, and 6% to 8% an iteration when it is run again from the routed block, so the flow's cap of eight iterations on an overflowing global route stops it far from the end, and more iterations alone would take many hours. The remaining violations sit where the lanes spill out of channel 1 and where their nets cross the row B gaps. Lanes 0 to 2 are about 110,000 um2 each after placement, twice the plan's estimate, and the plan's channel 1 cannot hold them next to their banks. Giving each lane room beside its own banks, or making the lanes smaller, is a change to the plan's floorplan or to the lane RTL after freeze and needs the review again. It was not started in this round.

Not checked: the detailed route of the gap and density trials, and later iterations of the halo trial's detailed route (stopped after the first). The trials' figures come from single runs, and earlier runs showed that near-identical placements can differ by thousands of global route overflow, so only large differences count.
