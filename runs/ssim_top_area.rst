.. ============================================================
.. ssim_top_area.rst
.. Standard-cell area of the repaired top: buffer downsizing
.. ============================================================

==========================================================
Standard-cell area of the repaired top: buffer downsizing
==========================================================

Starting point
==============

The tile-port repair's top (``runs/ssim_top_tile_ready.rst``, commit
7260adb) passed every check of sign-off but ``goals``: its standard-cell
area was 545,245 um2 against the goal of 540,000 um2, with setup at
+0.037 ns. The repairs at the tree, at global routing and in the ECO had
bought back the new placement's 0.4 ns with buffers. A probe on that
layout, OpenSTA with sign-off's extraction and no rerouting, showed that
1,207 of 1,495 buffers could go one size down with setup kept at
+0.030 ns, 8,109 um2 in all.

What the flow does now
======================

The ECO stage is split in two stages of the project's Makefile:

* ``make top-eco`` runs ``flow/ssim_top/eco.tcl`` as before (two repair
  rounds in one session) and writes ``6_0_eco.odb``. Its shared
  procedures moved to ``flow/ssim_top/eco_procs.tcl``; its rounds are
  unchanged. In this run its output was the same file, by SHA-256, as
  the database that 7260adb's ECO wrote (172 cells and 341 nets in round
  1, 6 cells sized and 23 nets in round 2).
