.. ============================================================
.. integration.rst
.. Chip integration of the ssim_top block
.. ============================================================

=============================================
Vetluga-SSIM scene generator: integration
=============================================

1. Block
========

``ssim_top`` is a hard block of 3,340 x 1,842.52 um (6,154,016.8 um2, the
``SIZE`` of ``ssim_top.lef`` and the area of its Liberty), derived in
section 8.2 of ``doc/plan.rst``. It holds four copies of the partition
``ssim_part`` in two rows of two around a central spine, and the four
tile-store SRAMs in the 500 um south region. It has one supply pair (VDD,
VSS) and two asynchronous clocks.

Main repairs the tile port after release 2.0.1 (``tile_ready`` is held
high while a tile's last beat is owed, ``doc/interface.rst`` section
6.1), with the top laid out again in the same footprint
(``runs/ssim_top_tile_ready.rst``) and its buffers downsized by the
ECO's area stage (``runs/ssim_top_area.rst``). Its views are written by ``make
handoff`` like a release's, and section 12 gives what changes for the
chip. Main has had no clean-checkout release run yet.

The chip places release 2.0.1 of the block from
``build/handoff/ssim_top/`` as ``make handoff`` writes it at commit
76897fd: ``ssim_top.gds``,
``ssim_top.lef``, ``ssim_top.v``, ``ssim_top.pg.v``,
``ssim_top_{slow,typ,fast}.lib``, ``ssim_top_shift_{slow,typ,fast}.lib``,
``ssim_top_{slow,typ,fast}.spef`` and ``ssim_top_{func,shift}.sdc``
(``runs/release_2_0_1.rst``). The partition's set is in
``build/handoff/ssim_part/``. Release 2.0.1 is release 2.0's layout
with a different ECO output (section 11); what the section says of
release 2.0 holds for it. Release 2.0 keeps release 1.1's function,
outline, pins, pin order, supplies, partitions and SRAM placement, and
re-implements the top's standard cells; what changes for the chip is in
section 11, with 2.0.1's clock latency and port arcs. Sections 2 to 10
give the figures of releases 1.0 and 1.1, read from the views that
``make handoff`` wrote in their release runs (``runs/release_1_0.rst``,
``runs/release_1_1.rst``), and they hold for 2.0 except where section 11
gives another. Release 1.1 added ``CONFIG.BEAM_LAST`` by an ECO on the
routed top of release 1.0 and kept its outline, pins, supplies,
placement and partitions; its views are written by ``make handoff`` at
its release commit into ``build/handoff/ssim_top_beam_last/``.

2. Signal pins
==============

The 239 signal pins lie on two edges, 134 on the south edge in Metal2 and
105 on the west edge in Metal3 (``check_lef_gds`` in ``make handoff``).
South pins are 0.20 x 1.00 um from y = 0, and west pins 1.00 x 0.20 um
from x = 0. ``flow/ssim_top/pins.tcl`` spaces them at 2.10 um (south) and
2.40 um (west), and each is snapped to the 0.48 um x grid or 0.42 um y
grid of ``flow/common/make_tracks.tcl``. The steps are therefore 1.92 or
2.40 um on the south edge and 2.10 or 2.52 um on the west edge, at the
set mean. Buses run from bit 0 upwards in edge order.

The pins are listed in the following table in edge order, west to east
on the south edge and south to north on the west edge. Positions are
centres in ``ssim_top.lef``, and the capacitance is that of the inputs in
``ssim_top_slow.lib``.

