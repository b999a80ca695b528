.. ============================================================
.. ssim_top_route_third.rst
.. Top third pass and ECO: SIGNOFF PASS
.. ============================================================

==========================================
ssim_top third pass: closure and the ECO
==========================================

Run
===

``make top-final`` and ``make top-eco`` from commit 2d84b27 on the
partition of ``runs/ssim_part_signoff_pass.rst``, eight threads. The
base layout took 41 minutes (placement 6, clock tree 3, global route 4,
detailed route 17, finishing and GDS 5), the ECO 12 (sign-off's
extraction of the base layout, the repair, detailed routing, 6_report
and GDS). Then
``signoff run signoff/ssim_top.toml -j 8 --record --out build/so/top``,
every check, 27 minutes::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  lvs          11 of 11 items passed
   PASS  goals        3 of 3 items passed
   figures: ... setup_slack_ns=0.050218 hold_slack_ns=0.035753 ...
   SIGNOFF PASS ssim_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The ECO stage was completed by hand for its last step in this run: the
project's layout picture wanted ``6_final.sdc`` in the eco variant,
which ORFS's ``do-6_report`` does not write. The copy is now in the
stage's recipe, and the picture and the withdrawn-shape check were run
under ``flow/common/stage.sh`` with the stage's own keys, so ``make
top-eco`` reports the stage as up to date. The five failed attempts of
this pass are in ``runs/ssim_top_third_attempts.rst``.

Setup on the lanes' stage-1 products
====================================

The second pass missed by 0.079 ns on ``u_tile_store/lane0_col[6]`` to
``u_lane0/s1_delay_col_product[22]``, with two causes.

* The global placer had drawn 183 stage-1 registers towards their wide
  fanout into stage 2, up to 1.3 mm from the gate that computes them.
  ``flow/ssim_top/register_place.tcl`` now moves each stage-1 register
  to the gate on its D pin after global placement, and each of the 76
  lane input registers in the tile store to the centre of its loads::

     Stage-1 registers moved to their driver: 183, up to 1307 um away before
     Lane input registers moved to their loads: 76

  The worst stage-1 path now has no wire buffer in front of its
  register (an ``xor2`` drives the D pin), and the mean buffer delay in
  front of a stage-1 register fell from 67 to 8 ps.
* The lane input registers were clocked after the stage-1 registers.
  ``flow/ssim_top/clock_balance.tcl`` measures each gated branch of
  ``clk_core`` after the tree and pads any branch more than 0.15 ns
  below the median with buffers ahead of its gate. In this tree the
  lanes came out balanced once their registers had moved, and three
  small register-file branches were padded::

     Gated branches of clk_core: 59, mean sink arrival 4.316 to 4.697 ns, median 4.503 ns
     Clock branch of u_reg_file/u_config.u_gate.u_cell: 4.316 ns to 4.515 ns with 2 buffers

The table gives the mean late clock arrival of each group at the slow
corner with sign-off's parasitics, and the skew between a lane's input
and stage-1 registers.

=============================== ================= =================
Group                           Second (34bd946)  Third (2d84b27)
=============================== ================= =================
Lane 0 input registers          3.745 ns          3.931 ns
Lane 0 stage-1 registers        3.358 ns          3.843 ns
Lane 0 skew, input to stage 1   0.387 ns          0.088 ns
Lane 1 skew, input to stage 1   0.039 ns          0.081 ns
=============================== ================= =================

Capacitance on the SRAM outputs
===============================

In the second pass the global placer had put the tile store's read
capture registers up to 915 um from their SRAM pins. Each is now fixed
20 um above its macro, in line with the pin that drives it, before
global placement (``flow/ssim_top/port_anchor.tcl``), and
``scripts/check_floorplan_top.tcl`` holds each within 60 um of its pin.
The SRAM outputs stay unbuffered. The most loaded output now carries
13.42 fF of its 64 fF (``u_sram_buffer1_odd`` ``A_DOUT[16]``).

Clock slew
==========

Sign-off judges clock slew at the typical corner, which the flow does
not load. ``flow/ssim_top/clock_slew.tcl`` splits any clock net whose
sink slew exceeds 140 ps at the slow corner after the tree, which bounds
the typical corner (the worst pin of the second pass read 202 ps slow
against 152 ps typical). Nets that drive a partition's clock pin stay as
built::

   Worst clock pin slew before the split: 0.251 ns (slow)
   Clock nets split for slew: 12
   Worst clock pin slew after the split: 0.162 ns (slow)

The 0.162 ns left is at the partitions' clock pins, which sign-off does
not count among the clock pins it limits. The worst leaf pin at the
typical corner went from 152.22 to 112.55 ps.

ECO
===

The base layout met the flow's own routed timing except on two enables
of the collector's FIFO clock gates, fed from ``echo_ready`` and driven
into the gate by an ``o21ai_1`` through 76 fF. With sign-off's
parasitics the ECO read::

   ECO before: setup -0.311 ns (slow), hold 0.034 ns (fast), capacitance violations 0, slew violations 0
   ... 3 buffers removed, 3 inserted, 2 resized ...
   ECO new or resized cells: 5
   ECO nets rerouted: 7

Hold was above the ECO's 0.02 ns margin and was left alone. Detailed
routing of the seven nets ended with no violation and no antenna.

Figures
=======

The hold figure is the worst at any corner, always the fast one.

============================== =================== ===================
Item                           Second (34bd946)    Third (2d84b27)
============================== =================== ===================
Setup WNS, slow, sign-off      -0.079 ns (2)       +0.050 ns
Hold WNS, sign-off             +0.001 ns           +0.036 ns
SRAM outputs over 64 fF        1 (67.71 fF)        0 (worst 13.42 fF)
Clock slew, typical, worst     152.22 ps           112.55 ps
Clock latency, skew            3.55, 0.76 ns       3.76, 0.54 ns
IR drop                        0.14%               0.18%
Power (with partitions)        96.4 mW             97.0 mW
Cell area                      637,684 um2         642,151 um2
Placed cells                   38,025              38,147
Scan flush                     12 chains pass      12 chains pass
Flat timing, setup and hold    -0.079, +0.001 ns   +0.038, +0.024 ns
Sign-off                       OPEN (3 items)      PASS (30 checks)
============================== =================== ===================

Flat timing (``scripts/flat_timing.sh --extract``) passes: setup
+0.038 ns (inside a partition; the top's own worst is +0.067 ns) and
hold +0.024 ns at the fast corner. The antenna repair with a 10% margin
found no net left within the margin after the flow's own repair, which
inserted 31 diodes and 30 jumpers.
