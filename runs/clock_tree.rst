=====================
Clock tree, first run
=====================

The first tree was built on the legalized placement of the seeded start (WNS -7.585 ns), with the settings in ``flow/autofocus/clock.tcl``: an entry buffer at each clock pin, the 20 SRAM clock pins taken off while the tree is built and joined afterwards to the nearest leaf net, clusters of at most 60 sinks within 150 um, and ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``. The stage (``make cts``) took 7 minutes, including setup and hold repair.

.. code-block:: text

   cts: clk slow sinks 8556 insertion delay 4.192 to 6.029 ns, spread 1.837 ns
   cts: ring_clk slow sinks 92 insertion delay 2.173 to 2.499 ns, spread 0.327 ns
   cts: clk fast sinks 8556 insertion delay 1.633 to 2.365 ns, spread 0.731 ns
   cts: slow setup WNS -7.048 TNS -1246.437 ns, hold WNS 0.000 TNS 0.000 ns
   cts: worst setup slack -7.048 ns, worst hold slack 0.031 ns

Every ``clk`` sink is over the 3.5 ns limit at the slow corner, the nearest by 0.7 ns. The latest sink is a vector-copy flop of lane 3 in channel 2, behind a clock gate. Its path shows where the time goes:

.. code-block:: text

   0.685 ^ clk_entry_buffer/X (sky130_fd_sc_hd__clkbuf_16)        0.398 pF to the tree's root
   1.332 ^ clkbuf_0_clk_entry/X (sky130_fd_sc_hd__clkbuf_16)
   2.378 ^ delaybuf_26_clk/X (sky130_fd_sc_hd__clkbuf_16)         four balancing buffers
   2.823 ^ clkbuf_1_1_0_clk_entry/X (sky130_fd_sc_hd__clkbuf_16)
   4.344 ^ delaybuf_5_clk/X (sky130_fd_sc_hd__clkbuf_16)          two buffers on 0.34 pF each
   5.014 ^ delaybuf_4_clk/X (sky130_fd_sc_hd__clkbuf_16)
   5.382 ^ lane[3].u_lane.g_copy[14].u_gate.icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   6.027 ^ clkbuf_2_0__f_lane[3].u_lane.copy_clock[14]/X           two levels under the gate

The tree builder puts its root at the middle of the sinks, balances the gated branches against the free ones with chains of delay buffers, and builds a tree of its own under each of the 72 clock gates.

Settings tried
==============

Each row is one tree on the same placement, measured with placement parasitics before any repair (``clk`` sinks, slow corner unless stated). None reaches the limit.

====  =============================================================================  ========  ========  ========  =======
Run   Settings                                                                       min (ns)  p90 (ns)  max (ns)  buffers
====  =============================================================================  ========  ========  ========  =======
base  ``clkbuf_4/8/16``, clusters 60 within 150 um                                   4.19      \-        6.03      \-
v1    base with ``-no_insertion_delay``                                              3.32      5.01      5.90      583
v2    ``clkbuf_8/16``, clusters 30 within 80 um, ``-no_insertion_delay``             3.10      4.90      5.61      800
v3    ``clkbuf_16`` only, clusters 40 within 100 um, buffers every 250 um, no delay  3.83      5.50      6.50      708
v4    v2 with ``-clk_nets`` on the entry nets only (no tree under the clock gates)   3.93      5.72      6.42      432
v5    v4 without ``-no_insertion_delay``                                             4.29      5.19      5.91      452
v6    v2 with clusters 20 within 50 um and ``-balance_levels``                       3.24      5.15      5.79      1,098
====  =============================================================================  ========  ========  ========  =======

The stock builder cannot meet 3.5 ns here, so the tree has to be designed from the floorplan: a trunk from the ``clk`` pin up the bank1 to bank2 gap, branches along channels 1 and 2 and the north strip, and leaf trees built below taps on those branches, with the clock gates fed from the taps rather than from the bottom of the tree. That has not been done yet, and the figures above stand as the open item ``insertion_delay`` in signoff/pending.

Tree on the pipelined lanes
===========================

The same clock script on the placement with setup repair (WNS -2.120 ns, commit 890e013 with ``-skip_buffering`` in the place stage) took 4 minutes:

.. code-block:: text

   cts_tree: clk slow sinks 9736 insertion delay 3.744 to 6.433 ns, spread 2.689 ns
   cts_before_repair: slow setup WNS -2.570 TNS -160.310 ns, hold WNS -1.339 TNS -204.240 ns
   [INFO RSZ-0032] Inserted 1049 hold buffers.
   cts: worst setup slack -4.576 ns, worst hold slack 0.042 ns

