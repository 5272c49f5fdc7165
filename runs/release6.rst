============================
Sixth release build, routed
============================

Run: a clean clone of commit 201f20f (``/work/release6``, build in ``/var/cache/autofocus/release6_build``), whose only changes to a stage input against the fifth release build (runs/release5.rst) are the mended configuration handshake (runs/reset_handshake.rst), the route stage's pin-joint patches (21a839f) and the ``and2_0`` padding in every legalizing stage (f765bea). ``make views THREADS=12`` ran every stage from the technology set-up, then the clone was moved to 1878c80, which changes no stage input but carries the testbench and own checks of the mended RTL, and ``make signoff THREADS=12 SIGNOFF_ARGS="--record -j 12"`` ran the sign-off and the own checks. The detailed route took 10,867 s (eight iterations on 12 threads), and sign-off 29 minutes.

Result
======

.. code-block:: text

   place: worst setup slack -0.557 ns, total -4.249 ns
   cts: worst setup slack -0.399 ns, worst hold slack 0.034 ns
   groute: overflow 21829 in the congestion report
   [INFO DRT-0199]   Number of violations = 38355.
   route: 38355 router violations, 160 of them pin joints patched afterwards, 919 antenna nets, 0 unrouted nets after 0 antenna rounds
   final: clk slow sinks 9105 insertion delay 2.762 to 3.219 ns, spread 0.457 ns
   SIGNOFF FAIL autofocus (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   insertion_delay: 9198 sinks, worst 3.219 ns at lane[1].u_lane.g_copy[5].element[17]$_DFF_P_/CLK, worst macro clock pin 3.103 ns, limit 3.50 ns
   rc_correlation: 200 worst endpoints compared, largest difference +1.074 ns (estimate minus extracted), limit 0.50 ns
   margin_check: 57 endpoints fail when extracted, largest post-CTS slack among them 3.454 ns, largest loss from CTS to extraction 7.060 ns

Insertion delay, scan shift through all eight chains, the four-state reset on both netlists, the timed reset window and the floorplan targets pass, and RC correlation (capacitance +13.7 to +40.8% on met1 to met4) and the margin rule (25 endpoints) fail, as on the fifth release build's overflowing route. The RTL checks pass on the mended RTL: bench 12 of 12 on RTL, gatesim on the synthesized and final netlists, coverage, mutants (26 of 30, 17 of 20), equiv, rtl and crossings with the rewritten reset entry. The run ends SIGNOFF FAIL, because the clock check, which passed on the fifth release build, now fails on clock slew at tt. The other misses are on the pending list, with this build's figures.

======================================  ==========================  ==========================
Figure                                  fifth release (85515cf)     this run (201f20f)
======================================  ==========================  ==========================
synthesized cells                       53,353                      53,454
setup after placement (ideal clocks)    -0.120 ns                   -0.557 ns
setup and hold after the tree           +0.277 / +0.034 ns          -0.399 / +0.034 ns
global route overflow                   20,861                      21,829
router violations after iteration 0     134,046                     146,532
router violations after 8 iterations    34,420                      38,355
setup, func, ss, extracted              -0.244 ns, 4 endpoints      -3.525 ns, 57 endpoints
recovery, func, ss                      -0.540 ns, 1 endpoint       met
hold, every mode and corner             met (+0.039 ns)             met (+0.025 ns)
clock pins over 150 ps at tt            none (128 ps worst)         17 (162 ps worst)
insertion delay, extracted              2.776 to 3.254 ns           2.762 to 3.219 ns
slew and capacitance pins, ss           878 and 140                 802 and 168
antenna nets                            871                         919
DRC rule items failing                  16 of 19                    16 of 19
m1.2 and m2.2 markers in the GDS        8,685 and 5,106             9,198 and 4,806
m4.1 and npc.2 markers                  272 and 3                   none
LVS shorts                              342                         388
SRAM-edge faults, 2 KB and 1 KB         55,490 and 2,763            58,706 and 2,344
power (workload)                        155.4 mW                    156.1 mW
RC correlation, capacitance             +12.9 to +37.7%             +13.7 to +40.8%
RC correlation, slack                   3.936 ns                    1.074 ns
margin rule                             5 endpoints                 25 endpoints
======================================  ==========================  ==========================

What changed
============

The mended RTL adds 43 flip-flops to ``config_ring`` and changes the netlist by about a hundred cells, and the seeded placement that followed is not the fourth release build's, which the fifth had kept. The misses moved with it. After the tree the worst paths are the CORDIC's queue (-0.399 ns from ``u_cordic.step[1]``), and at the global route and after extraction the worst is again lane 2's 32-bit write data, as on the fifth release build, now behind an ``a21oi_4`` that drives 561 fF of detoured wire:

.. code-block:: text

     1    0.561    5.976    3.898   15.775 ^ lane[2].u_lane.cell1614/Y (sky130_fd_sc_hd__a21oi_4)
     1    0.068    0.240    1.231   18.026 ^ wire411/X (sky130_fd_sc_hd__buf_12)
                                       -3.5255   slack (VIOLATED)

Repair on routed lengths is skipped while the global route overflows, so this net reaches sign-off as routed. The router starts 9% above the fifth release build (146,532 against 134,046 after iteration 0) and ends 11% above it after the same eight iterations, so this placement loads the same channels a little more (runs/detailed_route.rst).

The patches at the turned line buffers' pin joints cleared every m4.1 fault from the GDS (160 joints patched), and the ``and2_0`` padding every npc.2 marker, as measured on probe B before (runs/larger_core.rst).

The clock check fails on 17 pins of one leaf net, ``clk_tap_channel1_3_fanout_0_0`` (a ``clkbuf_16`` with 18 sinks in channel 1), whose routed wire gives 162.34 ps of slew at tt against 150 ps. The tree script was not changed, and the fifth release build's tree, built on another placement, had no pin over the limit. The leaf was not studied further.

Not checked
===========

No ECO round was run, because the ECO stage cannot mend a route with 38,355 open violations (runs/eco.rst). Antenna rounds and repair on routed lengths were skipped by the flow, as the global route overflows.