===================== ===== ====== ====== ====================== ===========
Pins                  Dir   Edge   Layer  Centre (um)            Cap. (fF)
===================== ===== ====== ====== ====================== ===========
``tile_valid``        in    south  Metal2 x 1,530.24             10.8
``tile_ready``        out   south  Metal2 x 1,532.64             --
``tile_last``         in    south  Metal2 x 1,534.56             12.8
``tile_data[63:0]``   in    south  Metal2 x 1,536.48 to 1,668.96 3.9 to 16.8
``echo_data[63:0]``   out   south  Metal2 x 1,670.88 to 1,803.36 --
``echo_last``         out   south  Metal2 x 1,805.28             --
``echo_valid``        out   south  Metal2 x 1,807.68             --
``echo_ready``        in    south  Metal2 x 1,809.60             5.3
``scan_en``           in    west   Metal3 y 136.50               3.8
``test_mode``         in    west   Metal3 y 139.02               614.3
``scan_in[11:0]``     in    west   Metal3 y 141.54 to 167.58     5.2 to 44.4
``scan_out[11:0]``    out   west   Metal3 y 170.10 to 196.56     --
``rst_reg_n``         in    west   Metal3 y 199.08               6.1
``clk_reg``           in    west   Metal3 y 201.18               53.4
``clk_core``          in    west   Metal3 y 203.70               116.4
``rst_core_n``        in    west   Metal3 y 206.22               8.9
``reg_req``           in    west   Metal3 y 208.74               6.8
``reg_write``         in    west   Metal3 y 210.84               6.3
``reg_addr[7:0]``     in    west   Metal3 y 213.36 to 230.16     4.1 to 6.5
``reg_wdata[31:0]``   in    west   Metal3 y 232.68 to 307.02     3.4 to 10.2
``reg_ack``           out   west   Metal3 y 309.54               --
``reg_rdata[31:0]``   out   west   Metal3 y 311.64 to 385.98     --
===================== ===== ====== ====== ====================== ===========

``test_mode`` drives two reset-bypass multiplexers and the four
partitions' ``test_mode`` pins, which are unread inside, so most of its
0.61 pF is wire. Port functions are given in ``doc/interface.rst``.

3. Supplies and power grid
==========================

The supply pins are the top grid's horizontal TopMetal2 straps (``-pins
TopMetal2`` in ``flow/ssim_top/pdn.tcl``), 5.00 um wide from x = 20.16 to
3,319.68 um. Each net repeats at 50.4 um and the nets alternate at
25.2 um. VDD has 35 straps centred from y = 60.48 to 1,774.08 um, and VSS
36 from y = 35.28 to 1,799.28 um. A further VSS strap at y = 1,158.00 um,
in the channel between the partition rows, is broken over the spine from
x = 1,546.86 to 1,771.46 um, which makes 38 VSS pin shapes. Below the pins
are the top's TopMetal1 straps (2.20 um, 75.6 um pitch, upright, in the
south region, channel and spine), the partitions' TopMetal1 supply pins
(4.0 um, 50.4 um pitch, 29 VDD and 30 VSS a partition, reached from
TopMetal2 through TopVia2), Metal5 straps over the SRAMs' Metal4 supply
pins (2.00 um at 12.6 um over the tile store, 4.0 um at 17.0 um over the
partition banks) and the Metal1 rails (``flow/ssim_top/pdn.tcl``,
``flow/ssim_part/pdn.tcl``). None of these are pins of ``ssim_top``.

TopMetal2 is the kit's top routing layer and runs horizontally
(``sg13g2_tech.lef``). The LEF allows the chip grid two ways in. Chip
TopMetal2 straps can continue the block's straps across the 20 um edge,
which is free of TopMetal2. Chip TopMetal1 straps can cross the block
where TopMetal1 is not obstructed (section 8) and reach the block's
TopMetal2 pins through TopVia2. A chip TopMetal2 strap cannot cross the
block north to south without shorting the nets. Sign-off's IR analysis
held all 73 pin shapes at the ideal supply (section 9), so the chip must
feed every strap. The block draws 97.0 mW with its partitions
(``power_mw``, ``runs/signoff.csv``), about 81 mA at 1.2 V.

4. Clocks
=========

``clk_core`` runs at 8.695 ns (115 MHz) and ``clk_reg`` at 50 ns (20 MHz)
in func, and both at 40 ns in shift. In both modes the uncertainty is
0.25 ns for setup and 0.05 ns for hold, and cells and nets are derated
by 0.95 early and 1.05 late (``flow/ssim_top/ssim_top_func.sdc``,
``ssim_top_shift.sdc``).

The latency at the clock pins is given by the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the hand-off Liberty, listed in the
following table (rise and fall, ns) with the mean arrival at the port
registers (``clock_arrival_*`` in ``build/so/top/report.json``).

================ ============ ============ ============ ============ ============
Corner           clk_core min clk_core max clk_reg min  clk_reg max  Mean, core
                                                                     and reg
