.. ============================================================
.. interface.rst
.. Ports, registers and behaviour seen at the boundary
.. ============================================================

===========================================
Vetluga-SSIM scene generator: interface
===========================================

1. Overview
===========

The scene generator (``ssim_top``) takes one elevation map of 16,384 cells
per burst on the tile stream, accumulates each cell's complex return into
32 Doppler beams by 64 delay bins for two receive channels, inverse
transforms every beam and channel, and sends the 2,048 deramped samples of
the burst on the echo stream. A controller sets it up and starts bursts
through an asynchronous register port.

Everything below is seen at the ports of ``ssim_top``, except section 10,
which gives the ports of the hardened partition ``ssim_part``. The document
describes release 1.1. Release 1.0 has no ``CONFIG.BEAM_LAST`` (bit 8 reads
0 and ``echo_last`` marks word 2,047 only) and shorter scan chains
(section 8). Both releases have the same ports.

2. Ports
========

The top-level ports are listed in the following table. Inputs are sampled
and outputs change on the rising edge of the clock given.

======================== ===== ========= ==========================================
Port                     Dir   Clock     Description
======================== ===== ========= ==========================================
``clk_core``             in    --        core clock, 115 MHz
``clk_reg``              in    --        register clock, 20 MHz, asynchronous
``rst_core_n``           in    async     core reset, active low
``rst_reg_n``            in    async     register-side reset, active low
``reg_req``              in    clk_reg   register request
``reg_write``            in    clk_reg   1 for a write, 0 for a read
``reg_addr[7:0]``        in    clk_reg   register word address
``reg_wdata[31:0]``      in    clk_reg   write data
``reg_ack``              out   clk_reg   register acknowledge
``reg_rdata[31:0]``      out   clk_reg   read data, valid while ``reg_ack`` is high
``tile_valid``           in    clk_core  tile beat valid
``tile_ready``           out   clk_core  tile beat accepted when both are high
``tile_last``            in    clk_core  last beat of a tile (beat 511)
``tile_data[63:0]``      in    clk_core  two cell records
``echo_valid``           out   clk_core  echo word valid
``echo_ready``           in    clk_core  echo word taken when both are high
``echo_last``            out   clk_core  last word of a burst or of a beam (5.5)
``echo_data[63:0]``      out   clk_core  one sample of both channels
``scan_en``              in    --        scan shift enable, 0 in functional mode
``test_mode``            in    --        test mode, 0 in functional mode
``scan_in[11:0]``        in    --        scan chain inputs
``scan_out[11:0]``       out   --        scan chain outputs
======================== ===== ========= ==========================================

In functional mode ``scan_en`` and ``test_mode`` are held at 0 and
``scan_in`` is ignored. ``scan_out`` is 0 in the RTL, since the chains are
stitched in the layout.

3. Clocks and resets
====================

``clk_core`` runs at 115 MHz (8.695 ns) and ``clk_reg`` at 20 MHz (50 ns).
The two are asynchronous. Each reset is asserted asynchronously and
released on its own clock through a two-stage reset synchronizer.

The reset rules are given below.

* Each reset must be held low for at least 150 ns (three ``clk_reg``
  periods). That is long enough for the other domain's two-stage
  synchronizer to capture the reset in every case.
* ``rst_core_n`` clears all ``clk_core`` state, including the register
  file, the burst queue, the tile store and the accumulators. After its
  release the partitions clear their accumulator banks, which takes 256
  cycles (section 6.5).
* ``rst_reg_n`` clears only the ``clk_reg`` half of the register port. The
  register file keeps its contents.
* While ``rst_core_n`` or its synchronized copy is active, ``tile_ready``
  and ``echo_valid`` are low.
* ``reg_ack`` is low while ``rst_reg_n`` is active, and from the third
  ``clk_reg`` edge after ``rst_core_n`` is asserted until the port is ready
  again (section 4.1).
* Each domain receives a synchronized copy of the other domain's reset.
  The copy is asserted and released on the receiving clock and acts as a
  synchronous clear of that domain's half of the handshake only.

4. Register port
================

4.1 Handshake
-------------

A transfer is a four-phase handshake on ``clk_reg``.