* ``make top-eco-area`` runs ``flow/ssim_top/eco_area.tcl`` twice, each
  time in a session of its own and against sign-off's extraction of its
  input (``signoff run --only parasitics`` on the input shown to
  sign-off as a variant of its own):

  1. Downsizing. Each data-path buffer (``sg13g2_buf_2`` and up, not on
     a clock net, not a spare, not fixed, and not on a net whose paths
     cross a partition's pins), largest first, is swapped one size down
     and kept only if the worst setup path through its output keeps
     +0.05 ns, the worst hold path through its driver keeps +0.02 ns,
     and no slew or capacitance limit breaks. The swapped
     buffers are legalised (every other cell locked), their nets lose
     their wires, and the incremental global route and the detailed
     router route them again.
  2. Restoration. On sign-off's extraction of the downsized layout, the
     swapped buffers on the nets of every path under +0.03 ns get their
     size back, pass by pass, and the cells on paths still short are
     sized up one at a time (the sizing pass of ``eco.tcl``, here judged
     by the paths' own slack). Their nets are routed again.

The checks read the slack of pins and paths, not the session's
incremental worst slack: after the first swap of a ``sg13g2_buf_16``
(``u_lane1/fanout1854``) that figure read -5.11 ns, at the scan input
``u_tile_store/lane1_record[7]$_DFF_PN0_/SCD``, whose path a full report
gave +7.53 ns.

Attempts
========

The first two attempts ran inside ``eco.tcl``, from the routed base; the
others started from the rounds' output of 7260adb, the layout signed off
there, which ``eco.tcl`` gives again.

* Downsizing inside ``eco.tcl``'s second round, after the resizer had
  stopped on RSZ-0074 (project build, ``make layout``): 1,126 of 1,410
  buffers, 7,207 um2. With 1,847 nets to reroute, the session crashed
  (signal 11) in ``global_route -end_incremental``.
* Downsizing in the first round, after its repair, on sign-off's
  extraction of the base and the global router's estimates: 1,209 of
  1,446 buffers, 7,552 um2. The second round's extraction then read
  -0.731 ns, with 478 nets whose global routes missed a pin, and the
  resizer reached only -0.301 ns. Dropped.
* Downsizing in a session of its own, judged on the flow's own
  extraction (made as sign-off's): 1,142 buffers, 7,379 um2. Detailed
  routing stopped on DRT-1010 (non-orthogonal wire) on 14 nets at
  off-grid pins. The same route of 2,254 nets, tried with and without
  that extraction first, stopped on the same nets with it and completed
  without it.
* Downsizing in a session of its own on sign-off's extraction: 1,142 of
  1,449 buffers, 7,379 um2, routed with no violation. Sign-off: setup
  -0.055 ns, 4 of 7,862 endpoints (``u_tile_store/lane1_record[4]``
  through ``u_lane1/fanout1868`` and ``fanout1867`` to
  ``u_lane1/s1_height_product[31]``).
* The same, with restoration of sizes on paths under +0.03 ns: 51
  buffers restored (359 um2), +0.004 ns before routing. Sign-off: setup
  +0.0245 ns, hold +0.022 ns.
* The same, with sizing of paths still short, through ``make layout`` at
  d87b258: 4 cells sized, +0.030 ns before routing. Sign-off: SIGNOFF
  OPEN (``synth_cells`` only), setup +0.0201 ns, hold +0.022 ns,
  538,303 um2. Flat timing FAIL: setup -0.392 ns (``u_part3``
  ``scan_out`` to ``scan_out[7]``), and -0.013 and -0.045 ns from the
  core reset to the read clock gates of ``u_part1`` and ``u_part2``.
* The same, with no downsizing on the 805 nets that reach a partition
  input or leave a partition output through combinational cells (the
  flow, ``make layout`` at baca3ac): 1,058 of 1,360 buffers, 6,701 um2;
  23 restored (143 um2) and 1 cell sized. Sign-off: SIGNOFF OPEN
  (``synth_cells`` only), setup +0.031 ns, 538,733 um2. Flat timing
  PASS, setup +0.031 ns.

The rerouting moved slack by up to 0.1 ns on paths whose buffers had
been judged at +0.05 ns or more before it, and by -0.01 ns on the
sizing pass's paths: the sizing pass gave no gain here, and the flow
keeps it for a layout whose restoration leaves paths under zero. The
trials before d87b258 ran in variant folders of the project build, with
the scripts as then written except that the restoration's input and its
list of swaps came from the downsizing trial; d87b258's own run gave the
trials' databases again, file for file by SHA-256.

At d87b258 the top's sign-off read the paths into and out of the
partitions through the partition's abstract views, which gave them the
slack that the downsizing then used; flat timing, which reads both
levels' netlists with sign-off's extraction, did not. Of the 1,090 kept
swaps, 84 (679 um2) sat on nets whose paths cross a partition's pins
(a probe on d87b258's database). From baca3ac their buffers are left as
they are.

Sign-off
========

``make layout`` at baca3ac in the project build ran the new stage only
(``stage eco: up to date``); its log::

   ECO downsize before, worst paths: setup 0.037 ns (slow), hold 0.024 ns (fast)
   ECO nets crossing a partition's pins, their buffers left as they are: 805
   ECO buffers downsized: 1058 of 1360 tried, 6701 um2 saved, 345 s
   ECO downsize, before routing, worst paths: setup 0.044 ns (slow), hold 0.024 ns (fast)
   ECO new or resized cells: 1058
   ECO nets rerouted: 1744
   [INFO DRT-0199]   Number of violations = 0.
   ECO restore before, worst paths: setup -0.032 ns (slow), hold 0.028 ns (fast)
   ECO restore pass 0: 4 paths under 0.030 ns, 15 buffers restored
   ECO restore pass 1: 3 paths under 0.030 ns, 5 buffers restored
   ECO restore pass 2: 3 paths under 0.030 ns, 3 buffers restored
   ECO buffers restored: 23, 143 um2
   ECO cells sized up on the worst paths: 1
   ECO restore, before routing, worst paths: setup 0.032 ns (slow), hold 0.028 ns (fast)
   ECO new or resized cells: 24
   ECO nets rerouted: 41
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/ssim_top.toml --record`` on its output ended::

   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1282 s
   OPEN  goals        5 of 6 items passed
           fail synth_cells: 24921 (at most 18000) [open: ...]
   SIGNOFF OPEN ssim_top (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The figures are listed below beside the tile-port repair's first layout
and release 2.0.1's.

============================== ================ ================ ================
Figure                         This layout      7260adb          Release 2.0.1
============================== ================ ================ ================
Setup slack, func slow         +0.031 ns        +0.037 ns        +0.104 ns
Hold slack, slow / fast        +0.032 / +0.028  +0.024 / +0.026  +0.022 / +0.030
Port-register spread, slow     0.244 ns         0.239 ns         0.442 ns
Worst clock-pin slew, typ      107.6 ps         108.0 ps         87.1 ps
IR drop, VDD                   0.124%           0.117%           0.096%
Power (workload, typ)          88.33 mW         88.48 mW         87.44 mW
Placed cells                   33,168           33,160           32,441
Standard-cell area             538,733 um2      545,245 um2      532,844 um2
Cells at synthesis             24,921           24,921           25,104
============================== ================ ================ ================

Every check passed but ``goals``, where ``synth_cells`` stays open as
listed in ``signoff/pending``; the standard-cell area goal (at most
540,000 um2) is met with 1,267 um2 to spare, so the top is SIGNOFF OPEN,
as release 2.0.1's was. The worst setup path at slow runs from
``u_tile_store/lane0_record[1]`` to ``u_lane0/s1_height_product[28]``;
the worst hold is ``u_reg_file/u_beam_row.value[4]`` to
``u_reg_file/active[116]``. The bench's burst bounds (12,907 and 13,416
cycles), coverage (99.85% of lines, 99.73% of branches) and mutants
(93.3% all, 85% control) are unchanged, since the RTL is. The area came
down by 6,512 um2 from 7260adb's layout: 6,701 um2 downsized less
143 um2 restored is 6,558 um2, and the other 46 um2 came back with the
cell sized up and the routes' repairs (not broken down). d87b258's layout, which
downsized the buffers across the partitions' pins too, had 538,303 um2
and setup +0.020 ns at sign-off.

Own checks
==========

``make own-checks`` on the same build::

   scan_flush: PASS ssim_top, 12 chains          8 x 694, 1,202, 1,203, 1,203, 85
   FLAT TIMING PASS (ssim_top)                   func slow setup +0.031, hold +0.027; func fast hold +0.026
   check_floorplan_top: all checks pass
   check_spares: 28 clusters, PASS               32,748 cells, 0 beyond 200 um, farthest 184.8 um
   check-spares-thinned: the check failed on the thinned copy, as it must
   FOUR_STATE PASS ssim_top, FOUR_STATE PASS ssim_part, LATENCY PASS
   layout_hashes: PASS, 4 files as recorded in runs/layout_hashes.txt
   test-frontend: seed 1, ... cells checked lane0 75587 lane1 76042, ... GROUP 0 1 2 3 4 5 6 7, PASS
   make own-checks: failed: check-withdrawn

``check-withdrawn`` failed on ``build/handoff/faults/withdrawn/ssim_part.v``,
the damaged copy that an earlier ``make handoff-faults`` had left in the
build folder. From baca3ac ``scripts/check_handoff_faults.sh`` removes
its copies once every one was caught; after ``make handoff-faults`` had
run so, ``make check-withdrawn`` on the same build printed
``check_withdrawn: no view under build or in the memory list names
RM_IHPSG13_2P_512x32_c2_bm_bist``.

At d87b258 flat timing had failed (``FLAT TIMING FAIL``, func slow setup
-0.392 ns, hold +0.018 ns), which led to baca3ac.

``make handoff`` wrote both levels' views from this build and passed
``check_handoff`` at both (239 of 239 top pins with antenna data), and
``make handoff-faults`` caught all 13 damaged copies. The top's Liberty
arcs are in ``doc/integration.rst`` section 12. The picture is
``runs/ssim_top_area.png`` (``scripts/layout_picture.py`` on the ECO's
GDS).

Not covered
===========

* ``ssim_top`` is not signed off: ``synth_cells`` (24,921 against 18,000)
  stays open as listed in ``signoff/pending``.
* No clean-checkout release run was made of this state; the figures come
  from the project's build, whose stages are keyed by content. The
  ``--release`` runs were not made.
* The partition was not signed off again in this session; it is
  unchanged since its sign-off on the same build at 7260adb (SIGNOFF
  PASS, 29 checks).
* The downsizing judges each buffer before its nets are routed again,
  and the rerouting moved slack by up to 0.1 ns; the restoration reads
  sign-off's extraction once, and the nets that it routes again are not
  judged before sign-off.
* Buffers whose nets cross a partition's pins keep their sizes: the top
  judges those paths with the partition's abstract views, which on
  d87b258's layout read them up to 0.45 ns better than flat timing.
* ``eco.tcl``'s second round still stops the resizer on RSZ-0074 and
  routes its few nets after the flow's extraction, after which the
  detailed router can stop on DRT-1010 where it routes near the
  extracted wires; here it routed 23 nets without it.
