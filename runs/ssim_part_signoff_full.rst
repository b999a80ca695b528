==========================
ssim_part full sign-off
==========================

Run
===

``signoff run signoff/ssim_part.toml -j 8 --out build/so/part_full`` on
the layout of ``ssim_part_route_wires.rst`` (``6_final.odb``,
``6_final.gds``, ``1_2_yosys.v``), every check.

Tool output
===========

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        35 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.019996 ns (at least 0), u_cell_input/index1[2]$_DFF_PN0_/Q to u_rotator/table_value[47]$_DFF_PN0_/D; 1 of 2987 endpoints miss, by 0.02 ns in all
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          10 of 10 items passed, 187 s
   PASS  rtl          6 of 6 items passed
   FAIL  gatesim      6 of 24 items passed, 273 s
     fail synth/test=workload: fails from seed2, seed3: BENCH FAIL: workload had 1 errors, after: ERROR workload at 469578.2 ns, cycle 53999: register 0x04 is 0x5ef5b3e9, expected 0x4
     fail synth/test=registers: fails from seed2, seed3: ... register 0x03 is 0x3, expected 0x0
     fail synth/test=reset_both: fails from seed3: ... echo_last is 1 at word 1649
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 558 s
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for ssim_part: run once with --record, and commit it
   figures: synth_cells=22396 cell_area_um2=3.3593e+05 wire_length_um=1.0827e+06 power_mw=14.439 period_ns=8.695 setup_slack_ns=-0.019996 hold_slack_ns=0.034999
   SIGNOFF FAIL ssim_part (not signed off): 26 passed; failed: gatesim, slack, record

Diagnosis
=========

* ``slack``: one endpoint misses setup by 0.020 ns at the slow corner, on
  the table lookup path of ``ssim_part_route_wires.rst``. Hold is met at
  every corner (+0.035 ns at the fast one), and so are recovery, removal
  and the shift mode.
* ``gatesim``: every failing item fails only from random power-up state,
  on the synthesized netlist as on the final one, so none comes from the
  layout. Most read ``BURST_COUNT`` as 0x5ef5b3e5 plus the expected count,
  as if ``burst_count`` in the top's ``ssim_reg_file``, on a gated clock,
  kept its power-up value; the bench passes.
* ``record``: no row in ``runs/signoff.csv`` yet.

Each of these stands in ``signoff/pending``, a row per item.

Figures
=======

============================== =============
Setup WNS, slow                -0.020 ns
Setup TNS, slow                -0.020 ns
Hold, fast                     +0.035 ns
Hold, slow                     +0.171 ns
Clock latency                  1.83 ns
Clock skew                     0.29 ns
Port skew                      0.15 ns
DRC markers                    0
Router violations              0
Placed cells                   25,851
Cell area                      335,925 um2
Utilization (with banks)       77.6%
Power                          14.44 mW
IR drop                        0.03%
============================== =============
