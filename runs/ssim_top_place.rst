.. ============================================================
.. ssim_top_place.rst
.. Top level placed on the designed floorplan
.. ============================================================

=====================================
ssim_top placement: first full size
=====================================

Run
===

``make top-place`` from a clean checkout of commit 139b455, with the
partition built in the same checkout through placement and its abstract
written from that placed database (not yet the routed one). Eight
threads, 7 minutes for the top's stages. Slow corner, ideal clocks,
placement parasitics, scan flops, clock gates, 5% derates, 0.25 ns setup
uncertainty. A development run of the same scripts on the same RTL, with
an abstract from an earlier partition placement, gave -0.02 ns on the
same path; both are shown.

Tool output
===========

From ``3_place_timing.rpt`` of the clean-checkout run::

   wns max 0.00
   tns max 0.00
   worst slack max 0.00
   worst slack min -0.09
   Design area 4615919 um^2 78% utilization.

   u_lane0/s1_phase0_partial[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.89    7.89    0.00 (MET)
   u_lane1/s1_beam_row_product[22]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.93    7.91    0.02 (MET)

The development run's report::

   wns max -0.02
   worst slack min -0.36
   u_lane0/s1_phase0_partial[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.89    7.90   -0.02 (VIOLATED)

From ``3_check_floorplan.log``::

   PASS  stream pin order west to east
   PASS  SRAM pairs either side of the stream pins: 2 west, 2 east of 1530.2..1809.6
   PASS  control pins on the west edge of the south region
   PASS  signal wires at or below Metal5
   check_floorplan_top: all checks pass

Figures
=======

The figures of the run are given below.

=============================== ==================================
Item                            Value
=============================== ==================================
Die                             3,340 x 1,842.52 um (1.81:1)
Cells at synthesis              30,652 standard cells (lanes 23,702)
Cells after placement           32,768 (509,364 um2)
Utilization outside macros      27.8%
Setup WNS / TNS, slow           0.00 ns / 0.00 ns (development run -0.02 / -0.02)
Hold, ideal clocks              -0.09 ns (development run -0.36), for the clock tree
=============================== ==================================

Diagnosis
=========

The worst paths start at the tile store's column and row registers and
end in stage 1 of the lanes: 0.78 ns clock-to-output, 2.0 ns of fanout
buffers and 5.1 ns of a 16 x 8 product with its sum. Synthesis merged the
two lanes' equal column registers, so one register drives both lanes.
Registering the offsets inside each lane would remove the fanout, and
splitting the phase product over two stages would follow the pipelining
rule for multipliers. Both are left for the RTL freeze of the first full
pass, since the goal of -0.43 ns is met.

The lanes, at 11,851 cells each against an estimate of 3,000, do not fit
in the spine with the arbiters. They are placed in the south region
(y 270 to 570 um), and the router's output registers are anchored beside
each partition's port during global placement. The hold figure comes from
the partition abstract's clock-to-output on ``rd_valid`` and ``rd_data``
and is for the clock tree stage.

Not checked in this run: scan chains of the top (not stitched), the clock
tree, routing and the top's IR drop.
