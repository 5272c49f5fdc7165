==========================
Placement on the floorplan
==========================

Runs on the full netlist (62,094 cells after the adder mapping, 63,132 before), core 2508.38 x 1672.80 um, eight threads.

Seeded regions diverged
=======================

The first placement script started each lane's registers spread over a region beside its bank column, and each SRAM wrapper's ``read_data`` flops in a 12 um band outside the macro's data-out halo. Fenced regions kept every other cell out of them, which the channels cannot afford (GPL-0301 at 163% utilization). Ten capture fences stopped the placer:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
   relative to minimum,and the HPWL has significantly worsened.

Seeded starts without fences, at target densities of 0.60 and 0.70, reverted to a snapshot at an overflow of about 0.23 with 621 cells left on the macros. Repair then took about 30 minutes (2,703 buffers, 2,699 resizes) and legalization ran for more than 15 minutes before the run was stopped.

Plain global placement
======================

The cause is the start, not the floorplan: the seeded cells pull their nets' other cells across the macros, and the density force cannot push them back through the 100 to 160 um channels. Global placement is now driven by wire length alone, at a target density of 0.60 with one site of padding on each side (the placer raised the target to 0.73, the utilization of the free area with padding). It converged in about three minutes:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    72.297 %
   [INFO GPL-1014] Final placement area: 779072.52 (+0.00%)
   place: 260 of 62084 cells on macros after global placement
   global: worst setup slack -252.527 ns, total -170628.235 ns

The slack is before any buffering: the core reset and ``scan_en`` each drive more than 8,000 pins. The eight chains were stitched (seven of 1,174 to 1,176 flops on ``clk``, one of 92 on ``ring_clk`` ending on the falling-edge ``ring_dout`` register), every mode's constraints were clean, and ``signoff --early`` on this database passed (lock, placement taps, constrained, exceptions, sdc).

========================  =================  ===========
Figure                    Seeded regions     Plain
========================  =================  ===========
global placement          diverged, stopped  converged
cells on macros after GP  621                260
stage time                over 45 min        about 3 min
========================  =================  ===========

Repair and legalization
=======================

The run of ``make place`` on commit 6517a75's scripts (started before the split into two stages, same commands) took about 65 minutes in ``repair_design`` and then legalized every cell with the larger window:

.. code-block:: text

   [INFO RSZ-0039] Resized 10977 instances.
   [INFO RSZ-0038] Inserted 13651 buffers in 9278 nets.
   max displacement          426.1 u
   [WARNING PSM-0039] Unconnected instance u_line_buffer.u_line0.macro/vccd1 at location (314.670um, 1430.710um).
   [WARNING PSM-0039] Unconnected instance u_line_buffer.u_line1.macro/vccd1 at location (817.910um, 1430.710um).
   [ERROR PSM-0069] Check connectivity failed on vccd1.

The grid check then stopped the stage: the met5 straps over the turned line buffers' horizontal supply bars do not reach ``vccd1`` of either line buffer (the met4 bars at y 1195.6 and 1664.1 um are reported as unconnected shapes). This is design review finding R9, still open in the grid script. ``vssd1`` passed.

Timing of the legalized database (``2_3_detail.odb``), read again with the committed func SDC, placement parasitics, slow corner, ideal clocks:

.. code-block:: text

   worst slack max -20.071
   tns max -4401.252
   worst slack min 0.103
   lane[3].u_lane.bc_low[22]$_DFF_P_/D   11.65   31.72  -20.07 (VIOLATED)

The worst clk path ends in lane 3's multiplier. It was not analysed before the session ended, nor the congestion map. Likely causes to check first: lane 3 placed away from its banks now that no region holds it, and the 13,651 repair buffers on long nets across the macros.

==============  ===========  ===============================
Figure          Global (CI)  Legalized
==============  ===========  ===============================
WNS func, slow  -252.5 ns    -20.07 ns
TNS             -170,631 ns  -4,401 ns
hold, fast      \-           +0.103 ns
grid            \-           vccd1 open at both line buffers
==============  ===========  ===============================

The placement goal (WNS of -0.625 ns or better) is missed by far.

Seeded start, per-instance synthesis and the scan enable tree
=============================================================

The picture of the plain placement showed why the legalized timing was so far off: every lane was smeared over half of the core, lane 2 partly over bank 0's column and lane 0 along the west edge and in channel 2. Two changes hold each lane to its column:

