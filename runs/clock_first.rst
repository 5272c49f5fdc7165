========================
Clock trunk routed first
========================

The third routed run takes the second release run's clock tree (``3_cts.odb`` of commit 078b259) through the global-route stage of commit 1fb41d5, which routes the clock trunk and tap nets alone before every other net, and then through the detailed route, the final stage and sign-off. Global placement, placement and the tree are the release run's, byte for byte, so the run shows what the clock-first route changes and nothing else. The stages ran on 14 threads from a copy of the release build.

Global route
============

The 60 trunk, tap and entry nets were routed globally with every other net's pins taken off their nets, then in detail for up to ten iterations, and the pins were put back. The detailed router left no violation on them. The global route of the signals kept those wires:

.. code-block:: text

   groute: 60 clock trunk nets routed first
   groute: clock trunk routed with 0 violations, 0 nets without wires
   met1            465245        245693           52.81%             2 /  1 / 136
   met2            419366        250886           59.83%             1 /  2 / 240
   met3            334602        141708           42.35%             2 /  1 / 38
   met4            223780         64723           28.92%             0 /  2 / 38
   Total          1442993        703010           48.72%             5 /  6 / 452

=====================================  ====================  ====================
Global route stage                     Second release run    Clock trunk first
=====================================  ====================  ====================
overflow (router's table)              325                   452
``clk`` insertion delay at ss          2.378 to 5.175 ns     1.128 to 2.529 ns
``clk`` insertion delay at ff          1.040 to 2.517 ns     0.456 to 1.014 ns
setup WNS / TNS at ss                  -2.738 / -99.939 ns   -3.812 / -60.923 ns
hold WNS at ss / ff                    -0.337 / -0.455 ns    -0.089 / -0.066 ns
stage time                             1,211 s               813 s
=====================================  ====================  ====================

The trunk now keeps its straight length, and the latest sink comes 2.6 ns earlier. The worst setup path got longer by 1.1 ns. It starts at ``phase_tready`` on the east edge and ends at the tile count in ``ingest`` at the west edge, through a ``buf_16`` driving 1.13 pF across the core (slew 3.78 ns at its load). The same endpoint was the worst in sign-off on the release run, and commit bfe499e registers that signal in the phase output for the next build.

Detailed route
==============

The detailed route ran the flow's eight iterations on 14 threads (2 hours 5 minutes for the stage). It started 1% below the release run and ended 9% above it:

======================  ====================  ====================
Iteration               Second release run    Clock trunk first
======================  ====================  ====================
0                       161,667               159,646
1                       137,823               131,503
2                       130,352               118,211
3                       84,935                89,130
4                       66,126                70,233
5                       54,812                58,539
6                       47,443                50,623
7                       41,619                45,205
markers in the report   20,154                20,374
======================  ====================  ====================

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Cut Spacing        204      0      5      0      1      0      0
   Metal Spacing        0   8159      0   3116      0    714     31
   Short                0  24703      7   7267      0    743     98

.. image:: violations_clock_first.png

The markers (``scripts/unit_map --violations``, yellow 1 to 9, orange 10 to 29, red 30 and more a 25 um square) sit where they sat on the release run's route. The largest red patch is channel 1 at the mouth of the gap between banks 1 and 2, where the trunk's riser now runs straight up beside lanes 1 and 2 and the gap's write buses. The trunk does not clear the route, and it does not make it worse by more than the run-to-run spread of these counts.

Final stage and sign-off
========================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran the final stage, the views, ``signoff run`` (20 minutes) and the own checks.

===================================  =====================================  ==========================================
Figure                               Second release run (5f0080e)           Clock trunk first (1fb41d5)
===================================  =====================================  ==========================================
``clk`` insertion at ss, extracted   2.199 to 4.641 ns                      1.658 to 3.251 ns
``clk`` insertion at ff, extracted   0.879 to 1.849 ns                      0.657 to 1.267 ns
flow's setup at ss, extracted        -1.824 ns, TNS -23.533 ns              -4.402 ns, TNS -43.824 ns
flow's hold, extracted               -0.198 ns (ss), -0.153 ns (ff)         +0.014 ns
signoff setup, func, ss              -1.391 ns, 67 endpoints                -4.248 ns, 33 endpoints
signoff worst of any mode            -3.060 ns, ``ring_dout`` to            -4.248 ns (func); ``ring_dout`` to
                                     ``scan_out[7]`` in shift               ``scan_out[7]`` -3.153 ns in shift
signoff hold                         -0.198 ns (ss), -0.206 ns (ff)         met in every mode and corner
port skew, clk port registers        1.122 ns                               0.790 ns (29 of 88 over 0.5 ns)
clock slew at tt                     711 ps                                 744 ps (2,924 of 9,134 pins over 150 ps)
slew and capacitance pins at ss      1,032 and 127                          1,132 and 126
antenna nets                         850                                    860
routing shorts (signoff)             12,054                                 11,969
drc rule items failing               16 of 19                               17 of 20 (m1.2 5,356, m2.2 1,889, ct.2 240)
lvs                                  473 shorts                             476 shorts, 6 wires on SRAM inner metal
static IR drop                       0.69% / 0.67% at 152.3 mW              0.69% / 0.67% at 152.0 mW
===================================  =====================================  ==========================================

``signoff run`` ended in SIGNOFF OPEN with 22 checks passing and routing, antenna, drc, lvs, slack, clocks and electrical open, as on the release run. Hold now passes everywhere, and the clock's latest sink moved from 4.641 ns to 3.251 ns.

Nine of the ten worst setup endpoints are in ``ingest`` (tile count, port ready, scratch hold), on paths that start at ``phase_tready``. The same endpoint was the worst on the release run at -1.391 ns. In the flow's report its path crosses the core through a ``buf_16`` that drives 1.13 pF, with 3.78 ns of slew at the far end. Commit bfe499e registers that signal in the phase output. The next worst is inside lane 2 (``stage_select`` to ``result_re[15]``, -3.814 ns in the flow's report).

