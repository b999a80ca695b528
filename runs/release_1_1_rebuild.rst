.. ============================================================
.. release_1_1_rebuild.rst
.. Release 1.1 rebuilt and signed off again after the ECO script's
.. fanout stop moved into its own file
.. ============================================================

=====================================================
Release 1.1 rebuilt: 254cf32, and hand-off of b60fa1f
=====================================================

Why
===

Commit 254cf32 moved the ECO script's fanout procedures (``load_count``
and the stop on a touched net over the limit) from
``eco/beam_last/eco.tcl`` into ``eco/beam_last/fanout.tcl``, so that
``tests/test_eco_fanout.py`` can run the stop on a small database. The
edit stage is keyed on both files, so the ``beam_last`` layout had to be
built again. Commit 1c9cb77 then added a shift-mode Liberty to the
hand-off and a record of the layouts' SHA-256.

Runs
====

* The working build ran ``make part-final part-abstract top-eco
  eco-layout`` at 254cf32's layout files, on eight threads. Beside its
  ``beam_last_edit`` it ran the edit once more with the ECO script of
  1663cf9 (before the move) into a variant of its own,
  ``beam_last_edit_old``.
* A fresh clone of 254cf32, with its build folder empty, ran
  ``scripts/release.sh``. Its summary::

     release: commit 254cf32, signoff signoff 1.6d
     release: layout exit 0 after 110 min
     release: signoff-part exit 0 after 9 min
     release: own-checks exit 0 after 26 min
     release: signoff-tops exit 0 after 39 min
     release: handoff exit 0 after 9 min
     release: handoff-faults exit 0 after 3 min
     release: release-ssim_part exit 0 after 11 min
     release: release-ssim_top exit 0 after 23 min
     release: release-ssim_top_beam_last exit 0 after 23 min
     release: signoff-part: SIGNOFF PASS ssim_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     release: signoff-tops: SIGNOFF PASS ssim_top: 30 passed; not applicable: frozen, rebuilt, faults, record
     release: signoff-tops: SIGNOFF PASS ssim_top_beam_last: 31 passed; not applicable: rebuilt, faults, record
     release: release-ssim_part: SIGNOFF PASS ssim_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
     release: release-ssim_top: SIGNOFF PASS ssim_top: 31 passed; not applicable: frozen, rebuilt, faults
     release: release-ssim_top_beam_last: SIGNOFF PASS ssim_top_beam_last: 32 passed; not applicable: rebuilt, faults
     release: every step passed

  The layout took 110 minutes rather than 88 because the working build
  ran beside it for the first hour.
* The same clone, updated to b60fa1f, then ran ``make handoff``,
  ``make handoff-faults`` and ``make check-layout-hashes`` on that build.

Layouts
=======

The working build and the release build gave the same 13 files byte
for byte: both synthesized netlists, the partition's flow LEF, and the
final DEF and netlist of the partition, of release 1.0's ``base`` and
``eco`` tops, of ``beam_last_edit`` and of ``beam_last``. Their SHA-256
are recorded in ``runs/layout_hashes.txt``, written by
``scripts/layout_hashes.sh write`` from the release build; ``make
own-checks`` now compares a build against it (``check-layout-hashes``),
and the check failed, naming the file, on a copy of the record with one
hash changed.

The edit with 1663cf9's script and the edit with the moved procedures
gave the same ``6_1_fill.odb``, ``6_final.def`` and ``6_final.v`` and the
same ``ECO`` lines (11 new cells, 0 existing cells moved, 41 nets
rerouted by the script). ``beam_last``'s netlist equals
``beam_last_edit``'s: the repair round found nothing to do, as in the
release 1.1 run.

Sign-off
========

Every figure equals that of the release 1.1 run (``runs/release_1_1.rst``):

=========================== ============ ============== ==================
Figure                      ssim_part    ssim_top (1.0) ssim_top_beam_last
=========================== ============ ============== ==================
Setup slack, slow           +0.012150 ns +0.050218 ns   +0.035938 ns
Hold slack                  +0.027905 ns +0.035753 ns   +0.036008 ns
IR drop, worst rail         0.035%       0.178%         0.178%
Power                       15.14 mW     97.02 mW       96.83 mW
Placed cells                26,097       38,147         38,162
Cells added, moved          --           --             11, 0
Cells resized, removed      --           --             0, 0
Nets rerouted               --           --             210
Mutants, all and control    100%, 85%    93.3%, 85%     93.3%, 85%
=========================== ============ ============== ==================

The own checks passed on both top variants: scan flush (2 chains and
2,094 cycles in the partition; 12 chains and 3,642 cycles on ``eco``,
3,648 on ``beam_last``), flat timing (``eco``: func slow setup +0.038 ns,
fast hold +0.024 ns; ``beam_last``: +0.038 ns and +0.025 ns), floorplan,
four-state at both levels and on the patched copy, update latency 5
cycles, and the withdrawn shape.

Hand-off of b60fa1f
===================

``make handoff`` at b60fa1f passed both levels' checks::

   handoff_antenna: ssim_part.lef: 135 of 136 signal pins with antenna data (62 ANTENNAGATEAREA, 73 ANTENNADIFFAREA), without: test_mode (no antenna area on the net)
   check_handoff: PASS ssim_part
   handoff_antenna: ssim_top.lef: 239 of 239 signal pins with antenna data (127 ANTENNAGATEAREA, 113 ANTENNADIFFAREA), 0 of them straight from a block pin
   check_handoff: PASS ssim_top

Each of the twelve Liberty files (two modes, three corners, two levels)
matched its netlist's ports (136 in the partition, 239 at the top). The
ports without an arc were ``test_mode`` in the functional models,
``scan_en`` and ``test_mode`` in the top's shift models and
``rst_core_n``, ``scan_en`` and ``test_mode`` in the partition's, whose
shift SDC holds the core reset inactive. Every scan port has arcs in
the shift models. Their scan ports' arcs have the same kinds as in the
functional models and differ by at most 0.11 ps. The Liberty files, LEFs
and netlists equal the working build's byte for byte; the SPEFs differ
only in their ``*DATE`` line.

``make handoff-faults`` caught all twelve damaged copies, the new one
as::

   check_handoff_faults: caught shift_lib_arc: check_liberty_ports: scan_in* port scan_in[1] has no timing arc

and ``make check-layout-hashes`` printed ``layout_hashes: PASS, 13 files
as recorded in runs/layout_hashes.txt``.

ECO fanout stop
===============

``tests/test_eco_fanout.py`` links a buffer driving inverters and
antenna diodes from the kit's LEFs in OpenROAD and calls the moved
procedure: eight loads pass, eight loads with two diodes pass, nine
loads stop the script with ``[ERROR UKN-0011] n has 9 loads, more than
8``, and twelve loads on a net named like a clock tree net pass. With
the comparison changed to allow one load more, the nine-load case
failed, so the test sees the limit itself. ``make test`` runs it in CI.

CI
==

``.ci/run`` passed on a clean clone of 1c9cb77 with an empty home folder
in 15 min 4 s, run at a lower priority beside the release run; the
model, antenna and fanout tests gave 29 passed, and ``make test-docs``
parsed 26 documents.

Not covered
===========

The ``--release`` runs left out the kit's extra DRC rules, as in the
earlier release runs; the normal runs ran them and passed. The hand-off
views of release 1.0's top were not rebuilt. The hand-off of b60fa1f ran
on the release build of 254cf32; the layouts are the same at both
commits, since 1c9cb77 and b60fa1f change no layout stage's inputs.
