======================================================
Handshake change as an ECO on the rebuilt frozen block
======================================================

The sixth release build took the mended configuration handshake through a new placement, and that placement came out worse than the fifth release build's on most sign-off figures (runs/release6.rst). Here the frozen design is the fifth release build again, and the handshake change is an ECO on its routed database.

Run: the build folder of a clean clone at commit 85515cf (``make cts THREADS=10``, ``make groute THREADS=4``, ``make route THREADS=10``, ``make views THREADS=10``), then, in the working tree, whose frozen stages have the same inputs, ``make views`` and ``signoff run signoff/autofocus.toml --record -j 4`` at commit 8c5b022, and ``make handshake THREADS=10``, ``make handshake-views``, ``signoff run signoff/autofocus_handshake.toml --record -j 8`` and both sets of own checks at commit a0e82cf.

The frozen block rebuilt exactly
================================

Every stage gave the fifth release build's figures, so the frozen database is the one that runs/release5.rst describes:

.. code-block:: text

   place: worst setup slack -0.120 ns, total -0.120 ns
   cts: worst setup slack 0.277 ns, worst hold slack 0.034 ns
   groute: overflow 20861 in the congestion report
   [INFO DRT-0199]   Number of violations = 134046.
   route: 34420 router violations, 871 antenna nets, 0 unrouted nets after 0 antenna rounds
   final: worst setup slack -0.540 ns, worst hold slack 0.035 ns

``signoff run signoff/autofocus.toml`` on it gave the fifth release build's figures item by item (setup -0.244 ns, recovery -0.540 and -0.993 ns, 871 antenna nets, 878 and 140 electrical pins, 342 LVS shorts, 55,490 and 2,763 SRAM-edge faults, m1.2 8,685, m4.1 278). It ended SIGNOFF FAIL only because the pending list still held the sixth release build's row for the clock check, which passes here (24 of 24), so the row was removed. The global route took 2,482 s on 4 threads and the detailed route 7,945 s on 10.

The ECO
=======

``flow/eco_match.py`` compares the frozen synthesis with the synthesis of the patched RTL, which is byte for byte the sixth release build's netlist. Outside ``config_ring`` the two differ too, since ABC maps lanes 1 and 2 differently when the cell numbering moves, so only ``config_ring`` is taken from the new netlist. The stage keeps every other cell and wire.

.. code-block:: text

   eco_match: 348 cells before, 432 after, 335 kept, 13 removed, 97 added, 124 pins moved
   handshake: 45 new flops on 3 leaves, 2 new leaf buffers
   handshake: chain 6 clock clk length 1334 last u_config_ring.config_core\[9\]$_DFFE_PN0P_
   handshake: chain 7 clock ring_clk length 93 last u_config_ring.request_data\[5\]$_DFFE_PP_ falling 65
   handshake: 5 hold cells
   handshake: 203 nets to route
   handshake: 59190 nets keep their wires
   handshake: 34548 router violations before the held wires were restored
   handshake: 20 diodes on 20 antenna faults of the routed nets
   handshake: 152 pin joints patched, 866 antenna nets, 0 unrouted nets
   7_handshake: worst setup slack -0.528 ns, worst hold slack 0.036 ns

Four attempts led to the stage as committed. Each was judged on the flow's own extraction and, for the third, on a full sign-off.

#. New cells placed at the mean of all their neighbours, and ports resolved to the port's own net. The new reset synchronizers joined the ``rst_n`` port net at the south edge and were placed half-way to it (y = 595 um), and the staging flops' reset came 5.5 ns late (recovery -5.548 ns). Ports are now resolved through the unit's old pins, and the mean takes only the unit's cells.
#. The router's first iteration also routed again nets with open markers far from the change. The reset net to ``u_ingest.tiles[0]`` came back at 0.827 pF against 0.796 (recovery -0.784 ns), and the router ended at 34,647 violations with 883 antenna nets. Every net that kept its pins now gets its frozen wires back from a copy held as its global wire.
#. With the wires restored, new long routes still coupled to that reset net (-0.555 ns), because old gates whose replacement read the same net on the same pin were removed and added again. The matcher now reuses such a gate (13 cells removed instead of 72), and a second session puts a diode beside each pin of a routed net that breaks an antenna rule. Its sign-off is in the table below. It left 55 more pins over the slew limit and 4 more over capacitance than the frozen block, all on the new enables and reset nets, whose drivers synthesis sized for no wire.
#. The drivers in ``config_ring`` of changed nets with more than eight loads take their 4x twins (10 cells). Buffering is left out, because the resizer cannot buffer a net whose loads are frozen cells held in place (``RSZ-3006``).

