.. ============================================================
.. ssim_top_2_0_place_first.rst
.. Release 2.0 top: first synthesis and placement
.. ============================================================

=================================================
Release 2.0 top: first synthesis and placement
=================================================

The lean lanes (commit c1cbae8) were synthesized and the top was placed
in release 1.1's footprint with the spare clusters. The run stopped at
global routing on purpose, because placement timing showed that the
lanes' row-start sums cannot close.

Synthesis
=========

The cells of the top at synthesis, with three settings of the flow's
arithmetic mapping, are given in the following table (Yosys reports
``synth_stat.txt``; the goal is at most 18,000, release 1.1 has 30,228).
The standard-cell area leaves out the SRAMs and partitions.

=================================== ======= ======= ======== ============ =============
Mapping                             Lanes   Column  Top      Std-cell     Lane row path
                                    (each)  terms   cells    area (um2)   unloaded slack
=================================== ======= ======= ======== ============ =============
flow default (Kogge-Stone carries)  6,949   4,009   25,109   375,872      not measured
Booth multipliers, Kogge-Stone      6,473   3,968   24,358   not summed   +2.56 ns
Booth multipliers, Brent-Kung       6,030   3,494   22,786   360,992      +1.45 ns
Han-Carlson carries, no Booth       about   about   23,937   not summed   +1.92 ns
                                    6,300   3,700
release 1.1 (``synth_cells``)       11,611  none    30,228   441,741      +4.26 ns (a)
=================================== ======= ======= ======== ============ =============

(a) the worst lane path of release 1.1's netlist, stage 1 product. The
unloaded slack is OpenSTA's on the synthesized netlist with an ideal
clock, no wires and no fanout limit (``/tmp`` script, not committed), so
it only ranks the settings by logic depth.

Placement
=========

The Booth and Brent-Kung setting was placed (``make layout`` at commit
ad9e6ee with that setting). The hooks acted on the new names: 201
stage-1 registers moved to their drivers, 68 lane input registers to
their loads, 28 spare clusters (308 spares, 112 tie cells) placed, and
the three ``clk_core`` chains stitched at 1,144, 1,144 and 1,145 flops
(chain 11 on ``clk_reg`` 85). The flow's checks after global placement
passed. Placement timing at the slow corner read as follows.

::

   wns max -10.28
   tns max -1451.39
   u_lane1/row_delay[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.99   18.27  -10.28 (VIOLATED)
   u_column_terms/lane1_delay[28]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.08   15.81   -7.73 (VIOLATED)
   u_lane1/out_valid$_DFFE_PN0N_/D (sg13g2_sdfrbpq_2)    7.94   15.79   -7.84 (VIOLATED)

The worst path starts at an active setting in the register file, fans
out through six buffers to both lanes, and then runs through a chain of
about 30 NAND2 pairs, the carry chain of the five-operand row-start sum
as the Booth mapping left it (its final adder is a ripple adder). The
same sums of the column unit and the lanes' range checks follow. Release
1.1 placed at 0.00 ns with the same hooks (``runs/ssim_top_place.rst``).

The spares survived placement and the clock tree unchanged
(``scripts/check_spares.tcl`` against the global placement: complete,
FIXED, none moved or resized). At placement every standard cell lay
within 194.1 um of a cluster. After the tree one hold buffer lay at
200.0 um (x 25, y 246, the west edge between the two rows of
clusters), so the south-region rows were moved to y 130 and 390 and the
west and east gap clusters outwards.

Next
====

* The synthesis setting is back at the flow's default, and a placement
  of that setting was started to measure it.
* The row-start and column sums take their per-burst operands (settings
  shifted by log2 G and by the tile's first row or column) through
  barrel shifters from the register file's active copy, in both lanes
  and the column unit. These operands are constant through a burst and
  can be formed once and registered, which shortens the paths and
  removes duplicated shifters.
