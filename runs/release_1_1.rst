.. ============================================================
.. release_1_1.rst
.. Release 1.1: clean-checkout sign-off and hand-off
.. ============================================================

==============================================
Release 1.1: sign-off and hand-off, 07bf68e
==============================================

Run
===

A fresh clone of commit 07bf68e, with its build folder empty, ran
``scripts/release.sh``: ``make layout`` (both levels of release 1.0 to
GDS, the partition's views, release 1.0's top ECO and the ``beam_last``
ECO), the partition's sign-off on eight threads, both tops' sign-off
side by side on four threads each beside ``make own-checks``,
``make handoff``, ``make handoff-faults``, and ``signoff run ...
--release`` on the three configurations side by side on four threads
each. The script's summary::

   release: commit 07bf68e, signoff signoff 1.6d
   release: layout started 2026-12-23T21:41:15Z
   release: layout exit 0 after 88 min
   release: signoff-part started 2026-12-23T23:09:54Z
   release: signoff-part exit 0 after 8 min
   release: own-checks started 2026-12-23T23:18:41Z
   release: signoff-tops started 2026-12-23T23:18:41Z
   release: own-checks exit 0 after 20 min
   release: signoff-tops exit 0 after 28 min
   release: handoff started 2026-12-23T23:47:39Z
   release: handoff exit 0 after 6 min
   release: handoff-faults started 2026-12-23T23:54:13Z
   release: handoff-faults exit 0 after 2 min
   release: release-ssim_part started 2026-12-23T23:56:26Z
   release: release-ssim_top started 2026-12-23T23:56:26Z
   release: release-ssim_top_beam_last started 2026-12-23T23:56:26Z
   release: release-ssim_part exit 0 after 6 min
   release: release-ssim_top_beam_last exit 0 after 15 min
   release: release-ssim_top exit 0 after 15 min
   release: signoff-part: SIGNOFF PASS ssim_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release: signoff-tops: SIGNOFF PASS ssim_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   release: signoff-tops: SIGNOFF PASS ssim_top_beam_last: 31 passed; not applicable: rebuilt, faults, record
   release: release-ssim_part: SIGNOFF PASS ssim_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release: release-ssim_top: SIGNOFF PASS ssim_top: 31 passed; not applicable: frozen, rebuilt, faults
   release: release-ssim_top_beam_last: SIGNOFF PASS ssim_top_beam_last: 32 passed; not applicable: rebuilt, faults
   release: every step passed

``make layout`` took 88 minutes with the ``beam_last`` ECO included.

Sign-off
========

The figures of the normal runs are listed in the following table. The
``--record`` runs left release 1.0's rows of ``runs/signoff.csv``
unchanged and added those of ``ssim_top_beam_last``.

=========================== ================ ================ ==================
Figure                      ssim_part        ssim_top (1.0)   ssim_top_beam_last
=========================== ================ ================ ==================
Verdict, normal run         SIGNOFF PASS, 29 SIGNOFF PASS, 30 SIGNOFF PASS, 31
Verdict, ``--release``      SIGNOFF PASS, 30 SIGNOFF PASS, 31 SIGNOFF PASS, 32
Setup slack, slow           +0.012 ns        +0.050 ns        +0.036 ns
Hold slack                  +0.028 ns        +0.036 ns        +0.036 ns
IR drop, worst rail         0.035%           0.178%           0.178%
Power                       15.14 mW         97.02 mW         96.83 mW
Placed cells                26,097           38,147           38,162
Cells added, moved          --               --               11, 0
Cells resized, removed      --               --               0, 0
Nets rerouted               --               --               210
Burst, between bursts       12,908 cycles    12,908 cycles    12,908 cycles
Burst from idle             13,417 cycles    13,417 cycles    13,417 cycles
Coverage, lines, branches   100%, 100%       99.7%, 99.4%     99.7%, 99.4%
Mutants, all and control    100%, 85%        93.3%, 85%       93.3%, 85%
=========================== ================ ================ ==================

``ssim_top_beam_last`` passed its ``frozen`` check (placement, pins, pin
order and outline of release 1.0's routed top kept) and its goals:
11 cells added against at most 27, none moved, and 210 nets rerouted
against at most 250. Its ``equiv`` check proved the layout's netlist
against the patched RTL's synthesis (30,228 cells). The burst figures of
``ssim_top_beam_last`` hold with ``BEAM_LAST`` at 0 and at 1 (the bench
prints 12,908 and 13,417 cycles at both settings). DRC took 1,514 and
1,516 s at the two tops.

Own checks
==========

``make own-checks`` printed ``make own-checks: every step passed``::

   scan_flush: PASS ssim_part, 2 chains          (694 and 694 flops)
   scan_flush: PASS ssim_top, 12 chains          eco: 8 x 694, 3 x 1,210, 85 (3,642 cycles)
   scan_flush: PASS ssim_top, 12 chains          beam_last: 8 x 694, 1,211, 1,212, 1,210, 85 (3,648 cycles)
   FLAT TIMING PASS (ssim_top)                   eco: func slow setup 0.038, fast hold 0.024
   FLAT TIMING PASS (ssim_top)                   beam_last: func slow setup 0.038, fast hold 0.025
   check_floorplan_top: all checks pass          on both variants
   FOUR_STATE PASS ssim_top                      frozen RTL and patched copy
   FOUR_STATE PASS ssim_part
   cells 16, update latency 5 to 5 cycles, limit 8
   check_withdrawn: no view under build or in the memory list names RM_IHPSG13_2P_512x32_c2_bm_bist

Hand-off
========

``make handoff`` built the partition's views and release 1.1's top
views from ``beam_last`` and passed both checks::

   handoff_antenna: build/handoff/work/ssim_part/ssim_part.lef: 135 of 136 signal pins with antenna data (62 ANTENNAGATEAREA, 73 ANTENNADIFFAREA), without: test_mode (no antenna area on the net)
   check_handoff: PASS ssim_part
   handoff_antenna: build/handoff/work/ssim_top_beam_last/ssim_top.lef: 239 of 239 signal pins with antenna data (127 ANTENNAGATEAREA, 113 ANTENNADIFFAREA), 0 of them straight from a block pin
   check_handoff: PASS ssim_top

``make handoff-faults`` caught all eleven damaged copies, among them
``caught lef_antenna: check_lef_gds: pin cell_valid has no antenna
data``.

Against earlier builds
======================

The working build rebuilt release 1.0 from commit 3518f20 earlier the
same day. The release build's final DEF of the partition and of both
release 1.0 top variants, their netlists, the partition's flow LEF and
both synthesized netlists are identical to it byte for byte (sha256),
and so are the final DEF of ``beam_last`` and the netlist of
``beam_last_edit`` against the working build's ECO at commit 215c99d.
The release 1.0 sign-off figures of this run equal those of
``runs/release_1_0.rst``. Release 1.0's own files have no stored hashes,
so the byte comparison with the release 1.0 run itself rests on those
equal figures.

Not covered
===========

The ``--release`` runs left out the kit's extra DRC rules, as for
release 1.0; the normal runs ran them and passed. The hand-off views of
release 1.0's top were not rebuilt in this run (``make handoff`` builds
release 1.1). The ECO script's stop on a net over the fanout limit was
not seen to fail on a bad input.
