.. ============================================================
.. ssim_top_route_second.rst
.. Top rebuilt on the signed-off partition, repaired at sign-off's corners
.. ============================================================

=====================================================
ssim_top second pass: corner repair and clock fanout
=====================================================

Run
===

``make top-final`` from commit 34bd946, on the partition of
``runs/ssim_part_signoff_pass.rst``, eight threads: placement 6 minutes,
clock tree 2, global route 3, detailed route 12, finishing 5. Then
``signoff run signoff/ssim_top.toml -j 8 --record --out build/so/top``,
every check.

Changes from the first pass
===========================

* Every repair estimates wires at sign-off's extraction corners
  (capacitance x 1.12 at slow, x 0.88 at fast), as in the partition.
* ``flow/ssim_top/clock_fanout.tcl`` after the tree gives each of the 11
  gated-tree roots that drove 16 leaf buffers two buffers of its own type,
  eight loads each::

     Clock net clknet_0_u_collector\/output_clock: 16 loads of clkbuf_0_u_collector\/output_clock in 2 branches
     Clock buffers split: 11

Tool output
===========

First run of the new layout, with the first pass's pending rows (kept in
``build/so/top_quick``; groups lock to clocks)::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tile_store/u_sram_buffer0_odd/u_macro/A_DOUT[27] 67.71 fF (at most 64)
   fail setup/func/slow_1p08V_125C: -0.078994 ns (at least 0), u_tile_store/lane0_col[6]$_DFF_PN0_/Q to u_lane0/s1_delay_col_product[22]$_DFF_PN0_/D; 2 of 7907 endpoints miss, by 0.102 ns in all
   fail slew/func/typ_1p20V_25C: 152.22 ps (at most 150), u_tile_store/lane1_record[10]$_DFF_PN0_/CLK; 1 of 3715 pins over
   fail pending/hold/...: nothing fails under the pending row ...: remove the row
   fail pending/fanout/...: nothing fails under the pending row ...: remove the row
   fail pending/*: nothing fails under the pending row ssim_top:levels: remove the row

The pending rows were then set to the three open items and the whole
run repeated (``build/so/top``)::

   PASS  drc          3 of 3 items passed, 1455 s
   PASS  lvs          11 of 11 items passed, 548 s
   PASS  ir           2 of 2 items passed, 437 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN ssim_top (not signed off): 27 passed; open: slack, clocks, electrical

Diagnosis
=========

* Setup: the same structure as in the first pass, smaller: the tile
  store's lane registers are clocked at 3.77 ns and the lane's stage-1
  registers at 3.05 ns, and the product's register is 0.85 ns of wire
  buffers from its logic.
* Capacitance: one SRAM output drives 67.71 fF against its 64 fF; the
  flow's repair does not buffer SRAM outputs.
* Clock slew: one leaf clock pin has 152 ps at the typical corner
  (limit 150 ps); slow and fast pass.

Figures
=======

============================== =================== ===================
Item                           First (8f823bb)     Second (34bd946)
============================== =================== ===================
Setup WNS, slow, sign-off      -0.319 ns (5)       -0.079 ns (2)
Hold WNS, sign-off             -0.047 ns           +0.001 ns
IR drop                        0.16%               0.14%
Clock latency, skew            3.64, 0.89 ns       3.55, 0.76 ns
Power (with partitions)        96.3 mW             96.4 mW
Clock buffers over fanout 8    11                  0
SRAM outputs over 64 fF        2                   1
Clock pins over 150 ps slew    0                   1 (152 ps, typ)
Scan flush                     12 chains pass      12 chains pass
============================== =================== ===================
