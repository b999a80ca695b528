.. ============================================================
.. own_checks_fail.rst
.. The project's own checks, each seen to fail on a bad input
.. ============================================================

==============================================
Own checks: failures on deliberately bad input
==============================================

Each of the project's own checks was run once on a good and once on a bad
input. The bad inputs were made in scratch folders under ``build/`` and
are not committed.

Four-state simulation
=====================

``scripts/four_state.sh`` on the RTL of commit b5115a6, then on copies of
it with one output register's reset removed by ``sed``::

   $ scripts/four_state.sh ssim_top
   EDGES 974 checked from 2 clk_reg cycles in reset to 400 clk_core cycles after it
   four_state: PASS ssim_top from /work/main/rtl
   $ scripts/four_state.sh ssim_part
   EDGES 844 checked from 22 cycles in reset to 400 cycles after it
   four_state: PASS ssim_part from /work/main/rtl

   # reset of reg_ack removed in ssim_reg_bridge_reg.sv
   $ scripts/four_state.sh ssim_top build/fourstate/bad/reg_ack      (exit 1)
   ERROR 78.217 ns: reg_ack is x
   ERROR 78.217 ns: reg_ack is x during reset, not 0
   FOUR_STATE FAIL ssim_top: 1010 errors

   # reset of xf_cleared removed in ssim_readout.sv
   $ scripts/four_state.sh ssim_part build/fourstate/bad/xf_cleared  (exit 1)
   ERROR 13.044 ns: xf_cleared is x
   FOUR_STATE FAIL ssim_part: 845 errors

An empty RTL folder stops with "does not build" (exit 1), a missing one
and an unknown level with exit 2.

Partition floorplan check
=========================

``scripts/check_floorplan.tcl`` under ORFS's ``run`` target on a copy of
the partition's placed database (the same database as the commit a0d4a6b
CI run):

======================================== ==== =====================================================
Input                                    Exit Tool line
======================================== ==== =====================================================
unaltered                                0    ``Start utilization 51.88% (cells 282469 um2, banks 385067 um2)``
every tenth standard cell removed        2    ``FAIL utilization 46.69% is not within 1.0 of 52.0%``
``g_bank[1]`` turned to R0               2    ``FAIL g_bank\[1\].u_bank/u_macro is R0, not MX``
``CHECK_UTILIZATION=60``                 2    ``FAIL utilization 51.88% is not within 1.0 of 60.0%``
======================================== ==== =====================================================

Top floorplan check
===================

``scripts/check_floorplan_top.tcl`` on the top's floorplan database
(no placed top database existed when this ran, so the check that the
channel holds no cells had nothing to judge):

======================================== ==== =====================================================
Input                                    Exit Tool line
======================================== ==== =====================================================
unaltered                                0    ``west channel width: 37.38 um``, all 40 items pass
``u_part0`` moved down 22.62 um          2    ``FAIL  west channel width: 60.00 um``
``tile_valid`` moved to the north edge   2    ``FAIL  stream pins on the south edge: tile_valid``
======================================== ==== =====================================================

The check that holds each tile-store read capture register within 60 um
of the SRAM pin that drives it was added later. On the finished database
of commit 34bd946, where the global placer had put the registers up to
915 um from their pins, it fails::

   FAIL  read capture registers within 60.0 um of their SRAM pin: 108 over:
         {u_tile_store/capture_buffer0_even\[0\]$_DFF_PN0_ 915.2 um} ...
   [ERROR FLW-0930] check_floorplan_top: 1 check(s) failed on .../top_34bd946_final.odb

Scan shift simulation
=====================

``scripts/scan_flush.sh`` on the partition's final netlist, then on
copies with one chain link broken::

   $ scripts/scan_flush.sh ssim_part 2 build/ssim_part/.../6_final.v
   chain  0  length   694  observed   694  mismatches     0  PASS
   chain  1  length   694  observed   694  mismatches     0  PASS
   scan_flush: PASS ssim_part, 2 chains

=================================================== ==== ==============================================
Copy                                                Exit Tool line
=================================================== ==== ==============================================
one SCD moved 10 flops upstream                     1    ``10 of 1388 scan flops on no chain``, ``FAIL ssim_part (chain coverage)``
one flop's SCE tied low                             1    chain 0 observed 689 with 354 mismatches, ``FAIL ssim_part (shift)``
one SCD joined to the flop's own D net              1    ``chain 0: loop at ...sum[12]...``, ``FAIL ssim_part (chain trace)``
=================================================== ==== ==============================================