The pipeline added 1,180 flops, and the spread of the tree grew from 1.8 to 2.7 ns, so 1,287 endpoints missed hold before repair. The worst setup path after repair is the release of the core reset. Placement repair had buffered the synchronized reset, about 550 pins, as a chain of ten ``buf_16`` cells (5.6 ns from the synchronizer to the last pin), and it is timed from a late branch of the tree to an early one. The place stage now builds that net's buffer tree by location before repair, as it does for ``scan_en``.

With the reset tree and without rebuffering
===========================================

With the reset tree of the place stage and with rebuffering left out of the tree stage's setup repair (commit f44f792, ``make cts``, 224 s), the stage ends with hold met and setup at -2.698 ns:

.. code-block:: text

   cts: clk slow sinks 9736 insertion delay 4.498 to 6.293 ns, spread 1.796 ns
   cts: ring_clk slow sinks 92 insertion delay 0.915 to 0.940 ns, spread 0.025 ns
   cts: slow setup WNS -2.698 TNS -220.985 ns, hold WNS 0.000 TNS 0.000 ns
   cts: worst setup slack -2.698 ns, worst hold slack 0.043 ns

The same run with rebuffering (and the reset tree) had ended at -11.579 ns, on chains of ``rebuffer`` cells spread by legalization, as at placement. The insertion delay is unchanged in kind, 4.50 to 6.29 ns at the slow corner against 3.5 ns.

Tree on the timed placement
===========================

The same stock tree on the placement that meets timing (commit 26a1424, ``make cts``, 4 threads, 118 s) ends with setup and hold met in ``func`` at both corners, with placement parasitics:

.. code-block:: text

   cts_before_repair: worst setup slack -0.309 ns, worst hold slack -0.511 ns
   cts: clk slow sinks 9930 insertion delay 3.610 to 5.564 ns, spread 1.954 ns
   cts: ring_clk slow sinks 92 insertion delay 0.892 to 0.916 ns, spread 0.025 ns
   cts: worst setup slack 0.177 ns, worst hold slack 0.036 ns

The insertion delay is still over the 3.5 ns limit at every ``clk`` sink.

Trunk designed from the floorplan
=================================

``flow/autofocus/clock.tcl`` now lays the upper tree out from the macro positions and leaves only the leaf trees to the tree builder:

* Stations: the port drives the junction of the bank1 to bank2 gap with channel 1 and, through a second driver, the same gap's junction with channel 2. Each junction drives the far stations of its channel, and the channel 2 junction the north strip through the gap between the bank3 macros.
* The trunk is built of ``clkinv_16`` cells, one on each bare wire between stations. At the slow corner a ``clkinv_16`` takes about 0.45 ns into a millimetre of wire (0.36 pF), against 0.71 ns for a ``clkbuf_16``. A tap or gate driver below an odd number of inverters is an inverter too, so every leaf sees the clock in phase.
* 40 taps, every 250 um along both channels, in the row gaps, the row C gaps and the north strip. Each tap's driver sits at its station and is locked while the leaf trees are built, because the tree builder otherwise moves a root to the middle of its sinks and the wire back onto the trunk. Every flop moves to its nearest tap.
* Each clock gate hangs on its station's net. Gates with at most 16 flops within 100 um drive them directly, and the others get leaf trees (``-clk_nets``, ``clkbuf_8``, clusters of 30 within 100 um).
* The 20 SRAM clock pins join the nearest leaf net, as before. ``ring_clk`` keeps the stock builder below its entry buffer.

On the f44f792 placement the leaf trees could not be legalized in the read gap between the line buffers (DPL-0036 after setup repair), which was 78 to 98% full before any tree. On the placement of commit 26a1424 (58.9% of the free area) the stage runs through (4 threads, 118 s):

.. code-block:: text

   cts_tree: clk slow sinks 9930 insertion delay 1.780 to 4.109 ns, spread 2.329 ns
   cts_before_repair: worst setup slack -0.438 ns, worst hold slack -0.473 ns
   cts: worst setup slack 0.200 ns, worst hold slack 0.039 ns
   insertion_delay: 10022 sinks, worst 4.108 ns at u_sequencer.arrival_re[57]$_DFF_P_/CLK, worst macro clock pin 3.762 ns, limit 3.50 ns (placement estimate)

=========================  ================  ==================
Tree on 26a1424            stock builder     designed trunk
=========================  ================  ==================
``clk`` insertion, slow    3.61 to 5.56 ns   1.76 to 4.11 ns
sinks over 3.5 ns          9,930 (all)       870
setup / hold after repair  +0.177 / +0.036   +0.200 / +0.039
=========================  ================  ==================