1. The controller drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``. It holds all four until it sees ``reg_ack`` high.
2. The block performs the access in ``clk_core`` and raises ``reg_ack``.
   For a read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The controller lowers ``reg_req``. The block then lowers ``reg_ack``.
4. The next request may be raised in the cycle after ``reg_ack`` is seen
   low.

The block takes a request on the first rising ``clk_reg`` edge that
samples ``reg_req`` high once the port is ready, and ``reg_ack`` rises on
the third ``clk_reg`` edge after that, for reads and writes alike. The
port is ready from the latest of three edges: the third edge after the
one on which ``reg_ack`` fell, the fifth edge that samples ``rst_reg_n``
high (the third under ``test_mode``), and the third ``clk_reg`` edge
after the second rising ``clk_core`` edge that samples ``rst_core_n``
high (under ``test_mode``, the third ``clk_reg`` edge after ``rst_core_n``
rises). The latency holds for any phase of the two clocks at the 8.695 ns
``clk_core`` period, because the core half's round trip of at most four
``clk_core`` edges fits in one ``clk_reg`` period. The testbench checks
it on every transfer. The controller may raise ``reg_req`` in any cycle,
including the first cycle after either reset is released. A request that arrives
while the block is in reset is held and performed once both halves are out
of reset.

4.2 Transfers across a reset
----------------------------

The outcome of a transfer that meets a reset is given below.

=============================================== ==============================================
Case                                            Outcome
=============================================== ==============================================
``rst_reg_n`` asserted before ``reg_ack`` rose  The request is performed or dropped, never
                                                partly performed. Which one depends on whether
                                                it had crossed the synchronizer. Other
                                                requests can be repeated after the reset. A
                                                ``START`` is repeated only if
                                                ``BURST_COUNT`` plus
                                                ``STATUS.OUTSTANDING``, read after the
                                                reset, shows that it was not performed
                                                (``BURST_COUNT`` read again after
                                                ``STATUS``, and the pair taken again if it
                                                moved).
``rst_reg_n`` asserted while ``reg_ack`` high   The access was performed. ``reg_ack`` falls.
``rst_core_n`` asserted before ``reg_ack`` rose The request is held and performed after the
                                                core reset ends, on the reset register file.
                                                If ``reg_ack`` rises within the three
                                                ``clk_reg`` cycles that the reset takes to
                                                reach the ``clk_reg`` half, the access was
                                                performed before the reset instead, as below.
``rst_core_n`` asserted while ``reg_ack`` high  The access was performed before the reset, and
                                                the reset then cleared the register file.
                                                ``reg_ack`` falls while ``reg_req`` may still
                                                be high. The block takes the transfer as done
                                                and waits for ``reg_req`` to fall.
=============================================== ==============================================

4.3 Register map
----------------

Register addresses are word addresses. Reads of unmapped addresses return
0 and writes to them are ignored. Writes to registers marked R are
ignored. Unused bits read as 0. All registers return to 0 on
``rst_core_n``.

========= ================== ====== ============================================
Address   Name               Access Fields
========= ================== ====== ============================================
``0x00``  ``CONTROL``        W      [0] ``START``: request one burst. Reads 0.
``0x01``  ``STATUS``         R      [2:0] ``PHASE``, [5:4] ``OUTSTANDING``
``0x02``  ``ERRORS``         R/W1C  [0] ``TILE_LAST``, [1] ``START_OVERRUN``,
                                    [2] ``SATURATED``
``0x03``  ``CONFIG``         RW     [2:0] ``GROUP``, [7:4] ``SCALE``,
                                    [8] ``BEAM_LAST``
``0x04``  ``BURST_COUNT``    R      bursts completed since core reset
``0x05``  ``CONTENTION``     R      stall cycles from lane contention since
                                    core reset
