.. ============================================================
.. plan.rst
.. Implementation plan: function, pipeline, floorplan, clocking
.. ============================================================

==========================================
Vetluga-SSIM scene generator: plan
==========================================

1. Design
=========

The scene generator of the altimeter test set works one burst at a time.
It maps each cell of an elevation map to a delay bin, one of 32 Doppler
beams and a cross-track phase, and accumulates the cell's complex return
for two receive channels. It then inverse-transforms each beam's 64 delay
bins into deramped samples for the playback engine. The block is closed on
IHP SG13G2 at 115 MHz.

The design has two levels. ``ssim_top`` holds the register port, the burst
sequencer, the double-buffered tile store, two geometry lanes, the beam
router and the echo collector. The partition ``ssim_part`` is hardened once
and placed four times (``u_part0`` to ``u_part3``). Partition p owns the
eight beams b with b mod 4 = p, so neighbouring beams always lie in
different partitions.

The ports, registers and the exact arithmetic are given in the interface
document (``doc/interface.rst``). This document gives the structure,
timing budgets, memories, floorplan and clocking. Chip integration is
covered in ``doc/integration.rst`` and the memory rebank in
``doc/rebank.rst``.

2. Targets
==========

The targets of the specification are listed below.

============================== =============================================
Item                           Target
============================== =============================================
clk_core                       115 MHz (8.695 ns) at slow, 1.08 V, 125 C;
                               hold also at the fast corner
Uncertainty                    setup 0.25 ns, hold 50 ps
clk_reg                        20 MHz, asynchronous to clk_core
Modes                          functional; scan shift at 25 MHz
Port budgets                   tile stream 3.5 ns, echo stream 4.0 ns,
                               register port 22 ns, each way
Burst                          16,384 cells to the last echo word in at
                               most 13,500 cycles without contention
Update latency                 at most 8 cycles, partition port to write
Partition start utilization    52%
Outline                        rectangle of about 1.8:1, fixed at RTL freeze
Channels between partitions    no wider than 40 um
Signal layers                  Metal1 to Metal5 at both levels
Static IR drop                 3% per rail, shared 2.0% partition and
                               1.0% top
============================== =============================================

3. Units
========

The units and the specification's size estimates are listed below. The
measured counts are kept in the run records (``runs/``).

======= ========================== ===================================== ===========
Level   Unit                       Contents                              Cells (est.)
======= ========================== ===================================== ===========
top     register port              clk_reg handshake, register file      2,000
top     burst sequencer            phases, burst queue                   800
top     tile store                 4 single-port 512x32 SRAMs, loader,   600
                                   reader
top     geometry lane (x2)         delay, beam and phase polynomials     2 x 3,000
top     beam router                2:1 arbiters, skid registers          1,200
top     echo collector             credit-based reads, output FIFO       1,500
part    cell input                 port register, bank decode, hazards   1,000
part    phase lookup and rotation  quarter-wave tables, 4 multipliers    7,000
part    accumulator (x2)           bank select, forwarding, add          2 x 1,200
part    transform                  address generator, twiddle table,     5,500
                                   butterfly with 4 multipliers
part    readout and clear          readout port, clear-on-read, sweep    800
======= ========================== ===================================== ===========

Synthesis of the frozen RTL (commit b5115a6) gives the counts below, as
sign-off's ``design`` check reads them from the synthesized netlists
(figure ``synth_cells``, every mapped cell with scan flops and SRAMs).
They come from the sign-off records of the partition at commit 44c1c42
and of the top at commit 2d84b27 (``runs/signoff.csv``). The partition
is 24% over its estimate. The top is more than twice its estimate
because each lane evaluates its polynomials directly. The synthesis
report of the top's signed-off layout (commit 2d84b27) gives 11,611
cells a lane, where the estimate assumed 3,000.

=============== ============== ============== =======================
Level           Estimate       Synthesized    Largest units
=============== ============== ============== =======================
``ssim_part``   18,000         22,404         rotation, butterfly
``ssim_top``    13,000         30,201         two lanes
=============== ============== ============== =======================

The sizing parameter ``GEOMETRY_LANES`` is 2. One lane would double the
accumulation time to 16,384 cycles and break the burst bound, so only two
lanes are built.

4. Memories
===========

The two-port 512x32 macro has been withdrawn from the memory release. Each
partition holds each channel's 512 words in two two-port 256x32 banks
instead, sixteen banks in all, at the same update latency. The macros are
listed below, with their sizes from the ``SIZE`` lines of the kit's LEF.

