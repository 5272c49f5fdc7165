=============================
Router shapes over the SRAMs
=============================

Both GDS files, ``6_final.gds`` of the frozen block and ``7_handshake.gds`` of the changed block, were found to break two rules of the kit's KLayout deck that sign-off's drc does not report: via.1a (a via1 that is not a rectangle) at (552.027, 786.622), (1152.075, 835.165) and (1835.165, 883.520) um, and via3.2 (via3 spacing under 0.2 um) at (786.895, 1037.205) and (1569.930, 309.775) um. On seven nets of the lanes the same report gave met1 side-area ratios of 524 to 1,081 against the technology LEF's 400, measured on the GDS with the metal and gates inside the cells and macros.

Run: the build of commit 0fb1a70 on a new machine, from an empty build folder (``make route THREADS=12``, then ``make final views eco-synth handshake handshake-views THREADS=12``). Every stage repeated the fifth release build and the held-route ECO (runs/release5.rst, runs/held_route.rst) line for line:

.. code-block:: text

   groute: overflow 20861 in the congestion report
   route: 34420 router violations, 871 antenna nets, 0 unrouted nets after 0 antenna rounds
   final: clk slow sinks 9063 insertion delay 2.776 to 3.254 ns, spread 0.478 ns
   final: worst setup slack -0.540 ns, worst hold slack 0.035 ns
   critical: 412 nets on the paths of 79 endpoints
   handshake: 174 nets to route, 3 nets given their wires back after the global route
   handshake: 59375 nets held, 17 nets routed, 1 router violations

Where the faults lie
====================

All five places lie inside an SRAM's outline: the three via.1a places inside the imaginary banks of lanes 0, 1 and 2 (row B, MX), and the via3.2 places inside ``lane[0].u_lane.u_imag.macro`` (6 um from its north-east corner) and ``lane[1].u_lane.u_real.macro`` (6.5 um inside its east edge). Sign-off reads the kit's macros as black boxes, so it never checks a routed shape against the vias and wires drawn inside a macro (*signoff help decks*, "Macros and pads"). The kit's 2 KB macro, run through the deck alone and flat, gives no marker at all, so whatever the deck finds over a macro comes from the block.

