=====================================================
ssim_part placement: scan chains stitched by location
=====================================================

Run
===

``make part-final`` from a clean partition build, first pass. The flow
now replaces flops with scan flops after the floorplan and stitches the
chains after global placement without ports (``POST_GLOBAL_PLACE_SKIP_IO_TCL``,
``flow/common/scan_stitch.tcl``). The flow SDC is
``flow/ssim_part/ssim_part_flow.sdc``: the functional constraints with
``scan_en`` left free and given the port budget, so that shift paths are
timed and get hold repair.

Tool output
===========

From ``3_1_place_gp_skip_io.log``, ``3_3_place_gp.log`` and
``3_check_floorplan.log``::

   Scan chain 0: 694 flops, scan_in[0] to scan_out[0]
   Scan chain 1: 694 flops, scan_in[1] to scan_out[1]
   Scan chain 0 traced: 694 flops
   Scan chain 1 traced: 694 flops
   flow_checks: constraints, macros and supplies pass
   Scan flops 1388, plain flops 0, clock gates 4
   check_floorplan: floorplan, ports, layers and scan pass

From ``3_4_place_resized.log`` (repair after placement resizing)::

   [INFO RSZ-0034] Found 202 slew violations.
   [INFO RSZ-0035] Found 295 fanout violations.
   [INFO RSZ-0038] Inserted 1710 buffers in 472 nets.
   [INFO RSZ-0094] Found 482 endpoints with setup violations.
   worst slack max 0.01
   tns max 0.00

From ``3_place_timing.rpt`` (slow corner, ideal clocks)::

   wns max 0.00
   tns max 0.00
   worst slack max 0.08
   worst slack min -0.21
   Design area 684335 um^2 74% utilization.

Diagnosis
=========

The chains split the 1,388 scan flops by height into two bands of 694,
north band to chain 0, matching the order of the scan ports on the east
edge. Each band runs west along its outer strip and back east along its
inner strip, so both chain ends lie near the ports. All flops are on
``clk_core`` or one of its four gates, so no lockup latch is needed. The
RTL's tie cells on ``scan_out`` are removed and a buffer from the last
flop drives each output. The trace at the end of the script follows each
chain back from ``scan_out`` to ``scan_in``; with one scan input moved to
a functional net it stopped with ``FLW-0921`` (checked in a scratch
session).

Placed timing is unchanged from before stitching (WNS 0.00 ns, worst
+0.04 ns before, +0.08 ns now at the slow corner, recovery of the core
reset). Hold at -0.21 ns with ideal clocks is left to the clock tree
stage.

Figures
=======

===================== =========
Scan flops            1,388
Chain lengths         694, 694
Setup WNS, slow       0.00 ns
Worst setup slack     +0.08 ns
Hold, ideal clocks    -0.21 ns
Instances             24,463
Area with banks       684,335 um2
===================== =========