* Synthesis keeps each instance a module of its own until mapping (``read_slang --keep-hierarchy``, cells renamed per module, flattened after ABC). Every cell now carries its unit's name, and no register is merged across lanes any more (290 more flops, 515,806 um2 against 502,308 um2).
* Global placement starts every unit spread over its own area of the floorplan and skips the placer's initial placement (table in doc/floorplan.rst). Fences were tried first and failed at once: the placer takes a region's bounding box, so lane 0's fence covered both of its banks and 31,089 cells ended on macros.

Repair took 65 minutes because ``scan_en`` was one net of 8,700 pins, so every resized flop made the timer visit all of them again (seen by sampling the running process: ``FindNetCaps`` under ``GraphDelayCalc::findDelays``). Placement now splits ``scan_en`` by location into 264 buffers in two levels before repair (``flow/fanout.tcl``). The same repair then takes 15 minutes, and the whole place stage 16.

.. code-block:: text

   global: 11495 cells seeded for ^lane\\\[0\\\]\.u_lane\.
   place: 170 of 62535 cells on macros after global placement
   fanout: scan_en split by 264 buffers in 2 levels
   [INFO RSZ-0038] Inserted 9823 buffers in 8843 nets.
   max displacement          390.1 u
   [INFO PSM-0040] All shapes on net vccd1 are connected.
   [INFO PSM-0040] All shapes on net vssd1 are connected.
   place: worst setup slack -7.585 ns, total -1559.452 ns

==============================  ===========  =======================
Figure                          Plain start  Seeded start
==============================  ===========  =======================
cells on macros (GP)            260          170
global placement                3 min        33 s
repair and legalization 65 min  15 min
WNS func, slow                  -20.07 ns    -7.585 ns
TNS                             -4,401 ns    -1,559 ns
grid                            vccd1 open   both supplies connected
==============================  ===========  =======================

Paths that remain
-----------------

The worst paths are now logic depth inside the lanes, with 2 to 4 ns of wire on top. Worst slack by group on the legalized database (every lane alike):

===============================================================  ========  =========
Start to end                                                     WNS (ns)  Endpoints
===============================================================  ========  =========
``m2_negate`` to ``product_re`` (carry-save, 33-bit add, shift)  -7.59     127
``m2_negate`` to ``product_im``                                  -5.33     102
``b_re`` to ``bc_high`` (16 by 8 half product)                   -5.19     48
``b_im`` to ``bd_high``                                          -4.70     45
``result_im`` to ``u_sequencer.held_sum_im``                     -4.04     8
``sum_keep`` to ``sum_re``, ``sum_im`` (column accumulators)     -2.25     21 each
``u_shift.sweep_kind`` to ``read_address``                       -2.23     4
``u_sequencer.scratch`` to ``scratch_write_data``                -1.81     11
``u_config_ring.ring_dout`` to ``ring_dout`` (port)              -1.56     1
``u_cordic`` iterations                                          -1.06     3
===============================================================  ========  =========

A half-product path has about 30 cells, mostly small XOR and AOI cells at 0.4 to 0.9 ns each, and only a few wire buffers. Timed without wires on the synthesized netlist, ABC's delay target decides much of it: at ``-D 12500`` the product path has -1.40 ns and the half product +0.51 ns, at ``-D 7000`` +1.88 ns and +2.05 ns, for 0.8% more area. The multiplier and the combine stage are being split over two stages each in the RTL.

Pipelined lanes and setup repair at placement
=============================================

With the lanes' multiplier split over two more stages (commit 890e013) and ABC mapping for 7 ns, the legalized placement reached WNS -4.924 ns and TNS -430 ns. The worst group is now the combine stage's 33-bit carry-propagate add with the product shift (about 17 gate levels and 4 ns of wire buffers).

Setup repair was then added to the place stage, ahead of legalization, against the placement margin of 0.40 ns. The first run let repair rebuffer, and it hung about 40 ``buf_1`` cells on one carry path (``rebuffer11055`` to ``rebuffer11087``), all at one spot. Its own estimate ended at -2.259 ns, but legalization spread the chain and the path came out at -11.881 ns. Without rebuffering (``-skip_buffering``: sizing, pin swaps and cloning only) the stage gives:

