=================================================
ssim_part routing, first pass, and its sign-off
=================================================

Run
===

``make part-final`` (global route, antenna repair, detailed route, fill,
final report, GDS), then
``signoff run signoff/ssim_part.toml -j 8 --out build/so/part_full``.
Global routing uses ``flow/common/global_route_layers.tcl``: adjustments
of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, set
before global routing only, so that placement keeps the flat 0.3.

Tool output
===========

From ``5_1_grt.log``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           45739         30694           67.11%             0 /  0 /  0
   Metal3           86137         53629           62.26%             0 /  0 /  0
   Metal4          109050         24672           22.62%             0 /  0 /  0
   Metal5          149111         38883           26.08%             0 /  0 /  0
   Total           390037        147878           37.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1465891 um
   [INFO GRT-0015] Inserted 12 diodes.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0009] Clock clk_core slack 0.004

From ``5_2_route.log``::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 8:11.54[h:]min:sec.

From ``6_final_timing.rpt`` (both corners, one extracted SPEF)::

   Corner slow   clk_core setup  0.08   hold -0.02
   Corner fast   clk_core setup  2.49   hold -0.01
   u_bank_ports/_1291_/Y        2.51    2.61   -0.10 (VIOLATED)

From the sign-off run::

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 3 pins over; worst u_bank_ports/_1292_/B 2.909 ns (at most 2.507)
   FAIL  slack        32 of 36 items passed
     fail recovery/func/slow_1p08V_125C: -0.044229 ns, rst_core_n to u_bank_ports/read_data[99]$_DFF_PN0_/RESET_B; 3 of 1388 endpoints miss
     fail setup/func/slow_1p08V_125C: -0.087431 ns, u_cell_input/index1[5]$_DFF_PN0_/Q to u_rotator/table_value[63]$_DFF_PN0_/D; 2 of 2987 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.022986 ns, g_channel[1].u_accumulator/sum[3]$_DFF_PN0_/Q to g_bank[3].u_bank/u_macro/B_DIN[3]; 5 of 2987 endpoints miss
   FAIL  structure    5 of 6 items passed
     fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  crossings    2 of 3 items passed
     fail reset/rst_core_n: rst_core_n to g_channel[0].u_accumulator.sum[0]: stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else
   FAIL  gatesim      0 of 2 items passed
     fail synth/test=workload: fails from seed2, seed3: ... register 0x04 is 0x5ef5b3e9, expected 0x4
   PASS  drc          3 of 3 items passed, 583 s
   PASS  lvs          10 of 10 items passed, 226 s
   PASS  routing      6 of 6 items passed

Diagnosis
=========

Global routing had no overflow and the flow's slack stood at +0.004 ns
before detailed routing, which then ended clean. Sign-off extracts at the
kit's max and min RC (the nominal rules' capacitance times 1.12 and
0.88), which the flow's estimates do not see.

* Setup and recovery: the flow read +0.08 and +0.18 ns, sign-off -0.09 and
  -0.04 ns. The reset reaches its 1,388 flops through a tree of
  ``sg13g2_buf_1`` built by ``repair_design``, seven levels deep and 3.5 ns
  long, whose delay grows fastest with capacitance.
* Hold: the banks' data inputs were repaired to the 0.05 ns margin at
  global route and lost it after detailed routing and at min RC.
* Slew: ``u_bank_ports/_1291_`` (``sg13g2_o21ai_1``) drives a 580 um net
  that ``repair_design`` left unbuffered.
* ``test_mode`` has no load in the partition: its clock gates open on
  ``scan_en`` alone and it holds no reset synchronizer (the RTL says so).
* The ``reset`` crossing scheme expects the raw reset to reach only
  synchronizer chains. The partition's ``rst_core_n`` is the top's
  synchronized core reset (Interface specification, section 10) and the
  SDC times its recovery against ``clk_core``; without the entry,
  ``crossings`` passes and takes the port as synchronous.
* ``gatesim`` fails on the synthesized netlist as well as the final one,
  with random power-up state only (seeds 2 and 3; seed 1 and all-ones
  pass), so it does not come from the layout.

Fix
===

* ``SETUP_SLACK_MARGIN = 0.10``, ``HOLD_SLACK_MARGIN = 0.10``,
  ``SLEW_MARGIN = 30`` and ``CAP_MARGIN = 20`` in
  ``flow/ssim_part/config.mk``.
* ``flow/common/cts_repair.tcl`` sizes every ``sg13g2_buf_1`` and
  ``sg13g2_buf_2`` of the reset tree (``RESET_PORTS``) up to
  ``sg13g2_buf_4`` before the repair: 248 buffers.
* ``[[allow]]`` for ``test_mode`` as an unread input, and no
  ``[[crossing]]`` entry for ``rst_core_n``, in ``signoff/ssim_part.toml``.

Figures
=======

========================== ============
Overflow at global route   0
Flow slack at global route +0.004 ns
Router violations          0
Setup WNS, slow (sign-off) -0.087 ns
Setup TNS, slow (sign-off) -0.12 ns
Recovery, slow (sign-off)  -0.044 ns
Hold, fast (sign-off)      -0.023 ns
Instances (no fill)        25,206
Cell area                  323,260 um2
========================== ============
