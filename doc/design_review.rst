==============================
Autofocus block: design review
==============================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each finding below came with a failing case. The plan was changed for every one, and the last column names the test or run that covers it. A second reading of the plan added S1 and S2.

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