``0x10``  ``DELAY_BASE``     RW     [31:0]
``0x11``  ``DELAY_COL``      RW     [15:0], signed
``0x12``  ``DELAY_COL2``     RW     [15:0], signed
``0x13``  ``DELAY_ROW2``     RW     [15:0], signed
``0x14``  ``DELAY_HEIGHT``   RW     [15:0], signed
``0x18``  ``BEAM_BASE``      RW     [31:0]
``0x19``  ``BEAM_ROW``       RW     [15:0], signed
``0x1A``  ``BEAM_COL``       RW     [15:0], signed
``0x20``  ``PHASE0_BASE``    RW     [15:0]
``0x21``  ``PHASE0_COL``     RW     [15:0], signed
``0x22``  ``PHASE0_HEIGHT``  RW     [15:0], signed
``0x28``  ``PHASE1_BASE``    RW     [15:0]
``0x29``  ``PHASE1_COL``     RW     [15:0], signed
``0x2A``  ``PHASE1_HEIGHT``  RW     [15:0], signed
========= ================== ====== ============================================

``STATUS.PHASE`` is 0 idle, 1 clearing after reset, 2 accumulating, 3
draining the pipeline, and 4 transforming and reading out.
``STATUS.OUTSTANDING`` counts bursts that have been started and have not
sent their last echo word (0 to 2). ``BURST_COUNT`` and ``CONTENTION`` are
32-bit counters that wrap. ``STATUS``, ``ERRORS``, ``BURST_COUNT`` and
``CONTENTION`` follow the event behind them within four ``clk_core``
cycles.

``CONFIG.BEAM_LAST`` selects how ``echo_last`` frames the echo stream
(section 5.5). It is 0 after a core reset.

``ERRORS`` bits are sticky and are cleared by writing 1 to them.
``TILE_LAST`` is set when ``tile_last`` differs from 1 at beat 511 or from
0 at any other beat of a tile. ``START_OVERRUN`` is set by a ``START``
while two bursts are outstanding. ``SATURATED`` is set when a transform
output saturates (section 5.4).

4.4 Settings and bursts
-----------------------

``CONFIG`` and the coefficient registers (``0x10`` to ``0x2A``) are
settings. A read returns the value last written. A burst uses the settings
as they stand in the cycle in which it begins accumulating, so a write
during a burst takes effect from the next burst that begins accumulating
after it. ``BEAM_LAST`` is a setting like the others.

The settings are copied into the burst's own copy on the rising edge of
``clk_core`` that ends its first accumulating cycle. A write that reaches
the settings on that same edge is not in the copy and is used from the
following burst. A register write reaches the settings on the fourth
rising edge of ``clk_core`` after the ``clk_reg`` edge that samples
``reg_req`` (two synchronizer stages, then the access cycle). A read
samples its register in the cycle that ends on that same edge. A burst
started from idle begins accumulating on the second ``clk_core`` edge
after its ``START`` reaches the core, before its tiles arrive, so its
settings must be written before the ``START``. A queued burst takes its
copy on the third rising edge of ``clk_core`` after the previous burst's
last echo word is transferred.

A ``START`` write opens the tile port for one more burst. One burst can run
and one more can be queued: a ``START`` while two bursts are outstanding is
ignored and sets ``START_OVERRUN``. A ``START`` that reaches the core on
the edge that transfers the running burst's last echo word, or later, is
accepted. One that reaches it earlier is refused. A queued burst begins
accumulating when the previous burst has sent its last echo word and the
accumulators are clear. A ``START`` during the clear after reset is queued in the same way.

5. Data processing
==================

5.1 Cell records and coordinates
--------------------------------

A burst is 16 tiles of 32 by 32 cells, and a tile is 512 beats. Beat k of a
tile carries cell 2k in ``tile_data[31:0]`` and cell 2k+1 in
``tile_data[63:32]``. Cell n of a tile (0 to 1,023) lies in tile row
``n >> 5`` and tile column ``n & 31``. The tiles of a burst cover a map of
128 by 128 cells, four tiles to a row, in row-major order.

For cell n of tile t (0 to 15), with record w:

====================== =================================================
Quantity               Definition
====================== =================================================
height ``H``           ``w[15:0]``, signed
amplitude ``A``        ``w[31:16]``, unsigned
row ``R``              ``32 * (t >> 2) + (n >> 5)``, 0 to 127
column ``C``           ``32 * (t & 3) + (n & 31)``, 0 to 127
``u``                  ``R - 64``, -64 to 63
``v``                  ``C - 64``, -64 to 63
====================== =================================================

5.2 Geometry
------------

