=====================================================
Handshake ECO shorts, and the faults over the SRAMs
=====================================================

The changed block of the held-route ECO (runs/held_route.rst) was worse than the frozen block on three sign-off figures: 351 LVS shorts against 342, 6,216 shorts in the router's count against 6,215, and 8,689 m1.2 markers against 8,685. Both GDS files also break via.1a, via3.2 and, on seven lane nets, the met1 antenna rule when measured with the macros' own layout (runs/macro_drc.rst). This record traces the extra shorts, gives the ECO stage's fix and its sign-off, and lists the attempts on the faults over the SRAMs, none of which is in the flow.

Runs: the build folder of the rebuild of 0fb1a70 (runs/macro_drc.rst) was copied, and ``make handshake handshake-views THREADS=12`` ran the changed ECO stage on the same ``6_final.odb``. The stage ran twice with the same script and gave the same lines and the same database (its sha256 matched). Sign-off ran on each, ``signoff run signoff/autofocus_handshake.toml -j 10`` and then with ``--record -j 8``, with the same figures, and ``make -k own-checks-handshake THREADS=2`` on the second. For the comparison, the frozen block's ``lvs``, ``routing`` and ``drc`` were run again with ``--only`` into folders of their own, and gave 342 shorts, 26,686 router markers and 8,685 m1.2 markers, the figures of the fifth release build. The probes on the faults over the SRAMs were scratch sessions on ``7_handshake_route.odb`` with the stage's held route on four threads.

Tracing the shorts
==================

Sign-off's ``lvs`` names only five of its shorts, so the comparison was made from its Magic extraction (``lvs/autofocus.ext``) of each block. Each ``use`` was matched to the database instance with the same origin and orientation (all 164,061 on the frozen block matched), every ``merge`` joined its two nodes, and each joined node that holds pins of two or more database nets counts as one group. This gives 342 groups on the frozen block and 343 on the changed one. The one extra group is ``_35635_`` with ``eco_u_config_ring.core_staging_reset_n``, joined on met1 at (2383.79, 1669.10) um. The group that both supplies join holds the same 2,507 nets in both blocks. Sign-off groups the shorts inside that group differently, which is why its count moved by nine.

The frozen net ``_35635_`` runs 14 um on met1 at y = 1668.82 to 1668.96 um straight across ``u_config_ring.staging[2]``, a new ``sdfrtp_1`` that the ECO's legalizer put on free sites under it, over the flop's met1 ``RESET_B`` pin. The cell's shapes belong to no wire, so the held route's router, which held ``_35635_`` as a special net, never marked the place.

The m1.2 markers were compared by their edge pairs: four are new on the changed block, all in ``config_ring``'s area. Two are frozen met1 wires over new flops (``_35500_`` beside ``config_staged[17]``'s inner met1 at (2362.6, 1696.2) um, ``config_core[12]`` across ``status_staged[8]`` at (2235.5, 1668.3) um). The other two are via pads 65 nm apart, between nets that the held route routed and a held net at the one marker that its second round left (``_35503_`` and ``scan_en_fanout_0_255``), or at a first-round marker whose held side is a clock net, which is never released (``net4209`` and ``clknet_3_2__leaf_ring_clk_entry``).

A scan of the changed block for frozen met1 wires and via pads that touch a new cell's met1 pins or obstructions, or come closer than the met1 spacing (0.14 um), found ten frozen nets: ``_35500_``, ``_35635_``, ``_35641_``, ``config_core[12]``, ``config_core[15]``, ``u_config_ring.ring_config[4]``, ``[5]``, ``net2364``, ``net2717`` and ``net2734``.

Fix in the ECO stage
====================

* Before the route, every frozen net whose met1 wire or via pad crosses a new, moved or resized cell's met1, or passes it closer than the met1 spacing, loses its wires and is routed with the changed nets (``flow/autofocus/eco_handshake.tcl``, section "Frozen wires beside new cells"). A clock net there stops the stage.
* The held route runs up to four rounds. After each, the held nets that the router still meets at a marker are routed again with every other net held, clock and critical nets aside. Once only such nets or routed ones are left at the markers, the routed nets there go again (``flow/autofocus/eco_route.tcl``).

The stage's lines:

.. code-block:: text

   handshake: 11 frozen nets run on met1 across or beside new cells and are routed again: _35500_ _35625_ _35635_ _35641_ {config_core\[12\]} {config_core\[15\]} {u_config_ring.ring_config\[4\]} {u_config_ring.ring_config\[5\]} net2364 net2717 net2734
   handshake: 185 nets to route, 3 nets given their wires back after the global route
   handshake: 59208 nets held, 184 nets routed, 45 router violations
   handshake: round 2 routes again 15 nets at the router's markers: ...
   handshake: 59377 nets held, 15 nets routed, 3 router violations
   handshake: round 3 routes again 4 nets at the router's markers: ...
   handshake: 59388 nets held, 4 nets routed, 1 router violations
   handshake: round 4 routes again 2 nets at the router's markers: _35605_ eco__35742_
   handshake: 59390 nets held, 2 nets routed, 0 router violations
   handshake: 11 diodes on 11 antenna faults of the routed nets
   handshake: 152 pin joints patched, 867 antenna nets, 0 unrouted nets
   7_handshake: clk slow sinks 9105 insertion delay 2.797 to 3.261 ns, spread 0.464 ns
   7_handshake: worst setup slack -0.540 ns, worst hold slack 0.034 ns

Two variants were tried and dropped. Releasing the routed and the held side of every marker at once left 34 markers after the second round and 11 during the third, against 3 and 1 with the held side first. A check with ``drt::check_drc`` on the stage's own database after the held rounds named the same five routed nets after every further round. Its second call in a session reported the state of the first (a later check of the pin joints showed the 152 unpatched joints), so it is not used. Holding each held via's metal pads as special boxes besides the via itself changed the rounds (43, 2, 0 markers) but left ``net4209``'s pad beside the clock leaf's in that check's first report, and was dropped as well.

