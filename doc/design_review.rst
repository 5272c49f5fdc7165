==============================
Autofocus block: design review
==============================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each finding below came with a failing case. The plan was changed for every one, and the last column names the test or run that covers it, or says that none does. A second reading of the plan gave five cases, recorded as S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The macro rows need 1,563 um against a 1,547 um core, row A's and bank 3's write edges face the core boundary with no strip, and 30 um gaps must carry about 162 signals across row B on 194 raw tracks.
     - high
     - Every used macro edge faces a channel or strip, bus gaps are at least 60 um, write registers sit beside each port-0 corner, one 24-bit sample chain crosses row B, and the stack is derived with the 6.9 um grid rounding.
     - Floorplan target check in CI, and the placed and globally routed run with its congestion map in the run records.
   * - R2
     - At 45% of the core less the bare macro footprints, the logic ends at 71% to 84% density once scan, taps, the clock tree and repair are added.
     - high
     - Starting utilization counts the core less each macro and its pin-access halo. The halo width is derived from the signals at each edge and fixed in the floorplan script.
     - Utilization check (fails on a wrong outline), and the routed run's overflow and final density. The placement of commit eaa0b1e ends at 59.5% of the free area (710,181 um2 with taps), and its global route still overflows (9,390), mostly where lane nets are pushed over the macros. After freeze the CORDIC was made iterative (53,353 cells) and lane 3 kept out of the north strip, and the global route of commit 078b259 ends at 325 overflow with 9 nets over macros, in the same floorplan. The finding stays open until a route is clean: the detailed route of that run ends the flow's eight iterations at 41,619 violations, where lanes 0 to 2 (about 332,000 um2 after placement) spill out of channel 1 (about 306,000 um2 of rows) into the gaps, channel 2 and the east strip (runs/detailed_route.rst). On the third release build (commit 2533c16) the detailed wire fills 51% of the channels' tracks and 59% of met2, and the router leaves 50,714 violations. Reserving 30% of met1 and met2 in the global route brings the router to 34,420 violations on the fifth release build (commit 85515cf), with more of them over the macros. A trial that gave each lane its own bank column routed worse. The same netlist and flow in a core 4.8% larger each way (33% as specified) routes to 808 violations, and 9.5% larger (26%) to 328 (runs/larger_core.rst), so the fault stands at the specified 45%: it needs either a larger outline or lanes about a third smaller, and neither change has been made.
   * - R3
     - Tile length 6 or 65 with continuous input leaves no free line buffer for the 192-word scratch at the tile's end.
     - high
     - Once a tile's last line is written, ingest writes only to the other buffer until the tile's phase words have left. The buffer that held the last line is the scratch.
     - Testbench: tile lengths 1, 5, 6, 7 and 65 under continuous input, with and without long output back-pressure.
   * - R4
     - The mirrored column terms of a pass had neither storage nor port bandwidth (2,016 terms a pass against one write port).
     - high
     - Two sweeps a pass: the row sweep in accumulation order, then a column sweep by output group with each lane's copy of its own vector elements and four accumulators.
     - Model against RTL on the phase words of tiles with 0 to 15 passes (each pass count checks that pass's result), and the pass cycles printed by the workload.
   * - R5
     - Window 48, pair (50, 10) stored as R(10, 50) at lane 2, m = 12, d = 24: the column term used S where conj(S) is right, for every pair 33 or more apart.
     - high
     - The wrap (i + d of 64 or more) follows from (i, d) and selects the conjugate in accumulation and in both sweeps.
     - Testbench tile with window 64 and a wide eigenvector, and the model's own cross-check of the two-sweep form against the full matrix product.
   * - R6
     - After two updates the request toggle is 0, a ring reset alone clears a toggle that is already 0, and the core keeps a stale tile length.
     - high
     - Each reset also clears the other domain's half of the handshake through a reset synchronizer, one transfer follows every reset, and a capture made while the ring is in reset is discarded.
     - Testbench reset runs: each domain alone, after an even and an odd number of updates, from a random moment and in each cycle of a transfer, each followed by a tile that shows the configuration in use.
   * - R7
     - The throughput figure was ambiguous, and the sustained rate at tile 64 with 8 passes is 666 cycles a line.
     - medium
     - ``line_cycles`` is the mean interval between line starts during accumulation. The workload also prints ``tile_overhead_cycles``, and the plan derives the sustained rate from both.
     - Workload run, which prints both figures.
   * - R8
     - The window prefetch used port 0, which ingest writes, and port 1 alone gave 568 cycles a line.
     - medium
     - Each lane captures the next group's first sample at d = 4, and the next line's first four samples are read in port 1's idle d = 0 slots.
     - Workload run: ``line_cycles`` of 520.
   * - R9
     - The rotated line buffers' supply bars run horizontally, so a general met5 pitch rarely lands a via4 on them.
     - medium
     - The floorplan script places met5 straps of their own over each rotated bar, found by query.
     - ``check_power_grid`` on both supplies in the floorplan stage, which CI runs and which stops on an open macro pin, and the sign-off grid and macro checks once a routed database exists.
   * - R10
     - A core reset with 20 of 64 phase words taken left both streams out of frame.
     - medium
     - ``rst_n`` is shared with the neighbouring engines, and after it the first line accepted is line 0 of a tile.
     - Testbench: core reset in mid-traffic on both streams, and a sample presented in the first cycle after the reset ends.
   * - R11
     - The ring master shifts from the first ``ring_clk`` edge after its reset, but the synchronizer holds the logic in reset until edge 2.
     - low
     - The plan states that the third edge is the first that shifts, and the master waits for it.
     - Testbench: a shift at the third edge, and one at the second edge that is ignored.
   * - R12
     - The middle of the south edge lies under ``bank1_real``.
     - low
     - ``clk`` and ``rst_n`` enter at the mouth of the gap nearest the middle.
     - Pin-side check and the insertion-delay measurement. With the clock trunk routed before the signals, the insertion-delay check passes on the extracted route (worst sink 3.251 ns, run of commit 1fb41d5; 3.274 ns with the span-limited tree on the fourth release build, commit 756f5ea). Routed with the signals, the trunk detoured round the congested gap and reached 4.641 ns.
   * - S1
     - Tile length 8: ingest has four lines of tile N+1 when a ring update sets the length to 4. The sequencer would snapshot 4 for N+1 while ingest still counts 8, and line 4 would overwrite the scratch.
     - high
     - The configuration is taken when ingest accepts a tile's first sample and travels with that tile to the shift unit and sequencer.
     - Testbench: a ring update while a tile iterates and the next tile's first lines are already in.
   * - S2
     - Nothing balances ``ring_clk`` between blocks, so with a later clock at the next block a rising-edge ``ring_dout`` can change before the next block samples it, and both blocks sign off clean.
     - medium
     - ``ring_dout`` is launched on the falling edge of ``ring_clk``. That leaves half a period of hold margin whatever the insertion delays, and 2.5 ns of the 22.5 ns output budget after the falling edge.
     - Sign-off setup and hold on ``ring_dout`` in every mode. On the globally placed database the path starts at the falling edge and has 27.3 ns of hold slack at the fast corner. Setup there (-7.6 ns) is before any buffering, with 9.5 ns of clock-to-output into the unbuffered port wire, and is open until the routed run.
   * - S3
     - A ring reset that falls at the capture edge of a transfer can tear the core's copy of the configuration, and a core reset at the ring's acknowledge edge can tear the ring's status copy, because each reset cleared the other domain's half of the handshake asynchronously.
     - high
     - The core passes each capture through four staging flops before it commits and acknowledges it. The staging flops see both resets, and the ring's half of the handshake sees ``rst_n``, only through a sampled ``reset_sync``, which asserts and releases at clock edges, so a reset that tears a capture clears it within three edges, before the commit.
     - ``scripts/reset_window``, a timed gate-level simulation of ``config_ring`` with the cells' SDF delays in which each reset falls across the capture and acknowledge edges.
   * - S4
     - After a core reset the first tile could start before the transfer that follows the reset had brought its configuration.
     - high
     - ``img_tready`` waits for the transfer that follows the reset.
     - Testbench core reset runs, alone and together with the ring reset.
   * - S5
     - A capture cycle that pulses both clocks has unchecked hold paths between them, such as ``request_data`` to the core's staged configuration, so patterns can fail on good parts.
     - medium
     - The plan requires that in capture the tester pulses only one of ``clk`` and ``ring_clk`` in a cycle.
     - No run covers it.

Review of the handshake change
==============================

The change to the configuration handshake after RTL freeze (S3) was reviewed in the same way, by a reviewer who had no part in it and read only the requirements and the plan. Its first form cleared the whole core half through sampled resets and opened the transfer after a ring reset at the fourth ``ring_clk`` edge. The findings below were fixed in the plan and the RTL before the change was taken through the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With ``clk`` stopped through a core reset, the core half kept its old toggles while the ring half reset and went on. A ring update made before ``clk`` started was then acknowledged by the old toggle, and the transfer after the reset was lost.
     - high
     - The toggles of both halves clear at once again. Only the core's staging flops and the ring half take the other domain's reset through the sampled ``reset_sync``.
     - Testbench core reset run: ``clk`` stopped through a functional core reset, with a ring update before it starts, after an odd and an even number of transfers.
   * - H2
     - The plan did not say how ``status_held`` is reset. Cleared at once by ``rst_n``, it could change inside the window of the ring edge that loads the ring's status copy, which ``rst_n`` leaves alone.
     - medium
     - The plan states that ``status_held`` has no reset and changes only at a commit.
     - ``scripts/reset_window``, core reset across the ring's load of the status.
   * - H3
     - With ``clk`` at 50 ns a transfer takes up to 13 ``ring_clk`` periods, so an update queued behind an open transfer was still in flight 14 periods later and the fresh-status rule returned old status.
     - medium
     - The first of the two updates comes 28 periods or more after any earlier update or reset.
     - No run covers it, because the testbench runs ``clk`` at 12.5 ns only.
   * - H4
     - A reset that rises inside the setup window of the other clock's first synchronizer edge is seen one edge later, so the exact edge counts of the reset table move by one.
     - low
     - The reset table gives the later edge for that case.
     - No run covers it. Zero-delay simulation cannot place the release inside the window.
   * - H5
     - With the transfer after a ring reset at the fourth edge, an update at the third edge, the first that the ring accepts, replaced the defaults before they were sent. Test mode did not state the order.
     - low
     - The ring half clears with its own reset at once again, so the transfer of the defaults opens at the third edge and an update at that edge is sent by the next transfer. In ``test_mode`` both fall on the first edge in the same order.
     - Testbench ring reset runs, which update from the third edge and check the next tile's configuration. No run checks that the defaults reached the core first.
   * - H6
     - The plan did not name the register that the core captures from. Captured from the ring's configuration itself, a second update during an open transfer could tear the capture with ``clk`` at 50 ns.
     - medium
     - The plan names the transfer register ``request_data``, loaded at the edge that opens the transfer and held until the acknowledge.
     - Testbench sequencing run, which strobes two updates of one word inside an open transfer. No run changes the word while a transfer is open, or runs ``clk`` at 50 ns.
