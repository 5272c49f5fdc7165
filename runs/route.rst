===========================================
First routed block on an overflowing route
===========================================

The flow was taken past global routing for the first time, on the placement with the row gaps at 40% (commit 026de6e's placement script, built on 4 threads, ``3_cts.odb`` with -0.284 ns setup and +0.037 ns hold). The stages ran on commits 1f784e3 (global and detailed route) and 9913bdd (fill, extraction, GDS, by ``flow/finish.tcl`` run directly, since the outline freeze of that commit changes every stage's stamp without changing the floorplan).

Stages
======

The global route kept its overflow (9,837 in the congestion report) and, by the rule of ``flow/groute.tcl``, skipped repair and antenna repair. The detailed route ran three iterations on 8 threads, each in 22 to 24 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 199941.
   [INFO DRT-0199]   Number of violations = 167511.
   [INFO DRT-0199]   Number of violations = 159254.
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0  18311      0   5435      0   3518      0    855
   Short                0  94255     53  27917      7   6260      6   1641
   Total wire length = 5349783 um.

Most of the violations are met1 and met2 shorts where the overflowing guides crowd the cell pins. The detailed wire is 5.35 m against 7.06 m of global route. The final stage placed fill, extracted both corners and streamed the GDS in two minutes, and stopped on its own check with 928 nets that break the antenna rules.

.. image:: route.png

Timing on extracted parasitics (the flow's own OpenRCX extraction, ``final`` report):

.. code-block:: text

   final: clk slow sinks 9930 insertion delay 1.353 to 4.856 ns, spread 3.504 ns
   final: ring_clk slow sinks 92 insertion delay 4.769 to 4.970 ns, spread 0.202 ns
   final: slow setup WNS -1.719 TNS -6.698 ns, hold WNS -1.041 TNS -44.739 ns
   final: fast setup WNS 0.000 TNS 0.000 ns, hold WNS -0.508 TNS -76.897 ns

Sign-off
========

``signoff run signoff/autofocus.toml`` on this database, every group, took 20 minutes and ended ``SIGNOFF FAIL autofocus (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record``.

==============  ======  ==============================================================================
Check           Result  Figure
==============  ======  ==============================================================================
lock, design    pass
bench, gatesim  pass    12 runs on the RTL; the bench on the synthesized and the final netlist
coverage        pass
mutants         pass
size            pass    against the locked 76,000 cells
equiv           pass    final netlist against the synthesized one
rtl             pass    final netlist against the RTL
structure       pass
crossings       pass
placement       pass
macros          pass
grid            pass
power           pass    157 mW on the workload (SRAMs at 4 mW each; an estimate)
ir              pass    0.83% on vccd1, 1.62% on vssd1, limit 3%
parasitics      pass
corners         pass
sdc             pass
constrained     pass
exceptions      pass
antenna         fail    928 nets, worst ratio 1,154 against 400
electrical      fail    1,646 pins over the slew limit at ss (an SRAM ``web0`` at 15.3 ns), 190 over capacitance
slack           fail    setup -1.719 ns (12 of 20,602 endpoints); hold -0.635 ns at ss (108), -0.417 ns at ff (333); removal -0.201 ns
clocks          fail    port skew 1.446 ns at ``clk`` port registers (limit 0.5); clock slew 1.0 ns at tt
routing         fail    rule markers on every layer (11,959 met1 spacing), 1,467 shorts, wires into the SRAMs' inner met1
drc             fail    20 of 23 rule items, among them 18,060 m1.2 and 5,929 m2.2 spacing markers
lvs             fail    1,467 shorts; wires touch the SRAMs' inner met1 at 26,751 places
record          fail    no runs/signoff.csv yet
==============  ======  ==============================================================================

The project's own checks on the same database:

======================  ======  =======================================================================
Check                   Result  Figure
======================  ======  =======================================================================
insertion delay         fail    worst sink 4.970 ns (``ring_clk``), worst macro clock pin 4.648 ns, 3,336 sinks over 3.5 ns
RC correlation (req 4)  fail    layer capacitance from global routes off by 36% on met1, 69% on met2, 26% on met4; slack up to 3.04 ns apart at the 200 worst endpoints
margin rule (req 5)     fail    12 endpoints met the tree margin and fail when extracted; the largest loss from the tree to extraction is 3.93 ns
scan shift              pass    8 of 8 chains on ``6_final.odb``
four-state reset        pass    on ``6_final.odb``
======================  ======  =======================================================================

Diagnosis
=========

Every failing figure follows from the overflowing global route. The guides detour nets (7.06 m of global route against 5.35 m of detailed wire), so the layer table's capacitance from global routes is far above extraction and requirement 4 cannot be judged fairly until the global route is clean. The clock nets are routed with those detours too, which raises the insertion delay from 3.51 ns after the tree to 4.97 ns and the skew at the port registers. Repair was skipped on the overflowing route, so long nets keep their placement-time drivers, which gives the slew misses at the SRAM pins and much of the hold miss. The shorts and rule markers are the detailed router's leftovers where the guides had no tracks.

What follows: the global route must be clean first (runs/global_route.rst lists the measured steps; holding lanes 0 to 2 below row B is the next one). Then repair at global route, antenna repair and a full detailed route run again, and requirements 4 and 5 are judged on that route.