Result
======

``signoff run signoff/autofocus_handshake.toml``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 247 s
           note: placement: frozen.except allows 14 changes
   PASS  clocks       24 of 24 items passed, 293 s
   SIGNOFF FAIL autofocus-handshake (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, electrical

The six failed checks were not yet on the pending list under the changed block's name. With their rows, a second whole run (``-j 6``, its own ``--out``, no ``--record``) ended:

.. code-block:: text

   SIGNOFF OPEN autofocus-handshake (not signed off): 25 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: rebuilt, levels, faults

The frozen block's clock check, run again with its stale row removed, passes (``PASS clocks 24 of 24 items passed``). Every RTL check passes on the patched RTL and the changed netlist: bench 16 of 16, gatesim 24 of 24, coverage, mutants (26 of 30, 17 of 20), equiv, rtl, structure and crossings.

======================================  ==========================  ==========================
Figure (sign-off unless named)          frozen block (85515cf)      changed block (a0e82cf)
======================================  ==========================  ==========================
setup, func, ss                         -0.244 ns, 4 endpoints      -0.234 ns, 4 endpoints
recovery, func, ss                      -0.540 ns                   -0.528 ns
recovery, shift and capture, ss         -0.993 ns                   -1.184 ns
hold, every mode and corner             met (+0.039 ns)             met (+0.039 ns)
clock check                             24 of 24, 128 ps worst      24 of 24, 128 ps worst
port skew at ss                         0.166 ns                    0.167 ns
router violations, sign-off's count     26,686                      26,539
routing check, shorts                   6,215                       6,296
antenna nets                            871                         866
slew and capacitance pins, ss           878 and 140                 933 and 144
DRC markers, rule items failing         16,513, 16 of 19            16,201, 16 of 19
m1.2, m2.2 and m4.1 markers             8,685, 5,106 and 278        8,687, 5,078 and 2
LVS shorts                              342                         358
SRAM-edge faults, 2 KB and 1 KB         55,490 and 2,763            55,139 and 2,763
global-route overflow                   20,861                      20,861 (not routed again)
insertion delay, extracted (own)        2.776 to 3.254 ns           2.756 to 3.255 ns
RC correlation, capacitance (own)       +12.9 to +37.7%             +12.3 to +37.4%
RC correlation, slack (own)             3.936 ns                    3.924 ns
margin rule (own)                       5 endpoints                 5 endpoints
IR drop, worst rail                     0.722%                      0.722%
power (workload)                        155.4 mW                    155.6 mW
======================================  ==========================  ==========================

Scan shift through all eight chains, the four-state reset on both netlists, the timed reset window on the patched RTL and the floorplan targets pass on the changed block. The frozen-layout check's figures are 102 cells added, 12 removed, 2 resized, 2 moved and 359 nets with other wires, all within its except list (``config_ring``'s cells and ``load_slew2379``, a slew buffer whose loads were all removed cells).

The figures that got worse are all at nets that the ECO routed. The branch of ``rst_n`` that feeds ``u_core_reset`` also feeds ``config_ring``'s reset synchronizers, whose cells changed, so the stage routed it again: 710 against 1,152 in the database's length units, and the path from the ``rst_n`` pin, which ``test_mode`` selects in shift and capture, is 0.19 ns later. The 55 new slew pins and 4 new capacitance pins are on the new enables (``staging[3]``, the capture gate, 18 muxes each) and on that reset branch. The shorts are where the 203 routed nets meet the restored frozen wires that the router had moved aside in its iteration. The fourth attempt's resized drivers were measured on the flow's extraction only: setup -0.248 ns and recovery -0.602 ns in func, from new coupling on the same two nets, so that attempt was not kept.

Not checked
===========

The detailed router's count of the final wires: its own count (above) is taken before the frozen wires are restored, and sign-off's routing check gives the final figures. No run places the changed nets in a second detailed-route iteration, and none tried special nets to hold the frozen wires inside the router.
