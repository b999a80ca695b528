.. ============================================================
.. ssim_top_tile_ready.rst
.. Tile port repair: RTL, layout and sign-off of the top
.. ============================================================

=====================================================
Tile port repair: RTL, layout and sign-off of the top
=====================================================

Fault
=====

``tile_ready`` is registered, and the tile store's loader counts a
transfer one cycle late, through the port registers. With 511 beats of a
tile counted and no slot for the next tile (the other buffer still
holding a tile, or no tile credit after a burst's last tile), the old
``ready_next`` assumed a transfer whenever ``tile_ready`` was high. It
lowered ``tile_ready`` after every cycle in which it was high and raised
it after every cycle in which it was low, whether ``tile_valid`` was high
or not. A source that offers a beat on every other ``clk_core`` edge, and
offers it again until it is taken, is legal on a valid/ready stream, and
if its offers fell on the low cycles it was never served:

* a burst from idle never delivered beat 8,191 and the block hung with
  ``STATUS.OUTSTANDING`` at 1;
* a burst queued behind a running one had beat 1,023 held off until the
  running burst's reads ended, about 3,700 cycles at half rate.

Repair
======

``ready_next`` now counts from the transfer on the current edge
(``tile_valid && tile_ready``): the next cycle starts from the loader's
count plus that transfer, and ``tile_ready`` falls only when the next
beat would open a tile and no tile slot is left (``rtl/ssim_tile_store.sv``,
section "Tile ready", commit 716f72b). This adds a path from the
``tile_valid`` pin, with its 3.5 ns input budget, to the ``tile_ready``
register. The interface note's section 6.1 states the rule (commit
c74af49).

The front-end test, which drives the tile store and both lanes, gains a
half-rate source (``tile_valid`` on edges of one parity only, each offer
the next beat not yet taken) on burst 1, queued behind burst 0 with a gap
that stands for its transform and readout, and on the last burst, from
idle. Every beat but a tile's first must be taken within 16 cycles of its
first offer, and the run fails unless it crossed both cases. The results
are listed below.

============================== ========================================= ==========
RTL                            Result                                    Time
============================== ========================================= ==========
repaired, seeds 1, 2 and 3     PASS (seed 1: 75,587 and 76,042 cells)    15 to 16 s
tile store of 7a21491, seed 1  FAIL: ``STREAM burst 1 beat 1023 offered  23 s
                               at cycle 10721 not taken within 16
                               cycles``, ``STREAM burst 15 beat 8191
                               ...``, then a time-out
============================== ========================================= ==========

The main bench (locked) passed on the repaired RTL with coverage and
mutants unchanged: bursts 12,907 and 13,416 cycles.

Layout
======

The top was laid out again from synthesis with release 2.0's floorplan,
flow settings and frozen outline, pins, partitions and SRAM places; the
partition is unchanged. The stages' worst setup slack at the slow corner,
from the flow's logs:

==================================== ============ ============
Stage                                This layout  Release 2.0
==================================== ============ ============
placement (ideal clocks)             +0.34 ns     +0.04 ns
after the tree and its repair        -0.61 ns     +0.02 ns
after the repair at global routing   -0.058 ns    -0.053 ns
routed base, sign-off's extraction   -0.400 ns    -0.149 ns
==================================== ============ ============

The flow's own extraction read the routed base at +0.01 ns, 0.41 ns
better than sign-off's, which uses the kit's rules with cut
resistances and scales the slow corner's capacitance by 1.12. The worst
paths are the lanes' and column terms' sums
(``u_tile_store/cell_row_start`` to ``u_column_terms/lane0_beam[31]``,
``u_lane1/row_delay[30]``).

ECO
===

The first round on sign-off's extraction of the base repaired 30
endpoints with 172 new or resized cells and 341 rerouted nets, and sign-off's
extraction of its output read -0.130 ns. The second round, which read
that output from disk, stopped in the resizer::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_lane1/fanout1316/X' and net 'u_lane1/net1315' at grid (644400,
   313200): found route to 2 pins, expected 3

