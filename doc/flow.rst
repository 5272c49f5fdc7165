=============================
Autofocus block: flow library
=============================

The flow library takes a block from RTL to a signed-off layout with OpenROAD and Yosys, driven by make. It is written for the ``autofocus`` block and for every later block of the sonar processor, so the stage scripts are common and each block keeps its own setup, floorplan, power grid, placement, clock and ECO files under ``flow/<block>/``. Every stage reads the previous stage's database and writes its own, so a stage can be rerun alone.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 12 28 22 38

   * - Target
     - Scripts
     - Database
     - Work
   * - ``tech``
     - ``flow/tech.py``
     - ``build/tech/``
     - LEF, Liberty and cell lists from the installed kit
   * - ``synth``
     - ``flow/synth.tcl``
     - ``build/synth/autofocus.v``
     - synthesis at the slow corner, each instance mapped on its own, flattened at the end
   * - ``floorplan``
     - ``flow/autofocus/floorplan.tcl``, ``pdn.tcl``, ``flow/scan.tcl``
     - ``1_floorplan.odb``
     - outline, macros, rows, taps, pins, scan flops, power grid
   * - ``global``
     - ``flow/autofocus/global_place.tcl``
     - ``2_1_global.odb``
     - seeded global placement, scan stitching, constraint check
   * - ``place``
     - ``flow/autofocus/place.tcl``
     - ``2_place.odb``
     - repair, legalization, supply and constraint checks
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/autofocus/clock.tcl``
     - ``3_cts.odb``
     - clock trees, setup and hold repair on propagated clocks
   * - ``groute``
     - ``flow/groute.tcl``, ``groute_repair.tcl``, ``groute_settings.tcl``
     - ``4_1_groute.odb``, ``4_groute.odb``
     - global route, clock trunk first; then, in a new session, repair on routed lengths and antenna diodes when it does not overflow, and the stage's reports
   * - ``route``
     - ``flow/droute.tcl``
     - ``5_route.odb``
     - detailed route; an antenna round when it is clean
   * - ``final``
     - ``flow/finish.tcl``, ``flow/stream.py``
     - ``6_final.odb``, ``6_final.gds``
     - fill, final checks, extraction, timing, GDS
   * - ``views``
     - ``flow/views.tcl``
     - ``views/``
     - hand-off views
   * - ``eco``
     - ``flow/autofocus/eco.tcl``
     - ``7_eco.odb``, ``7_eco.gds``
     - timing ECO round on the finished block
   * - ``handshake``
     - ``flow/autofocus/eco.mk``, ``flow/eco_match.py``, ``flow/autofocus/eco_handshake.tcl``, ``eco_handshake_finish.tcl``, ``eco_route.tcl``
     - ``7_handshake.odb``, ``7_handshake.gds``
     - the configuration handshake change as a functional ECO on ``6_final.odb``
   * - ``handshake-views``
     - ``flow/views.tcl``
     - ``views_7_handshake/``
     - hand-off views of the changed block

The databases sit in ``build/autofocus/``, and each stage also writes its netlist and reports (``<stage>.corners.rpt``, ``<stage>.clock.rpt``, ``<stage>.timing.rpt``) beside them. ``flow/common.tcl`` loads a stage (database, both corners, layer RC table, functional SDC) and saves it, and ``flow/stages.tcl`` holds what the stages after placement share: tree and slack reports, extraction and GDS streaming.

Synthesis maps at the slow corner with ABC's own script in ``flow/synth.tcl`` (``&st; &dch -f; &nf -p`` for a 4 ns target, then buffering and sizing). ABC's stock script first rewrites for area, which folds the Kogge-Stone adders back into carry chains whatever delay target it is given (runs/synthesis.rst).

Timing runs at two corners in one session, which every repair sees:

======  ================  =========================  ================
Corner  Cells             SRAMs                      Extraction rules
======  ================  =========================  ================
slow    ``ss_100C_1v60``  typical view, derated 10%  maximum RC
fast    ``ff_n40C_1v95``  typical view, derated 10%  minimum RC
======  ================  =========================  ================

Technology set-up
=================

``flow/tech.py`` builds the technology at build time under ``build/tech/`` from the installed sky130_fd_sc_hd and sky130_sram_macros kits. It copies nothing into the repository. It only removes cells, and only these:

* isolation, level-shifter, keep-alive, bleeder and other low-power cells (``lpflow_*``) and the probe cells, which are removed from Liberty and LEF;
* clock buffers and inverters (``clkbuf_*``, ``clkinv_*``, ``clkinvlp_*``), which stay in the views but are allowed only while the clock tree is built;
* delay cells (``dlygate*``, ``dlymetal*``, ``clkdlybuf*``), which are allowed only in hold repair.

The cell list ``build/tech/cells.txt`` names every cell with its class and views. From the kit on this machine it holds 437 cells: 375 logic cells, 12 clock cells, 14 delay cells and 36 removed cells. Each stage sets its own don't-use list from it:

=========  =====================================  =======================
List       Not used                               Stages
=========  =====================================  =======================
``synth``  clock, delay, clock-gate, latch, scan  synthesis
``place``  clock, delay                           placement, setup repair
``cts``    delay                                  clock tree synthesis
``hold``   clock                                  hold repair
=========  =====================================  =======================

The SRAM views are run-time copies. Their Liberty loses the 0.04 ns transition limit on address and mask pins, which no cell in the kit meets, and their library default of 0.5 ns holds every macro input instead. The SDC's own transition limit is the standard cells' 1.5 ns at the slow corner. Their LEF gains an antenna gate area on every input, so that antenna repair protects the SRAM gates.

Signals route on met1 to met4, and the power grid uses met4 and met5.

Layer RC table
==============

Before routing, wire parasitics are estimated from ``flow/layer_rc.tcl``, which ``flow/layer_rc.py`` writes from the OpenRCX maximum-RC rules of the kit. For each layer the table takes the rules' resistance and a capacitance per um for a wire with a same-layer neighbour at minimum spacing on half its length and wiring on the layer above on half its length. Via resistances come from the technology LEF.

The table is held to two rules on the routed block (requirement 4), which ``scripts/rc_correlation.tcl`` measures:

* On each of met1 to met4, the wire capacitance from the global routes and the table is within 10% of the extracted capacitance on that layer. Extraction gives one capacitance for each net, so the extracted capacitance per um of each layer is fitted by least squares over all signal nets from their routed length on each layer (nets with a non-default rule would be left out, and the flow gives none).
* At the 200 endpoints with the worst extracted setup slack, the slack from the global-route estimate is within 500 ps of the extracted slack.

The global router counts each net's length between gcell centres. On the second release run's routed block its met1 and met2 lengths were 35% and 45% longer than the routed wire, while the fitted capacitance per um stayed within 14% of the table on every layer. The estimates from the global-route stage on therefore use a second table, ``flow/layer_rc_groute.tcl`` (``flow/layer_rc.py --global-route``), in which each layer's resistance is scaled by the routed length over the global-route length and its capacitance is the fitted capacitance per um scaled the same way. The measured figures are typed into the generator. Placement and the clock tree keep the first table, because their Steiner estimates do not carry the router's excess length. ``scripts/rc_correlation.tcl`` holds the second table to the two rules.

Margin table
============

``flow/margins.tcl`` gives each stage through global routing a setup margin, which repair at that stage aims for above the 375 ps of clock uncertainty:

=========  =======  ====================================================
Stage      Margin   Not yet seen at that stage
=========  =======  ====================================================
floorplan  0.60 ns  placement, scan, clock tree and repair buffers
place      0.40 ns  clock skew and the tree's displacement of cells
cts        0.25 ns  detours of routed wires, estimate against extraction
grt        0.10 ns  estimate against extraction
=========  =======  ====================================================

The rule (requirement 5) is that no endpoint that met the tree stage's margin after clock tree synthesis fails at sign-off. ``scripts/margin_check.tcl`` times every functional endpoint at the slow corner after the tree (placement estimate, propagated clocks) and on the routed block with extracted parasitics, and fails on any endpoint that met the margin before and has negative slack after. It also prints the largest post-tree slack among the failing endpoints, which is the smallest margin that would have kept the rule, and the largest loss of slack from the tree to extraction. The margins are chosen from those two figures.

Clock tree
==========

``clk`` enters at the mouth of the row A gap nearest the middle of the south edge and ``ring_clk`` on the north edge. ``flow/autofocus/clock.tcl`` lays the whole ``clk`` tree out from the macro positions, and the tree builder makes only the ``ring_clk`` tree:

