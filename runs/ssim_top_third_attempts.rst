.. ============================================================
.. ssim_top_third_attempts.rst
.. Failed attempts of the third top pass
.. ============================================================

=====================================
ssim_top third pass: failed attempts
=====================================

The third pass puts the tile-store read capture registers at their SRAM
pins, moves the lanes' stage-1 and input registers to their logic, pads
the early gated clock branches, splits clock nets whose sinks exceed the
slew target, gives the antenna repair a margin and adds the ECO stage
(``runs/ssim_top_route_third.rst``). Five attempts failed on the way.
Each ran ``make top-final`` (and ``make top-eco`` where it got there) on
the signed-off partition, eight threads.

Capture-register distance at 50 um
==================================

The new floorplan check stopped the placement stage::

   PASS  128 read capture registers: found 128
   FAIL  read capture registers within 50.0 um of their SRAM pin: 4 over:
         {u_tile_store/capture_buffer0_even\[25\]$_DFF_PN0_ 50.6 um} ...

The registers are fixed 20 um above the macro (the pin-side halo) in line
with their pins, and legalisation moved four of them 30 um further. The
limit was set at 60 um, which is about 12 fF of wire against the
output's 64 fF. The same check fails the layout of commit 34bd946 with
108 registers over, up to 915 um (``runs/own_checks_fail.rst``).

Clock nets split towards a partition's origin
=============================================

``clock_slew.tcl`` placed each new clock buffer at the centre of its
loads' instance origins. For a leaf of the macro tree that drives a
partition, the origin is the block's lower-left corner, up to 1.5 mm from
its clock pin::

   Clock net clknet_leaf_1_clk_core: 2 loads split in two
   Worst clock pin slew after the split: 1.738 ns (slow)
   worst slack max -0.49

Hold repair ran against that clock and put two delay cells of 0.6 and
0.8 ns on each scan input into a partition, which then missed setup by
0.46 ns. The run was stopped at detailed routing. The split now uses pin
positions and leaves nets that drive a macro's clock pin alone.

Delay buffers named like their nets
===================================

The next run routed clean (flow's extraction: setup -0.23 ns on two
enables of the collector's FIFO clock gates, hold +0.03 ns), but the
ECO stage stopped in sign-off's extraction of it::

   fail slow_1p08V_125C: 2 of 37920 loaded nets have no or partial
        parasitics (unrouted or open?): u_reg_file/clock_balance4272,
        u_reg_file/clock_balance4273

``insert_buffer`` gives a buffer and its new net the same name. The
padding was rewritten with odb calls, but named each net after its
buffer again (``clock_balance_0_1``), and the run after it failed the
same way on two nets. The SPEF name map then holds each name twice, once
for the instance and once for the net. The nets are now named
``clock_balance_net_*``.

ECO without global routes
=========================

On the layout of the first of those two runs, the ECO script (run by hand
into a scratch variant) stopped in the first setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_collector/_3541_/Y' and net 'u_collector/_1730_' ...: found route
   to 1 pins, expected 3

A database read from disk has no global routes, and ``read_guides``
gives none that the resizer can estimate from (GRT-0008). The ECO now
routes globally with the flow's layer settings and estimates from those
routes before it reads sign-off's parasitics. Run so, it took the setup
slack from -0.311 to +0.022 ns (new nets estimated) with three buffers
and two resized cells, and routed with no violations in 11 minutes on
four threads.