=============================== ======= ======== ==================== ===========
Macro                           Count   Level    Size (um)            Use
=============================== ======= ======== ==================== ===========
RM_IHPSG13_1P_512x32_c2_bm_bist 4       top      416.64 x 191.34      tile store
RM_IHPSG13_2P_256x32_c2_bm_bist 4 x 4   part     702.83 x 136.97      accumulators
=============================== ======= ======== ==================== ===========

The memory list is built by ``scripts/memory_list.py`` from the installed
kit, with the withdrawn shape left out, and the flow takes its views only
from that list. ``scripts/check_withdrawn.sh`` fails if any netlist or view
of either level names the withdrawn shape.

The bank of bin b is the parity of its six bits, and the word address is
``{local beam, b[5:1]}``. The two operands of every radix-2 butterfly differ
in one bit of the bin, so they always lie in different banks, and one
butterfly per cycle reads both banks of a channel on port A and writes both
on port B. The readout reads the same bin of both channels, which lie in
different banks (channel c uses banks 2c and 2c+1).

5. Pipeline
===========

5.1 Front end
-------------

The tile store has two buffers of two single-port SRAMs, one for the even
and one for the odd cells of a tile. A stream beat writes its two cells at
the same word of both SRAMs of the free buffer. The two lanes read two
cells per cycle from the full buffer: lane 0 takes the even groups of G
rows and lane 1 the odd groups, and lane 1 reads its cells with the lowest
index bit inverted, so in every cycle the lanes read different SRAMs. Each
SRAM output goes straight into a register, because the single-port macro's
clock-to-output is 6.45 ns at the slow corner (the kit's Liberty,
``slow_1p08V_125C``).

The lanes stay in lock step. From release 2.0 on they compute the
coordinate part of each sum as a running value, without a multiplier per
cell. The tile store decodes GROUP once, for its read order, and hands each
cell its tile, whether it is the first cell of a tile, of a row and of a
group, and the parity of lane 0's column. The register file loads, with
the active settings, the constants that the lanes form from them (log2 G,
DELAY_ROW2 times 2G, G squared and G (G + 1), BEAM_ROW times G, and the
negated coefficients), so that no shifter, decoder or negation lies
between a setting and a lane's sum. The registers of the
coordinate terms step only on a cell that advances, and every tile starts
from values formed by shifts of the coefficients, so a burst starts clean
whatever the last one left. The split of the work is given in the
following table.

=================== ============================================ ==============================
Unit                Holds                                        Steps
=================== ============================================ ==============================
``u_column_terms``  the column terms of both lanes: DELAY_COL    every cell: lane 1's column is
                    and DELAY_COL2 times v and v squared, BEAM   lane 0's xor 1, so the terms
                    and phase bases with their column            swap on an odd cell and step a
                    coefficients times v, and the step between   column pair on an even one
                    column pairs
lane, row terms     DELAY_BASE with DELAY_ROW2 times u squared,  first cell of a row: by one
                    DELAY_ROW2 times 2u + 1, and BEAM_ROW times  row inside a group, by G + 1
                    u; lane 1 starts G rows below lane 0         rows at a group's start
