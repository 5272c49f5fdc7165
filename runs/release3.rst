===========================
Third release build, routed
===========================

Run: a clean clone at commit 2533c16 (``/var/cache/autofocus/release3_build``), ``make`` through global route, then ``make route`` on 10 threads (8 iterations, 10,833 s, run again from the saved global route after the first attempt was cut off), then ``make signoff THREADS=6 SIGNOFF_ARGS="--record -j 6"`` in a checkout of commit 39c51a7, whose stage inputs equal those of 2533c16. It carries every flow change since the clock-first run: the phase output register (bfe499e), the global-route layer table (ed63b5e), buffered ports, one tie cell per pin and repair with ``scan_en`` free (666c30b), and leaf buffers below the clock gates (2533c16). It does not carry the changes made after it (chain 7, the scan ports in ``func``, the new clock tree).

Result
======

.. code-block:: text

   route: 20389 router violations, 857 antenna nets, 0 unrouted nets after 0 antenna rounds
   SIGNOFF OPEN autofocus (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical
   insertion_delay: 9155 sinks, worst 3.325 ns at lane[0].u_lane.u_imag.macro/clk0, ... limit 3.50 ns
   margin_check: 18 endpoints fail when extracted, largest post-CTS slack among them 4.759 ns

======================================  =========================  =========================
Figure                                  clock-first run (1fb41d5)  this run (2533c16)
======================================  =========================  =========================
global route overflow, router's table   452                        1,006
router violations after 8 iterations    45,205                     50,714
shorts in sign-off's routing check      11,969                     13,265
antenna nets                            860                        857
LVS shorts                              476                        547
setup, func, ss                         -4.248 ns, 33 endpoints    -2.885 ns, 18 endpoints
setup, shift, ss (``scan_out[7]``)      -3.153 ns                  -3.779 ns
hold, worst of all modes                +0.014 ns                  +0.016 ns
port skew, clk, ss                      0.790 ns, 29 of 88 over    0.759 ns, 2 of 78 over
clock pins over 150 ps at tt            2,924 (744 ps)             501 (273 ps)
slew pins over the limit, ss            1,132 (11.5 ns)            679 (6.8 ns)
capacitance pins over the limit, ss     126                        105
insertion delay, extracted              1.658 to 3.251 ns          1.688 to 3.325 ns (pass)
IR drop, vccd1 / vssd1                  0.690 / 0.669%             0.676 / 0.675%
power (workload, tt)                    152.0 mW                   151.9 mW
cell area                               640,258 um2                646,319 um2
======================================  =========================  =========================

The flow changes did what they were for. The phase stream's ready path is gone from the worst list, the ``scan_en`` tree no longer appears among the slew failures, the gated flops no longer fail the clock slew, and hold is met everywhere. The route itself is no better: the violations sit in the same places (runs/violations_release3.png), and the detailed router ended 12% above the clock-first run.

What is left
============

* Routing, DRC, LVS and antennas: the route of this floorplan (runs/detailed_route.rst). The 143 LVS faults at the 2 KB macros' edges are wires that the router left touching the macros' inner met1, and the antenna repair is skipped on an overflowing route.
* Setup in ``func``: the 18 endpoints are lane 2's result registers. The path is a select register of lane 2, a chain of four ``buf_2`` cells that synthesis put on it, a ``mux4_4``, and then a net of 1.11 pF that the router took round the congestion, where the wire repeater at its end takes 4.85 ns. Repair on routed lengths is skipped while the global route overflows.
* Setup in ``shift`` and ``capture``: ``ring_dout`` to ``scan_out[7]``, fixed by the new chain 7 order (runs/scan_and_reset.rst).
* Port skew: the two registers over are scan chain ends (``lane[1].u_lane.re_two[7]`` among them), counted only because the scan ports were timed in ``func``. With the constraints of commit 3bb615a the same layout passes (next section but one).
* Clock slew at tt: 501 pins, behind leaves whose flops are spread; the span-limited leaves of commit c886aa6 answer it (runs/clock_tree.rst).
* Electrical: 679 slew and 105 capacitance pins at ss, the worst on wire repeaters of detoured nets (``wire2560/A`` 6.84 ns) and on ``u_shift.twiddle_index``, which drives 0.90 pF.

Own checks
==========

Insertion delay passes (3.325 ns at ``bank0_imag``'s clock pin). Scan shift (8 chains, the old chain 7 order with its old check), the four-state reset on both netlists and the floorplan check pass. RC correlation passes on capacitance, on a route that the global-route table was not fitted on, and fails on slack:

.. code-block:: text

   rc_correlation: met1 0.1526 0.2046 1860620 1370541 284.00 280.37 +1.3
   rc_correlation: met2 0.1315 0.1910 1820655 1244970 239.36 237.75 +0.7
   rc_correlation: met3 0.2391 0.2458 871919 847616 208.51 208.38 +0.1
   rc_correlation: met4 0.2075 0.2114 390340 407592 80.98 86.15 -6.0
   rc_correlation: 200 worst endpoints compared, largest difference +3.314 ns (estimate minus extracted), limit 0.50 ns

The margin rule fails on 18 endpoints, the same detoured lane 2 paths, with up to 7.109 ns lost from the tree to extraction. Both slack rules need a route without detours to be judged.

Where the wire is
=================

On this run's tree, half-perimeter wire length is 4.09 m. The four lanes' internal nets are 1.61 m of it (40%), and nets driven by wire repeaters and other repair buffers 1.2 m, of which 0.55 m are long nets of lane logic that repair had to buffer. The lanes are stretched along channel 1, the gaps and the east strip, as on the earlier runs.

Port skew with the scan ports out of timing
===========================================

``signoff run signoff/autofocus.toml --only clocks`` on this run's layout, with the constraints of commit 3bb615a (scan ports in ``func`` taken out of setup timing), gave:

.. code-block:: text

   port_skew/func/ss_100C_1v60/clk pass 0.44117 ns (at most 0.5), u_phase_out.skid_data[2]$_DFFE_PP_/CLK at 2.924, mean 2.483; 0 of 64 port registers over
   port_skew/func/tt_025C_1v80/clk pass 0.27175 ns (at most 0.5), u_ingest.held_valid$_DFF_PN0_/CLK at 1.685, mean 1.413; 0 of 64 port registers over
   port_skew/func/ff_n40C_1v95/clk pass 0.18039 ns (at most 0.5), u_ingest.held_valid$_DFF_PN0_/CLK at 1.124, mean 0.9439; 0 of 64 port registers over

Port skew then passes in every mode and corner, with 59 ps to spare at ss. Clock slew at tt is unchanged (501 pins), since it does not depend on the constraints.

Not checked
===========

Later detailed-route iterations, the ECO stage (its route on 50,000 open violations would take hours), and any figure of the clean route that this floorplan has not given.