``global_route`` on a routed database takes each net's global route from
the guides stored with it, and the first round's incremental route had
not stored its routes: ``u_lane1/rebuffer9160``, resized from
``sg13g2_buf_8`` to ``sg13g2_buf_16`` and moved 15 um, lay outside every
guide of its net. Four repairs of the database read from disk were
tried and each stopped the same way, on this net or on
``u_lane0/_01887_``: rerouting the 12 nets with stale guides (commit
5b45e5b), writing the guides again from the global router after the
incremental route (f86afd3), clearing every guide, and estimating from
the placement with or without buffering. Without any global route the
resizer's first sizing crashed in the global router's callback.

The ECO stage now runs both rounds in one OpenROAD session
(``flow/ssim_top/eco.tcl``, ``make top-eco``). The second round reads an
extraction of the first round's routing made as sign-off's is: the rules
file and cut resistances come from sign-off's script for the base, and
each corner's capacitance scale from the ``C_UNIT`` of sign-off's SPEF.
On the routed base that extraction read -0.400 ns setup and +0.026 ns
hold, sign-off's own figures, where the flow's extraction had read
+0.01 ns. The session's global routes still missed a pin on 47 nets after
the first round's legalisation, ``u_lane1/net1315`` among them, and the
resizer stopped on that net even with the 47 nets and their cells marked
do not touch and with buffering off. The second round therefore keeps
what the resizer did until it stopped, and then sizes up the cells on the
worst path one at a time in the database, keeping a size only if the
worst slack rises, with the extracted parasitics unchanged. The held
nets and cells are released before the fill, because ``global_connect``
skips cells marked do not touch: a run that kept them left 40 supply
pins of new repeaters unconnected, which sign-off's ``grid`` check
failed.

The stage's log (``6_0_eco.log``)::

   ECO round 1 before: setup -0.400 ns (slow), hold 0.026 ns (fast), ...
   [INFO RSZ-0094] Found 30 endpoints with setup violations.
   ECO new or resized cells: 172
   ECO nets rerouted: 341
   ECO nets without a complete global route, left as they are: 47
   ECO round 2 before: setup -0.130 ns (slow), hold 0.024 ns (fast), ...
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_lane1/fanout1316/X' and net 'u_lane1/net1315' ...
   ECO round 2 after the resizer stopped on RSZ-0074: setup 0.000 ns (slow), hold 0.024 ns (fast), ...
   ECO cells sized up on the worst paths: 6
   ECO new or resized cells: 9
   ECO nets rerouted: 23

The sizing pass was tried first on the output of the run that kept the
held cells marked: from sign-off's extraction it took the worst setup
slack from -0.0015 to +0.028 ns with 4 cells. An area recovery in round
1 (``repair_timing -recover_power 100``) was also tried and dropped: with
setup still failing it saved 348 um2 and stopped, while touching 281
cells.

Sign-off
========

``signoff run signoff/ssim_top.toml --record`` on the ECO's output
(commit 7260adb, project build) ended::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1314 s
   FAIL  goals        4 of 6 items passed
           fail cell_area_um2: 5.4525e+05 (at most 5.4e+05)
           fail synth_cells: 24921 (at most 18000) [open: ...]
   SIGNOFF FAIL ssim_top (not signed off): 30 passed; failed: goals

Every check but ``goals`` passed: equivalence with the repaired RTL, gate
simulation, DRC with the kit's extra rules, LVS, antennas, grid, IR,
clocks, electrical, frozen and slack. The figures are listed below
beside release 2.0.1's.

============================== ================ ================
Figure                         This layout      Release 2.0.1
============================== ================ ================
Setup slack, func slow         +0.037 ns        +0.104 ns
Hold slack, slow / fast        +0.024 / +0.026  +0.022 / +0.030
Port-register spread, slow     0.239 ns         0.442 ns
Worst clock-pin slew, typ      108.0 ps         87.1 ps
IR drop, VDD                   0.117%           0.096%
Power (workload, typ)          88.48 mW         87.44 mW
Clock power                    9.45 mW          8.85 mW
Placed cells                   33,160           32,441
Standard-cell area             545,245 um2      532,844 um2
Cells at synthesis             24,921           25,104
Bursts, between and idle       12,907, 13,416   12,907, 13,416
Coverage, lines and branches   99.85%, 99.73%   99.85%, 99.73%
Mutants, all and control       93.3%, 85%       93.3%, 85%
============================== ================ ================

