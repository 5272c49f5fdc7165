=====================================
First ECO round on the routed block
=====================================

Run: ``flow/autofocus/eco.tcl`` of commit a8fa4ff on a copy of the third release build's ``6_final.odb`` (commit 2533c16, runs/release3.rst), on 4 threads, with sign-off's own parasitics of that build read at both corners. It was the first run of the ECO stage. The stage took 3,743 s, 38 minutes of it in the detailed route.

Two faults of the stage showed on the way and were fixed in a8fa4ff before this run. It looked for sign-off's parasitics under the flow's corner names (``slow.spef``) where sign-off writes ``ss_100C_1v60.spef``, so it would have used the flow's own extraction, and its closing incremental global route had no ``-allow_congestion``, which a block with an overflowing route needs.

What the round did
==================

.. code-block:: text

   eco_before: slow setup WNS -2.885 TNS -21.249 ns, hold WNS 0.000 TNS 0.000 ns
   [INFO RSZ-0034] Found 433 slew violations.
   [INFO RSZ-0039] Resized 257 instances.
   [INFO RSZ-0038] Inserted 30 buffers in 279 nets.
   [INFO RSZ-0094] Found 17 endpoints with setup violations.
   [INFO RSZ-0051] Resized 41 instances: 41 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 313 instances new or changed, 917 nets to route again
   [INFO DRT-0199]   Number of violations = 69928.
   [INFO DRT-0199]   Number of violations = 58686.
   [INFO DRT-0199]   Number of violations = 56811.
   [INFO DRT-0199]   Number of violations = 48413.
   eco: slow setup WNS -1.948 TNS -10.643 ns, hold WNS 0.000 TNS 0.000 ns
   eco: fast setup WNS 0.000 TNS 0.000 ns, hold WNS -0.026 TNS -0.026 ns

======================================  ========================  ========================
Figure                                  before (sign-off's SPEF)  after (flow's extraction)
======================================  ========================  ========================
setup, func, ss                         -2.885 ns, TNS -21.249    -1.948 ns, TNS -10.643
hold, func, ff                          +0.016 ns                 -0.026 ns
router violations                       50,714                    48,413
recovery at ``lane[1]``'s reset pins    +3.055 ns                 -1.079 ns
======================================  ========================  ========================

The repair itself met timing on the parasitics that it read: 41 upsized cells brought the 17 failing endpoints to +0.002 ns. After the 917 changed nets were routed again and the block extracted, 5 ns of the 21 ns of negative slack was left, on other paths. The worst is now ``lane[0].u_lane.re_two[2]`` at -1.948 ns, where a ``buf_16`` that drives 0.61 pF feeds a ``nor2b_1`` that takes 1.84 ns. The reset tree's last buffer to ``lane[1]``'s pipeline (``core_rst_n_fanout_0_24_buffer``) was among the changed nets, and its new route reaches ``lane[1].u_lane.write_real`` after 4.04 ns of wire at a slew of 7.6 ns, so a recovery check that had 3 ns to spare now fails by 1.08 ns.

On the fourth release build
===========================

The same stage at commit 3ae2f10, whose route stage and ECO stage print the router's own count, ran on a copy of the fourth release build's ``6_final.odb`` (commit 756f5ea, runs/release4.rst) with that build's sign-off parasitics, on 6 threads, in 3,203 s:

.. code-block:: text

   eco_before: slow setup WNS -3.993 TNS -49.327 ns, hold WNS 0.000 TNS 0.000 ns
   eco: 409 instances new or changed, 1196 nets to route again
   eco: 61034 router violations after the round
   eco: slow setup WNS -21.654 TNS -470.572 ns, hold WNS 0.000 TNS 0.000 ns

Here the round did harm. One of the re-routed nets, the output of ``lane[1].u_lane.cell3774`` (an ``a22oi_1``), came back at 0.61 pF, and its slew of 19.9 ns makes the paths into ``lane[1].u_lane.im_two`` and its neighbours 21.7 ns late. The router count rose from 58,527 to 61,034. The new count lines of commit 88bf6b7 worked as intended in this run. The round's output is not used.

Diagnosis
=========

On this block an ECO round does not converge, and on the fourth release build it made timing far worse. Every net that the round changes is routed again through the same full channels, where the router detours it, and the detour costs more than the repair gained on some of them. The route's violation count fell by 5% over the round's four iterations, which is the router continuing its own work rather than anything that the ECO changed. The ECO stage can close the last few misses of a clean route, which is what it is for. It cannot mend a route whose channels are full (runs/detailed_route.rst, section "Tracks against wire").

Not checked
===========

``signoff run`` on ``7_eco.odb`` (the sign-off configuration reads ``6_final.odb``), and a second round. The before and after columns come from different extractions, sign-off's before the round and the flow's own OpenRCX run after it, which gave the same setup figures on the third release build's final database (-2.885 ns, TNS -21.249 ns in both) but were not compared on this one.