The sinks over the limit are the sequencer's ``arrival`` registers (254, behind one clock gate in the far west of channel 2), the column accumulators of the lanes nearest that corner (197), and ``ingest`` in the north-west corner (about 130), the sinks farthest from the ``clk`` pin. On the way to the worst sink the clock passes the port driver and riser (1.01 ns), the far-west station of channel 2 (1.72 ns), the clock gate (2.36 ns) and three levels of its leaf tree. The limit is not met yet.

Leaf buffers, gate copies and a row C station
=============================================

Three changes took the designed tree under the limit (each judged right after the tree is built, on the same placement, commit 26a1424's netlist):

* Below each tap the tree builder had made three levels of its own, a root buffer, a branch level and the leaves. The clock file now groups each tap's flops by halving their box until a group holds at most 32, and gives each group one ``clkbuf_16`` at its centre, driven from the tap (``build_fanout_tree`` of ``flow/fanout.tcl``). The tree builder makes only the ``ring_clk`` tree.
* A clock gate with more than 32 flops is copied, and each copy takes a group of its flops and sits at the group's centre, with the same enable and test enable. This splits the sequencer's ``arrival`` gate (256 flops) into eight and each lane's result gate (64) into two, 11 copies in all, and every gate then drives its flops directly.
* The taps of row C's west strip and read gap had hung on the far-west station of channel 2, which drove 23 loads (0.74 pF, 0.83 ns). They now have a station of their own at the read gap's mouth, fed from the channel 2 junction.

==============================================  =========  =========  ==========
Tree, slow corner, before repair                max (ns)   over 3.5   buffers
==============================================  =========  =========  ==========
designed trunk, leaf trees by the tree builder  4.109      870        -
clkbuf_16 leaves of at most 32 flops             4.141      933        -
gate copies of at most 32 flops                  3.863      804        -
both, ``clkbuf_8`` leaves                        3.568      22         -
both, ``clkbuf_16`` leaves                       3.498      0          -
and the row C station                            3.264      0          -
==============================================  =========  =========  ==========

Two other changes made it worse and were dropped: a separate driver for each station's gates (3.681 ns, the gates' branch gained a hop) and feeding the far-west station straight from the port (3.546 ns, the port's load slowed every branch). Clusters of 50 within 150 um and a tap pitch of 180 um under the tree builder's leaves changed nothing (4.140 and 4.141 ns).

The full stage (``make cts``, 4 threads, 116 s) on the placement of commit 26a1424:

.. code-block:: text

   clock: 11 clock gate copies
   clock: clk trunk of 10 stations, 40 taps, 84 clock gates on 7 nets
   cts_tree: clk slow sinks 9930 insertion delay 1.287 to 3.264 ns, spread 1.977 ns
   cts_before_repair: worst setup slack -0.460 ns, worst hold slack -0.482 ns
   [INFO RSZ-0032] Inserted 205 hold buffers.
   cts: clk slow sinks 9930 insertion delay 1.275 to 3.266 ns, spread 1.991 ns
   cts: worst setup slack 0.324 ns, worst hold slack 0.041 ns
   insertion_delay: 10022 sinks, worst 3.266 ns at u_normalize.norm[0]$_DFFE_PN0P_/CLK, worst macro clock pin 3.263 ns, limit 3.50 ns (placement estimate)
   insertion_delay: PASS

The insertion delay meets the limit on the placement estimate with 0.23 ns to spare. It has not been measured on extracted parasitics, because no routed database exists yet, so the own check on the final database has not run.

Leaf spans and early branches
=============================

The clock-first run's sign-off left two clock items open: 2,924 clock pins over the 150 ps slew limit at tt, and the port registers 0.790 ns from the mean arrival (limit 0.5 ns). Commit 2533c16 fixed the gated flops' slew. Its tree, measured here on its own tree stage (ss and tt, placement estimate), still had 680 clock pins over 150 ps at tt, behind leaves whose 25 to 32 flops were spread along a strip or a lane. Sign-off's mean is that of every register of the clock (``at_mean_arrival``), 2.58 ns on that tree, while the image and phase stream registers sat at 2.98 to 3.09 ns at the far ends of the trunk. The scan chains' end flops counted as port registers too until commit 3c5a242, wherever the stitching had put them.

Commit c886aa6 changes the tree in three ways. Leaves are held to 24 flops and a half perimeter of 150 um, and every tap and gate gets a leaf buffer at its flops. A gate drives one buffer, which drives its leaves. Every tap driver or gate whose earliest sink comes more than 0.35 ns before the latest port register gets a ``clkbuf_2`` beside it, a round at a time. The port register balance, which delayed the early port registers towards the latest one, is gone, since it moved them away from the mean.

The trials below each ran ``flow/cts.tcl`` alone (3 or 4 threads) on the placement of the scan trial worktree, which is that of commit 2533c16 with chain 7 restitched. Figures are at ss (insertion) and tt (slew) on placement parasitics.

======================================================  ==============  ==========  ===============  ================
Tree                                                    clk at ss (ns)  mean (ns)   over 150 ps, tt  setup / hold (ns)
======================================================  ==============  ==========  ===============  ================
2533c16 (release build's own tree)                      1.726 to 3.214  2.580       680              +0.129 / +0.038
span 150 um, ``clkbuf_1`` at the driver, port balance   2.726 to 4.058  not taken   not taken        +0.232 / -0.431
span, ``clkbuf_2`` at the branch, no balance            2.712 to 3.599  2.926       94               +0.244 / +0.014
gates with their leaves held to a count only            2.736 to 3.108  2.917       373              +0.107 / +0.045
gate drives one buffer above span-limited leaves of 16  2.718 to 3.407  2.905       4                +0.297 / +0.042
======================================================  ==============  ==========  ===============  ================

In the second row each ``clkbuf_1`` sat at the driver and drove the whole wire to its branch, at 0.7 ns of slew, and hold repair could not keep up. In the third, a copy of the sequencer's arrival gate drove ten span-limited leaves across the sequencer, with 1.07 ns of slew on its output, and its flops were the latest sinks at 3.60 ns. The last row is the commit. Its latest sink is still behind that gate, now through one buffer (3.41 ns), which leaves 0.09 ns to the 3.5 ns limit before extraction. About 200 delay buffers went in over seven rounds.

On the global route
===================

The tree stage's placement estimate did not tell the trees apart where it mattered. On the global route of commit 92114c6, one copy of a lane's vector-copy gate had its flops at 2.89 to 2.94 ns at the tree stage and up to 3.64 ns on the global route, because the gate's output net took a detour with the signals. The global-route stage routes only the nets typed ``CLOCK`` first and alone, and only the trunk and taps were typed so. Commit 39befdd types every ``clk`` net that drives a clock buffer or gate.

The figures below are the global-route stage of each tree on the same placement (trial worktrees, 3 to 6 threads; the 2533c16 row is that commit's own build, whose placement differs only in chain 7), timed with that stage's layer table on global-route parasitics (``estimate_parasitics -global_routing``). On the clock-first run this estimate gave the clock 1.662 to 3.252 ns against 1.658 to 3.251 ns extracted, and on commit 2533c16 a latest sink of 3.274 ns against 3.325 ns extracted, so it tracks extraction within about 0.05 ns. Overflow is the congestion report's, and setup and hold are the stage's own report at ss and ff.

=====================================  ========  ==============  =========  ===================  ===============  =================
Tree                                   overflow  clk at ss (ns)  mean (ns)  port registers (ns)  over 150 ps, tt  setup / hold (ns)
=====================================  ========  ==============  =========  ===================  ===============  =================
2533c16                                1,006     1.689 to 3.274  2.572      2.92 to 3.05         378              +0.170 / -0.041
c886aa6                                962       2.699 to 3.769  2.895      not taken            not taken        -1.236 / -0.331
92114c6 (gates copied by span)         1,751     2.784 to 3.637  2.958      2.947 to 2.968       3                -0.351 / -0.125
every tree net typed CLOCK             4,305     2.785 to 3.184  2.947      2.945 to 2.967       3                -0.668 / -0.022
the same without delay buffers         4,469     1.716 to 3.198  2.738      not taken            not taken        -1.223 / +0.049
39befdd (nets above the leaves typed)  2,628     2.784 to 3.195  2.947      2.944 to 2.968       2                -0.093 / -0.006
=====================================  ========  ==============  =========  ===================  ===============  =================

Typing the leaf nets as well brought the clock in just as well but more than doubled the overflow, since 800 short leaf nets then take their tracks before the signals. Without the delay buffers the tree is back to a 1.5 ns spread, and the port registers would sit 0.23 ns above a mean of 2.738 ns. The commit keeps the delay buffers and types the nets above the leaves. Its overflow of 2,628 against 1,006 on 2533c16 is a cost whose size is uncertain, since near-identical placements have differed by that much before.

The setup and hold column is the stage's own report, which saw the clock trunk nets without wire (doc/flow.rst, section "Global route in two sessions"), so it mixes true data delays with a clock that arrives too early at the far sinks. Reported again in a new session on the fourth release build's global route (commit 756f5ea, the tree of 39befdd), the same tree gives -0.289 ns of setup (TNS -0.738 ns) and +0.025 ns of hold, against -0.093 and -0.006 ns in the table.

Not checked: any of these trees through the detailed route and extraction. The detailed route of c886aa6 was stopped within minutes, and that of 92114c6 after two iterations (185,173 and 158,083 violations, against 167,566 and 141,254 on 2533c16), when its global route showed the insertion-delay miss.
