.. ============================================================
.. ssim_part_signoff_pass.rst
.. Partition repaired at sign-off's corners: SIGNOFF PASS
.. ============================================================

======================================================
ssim_part third pass: repair at the extraction corners
======================================================

Run
===

``make part-final`` and ``make part-abstract`` from commit 44c1c42, eight
threads, 22 minutes. Then
``signoff run signoff/ssim_part.toml -j 7 --record --out build/so/part``,
every check.

Cause and fix
=============

``runs/ssim_part_signoff_second.rst`` found sign-off's data path 0.31 ns
slower than the flow's on the worst endpoint. Sign-off's extraction log
names the cause: the kit's rules are nominal only, and sign-off scales
every capacitance by 1.12 at the slow corner and 0.88 at the fast one.
The platform's wire estimates, which every repair reads, follow the
nominal extraction. ``flow/common/signoff_rc.tcl`` scales them alike for
each corner, and the repairs after placement, after the tree and after
global routing now read it. On the second pass's placed database, the
same netlist read -0.42 ns with the scaled estimates against -0.03 ns
without, so the repairs had been working to a slack 0.4 ns too good.

Tool output
===========

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssim_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The first run of the same layout without ``--record`` failed only on
``record`` (``setup_slack_ns: 0.01215, recorded as -0.23235``) and on the
three pending rows that no longer failed; the rows were removed.

Figures
=======

============================== ===================== ======================
Item                           Second pass (fe998fe) Third pass (44c1c42)
============================== ===================== ======================
Setup WNS, slow, sign-off      -0.232 ns             +0.012 ns
Hold WNS, sign-off             -0.002 ns (fast)      +0.028 ns
Flow's routed setup slack      +0.08 ns              +0.26 ns
Placed cells                   26,011                26,097
Cell area                      339,708 um2           341,896 um2
Utilization (with banks)       78.0%                 78.2%
Clock latency, skew            2.12, 0.39 ns         2.12, 0.39 ns
Power                          15.10 mW              15.14 mW
IR drop                        0.05%                 0.03%
DRC, LVS, antennas             clean                 clean
============================== ===================== ======================

Run with the current bench
==========================

The same layout was signed off again with the bench of commit bcea396
(paced readouts and the register port's latency check) and the lock's
new die-area goal: ``signoff run signoff/ssim_part.toml -j 4 --record
--out build/so/part``, 13 minutes::

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS ssim_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure of the record is unchanged (setup +0.01215 ns, hold
+0.027905 ns, power 15.137 mW). The control mutants went from 80% to
85%: ``u_transform.issue`` stuck at 1 is now caught.