lane, stage 1       DELAY_HEIGHT and PHASEc_HEIGHT times H (the  every cell
                    phases' low 16 bits), scaled amplitude
lane, stage 2       delay, beam and phase sums, range checks     every cell
                    from the operands and the carry into the
                    field, the cell for the router
=================== ============================================ ==============================

The lane's latency is two cycles from its input register, one less than
in release 1.1, and its interface to the router is unchanged. The lanes'
function is release 1.1's bit for bit: the front-end test
(``tests/frontend``) compares every cell handed to the router with the
model over GROUP 0 to 7, with stalls, idle cycles at tile switches and a
core reset in mid-burst. When both lanes' cells of a cycle go to one partition, the router
sends one and parks the other in a one-entry skid register, and the whole
front end stalls for that cycle. The router's outputs are registered at the
router and again beside each partition, because a route crosses up to 1 mm
of the spine.

5.2 Partition accumulation
--------------------------

Edge n is the nth rising edge after the cell is captured in the partition's
port register. The update pipeline is given below.

====== ======================================================================
Edge   Action
====== ======================================================================
0      cell in the port register (beam, bin, two phase indices, amplitude)
1      sine table outputs, bank and word address, hazard flags registered
2      bank read on port A; first multiplier stage registered
3      read data captured; rotated return registered
4      bank select, forwarding and complex add into the sum register
5      sum written through port B
====== ======================================================================

The latency is 5 cycles against a limit of 8, as measured by
``scripts/check_latency.sh`` (``FIGURE update_latency 5``, in ``make
test`` and ``make signoff``). A cell at edge 4 can meet up
to three older updates of its word that its read did not see: the sum
register, and two write-delay registers, youngest first. The oldest covers
a read and a write of one word on the same edge, which the kit model
answers with old data and silicon leaves undefined. Hazard compares are
made a cycle early, so the add cycle holds only the bank select, a
forwarding mux with a registered select and the adder.

5.3 Transform and readout
-------------------------

The transform is decimation in frequency with natural-order input, halving
at each stage and bit-reversed output. Stages run in stage-major order over
the 16 transforms of a partition (eight beams by two channels, beam-major),
so a stage never reads a word that the previous stage has not written: the
same transform comes round again 480 butterflies later.

Because the last stage also runs beam by beam, each local beam is finished
64 butterflies after the previous one. The partition reports the number of
finished beams, and the collector starts the readout of a beam as soon as
its partition has finished it. A readout read takes the bank slot and
pauses that partition's butterflies for the cycle. Its zero write behind
the read uses the same read-to-write distance as the butterfly, so every
bank slot has a single owner.

The collector issues a read only against a reserved entry of its output
FIFO, and read data returns with a valid and no ready. The FIFO holds the
round trip plus one word, so the readout runs at one word per cycle while
``echo_ready`` is high.

6. Burst budget
===============

The burst bound counts clk_core cycles with the tile source always valid,
the echo sink always ready and no contention. The budget is given below.

======================================================== ==========
Phase                                                    Cycles
======================================================== ==========
accumulate 16,384 cells, two per cycle                   8,192
tile switches, at most one idle cycle each               15
drain lanes, router and partition pipeline               24
transform stages 0 to 4: 16 x 5 x 32 butterflies         2,560
last stage of the first beam, and pipeline drain         72
readout: 32 beams x 64 samples, one word per cycle       2,048
readout latency and phase changes                        20
total from the start of accumulation                     12,931
first tile load, for a burst that starts from idle       512
total from the first tile beat of a burst from idle      13,443
======================================================== ==========

Between two bursts in a sustained run, the next burst's first two tiles
load during the previous burst's transform and readout, so the time from
one last echo word to the next is the 12,931-cycle figure, 569 cycles
inside the bound. A burst from idle cannot preload, and its 13,443 cycles
leave 57. Without the beam-by-beam readout of section 5.3 the readout
would wait for the whole last stage (512 butterflies instead of 64), and a
burst from idle would take 13,891 cycles.

During the readout a partition is read for 64 cycles out of every 256 and
has the other 192 cycles to finish its next beam, which needs 64, so the
readout never waits for the transform after the first beam.

The bench's ``workload`` run measures 12,908 cycles between last echo
words and 13,417 cycles for the burst from idle, 592 and 83 cycles inside
the bound (``bench_burst_cycles`` and ``bench_isolated_burst_cycles`` in
``runs/signoff.csv``, written by the sign-off runs of
``runs/ssim_part_signoff_pass.rst`` and ``runs/ssim_top_route_third.rst``).
They are 23 and 26 cycles below the budget.

7. Clocks, resets and modes
===========================

The clocks and resets are listed below.

============== =========== ========== ============================================
Name           Period      Edge       Notes
============== =========== ========== ============================================
clk_core       8.695 ns    west       setup uncertainty 0.25 ns, hold 0.05 ns
clk_reg        50 ns       west       asynchronous to clk_core
rst_core_n     --          west       synchronized in clk_core
rst_reg_n      --          west       synchronized in clk_reg
============== =========== ========== ============================================

Two modes are timed. In ``func`` the clocks run at their periods with
``scan_en`` and ``test_mode`` at 0. In ``shift`` both clocks run at 40 ns
with ``scan_en`` and ``test_mode`` at 1. Every clock gate's test enable is
``scan_en``, and every clock gate is also open while its domain's reset is
active, except the two in front of the register bridge's holding
registers, which have no reset. Each domain's flip-flops form their own
chains, and no chain ends on a synchronizer's first stage. Under
``test_mode`` each reset synchronizer's output follows its reset pin.

The chains are stitched in the layout after global placement, in the
order of the cells' positions. The partition has two chains of 694 scan
flops (``scan_in[1:0]``); at the top, chains 0 to 7 run through the four
partitions, chains 8 to 10 take the top's 3,630 ``clk_core`` flops (1,210
each) and chain 11 its 85 ``clk_reg`` flops. These are the chain lengths
that ``scripts/scan_flush.sh`` traces and flushes in the signed-off
netlists of both levels (``make check-scan-part`` and ``make
check-scan-top`` in the release run, ``runs/release_1_0.rst``). The flow times
the stitched shift paths with ``scan_en`` free, so that their hold is
repaired, but it has no setup check from ``scan_en`` itself, which is a
constant in both sign-off modes (``runs/ssim_top_route_first.rst``, Run).
Sign-off holds ``scan_en`` by case analysis in each mode.

