=====================================
First synthesis and the lane count
=====================================

Runs: ``make synth`` on commit 3ce2a8d (first full RTL) and on commit 593179c (adder mapping), flat, mapped at ss, 1.60 V, 100 C.

Cell count
==========

=======================================  ========  ============  ======
Run                                      Cells     Cell area     Flops
=======================================  ========  ============  ======
first full synthesis (3ce2a8d)           67,275    525,155 um2   8,807
RTL after the datapath's last changes    63,132    505,210 um2   8,320
Booth, adder trees, Kogge-Stone          62,094    502,308 um2   8,320
=======================================  ========  ============  ======

The plan estimated about 38,000 cells at four lanes. Each lane holds about 1,470 flops and 10,500 to 15,000 cells, and the CORDIC 949 flops, so the lanes are about two thirds of the block.

The lane count stays at four:

* the throughput goal is at most 546 cycles a line, and a line takes 520 cycles at four lanes, 693 at three and 1,040 at two,
* the band order, the address map and the twiddle step of the RTL are built for four lanes, and two or three would need another band order and memory map.

The locked limits plan 76,000 cells, twice the requirements' estimate. signoff's size check passes against 76,000 and would fail against 38,000 (the 1.5x bar is 57,000). This stands in signoff/pending as ``planned_cells``.

Adder mapping
=============

With Yosys's default mapping, the complex multiplier's five-term sum in ``mac_lane`` came out as a ripple of ``maj3`` cells. A quick timing run on the netlist (ss, ideal clocks, no wires, 375 ps uncertainty, 5% late derate) gave:

.. code-block:: text

   lane[3].u_lane.product_re[19]$_DFF_P_/D   11.80   18.44   -6.63 (VIOLATED)

With ``synth -booth -arith_tree -extra-map +/choices/kogge-stone.v`` the same report gave:

.. code-block:: text

   lane[3].u_lane.product_im[17]$_DFF_P_/D   11.79   13.42   -1.62 (VIOLATED)

Of the remaining 13.4 ns, 4.3 ns is a chain of five ``buf_1`` cells that ABC put on one 50-load register output, which repair after placement resizes. The cell count fell by 1,038.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
worst clk path, ideal    -6.63 ns    -1.62 ns
cells                    63,132      62,094
=======================  ==========  ==========

Not checked: timing with scan flops and placed wires, which the placement record gives.

Adders through ABC
==================

The placed design still missed by 2.4 ns on 32- and 33-bit adds (runs/placement.rst), and each of them was a chain of about 20 ``a31oi``, ``o311ai`` and ``maj3`` cells. A 32-bit register-to-register add synthesized alone showed the cause. The Kogge-Stone map leaves Yosys as a prefix network, and ABC's stock script (``dc2`` and ``&dch`` before ``&nf``) rewrites it for area into a carry chain, whatever delay target it is given (``-D`` 1500 to 7000 gave the same netlist):

==============================================  =====  ===========  ==========================
ABC script, 32-bit add alone                    Cells  Area (um2)   Register to register, ss
==============================================  =====  ===========  ==========================
stock, ``-D 3000``                              279    3,292        8.01 ns
``strash; dch -f; map -D 3000``, sizing         492    3,842        3.49 ns
``&st; &dch -f; &nf -p -D 3000``, sizing        378    3,502        3.37 ns
==============================================  =====  ===========  ==========================

``flow/synth.tcl`` now writes the last script with a 4 ns target and hands it to ABC. On the whole block, timed without wires (ideal clocks, ss, 375 ps uncertainty, 5% late derate, ``sta`` on the netlist):

================================  ==============  ==============  ==============
Endpoints                         stock, 7 ns     script, 4 ns    script, 6 ns
================================  ==============  ==============  ==============
lane ``product_re``               9.49 ns         5.72 ns         6.25 ns
lane ``sum_im``                   10.58 ns        6.03 ns         6.92 ns
sequencer ``held_sum_im``         10.36 ns        5.07 ns         5.92 ns
lane ``write_imag_data``          10.36 ns        5.79 ns         6.43 ns
worst ``clk`` path                10.58 ns        6.95 ns         7.44 ns
cells                             60,814          62,875          62,875
cell area                         510,232 um2     544,860 um2     541,855 um2
================================  ==============  ==============  ==============

The deepest ``clk`` path is now the shift unit's read address (6.95 ns). The cell area grew by 6.8%, and the outline grows with it (core 2534.60 x 1689.12 um at 45.08%).

On the placement (``make place``, 4 threads), the lanes' product and accumulator paths, which had missed by up to 2.4 ns, now meet with 0.1 to 0.5 ns to spare, and 51 endpoints miss before setup repair instead of 377. What is left is the image stream's input path into ``ingest`` (``img_tvalid`` to ``lines_left``, -3.90 ns after repair) and the CORDIC's ready into the sequencer's drain counter (-1.57 ns):

.. code-block:: text

   place: worst setup slack -3.902 ns, total -42.158 ns

Placed cell area is 836,442 um2 (buffers 179,639), 69.2% of the core less macros and halos.

Iterative CORDIC
================

After RTL freeze the CORDIC was changed from 16 unrolled stages to one stage used 16 times, for the placement reasons given in runs/global_route.rst. ``make synth`` on the changed RTL (trial worktree, the same script):

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
cells                       60,376       53,353
cell area                   537,697 um2  479,933 um2
``u_cordic`` cells          9,213        2,094
==========================  ===========  ===========

The CORDIC count is of the cells whose names begin with ``u_cordic.`` in the synthesized netlist. The whole netlist lost 7,023 cells, a little less than the CORDIC's 7,119, because synthesis shares and sizes differently around it.

Area of one lane
================

To see how far the lanes could shrink, ``mac_lane`` of commit c2bb6d0 was synthesized alone with ``flow/synth.tcl`` (``TOP=mac_lane``, the same ABC script, before scan). It comes to 96,694 um2 in 10,832 cells, of which 1,833 are flops and 17 are clock gates:

=========================================  ==========  =====
Part                                       Area (um2)  Share
=========================================  ==========  =====
flops                                      37,508      39%
the four Booth arrays                      32,684      34%
combine, adders, muxes and step decode     26,502      27%
=========================================  ==========  =====

The flops are the vector copy (512), the sweep sums (256), the Booth arrays' carry-save outputs (244), the combine's carry-save outputs (128) and the pipeline, window, read and write registers. The Booth arrays' share is the area that went away when their operand bits were wired straight to the output registers in their place.

Two changes were tried on the same synthesis, in a scratch copy of the RTL:

* Rows of 17 bits with an inverted sign bit and one constant row, in place of rows sign-extended to 33 bits, which gives the same sum modulo 2^33 (checked for every 17-bit row value and each of the eight row weights by a scratch script, not kept): 93,720 um2, 3.1% less. ABC had already shared most of the copied sign bits.
* 564 flops carry an enable in their netlist names (operand, window, read address and write registers), and load through a multiplexer. Clock gates in their place would save roughly one ``mux2`` each, about 6% of the lane, not measured.

The flops are more than a third of the lane and the multipliers another third, and these changes together would take about a tenth off a lane, where a lane would have to shrink by about half to fit beside its banks (runs/detailed_route.rst, section "Tracks against wire"), and by about a third to give the frozen outline the placeable area per cell of the smaller probe that routed (runs/larger_core.rst). Neither change is in the RTL.
