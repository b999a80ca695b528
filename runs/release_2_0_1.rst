.. ============================================================
.. release_2_0_1.rst
.. Release 2.0.1: clean-checkout sign-off and hand-off
.. ============================================================

================================================
Release 2.0.1: sign-off and hand-off, 76897fd
================================================

What it is
==========

Release 2.0.1 is release 2.0 (``runs/release_2_0.rst``) with the same
RTL, bench, floorplan and flow settings, and two changes after release
2.0's run:

* ``flow/ssim_top/eco.tcl`` reads the SDC again after each reading of
  sign-off's parasitics (commit 887ff6b), so that the port budgets,
  which count from the mean clock arrival at the port registers, start
  from the extracted arrival and not from the flow's estimate.
* The front-end test is one of ``make own-checks`` (commit 0a61833), so
  that the release run itself runs it.

The partition and the top's routed base before the ECO are release
2.0's, file for file (section "Layouts"); only the ECO's output, and
the hand-off views written from it, differ.

Run
===

A fresh clone of commit 76897fd, with its build folder empty, ran
``scripts/release.sh``: ``make layout``, the partition's sign-off on
eight threads, the top's sign-off beside ``make own-checks``, ``make
handoff``, ``make handoff-faults``, and ``signoff run ... --release`` on
both configurations side by side on four threads each. The script's
summary::

   release: commit 76897fd, signoff signoff 1.6d
   release: layout started 2026-12-25T01:41:09Z
   release: layout exit 0 after 89 min
   release: signoff-part started 2026-12-25T03:10:40Z
   release: signoff-part exit 0 after 11 min
   release: own-checks started 2026-12-25T03:21:49Z
   release: signoff-tops started 2026-12-25T03:21:49Z
   release: own-checks exit 0 after 12 min
   release: signoff-tops exit 0 after 29 min
   release: handoff started 2026-12-25T03:51:48Z
   release: handoff exit 0 after 6 min
   release: handoff-faults started 2026-12-25T03:58:37Z
   release: handoff-faults exit 0 after 2 min
   release: release-ssim_part started 2026-12-25T04:01:04Z
   release: release-ssim_top started 2026-12-25T04:01:04Z
   release: release-ssim_part exit 0 after 9 min
   release: release-ssim_top exit 1 after 19 min
   release: signoff-part: SIGNOFF PASS ssim_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   release: signoff-tops: SIGNOFF OPEN ssim_top (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, faults, record
   release: release-ssim_part: SIGNOFF PASS ssim_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   release: release-ssim_top: SIGNOFF FAIL ssim_top (not signed off): 30 passed; failed: goals; not applicable: lock, rebuilt, faults
   release: failed: release

The partition is signed off, in the normal and the release run. The top
is not: as in release 2.0, every check passed but ``goals``, in which
cells at synthesis (``synth_cells``, 25,104 against at most 18,000) is
missed. The goal is listed in ``signoff/pending`` after three attempts,
so the normal run reads it as open (``SIGNOFF OPEN``) and the release
run, which admits no listed item, as failed::

   FAIL  goals        5 of 6 items passed, 0 s
           fail synth_cells: 25104 (at most 18000) [open: ...]

The clone lay outside the project's work folder, where the lock is not
found, so ``lock`` was not applicable; CI runs ``signoff run
signoff/ssim_top.toml --only lock`` in the work folder on each stop.

From the build's stamps: the partition to its views 21 minutes, the
top's synthesis to placement 12, the tree 4, global and detailed routing
25, the finishing stage 5, and the ECO stage with its two rounds and
their extractions 22. A rebuild of the same commit (section "Layouts")
ran beside the sign-off steps.

Sign-off
========

The figures of the normal runs are listed below beside release 2.0's.
The ``--record`` run changed the top's rows of ``runs/signoff.csv``
(cell area, power, setup slack, wire length) and left the partition's
unchanged.

=========================== ================ ================ ================
Figure                      ssim_part        ssim_top 2.0.1   ssim_top 2.0
=========================== ================ ================ ================
Verdict, normal run         SIGNOFF PASS, 28 SIGNOFF OPEN, 29 SIGNOFF OPEN, 29
                                             (goals)          (goals)
Verdict, ``--release``      SIGNOFF PASS, 29 SIGNOFF FAIL, 30 SIGNOFF FAIL, 30
                                             (goals)          (goals)
Setup slack, slow           +0.012 ns        +0.104 ns        +0.033 ns
Hold slack                  +0.028 ns        +0.022 ns        +0.022 ns
IR drop, worst rail         0.035%           0.096%           0.096%
Power (workload, typical)   15.04 mW         87.44 mW         87.44 mW
Clock power                 --               8.85 mW          8.85 mW
Placed cells                26,097           32,441           32,440
Standard-cell area          341,896 um2      532,844 um2      532,817 um2
Cells at synthesis          22,404           25,104           25,104
Burst, between bursts       12,907 cycles    12,907 cycles    12,907 cycles
Burst from idle             13,416 cycles    13,416 cycles    13,416 cycles
Coverage, lines, branches   100%, 100%       99.85%, 99.73%   99.85%, 99.73%
Mutants, all and control    100%, 85%        93.3%, 85%       93.3%, 85%
=========================== ================ ================ ================

Setup at the other corners and in shift mode, hold at every corner
(``report.json``): func typ +1.850 / +0.076 ns, func fast +2.829 /
+0.030 ns, shift slow +15.987 / +0.022 ns. DRC with the kit's extra
rules took 1,795 s. ``frozen`` kept the macros, pins, pin order and
outline against the extract of release 1.1's routed DEF. The worst
clock-pin slew was 87.1 ps at typical (limit 150), and the earliest
port register of ``clk_core`` lies 0.442 ns before the mean at slow
(limit 0.5 ns), both as in release 2.0, whose tree this is.

The worst setup paths at slow (``timing/func/slow_1p08V_125C/setup.rpt``
of the sign-off run)::

   +0.1045  u_tile_store/cell_tile_start -> u_lane1/row_delay[24]
   +0.1146  echo_ready -> clock-gate enable of a collector FIFO entry
   +0.1562  echo_ready -> clock-gate enable of a collector FIFO entry
   +0.1684  u_tile_store/cell_row_start -> u_column_terms/lane0_beam[31]

The ``echo_ready`` path, at +0.033 ns in release 2.0, now has 0.115 ns.

Goals
=====

============== ================ ============ ============ ============
Goal           Limit            Release      Release 2.0  Release 1.1
                                2.0.1
============== ================ ============ ============ ============
synth_cells    at most 18,000   25,104 (open 25,104 (open 30,228
                                listed)      listed)
cell_area_um2  at most 540,000  532,844      532,817      642,448
power_mw       at most 92.81    87.44        87.44        96.44 (2.0
                                                          bench)
setup slack    at least 0       +0.104 ns    +0.033 ns    +0.036 ns
hold slack     at least 0       +0.022 ns    +0.022 ns    +0.036 ns
bursts         at most 13,500   13,416       13,416       13,417
============== ================ ============ ============ ============

Cells at synthesis by unit, with their flip-flops
(``scripts/synth_units.py`` on the top's synthesized netlist
``ssim_top/results/ihp-sg13g2/ssim_top/base/1_2_yosys.v``, equal to
release 2.0's):

======================================= ======== ==========
Unit                                    Cells    Flip-flops
======================================= ======== ==========
lane 1 (``u_lane1``)                    6,667    225
lane 0 (``u_lane0``)                    6,573    225
column terms (``u_column_terms``)       3,432    224
collector (``u_collector``)             3,360    1,296
register file (``u_reg_file``)          1,504    849
router (``u_router``)                   1,415    416
loaded constants (``u_constants``)      1,046    0
tile store (``u_tile_store``)           832      326
top level and its four SRAM wrappers    275      142
total                                   25,104   3,703
======================================= ======== ==========

The geometry (both lanes, the column terms and the loaded constants)
holds 17,718 cells and the other units 7,386. A top of at most 18,000
cells would leave the geometry 10,614, 40% below its count; each lane's
three per-cell height products alone are about 2,600 cells. The pending
row gives the three attempts.

The top's own share of the workload power by unit
(``scripts/power_units.py`` on sign-off's ``power/instances.tsv``) is
release 2.0's within 0.001 mW in every unit: clock tree buffers 6.060,
tile-store SRAMs 9.044, top level 2.406, tile store 2.313, lane 1
1.630, lane 0 1.491, column terms 1.385, router 1.303, collector 1.152,
register file 0.363, spares 0.138; total 27.286 mW. The four partitions
add 60.15 mW.

ECO
===

The ECO stage (``make top-eco``) ran its two rounds from the same routed
base as release 2.0, now with the port budgets read after the
extraction (``6_0_eco.log`` and ``6_0_eco2.log``)::

   ECO before: setup -0.223 ns (slow), hold -0.003 ns (fast), capacitance violations 0, slew violations 0
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO new or resized cells: 8
   ECO nets rerouted: 16
   ECO before: setup 0.028 ns (slow), hold 0.019 ns (fast), capacitance violations 0, slew violations 0
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO new or resized cells: 3
   ECO nets rerouted: 7

Round 1 read the base at -0.223 ns where release 2.0's script read
-0.149 ns: the difference is the port budgets counted from the extracted
clock arrival. Sign-off then read +0.104 ns setup and +0.022 ns hold,
the figures of the experiment on release 2.0's base in
``runs/release_2_0.rst`` (section "Closure").

Own checks
==========

``make own-checks`` printed ``make own-checks: every step passed``::

   scan_flush: PASS ssim_part, 2 chains          (694 and 694 flops)
   scan_flush: PASS ssim_top, 12 chains          8 x 694, 1,202, 1,203, 1,203, 85
   FLAT TIMING PASS (ssim_top)                   func slow setup +0.104, func fast hold +0.030
   check_floorplan_top: all checks pass
   FOUR_STATE PASS ssim_top
   check_spares: 28 clusters, PASS               32,021 cells, 0 beyond 200 um, farthest 186.6 um
   check-spares-thinned: the check failed on the thinned copy, as it must (3,655 cells beyond 200 um)
   FOUR_STATE PASS ssim_part
   cells 16, update latency 5 to 5 cycles, limit 8
   check_withdrawn: no view under build or in the memory list names RM_IHPSG13_2P_512x32_c2_bm_bist
   layout_hashes: PASS, 4 files as recorded in runs/layout_hashes.txt
   test-frontend: seed 1, 16 bursts (15 checked in full, 1 abandoned at core reset), cells checked lane0 97298 lane1 97031, stall cycles 61289 (contention 45936, pattern 15291), read gaps 23816, GROUP 0 1 2 3 4 5 6 7, 17 s, PASS

The front-end test ran in the release run itself this time. Flat
timing's worst setup is the lane path above (+0.104 ns); its worst hold
is +0.030 ns at the fast corner, in func and shift mode.

Hand-off
========

``make handoff`` wrote the partition's views and release 2.0.1's top
views from the ECO's output and passed both checks::

   handoff_antenna: build/handoff/work/ssim_part/ssim_part.lef: 135 of 136 signal pins with antenna data (62 ANTENNAGATEAREA, 73 ANTENNADIFFAREA), without: test_mode (no antenna area on the net)
   check_handoff: PASS ssim_part
   handoff_antenna: build/handoff/work/ssim_top/ssim_top.lef: 239 of 239 signal pins with antenna data (127 ANTENNAGATEAREA, 115 ANTENNADIFFAREA), 0 of them straight from a block pin
   check_handoff: PASS ssim_top

``make handoff-faults`` caught all thirteen damaged copies. Against
release 2.0's views (``scripts/liberty_arcs.py`` on both hand-off
folders), the top's clock latency arcs are the same to the printed
digit, and so are the ``tile_*`` and ``reg_*`` arcs. Only
``echo_ready`` moved: setup -0.363 / -0.286 / -0.264 ns at slow, typ
and fast (2.0: -0.073 / -0.141 / -0.181), hold 2.299 / 1.466 / 1.038 ns
(2.0: 2.298 / 1.465 / 1.037). ``doc/integration.rst`` section 11 gives
2.0.1's tables.

Layouts
=======

``runs/layout_hashes_2_0_1.txt`` records the SHA-256 of this build's
synthesized netlists, the partition's flow LEF and the final DEF and
netlist of the partition and of both top variants (``HASH_SET=2.0
scripts/layout_hashes.sh write``). Seven of the nine equal release
2.0's (``runs/layout_hashes_2_0.txt``); the ECO's DEF and netlist
differ. ``scripts/rebuild_release.sh 2.0.1``, with the entry for 2.0.1
added after this run, rebuilt commit 76897fd in its own work tree and
build folder, started when this run's layout ended::

   rebuild_release: make layout took 87 min
   rebuild_release: PASS, release 2.0.1, 9 files equal to /work/main/runs/layout_hashes_2_0_1.txt

so the ECO's output, too, comes out the same from the committed files.

The picture of the routed top, with the partitions merged, is
``runs/ssim_top_release_2_0_1.png`` (``scripts/layout_picture.py`` on
the ECO's GDS).

Not covered
===========

* ``ssim_top`` is not signed off: ``synth_cells`` stays open (above and
  ``signoff/pending``).
* The ``--release`` runs left out the kit's extra DRC rules, as for the
  earlier releases; the normal runs ran them and passed.
* The port-register spread of ``clk_core`` at slow is 0.442 ns against
  the limit of 0.5 ns (release 2.0's tree).
* The hold slack at slow is +0.022 ns and at fast +0.030 ns.