================ ============ ============ ============ ============ ============
slow_1p08V_125C  1.339, 1.381 3.762, 3.958 0.673, 0.677 0.736, 0.736 3.756, 0.835
typ_1p20V_25C    0.892, 0.930 2.442, 2.607 0.432, 0.438 0.481, 0.481 2.414, 0.535
fast_1p32V_m40C  0.640, 0.661 1.724, 1.815 0.306, 0.299 0.333, 0.331 1.674, 0.362
================ ============ ============ ============ ============ ============

Note that the ``clk_core`` arcs do not bound the block's sinks.
OpenSTA's ``report_clock_latency`` on the hand-off netlist and SPEF, with
the Liberty views the hand-off read, puts the minimum at the clock pin of
``u_part3``, without the partition's insertion delay. With it, the
earliest partition register is clocked at 2.963 ns (slow), 1.970 ns (typ)
and 1.411 ns (fast, rise). The maximum comes from the top's own sinks (at
slow a register-file flop on the rise, a tile-store SRAM on the fall), and
the latest partition register (3.455 ns, slow, rise) lies below it. The sinks
therefore span 2.96 to 3.76 ns at slow, and the chip should balance to the
maximum arc. The port registers lie within 0.137 ns of the mean for
``clk_core`` and 0.038 ns for ``clk_reg`` at slow (sign-off ``clocks``).

The two clocks are asynchronous and may come from unrelated sources. The
only crossing is the register port, a four-phase handshake with a
two-stage synchronizer each way and held request and read data (section
7 of ``doc/plan.rst``). The SDC bounds every path between the clocks by
``set_max_delay 8.695 -ignore_clock_latency`` (40 ns in shift) without a
hold check, and sign-off's ``crossings`` found no crossing outside the
listed schemes. A chip that times the block flat must keep these bounds.
A ``set_clock_groups -asynchronous`` on the two clocks would remove them.

5. Resets
=========

Both resets are active low, asserted asynchronously and released on their
own clock through a two-stage synchronizer (``u_reset_core``,
``u_reset_reg``). Each domain also takes a synchronized copy of the other
reset as a synchronous clear of its half of the register handshake. Each
reset must be held low for at least 150 ns, three ``clk_reg`` periods
(``doc/interface.rst``, section 3). The effect of each reset alone is
given in the following table.

============== ============================================ ========================================
Reset          Clears                                       Seen at the ports
============== ============================================ ========================================
``rst_core_n`` all ``clk_core`` state (register file, burst ``tile_ready``, ``echo_valid``,
               queue, tile store, accumulators), then the   ``reg_ack`` low, then ``STATUS.PHASE``
               partitions clear their banks                 at 1 for 256 to 300 cycles
``rst_reg_n``  the ``clk_reg`` half of the register port;   ``reg_ack`` low; the port is ready from
               the register file keeps its contents         the fifth edge that samples it high
============== ============================================ ========================================

Under ``test_mode`` each synchronizer output follows its pin, so the
resets act directly on the flip-flops. The SDC bounds each reset port
only to its synchronizer, within one period (8.695 ns in func, 40 ns in
shift), with no hold check, and the Liberty gives recovery-like setup arcs
of -3.353 ns (``rst_core_n``) and -0.341 ns (``rst_reg_n``) at slow. The
chip may assert and release either reset without reference to a clock.

6. Port budgets
===============

Every budget counts from the mean clock arrival at the port registers
(``at_mean_arrival``, which the SDCs take from the sign-off command). Inputs are driven by
``sg13g2_buf_4`` and outputs see 10 fF in both modes. The budgets, the
external share of the period, are given in the following table (max and
min input or output delay, ns).

======================================== ======== ============ ============
Ports                                    Clock    func         shift
======================================== ======== ============ ============
``tile_valid``, ``tile_last``,           clk_core 3.5 and 0    3.5 and 0
``tile_data``, ``tile_ready``
``echo_*``                               clk_core 4.0 and 0    4.0 and 0
``reg_*``                                clk_reg  22.0 and 0   22.0 and 0
``scan_in[10:0]``, ``scan_out[10:0]``    clk_core 4.0 and 0    16.0 and 0
``scan_in[11]``, ``scan_out[11]``        clk_reg  22.0 and 0   16.0 and 0
``rst_core_n``, ``rst_reg_n``            own      max delay    max delay
                                                  8.695        40.0
