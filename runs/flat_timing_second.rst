.. ============================================================
.. flat_timing_second.rst
.. Flat timing of the layouts repaired at sign-off's corners
.. ============================================================

================================================
Flat timing: second run, after the corner repair
================================================

Run
===

``scripts/flat_timing.sh --extract --jobs 2`` on the final netlists of
``runs/ssim_part_signoff_pass.rst`` (commit 44c1c42) and
``runs/ssim_top_route_second.rst`` (commit 34bd946), slow and fast
corners, both modes. ``FLAT TIMING FAIL (ssim_top)``, exit 1.

Tool output
===========

::

   mode   corner           setup_wns setup_tns  hold_wns  hold_tns  uncon  annot  result
   func   slow_1p08V_125C     -0.079    -0.102     0.055     0.000      0     14  fail
   func   fast_1p32V_m40C      2.783     0.000     0.001     0.000      0     14  pass
   shift  slow_1p08V_125C     16.157     0.000     0.055     0.000      0     14  pass
   shift  fast_1p32V_m40C     17.139     0.000     0.001     0.000      0     14  pass

   u_part0      setup     0.038  u_part0/u_cell_input/index0[7] -> u_part0/u_rotator/table_value[14]
   u_part1 in   setup     0.693  u_reset_core.second_stage -> u_part1/u_bank_ports/u_read_gate/u_cell/GATE
   u_part2 out  hold      ...    (every path across a partition's edge has at least +0.08 ns of hold)

Diagnosis
=========

The only miss is the top's own lane path, as in the top's sign-off
(``u_tile_store/lane0_col[6]`` to ``u_lane0/s1_delay_col_product[22]``,
-0.079 ns). Inside the partitions the lookup now has +0.038 ns in flat
timing (+0.012 ns alone). Hold passes at both corners, with +0.001 ns at
the fast corner as the tightest. The partitions' flops are clocked 0.02
to 0.06 ns before the top's at the slow corner.
