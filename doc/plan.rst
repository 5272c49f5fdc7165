=========================
Autofocus block: the plan
=========================

The ``autofocus`` block estimates the azimuth phase error of a synthetic aperture sonar image tile by the eigenvector method of phase-gradient autofocus. It sits between the image formation engine and the azimuth FFT engine. Range lines arrive on an AXI4-Stream, each line is centred on its brightest sample and windowed, and the block sums the outer products of the lines into a 64x64 Hermitian covariance. Power iteration then finds the dominant eigenvector, a DFT carries it to the phase-history domain, and a CORDIC sends one phase-error word for each of the 64 azimuth bins.

The block is one flat level on sky130_fd_sc_hd with ten SRAM macros and one core clock of 80 MHz (12.5 ns). A configuration ring on its own 20 MHz clock sets the window width, the tile length and the iteration count and reads status. This document is the specification. Port-level behaviour is in the interface notes (the document *Autofocus block: interface*), and the findings of the plan review are in *Autofocus block: design review*.

We write all arithmetic below in exact integers. ``>>>`` is an arithmetic shift right (floor division by a power of two), ``conj`` negates the imaginary part, and index arithmetic on azimuth samples is modulo 64.

Normal operation
================

Samples and lines
-----------------

A sample is one 24-bit word of ``img_tdata``: I in bits 11:0 and Q in bits 23:12, both two's complement, so each part lies in -2048 to 2047. A line is 64 samples, numbered 0 to 63 in arrival order, and TLAST marks sample 63. A tile is ``tile_length`` lines (1 to 255).

Peak, circular shift and window
-------------------------------

For each line the ingest unit finds the peak index ``p``, the sample with the largest ``|I| + |Q|`` (a 13-bit magnitude, so -2048 counts as 2048). When several samples share the largest magnitude, the one with the lowest index wins.

The shift unit then forms the centred and windowed line ``x``, for j = 0 to 63:

* ``x[j] = s[(p + j - 32) mod 64]`` when ``lo <= j <= lo + W - 1``, and 0 otherwise,
* where ``W`` is the window width (1 to 64) and ``lo = 32 - floor(W / 2)``.

So the peak always lands on sample 32. With W = 64 every sample is kept, with W = 1 only the peak.

Covariance
----------

The covariance of a tile is the sum over its lines of ``x x^H``, so ``R[a][b] = sum x[a] conj(x[b])``. The block keeps each unordered pair once, in band order. Lane k (0 to 3) owns rows i = 4m + k (m = 0 to 15), and entry (i, d) holds the pair i and j = (i + d) mod 64, for lags d = 0 to 32, with d = 32 only for i < 32. An entry wraps when i + d >= 64. The stored value ``S(i, d)`` is always the upper-triangle element:

* not wrapped: ``S = sum x[i] conj(x[j])``, which is ``R[i][j]``,
* wrapped: ``S = sum conj(x[i]) x[j]``, which is ``R[j][i]``,
* d = 0: ``D(i) = sum |x[i]|^2``, a real value.

A part of one product is at most 2^23 in magnitude, so 255 lines fit a signed 32-bit word with no overflow. The first line of a tile writes its product alone, and later lines add to the stored value.

Band order and addresses
------------------------

Each lane owns one bank of two ``sram_512x32`` macros, ``real`` and ``imag``. The bank holds 504 off-diagonal entries and 16 diagonal sums, 4 x 2 x 512 words in all. Entry (m, d) with d >= 1 of a lane sits at address

* ``32 m + d - 1`` for m < 8 (d = 1 to 32),
* ``256 + 31 (m - 8) + d - 1`` for m >= 8 (d = 1 to 31),

with its real part in the ``real`` macro and its imaginary part in the ``imag`` macro at the same address. The diagonal ``D(4m + k)`` sits at address ``504 + floor(m / 2)``, in the ``real`` macro for even m and in the ``imag`` macro for odd m.

Accumulation schedule
---------------------

