.. ============================================================
.. rebuild_1_1_command.rst
.. Release 1.1 rebuilt by the rebuild command
.. ============================================================

==========================================
Release 1.1 rebuilt by the rebuild command
==========================================

Run
===

Main's sources became release 1.1's function at commit 49981da, and its
layouts are no longer those of a release. The releases are rebuilt from
their own commits by ``scripts/rebuild_release.sh``, which main commit
49981da added. It was run once for release 1.1 on this machine, with
eight flow threads, beside other work, as follows.

::

   scripts/rebuild_release.sh 1.1 /var/cache/ssim-rel/1.1

The command checked commit 07bf68e out as a work tree with an empty build
folder of its own and ran ``make layout`` there (both levels from RTL,
release 1.0's ECO and release 1.1's ECO). It then compared the 13 files
of ``runs/layout_hashes.txt`` with the ones built.

::

   rebuild_release: release 1.1, commit 07bf68e, in /var/cache/ssim-rel/1.1
   rebuild_release: make layout took 99 min
     equal    ssim_part/results/ihp-sg13g2/ssim_part/base/1_2_yosys.v
     ...
     equal    ssim_top/results/ihp-sg13g2/ssim_top/beam_last/6_final.v
   rebuild_release: PASS, release 1.1, 13 files equal to /work/main/runs/layout_hashes.txt

Every file was equal, which covers release 1.0's nine files as well,
since release 1.1's build holds them. Sign-off was not run again, and the
release records stand as recorded (``runs/release_1_0.rst``,
``runs/release_1_1.rst``).

Checks of the command
=====================

The comparison was seen to fail: ``--compare 1.0`` against a copy of the
record with one hash changed reported ``differs`` for that file and
``FAIL``, with exit status 1, while the unchanged record passed for both
releases on the working build (9 and 13 files). A rebuild of release 1.0
alone (commit c72f7df) was not run; its files are a subset of the ones
compared here.
