==============================================
ssim_part routing with repeaters on long wires
==============================================

Run
===

``make part-final`` after ``ssim_part_route_margins.rst``, with
``MAX_WIRE_LENGTH = 400`` um: ``flow/common/cts_repair.tcl`` runs
``repair_design -max_wire_length`` after the reset tree is sized and
before the setup and hold repair. Then
``signoff run signoff/ssim_part.toml -j 8 --out build/so/part_full``
(``ssim_part_signoff_full.rst``).

Tool output
===========

From ``4_1_cts.log``::

   Reset trees: 248 buffers sized up to sg13g2_buf_4
   [WARNING RSZ-0065] max wire length less than 1471u increases wire delays.
   [INFO RSZ-0037] Found 317 long wires.
   [INFO RSZ-0038] Inserted 463 buffers in 320 nets.
   [INFO RSZ-0094] Found 79 endpoints with setup violations.
   [INFO RSZ-0046] Found 359 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 399 hold buffers.
   worst slack max 0.02
   worst slack min 0.10

From ``5_1_grt.log`` and ``5_2_route.log``::

   Metal2           45739         31183           68.18%             0 /  0 /  0
   Metal3           86137         55718           64.69%             0 /  0 /  0
   Total           390037        148779           38.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1485770 um
   [INFO RSZ-0032] Inserted 28 hold buffers.
   [INFO FLW-0009] Clock clk_core slack 0.063
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 8:28.37[h:]min:sec.

From the sign-off run::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        35 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.019996 ns (at least 0), u_cell_input/index1[2]$_DFF_PN0_/Q to u_rotator/table_value[47]$_DFF_PN0_/D; 1 of 2987 endpoints miss, by 0.02 ns in all

Diagnosis
=========

RSZ-0065 says that a repeater every 400 um costs delay on a net that
needs none for slew; the setup repair that follows recovers it where it
binds. The flow's slack at global route rose from -0.070 to +0.063 ns
and the extracted slack at the end from +0.21 to +0.08 ns at the slow
corner, with 463 more cells. The clock gate enable that broke the slew
limit now has repeaters, and electrical passes at every corner.

Setup still misses at one endpoint by 0.020 ns in sign-off, on the same
lookup path as before (``u_cell_input/index1`` into the twiddle table of
``u_rotator``), while the flow's own extraction reads +0.08 ns there.
The gap is the max-RC corner on a path of about 30 cells; it is left open in
``signoff/pending``.

Figures
=======

================================ ============ ============
Figure                           Before       This run
================================ ============ ============
Flow slack at global route       -0.070 ns    +0.063 ns
Overflow at global route         0            0
Router violations                0            0
Setup WNS, slow (sign-off)       -0.035 ns    -0.020 ns
Setup TNS, slow (sign-off)       -0.035 ns    -0.020 ns
Hold, fast (sign-off)            +0.021 ns    +0.035 ns
Slew misses                      2 pins       0
Instances (no fill)              25,400       25,855
================================ ============ ============