.. code-block:: text

   [INFO RSZ-0034] Found 10325 slew violations.
   [INFO RSZ-0038] Inserted 9514 buffers in 8766 nets.
   max displacement          350.2 u
   place: worst setup slack -2.120 ns, total -104.183 ns

==============  ===============  ================  ======================
Figure          No setup repair  With rebuffering  Sizing, swaps, cloning
==============  ===============  ================  ======================
WNS func, slow  -4.924 ns        -11.881 ns        -2.120 ns
TNS             -430 ns          -259 ns           -104 ns
stage time      18 min           20.5 min          19 min
==============  ===============  ================  ======================

Remaining groups: the combine add (-2.12 ns on ``product_re``, -1.62 ns on ``product_im``), the sequencer's four-lane sum (-1.63 ns), ``ring_dout`` to its port (-1.32 ns, because the placer pulled ``config_ring`` to the west corner, 2.3 mm from the ring pins) and the column-sweep accumulators (-0.62 ns). The placement goal of -0.625 ns is still missed.

Ring fence, reset tree and a second add split
=============================================

Two placement changes followed the path list:

* ``config_ring`` is fenced during global placement in a single rectangle at the east end of the north strip, under the ring pins, where there is no macro. Its cells now average (2296, 1651) um, and ``ring_dout`` no longer misses its port budget.
* The synchronized core reset (556 pins) gets a buffer tree by location before repair, like ``scan_en`` (34 buffers in two levels).

On the same synthesized netlist the place stage then gives WNS -2.401 ns and TNS -153.7 ns, against -2.120 ns and -104.2 ns without the two changes. The difference is placement noise on the lanes' paths: the worst group is again the combine add (-2.40 ns on ``product_im``, -2.06 ns on ``product_re``), followed by the image stream's ``img_tvalid`` to ``u_ingest.lines_left`` (-1.92 ns) and the column accumulators (-1.41 ns).

A further RTL round split the combine stage's 33-bit add into two halves and the sequencer's four-lane sum into a carry-save reduction and an add, one more cycle each. The bench, coverage and mutants held (25 of 30, 17 of 20), but timed without wires the new half stages came out at 9.1 to 10.0 ns, no faster than the whole add. The 17-bit low half is mapped as a chain of ``maj3_1`` cells at about 0.9 ns each, although a lone 17-bit add synthesized with the same options becomes a Kogge-Stone tree ten gates deep, and ABC's target (5 or 7 ns) changed none of the figures. The split was not kept: the logic depth of these adds is set by the synthesis script (the ``-arith_tree`` full-adder chains), and that is the next thing to change. Synthesis without ``-arith_tree`` was tried on the split RTL and moved the groups by -0.5 to +1.4 ns without wires, no clear gain either.

Placement timing met
====================

Four changes together brought the placed block to the timing goal (``make place``, 4 threads, commit 26a1424):

* ABC's script keeps the prefix adders (runs/synthesis.rst). The lanes' adds had been carry chains of 20 gates.
* The CORDIC runs without stalls behind an eight-word output queue, and its ``in_ready`` is a register. Before, the phase stream's back-pressure fanned out to the enables of all 949 CORDIC flops and then crossed the core to the sequencer's drain counter (-1.57 ns).
* ``ingest`` registers the image stream at the port, and ``img_tready`` is a flop that looks one sample ahead. The port budget leaves 7.1 ns, and ``img_tvalid`` had run through the line and tile counters (-3.90 ns).
* The transition limit in the constraints is the cells' own 1.5 ns at the slow corner instead of 0.75 ns. Most repair buffers were there for slew alone.

.. code-block:: text

   [INFO RSZ-0034] Found 3788 slew violations.
   [INFO RSZ-0038] Inserted 3290 buffers in 3422 nets.
   [INFO RSZ-0094] Found 40 endpoints with setup violations.
   max displacement          276.3 u
   place: worst setup slack 0.063 ns, total 0.000 ns

==================================  ===========  ===========
Figure                              f44f792      26a1424
==================================  ===========  ===========
synthesized cells                   60,804       60,386
synthesized cell area               510,232 um2  537,697 um2
core                                2512.06 x    2530.00 x
                                    1675.52 um   1686.40 um
repair buffers (slew and cap)       8,988        3,290
placed cell area                    770,702 um2  703,530 um2
of which buffers                    171,652 um2  86,910 um2
placed utilization of free area     67.9%        58.9%
WNS func, slow, ideal clocks        -2.401 ns    +0.063 ns
TNS                                 -153.7 ns    0
==================================  ===========  ===========

