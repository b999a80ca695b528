.. ============================================================
.. ssim_top_2_0_place_second.rst
.. Release 2.0 top: lane timing closed at placement
.. ============================================================

==================================================
Release 2.0 top: lane timing closed at placement
==================================================

The first placement of the lean lanes missed setup by 10.28 ns
(``runs/ssim_top_2_0_place_first.rst``). Three causes were found in the
reports and removed one after another. The top now places with every
``clk_core`` endpoint met at the slow corner (commit a428de5, ``make
top-place``).

Causes and fixes
================

1. Settings through shifters. The lanes' row-start sums took DELAY_ROW2
   and BEAM_ROW shifted by log2 G, and negated, where log2 G was decoded
   in the tile store from the active GROUP. The register file now loads
   these constants with the active settings (``ssim_geometry_constants``,
   commit 97052f2), so every operand of a running sum comes from a
   register through at most a multiplexer. The delay-height and phase
   products became one stage-1 product each. OpenSTA's unloaded slack on
   the synthesized netlist (ideal clock, no wires, a ``/tmp`` script not
   committed) rose from 1.45 to 2.56 ns to 3.5 to 4.0 ns on the sums.

2. Rebuffer chains. After the flow's setup repair at placement, the
   worst path held 52 ``sg13g2_buf_1`` rebuffers in series, 6.9 ns of
   its 10.45 ns::

      u_lane0/row_delay[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    8.09   10.45   -2.36 (VIOLATED)
      52 rebuffer*/X (sg13g2_buf_1) on the path, 6.90 ns in all

   ``flow/ssim_top/buffer_chains.tcl`` removes every rebuffer that
   drives or is driven by another rebuffer, and the repair runs again
   (placement and tree stages). On a copy of that placement, removing
   685 of 900 rebuffers took WNS from -2.71 to -0.55 ns, and the next
   repair to -0.35 ns.

3. Range checks behind the carry chain. ``out_valid`` waited for the
   full 32-bit beam and delay sums before comparing their upper bits
   with zero. The check now compares a ^ b with (a | b) shifted up by
   one, with the carry into the field shifted in, so it waits only for
   the carry into bit 15 or 16 (commit a428de5). Unloaded slack of
   ``out_valid`` rose from 4.15 to 5.28 ns.

Results
=======

The placement figures at the slow corner, with the flow's estimates
scaled to sign-off's extraction corners, are given below.

========================================= =========== ======== ===========
Run                                       WNS (ns)    TNS (ns) Top cells
                                                               at synthesis
========================================= =========== ======== ===========
first placement, Booth and Brent-Kung     -10.28      -1451.39 22,786
flow default synthesis, commit c1cbae8    -1.72       -24.44   25,109
loaded constants, commit 97052f2          -2.36       -11.21   25,315
same, chains removed (trial copy)         -0.35       -0.95    25,315
range checks and chain removal, a428de5   0.00        0.00     25,112
========================================= =========== ======== ===========

The final placement reads::

   wns max 0.00
   tns max 0.00
   worst slack max 0.26
   worst slack min -0.09
   u_lane0/row_delay[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.07    7.82    0.26 (MET)

The first repair pass removed 254 and then 525 chained rebuffers; the
pass after detailed placement found none. Hold is repaired after the
tree. The stitcher built the three ``clk_core`` chains at 1,202, 1,203
and 1,203 flops and chain 11 on ``clk_reg`` at 85; the 28 spare clusters
(308 spares with their tie cells) were placed.

Experiments that failed
=======================

Three placements of commit 97052f2 were tried beside the chain removal
and dropped. Each started repair far worse than the default's -7.19 ns.

========================================================= ===================
Setting                                                   WNS after repair
========================================================= ===================
PLACE_DENSITY 0.75 in place of 0.60                       -5.50 ns
PLACE_DENSITY 0.75 and timing-driven global placement     -9.96 ns
lane and column-term registers fixed at the spine's foot  -27.6 ns before
                                                          repair, stopped
========================================================= ===================

The first run of the fixed registers stopped in global placement
(GPL-0305, divergence) with registers 10 um apart; at 24 um the repair
started from -27.6 ns and the run was stopped. The lanes still spread
over about 1.2 mm of the south region in x, and that is left as it is.

Front-end test on the new RTL
=============================

``make test-frontend`` passes at both commits (16 bursts, GROUP 0 to 7,
97,298 and 97,031 cells). It fails, as it must, on two copies of the
RTL: a lane whose row step between groups is one shift too long
(``row_difference << (row_shift + 1)``, 46,136 mismatches) and a lane
whose carry into the delay field is dropped from the range check.