The worst setup path at slow runs from ``u_tile_store/cell_tile_start``
to ``u_lane1/row_delay[30]``; at typical and fast it is ``echo_ready`` to
a collector FIFO clock-gate enable (+1.842 and +2.825 ns). The worst hold
is ``u_reg_file/u_beam_row.value[4]`` to ``u_reg_file/active[116]``.

The standard-cell area goal (540,000 um2) is missed by 5,245 um2, and
release 2.0.1's layout had met it. The growth is in repair buffers,
counted in the ECO's DEF against release 2.0's record: 1,238 hold
buffers (``sg13g2_dlygate4sd3_1``, 2.0: 1,102), 1,982 ``sg13g2_buf_8``
(1,753) and 3,491 ``sg13g2_buf_1`` (3,001), about 11,200 um2 together.
The new placement's lane sums came out 0.4 ns worse at sign-off's
extraction than release 2.0's, and the repairs at the tree, at global
routing and in the ECO bought the slack back with buffers. The partition
was signed off again on the same database (``signoff run
signoff/ssim_part.toml --record``: SIGNOFF PASS, 29 checks, figures
unchanged).

Own checks
==========

``make own-checks`` on the same build printed ``make own-checks: every
step passed``::

   scan_flush: PASS ssim_top, 12 chains          8 x 694, 1,202, 1,203, 1,203, 85
   FLAT TIMING PASS (ssim_top)                   func slow setup +0.032, hold +0.019; func fast hold +0.023
   check_floorplan_top: all checks pass
   check_spares: 28 clusters, PASS               32,740 cells, 0 beyond 200 um, farthest 184.8 um
   check-spares-thinned: the check failed on the thinned copy, as it must
   FOUR_STATE PASS ssim_top, FOUR_STATE PASS ssim_part, LATENCY PASS
   layout_hashes: PASS, 4 files as recorded in runs/layout_hashes.txt
   test-frontend: seed 1, ... cells checked lane0 75587 lane1 76042, ... offer wait within a tile 0 and at a tile's first beat 1562 cycles, GROUP 0 1 2 3 4 5 6 7, 12 s, PASS

``make handoff`` wrote both levels' views from this build and passed
``check_handoff`` at both (239 of 239 top pins with antenna data), and
``make handoff-faults`` caught every damaged copy. The top's Liberty arcs
are in ``doc/integration.rst`` section 12. The picture is
``runs/ssim_top_tile_ready.png`` (``scripts/layout_picture.py`` on the
ECO's GDS).

Not covered
===========

* A probe on the ECO's output (OpenSTA with sign-off's extraction, wires
  as routed, no legalisation or rerouting, a session script not
  committed) swapped 1,207 of 1,495 ``sg13g2_buf_2`` to ``sg13g2_buf_16``
  one size down, keeping setup at or above +0.030 ns, hold at +0.024 ns
  and no slew or capacitance violation, and saved 8,109 um2 in 601 s. It
  was not made part of the ECO in this session; the ECO's area stage of
  ``runs/ssim_top_area.rst`` follows from it.
* ``ssim_top`` is not signed off: ``synth_cells`` stays open as listed,
  and ``cell_area_um2`` (545,245 against 540,000 um2) fails and is not
  listed, since only one layout of the repaired RTL was made.
* No clean-checkout release run was made of this state; the figures come
  from the project's build, whose stages are keyed by content.
* The second ECO round ran the resizer only until RSZ-0074 and then the
  sizing pass; 47 nets and their cells were held out of its repair.
* Hold at slow is +0.024 ns, and flat timing's hold +0.019 ns.
* The ``--release`` run was not made.