The four lanes run in lockstep through row groups m = 0 to 15, and within each group through lags d = 0 to 32 for m < 8 and d = 0 to 31 for m >= 8. That is 8 x 33 + 8 x 32 = 520 steps a line, one complex multiply-accumulate a step in every lane. The shift unit sends one sample a cycle down a 32-bit chain of registers through lanes 3, 2, 1 and 0 (the chain also carries the 16-bit vector in the row sweep and the DFT). At step (m, d) lane k sees ``x[4m + d + k]`` as its column sample, and it latched its row sample ``x[4m + k]`` at d = 0.

Each entry is a read-modify-write through the two ports of its macros: the read address goes to port 1 in cycle 0, the read data is registered in cycle 1 (it arrives after the falling edge), the 32-bit add takes cycle 2 and port 0 writes in cycle 3. Every address is touched once a line, so no bypass is needed. The line throughput is 520 cycles, and a line is started every 520 cycles while lines are waiting in the line buffers.

Scaling of the covariance
-------------------------

While the tile's last line is accumulated, each lane ORs together ``c ^ (c >>> 31)`` over every 32-bit word ``c`` that it writes (real parts, imaginary parts and diagonals). The covariance exponent ``eR`` is ``max(0, q - 14)``, where q is the index of the highest set bit of the OR of all four lanes (``eR = 0`` when the OR is zero). Every word used by the power iteration is the stored word shifted, ``c16 = c >>> eR``, which fits 16 bits signed.

Power iteration
---------------

The start vector is ``v0[n] = 16384 + 0j`` for every n. A pass computes ``y = R16 v`` over the full Hermitian matrix that the stored entries stand for:

* each diagonal: ``y[i] += D16(i) v[i]``,
* each entry (i, d >= 1), not wrapped: ``y[i] += S16 v[j]`` (row term) and ``y[j] += conj(S16) v[i]`` (column term),
* each entry (i, d >= 1), wrapped: ``y[i] += conj(S16) v[j]`` (row term) and ``y[j] += S16 v[i]`` (column term).

Every output y[a] therefore gets exactly 64 terms. Each term is a complex product of two 16-bit signed complex numbers, computed exactly, after which its real and imaginary parts are each shifted by ``>>> 7``. The shifted terms are summed exactly, so the order of the sum does not matter and every part of y fits 32 bits signed. Note that ``conj(S16)`` of an entry whose imaginary part is -32768 has +32768, which is outside 16 bits, so the conjugate must be taken by subtracting the partial products, not by negating the operand.

The hardware takes two sweeps a pass. The row sweep (520 cycles) runs in accumulation order with the vector sent down the sample chain, and each lane sums its own row's terms and keeps a copy of its own 16 vector elements as they pass at d = 0. The column sweep (504 cycles) runs by output group q = 0 to 15. Each lane reads the entries of its own rows whose column j lies in 4q to 4q + 3, multiplies by its copied vector elements and sums into four accumulators, and at the end of the group the four lanes' sums are added and the scratch takes them by a read-modify-write onto the row sums.

Normalization and norm
----------------------

After each pass the ``normalize`` unit ORs ``c ^ (c >>> 31)`` over the 128 parts c of y. The pass norm ``q`` is the index of the highest set bit of that OR, and the next vector is

* ``v[n] = y[n] >>> (q - 14)`` (each part) when q >= 14,
* ``v[n] = y[n] << (14 - q)`` when q < 14,
* ``v[n] = 0`` when the OR is zero (every part of y is 0 or -1).

So the largest part of the next vector lies in 2^14 to 2^15 in magnitude. The status field ``norm`` reports q + 1 of the tile's last pass (0 for a zero vector or for an iteration count of 0).

The iteration count N (0 to 15) is the number of passes. With N = 0 the start vector goes straight to the DFT.

DFT
---

After the last pass the lanes compute

``X[k] = sum over n of ( v[n] W[((n + 32) k) mod 64] ) >>> 15``, for k = 0 to 63,

