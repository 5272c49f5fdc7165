==================================
Scan shift and four-state reset
==================================

Two gate-level simulations in Icarus Verilog, with the kit's functional cell models, the project's clock-gate model and the SRAM models from ``tb/models``. Flops have 1 ns from clock to Q and every other cell has none, so the clock network settles before any flop output moves.

* ``scripts/scan_shift`` traces every chain from ``scan_in[n]`` through the SCD pins to ``scan_out[n]`` and compares it with the flow's stitching report (``scan_chains.txt``). It then shifts its own pseudo-random sequence into each chain for three chain lengths plus 64 cycles at 50 ns (``test_mode`` and ``scan_en`` high, both resets held inactive), strobes ``scan_out`` before each rising and each falling edge, and compares every strobe after the chain has filled with a model of the chain as stitched. A chain that ends on the falling-edge ``ring_dout`` register shows each bit half a cycle earlier, and the model follows that.
* ``scripts/reset_sim`` starts with every flop and memory unknown, runs ``clk`` at 12.5 ns and ``ring_clk`` at 50 ns in functional mode, and asserts both resets together, then ``rst_n`` alone, then ``ring_rst_n`` alone, each for 200 ns. Each assertion falls 0.3 ns after a rising ``clk`` edge and 3.55 ns after a falling ``ring_clk`` edge, so a reset value seen within 12 ns is the asynchronous reset's work and not a clock's.

The reset bench checks the following, sampled every nanosecond:

=========================================  ===========================================
Rule                                       Judged
=========================================  ===========================================
``img_tready`` and ``phase_tvalid`` low    from 3 ns after ``rst_n`` falls to its rise
``ring_dout`` low                          from 3 ns after ``ring_rst_n`` falls to its rise
every one-bit output 0 or 1                from the end of the first reset onwards
``phase_tvalid`` never high                the whole run (no image input is given)
``img_tready`` high                        within 600 ns (12 ``ring_clk`` periods) of ``rst_n`` rising
=========================================  ===========================================

Inputs
======

The runs use the globally placed database built with the kept-hierarchy synthesis: 77,891 instances in its netlist (62,545 cells, ten macros, 15,346 taps) and 8,628 scan flops in seven chains of 1,219 or 1,220 on ``clk`` and one of 92 on ``ring_clk``. The stitched netlist was written from ``2_1_global.odb`` with ``write_verilog``, as the flow writes its stage netlists. Both the database and the synthesized netlist were copied before the runs, because the flow was rebuilt while they ran.

An earlier database of the flattened synthesis (8,320 scan flops, chains of 1,175, 1,176 and 92) gave the same verdicts on the netlist as written, on the corrected copy and on the swapped and tied copies.

Scan shift
==========

The netlist as written fails on every chain:

