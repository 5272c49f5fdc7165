============================
Fourth release build, routed
============================

Run: a clean clone at commit 756f5ea (``/work/release4``, build in ``/var/cache/autofocus/release4_build``), ``make views THREADS=10`` from an empty build folder, then ``make signoff THREADS=6 SIGNOFF_ARGS="--record -j 6"``. Synthesis to the global route took 32 minutes, the detailed route 10,402 s (8 iterations on 10 threads), the final stage and views 5 minutes, and sign-off with the own checks 27 minutes. It carries every change since the third release build (runs/release3.rst): chain 7 with its falling-edge flop inside (fb4a0f1), the scan ports out of setup timing in ``func`` (3c5a242, 3bb615a), the placement stamps (54238e4) and the clock tree with span-limited leaves, copied gates, delay buffers and the trunk typed CLOCK (c886aa6, 92114c6, 39befdd).

The later commits change the global-route stage's reports (88bf6b7, the stage now repairs and reports in a new session) and the ECO stage, but not the database that the global route saves while it overflows, so the figures below hold for them too.

Result
======

.. code-block:: text

   groute: overflow 2628 in the congestion report
   [INFO DRT-0199]   Number of violations = 58527.
   final: clk slow sinks 9063 insertion delay 2.728 to 3.274 ns, spread 0.547 ns
   SIGNOFF FAIL autofocus (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical
           fail pending/*: nothing fails under the pending row autofocus:clocks: remove the row
   insertion_delay: 9155 sinks, worst 3.274 ns at lane[3].u_lane.g_copy[5].element[31]$_DFF_P_/CLK, worst macro clock pin 3.224 ns, limit 3.50 ns

The one failed group is the clock check passing in full while the pending list still held its row. Every clock item passes in every mode and corner, so the row is removed (signoff/pending, commit 9b8025e). ``signoff run signoff/autofocus.toml --only clocks`` on this build's layout with that list then gave ``PASS  clocks       24 of 24 items passed``, so the full run would end SIGNOFF OPEN.

======================================  ==========================  ==========================
Figure                                  third release (2533c16)     this run (756f5ea)
======================================  ==========================  ==========================
global route overflow                   1,006                       2,628
router violations after 8 iterations    50,714                      58,527
setup, func, ss                         -2.885 ns, 18 endpoints     -3.993 ns, 34 endpoints
recovery, func, ss                      met                         -0.996 ns, 6 endpoints
setup, shift and capture, ss            -3.779 ns (``scan_out[7]``)  met
hold, every mode and corner             met                         met
port skew, clk, ss                      0.759 ns (2 over)           0.054 ns (none over)
clock pins over 150 ps at tt            501 (273 ps)                none (131 ps worst)
insertion delay, extracted              1.688 to 3.325 ns           2.728 to 3.274 ns
slew and capacitance pins, ss           679 and 105                 850 and 140
antenna nets                            857                         890
DRC rule items failing                  15 of 18                    17 of 20
LVS shorts, SRAM-edge faults            547, 143                    451, 5,610
IR drop, vccd1 / vssd1                  0.676 / 0.675%              0.693 / 0.722%
power (workload)                        151.9 mW                    155.8 mW
cell area                               646,319 um2                 659,264 um2
RC correlation, capacitance             +1.3 to -6.0%               +2.8 to -4.4%
RC correlation, slack                   3.314 ns                    4.861 ns
margin rule                             18 endpoints                40 endpoints
======================================  ==========================  ==========================

What the changes did
====================

The clock tree now passes every clock check: port registers within 54 ps of their mean at ss, no clock pin over 150 ps at tt, and an extracted insertion delay of 2.728 to 3.274 ns, 0.23 ns under the limit, where the global-route estimate had given 2.784 to 3.195 ns. Chain 7 ends on a rising flop (``falling-edge flop at 67`` of 92 in the scan shift check), and the shift-mode miss to ``scan_out[7]`` is gone.

The route is worse. The tree's overflow of 2,628 against 1,006 had been a cost of uncertain size (runs/clock_tree.rst), and the router ends 15% above the third release build. The markers now also run over ``bank1_imag`` and ``bank2_imag`` (runs/violations_release4.png), where the router took nets that the channels could not hold, and these give the 5,610 places where a wire touches a 2 KB SRAM's inner met1.

.. image:: violations_release4.png

Every timing miss is on a detoured net. The worst setup path is lane 2's result selection again: a ``mux4_4`` in the east strip drives three ``buf_16`` wire repeaters to ``lane[2].u_lane.result_re[3]`` in channel 2, and the last of them takes 4.99 ns into 1.07 pF:

.. code-block:: text

     1   44.9313    0.3403    1.9558   10.3287 v lane[2].u_lane.cell1356/X (sky130_fd_sc_hd__mux4_4)
     1  705.7302    0.2045    0.5047   10.8333 v wire1310/X (sky130_fd_sc_hd__buf_16)
     1 1070.0031    0.2143    2.3975   13.2309 v wire1309/X (sky130_fd_sc_hd__buf_16)
     1  215.8206    0.3288    4.9926   18.2235 v wire1308/X (sky130_fd_sc_hd__buf_16)
                                      -3.9930   slack (VIOLATED)

The recovery misses are the reset tree's last buffers into lane 3 (``u_core_reset.stages[1]`` to ``lane[3].u_lane.stage_valid[2]``), whose nets the router detoured in the same way. Repair on routed lengths and antenna repair are skipped while the global route overflows, so slew, capacitance and antenna figures stay open for the same reason.

Not checked
===========

The ECO stage on this database (one round on the third release build gained 0.94 ns and lost a reset net to a detour, runs/eco.rst), and any later detailed-route iteration.
