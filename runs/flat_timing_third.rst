.. ============================================================
.. flat_timing_third.rst
.. Flat timing of the signed-off layouts
.. ============================================================

=======================================
Flat timing: third run, both signed off
=======================================

Run
===

``make check-flat`` (``scripts/flat_timing.sh --extract``) on the final
netlists of ``runs/ssim_part_signoff_pass.rst`` (commit 44c1c42) and of
the top's eco variant in ``runs/ssim_top_route_third.rst`` (commit
2d84b27), slow and fast corners, both modes. ``FLAT TIMING PASS
(ssim_top)``, exit 0.

Tool output
===========

::

   mode   corner           setup_wns setup_tns  hold_wns  hold_tns  uncon  annot  result
   func   slow_1p08V_125C      0.038     0.000     0.148     0.000      0     21  pass
   func   fast_1p32V_m40C      2.832     0.000     0.024     0.000      0     21  pass
   shift  slow_1p08V_125C     16.051     0.000     0.148     0.000      0     21  pass
   shift  fast_1p32V_m40C     17.107     0.000     0.024     0.000      0     21  pass

   top          setup     0.067  u_reg_file/active[210] -> u_lane0/s1_delay_col_product[19]
   top          hold      0.024  tile_last -> u_tile_store/port_last
   u_part0      setup     0.038  u_part0/u_cell_input/index0[7] -> u_part0/u_rotator/table_value[14]
   u_part0      hold      0.037  u_part0/u_rotator/product_low[91] -> u_part0/u_cell_input/amplitude[1] (SCD)

Diagnosis
=========

Every path passes. The tightest setup path is inside a partition
(+0.038 ns, as in the second run), the top's own worst is the lanes'
stage-1 product at +0.067 ns, and the tightest hold is the tile port's
``tile_last`` input at the fast corner (+0.024 ns). The partitions'
flops are clocked 0.19 to 0.33 ns before the top's flops at the slow
corner and 0.08 to 0.12 ns at the fast corner (late means), against
0.02 to 0.06 ns at the slow corner in the second run: the top's tree
is now later, and hold across the partitions' edges keeps at least
+0.056 ns.

Figures
=======

============================== =================== ===================
Item                           Second              Third
============================== =================== ===================
Setup WNS, slow                -0.079 ns (top)     +0.038 ns (partition)
Hold WNS, fast                 +0.001 ns           +0.024 ns
============================== =================== ===================