The partitions' views carry their clock insertion delay (1.62 to 2.14 ns
at the slow corner, the clock tree paths of ``ssim_part_slow.lib`` from
``make part-abstract`` at commit 44c1c42), and the top's clock tree
builder reaches each partition's clock pin earlier by about that much. In
the signed-off layouts the partitions' flops are clocked 0.19 to 0.33 ns
before the top's flops at the slow corner, and every path across a
partition's edge keeps at least +0.056 ns of hold
(``runs/flat_timing_third.rst``, Diagnosis).

After the tree the top's flow gives each gated-tree root that drives 16
leaf buffers two buffers of eight loads (``runs/ssim_top_route_second.rst``).
It then pads any gated branch of ``clk_core`` more than 0.15 ns below the
median and splits any clock net whose sinks exceed 140 ps of slew at the
slow corner, leaving the nets to the partitions' clock pins as built
(``runs/ssim_top_route_third.rst``). The slew target is set at the slow
corner because sign-off limits clock slew at the typical corner, which the
flow does not load. The signed-off top has a clock latency of 3.76 ns, a
skew of 0.54 ns and a worst clock pin slew of 112.55 ps at the typical
corner (``runs/ssim_top_route_third.rst``, Figures).

The register port is crossed by a four-phase handshake with two-stage
synchronizers both ways. Address, write data and read data are held stable
by the side that drives them for the whole handshake, and their holding
registers have no reset. Each side receives a synchronized copy of the
other side's reset, asserted and released on its own clock, and uses it as
a synchronous clear of its half of the handshake. An asynchronous clear
there would drop a write strobe inside the setup window of the register
file, or drop ``reg_ack`` at any point of the ``clk_reg`` cycle.

The minimum reset length is 150 ns. A reset held that long spans at least
two rising edges of ``clk_reg``, so the other domain's two-stage
synchronizer always captures it.

8. Floorplan
============

8.1 Partition
-------------

The partition is about 1,500 x 640 um. Two banks sit along the north edge
(R0, pins facing south) and two along the south edge (MX, pins facing
north), channel 0 in the west half and channel 1 in the east half, so the
two banks of a channel face each other across a logic band with their bits
aligned. The band's height was set from the first synthesized area for a
start utilization of 52%. After scan replacement the cells covered
282,469 um2 (``runs/ssim_part_place_first.rst``, RTL of commit b59de48),
so the core needs 282,469 / 0.52 = 543,210 um2 outside the four banks
(385,067 um2), 928,277 um2 in all. Over the core width of 1,490.4 um, set
by two banks side by side and a channel, that is 622.8 um, or 165 rows of
3.78 um (623.7 um). The die is 1,500 x 631.26 um (946,890 um2, with a core
of 929,562 um2, ``runs/signoff.csv``), and the band between the bank rows
is 349.76 um high. On the frozen RTL the cells cover 282,542 um2 and the
start utilization is 51.89% (``scripts/check_floorplan.tcl`` in ``make
part-place``, layout of commit 44c1c42). The butterfly sits in the middle
of the band, and the ports lie on the east edge at the band. The power
grid uses Metal5 and TopMetal1, with Metal5 straps crossing the banks'
Metal4 supply pins, and the partition's supply pins are on TopMetal1.

8.2 Top
-------

