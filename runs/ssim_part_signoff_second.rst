.. ============================================================
.. ssim_part_signoff_second.rst
.. Partition rebuilt with the clock gates open through reset
.. ============================================================

=====================================================
ssim_part second full pass: gate simulation mended
=====================================================

Run
===

``make part-final`` and ``make part-abstract`` from commit fe998fe (RTL of
b5115a6: every clock gate open while its reset is active; setup margin
0.15 ns), eight threads, about 20 minutes. Then
``signoff run signoff/ssim_part.toml -j 6 --record --out build/so/part_full2``
with the bench of commit cc301ae, every check.

Tool output
===========

From the sign-off run::

   PASS  gatesim      24 of 24 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 550 s
   PASS  drc          3 of 3 items passed, 578 s
   OPEN  slack        33 of 36 items passed, 225 s
     fail setup/func/slow_1p08V_125C: -0.23235 ns (at least 0), u_cell_input/index0[8]$_DFF_PN0_/Q to u_rotator/table_value[14]$_DFF_PN0_/D; 1 of 2987 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.001784 ns (at least 0), rd_beam[1] to u_readout/request_beam[1]$_DFF_PN0_/D; 1 of 2987 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.001784 ns (at least 0), rd_beam[1] to u_readout/request_beam[1]$_DFF_PN0_/D; 1 of 2987 endpoints miss
   SIGNOFF OPEN ssim_part (not signed off): 27 passed; open: slack

From the flow's own routed timing (``6_final_timing.rpt``)::

   u_rotator/table_value[14]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.02    9.94    0.08 (MET)

Diagnosis
=========

* Gate simulation: the first pass failed from random power-up states
  because registers with an asynchronous reset behind a shut clock gate
  never saw a reset edge. With the gates open through reset, all 24
  items pass, on the synthesized and the final netlist.
* Setup: the higher margin (0.15 ns) did not move the flow's final slack
  on the sine table lookup (+0.08 ns both times), and sign-off now reads
  -0.232 ns on a neighbouring endpoint. Comparing the two reports of
  ``u_rotator/table_value[14]``: the launch clock arrives at 2.37 ns in
  the flow and 2.42 ns in sign-off, the capture at 1.92 and 1.97 ns, but
  the data path takes 7.57 ns in the flow and 7.88 ns in sign-off, which
  extracts at the maximum RC (capacitance x 1.12). Most of the difference
  lies in the last two stages, an ``xnor2_1`` driving 68 fF and a wire
  buffer (1.28 ns together). The tree clocks the ungated launch register
  0.45 ns after the gated capture register: the tree builder delays the
  ungated branch with eleven delay buffers (1.1 ns) to balance it with
  the gated ones, and overshoots.
* Hold: one input port, ``rd_beam[1]``, misses by 2 ps with its minimum
  budget of 0 ns at the fast corner.

Fix that follows
================

Closure, not part of this pass: an ECO on the routed database that reads
sign-off's parasitics, resizes the lookup's last stages and takes delay
buffers off the ungated branch, and a delay cell on ``rd_beam[1]``.

Figures
=======

============================== =========================== ======================
Item                           First pass (c11538e)        Second pass (fe998fe)
============================== =========================== ======================
Setup WNS, slow, sign-off      -0.020 ns                   -0.232 ns
Hold, fast, sign-off           +0.035 ns                   -0.002 ns
Gate simulation                6 of 24                     24 of 24
Clock latency, slow            1.83 ns                     2.12 ns
Clock skew                     0.29 ns                     0.39 ns
Placed cells                   25,851                      26,011
Cell area                      335,925 um2                 339,708 um2
Power                          14.44 mW                    15.10 mW
IR drop                        0.03%                       0.05%
DRC, LVS, antennas             clean                       clean
============================== =========================== ======================