``scripts/macro_drc`` (``make check-macro-drc`` and ``make check-macro-drc-handshake``, both in the own checks of ``make signoff``) cuts a window of each SRAM with 2 um of the block around it out of the GDS, flat, with pin shapes moved onto the drawing layers, and runs the kit's ``sky130A_mr.drc`` on it with the back-end rules. Markers over the macro's own outline count; those in the margin are left to sign-off, since shapes cut at the window's edge break width rules there. Each macro master also runs alone in the same window, and its markers (none for either master) would be taken off. The check was seen to fail on a copy of the 2 KB macro with a via1 laid half over a bit cell's via1 and a via3 beside a supply via3 (via.1a 1, via.1a_a 2, m4.2 1, m4.4a 1), and to pass on the macro alone. On ``6_final.gds`` (``scripts/macro_drc ... --jobs 2 --threads 3``, with the changed block's ECO stage running beside it) it took 34 minutes:

.. code-block:: text

   macro_drc: stock sky130_sram_2kbyte_1rw1r_32x512_8: 0 markers over the macro
   macro_drc: stock sky130_sram_1kbyte_1rw1r_32x256_8: 0 markers over the macro
   macro_drc: total via.1a 19
   macro_drc: total via3.2 18
   macro_drc: FAIL, 12567 markers over 10 macros, listed in /work/main/build/checks/macro_drc/markers.txt

.. list-table:: Markers over the SRAMs, frozen block (``6_final.gds``)
   :header-rows: 1

   * - Rule
     - Markers
   * - m1.2 (met1 spacing)
     - 6,254
   * - m2.2 (met2 spacing)
     - 4,241
   * - m3.2
     - 691
   * - m1.7
     - 574
   * - m4.2
     - 257
   * - m2.7
     - 226
   * - via.2
     - 119
   * - m4.1
     - 99
   * - via.1a_a
     - 24
   * - m1.1
     - 22
   * - via.1a
     - 19
   * - via3.2
     - 18
   * - m2.1
     - 17
   * - via.1a_b, m4.7
     - 2 each
   * - m3.7, via2.2
     - 1 each

On ``7_handshake.gds`` (``make check-macro-drc-handshake THREADS=3``) it found 12,469 markers, the same counts rule by rule but for m4.1, which falls from 99 to 1 because the ECO patches the turned line buffers' pin joints.

The report lists the five given places among its 37 via.1a and via3.2 markers. An odb probe (outside the repository) looked up the routed vias within 0.25 um of each of the 183 via markers on ``6_final.odb``: every via.1a marker sits on a router via1 (``M1M2_PR``) of a signal net over a macro, among them ``net2323`` at (552.0, 786.6) and ``core_rst_n_fanout_0_24`` at (1152.1, 835.2), where it overlaps a via1 drawn in the macro (at the first place, one of the bit cells') and the two merge into one shape that is not a rectangle. Every via3.2 marker sits on a router via3 (``M3M4_PR``) within 0.2 um of a via3 that joins the macro's met3 to its met4 supply bars, among them ``lane[0].u_lane.read_address[1]`` at (786.9, 1037.2) and ``_08925_`` at (1569.9, 309.8). These are the wires that the overflowing global route sends across the SRAMs (runs/release5.rst, runs/detailed_route.rst), the same ones that sign-off's lvs counts as wires on the SRAMs' inner met1 (55,490 and 2,763 places). No change to the flow removes them while the route overflows, so both rules stay open with the route, under the own keys ``macro_drc`` and ``macro_drc_handshake`` in signoff/pending.

Antennas
========

Every input pin already has a gate area. All 1,311 input pins of the kit's sky130_fd_sc_hd LEF (1,242 signal and 69 clock inputs) carry ANTENNAGATEAREA, and ``flow/tech.py`` gives each input of both SRAMs 0.06 um2 in its run-time LEF copy. ``check_antennas`` on the routed frozen block reports 871 nets, and none of the seven nets named in the report among them:

.. code-block:: text

   NET scan_en_fanout_0_182 0
   NET _04143_ 0
   ...
   Pin:   lane\[0\].u_lane.cell2079/A1 (sky130_fd_sc_hd__o21ai_0)
     Layer: met1
       Partial area ratio:   29.44
       Required ratio:  400.00 (Side area)

So the GDS figure of 911 for ``cell2079/A1`` is 31 times what the checker sees. None of the seven nets has a wire over a macro (odb probe on ``5_route.odb``), so their extra metal is not the SRAMs'. Where it comes from was not traced. One likely source is the router's open met1 shorts (6,215 in sign-off's count), which join two nets' metal in the GDS, but the router's report lists only its first 10,000 markers of a type and names none of ``_04143_``'s. No GDS antenna check stands in here, so these faults are not measured by any check of the project, and they are listed open in signoff/pending.

The flow's antenna repair (``repair_antennas`` at global route, with five iterations and a ratio margin of 30) is skipped while the global route overflows, because its incremental route did not end in an hour on this block (runs/release5.rst). A version of the ECO's finishing session that puts a diode beside every pin that ``check_antennas`` names on any signal net, not only on the ECO's own nets, and routes those nets again with the rest held, was written in a scratch copy and not run. It would not reach the seven nets above, which the checker passes.

What was not run
================

``signoff run signoff/autofocus_handshake.toml`` was run again on the changed block and ended SIGNOFF OPEN with 25 checks passing (the record check, which runs/held_route.rst gives as not applicable, passes 18 of 18 items here) and routing, antenna, drc, lvs, slack and electrical open, with the figures of runs/held_route.rst: setup -0.24366 ns, recovery -0.53964 and -0.99179 ns, 869 antenna nets, 26,502 router violations, 16,239 DRC markers, 351 LVS shorts, 878 and 140 electrical pins. The frozen block's sign-off and both blocks' other own checks were not repeated, since the stages gave the fifth release build's lines above. ``scripts/macro_drc`` covers the macros' outlines only, and the deck's front-end rules were not run in its windows.