``scan_en``, ``test_mode``               --       held at 0    held at 1
======================================== ======== ============ ============

The locked limits (``signoff/ssim_top.limits.toml``) require at least
3.5 ns (tile), 4.0 ns (echo) and 22 ns (register port) in func, and
``signoff/ssim_top.toml`` 4.0 ns for the scan ports in func and 3.5 ns
for every port in shift. The tightest hold of the signed-off top is the
``tile_last`` input at fast, +0.024 ns in flat timing
(``runs/flat_timing_third.rst``), so the tile inputs must not change at
the pins before the mean clock arrival that the 0 ns minimum assumes.

The hand-off Liberty turns these budgets into arcs at the clock pins. The
worst values over the bits are given in the following table (ns, clock to
output interpolated at 10 fF).

=========================== =============== ============== ============== ==============
Ports                       Arc             slow           typ            fast
=========================== =============== ============== ============== ==============
``tile_*`` inputs           setup / hold    -2.297 / 2.752 -1.519 / 1.811 -1.106 / 1.306
``echo_ready``              setup / hold    0.378 / 2.322  0.068 / 1.550  -0.135 / 1.146
``tile_ready``, ``echo_*``  clock to output 4.132 to 4.581 2.647 to 2.948 1.839 to 2.059
``reg_*`` inputs            setup / hold    0.822 / 0.085  0.466 / 0.068  0.257 / 0.071
``reg_ack``, ``reg_rdata``  clock to output 1.191 to 1.324 0.761 to 0.840 0.511 to 0.562
=========================== =============== ============== ============== ==============

The stream inputs must be held up to 2.75 ns after ``clk_core`` at the pin
at slow, because the port registers are clocked about 3.76 ns after it.
The Liberty was written from the flow's ``6_final.sdc``, which is the
func mode with ``test_mode`` at 0 and ``scan_en`` timed for hold only.
The shift models (``LEVEL_shift_*.lib``) are written from the shift SDC
after the tree, with ``scan_en`` (and at the top ``test_mode``) held at
1; they give the scan ports' arcs for a chip-level shift analysis at the
40 ns shift clock. At the top's slow corner ``scan_in[0]`` needs
-0.86 ns of setup and 0.94 ns of hold, and ``scan_out[0]`` comes 5.98
to 7.29 ns after ``clk_core`` across its load table (views of
``runs/release_1_1_rebuild.rst``).

7. Scan
=======

The twelve chains are stitched in the layout. Their lengths in the
signed-off netlists, as ``scripts/scan_flush.sh`` traced and flushed them
in the release runs (``runs/release_1_0.rst``, ``runs/release_1_1.rst``),
are given in the following table. Release 1.1 adds the ECO's three
flip-flops to chains 8 and 9.

========== ========== ========== ========== ========================================
Chains     Clock      1.0        1.1        Flip-flops
========== ========== ========== ========== ========================================
0 to 7     clk_core   694        694        partition p holds chains 2p and 2p+1
8          clk_core   1,210      1,211      the top's ``clk_core`` flip-flops
9          clk_core   1,210      1,212      the top's ``clk_core`` flip-flops
10         clk_core   1,210      1,210      the top's ``clk_core`` flip-flops
11         clk_reg    85         85         the top's ``clk_reg`` flip-flops
========== ========== ========== ========== ========================================

All 12 chains passed the flush (3,642 shift cycles at 40 ns in release
1.0, 3,648 in release 1.1). In func,
``scan_en`` and ``test_mode`` are held at 0. To shift, both are held at 1
and both clocks run at 40 ns, since chain 11 runs on ``clk_reg``. Every
clock gate is open while ``scan_en`` is high, and the resets must be held
inactive, because ``test_mode`` bypasses their synchronizers. A load of
the longest chain takes 48.4 us (48.5 us in release 1.1). ``test_mode`` has no timing arc in the
Liberty (``check_liberty_ports``) and must be static. Neither SDC times a
capture mode (``scan_en`` at 0, ``test_mode`` at 1).