where each complex product is exact and each of its parts is shifted before the sum. The twiddle table holds ``W[t] = round(32767 cos(2 pi t / 64)) + j round(32767 sin(2 pi t / 64))``, so the transform has the positive exponent of the phase-history direction, and the ``+32`` takes out the linear phase that centring the peak on sample 32 puts in. Every part of X fits 24 bits signed.

The lanes compute the 64 outputs in 16 groups of 64 cycles, four outputs a group.

CORDIC and phase words
----------------------

The ``cordic`` unit finds the angle of each X[k] as a 16-bit binary angle, full scale pi (0x8000 is -pi), by 16 vectoring iterations with 26-bit x and y:

* start: if X.re < 0 then x = -X.re, y = -X.im, z = 0x8000, else x = X.re, y = X.im, z = 0,
* for i = 0 to 15: if y >= 0 then (x, y, z) becomes (x + (y >>> i), y - (x >>> i), z + A[i]), else (x - (y >>> i), y + (x >>> i), z - A[i]),
* ``A[i] = round(2^15 atan(2^-i) / pi)``, and z wraps modulo 2^16.

The unit runs one iteration a cycle. It takes a word, and 17 cycles later the angle enters its eight-word output queue and the next word can be taken, so a tile's 64 words take about 1,100 cycles. They leave while the next tile accumulates, and the per-tile overhead below does not count them.

The phase reference is bin 0: phase word k is ``(z[k] - z[0]) mod 2^16``, so word 0 is always 0. The 64 words leave on ``phase_tdata`` in order k = 0 to 63, with TLAST on word 63.

Tile sequencing
---------------

The line buffers are two ``sram_256x32`` macros of four 64-word line slots each. Ingest fills free slots in order, alternating buffers every four lines, and the shift unit reads lines back in the same order. Once the tile's last line is written, ingest writes only to the other buffer until the tile's phase words have left. The buffer that held the last line is then the scratch for the tile's vector, pass results and DFT outputs (192 words: v[n] at address n, the real and imaginary parts of y and X at 64 + 2n and 65 + 2n).

A tile moves through the sequencer states accumulate, iterate (N passes), DFT and phase output. The next tile's accumulation starts when the covariance banks are free, which is after the DFT. Up to four lines of the next tile wait in the other buffer meanwhile, and ingest holds ``img_tready`` low once they are full.

The configuration that a tile uses (window, tile length and iteration count) is the core's copy at the moment ingest accepts the tile's first sample. It stays with that tile: ingest counts the tile's lines with it, and the shift unit and sequencer use it when they start that tile. A change on the ring therefore takes effect from the next tile that ingest starts.

Throughput
----------

The throughput figure ``line_cycles`` is the mean interval between line starts during a tile's accumulation, 520 cycles at four lanes. The per-tile overhead ``tile_overhead_cycles`` is the time from the end of a tile's last line to the start of the next tile's first line, with input waiting. A tile of L lines and N passes then takes ``520 L + overhead(N)`` cycles, and the sustained rate is ``520 + overhead(N) / L`` cycles a line. At four lanes the overhead is ``1061 + 1186 N`` cycles, measured at N = 8 (10,549 cycles) and, for the pass length, from tiles of 1 and 15 passes. A pass takes 1,186 cycles: about 526 for the row sweep, 511 for the column sweep, 128 to rewrite the next vector through the scratch's single read port and about 21 of drain. At the default 64 lines and 8 passes the sustained rate is 520 + 10549 / 64 = 685 cycles a line.

Special cases
=============

Malformed lines
---------------

* TLAST early (on sample n < 63): the line ends there, samples n + 1 to 63 are taken as 0, and the status flag ``short_line`` is set. The zero samples take part in the peak search with magnitude 0.
* TLAST late (not on sample 63): sample 63 ends the line, ingest keeps ``img_tready`` high and drops every further sample up to and including the one with TLAST, and the status flag ``long_line`` is set.

