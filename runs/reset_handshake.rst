=====================================
Resets at the configuration handshake
=====================================

Before commit 118d973 each reset cleared both halves of the configuration handshake through an ordinary ``reset_sync``, which asserts at once. The half in the other clock drives the load enables of registers that the reset leaves alone: ``config_core``, ``config_valid``, ``status_held`` and ingest's ready flop in the core, ``status_ring`` in the ring. A reset that fell inside the setup and hold window of a capture or acknowledge edge therefore changed those enables inside the window, and each flop could see the change or not. Zero-delay simulation places a reset before or after an edge, never inside it, so the testbench's reset runs passed.

Timed test
==========

``scripts/reset_window`` synthesizes ``config_ring`` alone onto the kit's ss_100C_1v60 Liberty, writes an SDF with OpenSTA (reset-to-Q arcs included) and simulates it in Icarus with the kit's cell models. Icarus does not evaluate timing checks, so a violation gives no X. The test judges values instead, which the SDF's different path delays make deterministic. Each trial starts from both resets, and one reset falls at an offset from an edge, in 25 ps steps from the longest reset-to-flop path plus 1 ns before the edge to 1 ns after it. Three cases are swept:

* case 1: ``ring_rst_n`` across the seven ``clk`` edges up to the commit of a new word (tile length 64 to 16);
* case 2: ``ring_rst_n`` across the same edges of the first transfer after ``rst_n``;
* case 3: ``rst_n`` across the ``ring_clk`` edges at which the ring loads its status copy, read back by the next update.

``config_core`` must be whole (the old word or the new one), ``config_valid`` must be 1 after every edge at which ``config_load`` was high, the defaults must arrive whole, and the status read back must be one of the legal copies.

==============================  =========================  ==============
Case                            RTL of 88b8001             RTL of 201f20f
==============================  =========================  ==============
1, ring reset at a capture      21 of 2,527 trials fail    0 of 2,387
2, first capture after rst_n    40 of 2,527 trials fail    0 of 2,387
3, core reset at status load    20 of 1,444 trials fail    0 of 1,705
==============================  =========================  ==============

On the old RTL the failing offsets were -6.150 to -5.650 ns at the capture edge in case 1 (``config_core`` 3d43f, tile length 0x50, against 2103f or 1c400), -6.300 to -5.325 ns in case 2 (the word with ``config_valid`` 0, or ``config_valid`` still 0 after ``config_load``), and -3.550 to -3.075 ns before the status load in case 3 (3fff, a bit mix of 0f35 and 30ca). The netlist is unplaced and unbuffered, so its reset paths (0.40 to 6.23 ns on 201f20f) are longer than the placed block's, and the sweep window is taken from OpenSTA on the same netlist.

Fix
===

The committed form (201f20f):

* The toggles of both halves still clear at once through ordinary ``reset_sync`` instances, so a reset while one clock is stopped restarts both halves together.
* A capture starts a chain of four staging flops, and only the last one commits ``config_core``, ``config_valid`` and ``status_held`` and toggles the acknowledge. Capture can still change inside an edge's window when a reset clears the toggles, and then the staged words may be torn.
* The staging flops see both resets, and the ring's half sees ``rst_n``, only through a new sampled form of ``reset_sync``: its first flop is cleared at once and two flops without a clear sample it. It asserts within three edges of the reset, before a torn capture reaches the fourth staging flop, and the load enable of ``status_ring`` no longer changes between ``ring_clk`` edges when ``rst_n`` falls.

The first form (118d973) cleared the whole core half, and the ring half for both resets, only through sampled resets. Its two-flop sampler took the raw reset on a data pin, which the floorplan stage's ``check_setup`` reported as four unconstrained endpoints (``u_config_ring.core_own_sample.stages[0]$_DFF_P_/D`` and three more), so 22855fd gave the sampler the cleared first flop. A review of that form (*Autofocus block: design review*, H1 to H6) showed that with ``clk`` stopped through a core reset the core half kept its old toggles, so a ring update made before ``clk`` started could be acknowledged by a stale toggle and the transfer after the reset was lost. It also opened the transfer after a ring reset at the fourth edge, after the first update that the ring accepts. 201f20f restored the immediate clear of the toggles and of the ring half for its own reset.

Figures on 201f20f
==================

The testbench passes 12 of 12 runs (``signoff run --only design,bench``, 24 s), with ``line_cycles`` 520 and the overhead unchanged at 10,549 cycles. The port counts below were measured with a scratch Verilator bench of the whole RTL, with release times swept over a ``ring_clk`` period:

=======================================  =========================================================
Case                                     Measured
=======================================  =========================================================
after ``rst_n``, ``clk`` 12.5 ns         transfer at ``ring_clk`` edge 4, ``img_tready`` at ``clk`` edge 7 after it, 228.5 to 278.2 ns
after ``rst_n``, ``clk`` 50 ns           edge 4 and edge 7, 497.0 to 546.7 ns
after ``ring_rst_n``                     first shift and update at edge 3, transfer of the defaults at edge 3
``clk`` stopped through ``rst_n``        ``img_tready`` at the ninth ``clk`` edge after ``clk`` starts, with and without an update made while it was stopped, both acknowledge parities
``test_mode``                            transfer at the first ``ring_clk`` edge after either release
update to acknowledge                    6 ``ring_clk`` edges with ``clk`` at 12.5 ns, 11 at 50 ns
=======================================  =========================================================

Before the change ``img_tready`` rose at the third or fourth ``clk`` edge after the transfer opened at the third ``ring_clk`` edge (125 to 200 ns). The cost is 43 flip-flops in ``config_ring``: its netlist in ``scripts/reset_window`` has 132 on the RTL of 88b8001 and 175 on 201f20f, where Yosys merges the sampled synchronizers' first flops with the ordinary ones of the same reset.

Not checked
===========

* Metastability. Icarus resolves every race one way, so the staging chain's clear of a torn capture is exercised only where the SDF delays tear the capture, and no trial showed a torn commit.
* The timed test runs the unplaced netlist of ``config_ring`` alone. The block's routed netlist was not simulated with timing.
* ``clk`` at 50 ns and a reset that rises inside the other clock's first synchronizer edge (design review H3 and H4) are covered by no run.
