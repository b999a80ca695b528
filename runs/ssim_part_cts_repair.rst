=======================================================
ssim_part clock tree: repair after the port budgets
=======================================================

Run
===

``make part-cts`` within the first ``make part-final``. The tree is
built with ``CTS_CLUSTER_SIZE = 8`` and ``CTS_BUF_DISTANCE = 100`` (the
Liberty fanout limit of 8 binds the tree too), with
``SKIP_CTS_REPAIR_TIMING = 1``. ``flow/common/cts_repair.tcl`` (the
``POST_CTS_TCL``) sets ``::clock_tree_built``, reads the flow SDC again so
that the port budgets count from the built tree's mean arrival, repairs
setup, then hold at both corners with a hold margin, and legalizes.

Tool output
===========

From ``4_1_cts.log``::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 12 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 251 sinks.
   [INFO CTS-0010]  Clock net "u_readout/clk_data" has 64 sinks.
   [INFO CTS-0010]  Clock net "clk_butterfly" has 399 sinks.
   [INFO CTS-0010]  Clock net "u_bank_ports/clk_read" has 128 sinks.
   [INFO CTS-0010]  Clock net "clk_accumulate" has 546 sinks.
   [INFO CTS-0018]     Created 121 clock buffers.
   repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -setup -verbose
   [INFO RSZ-0094] Found 50 endpoints with setup violations.
   repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -hold -verbose
   [INFO RSZ-0046] Found 205 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 219 hold buffers.
   worst slack max 0.04
   worst slack min 0.05
   tns max 0.00

From ``4_cts_final.rpt`` (written before the repair hook, so its slack
is the unrepaired one)::

   Clock clk_core
      2.08 source latency u_cell_input/valid_delay1$_DFF_PN0_/CLK ^
     -0.65 target latency u_accumulate_gate/u_cell/CLK ^

Diagnosis
=========

The ORFS metrics of this step (setup -0.10 ns, hold -1.78 ns) are taken
before ``POST_CTS_TCL`` runs. After the hook both corners are met in the
flow's own estimate: setup +0.04 ns at the slow corner and hold +0.05 ns
(the margin) at the fast one. The 2.08 ns against 0.65 ns in the skew
report compares a register with a clock gate's clock pin, not two
registers.

The sign-off of the first routed layout then found hold at the banks'
data inputs 0.023 ns short at the fast corner, and setup and reset
recovery 0.09 and 0.04 ns short at the slow one (see
``ssim_part_route_first.rst``). The later runs repair with margins and
size the reset tree here.

Figures
=======

============================ ========== ==========
Figure                       Before      After hook
============================ ========== ==========
Setup worst slack, slow      -0.10 ns    +0.04 ns
Hold worst slack             -1.78 ns    +0.05 ns
Hold buffers                 0           219
Instances                    24,938      +221, -1
============================ ========== ==========
