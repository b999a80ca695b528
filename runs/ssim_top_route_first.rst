.. ============================================================
.. ssim_top_route_first.rst
.. Top level routed to GDS and signed off for the first time
.. ============================================================

==========================================
ssim_top first full pass: GDS and sign-off
==========================================

Run
===

``make top-final`` from commit 8f823bb with the partition of
``ssim_part_signoff_second.rst`` (its LEF, Liberty written one corner a
session, and GDS). Eight threads: placement 12 minutes, clock tree 2,
global route 8, detailed route 15, finishing and GDS 10. Then
``signoff run signoff/ssim_top.toml -j 8 --record --out build/so/top_full``,
every check (DRC alone 28 minutes).

A scratch run before it, with the partition's earlier abstract, stopped in
the clock tree stage, which led to two changes:

* ``[ERROR DPL-0036] Detailed placement failed`` on seven repeaters
  (``wire5746`` and others) that the long-wire repair had put over a
  partition: ORFS clears the placement stage's ``DETAIL_PLACEMENT_ARGS``
  before the clock tree, so the repair after the tree now sets the
  top's displacement limits again (``flow/ssim_top/cts_post.tcl``).
* ``Found 2019 endpoints with setup violations``, worst
  ``u_part3/scan_en`` at -1.63 ns: the flow SDC freed ``scan_en`` for the
  shift paths' hold repair and so timed ``scan_en`` itself at the
  functional period into every scan flop and every partition. It is a
  constant in both sign-off modes; the flow SDC now has no setup check
  from it (its hold is still repaired).

Tool output
===========

Flow::

   Scan chain 8: 1210 flops on clk_core, scan_in[8] to scan_out[8]
   Scan chain 11: 85 flops on clk_reg, scan_in[11] to scan_out[11]
   Partition antenna diodes: 547
   Total    1499231    323389    21.57%    0 /  0 /  0      (global route: no overflow)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   u_lane0/s1_phase0_col_product[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   11.15   11.11    0.04 (MET)

Sign-off::

   PASS  drc          3 of 3 items passed, 1673 s
   PASS  lvs          11 of 11 items passed, 689 s
   PASS  gatesim      24 of 24 items passed, 380 s
   PASS  crossings    8 of 8 items passed, 74 s
   PASS  ir           2 of 2 items passed, 537 s
   FAIL  electrical   11 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_tile_store/u_sram_buffer0_even/u_macro/A_DOUT[24] 68.66 fF (at most 64)
     fail fanout/func/slow_1p08V_125C: 11 pins over; worst clkbuf_0_u_collector/output_clock/X 16 (at most 8)
   FAIL  slack        32 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.31881 ns (at least 0), u_tile_store/lane1_col[4]$_DFF_PN0_/Q to u_lane0/s1_phase0_col_product[10]$_DFF_PN0_/D; 5 of 7907 endpoints miss, by 0.6019 ns in all
     fail hold/func/slow_1p08V_125C: -0.046615 ns (at least 0), u_lane0/s1_beam_row_product[22]$_DFF_PN0_/Q to u_tile_store/tile_credit[3]$_DFF_PN0_/SCD; 2 of 7606 endpoints miss
   FAIL  levels       0 of 1 items passed
     fail ssim_part: .../so/part_full/report.json says FAIL
   SIGNOFF FAIL ssim_top (not signed off): 27 passed; failed: slack, electrical, levels

``levels`` read the partition's first report of this session; against the
second (``part_full2``, OPEN) it reads OPEN.

Diagnosis
=========

* Setup: in the worst path the tile store's lane registers are clocked at
  3.84 ns and the lane's stage-1 registers at 3.02 ns, 0.82 ns against the
  path. Both sit behind clock gates, whose trees the builder balances
  only coarsely (clock skew 0.89 ns over the top). The product's last
  ``xor2_1`` then drives 79 fF and three wire buffers, 1.1 ns of wire to
  its register. The flow, with its own extraction, read +0.04 ns there.
* Hold: the stitched scan input of ``u_tile_store/tile_credit[3]`` from a
  lane register misses by 47 ps at the slow corner: the shift path's
  hold was repaired at the flow's margin against the flow's parasitics.
* Capacitance: two outputs of one tile-store SRAM drive 67 to 69 fF,
  over the macro's 64 fF, since their read registers are not at the pins.
* Fanout: the tree builder roots each small gated tree in one buffer that
  drives up to 16 leaf buffers; ``CTS_CLUSTER_SIZE`` bounds only leaves.
* The kit's antenna deck passes (sign-off ``drc`` and ``antenna``).

Every failing item stands in ``signoff/pending`` with its figure.

Figures
=======

============================== =================================
Item                           Value
============================== =================================
Die                            3,340 x 1,842.52 um (6.154 mm2)
Placed cells (top only)        37,986, 634,601 um2
Macros                         4 partitions, 4 SRAMs, 4,106,440 um2
Utilization                    79.9%
Wire length                    2.34 m, 257,012 vias
Setup WNS, slow (sign-off)     -0.319 ns, 5 endpoints
Hold, slow / fast (sign-off)   -0.047 / -0.026 ns
Setup, shift mode              +16.15 ns
Clock latency, skew            3.64 ns, 0.89 ns
Power (with partitions)        96.3 mW
IR drop                        0.16% (limit 1.0%)
DRC, LVS                       0 markers, clean
Scan flush                     12 chains pass (scripts/scan_flush.sh)
============================== =================================