The effect of the transition limit alone was measured by repair on one global placement (commit e06bd22's netlist): 10,077 buffers and 11,354 resized cells at 0.75 ns (835,767 um2 after repair, WNS -4.85 ns before setup repair), 3,276 buffers and 4,134 resized cells at 1.5 ns (712,422 um2, WNS -1.67 ns). The macros' inputs keep their own library default of 0.5 ns. The free area is the core less every macro and its halo (1,194,037 um2 on this outline).

The clock is still ideal here. Hold and the clock tree's share of the margin are judged at the tree stage.

Write registers at the port-0 corners
=====================================

The global route of the timed placement (runs/global_route.rst) took many write data nets straight over the macros. Each lane's ``write_real_data`` registers sat in channel 1, on the far side of the real bank from its data pins, which run along the bank's south edge. The global placement stage now holds each bank's 32 write data registers in a 60 um band beside its port-0 corner (an inclusive region, removed after global placement), as the plan places them: in the gap west of the bank at the bottom of row A for the real banks, at the top of row B for the imaginary banks, and in the north strip for bank 3.

.. code-block:: text

   global: 32 cells of write_real_1 held at (793, 11) to (893, 100)
   global: 32 cells of write_imag_1 held at (793, 983) to (893, 1043)
   place: worst setup slack -0.180 ns, total -0.180 ns
   cts: clk slow sinks 9930 insertion delay 1.454 to 3.214 ns, spread 1.760 ns
   cts: worst setup slack 0.269 ns, worst hold slack 0.034 ns

==================================  ===============  ===============
Figure                              Registers free   Held at corners
==================================  ===============  ===============
placed WNS, ideal clocks            +0.063 ns        -0.180 ns
placed cell area                    703,530 um2      703,024 um2
after the tree, setup / hold        +0.324 / +0.041  +0.269 / +0.034
insertion delay, slow               1.28 to 3.27 ns  1.45 to 3.21 ns
global route overflow (30 extra)    54,059           46,584
==================================  ===============  ===============

The placed slack stays inside the goal of -0.625 ns, and the tree stage ends with setup met. The overflow figure with the registers held was measured on the same netlist from a copy of the stage script (commit 8cb8476's netlist, ``2_place`` without a tree), the same way as the figure without.

Gap blockages and the ring fence
================================

The second global placement pass with the row gaps at 40% (runs/global_route.rst) moved the placed slack from -0.180 ns to -1.168 ns. The cause was not the gaps: that pass runs without regions, and ``config_ring`` left its fence and drifted to the west corner, so ``ring_dout`` crossed the die through seven wire buffers. The fenced ring cells and the held write registers are now fixed in place during the second pass. The figures below are from the release run of commit eaa0b1e (``make signoff`` from a clean clone, 10 threads), and a 4-thread run of the same commit gave the same figures.

.. code-block:: text

   place: 150 of 60376 cells on macros after global placement
   place: worst setup slack -0.338 ns, total -0.338 ns
   cts: clk slow sinks 9930 insertion delay 1.779 to 3.306 ns, spread 1.527 ns
   cts: worst setup slack -0.490 ns, total -0.490 ns

======================  ===========================================================  ==========
Path group              Worst path at placement                                      Slack (ns)
======================  ===========================================================  ==========
``clk``                 ``u_ingest.dropping`` to ``u_ingest.port_ready``              -0.338
``ring_clk``            ``u_config_ring.ring_dout`` to the ``ring_dout`` port         +1.116
crossings (max delay)   ``u_config_ring.status_held[5]`` to ``status_ring[5]``        +9.657
reset recovery          ``u_core_reset.stages[1]`` to ``lane[2].u_lane.folded[29]``   +7.489
======================  ===========================================================  ==========

The only violating endpoint is the port-ready register of ``ingest``. Two gates of its path (``u_ingest.cell695`` and ``cell696``) are placed in the north-east corner at x = 2,502 um, beside the fenced ``config_ring``, while the rest of ``ingest`` sits in the west strip, so the path runs along the north strip through 13 wire buffers and back through 5 more. Why the placer pulls them there was not traced. The slack is inside the goal of -0.625 ns at placement, and the tree stage ends at -0.490 ns on that path. Placement picture (``scripts/unit_map``, commit eaa0b1e):

.. image:: placement.png
