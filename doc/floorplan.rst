=============================
Autofocus block: floorplan
=============================

The ``autofocus`` core is a stack of three macro rows with two logic channels between them, a strip along each outer edge, and the ten SRAMs placed so that every edge with used pins faces a channel or a strip. The covariance banks sit in columns, one column per lane, so that each lane works in the channel beside the data-out edges of its own two macros. The floorplan script (``flow/autofocus/floorplan.tcl``) finds every macro by a pattern on its instance name and computes every location from the core size and the macro sizes, which it reads from the database.

The figures below are from the floorplan of commit b7287c5 (60,386 cells, 537,697 um2 of standard cells at the slow corner).

Outline
=======

The specification defines starting utilization as the synthesized standard-cell area over the core less each macro and its keep-out halo, and sets it to 45%. With cell area *A*, the sum *B* of the macro rectangles grown by their halos, and the aspect ratio 1.5, the core follows directly:

* core area = *A* / 0.45 + *B*,
* height = sqrt(core area / 1.5), width = 1.5 x height,
* height is rounded to whole rows (2.72 um) and width to whole sites (0.46 um).

``flow/outline.tcl`` does this at the start of the floorplan from the netlist in the database, and writes the figures to ``build/autofocus/outline.txt``. The die adds 10.12 um on the west and east sides and 10.88 um on the south and north sides for the pins.

======================  ====================
Quantity                Value
======================  ====================
standard-cell area *A*  537,697 um2
macros with halos *B*   3,072,555 um2
core                    2530.00 x 1686.40 um
die                     2550.24 x 1708.16 um
utilization as defined  45.03%
======================  ====================

The outline is fixed since RTL freeze at the figures above, which ``compute_outline`` gave for the frozen RTL's synthesis. ``flow/autofocus/setup.tcl`` holds them as ``frozen_core``, and the floorplan prints the outline that a later netlist would give beside the one that it uses.

Halos
=====

The halo is the pin-access corridor of a macro edge and is kept free of cells. We size it from the signals that cross the edge. Each signal pin whose net reaches another pin is counted on the nearest edge of the macro, and the corridor must hold one routing track per signal along that edge: met3 (0.68 um pitch) beside a horizontal edge and met4 (0.92 um pitch) beside a vertical edge. Horizontal halos are rounded up to whole rows. Port 0's read data has a net but no load and is not counted.

====================  ==========================  =====  ========
Macro edge (R0)       Signals                     Count  Halo
====================  ==========================  =====  ========
2 KB bottom           din0, wmask0, addr0, addr1  40     27.20 um
2 KB top              dout1, addr1, clk1          35     24.48 um
2 KB left             addr0, csb0, web0, clk0     10     9.20 um
2 KB right            addr1, csb1                 6      5.52 um
1 KB bottom (turned)  din0, wmask0, addr, clk0    42     38.64 um
1 KB top (turned)     dout1, addr1, clk1          34     31.28 um
1 KB left (turned)    addr0, csb0, web0           9      8.16 um
1 KB right (turned)   addr1, csb1                 4      2.72 um
====================  ==========================  =====  ========

The line buffers are turned by 90 degrees, so their bottom and top edges run vertically and take the met4 pitch, while their left and right edges run horizontally and take whole rows. The script computes the same figures from the netlist and the orientation, so a change of pin use moves the halo with it.

Rows are cut at every macro with its halo. A row piece shorter than 14 um would get no tap of its own and is removed, so such slivers are left to routing.

Macro rows
==========

From south to north:

===========  ========================================  =======  ===========
Band         Content                                   y (um)   Height (um)
===========  ========================================  =======  ===========
south strip  row A write edges, clk and rst_n          10.88    28.78
row A        bank0_real, bank1_real, bank2_real in R0  39.66    416.54
channel 1    lanes 0 to 2, capture flops of rows A, B  456.20   169.96
row B        bank0_imag, bank1_imag, bank2_imag in MX  626.16   416.54
channel 2    lane 3, shift unit, sequencer             1042.70  161.92
row C        line0 R270, line1 R90, bank3 pair in MX   1204.62  479.78
north strip  line buffer address edges, bank3 writes   1684.40  12.88
===========  ========================================  =======  ===========