Result
======

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Frozen block (``6_final``)
     - Changed block before (0fb1a70 rebuild)
     - Changed block now
   * - LVS shorts (``lvs``)
     - 342
     - 351
     - 342
   * - router markers (``routing``), shorts among them
     - 26,686, 6,215
     - 26,502, 6,216
     - 26,501, 6,215
   * - DRC markers (``drc``), m1.2 among them
     - 16,513, 8,685
     - 16,239, 8,689
     - 16,239, 8,689
   * - antenna nets (``antenna``)
     - 871
     - 869
     - 867
   * - setup in func at ss
     - -0.244 ns
     - -0.244 ns
     - -0.244 ns (-0.24366)
   * - recovery in func, in shift and capture
     - -0.5404, -0.993 ns
     - -0.5396, -0.9918 ns
     - -0.5400, -0.9919 ns
   * - hold
     - +0.039 ns
     - +0.039 ns
     - +0.039 ns
   * - pins over slew, over capacitance at ss
     - 878, 140
     - 878, 140
     - 878, 140

The sign-off run (with ``--record``, which writes ``runs/signoff.csv``) ends SIGNOFF OPEN with 24 checks passing, and routing, antenna, drc, lvs, slack and electrical open on the pending list. The changed block is now equal to the frozen block on LVS shorts and routing shorts and no worse on the rest of the table but m1.2, which stays four markers over: the two via pads beside held clock leaves' pads (``net4209`` at (2251.3, 1679.6) um, ``scan_en_fanout_0_255`` at (2374.6, 1685.0) um) and two notches of ``eco__35601_``, whose via1 pad overlaps its own li1 via's met1 pad by 25 nm at (2234.4, 1693.2) um. The held session's router marks none of the four, and sign-off's router count shows three of them as met1 spacing (3,462 against 3,459). The m1.2 excess is listed open.

The changed block's own checks (``make -k own-checks-handshake``) gave:

.. code-block:: text

   insertion_delay: 9198 sinks, worst 3.261 ns at u_config_ring.status_staged[0]$_DFFE_PP_/CLK, worst macro clock pin 3.201 ns, limit 3.50 ns
   insertion_delay: PASS
   rc_correlation: FAIL, 87 items, first: {met1 capacitance 16.3%} {met2 capacitance 13.0%} {met3 capacitance 23.1%} {met4 capacitance 37.4%} {u_ingest.tiles[0]$_DFFE_PN0P_/RESET_B slack differs by 3.936067 ns}
   margin_check: FAIL, 5 endpoints met the margin after CTS and fail when extracted
   scan_shift: PASS
   reset_sim: PASS
   reset_window: PASS
   check_floorplan: 0 failed
   macro_drc: total via.1a 19
   macro_drc: total via3.2 18
   macro_drc: FAIL, 12469 markers over 10 macros

The rc_correlation line is shortened here (the tool prints each percentage to 15 digits). The kit's deck over the SRAMs gives the same totals, rule by rule, as on the changed block before this change.

Faults over the SRAMs and antennas on the GDS
==============================================

Neither fault was removed. Each probe routed a set of nets again with every other net held, as the ECO stage does:

.. list-table::
   :header-rows: 1

   * - Nets routed again
     - Guides
     - Router markers by iteration
     - Outcome
   * - 303 signal nets with a shape inside a macro's met1 and met2 obstruction
     - a global route in the held session, which saw none of the held wires (0 overflow, 2% of the tracks)
     - 61,242, 41,148, 36,665
     - stopped
   * - the 26 nets at the via.1a, via.1a_a, via.1a_b and via3.2 markers of ``scripts/macro_drc`` on the frozen GDS, and the seven antenna nets (894 of sign-off's router markers on them before)
     - as above
     - 5,842, 3,483, 3,100
     - stopped
   * - the seven antenna nets (24 of sign-off's router markers on them before)
     - their frozen guides
     - 110 to 64 in eight iterations (47 shorts)
     - worse

Held nets fill the channels, so a net taken off a macro finds no free path through them. The faults go with the overflowing route (runs/macro_drc.rst).

The antenna ratios measured on the GDS come from the router's shorts. ``_04143_`` meets ``u_sequencer.arrival_re[41]`` in a met1 short at (795.57, 1043.29) um, and the merged met1 shape there in ``6_final.gds`` runs from x = 448.4 to 804.0 um with a perimeter of 951 um, where ``check_antennas`` sees only the net's own met1 (ratio 29.44 at ``lane[0].u_lane.cell2079/A1``). At ``lane[2].u_lane.g_copy[2].element[27]``'s ``SCE`` pin, the met1 that reaches the pin spans 56 by 39 um with a perimeter of 907 um. Six of the seven nets have met1 shorts in sign-off's router list, and the seventh (``scan_en_fanout_0_182``) a met1 spacing marker.

Magic's antenna check of the kit (``extract all`` and ``antennacheck`` with the kit's magicrc, as the kit's ``check_antenna.py`` runs it) was tried on ``7_handshake.gds`` of the 0fb1a70 rebuild. The extraction took 36 minutes, the check then printed "100 gates analyzed" and nothing more in 15 minutes, and it was stopped. No check of the project measures antennas on the GDS.

Not run or not checked
======================

* The frozen block's full sign-off was not run again. Only its ``lvs``, ``routing`` and ``drc`` were.
* The grouping of shorts above is not sign-off's own. It was used to find the extra short, and sign-off's count is the figure.
* The notch of ``eco__35601_`` and the two via pads were not tried in a further round, since the held session's router does not mark them.