The own checks:

* ``scripts/insertion_delay.tcl`` passes: worst sink 3.251 ns (``u_ingest.held_data[4]``), worst macro clock pin 3.196 ns, against 3.5 ns.
* ``scripts/scan_shift`` passes on all 8 chains, ``scripts/reset_sim`` passes on the synthesized and final netlists, and ``scripts/check_floorplan`` passes.
* ``scripts/rc_correlation.tcl`` fails with this run's layer table: capacitance +41.3% (met1), +59.9% (met2), +3.0% (met3), +12.9% (met4), and slack up to 1.649 ns apart.
* ``scripts/margin_check.tcl`` fails: 26 endpoints met the tree margin and fail when extracted (58 on the release run), with up to 6.753 ns lost.

Still open after this run: the route itself, the clock slew at the leaves (each ``clkbuf_16`` drives up to 32 flops through the congested channels, and the limit is 150 ps at tt), the port skew, and the ``scan_out[7]`` path, on which the falling-edge ``ring_dout`` register leaves 2.5 ns of the 50 ns shift period after its output budget and the wire runs 2.5 mm from the north-east corner to the south pins.

Layer table for the global route
================================

The global router's lengths on met1 and met2 run about 35% and 45% longer than the routed wire on the second release route and on this one, while the extracted capacitance per um stays within 14% of the layer table. Commit ed63b5e therefore gives the global-route estimates a table of their own (``flow/layer_rc_groute.tcl``), scaled per layer from the second release run's figures (doc/flow.rst, Layer RC table). ``scripts/rc_correlation.tcl`` with that table, run on this run's databases, which the table was not fitted on:

.. code-block:: text

   rc_correlation: met1 0.1526 0.2028 1813368 1350725 276.79 273.91 +1.1
   rc_correlation: met2 0.1315 0.1946 1754601 1215645 230.68 236.51 -2.5
   rc_correlation: met3 0.2391 0.2470 873216 846040 208.82 209.00 -0.1
   rc_correlation: met4 0.2075 0.2051 402305 410346 83.46 84.18 -0.8
   rc_correlation: 200 worst endpoints compared, largest difference +3.396 ns (estimate minus extracted), limit 0.50 ns

