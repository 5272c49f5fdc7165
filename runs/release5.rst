============================
Fifth release build, routed
============================

Run: a clean clone at commit 85515cf (``/work/release5``, build in ``/var/cache/autofocus/release5_build``). The only change against the fourth release build (runs/release4.rst) is the global route's layer adjustment, 0.30, 0.30, 0.05 and 0 on met1 to met4 instead of 0.10, 0.05, 0 and 0. The stages from synthesis to the clock tree were taken from the fourth release build's folder, whose inputs are unchanged since 756f5ea, so make kept them, and the global route from the adjustment probe of the same scripts on the same tree (4 threads, runs/detailed_route.rst, section "Adjustment probes"). ``make route final views THREADS=10`` then ran the detailed route (6,853 s, 8 iterations on 10 threads), the final stage and the views, and ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` the sign-off and the own checks (31 minutes).

Result
======

.. code-block:: text

   groute: overflow 20861 in the congestion report
   [INFO DRT-0199]   Number of violations = 34420.
   final: clk slow sinks 9063 insertion delay 2.776 to 3.254 ns, spread 0.478 ns
   final: worst setup slack -0.540 ns, worst hold slack 0.035 ns
   SIGNOFF OPEN autofocus (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   insertion_delay: 9155 sinks, worst 3.254 ns at lane[3].u_lane.g_copy[5].element[31]$_DFF_P_/CLK, worst macro clock pin 3.201 ns, limit 3.50 ns
   rc_correlation: 200 worst endpoints compared, largest difference +3.936 ns (estimate minus extracted), limit 0.50 ns
   margin_check: 5 endpoints fail when extracted, largest post-CTS slack among them 6.657 ns, largest loss from CTS to extraction 7.197 ns

Every check that is not on the pending list passes, the clock check among them (24 of 24 items), so the run ends SIGNOFF OPEN. Of the own checks, insertion delay, scan shift through all eight chains, the four-state reset on both netlists and the floorplan targets pass, and RC correlation and the margin rule fail.

======================================  ==========================  ==========================
Figure                                  fourth release (756f5ea)    this run (85515cf)
======================================  ==========================  ==========================
global route overflow                   2,628                       20,861
router violations after 8 iterations    58,527                      34,420
routing check, shorts                   15,650                      6,215
setup, func, ss                         -3.993 ns, 34 endpoints     -0.244 ns, 4 endpoints
recovery, func, ss                      -0.996 ns, 6 endpoints      -0.540 ns, 1 endpoint
recovery, shift and capture, ss         -0.650 ns                   -0.993 ns, 1 endpoint
hold, every mode and corner             met                         met (+0.039 ns)
clock pins over 150 ps at tt            none (131 ps worst)         none (128 ps worst)
insertion delay, extracted              2.728 to 3.274 ns           2.776 to 3.254 ns
slew and capacitance pins, ss           850 and 140                 878 and 140
antenna nets                            890                         871
DRC rule items failing                  17 of 20                    16 of 19
m1.2 and m2.2 markers in the GDS        6,485 and 3,156             8,685 and 5,106
LVS shorts                              451                         342
SRAM-edge faults, 2 KB and 1 KB         5,610 and none              55,490 and 2,763
IR drop, vccd1 / vssd1                  0.693 / 0.722%              0.693 / 0.722%
power (workload)                        155.8 mW                    155.4 mW
RC correlation, capacitance             +2.8 to -4.4%               +12.9 to +37.7%
RC correlation, slack                   4.861 ns                    3.936 ns
margin rule                             40 endpoints                5 endpoints
======================================  ==========================  ==========================

What the change did
===================

The router ends with 41% fewer violations than the fourth release build on the same tree, and the timing misses that came from detoured nets nearly vanish: setup falls from -3.993 to -0.244 ns on four endpoints, and the margin rule from 40 endpoints to 5. The worst setup path is lane 2's 32-bit write data, which runs through five ``buf_6`` wire repeaters before an ``a21oi_4`` drives 144 fF at 1.55 ns of slew:

.. code-block:: text

     1   27.9032    0.2980    0.3285   11.1744 v lane[2].u_lane.cell8962/Y (sky130_fd_sc_hd__xnor2_2)
     1   44.2082    0.0898    0.3887   11.5631 v wire223/X (sky130_fd_sc_hd__buf_6)
     1   87.8156    0.1528    0.3172   12.4416 v wire220/X (sky130_fd_sc_hd__buf_6)
     1   16.1678    0.0519    0.3077   12.7492 v wire219/X (sky130_fd_sc_hd__buf_6)
     1  143.6834    1.5511    1.2627   14.0120 ^ lane[2].u_lane.cell8964/Y (sky130_fd_sc_hd__a21oi_4)
                    0.2277    0.0156   14.8043 ^ lane[2].u_lane.write_real_data[31]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_4)
                                       -0.2437   slack (VIOLATED)

The recovery misses are one pin, the reset of ``u_ingest.tiles[0]``, at the end of the core reset's fan-out tree, where a ``buf_8`` drives 796 fF at 1.70 ns of slew (4.66 ns for the stage). In ``shift`` and ``capture`` the tester drives that reset from ``rst_n`` directly, which gives the larger miss.

The route is not cleaner in the GDS, though. The heavier adjustment overflows the global route eight times as much, and the router puts that overflow over the macros, where its guides cross the SRAMs' blocked layers. Of the markers in the router's report (at most 10,000 a type), 7,030 of 18,459 lie over a macro here against 623 of 20,420 on the fourth release build, the channels carry 11,429 against 19,797, and the picture shows the banks covered with markers:

.. image:: violations_release5.png

The markers over the macros are mostly on the three imaginary banks of row B (2,387 on ``bank2_imag``, 1,507 on ``bank1_imag`` and 751 on ``bank0_imag`` of the 7,030), on 539 nets, most of them wire-repeater nets and buses between channel 1 and channel 2 such as lane 2's imaginary write data and nets from lane 2 to lane 3. Row B is crossed only through its gaps, whose vertical tracks are met2 and the met4 left between the straps, and the new setting reserves 30% of met2 there as well as in the channels.

So the KLayout deck finds more m1.2 and m2.2 markers (8,685 and 5,106 against 6,485 and 3,156), and LVS counts 55,490 places where a wire touches a 2 KB SRAM's inner met1, against 5,610. The GDS is not a hand-off candidate either way, and the setting trades shorts in the channels for shorts over the macros.

The RC correlation fails on capacitance now (+12.9 to +37.7% against +2.8 to -4.4%), because the global route's wire, 7.2 m with its detours around the overflow, is longer than the 5.2 m that the router draws, and the global-route layer table (``flow/layer_rc_groute.tcl``) was scaled from the second release run's figures, whose global route overflowed by 325 under the light adjustment. Capacitance can be fitted again only on a route whose global route does not overflow.

The global route was later rebuilt by make in a clean clone of commit 6ec5ece, from this build's tree (``make groute THREADS=4``, 2,240 s for the route). Its ``4_1_groute.odb`` and ``4_groute.odb`` are byte for byte the files that this build took from the probe (the same MD5 sum), with the same overflow of 20,861, so the reuse changed nothing.

The flow's own final report agrees with sign-off. Its line ``final: worst setup slack -0.540 ns`` takes the worst of every max-delay check, which is the recovery check on ``u_ingest.tiles[0]``, -0.540 ns in both. Its path report (``final.timing.rpt``) and sign-off's ``setup.rpt`` for func at ss list the same four failing setup endpoints with the same slack: ``lane[2].u_lane.write_real_data[31]`` (-0.244 ns), ``lane[1].u_lane.im_one[5]`` (-0.047 ns), ``u_cordic.x[22]`` (-0.034 ns) and ``lane[1].u_lane.re_two[7]`` (-0.005 ns).

Not checked
===========

The ECO stage on this database, and any detailed-route iteration after the eighth.