The delay, beam and phases of a cell are computed from the settings as
follows. Coefficients marked signed are 16-bit two's complement values. The
delay and beam sums are taken modulo 2^32 and the phase sums modulo 2^16.

.. code-block:: text

   delay   = DELAY_BASE + DELAY_COL*v + DELAY_COL2*v*v + DELAY_ROW2*u*u
             + DELAY_HEIGHT*H
   beamsum = BEAM_BASE + BEAM_ROW*u + BEAM_COL*v
   phase0  = PHASE0_BASE + PHASE0_COL*v + PHASE0_HEIGHT*H
   phase1  = PHASE1_BASE + PHASE1_COL*v + PHASE1_HEIGHT*H

   bin     = delay[15:10]         accumulated only if delay[31:16] == 0
   beam    = beamsum[14:10]       accumulated only if beamsum[31:15] == 0
   index0  = phase0[15:6]
   index1  = phase1[15:6]

A cell whose delay or beam lies outside the 64 bins or 32 beams is not
accumulated. It adds nothing to any bin.

5.3 Rotation and accumulation
-----------------------------

The sine table has 1,024 entries built from a quarter wave of 256.

.. code-block:: text

   Q[i]     = round(32767 * sin(2*pi*(i + 0.5) / 1024)),  i = 0 .. 255
   sin(p)   = Q[i], Q[255-i], -Q[i], -Q[255-i]  for p[9:8] = 0, 1, 2, 3,
              with i = p[7:0]
   cos(p)   = sin((p + 256) mod 1024)

   a        = A >> SCALE                                   (unsigned)
   re_c     = floor(a * cos(index_c) / 65536)               c = 0, 1
   im_c     = floor(a * sin(index_c) / 65536)

``round`` rounds half away from zero. Each accumulated cell adds
``(re_c, im_c)`` to the word of its beam and bin in channel c. Every
component is a 16-bit two's complement value and the additions wrap modulo
2^16, so the sums do not depend on the order in which cells arrive. At the
start of each burst every word is 0.

5.4 Inverse transform
---------------------

Each beam and channel's 64 words x[0..63] are transformed in place by a
decimation-in-frequency radix-2 inverse transform with six stages. In stage
s (0 to 5), with h = 32 >> s, butterfly (g, k) for g = 0 .. 2^s - 1 and
k = 0 .. h - 1 takes i0 = 2hg + k, i1 = i0 + h and m = k << s, and computes
per component:

.. code-block:: text

   x'[i0] = floor((x[i0] + x[i1]) / 2)
   d      = floor((x[i0] - x[i1]) / 2)
   pr     = d.re * WR[m] - d.im * WI[m]
   pi     = d.re * WI[m] + d.im * WR[m]
   x'[i1] = (sat(floor(pr / 32768)), sat(floor(pi / 32768)))

   WR[m]  = round(32767 * cos(2*pi*m / 64)),  m = 0 .. 31
   WI[m]  = round(32767 * sin(2*pi*m / 64))

``sat`` limits a value to -32,768 .. 32,767. Any limiting in a burst sets
``ERRORS.SATURATED``. The halving at each stage bounds the magnitude of a
word, not its components, so a word such as 32,000 + j32,000 is legal at
the input but saturates once rotated. ``SCALE`` must be chosen so that the
magnitude of every accumulated word stays below 32,000. The halving and
the rotations then keep every later word within about one unit of that
magnitude, and no output saturates.

5.5 Echo words
--------------

The echo stream carries 2,048 words per burst: beams 0 to 31 in order, and
samples 0 to 63 of each beam. Sample n is the transformed word at index
``bitreverse6(n)``. Each word holds both channels:

==================== ============================
Bits                 Content
==================== ============================
``echo_data[15:0]``  channel 0, real
``echo_data[31:16]`` channel 0, imaginary
``echo_data[47:32]`` channel 1, real
``echo_data[63:48]`` channel 1, imaginary
==================== ============================

``echo_last`` follows the burst's ``BEAM_LAST`` setting, as given in the
following table.

============== ==========================================================
``BEAM_LAST``  ``echo_last`` is high with
============== ==========================================================
0              word 2,047 only, once a burst
1              the last sample of every beam (words 63, 127, ..., 2,047),
               32 times a burst
============== ==========================================================

