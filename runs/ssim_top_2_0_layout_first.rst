.. ============================================================
.. ssim_top_2_0_layout_first.rst
.. Release 2.0 top: first layout and sign-off
.. ============================================================

============================================
Release 2.0 top: first layout and sign-off
============================================

The top of commit a428de5 was taken from placement to GDS and through
its ECO stage (``make top-eco``, eight threads), in the working build
and not from a clean checkout. The ECO script is that of commit
1e9fec7. The sign-off run (``make signoff-top``) and the own checks read
the ECO's output. The picture is ``runs/ssim_top_2_0_layout_first.png``.

Stages
======

The flow's figures at the slow corner, with its own estimates or
extraction, are given in the following table.

======================== ============ ============ ================================
Stage                    Setup (ns)   Hold (ns)    Note
======================== ============ ============ ================================
placement                +0.26        -0.09        ideal clocks
clock tree               -0.13        repaired     855 hold buffers, own report
global route, repaired   -0.054       +0.098       no overflow, Metal2 35%
detailed route           -0.18        -0.02 (fast) 0 DRC violations
ECO output               +0.22        +0.04 (fast) flow's extraction
======================== ============ ============ ================================

The ECO reads sign-off's extraction of the routed base layout, which gave
setup -0.451 ns and hold -0.027 ns. With a setup margin of 0.03 ns it
changed 14 cells and rerouted 30 nets, and sign-off then read one
endpoint 0.031 ns short. With 0.10 ns it changed 19 cells and rerouted
40 nets, and the same endpoint stayed short::

   fail setup/func/slow_1p08V_125C: -0.031999 ns (at least 0), echo_ready to
   u_collector/g_fifo_entry[2].u_gate_entry.u_cell/GATE; 1 of 7862 endpoints miss
   1   96.0609  1.4516  1.2260  10.9590 ^ u_collector/_3873_/Y (sg13g2_o21ai_1)

The enable of that clock gate is driven by an ``sg13g2_o21ai_1`` (the
kit's only size) over 96 fF, and ``repair_timing`` left the clock-gating
check alone. In the base layout six such enables were within 0.10 ns,
and the ECO had repaired the other five. Two further ECO runs tried a
step that buffers each clock-gate enable within the margin at its
driver. Placed after ``repair_timing`` (commit c2f5729), it found no
enable within 0.10 ns in the ECO's view, and the layout came out as
before. Placed ahead of it, the tool's ``insert_buffer`` stopped::

   Signal 8 received
   2# dpl::Opendp::pointOffMacro(dpl::Node const&)
   3# dpl::Opendp::legalCellPos(odb::dbInst*)
   4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

The step was withdrawn, and the ECO script is back at commit 1e9fec7's.
The ECO stage was then run again from it to restore the layout. Closing
the path needs a buffer made directly in the database, or a second ECO
pass on sign-off's extraction of the ECO's own output.

The router's antenna repair left one spare flop (``spare_c06_flop``)
PLACED beside a new diode, without moving it. The ECO sets such spares
FIRM again (one in this run), and ``scripts/check_spares.tcl`` then
passed.

Sign-off
========

``SIGNOFF FAIL ssim_top``: 28 checks passed, and ``slack``, ``levels``
and ``goals`` failed. DRC, LVS, antennas, equivalence, gate simulation,
crossings, clocks, electrical limits, IR drop (0.147%), frozen footprint,
coverage and mutants passed. ``levels`` failed because the partition's
sign-off report predates the top's RTL changes (the partition's own
files are unchanged); the partition's sign-off was run again after this
run, and gave SIGNOFF PASS ssim_part (29 checks; setup +0.012 ns,
hold +0.028 ns, 15.038 mW, the figures of commit c1cbae8). The goals are
given below.

============== =============== ============ =====================
Goal           Limit           Release 2.0  Release 1.1
============== =============== ============ =====================
synth_cells    at most 18,000  25,104       30,228
cell_area_um2  at most 540,000 584,322      642,448
power_mw       at most 92.81   93.07        96.44 (2.0 bench)
setup slack    at least 0      -0.032 ns    +0.036 ns
hold slack     at least 0      +0.020 ns    +0.036 ns
============== =============== ============ =====================

The top's own share of the power, by unit (``scripts/power_units.py``
on sign-off's instance table, mW), is given below beside release 1.1's
layout on the same bench.

========================= ============ ============
Unit                      Release 2.0  Release 1.1
========================= ============ ============
clock tree buffers        9.646        11.428
tile-store SRAMs          9.045        9.044
top level                 3.710        3.463
tile store                2.737        3.022
lane 1                    1.658        3.111
lane 0                    1.536        3.029
column terms              1.404        none
router                    1.303        1.649
collector                 1.192        1.320
register file             0.550        0.220
spares                    0.138        none
total                     32.919       36.287
========================= ============ ============

The four partitions add 60.152 mW (15.038 each), so the total is 93.07
mW against the goal of 92.81. The standard-cell area by unit (um2,
cells outside the fill) is given below.

============================================= ========== ==========
Part                                          2.0        1.1
============================================= ========== ==========
lanes and column terms, with their flops      187,700    267,300
register file, with its flops                 69,100     44,400
collector, router, tile store                 167,600    171,900
clock tree, repair and hold buffers, ports    140,100    146,700
spares                                        4,900      none
other top-level cells, taps and diodes        14,900     12,100
total (sign-off's ``cell_area_um2``)          584,300    642,400
============================================= ========== ==========

Own checks
==========

On the ECO's output: the scan flush passed on all 12 chains (1,202,
1,203, 1,203 and 85 top flops, 694 a partition chain; 28 spare flops
off the chains), after ``scripts/scan_setup.py`` was changed to leave
``spare_*`` flops out of its coverage check, which had failed on them;
flat timing passed (setup +0.037 ns slow, hold +0.020 ns fast);
``check_floorplan_top`` and the four-state simulation passed;
``check_spares`` passed (28 clusters, 33,080 cells, the farthest
186.6 um from a cluster) and failed on the thinned copy (3,940 cells
beyond 200 um), as it must. ``make handoff`` and ``make handoff-faults``
passed on these views.

Not run
=======

No clean-checkout release run, no ``--release`` sign-off, and no
second attempt at the area and power goals were made in this pass.
