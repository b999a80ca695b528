.. ============================================================
.. ssim_top_beam_last_eco.rst
.. Release 1.1 ECO: CONFIG.BEAM_LAST on the routed top
.. ============================================================

==============================================
ssim_top beam_last: the functional ECO
==============================================

Run
===

The working build was rebuilt from commit 3518f20 (release 1.0's
layouts, ``make part-final part-abstract top-eco``, eight threads, 63
minutes). ``make eco-synth`` synthesized the patched copy (30,228 cells
against the frozen 30,201, sign-off's ``synth_cells``). ``make eco-edit``
and ``make eco-layout`` ran the ECO at commit 215c99d: the edit of the
``eco`` variant into ``beam_last_edit`` (``eco/beam_last/eco.tcl``, 9
minutes with 6_report), sign-off's extraction of it, and release 1.0's
repair round (``flow/ssim_top/eco.tcl``) into ``beam_last`` with its
GDS (10 minutes). The edit printed::

   ECO write data bit 8: u_reg_file/net2460
   ECO net2837 at the neighbour, net4663 for the new flop
   ECO net3676 at the neighbour, net3677 for the new flop
   ECO scan: u_reg_file/u_config.value\[7\]$_DFF_PN0_ ahead of u_reg_file/u_config.value\[6\]$_DFF_PN0_
   ECO net2988 at the neighbour, net2978 for the new flop
   ECO net3817 at the neighbour, net3820 for the new flop
   ECO scan: u_reg_file/active\[263\]$_DFF_PN0_ ahead of u_reg_file/active\[262\]$_DFF_PN0_
   ECO u_collector/net3009 at the neighbour, u_collector/net3011 for the new flop
   ECO u_collector/net3844 at the neighbour, u_collector/net3843 for the new flop
   ECO scan: u_collector/burst_end$_DFF_PN0_ ahead of u_collector/echo_last$_DFF_PN0_
   ECO burst done: u_collector/_3499_ pin B_N now reads u_collector/burst_end
   ECO new cells: 11, existing cells moved: 0
   ECO nets rerouted: 41

Detailed routing of the 41 nets started at 416 violations and ended at
0. The antenna check then found 2 nets over, the repair inserted 4
diodes, and the second routing ended at 0 violations with no antenna
violation left. The repair round found nothing to do::

   ECO before: setup 0.065 ns (slow), hold 0.036 ns (fast), capacitance violations 0, slew violations 0
   ECO new or resized cells: 0

The cells
=========

The 11 cells and where they were placed are given below. Every
register is a scan flop on its neighbour's clock net and is stitched
into the neighbour's chain just ahead of it.

============================================ ================== =====================
Cell                                         Type               Joins
============================================ ================== =====================
``u_reg_file/u_config.value[7]``             ``sdfrbpq_2``      ``CONFIG`` bit 8
``u_reg_file/active[263]``                   ``sdfrbpq_1``      active copy, ``beam_last``
``eco_address_high``, ``_mid``, ``_config``  nor4, nor2, and4   address 0x03 decode
``eco_read_data_8``                          a21o               read-back of bit 8
``u_collector/burst_end``                    ``sdfrbpq_1``      word 2,047, to burst-done
``eco_sample_low``, ``_high``, ``_beam_end`` nand3, nand3, nor2 last sample of a beam
``eco_echo_last``                            a21o               ``echo_last`` select
============================================ ================== =====================

The patched RTL gives 27 more cells at synthesis. The ECO needs 11,
because the address decode, the write enable and the count compare
already exist in the routed netlist in other forms, and sign-off's
``equiv`` proves the result against the patched synthesis.

Faults found on the way
=======================

The first edit named a new net ``eco_address_config`` like its cell.
Sign-off's extraction then gave that net no parasitics and stopped, so
the nets were renamed (``eco_address_hit``).

The second edit used single-drive flops throughout. Its repair round
stopped in the resizer (``RSZ-0074``, held_address[1]) while repairing
one capacitance violation: ``u_config.value[7]`` drives the active copy
about 800 um away and the read-back term, 0.32 pF against 0.30 pF. The
bit became ``sg13g2_sdfrbpq_2`` (0.60 pF), and the repair round then had
nothing to do.

A full sign-off of that layout passed 30 checks and failed
``electrical``: the neighbours' reset and scan-enable nets already drove
eight loads each, so the new flops put them at nine (``fanout2838/X 9
(at most 8)``). The script now connects each new flop to the nearest net
of the same buffer tree with room, and stops if any touched net ends over
the limit. The same run failed ``record``, which needs the configuration's
first recorded run. The own checks of ``beam_last`` were first run
through a pattern rule that make does not apply to phony targets, so
they printed "Nothing to be done" and passed without running; they now
have explicit rules, and the results below are from the fixed rules.

Before and after
================

The figures of release 1.0's sign-off and of the ECO's layouts are given
below (sign-off's extraction; the release 1.1 sign-off is in
``runs/release_1_1.rst``).

======================== ============ ============== ==============
Figure                   Release 1.0  First layout   ``beam_last``
======================== ============ ============== ==============
Setup slack, slow        +0.050 ns    +0.034 ns      +0.036 ns
Hold slack               +0.036 ns    +0.036 ns      +0.036 ns
Placed cells             38,147       --             38,162
Cells added, moved       --           11, 0          11, 0
Cells resized, removed   --           0, 0           0, 0
Nets rerouted (sign-off) --           255            210
Electrical               pass         3 nets at 9    pass
======================== ============ ============== ==============

The 15 more placed cells are the 11 new cells and 4 antenna diodes. On
the first edit, with sign-off's extraction, the new logic kept wide
slack: 5.51 ns into ``echo_last`` and 2.75 ns into ``core_read_data[8]``
against its maximum delay.

On the final ``beam_last`` layout, sign-off with ``--only electrical,
frozen,goals,slack,placement,antenna,equiv,parasitics`` passed every
check it ran except ``goals``, which had no bench figures in that run.
Its ``frozen`` check passed 4 of 4 items (placement, pins, pin order,
outline). The own checks on the first layout, through the fixed rules,
passed: scan flush 12 chains (8 and 9 now 1,211 and 1,212 flops, 3,648
shift cycles), floorplan, four-state on the patched RTL, and flat timing
(func slow setup +0.038 ns in a partition, +0.065 ns at the top; fast
hold +0.025 ns).

Not covered here
================

The ECO script's fanout stop was not seen to fail on a bad input. The
full sign-off, DRC and LVS of the final layout are those of the release
run. The picture of the collector's new cells is
``runs/ssim_top_beam_last_collector.png``, and that of the address
decode ``runs/ssim_top_beam_last_readback.png``
(``eco/beam_last/picture.tcl``).