8. Blockages and keep-outs
==========================

``scripts/handoff_lef.py`` writes the obstructions of ``ssim_top.lef``
from the GDS. Metal1 to Metal5 carry the routing and are blocked in
full. TopMetal1 and TopMetal2 carry only the grid and are blocked where
the GDS has metal that is not a pin, as listed in the following table.

================ =========================================================
Layer            Obstruction in ``ssim_top.lef``
================ =========================================================
Metal1 to Metal5 one rectangle each over the outline, 0 0 3340 1842.52
TopMetal1        402 rectangles, 709,629 um2 (11.5% of the outline): 166
                 top straps of 2.2 um and 236 partition pins of 4.0 um
TopMetal2        none (the VDD and VSS pins only)
================ =========================================================

The LEF asks for no halo. The 20 um edge between die edge and core
(``EDGE`` in ``flow/ssim_top/config.mk``) lies inside the outline and
holds the pins, their wiring and the strap ends, and the GDS extent
equals the outline (``check_lef_gds``). The chip needs no keep-out beyond
the spacing its tools hold to the obstructions and pins, and reaches the
signal pins from outside the outline.

In release 1.1 both LEFs carry antenna data on every signal pin
(``scripts/handoff_antenna.py``). An input gives ``ANTENNAGATEAREA``, the
sum of the gate areas of the cell pins on its net, and an output gives
``ANTENNADIFFAREA``, the diffusion area of its driver, both from the
kit's cell and SRAM LEFs and repeated on each layer of the pin. A pin
whose net reaches only a partition pin takes that pin's figure from the
partition's hand-off LEF. In the signed-off top every scan pin reaches a
buffer first, so no top pin takes a partition figure. The partition's
``test_mode`` has no figure, since its netlist leaves the port
unconnected. The abstract that the top's flow reads is left without
antenna data, as in release 1.0.

9. IR drop
==========