.. code-block:: text

   FAIL  chain 0: scan_out[0] has 2 drivers: _53267_/X (sky130_fd_sc_hd__buf_2), lane[2].u_lane.g_copy[11].element[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   chain 0: 1219 flops, 5011 strobes compared, 2518 mismatches, 2518 unknown, FAIL, first at cycle 1218 before fall: x for 1
   chain 7: 92 flops, 7266 strobes compared, 3596 mismatches, 3596 unknown, FAIL, first at cycle 92 before rise: x for 1

Synthesis ties ``scan_out`` low through a ``conb_1`` and then ``insbuf`` puts a ``buf_2`` between the tie and each port. The stitching removes a tie cell only where it drives the port directly, so the eight buffers stay. The port moves to the last flop's Q net, and each buffer is left driving a floating net that still carries the port's name. ``write_verilog`` then writes both the buffer's output and ``assign scan_out[n] = Q`` onto the same wire, so every 1 that leaves a chain reads as X. Every stage netlist and the views' netlist are written the same way, so they carry the clash too. The stitching should delete such a buffer when its net has no other load (and the tie cell once nothing else uses it, since it also feeds ``phase_tdata[0]``), and the chains should then be simulated again on the database itself.

With the eight buffers deleted from a copy of the netlist, every chain passes:

=====  ========  =====  ================  ==========  =======
Chain  Clock     Flops  Strobes compared  Mismatches  Unknown
=====  ========  =====  ================  ==========  =======
0      clk       1,219  5,011             0           0
1      clk       1,219  5,011             0           0
2      clk       1,220  5,009             0           0
3      clk       1,219  5,011             0           0
4      clk       1,220  5,009             0           0
5      clk       1,219  5,011             0           0
6      clk       1,220  5,009             0           0
7      ring_clk  92     7,266             0           0
=====  ========  =====  ================  ==========  =======

The run shifts 3,724 cycles. It takes 290 to 400 s alone on one core and 410 to 530 s with four runs side by side. Compilation takes about 5 s of that.

Bad inputs
----------

Each copy below was made from the corrected netlist, and each run exited with 1.

=============================================  ===========================================================================
Copy                                           Seen
=============================================  ===========================================================================
SCD of flop 100 of chain 2 and flop 700 of     trace: chain 2 reaches ``scan_out[5]`` after 619 flops, chain 5 reaches
chain 5 exchanged                              ``scan_out[2]`` after 1,820; simulation: 3,076 and 2,509 strobes differ
SCD of flop 500 of chain 4 tied to 0           trace: path ends after 500 flops, 720 flops on no chain; simulation:
                                               2,512 strobes differ on chain 4
``inv_1`` inserted ahead of SCD of flop 300    trace: one inverting link; simulation: all 5,011 strobes of chain 1 differ
of chain 1
report with chain 6 one flop longer            trace: 1,220 flops against 1,221; simulation: 2,553 strobes differ
missing netlist, missing report, report        stops at once with the file or line named
with an unread line
=============================================  ===========================================================================

After the fix
-------------

The stitching now removes the buffer and the tie cell behind each ``scan_out`` once nothing else uses them (``remove_undriven_cone`` in ``flow/scan.tcl``). On the globally placed database of the rebuilt flow (77,883 instances, eight fewer) the netlist as written passes on every chain, with no second driver:

.. code-block:: text

   chain 0: 1219 flops, 5011 strobes compared, 0 mismatches, 0 unknown, pass
   chain 7: 92 flops, 7266 strobes compared, 0 mismatches, 0 unknown, pass
   scan_shift: 329 s
   scan_shift: PASS

On the pipelined lanes
----------------------

Run again on the globally placed database of commit f44f792 (9,808 scan flops, seven chains of 1,388 on ``clk`` and one of 92 on ``ring_clk``), all eight chains pass, in 426 s. Chain 6 ends on the second stage of a reset synchronizer, which the stitching allows. ``scripts/reset_sim`` passes on that commit's synthesized netlist in 9 s.

.. code-block:: text

   chain 7: 92 flops, 8274 strobes compared, 0 mismatches, 0 unknown, pass
   scan_shift: PASS
   reset_sim: PASS

Reset
=====

Both netlists pass:

======================================================  ===================  ===================
Figure                                                  Synthesized          Stitched
======================================================  ===================  ===================
watched outputs before the first reset                  all X                all X
every watched output known after both resets assert     13.3 ns              13.3 ns
``img_tready`` rises after both resets                  150.8 ns             150.8 ns
``img_tready`` rises after ``rst_n`` alone              150.8 ns             150.8 ns
run time, one core                                      9 to 36 s            18 to 39 s
======================================================  ===================  ===================

``phase_tlast`` has no reset and is the last output to become known, at the first ``clk`` edge after the assertion. ``img_tready`` rises about three ``ring_clk`` periods after ``rst_n``, well inside the 12 allowed.

Bad inputs: with ``RESET_B`` of the ``phase_tvalid`` register tied high in a copy of the synthesized netlist, the bench reports ``phase_tvalid not low in core reset`` from 510.1 ns (phase_tvalid X) until the next ``clk`` edge loads a 0, and exits with 1. With ``RESET_B`` of the ``ring_dout`` register tied high in a copy of the stitched netlist, it reports ``ring_dout not low in ring reset`` at 44 samples, until the next falling ``ring_clk`` edge loads a 0, and exits with 1.

On the clock tree
=================

Both scripts were run again on the clock tree database of the write-register placement (``3_cts.odb`` of commit b7287c5: RTL of commit e867396, the designed tree with its leaf buffers and 11 clock gate copies). The scan trace follows the chains through the tree's leaf buffers and the copied gates, which share the original gate's test enable.

.. code-block:: text

   chain 0: 1415 flops, 5795 strobes compared, 0 mismatches, 0 unknown, pass
   chain 6: 1416 flops, 5793 strobes compared, 0 mismatches, 0 unknown, pass
   chain 7: 92 flops, 8442 strobes compared, 0 mismatches, 0 unknown, pass
   10002 scan flops, 10002 on chains
   scan_shift: 342 s
   scan_shift: PASS

``scripts/reset_sim`` passed on the synthesized netlist (9 s) and on the same clock tree database (13 s).

Chain 7 and the shift budget
============================

On the clock-first run, ``scan_out[7]`` missed its shift-mode budget by 3.153 ns after extraction. Chain 7 ended on the falling-edge ``ring_dout`` register, which launches 25 ns into the 50 ns shift period, and the 22.5 ns output budget then leaves 2.5 ns for the wire from the ring pins in the north-east corner to the scan pins on the south edge, about 2.5 mm. The same wire rules out a falling-edge flop at the head of the chain.

Since commit fb4a0f1 the stitching orders the ring flops along the same serpentine as the other chains and inserts the falling-edge flop after its nearest rising-edge neighbour, never at either end. Behind a rising-edge flop it takes that flop's new value half a period later and passes it on at the next rising edge, so the pair shifts as one stage and chain 7 shifts one cycle fewer than its 92 flops. The stitching report gives its position (``falling 67``), and ``scripts/scan_shift`` builds its model of the chain from it.

The left column is the clean-clone build of commit 2533c16, the right one a trial worktree that ran ``make global place`` with the new stitching on the same synthesized netlist. Timing is shift mode at placement (ss, placement parasitics):

=====================================  =======================  ============================
Figure                                 ends on ``ring_dout``    ``ring_dout`` at position 67
=====================================  =======================  ============================
chain 7 last flop                      ``ring_dout`` (falling)  ``request_data[5]`` (rising)
shift setup slack to ``scan_out[7]``   -2.274 ns                +24.272 ns
shift setup slack from ``scan_in[7]``  +24.981 ns               +24.981 ns
placed func WNS                        -0.120 ns                -0.120 ns
``scripts/check_floorplan``            FAIL (chain 7 rule)      pass
``scripts/scan_shift``                 FAIL (3 problems)        pass, chain 7 7,699 strobes
=====================================  =======================  ============================

The scan shift run on the new stitching took 250 s on the globally placed database. Two bad inputs were tried, and both runs exited with 1: the new stitching with its report changed to ``falling 66`` (the structure check fails, while the simulation of chain 7 alone still passes, since a lockup stage behaves the same anywhere behind a rising-edge flop), and the old stitching with its old report (the chain ends on a falling-edge flop, and 1,934 of 7,697 strobes differ).

Not checked: the new chain 7 after the tree and routing, and the links into and out of ``ring_dout`` in shift, which have half a period each.

Not checked
===========

* Timing of any kind. Cells have no delay apart from 1 ns from clock to Q, and hold on the scan paths is left to the shift mode's constraints.
* Capture mode, and shift on the routed netlist, which does not exist yet. Buffers that repair or hold fixing put on a scan path are followed by the trace, and inverters are reported.
* The order of flops within a chain. A shift register cannot show it, and the stitching report gives only each chain's length and last flop.
* The data outputs in the reset run (``phase_tdata``, and ``scan_out`` in functional mode), the SRAM contents and the datapath registers without reset, which stay unknown by design.
* Resets shorter than the minimum, reset release close to a clock edge, and a reset that arrives during a tile or a ring transfer. The synchronizers' metastability is not modelled.

Commands
========

.. code-block:: text

   scripts/scan_shift [--chains build/autofocus/scan_chains.txt] [NETLIST or ODB] [OUT]
   scripts/reset_sim [NETLIST or ODB] [OUT]

The defaults are ``build/autofocus/6_final.v`` for the scan shift, ``build/synth/autofocus.v`` for the reset run and ``build/checks`` for the results. Each script writes its bench, pattern, strobes and log to its own folder under ``OUT`` and ends with ``PASS`` or ``FAIL``.
