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

The route can therefore only come clean with less wire in the same tracks: lanes that fit beside their own banks, by a floorplan that gives each lane a compact area or by smaller lanes. The outline is fixed by the specification's utilization, so a larger core is not open. Both remaining changes alter the plan after freeze and need its review again. Two later probes placed and routed the same netlist in larger cores and confirm the cause: 4.8% larger each way the route ends at 808 violations, 9.5% larger at 328 (runs/larger_core.rst).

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

Sign-off of the heavier met1 adjustment
=======================================

The trial's routed block was taken through the flow's finish stage and ``signoff run --only routing,antenna,drc,lvs,parasitics,slack,clocks,electrical,ir,power`` (a worktree of 88bf6b7 with the trial's settings, its pending list still holding the clocks row). Against the fourth release build, whose tree and placement it shares:

======================================  ====================  ====================
Figure (sign-off unless stated)         flow (0.10, 0.05)     trial (0.30, 0.10)
======================================  ====================  ====================
setup, func, ss                         -3.993 ns, 34         -2.480 ns, 24
recovery, func, ss                      -0.996 ns             -0.157 ns
recovery, shift and capture, ss         -0.650 ns             -0.124 ns
hold, every mode and corner             met                   met (+0.045 ns at ff)
slew and capacitance pins, ss           850 and 140           1,108 and 187
antenna nets                            890                   868
m1.2 and m2.2 markers in the GDS        6,485 and 3,156       8,113 and 4,562
LVS shorts                              451                   451
IR drop, vssd1                          0.722%                0.720%
======================================  ====================  ====================

The worst setup path is again lane 2's result selection (``stage_select[6]`` to ``result_re[3]``), and the recovery miss is one reset pin of ``ingest``. Slew and DRC markers rose although the router's own count fell by 29%, so neither route is near clean, and the trial's figures are not a ranking of the settings on their own.

Adjustment probes
=================

Met2 shorts rose from 7,890 to 9,111 in the heavier met1 trial, and its global route still gave met2 73% of its tracks against 50% on met3 and 35% on met4. Three settings that reserve more of met2, or more of both lower layers, were each routed globally on the same tree (``3_cts.odb`` of 756f5ea, 4 threads, the flow's 100 extra iterations) and then through the detailed router's first iteration, which took 25 to 45 minutes each with four runs side by side:

.. code-block:: text

   0.45 / 0.25 / 0.05 / 0   Total  1123913  778257  69.25%  9 / 14 / 36615
   0.30 / 0.30 / 0.05 / 0   Total  1172462  754842  64.38%  9 / 11 / 22015
   0.60 / 0.40 / 0.10 / 0   Total   966388  772788  79.97% 13 / 14 / 72668

==========================  ==============  ==========  ==============  ===================
met1 / met2 / met3 / met4   Overflow        Wire (m)    Setup (ns)      Violations after
                            (flow's count)  (global)    (global route)  the first iteration
==========================  ==============  ==========  ==============  ===================
0.10 / 0.05 / 0 / 0         2,628           \-          -0.289          179,312
0.30 / 0.10 / 0 / 0         13,406          \-          -0.323          152,584
0.45 / 0.25 / 0.05 / 0      21,775          7.49        -1.992          149,235
0.30 / 0.30 / 0.05 / 0      20,861          7.20        +0.101          134,046
0.60 / 0.40 / 0.10 / 0      23,576          7.55        -3.443          not finished
==========================  ==============  ==========  ==============  ===================

The last probe was stopped half way through its first iteration, at 95,685 violations where the 0.30/0.10 trial had 68,207 at the same point. Reserving met2 as well as met1 gives the fewest violations, 12% under the 0.30/0.10 trial and 25% under the old setting, and its global route also has the shortest wire and the best slack of the probes. Pushing both layers further fills met3 (73%) and makes the route worse. The flow now uses 0.30, 0.30, 0.05 and 0 (commit 85515cf), and the fifth release build is routed with it.

The fifth release build (runs/release5.rst) then showed where the reserved met2 costs most: its markers over the macros sit on row B's imaginary banks, on nets that cross row B through the gaps, whose vertical tracks the setting cuts as well. A probe kept met2 at 0.05 and reserved 0.30 only in the bands of the channels and strips (``set_global_routing_region_adjustment`` over four full-width bands, worktree of 4602a29, 10 threads). The router's table then read a met2 resource of 101,449,271 against about 300,000, so the region adjustment did not give the capacity that was asked for, and the run says nothing about the idea:

.. code-block:: text

   met2         101449271        263384            0.26%             1 / 14 / 12883
   groute: overflow 22564 in the congestion report

It was stopped in its first detailed-route iteration. Reserving met2 in the channels alone stays untested.

Gap fill and even columns
=========================

On the fourth release build's placement the lanes run east in a cascade. Each column of rows A and B gives its lane about 95,000 um2 of channel 1 and a gap that the second global placement pass fills to at most 25%, so lane 0 spills into lane 1's column and channel 2, lane 1 covers the columns of banks 1 and 2, and lane 2 lives east of its banks (``regions.tcl``, a probe outside the repository, on ``3_cts.odb``, cell area in um2 by region):

===========================  ======  ========  ========  ========  ==========  =========
Placement                    Lane    Own       Next      Own gap   East strip  Channel 2
                                     column    column              and end
===========================  ======  ========  ========  ========  ==========  =========
fourth release build         lane 0  67,407    11,630    8,376     0           22,803
(25% gaps, 100 um wide)      lane 1  52,343    52,856    3,636     0           259
\                            lane 2  15,866    \-        1,394     94,154      2,288
gaps to 50%                  lane 0  68,354    13,126    12,728    0           19,415
\                            lane 1  52,223    40,903    11,338    0           1,800
\                            lane 2  27,360    \-        1,904     82,869      2,227
even columns (140 um gaps,   lane 0  76,976    3,602     19,026    0           13,648
60 um east strip, 50%)       lane 1  74,326    3,212     20,017    0           10,940
\                            lane 2  67,764    \-        26,185    19,398      810
===========================  ======  ========  ========  ========  ==========  =========

Two placements were built from the fourth release build's netlist and floorplan script in worktrees of 2a4853a, with the 0.30/0.10 adjustment of the trial above, through the flow's stages to the first detailed-route iteration (3 and 4 threads):

* Gaps filled to 50% in the second global placement pass (``gap_density``). Lanes moved a little into their gaps and the cascade stayed.
* Even columns: ``row_gap`` 140 um, so that the three gaps share the width that the 181 um east strip had, which leaves a 60 um east strip, and gaps filled to 50%. Each lane then sits over its own column and gap. The clock pins moved with the gap mouth nearest the middle, to x = 903 um.

==================================  ============  ============  ============
Figure                              trial tree    gaps to 50%   even columns
==================================  ============  ============  ============
placed setup (ns)                   -0.120        -0.096        +0.003
global route overflow               13,406        11,326        19,294
global route wire (m)               \-            7.10          7.68
global route setup (ns)             -0.323        -0.733        -3.076
clk insertion at global route (ns)  2.784-3.215   2.785-3.095   3.109-3.534
first iteration at 30%              35,185        34,768        44,653
first iteration at 100%             152,584       151,019       197,246
==================================  ============  ============  ============

Filling the gaps to 50% changes the route by 1%, which is within what a second seed moves. Even columns give each lane its own column, as intended, yet the global route's wire is 8% longer, its overflow is higher, and the first iteration ends 29% above the trial (197,246 against 152,584). Its clock tree also misses the 3.5 ns insertion limit at global route. Neither change was taken. The even-column run was first stopped at 40% of its first iteration and then run again on its saved global route for that iteration alone (4 threads). The placements' half-perimeter wire after the tree is about the same (4.02 m with the gaps at 50%, 3.98 m with even columns, counted by ``hpwl.tcl``, a probe outside the repository), and so is the lanes' own part of it (1.60 m and 1.64 m), so a lane over its own column is not shorter in wire than one spread over two columns, and the longer global route of even columns is detour around congestion, not longer nets.

Sparser met4 straps
===================

The met4 straps of the grid stand every 13.8 um across the channels, one net after the other, and each strap drops a stack of via1, via2 and via3 onto every rail of its net. In the band of channel 1 alone that is 183 straps and 13,196 via shapes, whose met2 and met3 pads cut the signal tracks at every rail. A trial measured how much of the route they cost. A scratch script removed straps from the fifth release build's tree (``3_cts.odb`` of 85515cf), with their vias, keeping one pair in two (a vssd1 and a vccd1 strap 13.8 um apart, every 55.2 um) or one pair in four. The flow's global route stage of the current flow (5fabc41) and the first detailed-route iteration then ran on each (4 and 3 threads).

==========================================  ===============  ===============  ===============
Figure                                      every strap      one pair in 2    one pair in 4
==========================================  ===============  ===============  ===============
strap pieces and via shapes removed         \-               217 and 23,716   325 and 36,475
met4 resource in the global route           220,805          233,571          240,642
met1 to met3 resource in the global route   unchanged        unchanged        unchanged
global route overflow                       20,861           20,400           19,119
first iteration                             134,046          129,520          124,410
==========================================  ===============  ===============  ===============

The global router does not count the via pads against met1 to met3 at all, and the detailed router's first count falls by 3.4% and 7.2%. That is far from the three quarters that a core 4.8% larger each way gives (runs/larger_core.rst), so the grid is not what keeps the route from finishing, and it was left as it is. Removing straps also left rails unconnected in the narrowest gaps (``check_power_grid`` found 431 and 1,001 cells on floating rails, mostly between ``bank3_real`` and ``bank3_imag`` and between ``bank0`` and ``bank1``). A version of ``flow/autofocus/pdn.tcl`` with a pair every 55.2 um and an extra pair for each row piece that no pair crosses in full passed the floorplan stage's grid check with two extra pairs. It was not kept, and neither trial went past the first iteration. The static drop, 0.69% and 0.72% of the 3% limit on the fifth release build, leaves room to thin the grid later if a route that fits needs the few percent.

Pin joints at the turned line buffers
=====================================

Every route of the block ends with ``NS Metal`` markers on met4 at the four vertical edges of the turned line buffers, and no iteration removes them. The fifth release build's router report (85515cf) has 153 of them, 152 on met4 and one on met3, and its sign-off DRC has 272 ``m4.1`` (met4 width) faults, every one within 0.5 um of the same four edges (x = 127.9, 525.2, 642.6 and 1039.9 um):

======================  ==========  ===================  ===================
Edge                    x (um)      router ``NS Metal``  sign-off ``m4.1``
======================  ==========  ===================  ===================
``line0`` west (write)  127.88      46                   82
``line0`` east (read)   525.38      38                   64
``line1`` west (read)   642.62      36                   66
``line1`` east (write)  1040.12     32                   60
======================  ==========  ===================  ===================

The cause is the pin's shape. A signal pin of the 1 KB macro is a met4 rectangle 0.38 um wide and 1.06 um deep at the macro's edge. Turned by 90 degrees it lies across met4's direction, so a met4 wire can only meet it from along the edge. On ``line1``'s west edge a met4 track runs exactly on the edge (x = 642.62 um), and the router's wire on it, 0.3 um wide, overlaps the pin by 0.15 x 0.19 um, less than the layer's width in both directions::

    violation type: NS Metal
        srcs: net:u_line_buffer.u_line1.macro_dout\[1\]
        bbox = (642.6200, 1352.1800) - (642.7700, 1352.3700) on Layer met4

A wire fully inside the pin would need a track between 0.15 and 0.17 um inside the edge, because the macro's met4 obstruction starts 0.62 um inside and, being wider than 3 um, needs 0.4 um of spacing. A via3 in the pin misses by 5 nm, because the macro blocks met3 in a strip 0.62 to 0.76 um inside the edge. The macro is 397.5 um wide, which is not a whole number of met4 pitches, so no offset serves both of its edges.

Three ways were tried on a scratch design with one turned 1 KB SRAM (R90) and 87 flops on its pins, 8 iterations on 4 threads:

=====================================================  =========================================================
Trial                                                  Markers after 8 iterations
=====================================================  =========================================================
west edge on a met4 track (as in the block)            61 (59 ``NS Metal``)
a met4 track 0.16 um inside the west edge              138 (120 spacing to the macro's obstruction, 18 shorts)
a met4 track 0.49 um inside the west edge              72 (71 ``NS Metal``, now at an off-track wire)
met4 blockages 0.6 um either side of both edges,       94, 122 and 226 for the three offsets above
open only at the pins
met4 stubs as special wires on the pins' nets          the router left those nets unrouted (13 of 120 routed)
=====================================================  =========================================================

None of them can be taken. The route stage now patches the joints after the router instead (``patch_pin_joints`` in ``flow/pin_joints.tcl``): for each ``NS Metal`` marker inside a macro pin that lies across its layer, it adds a rectangle as wide as the wire and as long as the pin to the net's wire, so the overlap becomes the full wire width. On the scratch design the router's 61 markers became one short after the patches (the router's checker over the whole die). On the fifth release build's ``5_route.odb`` all 153 markers were patched, and the router's checker over the box that holds them gave:

=======================  ==========  ==============
Markers in the box       before      after patches
=======================  ==========  ==============
``NS Metal``             153         0
met4 shorts              120         113
met4 spacing             105         88
met3 spacing             248         247
all                      4,744       4,566
=======================  ==========  ==============

No marker type grew. The patched database was not taken through the final stage, so the ``m4.1`` faults of a patched GDS were not counted, and on the block's congested route the patches are a small part of what is open. The ECO stage patches its own route the same way.

Conclusion
==========

The detailed router converges, slowly: 12% to 17% fewer violations an iteration after the fourth, and 6% to 8% an iteration when it is run again from the routed block, so the flow's cap of eight iterations on an overflowing global route stops it far from the end, and more iterations alone would take many hours. The remaining violations sit where the lanes spill out of channel 1 and where their nets cross the row B gaps. Lanes 0 to 2 are about 110,000 um2 each after placement, twice the plan's estimate, and the plan's channel 1 cannot hold them next to their banks. Reserving met1 and met2 in the global route gains up to a quarter of the violations, which is far from a clean route. A placement that gives each lane its own column (section "Gap fill and even columns") routed 29% worse in its first iteration, so lanes beside their banks are not enough on their own in this outline, and smaller lanes, a change to the lane RTL after freeze that needs the review again, remain the open way. It was not started.

Not checked: the detailed route of the gap and density trials, and later iterations of the halo trial's detailed route (stopped after the first). The trials' figures come from single runs, and earlier runs showed that near-identical placements can differ by thousands of global route overflow, so only large differences count.