* Ten stations in the gaps and channels, each driven by one ``clkinv_16`` on a bare wire from its parent: the junctions of the bank1 to bank2 gap with channels 1 and 2, the far ends of both channels, the east strip, the north strip and the mouth of the read gap between the line buffers.
* 40 taps every 250 um along the channels, in the row gaps, the row C gaps and the north strip. A tap's driver sits at its station. Every flop joins its nearest tap, and each tap's flops are grouped by halving their box until a group holds at most 24 and spans at most 150 um (half perimeter), with one ``clkbuf_16`` at the centre of each group, even where the tap has one group only.
* Clock gates hang on their station's net. A gate with more than 32 flops is copied, each copy taking a group of its flops with the same enable and test enable. A gate with more than 8 flops drives one ``clkbuf_16``, which drives leaves of at most 16 flops and 150 um each. Driving up to 32 flops from its own output, a gate left more than 0.75 ns of clock slew at ss on most of its flops. Driving its span-limited leaves itself, a gate's wire spread over the sequencer and its flops came 0.35 ns later than any tap's. The sign-off limit on clock slew is 150 ps at tt, and at the tree stage 4 clock pins miss it, against 680 with leaves of 32 flops and no span.
* Sign-off holds the registers on port paths to within 500 ps of the mean arrival of every register of the clock, and the image and phase stream registers sit at the far ends of the trunk. After the leaves are built, every branch (a tap's driver or a clock gate) whose earliest sink comes more than 0.35 ns before the latest port register gets a ``clkbuf_2`` in front of it, beside it, a round at a time, until none is early. On the placement of commit 2533c16 that took about 200 buffers in seven rounds and moved the tree from 1.73 to 3.24 ns (mean 2.58 ns, port registers 2.98 to 3.09 ns) to 2.72 to 3.41 ns (mean 2.91 ns, port registers at most 3.12 ns).
* Tap and gate drivers below an odd number of inverters are inverters themselves, so that every flop sees the clock in phase.
* The 20 SRAM clock pins are taken off ``clk`` while the tree is built and then join the leaf net whose driver is nearest to them.
* Every clock net keeps the default routing rule. With a double-spacing rule on the trunk nets, the global router took the rule off one congested net after another (GRT-0273) and started its extra iterations again each time, so a route did not finish (runs/global_route.rst).

``ring_clk`` gets its own small tree below its entry buffer. After the tree is built the SDC is read again with ``::clock_tree_built`` set, so that the port budgets count from the registers' mean clock arrival, and only then is timing repaired.

Insertion delay at the slow corner must stay at or below 3.5 ns at every sink, macros included. ``scripts/insertion_delay.tcl`` measures the late arrival of the rising clock edge at every flop and macro clock pin, with the SDC's derates, and fails on any sink over the limit or any sink that no clock reaches.

Repair and routing
==================

* Before repair, placement splits ``scan_en`` (about 8,700 pins) by location into a tree of ``buf_8`` cells, at most 40 pins on each (``flow/fanout.tcl``). Repair would otherwise grow it one buffer at a time, and every flop that it resized made the timer visit all 8,700 pins again, which took repair from 15 to 65 minutes.
* Every input and output port gets a buffer of its own, and every tied pin a tie cell beside it (``buffer_ports``, ``repair_tie_fanout``), because repair leaves nets that a port or a single tie cell drives alone. On the second release run two ``conb_1`` cells held 76 pins across the die and the ``scan_in`` ports reached their chains on bare wire, all over the slew limit at sign-off.
* ``scan_en`` and ``test_mode`` are constants in ``func``, the mode that the flow repairs in, so every electrical repair (``repair_electrical`` in ``flow/common.tcl``) runs a second pass with both free. Without it the first buffers of the ``scan_en`` tree had 13 ns of input slew at sign-off.
* Setup repair uses the ``place`` list and the stage's margin, and hold repair the ``hold`` list with a margin of 50 ps at the fast corner. Every repair sees both corners.
* Setup repair at placement sizes cells, swaps pins and clones gates, but does not rebuffer. Rebuffering strung about 40 ``buf_1`` cells along one carry path at a single spot, and legalization spread them into a path 7 ns longer than the one that it had repaired.
* ``conb_1`` gets one site of padding on each side before each legalization, because it breaks npc.2 beside some cells. ``and2_0`` does too: all five npc.2 markers of the fifth release build's and probe B's GDS sit at an ``and2_0`` edge, beside ``buf_1``, ``a311oi_1`` and ``a222oi_1``. The frozen stages pad only ``conb_1``, as they did when the frozen block was built, and the ECO stages pad both.
* The nets typed ``CLOCK`` are routed first and alone, globally and in detail, while every other net's pins are taken off their nets. The global route of the signals then leaves their wires as they are. Routed together with the signals, the trunk detoured round the congested gap above the ``clk`` pin. The tree stage types every ``clk`` net that drives a clock buffer or gate, from the trunk down to the nets above the leaves, and leaves the leaf nets to the signal route.
* Global routing runs on met1 to met4, clocks on met3 and met4, with capacity reductions of 30% on met1 and met2 and 5% on met3, and 100 extra iterations. Of five settings probed on one tree this one left the detailed router the fewest violations, although its global route overflows more, and it sends nets over the macros where the route overflows (runs/detailed_route.rst, section "Adjustment probes"). The reductions are set in the global-route stage, because the placer reads them too and would inflate the cells.
* The route is kept even where it overflows, so that the later stages can run, and the overflow read from the router's congestion report is printed. Repair on routed lengths and antenna repair run only on a route without overflow: each of their changes re-routes with the rip-up iterations. On an overflowing route antenna repair ran for over an hour in the router's search for nets near congested gcells, and an incremental route after a repair that changed nothing had not ended after 22 minutes.
* With overflow left, detailed routing on met1 to met4 stops after 8 iterations. Antenna diodes are inserted after detailed routing with a ratio margin of 10%, followed by one more route, only when the route is clean.
* The turned line buffers' met4 pins lie across met4's direction, and their met3 pins across met3's. The router reaches such a pin with a wire along the macro's edge, which overlaps the pin by less than the layer's width (``NS Metal``), cannot mend it in later iterations, and leaves an ``m4.1`` width fault in the GDS. ``patch_pin_joints`` in ``flow/pin_joints.tcl`` reads the router's report and adds a patch as wide as the wire and as long as the pin at each such joint, and the router's checker then runs again over the patched area. Placing the macros on other track offsets and blocking met4 along their edges did not remove the markers (runs/detailed_route.rst, section "Pin joints at the turned line buffers"). The frozen route stage has no patches, and both ECO stages apply them after their own route.
* The repair path for a route that nearly fits was reworked on the larger-core probes (runs/larger_core.rst): repair that legalizes only new and resized cells, antennas checked at global route and repaired in up to three rounds after a detailed route of up to 16 iterations, with every cell locked (``flow/antenna.tcl``). The frozen outline's route overflows, so that path never ran on the frozen block, and its scripts were returned to the form that built the frozen block, so that make rebuilds that database. The reworked ``groute_repair.tcl``, ``groute_settings.tcl`` and ``droute.tcl`` are kept in ``flow/repair_path/`` as they ran at commit 201f20f, where they run with that commit's ``common.tcl``. Make does not use them, and ``flow/antenna.tcl`` is still used by the timing ECO stage.

Finishing and views
===================

The final stage places fill cells (no decap after routing, because decap cells can sit too close to the wires above them), checks the supply nets, antennas and unrouted nets, and writes ``6_final.odb`` and ``6_final.def`` before extraction, which drops the router's patches. It then extracts both corners with OpenRCX, reports timing on them and streams ``6_final.gds`` with KLayout from the DEF, the exact LEF files that the layout was built from and the kit's GDS.

``make views`` writes the hand-off views into ``build/autofocus/views/``:

===================================================================================================  ==========================================================
File                                                                                                 Contents
===================================================================================================  ==========================================================
``autofocus.gds``                                                                                    layout
``autofocus.lef``                                                                                    abstract
``autofocus__<corner>.lib`` timing model at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``
``autofocus.<corner>.spef``                                                                          extracted parasitics at ``slow``, ``typical`` and ``fast``
``autofocus.v``                                                                                      netlist
``autofocus.sdc``                                                                                    functional constraints after the tree
===================================================================================================  ==========================================================

Each timing model is written in a session with only its own corner loaded, because with several corners loaded the fast model gets the slow clock-to-output. The models are written from a copy of the functional SDC without ``set_driving_cell``, because the model would otherwise count the port's driver into every arc.

Global route in two sessions
============================

The clock trunk is routed first and alone, and the rest of the nets in a second pass that leaves the trunk's wires in place. The router of that session then holds routes only for the second pass, so every estimate made in it saw the trunk nets without wire. On the fourth release build's database the stage's own report gave 1.435 to 2.377 ns of insertion delay at the slow corner, where a new session on the saved database, which reads every net's guides back, gave 2.784 to 3.195 ns. The second figure is the one that tracked extraction within 0.05 ns on earlier runs (runs/clock_tree.rst). The stage therefore saves the route as ``4_1_groute.odb``, and ``flow/groute_repair.tcl`` repairs and reports in a new session.

ECO
===

``flow/autofocus/eco.tcl`` is one timing ECO round on ``6_final.odb``. It reads sign-off's own parasitics where they exist (``build/signoff/autofocus/parasitics/``, one file a corner), removes the fill, repairs setup, hold and electrical misses, legalizes only new and resized cells, destroys the wires of every net whose pins moved or changed and routes those nets again. It then fills, extracts and streams ``7_eco.gds``.

Functional ECO
--------------

A logic change to the frozen block is made on its routed database, so that every cell and wire that the change does not need stays as it was. The frozen RTL and testbench stay in ``rtl/`` and ``tb/``, and the change is a patch in ``eco/`` that make applies to a copy in ``build/eco/src/`` (``flow/autofocus/eco.mk``). The copy is synthesized with the same script into ``build/eco/synth/``.

No tool here computes a functional patch, so ``flow/eco_match.py`` matches the changed unit's cells between the two syntheses. Registers keep their names through synthesis and match by name and type. A gate matches a gate of the same type whose input nets are the images of its own, pin by pin, and its output net then takes the other's as its image. A new gate that still has no match takes over an old gate of its type that reads one of its input nets on the same pin, so that such a net keeps its pins and its wire. The pair that shares the most nets from other units goes first, since those are the long ones. A mux can also take over an old mux that reads the net on its other data pin, with its data inputs swapped and its select inverted by a new inverter, which keeps each ``config_core`` bit's net to the sequencer as it was. This repeats until nothing more matches. The nets that join the unit to the rest of the block match by name. What is left is the change list: cells to remove, cells to add with each pin's net, pins of kept cells that move to another net, and for each new flop the removed flops whose place it can take (same type, same net from outside the unit on the same pin). Each old net is found in the layout through one of its pins in the unit, the driver first, and a port's net the same way, so that a new pin joins the branch of a buffered net that ends in the unit.

One input is rewired before the match. ``core_own_sample``'s bypass mux passes ``rst_n`` when ``test_mode`` is high, and so does ``core_reset_sync``'s mux with the same select, so the first reads the second's output instead (``ECO_BYPASS`` in ``flow/autofocus/eco.mk``). The two are equal whenever the input is selected, and the ``rst_n`` branch to ``u_core_reset`` keeps its pins. ``equiv`` proves the final netlist against the patched synthesis.

``flow/autofocus/eco_handshake.tcl`` applies the list to ``6_final.odb``:

* A net counts as unchanged when its pins have the same cell types, places and orientations, whatever the cells are called. Every net's wires are copied first, because the incremental global route takes the wires of every net whose pins were touched, and the unchanged ones get them back.
* A new flop takes a removed flop's place, one of its own clock first. On its own clock it also takes the removed flop's clock leaf and its place in the chain, so its scan input, a long net from far away, keeps its pins, and any flop on a removed place takes that flop's scan enable.
* A removed scan flop's chain link is otherwise closed over it, and repair buffers that the removed cells leave without loads go as well.
* New cells start at the mean place of the unit's cells on their nets and are legalized with every other cell locked, ``conb_1`` and ``and2_0`` padded.
* New flops become their scan twins, and each takes the clock leaf of the nearest kept flop of its clock and edge. A leaf that would gain more than four sinks gives its new sinks a leaf buffer of their own, a copy of its driver hung on the leaf, so that the tree's long upper nets keep their pins.
* Each new flop enters the chain ahead of the nearest kept flop of its clock and edge whose scan input lies inside the unit, and takes its scan enable from a net that serves only the unit. No chain ends on a new flop, and the stage writes the chains that it traced from each ``scan_in`` (``7_handshake.scan_chains.txt``).
* The new and changed nets get the flow's slew and capacitance repair and then hold repair, both on placement estimates. The hold margin is 100 ps, twice the clock tree stage's, because the new paths are never repaired on routed wire, and with 50 ps a new scan link ended at 38 ps in sign-off's fast corner. Every unchanged net is ``dont_touch`` meanwhile, and so is every old cell that drives a changed net. On placement estimates some frozen scan paths fall under the hold margin that the routed block meets, and without this the repair put five buffers into the lanes.
* A frozen net whose met1 wire or via pad crosses a new, moved or resized cell, or passes one closer than the met1 spacing, loses its wires and is routed with the changed nets. The cell's met1 pins and inner met1 belong to no wire, so the router does not always mark such a place, while LVS and the kit's deck find the short or the spacing fault in the GDS.
* The changed nets are routed with every other net held (``flow/autofocus/eco_route.tcl``, below).

``flow/autofocus/eco_critical.tcl`` runs first and lists every net on a path of the frozen block within 0.5 ns of failing at ss in func, clock nets included, from the frozen block's own extraction (``7_handshake.critical_nets``).

The route runs in an OpenROAD session of its own (``flow/autofocus/eco_route_held.tcl``), from the stage's DEF and the global route's guides. Each net that keeps its wires becomes a special net, its segments, vias and patches copied into special wires, so that the router can neither move a frozen wire nor route across one. The nets on the critical list keep a free track on each side on met2 to met4, and along every run longer than 10 um three tracks on each side on its own layer and the same band on the next layer of its direction, so that no new wire runs beside them. Short met1 segments are left as they are, so that the pins of new cells beside such a net can still be reached. The router routes the rest on met1 to met4 for up to eight iterations, and the wires come back to the stage as the wire decoder's codes. The same router call in the stage's own session stops in its write-back of pin access points. A held net that the router still meets at a marker is routed again in a further round with every other net held, unless it is a clock net or on the critical list. Once only such nets or routed ones are left at the markers, the routed nets there are routed again. There are at most four rounds.

``flow/autofocus/eco_handshake_finish.tcl`` then runs in a session of its own. It puts a diode beside each pin of a routed net that breaks an antenna rule and routes those nets again in the same way, patches the turned line buffers' pin joints from the frozen route's report, and fills, checks, extracts and streams ``7_handshake.gds`` as the final stage does.

``make handshake-views`` writes the changed block's hand-off views into ``views_7_handshake/``. ``signoff/autofocus_handshake.toml`` signs the changed block off against the same limits, with the patched RTL and testbench (``eco/design.json``), the patched synthesis as its netlist and a ``[frozen]`` table against ``6_final.odb``.

A detailed route that starts from existing wires in a new session can stop with ``DRT-1231`` at a pin that reaches a little way across the edge of one of the router's first-iteration workers, whose access points all lie in the next worker. On probe B's routed block a ``config_ring`` reset pin did so whenever the router was started again, and with that pin's net routed from its guide the route ran (runs/larger_core.rst). Both ECO stages therefore write such a pin to a release file (``7_eco.release``, ``7_handshake.release``) and end with code 3, and make runs them again, up to five times, with the nets of the listed pins routed from their guides. A second router call in the same session is no way round, because it starts from the first call's wires as well.

Running
=======

The stages run in order from ``make place``:

.. code-block:: sh

   make cts groute       # judge overflow and timing here before detailed routing
   make route final
   make views
   make flow-checks      # insertion delay, RC correlation, margin rule
   make handshake handshake-views own-checks-handshake

Each stage has a content stamp in ``build/stamps/``, so it is rerun when the hash of its inputs changes. ``THREADS`` (default 8) sets the thread count. On eight threads global placement takes under a minute, the place stage about 20 minutes and the clock tree stage about 7. On the overflowing route of commit 026de6e's placement the global route stage took 11 minutes and the first detailed route iteration 27 minutes. The three checks write ``insertion_delay.txt``, ``rc_correlation.txt`` and ``margin_check.txt`` beside the databases, and for the changed block into ``build/checks_handshake/``. Two makes must not run in one build folder at once, since each rewrites the stamps. On ten threads the handshake ECO stage takes about 15 minutes in its two sessions.