The outline follows from the partition: the width is two partitions,
the spine and two 20 um edges (2 x 1,500 + 300 + 40 = 3,340 um), and the
height is two partitions, the 40 um channel, the 500 um south region and
two edges (2 x 631.26 + 40 + 500 + 40 = 1,842.52 um), a ratio of 1.81:1
and 6,154,017 um2 (``die_area_um2`` in ``runs/signoff.csv``).
The partitions stand in two rows of two. The west pair is placed R0 and the
east pair MY, so every port edge faces a central spine about 300 um wide.
The channel between the rows is set at 40 um and carries no logic. Once
the partitions are snapped to the placement grid it measures 37.38 um
(``scripts/check_floorplan_top.tcl`` on the layout of commit 2d84b27). The
spine holds the router's arbiters, and the router's output registers and
the collector's input registers sit beside each partition's port. The two
lanes and the router, at about 294,000 um2 (132,550 um2 a lane and
28,903 um2 for the router in the synthesis report of the top at commit
2d84b27), do not fit in the spine and are placed in the upper part of the
south region, below its foot (``runs/ssim_top_place.rst``). A
south region about 500 um high holds the tile-store SRAMs (pins facing
north) on either side of the stream pins, with the tile store logic,
sequencer, collector FIFO and register port between them. The register
port, clocks, resets and test ports enter at the west end of the south
region. The top grid is Metal5, TopMetal1 and TopMetal2 and reaches the
partitions on TopMetal2.

Both 64-bit streams leave on the south edge, west to east in the stream
interface block's order: ``tile_valid``, ``tile_ready``, ``tile_last``,
``tile_data[0]`` to ``[63]``, ``echo_data[0]`` to ``[63]``, ``echo_last``,
``echo_valid``, ``echo_ready``.

9. RTL freeze
=============

The RTL is frozen at commit b5115a6: the first full pass of both levels
to GDS and sign-off called for no further change to ``rtl/``, and none
has been made since. Closure after the freeze was done in the flow. The
repairs of both levels read sign-off's extraction corners, and the top's
routed database is repaired by an ECO stage (``make top-eco``) against
sign-off's extraction of it. The outline is fixed with the RTL, and the
top's die is 3,340 x 1,842.52 um (6.154 mm2), derived in section 8.2 from
the partition's 1,500 x 631.26 um, which its start utilization of 52%
sets (section 8.1).

Both levels are signed off, with the results below.

=============== ================== ============ ========= ========= ===================================
Level           Layout             Result       Setup     Hold      Record
=============== ================== ============ ========= ========= ===================================
``ssim_part``   commit 44c1c42     SIGNOFF PASS +0.012 ns +0.028 ns ``runs/ssim_part_signoff_pass.rst``
``ssim_top``    commit 2d84b27,    SIGNOFF PASS +0.050 ns +0.036 ns ``runs/ssim_top_route_third.rst``
                ECO stage
flat            both layouts       PASS         +0.038 ns +0.024 ns ``runs/flat_timing_third.rst``
=============== ================== ============ ========= ========= ===================================

The partition passed 29 checks, run again with the bench of commit
bcea396, and the top passed 30. Setup is at the slow corner and hold is
the worst at any corner, with sign-off's extraction.

10. Risks
=========

The risks that the plan carried into the layout, and how each came out,
are given below.

* The accumulator loop was expected to be the critical path of the
  partition, because the rebank adds a bank select and a second
  forwarding source to it and its macros block Metal1 to Metal4 with all
  pins on one edge. In flat timing the partition's tightest path is the
  sine table lookup instead (``u_cell_input/index0`` to
  ``u_rotator/table_value``, +0.038 ns, ``runs/flat_timing_third.rst``),
  and the partition's own sign-off reads +0.012 ns
  (``runs/ssim_part_signoff_pass.rst``).
* At the top, the beam router fans both lanes out to four partitions
  across the spine, and both streams, held to the south edge, pull the
  tile store and collector away from the partitions. The top's own worst
  path in flat timing is the lanes' stage-1 product at +0.067 ns
  (``runs/flat_timing_third.rst``), after the stage-1 and lane input
  registers were moved to their logic (``runs/ssim_top_route_third.rst``).
* The single-port SRAM read (6.45 ns at slow) leaves about 1.3 ns after
  uncertainty, derates and scan setup, so its read registers must sit at
  the macro pins. The global placer first put them up to 915 um away
  (``runs/own_checks_fail.rst``). Each is now fixed 20 um above its macro
  in line with its pin, ``scripts/check_floorplan_top.tcl`` holds each
  within 60 um, and the most loaded SRAM output carries 13.42 fF of its
  64 fF (``runs/ssim_top_route_third.rst``).