The specification allows a static drop of 3% per rail inside the block,
from its TopMetal2 supply pins to every cell. Because the drops of the two
levels add, the limits share it as 1.0% for the top grid and 2.0% inside
the partition (``ir_drop_pct`` in ``signoff/*.limits.toml``, derivation in
``doc/plan.rst`` section 2). Each level was analysed at 1.2 V with ideal
supplies on its own pins, and the top's analysis carries the full
97.0 mW, each partition as a 15.14 mW load (``build/so/top/ir/VDD.log``).
The results are given in the following table.

========= ===== ====== ================ ================================
Level     Rail  Limit  Measured         Worst point
========= ===== ====== ================ ================================
ssim_top  VDD   1.0%   0.178% (2.14 mV) ``delaybuf_138_clk_core``
ssim_top  VSS   1.0%   0.117% (1.40 mV) ``wire4271``
ssim_part VDD   2.0%   0.035% (0.42 mV) ``clkbuf_1_1_0_clk_core_regs``
ssim_part VSS   2.0%   0.029% (0.35 mV) ``delaybuf_46_clk_core``
========= ===== ====== ================ ================================

The top figures are from the sign-off of the top, layout of 2d84b27
after its ECO (``runs/ssim_top_route_third.rst``), and the partition's
from the sign-off of its layout of 44c1c42
(``runs/ssim_part_signoff_pass.rst``). The release run's sign-off of the
same layouts at commit c72f7df gave the same drops at both levels and
on both rails (``runs/release_1_0.rst``).
Together the levels drop 0.213% of VDD and 0.146% of VSS, well inside
the block's 3%. The drop of the chip's own grid up to the TopMetal2 pins
is not part of these figures and is budgeted at the chip level.

10. Views and checks
====================

``make handoff`` runs ``make handoff-part`` and then ``make handoff-top``.
Each calls ``scripts/handoff.sh`` on its level's signed-off database
(the top's ``beam_last`` variant) and writes the views in the following
table into ``build/handoff/LEVEL/`` (``build/handoff/ssim_top_beam_last/``
for the top). The release runs built and checked them
(``runs/release_1_0.rst``, ``runs/release_1_1.rst``).

=========== ============================= ================ =====================================
View        File                          Corner or mode   Made by
=========== ============================= ================ =====================================
Layout      ``LEVEL.gds``                 --               copy of ``6_final.gds``, the same
                                                           sha256 as sign-off's input
Abstract    ``LEVEL.lef``                 --               ``write_abstract_lef``, obstructions
                                                           by ``scripts/handoff_lef.py``,
                                                           antenna data by
                                                           ``scripts/handoff_antenna.py``
Timing      ``LEVEL_{slow,typ,fast}.lib`` slow_1p08V_125C, ``write_timing_model`` on sign-off's
                                          typ_1p20V_25C,   SPEF, pg_pins and outline area by
                                          fast_1p32V_m40C  ``scripts/handoff_lib.py``
Shift       ``LEVEL_shift_{slow,typ,``    the same three   the same, timed with the shift
timing      ``fast}.lib``                 corners, shift   mode's SDC after the tree (scan
                                                           enable held at 1, at the top test
                                                           mode too), without driving cells
Netlist     ``LEVEL.v``, ``LEVEL.pg.v``   --               ``write_verilog``, without and with
                                                           supplies
Parasitics  ``LEVEL_{slow,typ,fast}``     the same three   ``signoff run --only parasitics``
            ``.spef``
Constraints ``LEVEL_{func,shift}.sdc``    func, shift      the mode's SDC after the tree,
                                                           written by ``write_sdc``
=========== ============================= ================ =====================================

The fast corner reads the tile-store SRAMs' kit view at -55 C
(``fast_1p32V_m55C``) beside the cells at -40 C. The written SDCs refer
their port delays to a register clock pin inside the block, so they time
the block's netlist and SPEF and are not chip constraints.

``scripts/check_handoff.sh`` passed at both levels. It compares the LEF
with the GDS and netlist (``scripts/check_lef_gds.py``): macro name and
outline, pin names against GDS labels, each pin shape under a GDS pin
shape on its layer, supplies only on TopMetal2 (TopMetal1 in the
partition), the top's signal pins only on the south and west edges, every
GDS metal shape under an obstruction or a pin, and the signal pins against
the ports of ``LEVEL.v``, and every signal pin with antenna data of
its direction unless the netlist leaves it unconnected. OpenSTA reads each corner's Liberty of both
modes and links ``LEVEL.v`` (``scripts/check_liberty_ports.tcl``), and
all ports match in name and direction (239 at the top, 136 in the
partition). In the functional models ``test_mode`` is the only port
without an arc. The shift models must time every scan port, and do; the
ports that their case analysis holds carry no arc there (``scan_en`` and
``test_mode`` at the top, and ``rst_core_n`` too in the partition, whose
shift SDC holds the core reset inactive). No view names the
withdrawn ``RM_IHPSG13_2P_512x32_c2_bm_bist``
(``scripts/check_withdrawn.sh``). ``make handoff-faults`` saw each check
fail on a damaged copy of the partition's views (twelve cases, among
them a pin without antenna data and a shift model whose ``scan_in[1]``
has no arc, ``build/handoff/faults/``).

Not checked are the Liberty's timing against the layout, as no second
sign-off reads it, and the SPEF against an independent extractor. The
project runs no LVS of ``LEVEL.v`` or ``LEVEL.pg.v`` against the GDS,
although sign-off's LVS passed on the same layouts. The SDCs are checked
only in that OpenSTA wrote them from the sign-off modes.

The three SPEF corners come from one rule set of the kit and differ only
in ``*C_UNIT``, which is 1.12 PF at slow, 1 PF at typical and 0.88 PF at
fast. Resistance is therefore the same at every corner, and the chip's
reader must apply the unit.

The partition's hand-off Liberty is timed with sign-off's extraction. The
top was signed off, and its hand-off Liberty written, with the
partition's flow views
(``build/ssim_part/results/ihp-sg13g2/ssim_part/base/ssim_part_*.lib``,
timed with the flow's ``6_final.spef`` at nominal capacitance). Their
clock tree path arcs are compared in the following table (ns, rise and
fall).

====== ========================== ========================== ================
Corner Flow view, min and max     Hand-off view, min and max Difference
====== ========================== ========================== ================
slow   1.624, 1.641; 2.000, 2.138 1.654, 1.668; 2.028, 2.164 +0.026 to +0.030
typ    1.078, 1.097; 1.308, 1.417 identical                  0
fast   0.771, 0.778; 0.939, 0.992 0.755, 0.763; 0.924, 0.977 -0.015 to -0.016
====== ========================== ========================== ================

Flat timing of both layouts with extraction at both levels, which covers
the difference, passed (``runs/flat_timing_third.rst``).

11. Release 2.0
===============

Release 2.0 keeps release 1.1's function, register map, outline, pins
and pin order, supply grid, partitions and SRAM placement (sign-off's
``frozen`` check against an extract of release 1.1's routed DEF), and
re-implements the top's standard cells from synthesis with lean geometry
lanes and 28 clusters of spare cells. Its views are written by ``make
handoff`` into ``build/handoff/ssim_top/``. The partition and its views
are unchanged. Release 2.0.1 (commit 76897fd, ``runs/release_2_0_1.rst``)
keeps release 2.0's routed base, tree and chains; its ECO, which reads
the port budgets after sign-off's extraction, made 11 cells new or
resized where 2.0's made 9, and of the arcs below only ``echo_ready``'s moved. The chip
takes 2.0.1's views. Against release 1.1 the chip must redo the
following.

* Scan patterns. The top's three ``clk_core`` chains are restitched, so
  their lengths and contents change (table below), and the patterns must
  be generated again from 2.0's netlist. The partitions' chains and chain
  11 keep their lengths.
* Antenna check. The gates behind the top's input pins changed, so the
  chip's antenna check must read 2.0's LEF, which carries the new
  figures.
* Timing. The Liberty models of the top are new; the port budgets of
  section 6 stand, and the chip is timed again with 2.0's models.

The chain lengths of release 2.0, as ``scripts/scan_flush.sh`` traced
and flushed them on the ECO's output in the release run
(``runs/release_2_0.rst``; the same in ``runs/release_2_0_1.rst``), are
given in the following table.

========== ========== ========== ========== ==========
Chains     Clock      1.0        1.1        2.0
========== ========== ========== ========== ==========
0 to 7     clk_core   694        694        694
8          clk_core   1,210      1,211      1,202
9          clk_core   1,210      1,212      1,203
10         clk_core   1,210      1,210      1,203
11         clk_reg    85         85         85
========== ========== ========== ========== ==========

The top's clock tree is new in release 2.0 (``sg13g2_buf_4`` and
``sg13g2_buf_8``, with ``sg13g2_buf_16`` only at the four leaves that
drive partition clock pins and in the gated branches' delay stages).
The latency arcs of 2.0.1's hand-off Liberty (rise and fall, ns) and the
mean arrival at the port registers (sign-off's ``clock_arrival_*``) are
given in the following table, from the release 2.0.1 run
(``scripts/liberty_arcs.py`` on ``build/handoff/ssim_top``); release
2.0's are the same to the printed digit.

================ ============ ============ ============ ============ ============
Corner           clk_core min clk_core max clk_reg min  clk_reg max  Mean, core
                                                                     and reg
================ ============ ============ ============ ============ ============
slow_1p08V_125C  1.529, 1.546 4.216, 4.329 0.658, 0.640 0.693, 0.753 4.024, 0.775
typ_1p20V_25C    0.996, 1.020 2.638, 2.743 0.418, 0.409 0.438, 0.484 2.516, 0.486
fast_1p32V_m40C  1.439, 0.716 1.771, 1.823 0.284, 0.275 0.305, 0.326 1.694, 0.325
================ ============ ============ ============ ============ ============

The port budgets of section 6 stand. The setup and hold arcs of 2.0.1's
Liberty at the input ports, the largest rise constraint over the bits
(ns), are given in the following table (same script and run; release
2.0's ``echo_ready`` arcs in brackets).

=========================== =============== ============== ============== ==============
Ports                       Arc             slow           typ            fast
=========================== =============== ============== ============== ==============
``tile_*`` inputs           setup / hold    -2.456 / 2.890 -1.562 / 1.817 -1.065 / 1.219
``echo_ready``              setup / hold    -0.363 / 2.299 -0.286 / 1.466 -0.264 / 1.038
``echo_ready``, release 2.0 setup / hold    (-0.073 /      (-0.141 /      (-0.181 /
                                            2.298)         1.465)         1.037)
``reg_*`` inputs            setup / hold    0.911 / -0.036 0.525 / -0.004 0.313 / 0.020
=========================== =============== ============== ============== ==============

The stream inputs must be held up to 2.89 ns after ``clk_core`` at the
pin at slow (2.75 ns in release 1.1), because the port registers are
clocked about 4.02 ns after it (3.76 ns). The port registers lie within
0.442 ns of the mean for ``clk_core`` at slow (sign-off ``clocks``,
limit 0.5 ns with macros).

The 28 spare clusters lie in two rows across the south region (y = 130
and 390 um) and up the spine (x = 1,669 um). Each holds two NAND2, two
NOR2, two inverters, a MUX2, an AOI21, an OAI21, a buffer and one scan
flop (``sg13g2_sdfrbpq_1``) with inputs tied and outputs open, and every
standard cell of the top lies within 200 um of one. The spare flops take
``clk_core`` from the nearest leaf of the tree and are on no scan chain.
The partition has no spares.

12. Tile port repair
====================

Main's top keeps release 2.0's function except at the tile port, and its
outline, pins and pin order, supply grid, partitions and SRAM places
(sign-off's ``frozen`` check). Its standard cells were placed and routed
again, so the chip must take main's views when main is released: scan
patterns (the chains keep release 2.0's lengths, 1,202, 1,203, 1,203 and
85, stitched again in the new placement), the antenna figures of the new LEF and the new
Liberty models. ``tile_valid`` now reaches the ``tile_ready`` register
through a few gates as well as its port register, so the ``tile_*``
setup arcs rise.

The latency and port arcs of main's hand-off Liberty (ns), from
``scripts/liberty_arcs.py`` on the views that ``make handoff`` wrote for
``runs/ssim_top_area.rst`` (commit baca3ac), are given in the following
table, with release 2.0.1's in brackets.

=========================== ============== ============== ==============
Arc                         slow           typ            fast
=========================== ============== ============== ==============
``clk_core`` latency, max   4.354, 4.483   2.743, 2.867   1.854, 1.922
                            (4.216, 4.329) (2.638, 2.743) (1.771, 1.823)
``clk_reg`` latency, max    0.684, 0.662   0.434, 0.423   0.295, 0.285
``tile_*`` setup / hold     -1.054 / 2.930 -0.796 / 1.874 -0.638 / 1.284
                            (-2.456 /      (-1.562 /      (-1.065 /
                            2.890)         1.817)         1.219)
``echo_ready`` setup / hold -0.622 / 2.877 -0.533 / 1.823 -0.470 / 1.268
``reg_*`` setup / hold      1.304 / 0.174  0.744 / 0.133  0.445 / 0.101
=========================== ============== ============== ==============

The port budgets of section 6 stand.

13. Open items
==============

The following items remain open for the chip.

* The partitions' clock pins keep a slew of 0.162 ns at slow, which
  sign-off does not limit (``runs/ssim_top_route_third.rst``).
* The ``min_clock_tree_path`` arcs give the arrival at a partition's
  clock pin, not at a register (section 4).
* Sign-off and flat timing read the flow's copy of the standard-cell
  Liberty. The kit's newer revision read 0.23 ns worse at the top in the
  first flat pass (``README.md``), so the chip should time with the same
  copy.
* The SPEF corners carry their capacitance scale only in ``*C_UNIT``.
* Release 1.0's LEF has no antenna data, so with it the chip's router
  and antenna check cannot see the gate area behind the block's inputs.
  Release 1.1's LEFs carry it (section 8).
* The GDS holds no metal fill (no shape on the kit's fill datatype of
  any metal). Density is left to the chip's fill, and sign-off ran the
  kit's DRC deck without its density rules, as for a block.
* No scan capture mode is timed. The shift models are first written in
  this release's hand-off. The scan ports' arcs in them have the same
  kinds as in the functional models, which leave ``scan_en`` free, and
  differ from them by at most 0.11 ps at any corner
  (``runs/release_1_1_rebuild.rst``); the models differ in the ports that
  the shift mode holds.
