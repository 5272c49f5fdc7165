=======
Mutants
=======

Run: ``signoff run signoff/autofocus.toml --only mutants`` on commit 0f47a27 with the bench and interface notes of this record. The draw is the one of the earlier runs, 30 mutants over all modules and 20 in control logic.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 518 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The ``lock``, ``design``, ``bench`` and ``coverage`` checks pass on the same bench (lines 99.6%, branches 99.3%).

Before and after
================

============================================  ==========  ===========
Bench                                         All (26)    Control (14)
============================================  ==========  ===========
8d7d4d4, first bench                          22 of 30    17 of 20
ef8d864, ``quiet`` case                       23 of 30    17 of 20
exact ``img_tready`` rise after a core reset  24 of 30    17 of 20
test-mode resets with the clocks stopped      25 of 30    17 of 20
============================================  ==========  ===========

Survivor 9 (bit 3 of the covariance top-bit index stuck at 0) changes eR only when the top bit is 15. The ``quiet`` case has two tiles whose largest covariance word lies just below and just above 2^15, and the ``extremes`` run fails on it (63 of 64 phase words wrong).

Survivor 10 (first stage of the core-reset synchronizer in ``ring_clk`` stuck at 1) opens the transfer after a core reset one ``ring_clk`` edge early. The interface notes only bounded the rise of ``img_tready`` at 12 ``ring_clk`` periods, so we tightened them to the rule that the two-stage synchronizers give: the transfer opens at the third ``ring_clk`` rising edge after ``rst_n`` rises, and ``img_tready`` rises at the third or fourth ``clk`` edge after it. The bench now checks this at every core reset and every start. In the 83 checks of the 12 runs, ``img_tready`` was first seen high on the third edge, 137 to 175 ns after ``rst_n``. With the mutant, ``img_tready`` rises about 50 ns early and the ``malformed`` run fails:

.. code-block:: text

   ERROR: img_tready rose 87.0 ns after rst_n, at ring_clk edge 2 and clk edge 0 after the third, expected clk edge 3 or 4

We saw the check fail once more on a copy of the RTL with four-stage synchronizers, where ``img_tready`` rose on the fifth ``clk`` edge.

Survivor 15 (acknowledge synchronizer without reset) is flushed by the running ``ring_clk`` during a functional reset. In test mode the synchronizers are bypassed, and the plan now states that the tester may stop both clocks while it holds a reset. Both ``reset_core`` runs end with three test-mode resets with both clocks held low and ``clk`` at 20 MHz, after an unknown, an odd and an even number of transfers. After each, the first update's status word must show the reset values. With the mutant, the stale acknowledge closes the transfer before the core has taken its status copy, and the word shows the tile count from before the reset:

.. code-block:: text

   ERROR: status after test-mode reset 1: tiles 1, expected 0

The bench also checks the status tile count as zero after every core reset, as the interface notes state, where it was taken from the first read before.

Survivors that stay
===================

Each was traced through the RTL to every reader. None changes a port under inputs that the specification allows, including the test-mode resets with stopped clocks.

====  ============================================================  ================================================================================
No.   Mutation                                                      Why no port changes
====  ============================================================  ================================================================================
6     clock of one vector-copy gate inverted                        the copy loads the same stable row sample half a cycle early, and the column sweep reads it only after a row sweep has reloaded it
13    line buffer 1 read enable always on                           every reader uses read data exactly one cycle after an enabled read, and replaces it otherwise
20    sequencer group register without reset                        loaded at the first ``clk`` edge from held signals, and its only reader is marked invalid until then
21    scale pulse on every wait cycle                               the exponent register reaches the same value, and nothing reads it before the row sweep
27    mode taken from stage 0 in a copy enable                      a diagonal step is always followed two cycles later by the same sweep's lag-2 step, so both stages hold the same mode
91    scratch write enable without reset                            a stray write at the first ``clk`` edge lands in a line slot that ingest rewrites in full before it is read
96    row-sample load forced in every mode                          the row sample is reloaded at lag 0 of each group before use
104   vector-copy load forced in accumulation and the DFT           the copies are reloaded in the row sweep before every column sweep
====  ============================================================  ================================================================================

Survivors 20 and 91 keep their values through a test-mode reset with stopped clocks too, and still reach no port.

The all-modules bar is missed by one, and every survivor that is left is unobservable at the ports, so no better test can reach 26 on this draw. The row ``autofocus:mutants`` stays in signoff/pending.

After the multiplier pipeline
=============================

The lanes' multiplier was rebuilt as Booth arrays in carry-save form over two more stages, and the sequencer registers the lanes' results where they arrive. ``signoff run signoff/autofocus.toml --only mutants`` on that RTL again caught 25 of 30 over all modules and 17 of 20 in control logic. The draw follows each expression's text, so the survivors' numbers moved: they are now 6, 13, 19, 22 and 28 over all modules and 92, 97 and 105 in control logic, the same mutations in substance as in the table above. The four mutants drawn inside the new multiplier code were all caught.

After the port register and the CORDIC queue
============================================

The image stream is now registered at the port in ``ingest``, the CORDIC runs without stalls behind an output queue, and the lanes' column-sweep accumulators hold the carry out of their low half in a register. ``signoff run signoff/autofocus.toml --only mutants`` on that RTL (the commit that adds the port register) caught 26 of 30 over all modules and 17 of 20 in control logic, so both bars are met. The draw follows the RTL's text, so it moved with these changes, and the bar is met by the new draw, not by a better test. The survivors are the same kinds as in the table above:

====  ==========================================================  =====================================================
No.   Mutation                                                    Same kind as
====  ==========================================================  =====================================================
6     clock of one vector-copy gate inverted                      survivor 6 above
13    line buffer 1 read enable always on                         survivor 13 above
20    sequencer command group register without reset              survivor 20 above
25    scale step on every wait cycle                              survivor 21 above
94    scratch write enable without reset                          survivor 91 above
99    row-sample load in every mode                               survivor 96 above
108   vector-copy enable in every mode at the diagonal            survivor 104 above
====  ==========================================================  =====================================================

The ``autofocus:mutants`` row is removed from signoff/pending.

The bench's status reads now keep the interface notes' rule of 14 ``ring_clk`` periods between the two updates, and the bench fails any checked status read that does not (seen to fail with the old 8-period spacing, and with an update 10 periods after a test-mode reset). On that bench (commit e4e8ab3) ``--only design,bench,coverage,mutants`` passes: 12 of 12 runs, the same figures, and 26 of 30 and 17 of 20 mutants with the same survivors.

With the end of a tile's last phase word registered in ``phase_out`` (the second change after freeze), ``signoff run signoff/autofocus.toml --only coverage,mutants`` again caught 26 of 30 over all modules and 17 of 20 in control logic, and coverage passed. The survivors are 6, 13, 20 and 25 over all modules and 93, 98 and 108 in control logic, the same mutations as in the table above, two of them renumbered by the draw (94 to 93, 99 to 98).
