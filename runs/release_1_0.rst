.. ============================================================
.. release_1_0.rst
.. Release 1.0: clean-checkout sign-off and hand-off
.. ============================================================

==============================================
Release 1.0: sign-off and hand-off, c72f7df
==============================================

Run
===

A fresh clone of commit c72f7df, with its build folder empty, ran
``scripts/release.sh`` on eight threads: ``make signoff`` (both levels
to GDS, the partition's views, the sign-off command at both levels with
``--record``, and the project's own checks), ``make handoff``,
``make handoff-faults``, and ``signoff run ... --release`` at both
levels side by side on four threads each. Every step passed, in 1 hour
50 minutes (12:03 to 13:54 UTC). The script's summary::

   release: commit c72f7df, signoff signoff 1.6d
   release: signoff exit 0 after 92 min
   release: handoff exit 0 after 3 min
   release: handoff-faults exit 0 after 0 min
   release: release-part exit 0 after 5 min
   release: release-top exit 0 after 13 min
   release: signoff: SIGNOFF PASS ssim_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release: signoff: SIGNOFF PASS ssim_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   release: release-part: SIGNOFF PASS ssim_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release: release-top: SIGNOFF PASS ssim_top: 31 passed; not applicable: frozen, rebuilt, faults
   release: every step passed

The steps of ``make signoff`` took, by the times of their outputs: the
partition to GDS 13 minutes, its views 1, the top to GDS with its ECO
40, sign-off of the partition 8 and of the top 22 (its DRC with the
kit's extra rules 1,309 s), and the own checks 9.

Sign-off
========

The sign-off figures of both runs at each level are equal, and equal to
``runs/signoff.csv``, which ``--record`` left unchanged (the ``record``
check of the release runs passed 16 and 17 items). They are listed in
the following table.

=========================== ================ ================
Figure                      ssim_part        ssim_top
=========================== ================ ================
Verdict, normal run         SIGNOFF PASS, 29 SIGNOFF PASS, 30
Verdict, ``--release``      SIGNOFF PASS, 30 SIGNOFF PASS, 31
Setup slack, slow           +0.012 ns        +0.050 ns
Hold slack                  +0.028 ns        +0.036 ns
IR drop, worst rail         0.035%           0.178%
Power                       15.14 mW         97.02 mW
Clock skew                  0.387 ns         0.538 ns
Placed cells                26,097           38,147
Cell area                   341,896 um2      642,151 um2
Burst, between bursts       12,908 cycles    12,908 cycles
Burst from idle             13,417 cycles    13,417 cycles
=========================== ================ ================

The release runs print one note at both levels, ``the kit's extra rules
were not run: this is a release of over 10,000 cells``. The normal runs
before them ran the extra rules, and DRC passed there.

Own checks
==========

``make signoff`` printed ``make signoff: every step passed``. The own
checks gave::

   scan_flush: PASS ssim_part, 2 chains          (694 and 694 flops)
   scan_flush: PASS ssim_top, 12 chains          (8 x 694, 3 x 1,210, 85)
   FLAT TIMING PASS (ssim_top)
     func   slow_1p08V_125C   setup 0.038   hold 0.148
     func   fast_1p32V_m40C   setup 2.832   hold 0.024
   four_state: PASS ssim_top, four_state: PASS ssim_part
   cells 16, update latency 5 to 5 cycles, limit 8
   check_withdrawn: no view under build or in the memory list names RM_IHPSG13_2P_512x32_c2_bm_bist

Hand-off
========

``make handoff`` built every view of both levels and its checks
passed::

   check_lef_gds: PASS build/handoff/ssim_part/ssim_part.lef: outline 1500 x 631.26 um, 136 signal pins ...
   check_liberty_ports: PASS (slow, typ and fast, 136 ports each)
   check_handoff: PASS ssim_part
   check_lef_gds: signal pins by edge: south 134, west 105
   check_lef_gds: PASS build/handoff/ssim_top/ssim_top.lef: outline 3340 x 1842.52 um, 239 signal pins ...
   check_liberty_ports: PASS (slow, typ and fast, 239 ports each)
   check_handoff: PASS ssim_top

``make handoff-faults`` caught all ten damaged copies
(``check_handoff_faults: every damaged copy failed its check``).

Against earlier builds
======================

The release build's layouts equal those of the closure runs in the
working build folder (``runs/ssim_part_signoff_pass.rst``,
``runs/ssim_top_route_third.rst``). The final DEF and netlists, and the
partition's views, are identical byte for byte. The GDS files differ
only in their time stamps: KLayout's layout comparison found the same
cells and geometry at both levels. The hand-off views equal those that
``make handoff`` wrote in the working build at the same commit, except
the date line of each SPEF and the time stamps of the GDS.

Not covered
===========

The release checks the views only against each other
(``doc/integration.rst`` section 10). The DRC of the ``--release`` runs
left out the kit's extra rules, which the normal runs passed.