Every macro top edge sits 0.8 um above a multiple of 6.9 um, which lines the macro pins up with the routing grid. Row A is placed from the south edge upwards and row C from the north edge downwards, each rounded to the next allowed height outwards. Row B takes 52% of the height left between them for channel 1, because channel 1 holds three lanes and channel 2 one lane with the shift unit and sequencer. The bank3 pair sits at the line buffers' bottom edge, so above it the north strip is 74.98 um tall and holds bank3's write registers.

In rows A and B the three bank columns start at the same x, so each lane in channel 1 lies over its own column. Each column has a gap of about 100 um to its west, beside the port-0 corner of both banks, for the write registers.

============================  =======  ==========
Gap                           x (um)   Width (um)
============================  =======  ==========
west of bank0                 10.12    99.82
bank0 to bank1                793.04   100.28
bank1 to bank2                1576.42  99.82
east strip over rows A and B  2359.34  180.78
row C west strip (ingest)     10.12    117.76
line0 to line1 (read gap)     525.38   117.24
line1 to bank3_real           1040.12  68.02
bank3_real to bank3_imag      1791.24  60.26
============================  =======  ==========

In row C the two line buffers face each other with their data-out edges across the read gap, which holds the read capture flops and the shift unit's input. ``line0`` writes from the west strip, where ``ingest`` sits by the image pins. The two gaps east of ``line1`` carry lane 3's write buses up to the north strip and are at least 60 um wide. ``bank3_imag`` is flush with its 5.52 um halo at the east edge, so no row is left beside it.

Pins
====

======================================  =====  ===================================
Ports                                   Edge   Place
======================================  =====  ===================================
``img_*``                               west   across row C, beside ``ingest``
``phase_*``                             east   across rows A and B
``ring_*``                              north  the last 200 um before the east end
``clk``, ``rst_n``                      south  mouth of the bank1 to bank2 gap
``test_mode``, ``scan_en``, ``scan_*``  south  the same gap mouth
======================================  =====  ===================================

The middle of the south edge (x = 1275 um) lies under ``bank1_real``. The nearest gap mouth is the one between ``bank1_real`` and ``bank2_real`` at x = 1626 um (351 um away, against 432 um for the gap west of ``bank1_real``), so the clock root turns north into channel 1 at once. Signal pins are on met3 on the west and east edges and on met2 on the north and south edges.

Power grid
==========

The supplies are ``vccd1`` and ``vssd1``, the names of the macros' own supply pins.

* Standard-cell rails on met1 (0.48 um) follow every row.
* Vertical met4 straps, 1.6 um wide every 27.6 um, run in the channels, gaps and strips. The macros block met4, so the straps stop at each macro's halo.
* Horizontal met5 straps, 1.6 um wide every 54.4 um, cross the whole core. Over the upright banks they meet the macros' vertical met4 supply bars through via4.
* The turned line buffers have their met4 bars horizontal, 1.74 um tall, in two pairs of one ``vssd1`` and one ``vccd1`` bar 3.4 um apart, where a regular met5 pitch rarely lands. The script reads the bars' placed positions from the database and lays a pair of met5 straps right over each pair (centres at y = 1193.05 and 1196.45 um, and 1664.97 and 1668.37 um, on the floorplan of this netlist), across the core. A pair is laid by one ``add_pdn_stripe`` call, because pdngen keeps only one net's straps on a layer when single-net calls are mixed.
* pdngen drops a strap that comes within about 3 um of another, so the regular pitch takes the offset that keeps its straps, of both nets, farthest from the turned bars (7.1 um between centres, 5.5 um of clear space). The floorplan stage checks both supplies with ``check_power_grid`` and stops on an open macro pin.
* The block's supply pins are the met5 strap ends on the west and east edges, where the neighbours' grid joins.

Clock plan
==========

``clk`` enters at the gap mouth described above. The tree is laid out from the macro positions: a trunk of inverters runs north up the bank1 to bank2 gap to channels 1 and 2, and out along both channels, to the east strip, to the north strip through the gap between the bank3 macros and to the mouth of the read gap. Taps every 250 um along these routes feed one level of leaf buffers, and clock buffers in front of the taps and gates nearest the pin delay them to within 0.35 ns of the latest port register. Its sinks include the 20 macro clock pins, which are balanced with the flops, and the insertion delay must stay at or below 3.5 ns at every sink at the slow corner. The farthest sinks are those of ``ingest`` and ``normalize`` in the north-west corner, about 3 mm from the pin. ``ring_clk`` enters on the north edge near the east end, above ``config_ring`` in the north-east corner, and drives that unit alone.