Both flags stay set until a core reset. Either way the line counts as one line of the tile. The samples dropped after a tile's last line still belong to that tile, so the next tile starts with the sample after the late TLAST.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage ``reset_sync`` in their own clock.

* ``rst_n`` alone clears the tile in progress, the line buffers' state, the status flags and the core's copy of the configuration. It holds ``img_tready`` and ``phase_tvalid`` low. The ring's configuration is kept, and one configuration transfer follows the reset, after which the core's copy equals the ring's. Ingest raises ``img_tready`` only once the core has committed that transfer, and the first line accepted is line 0 of a new tile.
* ``ring_rst_n`` alone restores the configuration defaults in the ring and clears the ring's shift register. A tile in progress continues with its own snapshot. One transfer of the defaults follows the reset.
* Both together act as both alone.

Each reset also clears the toggles of both halves of the configuration handshake, through a ``reset_sync`` in each clock, so the two halves restart together even while one clock is stopped. The core's staging flops (*Configuration ring*) see both resets, and the ring's half of the handshake sees ``rst_n``, only through the sampled form of ``reset_sync``. Its first flop is cleared at once and two flops with no clear sample it, so it asserts at the second edge of its clock after the reset falls, releases at the third after the reset rises, and changes only at that clock's edges. A reset that falls near a capture edge can tear the staged words, but it reaches the staging flops within three ``clk`` edges and clears them before the commit. No register that a reset leaves alone therefore takes a torn word. The core's status copy ``status_held`` has no reset and changes only at a commit, and the load enable of the ring's status copy cannot change between ``ring_clk`` edges when ``rst_n`` falls.

Minimum reset lengths are 4 ``ring_clk`` periods (200 ns) for ``rst_n`` and 4 ``ring_clk`` periods for ``ring_rst_n``. Both must reach the other clock's synchronizer, and the slower clock sets the length.

The first ``clk`` edge after ``rst_n`` rises at which the core can act is the third, and the first ``ring_clk`` edge at which the ring accepts a shift or an update is the third after ``ring_rst_n`` rises. A shift on the second edge is ignored.

In ``test_mode`` each ``reset_sync``, sampled or not, passes its reset input straight through, so the tester controls reset. The transfer after ``rst_n`` then opens at the first ``ring_clk`` rising edge after the release, and the first ``ring_clk`` edge after ``ring_rst_n`` rises shifts or updates.

Configuration ring
------------------

The ring register is 32 bits. While ``ring_shift`` is high, each ``ring_clk`` edge shifts ``ring_din`` into bit 31 and bit 0 out towards ``ring_dout``, least significant bit first. ``ring_dout`` is bit 0 retimed on the falling edge of ``ring_clk``, so that the next block on the ring samples it half a period later whatever the two blocks' clock insertion delays.

A cycle with ``ring_update`` high and ``ring_shift`` low loads the ring's configuration from bits 17:0 and, on the same edge, loads the ring register with the new configuration in bits 17:0 and the status copy of the last acknowledged transfer in bits 31:18. Bit fields are in the interface notes.

After an update the ring sends the configuration to the core by a toggle handshake. At the edge that opens a transfer the ring loads its transfer register ``request_data`` with the ring's configuration, and holds it until the transfer is acknowledged. The core captures that word and a copy of its status at the same edge and passes the capture through four staging flops, one a cycle. At the fourth it commits both (``config_core``, ``config_valid`` and ``status_held``) and toggles the acknowledge. The ring takes the status copy when it sees the acknowledge, and the next update loads it into the ring register. A transfer carries the ring's configuration as it stands when the transfer starts, so of the updates made while a transfer is open only the last is sent, once that transfer ends.

Defaults are window 64, tile length 64 and iteration count 8. A tile length of 0 acts as 1.

Test modes
----------

