.. ============================================================
.. ssim_part_place_first.rst
.. First partition placement and its setup repair
.. ============================================================

=======================================
ssim_part placement: first full size
=======================================

Run
===

``make part-place`` on the RTL of commit b59de48, eight threads, slow
corner with ideal clocks, scan flops and 5% derates.

Figures
=======

The partition's figures before and after the repair step are given below.

=============================== ============ ============
Item                            No repair    With repair
=============================== ============ ============
Setup WNS, slow                 -1.48 ns     0.00 ns
Worst slack                     --           +0.04 ns
Hold, ideal clocks              --           -0.31 ns
Start utilization               51.88%       51.88%
=============================== ============ ============

Synthesis gave 22,400 cells, 21,279 without ABC's buffers, against the
specification's estimate of 18,000 for the partition. The four SRAMs,
four clock gates and 1,388 flops are in that count.

Diagnosis
=========

Without a repair step after placement resizing, the sine ROM decode and
the butterfly's select fanout missed by 1.48 ns. ``flow/common/place_repair.tcl``
runs setup repair there. The tightest paths after it are the reset
recovery from ``rst_core_n`` (+0.04 ns, a reset tree of about ten buffer
levels behind a 4.35 ns input budget), the ROM decode into
``u_rotator/table_value`` (+0.22 ns) and the butterfly subtract after the
select fanout (+0.34 ns). From the synthesized area of 282,469 um2 of
cells, the core needs 543,210 um2 outside the banks for 52%, which gives
165 rows of 3.78 um and a band of 349.76 um between the bank rows.