Placement
=========

Every unit starts global placement spread over the part of the core that it is given, and the placer runs from there without its own initial placement. The placer's initial placement works by wire length alone and pulled the lanes into one cloud over the middle of the core, far from their banks, which gave paths of 20 ns and more after repair. The start areas are:

=========================================================  =============================================================================================
Cells                                                      Start area
=========================================================  =============================================================================================
lanes 0 to 2                                               channel 1 over the lane's column, the gap west of it, and the south strip under the real bank
lane 3                                                     channel 2 east of ``line1``, the gaps beside both bank3 macros, and the north strip over them
``normalize``, ``twiddle_rom``, ``cordic``, ``phase_out``  the east strip beside rows A and B
``ingest``                                                 the west strip beside ``line0``
``line_buffer``                                            the read gap between the line buffers
``config_ring``                                            fenced in the last 300 um of the north strip, under the ring pins
every other cell                                           channel 2 west of the bank3 pair
=========================================================  =============================================================================================

Each bank's 32 write data registers are held during the first global placement pass in a 60 um band beside its port-0 corner: in the gap west of the bank at the bottom of row A for the real banks and at the top of row B for the imaginary banks, and in the north strip for bank 3. Left free, they sat in the channel on the far side of the macro from their data pins.

The synthesis keeps each instance a module of its own until mapping is done, so that every cell carries its unit's name and no register is shared between lanes. Fences were tried and dropped. The placer takes a region's bounding box as the fence and ignores the macros inside it, so a lane's L-shaped area cannot be expressed, and with single rectangles the channels alone are too small for a lane (about 146,000 um2 of padded cells against 128,000 um2 of channel). The target density is 0.60 with one site of padding on each side of every cell, which the placer raises to 0.72, the utilization of the free area.

Global placement then runs a second pass from the first one's positions, without the regions, with partial placement blockages that fill the row gaps to at most 25%: the three gaps of each of rows A and B (above the write register bands) and the two gaps east of ``line1``. The whole north strip is blocked for cells in that pass, over the line buffers and over the bank3 pair, where only the fixed write registers of bank 3 and ``config_ring`` stay. Left open over bank 3, the strip took about a third of lane 3's cells, which split the lane across row C, and the global route took those nets over the bank3 macros and ``line1`` (runs/global_route.rst). The gaps and that strip carry every crossing between the rows, and filled to the core's density by the lanes they ran out of vertical tracks (runs/global_route.rst). The blockages are removed after the pass, because the taps in the north strip would fail the legality check. The placer gives a region a negative utilization when partial blockages are present, which is why the regions and the blockages are in separate passes. The fenced ``config_ring`` cells and the held write registers are fixed in place during the second pass and freed after it. Left free there, ``config_ring`` drifted 1.8 mm west of the ring pins, and ``ring_dout`` missed its budget by 1.168 ns at placement.

Global placement is a stage of its own (``2_1_global.odb``), which stitches the scan chains and checks supplies and constraints. Repair and legalization follow in ``2_place.odb``. Repair puts wire buffers along nets that cross the macros, so legalization may move a cell up to 800 um sideways and 500 um vertically.

Scan
====

After the floorplan every flop is swapped for its scan twin of the same drive, with SCE on ``scan_en``. After global placement the ``clk`` flops are ordered along a serpentine over 136 um bands of the core and cut into chains 0 to 6 of equal length. Chain 7 holds the ``ring_clk`` flops in the same serpentine order, with the falling-edge ``ring_dout`` register inserted after its nearest rising-edge neighbour and never at either end. The ring flops sit in the north-east corner and the scan pins on the south edge, about 2.5 mm apart, so a falling-edge flop at either end of the chain would have only 2.5 ns of the 22.5 ns port budget left for that wire. The stitching report gives its position in the chain. No chain ends on a synchronizer's first stage, because that stage would then drive a port as well as the next flop. The tie cell that held each ``scan_out`` low in the RTL is removed and the port takes the chain's last Q.