In ``shift`` and ``capture`` (``test_mode`` = 1) the tester drives both clocks at 20 MHz. In capture the tester pulses only one of ``clk`` and ``ring_clk`` in a cycle, because paths between the two clocks have no hold check. It may stop both clocks while it holds a reset, and the block leaves such a reset as it leaves a functional one, with the edge counts of ``test_mode`` given under *Resets*. There are eight scan chains: chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``, entering at ``scan_in[n]`` and leaving at ``scan_out[n]``. Chain 7 starts and ends on rising-edge flops. The falling-edge ``ring_dout`` register sits inside it behind a rising-edge flop, shifts in the same cycle as that flop and so acts as its lockup stage, and chain 7 shifts one cycle fewer than it has flops. Chains never mix clocks, so no other lockup stage is needed. Every clock gate takes ``scan_en`` as its test enable.

In ``func`` the scan ports are not timed. Each ``scan_in`` reaches only the scan input of its chain's first flop, which ``scan_en`` held low leaves unselected, and ``scan_out`` is sampled by the tester only in ``shift`` and ``capture``. The scan shift check on the final netlist proves the first part: it traces each ``scan_in`` to exactly one scan input and shifts every chain through ``scan_en``.

RTL freeze
==========

The RTL is frozen. Its synthesis gives 60,386 cells and 537,697 um2 of cell area, and the outline computed from it at 45% starting utilization is fixed: core 2530.00 x 1686.40 um, die 2550.24 x 1708.16 um (4,356,218 um2), as derived in the floorplan notes. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

Three changes followed freeze. The CORDIC was unrolled into 16 pipeline stages, which took 9,213 cells, a seventh of the block, and kept the east strip and the east end of channel 2 full while the global route overflowed there (runs/global_route.rst). It now runs one iteration a cycle with the same arithmetic, so the phase words are unchanged, and the netlist has 53,353 cells and 479,933 um2. The outline stays as fixed, which puts the starting utilization of the current netlist at about 40%.

The second is one register, for timing. The worst extracted setup path of the second release run (-1.391 ns at ss) ran from ``phase_tready`` on the east edge through the phase output's handshake to the scratch hold and tile count in ``ingest`` at the west edge, 2.5 mm away, after the port's 6.25 ns budget. The phase output now registers the end of a tile's last word, so ingest reopens the scratch buffer one cycle later. The testbench's figures are unchanged (520 cycles a line, 10,549 cycles of overhead at 8 passes).

The third is in the configuration handshake (S3 in *Autofocus block: design review*). A reset asserted inside the window of a capture or acknowledge edge could tear the core's copy of the configuration or the ring's status copy. The core now passes a capture through four staging flops before it commits it, and the staging flops see both resets, and the ring's half of the handshake sees ``rst_n``, only through a sampled ``reset_sync``, which changes at clock edges. The toggles of both halves still clear at once, so that a reset while one clock is stopped still restarts both halves together. This costs 43 flip-flops, and after a core reset ``img_tready`` rises one ``ring_clk`` period and four ``clk`` cycles later (about 100 ns). The timed test is ``scripts/reset_window``, a gate-level simulation of ``config_ring`` with the cells' SDF delays in which each reset falls across the capture and acknowledge edges.

The third change is made as an ECO on the routed block of the fifth release build, which the frozen RTL and flow rebuild. ``rtl/`` and ``tb/`` keep the frozen RTL and testbench, and ``eco/config_handshake.patch`` carries the change to ``config_ring.sv``, ``reset_sync.sv`` and the testbench. The ECO stage keeps 335 of ``config_ring``'s 348 cells, removes 13 and adds 100 (the patched synthesis's 97 and three select inverters), with two clock leaf buffers, one repair buffer, one hold buffer and ten antenna diodes. It routes the 174 nets whose pins changed and 11 frozen nets whose met1 runs across or beside a new cell, with every other net held, and then, in three more rounds, the nets that the router still met at a marker. Every other cell keeps its place and every other net its wires (flow library notes, section "Functional ECO"). The block that this specification describes, and that is handed off, is the changed one.