The end of a burst is word 2,047 in both settings. ``STATUS.OUTSTANDING``,
``BURST_COUNT`` and the start of a queued burst follow it, not
``echo_last``.

6. Streams and sequencing
=========================

6.1 Tile stream
---------------

A beat is transferred on a rising edge of ``clk_core`` with ``tile_valid``
and ``tile_ready`` both high. ``tile_ready`` is high while a started burst
still needs tiles and the next beat has room, in the buffer being loaded
or, for the first beat of a tile, in a free buffer. The source may lower
``tile_valid`` or change ``tile_data`` and ``tile_last`` before a beat is
transferred. Tiles are counted by beats: every 512 transferred beats form
one tile, whatever ``tile_last`` says. The tile port accepts the tiles of a
queued burst as soon as a buffer is free, so the first two tiles of the
next burst load while the previous burst is transformed and read out.

6.2 Echo stream
---------------

A word is transferred on a rising edge with ``echo_valid`` and
``echo_ready`` both high. ``echo_valid`` stays high and the word stays
unchanged until it is transferred. ``echo_ready`` may fall in any cycle for
any time. No word is lost or repeated.

6.3 Burst timing
----------------

With the tile source always valid, the echo sink always ready and no lane
contention (section 6.4), the following bounds hold. The measured column
gives the ``clk_core`` cycles of the testbench's ``workload`` run
(``bench_burst_cycles`` and ``bench_isolated_burst_cycles`` in
``runs/signoff.csv``), from the sign-off run of ``ssim_top`` in
``runs/ssim_top_tile_ready.rst``. In release 1.1 the run gave the same
figures with ``BEAM_LAST`` at 0 and at 1 (``runs/release_1_1.rst``).

======================================================== =========== ===========
Measurement                                              Bound       Measured
======================================================== =========== ===========
last echo word of one burst to that of the next burst    13,500      12,907
first tile beat to last echo word of a burst from idle   13,500      13,416
======================================================== =========== ===========

6.4 Lane grouping and contention
--------------------------------

Two geometry lanes process the two cells of each cycle. The rows of a tile
are taken in groups of G = 2^min(GROUP, 4) rows. Lane 0 takes the even
groups and lane 1 the odd groups. In each cycle lane 1's cell lies G rows
below lane 0's, in the column with the lowest bit inverted. Beam b belongs
to partition b mod 4. When both lanes' cells in one cycle belong to the
same partition, the front end stalls for one cycle and ``CONTENTION``
counts it. Only cells that are accumulated (section 5.2) take part.
Contention changes timing only: the echo words are the same.

To avoid contention, GROUP is set so that G is the number of rows per
beam, rounded to a power of two: with ``BEAM_ROW`` = 1024/G and
``BEAM_COL`` = 0, the two cells of a cycle lie one beam apart. In general
their beam sums differ by 1024 plus or minus ``BEAM_COL``, so a non-zero
``BEAM_COL`` can put both cells in one beam.

6.5 Clear after reset
---------------------

After ``rst_core_n`` is released, ``STATUS.PHASE`` is 1 for 256 to 300
cycles while the accumulator banks are cleared, then 0. A queued burst
begins accumulating after the clear.

6.6 Core reset during a burst
-----------------------------

A core reset abandons the burst. The tile port accepts nothing until a
``START`` is written after the reset, and the source must then begin again
at the first beat of the first tile of a burst. Echo words of the abandoned
burst are not sent. The settings are 0 after the reset and must be written
again.

7. Resource conflicts
=====================

The outcome wherever two requests meet on one resource is given below.

===================================================== =====================================================
Case                                                  Outcome
===================================================== =====================================================
Consecutive cells on one accumulator word             Every contribution is added (forwarding, no loss).
Both lanes' cells on one accumulator word             Both are added, in either order (wrapping sums).
Both lanes' cells on one partition in a cycle         One cycle of stall, counted in ``CONTENTION``.
Settings written during a burst                       Take effect from the next burst to begin accumulating.
``START`` during a burst or the clear                 Queued; a third outstanding burst is refused with
                                                      ``START_OVERRUN``.