The capacitance rule now holds on every layer. The slack rule fails by more than before (3.396 ns against 1.649 ns), now on the optimistic side: the worst extracted paths run through nets that the detailed router detoured or shorted, which the global route does not show, and the old table's excess capacitance had hidden that. The slack rule can only be judged on a route without violations.

What follows
============

Commits after this run, not yet through a detailed route:

* bfe499e registers the end of a tile's last phase word before it crosses to ``ingest``.
* ed63b5e adds the global-route layer table.
* 666c30b buffers every port, gives every tied pin its own tie cell, and repairs with ``scan_en`` and ``test_mode`` free. On this run one ``conb_1`` held 46 pins high across 3.9 mm, and its net's routing shorts merged ``vccd1`` and ``vssd1`` in the first LVS short. The worst slews in sign-off are still the ``scan_en`` tree's first buffers (11.5 ns at ss), which repair in ``func`` never saw.

A build of 666c30b from a clean clone (``make groute THREADS=6``) gave, against the release run's stages on the same floorplan:

================================  ==========================  ==========================
Stage                             Second release run          666c30b
================================  ==========================  ==========================
place, setup (ideal clocks)       -0.578 ns                   -0.120 ns
tree, setup / hold at ss          -0.389 / +0.035 ns          +0.136 / +0.034 ns
tree, ``clk`` insertion at ss     1.688 to 3.272 ns           1.726 to 3.224 ns
global route overflow             325                         376
global route, ``clk`` insertion   2.378 to 5.175 ns           1.172 to 2.174 ns
global route, setup WNS / TNS     -2.738 / -99.939 ns         -4.317 / -4.475 ns
global route, hold at ff          -0.455 ns                   -0.066 ns
================================  ==========================  ==========================

Setup after the tree is met for the first time. At global route one path is left over -0.2 ns: ``lane[1].u_lane.ad_product[22]``, where a ``maj3_1`` drives 0.518 pF on a net with one load (7.9 ns of slew), so the router has taken that net far round. Repair on routed lengths would mend it, but the flow skips it while the route overflows.

The clock slew of that tree was then measured at ss on its placement estimate, for every register clock pin, by the cell that drives it. The flops behind clock gates had 2,304 pins over 0.75 ns and 256 between 0.4 and 0.75 ns, and the taps' leaf buffers one pin over 0.4 ns. Commit 2533c16 gives every gated net with more than 8 flops leaf buffers of at most 16 flops. On the same placement its tree has every gated flop under 0.4 ns (9,108 pins behind ``clkbuf_16`` leaves and 46 behind gates under 0.4 ns, one over), with setup +0.129 ns and hold +0.038 ns. The build was moved to 2533c16 and ran its tree and global route again (``make groute THREADS=12``):

.. code-block:: text

   met1            465420        249948           53.70%             3 /  1 / 298
   met2            419418        258312           61.59%             1 /  2 / 469
   met3            334499        141436           42.28%             3 /  1 / 108
   met4            223671         61772           27.62%             0 /  3 / 131
   Total          1443008        711468           49.30%             7 /  7 / 1006
   groute: clk slow sinks 9063 insertion delay 1.172 to 2.532 ns, spread 1.360 ns
   groute: slow setup WNS 0.000 TNS 0.000 ns, hold WNS 0.000 TNS 0.000 ns
   groute: fast setup WNS 0.000 TNS 0.000 ns, hold WNS -0.041 TNS -0.087 ns
   groute: worst setup slack 0.170 ns, worst hold slack -0.041 ns

Setup is met at global route too (+0.170 ns, with the global-route layer table of ed63b5e, which reads about a third less wire capacitance on met1 and met2 than the table of the earlier runs), and hold misses by 41 ps at ff. The overflow is 1,006 against 376 for 666c30b, with slightly less demand (711,468 against 720,548). Where the extra overflow sits was not examined. Its detailed route was started on 14 threads, and its first three iterations came out a little above the clock-first run's (167,566, 141,254 and 125,621 violations against 159,646, 131,503 and 118,211). The route had not finished when this record was written, so its later iterations, final stage and sign-off are not recorded here.
