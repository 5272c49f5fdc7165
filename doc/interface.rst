============================
Autofocus block: interface
============================

The block has three interfaces in normal operation: the image stream in, the phase stream out and the configuration ring. The core clock ``clk`` times both streams, and ``ring_clk`` times the ring. The arithmetic behind the phase words is in *Autofocus block: the plan*.

Ports
=====

============================  ===  =====  =====  ====================================================
Port                          Dir  Width  Edge   Function
============================  ===  =====  =====  ====================================================
``clk``                       in   1      south  core clock, 12.5 ns (any period up to 50 ns in ``func``)
``rst_n``                     in   1      south  core reset, active low
``img_tdata``                 in   24     west   I in 11:0, Q in 23:12, two's complement
``img_tvalid``                in   1      west   sample valid
``img_tlast``                 in   1      west   last sample of a line
``img_tready``                out  1      west   ingest accepts a sample
``phase_tdata``               out  16     east   phase error, binary angle, full scale pi
``phase_tvalid``              out  1      east   phase word valid
``phase_tlast``               out  1      east   word 63 of a tile
``phase_tready``              in   1      east   downstream accepts a word
``ring_clk``                  in   1      north  ring clock, 50 ns, asynchronous to ``clk``
``ring_rst_n``                in   1      north  ring reset, active low
``ring_din``                  in   1      north  serial data in
``ring_shift``                in   1      north  shift enable
``ring_update``               in   1      north  update strobe
``ring_dout``                 out  1      north  serial data to the next block, falling-edge launch
``test_mode``                 in   1      south  test mode, bypasses reset synchronizers
``scan_en``                   in   1      south  scan shift enable
``scan_in``                   in   8      south  chain inputs, 0 to 6 on ``clk``, 7 on ``ring_clk``
``scan_out``                  out  8      south  chain outputs, to be sampled in shift and capture only
============================  ===  =====  =====  ====================================================

Both streams follow AXI4-Stream: a transfer happens on a ``clk`` edge with valid and ready both high. The block never lowers ``phase_tvalid`` or changes ``phase_tdata`` and ``phase_tlast`` while a word waits, and ``img_tready`` may fall at any time.

Image stream
============

Ingest accepts one sample a cycle while a line slot is free, except at the 64 - n ``clk`` edges after an early TLAST on sample n, while it writes the zeros. After a line's 64th sample, ``img_tready`` stays high if another slot is free. A line is written into its slot as it arrives, and it is read back only once all of it is in, so a slot is never read and written at once.

* Ingest holds up to eight lines. With input waiting, a new line is accepted every 520 cycles in steady state.
* After a tile's last line, ingest accepts at most four lines of the next tile (the buffer that does not hold the scratch) until the tile's 64th phase word is taken. It takes the fifth line's first sample from the second ``clk`` edge after the edge that takes that word.
* A malformed line is handled as in the plan (*Malformed lines*), and ``img_tready`` stays high while the extra samples of a late TLAST are dropped.

Phase stream
============

Each tile gives 64 phase words, word k for azimuth bin k, word 0 always 0 and TLAST on word 63. ``phase_tready`` may be held low for any time. Back-pressure fills the CORDIC's eight-word output queue and the two registers of the phase output, ten words in all. That stops the drain of the scratch and holds the tile's scratch, and through it the next tile's second half of lines. No word is lost or repeated.

Configuration ring
==================

Ring register
-------------

=========  ==================  =======  ==================================================
Bits       Field               Default  Meaning
=========  ==================  =======  ==================================================
5:0        ``window_m1``       63       window width W minus 1 (W = 1 to 64)
13:6       ``tile_length``     64       lines per tile, 1 to 255 (0 acts as 1)
17:14      ``iterations``      8        power-iteration passes, 0 to 15
18         ``short_line``      0        read only: a line had an early TLAST
19         ``long_line``       0        read only: a line had a late TLAST
20         ``busy``            0        read only: from a tile's first sample until its word 63 is taken
25:21      ``norm``            0        read only: last pass norm q + 1, set when a tile's passes end
31:26      ``tiles``           0        read only: tiles whose word 63 was taken, modulo 64, cleared by a core reset
=========  ==================  =======  ==================================================

