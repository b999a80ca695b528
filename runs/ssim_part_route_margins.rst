=====================================================
ssim_part routing with repair margins and reset tree
=====================================================

Run
===

Two runs after ``ssim_part_route_first.rst``:

* a scratch run (``WORK=build/part_route/work``) with
  ``SETUP_SLACK_MARGIN = 0.10``, ``HOLD_SLACK_MARGIN = 0.10``,
  ``SLEW_MARGIN = 30`` and ``CAP_MARGIN = 20``, judged by
  ``signoff run ... --only slack,electrical,clocks``;
* ``make part-final`` with the same margins and the reset tree sized up
  in ``flow/common/cts_repair.tcl`` (``RESET_PORTS = rst_core_n``), then
  the full sign-off.

Tool output
===========

Scratch run, sign-off of slack, electrical and clocks::

   fail hold/func/fast_1p32V_m40C: -0.012478 ns, g_channel[1].u_accumulator/sum[11]$_DFF_PN0_/Q to g_bank[2].u_bank/u_macro/B_DIN[11]; 1 of 2987 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[2].u_bank/u_macro/A_DOUT[14] 65.31 fF (at most 64)
   PASS  clocks       10 of 10 items passed
   figures: period_ns=8.695 setup_slack_ns=0.000268 hold_slack_ns=-0.0125

``make part-final``, from ``4_1_cts.log`` and ``5_1_grt.log``::

   Reset trees: 248 buffers sized up to sg13g2_buf_4
   [INFO RSZ-0032] Inserted 370 hold buffers.
   worst slack max 0.02
   worst slack min 0.10
   Total           390037        148239           38.01%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 51 hold buffers.
   [INFO FLW-0009] Clock clk_core slack -0.070

Full sign-off::

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_accumulate_gate/u_cell/GATE 2.519 ns (at most 2.507), u_cell_input/_116_/Y 2.517 ns (at most 2.507)
   FAIL  slack        35 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.034596 ns (at least 0), u_cell_input/index1[1]$_DFF_PN0_/Q to u_rotator/table_value[47]$_DFF_PN0_/D; 1 of 2987 endpoints miss
   FAIL  gatesim      0 of 2 items passed
   ERROR record       0 of 1 items passed
   PASS  drc          3 of 3 items passed, 521 s
   PASS  lvs          10 of 10 items passed, 244 s
   PASS  crossings    2 of 2 items passed
   PASS  structure    7 of 7 items passed
   SIGNOFF FAIL ssim_part (not signed off): 25 passed; failed: gatesim, slack, electrical, record

Diagnosis
=========

The margins brought setup to zero and left hold 0.012 ns short at one
bank input; sizing the reset tree then cleared recovery (worst +1.49 ns
at the slow corner, against -0.044 ns) and hold (+0.021 ns at the fast
corner). Setup varies by a few tens of picoseconds from run to run on
the path from ``u_cell_input/index1`` through the twiddle table lookup in
``u_rotator``: an ``sg13g2_sdfrbpq_1`` drives 90 fF there, and about 30
cells follow, buffers included.

The slew miss is the clock gate enable ``accumulate_active``:
``u_cell_input/_116_`` (``sg13g2_nand3_1``) sits at x = 1,448 um near
the ports and drives the gate at x = 759 um, a single load 690 um away,
with no repeater. ``repair_design`` left it alone at every stage.

Fix
===

``flow/common/cts_repair.tcl`` runs ``repair_design -max_wire_length``
after the tree (``MAX_WIRE_LENGTH = 400`` um), which puts repeaters on
such nets and on the long nets of the setup path as well
(``ssim_part_route_wires.rst``).

Figures
=======

================================ ============ ============
Figure                           First pass   This run
================================ ============ ============
Flow slack at global route       +0.004 ns    -0.070 ns
Overflow at global route         0            0
Setup WNS, slow (sign-off)       -0.087 ns    -0.035 ns
Recovery, slow (sign-off)        -0.044 ns    met
Hold, fast (sign-off)            -0.023 ns    +0.021 ns
Slew misses                      3 pins       2 pins
DRC markers                      0            0
Placed cells                     25,206       25,396
Cell area                        323,260 um2  328,016 um2
================================ ============ ============
