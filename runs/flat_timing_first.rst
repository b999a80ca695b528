.. ============================================================
.. flat_timing_first.rst
.. First flat timing of the top with its four partitions
.. ============================================================

===============================================
Flat timing: top and four partitions, first run
===============================================

Run
===

``scripts/flat_timing.sh --extract`` on the final netlists of
``runs/ssim_part_signoff_second.rst`` and ``runs/ssim_top_route_first.rst``:
both netlists linked as ``ssim_top``, sign-off's extraction of each level
at the matching corner (maximum RC at slow, minimum at fast), the top's
SPEF and ``read_spef -path u_partN`` for each copy, the top's committed
SDC of each mode, the flow's standard-cell Liberty. Three sessions at a
time, 4 minutes 46 seconds.

Tool output
===========

==================== ============ ============ ============ ============
Mode, corner         Setup WNS    Setup TNS    Hold WNS     Hold TNS
==================== ============ ============ ============ ============
func, slow           -0.319 ns    -1.420 ns    -0.047 ns    -0.071 ns
func, fast           +2.784 ns    0            -0.026 ns    -0.043 ns
func, typ            +1.827 ns    0            -0.001 ns    -0.001 ns
shift, slow          +16.153 ns   0            -0.046 ns    -0.070 ns
shift, fast          +17.121 ns   0            -0.026 ns    -0.043 ns
shift, typ           +16.771 ns   0            -0.001 ns    -0.001 ns
==================== ============ ============ ============ ============

No endpoint is unconstrained. ``FLAT TIMING FAIL (ssim_top)``, exit 1.

Diagnosis
=========

* The worst setup and hold paths are the top's own and equal sign-off's
  top-level figures to within a picosecond (``u_tile_store/lane1_col[4]``
  to ``u_lane0/s1_phase0_col_product[10]``; the scan input of
  ``u_tile_store/tile_credit[3]``).
* Inside each partition the sine table lookup misses by 0.207 ns, 25 ps
  better than the partition timed alone: the top's tree clocks the
  partition a little differently from the ideal port clock.
* The partition's hold miss at ``rd_beam[1]`` (-0.002 ns alone) is +0.015 ns
  flat: it comes from the port's minimum budget of 0 ns.
* The tightest path across a partition's edge has +0.051 ns of setup
  (top reset synchronizer to a clock gate's enable in ``u_part3``) and
  +0.050 ns of hold at fast (``u_part0`` read data into the collector).
* Clock latency at the slow corner: the top reaches the partitions' clock
  pins at 1.66 to 1.83 ns and their flops 1.97 ns further on; the top's
  own flops average 3.82 ns, so the partitions' flops are 0.03 to 0.20 ns
  early. The insertion delay in the partition's views served.
* With the kit's newer standard-cell Liberty (``--liberty kit``, a later
  revision than the flow's copy that sign-off reads) the top's setup is
  -0.546 ns and the partition's -0.489 ns: a margin for closure.

Seen to fail on bad inputs
==========================

======================================================= ====
Input                                                   Exit
======================================================= ====
``--late-derate 1.80`` (setup -1.296 ns)                1
missing SPEF folder                                     2
SPEF older than its netlist                             2
SDC naming a port that does not exist                   2
the top's SPEF given to the partition                   2
one net cut out of a SPEF                               2
top netlist without the partition netlist               2
======================================================= ====