Bits 31:18 are ignored when written. They hold status only in the word that an update loads.

Operations
----------

=====================  ===============  =================================================================
``ring_shift``         ``ring_update``  At a ``ring_clk`` edge
=====================  ===============  =================================================================
1                      x                shift: bit 31 takes ``ring_din``, bit n takes bit n + 1
0                      1                update: the ring's configuration takes bits 17:0, the register takes {status, new configuration}
0                      0                hold
=====================  ===============  =================================================================

``ring_dout`` shows bit 0 of the register from the falling edge after each rising edge. A master writes a block by shifting 32 bits and then strobing an update. It reads the block by shifting the next 32 bits out.

The status in an update's word is the copy of the last acknowledged transfer, which the core took at that transfer's capture and committed with its configuration. Until the transfer that follows a reset is acknowledged, an update loads the copy from before a core reset, or zeros after a ring reset. A master that wants fresh status strobes two updates, 14 ``ring_clk`` periods or more apart, the first one 28 periods or more after any earlier update or reset, so that no transfer is open or pending when it is made. A transfer takes up to 13 periods with ``clk`` at 50 ns, and an earlier update can wait for one open transfer before its own.

Where requests meet
===================

================================================  ==============================================================================
Case                                              Outcome
================================================  ==============================================================================
Ring update while a tile accumulates or iterates  The tile keeps its snapshot. The new values apply from the next tile whose first sample ingest accepts after the transfer completes.
Ring update between tiles, input waiting          A transfer that completes before the next tile's first sample is accepted applies to that tile. Otherwise the order is free: either the old or the new values are used, whole.
Updates while a transfer is open                  Of the updates made while a transfer is open, only the last is sent, once that transfer ends, and none is seen half-applied.
Ingest against the scratch                        Ingest never writes the scratch buffer while its tile is open. It waits with ``img_tready`` low.
Back-pressure on the phase stream                 The phase output and the drain of the scratch stop once the CORDIC's queue is full, the scratch stays held, and ingest stops after four lines of the next tile.
Back-pressure on the image stream                 None is applied from outside, the block only lowers ``img_tready``.
Core reset during a transfer                      The transfer is abandoned in both domains, and the core discards a capture that it has not yet committed. No register is torn, and a new transfer follows the reset.
Ring reset during a transfer                      A capture that the core committed before the ring reset reached it stays, one not yet committed is discarded, and a transfer of the defaults follows the reset. A tile that ingest starts before the defaults arrive uses the values before the interrupted update or those of that update, whole.
================================================  ==============================================================================

Reset behaviour at the ports
============================

==================  =======================================================================================================
Reset               Port behaviour
==================  =======================================================================================================
``rst_n`` low       ``img_tready`` = 0, ``phase_tvalid`` = 0. Ring shifts and updates continue.
after ``rst_n``     the configuration transfer that follows the reset opens at the fourth ``ring_clk`` rising edge after ``rst_n`` rises, or the fifth if ``rst_n`` rises inside the first edge's setup window. ``img_tready`` rises at the seventh or eighth ``clk`` rising edge after that one, 225 to 300 ns after ``rst_n`` with ``clk`` at 12.5 ns and the transfer at the fourth edge. These counts hold while both clocks run through the release. If ``clk`` starts later, ``img_tready`` rises by the ninth ``clk`` edge after the transfer has opened and ``clk`` has started. The first sample accepted is sample 0 of line 0 of a tile.
``ring_rst_n`` low  ring shifts and updates are ignored, ``ring_dout`` is 0. Streams continue.
after ring reset    the third ``ring_clk`` rising edge after ``ring_rst_n`` rises is the first that shifts or updates. The transfer that follows the reset opens at the same edge and carries the defaults. An update at that edge is sent by the next transfer.
==================  =======================================================================================================
