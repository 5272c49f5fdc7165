==============================================
Release run from a clean clone, commit eaa0b1e
==============================================

``make signoff`` was run from a fresh clone of commit eaa0b1e with an empty build folder, on 10 threads (``make signoff THREADS=10 SIGNOFF_ARGS=--record``). It went from the technology set-up and synthesis through the detailed route and the final stage in 102 minutes, and stopped there after the GDS was written:

.. code-block:: text

   final: worst setup slack -9.101 ns, total -595.905 ns
   stream: wrote .../6_final.gds with 530 cells
   Error: finish.tcl, 48 final: 996 nets break the antenna rules

The final stage stopped on its own antenna count, so sign-off never ran. Commit 258e6b4 made the stage print that count with its report and leave the judgment to signoff's antenna check, and added ``.DELETE_ON_ERROR`` to the Makefile, because the failed stage's GDS would otherwise have counted as up to date in the next run. The clone was updated to 258e6b4 and the same command run again. The content stamps of every earlier stage were unchanged, so only the final stage ran again, followed by the views, signoff (48 minutes with the own checks) and the project's own checks. Every figure below comes from that clone.

Stages
======

==============  ==============================================================================================
Stage           Figures
==============  ==============================================================================================
synthesis       60,376 cells, 537,697 um2
global place    150 of 60,376 cells on macros before legalization, 604 fenced and held cells kept in the second pass
place           setup -0.338 ns (ideal clocks), 710,181 um2 with taps (59.5% of the free area)
clock tree      setup -0.490 ns, hold +0.039 ns; clk insertion 1.779 to 3.306 ns at ss
global route    overflow 9,390 (7.22 m); setup -6.696 ns, hold -2.313 ns at ss; clk insertion 2.555 to 7.195 ns
detailed route  3 iterations: 205,887, 173,940 and 163,053 violations, 24 minutes each; 5.51 m of wire
final           setup -9.101 ns, hold -2.333 ns at ss and -0.956 ns at ff (flow's extraction); 996 antenna nets
==============  ==============================================================================================

The global route skipped repair and antenna repair, as the flow does while it overflows. The router's table after the last iteration:

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing        749      0     11      0     18      0      1      0
   Metal Spacing        0  18237      0   5985      0   3033      0    771
   Short                0  95022     58  29804     13   7105     15   2044

.. image:: release_route.png

Sign-off
========

``signoff run signoff/autofocus.toml --record`` ended in ``SIGNOFF FAIL ... 22 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks, electrical``. The record check failed only because ``signoff/pending`` still had a row for it, which the run's own record made stale; the row has been removed, and the run's figures are in ``runs/signoff.csv``. A second ``signoff run`` on the same build at commit 5628c96, with that row gone, ended in ``SIGNOFF OPEN autofocus (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical``, with the record check passing its 18 items against ``runs/signoff.csv``.

==============  ======  ============================================================================================
Check           Result  Figure
==============  ======  ============================================================================================
lock, design    pass    locked limits equal, design description complete
size            pass    60,376 cells against the locked 76,000
bench, gatesim  pass    12 runs on RTL, gate simulation on the final netlist
equiv, rtl      pass    synthesized and final netlists against the RTL
structure       pass
crossings       pass
coverage        pass
mutants         pass    26 of 30 and 17 of 20 in control logic caught
placement       pass
macros, grid    pass    every macro on vccd1 and vssd1
power, ir       pass    157.7 mW; static drop 0.76% on vccd1 and 1.28% on vssd1 (limit 3%)
parasitics      pass
corners, sdc    pass
exceptions      pass    8 exceptions over 2,930 endpoints, each with its reason
constrained     pass
goals           pass    520 cycles a line (at most 546)
routing         open    1,441 shorts and 163,053 router violations; met1 spacing 12,054 in signoff's reading
antenna         open    996 nets
drc             open    19 of 22 rule items fail, among them 18,394 m1.2, 6,166 m2.2 and 829 ct.2
lvs             open    1,441 shorts; wires touching the SRAMs' inner met1 at 21,792 places
slack           open    setup -9.101 ns at ss (200 of 20,602 endpoints), hold -2.088 ns at ss and -0.916 ns at ff
clocks          open    port skew 2.967 ns at the clk port registers (limit 0.5), clock slew 849 ps at tt
electrical      open    1,854 slew and 200 capacitance misses at ss, worst an SRAM ``wmask0`` at 39.4 ns
record          fail    stale pending row (removed)
==============  ======  ============================================================================================

The project's own checks (``make own-checks``) on the same build:

=====================  ======  =========================================================================================
Check                  Result  Figure
=====================  ======  =========================================================================================
insertion delay        fail    worst sink 6.725 ns (``line0`` clock pin), 3,590 of 10,022 sinks over 3.5 ns
RC correlation (4)     fail    capacitance from the global route +40.6% met1, +62.0% met2, +12.3% met3, +23.1% met4; slack up to 2.821 ns apart at the 200 worst endpoints
margin rule (5)        fail    201 endpoints met the tree margin of 0.250 ns and fail when extracted, up to 12.544 ns lost
scan shift             pass    8 chains on the final netlist
four-state reset       pass    synthesized and final netlists
floorplan targets      fail    16 items, all of them scan chains: the script followed each chain only from a flop's Q
                               straight to the next SCD, and repair puts buffers on the scan nets after global placement
=====================  ======  =========================================================================================

The floorplan script now follows a chain through buffers, in the commit that adds this record. Run again on this build's ``2_place.odb`` and ``2_1_global.odb`` it passes every item (1,415 and 92 flops on chains 0 and 7), and on a copy of ``2_place.odb`` with one scan input cut it fails chain 2 and 581 flops off any chain.

Diagnosis
=========

Every open figure follows from the global route's overflow, as in the earlier routed run (runs/route.rst). This run is worse in timing: the clock nets take longer detours (insertion up to 7.2 ns on the global route against 5.4 ns before), and the skew between clock branches makes most of the setup and hold misses. The placement meets its goal and the tree meets the insertion limit, so the loss happens entirely in routing. runs/global_route.rst explains why the channels of this floorplan cannot hold the wiring, and what was tried.

Not run: the ECO stage (``make eco``), since a timing ECO on a route with 163,053 violations would be routed again by the same overflowing guides.

Second release run, commit 078b259
==================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was started on a fresh clone of commit 4f2ae93 with an empty build folder. During its global route the run was stopped, the clone moved to 078b259, which adds the port register balancing to the tree stage, and the run started again. The content stamps left synthesis, floorplan and placement as they were, and the tree stage and everything after it ran again. Its first detailed route was stopped by hand after three iterations.

The clone was later moved to 5f0080e, which changes no input of any stage, and ``make route THREADS=14`` ran the detailed route again from the saved global route to the flow's limit of eight iterations (2 hours 17 minutes). Its first three counts equal the 8-thread run's. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran the final stage, the views, ``signoff run`` (20 minutes) and the own checks.

==============  ==============================================================================================
Stage           Figures
==============  ==============================================================================================
synthesis       53,353 cells, 479,933 um2
place           setup -0.578 ns (ideal clocks), total -1.983 ns
clock tree      setup -0.389 ns, hold +0.035 ns; clk insertion 1.688 to 3.272 ns at ss; port registers 2.961 to 3.262 ns
global route    overflow 325 in the router's table, 289 in the congestion report (6.32 m); setup -2.738 ns at ss, hold -0.455 ns at ff; clk insertion 2.378 to 5.175 ns
detailed route  8 iterations: 161,667 to 41,619 violations (20,154 markers in the report), 850 antenna nets, 4.99 m of wire
final           extracted setup -1.824 ns at ss (TNS -23.533 ns), hold -0.198 ns (ss) and -0.153 ns (ff); clk insertion 2.199 to 4.641 ns at ss
signoff         SIGNOFF OPEN, 22 checks pass; open: routing, antenna, drc, lvs, slack, clocks, electrical
==============  ==============================================================================================

The global route skipped repair and antenna repair, as the flow does while it overflows. Its table after 100 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            466093        245555           52.68%             1 /  0 / 55
   met2            420233        249678           59.41%             0 /  2 / 152
   met3            337811        144397           42.74%             2 /  1 / 66
   met4            225990         67041           29.67%             0 /  2 / 52
   Total          1450127        706671           48.73%             3 /  5 / 325

The placement and the global route are those of the trial with row gaps at 25% (the same global placement figures to the last digit). runs/global_route.rst explains the route and the clock trunk's detours, and runs/detailed_route.rst the detailed route and where its violations sit.

``signoff run`` ended in:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 146 s
   OPEN  electrical   9 of 28 items passed, 211 s
   OPEN  slack        52 of 66 items passed, 224 s
   OPEN  clocks       19 of 24 items passed, 306 s
   OPEN  routing      4 of 22 items passed, 516 s
   OPEN  lvs          9 of 11 items passed, 828 s
   OPEN  drc          3 of 19 items passed, 1193 s
   SIGNOFF OPEN autofocus (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===================================  ===================================
Item                                   First release run (258e6b4)          Second release run (5f0080e)
=====================================  ===================================  ===================================
setup, func, ss                        -9.101 ns                            -1.391 ns, 67 of 18,868 endpoints
worst setup of any mode                -9.101 ns                            -3.060 ns (``ring_dout`` to ``scan_out[7]`` in shift)
hold, func                             -2.088 ns (ss), -0.916 ns (ff)       -0.198 ns (ss), -0.253 ns (tt), -0.206 ns (ff)
port skew at the clk port registers    2.967 ns                             1.122 ns (39 of 88 over 0.5 ns)
clock slew at tt                       849 ps                               711 ps (2,936 of 9,134 pins over 150 ps)
slew, capacitance at ss                1,854 and 200 pins                   1,032 and 127 pins
antenna                                996 nets                             850 nets
routing (signoff's count)              \-                                   12,054 shorts; 12,457 met1 and 4,232 met2 short markers
drc                                    19 of 22 rule items fail             16 of 19 fail; m1.2 4,593, m2.2 1,757, ct.2 225
lvs                                    1,441 shorts                         473 shorts, 21 wires on the SRAMs' inner met1
static IR drop                         0.76% / 1.28%                        0.69% (vccd1) / 0.67% (vssd1) at 152.3 mW
=====================================  ===================================  ===================================

The worst slew pins are the inputs of the ``scan_en`` fanout buffers (13.03 ns at ss), whose root net runs through the congested channels without repair. Every figure here rests on an unrepaired route with open shorts, and paths through the SRAMs use their typical-only views, so the timing figures are estimates.

The own checks on this build:

* ``scripts/scan_shift`` passes on all 8 chains of the final netlist, ``scripts/reset_sim`` passes on the synthesized and final netlists, and ``scripts/check_floorplan`` passes.
* ``scripts/insertion_delay.tcl`` fails: worst sink 4.641 ns (``u_ingest.held_data[4]``), worst macro clock pin 4.448 ns, 3,684 of 9,154 sinks over 3.5 ns.
* ``scripts/rc_correlation.tcl`` fails: global-route capacitance is 39.9% (met1), 63.9% (met2), 3.1% (met3) and 13.9% (met4) above OpenRCX, and slack at the 200 worst endpoints differs by up to 1.556 ns.
* ``scripts/margin_check.tcl`` fails: 58 endpoints met the tree margin (0.250 ns) and fail when extracted, with up to 7.628 ns lost from the tree to extraction.