Register access across either reset                   Section 4.2.
``echo_ready`` low during readout                     Readout pauses; every word is sent once, in order.
``tile_last`` in the wrong place                      ``ERRORS.TILE_LAST`` set; tiles still counted by beats.
Tile source after a core reset                        Refused until ``START``; then restarts at tile 0.
Cell outside the 64 bins or 32 beams                  Not accumulated.
Transform component beyond 16 bits                    Saturated; ``ERRORS.SATURATED`` set.
===================================================== =====================================================

8. Test mode
============

With ``test_mode`` high every reset synchronizer output follows its reset
pin, and every clock gate is open while ``scan_en`` is high. Scan shift
runs both clocks at 25 MHz with ``scan_en`` and ``test_mode`` high. Chains
are stitched in the layout. Their lengths in the netlists, as
``scripts/scan_flush.sh`` traces and flushes them, are given below for
each release (``runs/release_1_0.rst``, ``runs/release_1_1.rst``, and
for release 2.0 the ECO's output named in ``README.md``; release 2.0.1's
chains, in ``runs/release_2_0_1.rst``, are release 2.0's). Release 1.1
adds its three new flip-flops to chains 8 and 9. Release 2.0 restitches
the top's ``clk_core`` chains, and its 28 spare flip-flops are on no
chain.

================= ================================ ========== ========== ==========
Chains            Flip-flops                       1.0        1.1        2.0
================= ================================ ========== ========== ==========
0 to 7            partitions, two chains each      694        694        694
8                 top, ``clk_core``                1,210      1,211      1,202
9                 top, ``clk_core``                1,210      1,212      1,203
10                top, ``clk_core``                1,210      1,210      1,203
11                top, ``clk_reg``                 85         85         85
================= ================================ ========== ========== ==========

9. Timing at the ports
======================

The external budgets are given in the following table, each way, against
the mean clock arrival at the port registers.

============================ ========= ==========
Ports                        Clock     Budget
============================ ========= ==========
``tile_*``                   clk_core  3.5 ns
``echo_*``                   clk_core  4.0 ns
``reg_*``                    clk_reg   22 ns
============================ ========= ==========

Inputs are driven by ``sg13g2_buf_4`` and outputs see 10 fF.

10. Partition ports
===================

``ssim_part`` is hardened once and placed four times. Partition p owns
beams b with b mod 4 = p, as local beams ``b >> 2`` (0 to 7). Every
functional input is registered at the port and every output comes from a
register. ``scan_en``, ``test_mode`` and ``rst_core_n`` enter buffered, not
registered. ``rst_core_n`` of the partition is the top's synchronized core
reset.

======================== ===== =================================================
Port                     Dir   Description
======================== ===== =================================================
``clk_core``             in    core clock
``rst_core_n``           in    synchronized core reset, active low
``cell_valid``           in    one cell this cycle
``cell_beam[2:0]``       in    local beam
``cell_bin[5:0]``        in    delay bin
``cell_index0[9:0]``     in    channel 0 phase index
``cell_index1[9:0]``     in    channel 1 phase index
``cell_amplitude[15:0]`` in    scaled amplitude ``a``
``xf_start``             in    one-cycle pulse: start the transform
``xf_beams_done[3:0]``   out   local beams transformed since ``xf_start`` (0 to 8)
``xf_saturated``         out   a transform output saturated since ``xf_start``
``xf_cleared``           out   the clear after reset has finished
``rd_req``               in    read one sample
``rd_beam[2:0]``         in    local beam
``rd_sample[5:0]``       in    sample index
``rd_valid``             out   read data valid, a fixed number of cycles after
                               ``rd_req``
``rd_data[63:0]``        out   sample, laid out as ``echo_data``
``scan_en``              in    scan shift enable
``test_mode``            in    test mode
``scan_in[1:0]``         in    scan chain inputs
``scan_out[1:0]``        out   scan chain outputs, 0 in the RTL
======================== ===== =================================================

A read clears the word behind it, so every sample is read exactly once.
``rd_req`` for a local beam may be raised only when ``xf_beams_done`` is
above that beam, and it pauses the partition's butterflies for that cycle.
The update latency, from a cell in the port register to the write of its
updated word, is 5 cycles against a limit of 8 (``scripts/check_latency.sh``,
run by ``make test`` and ``make signoff``).
